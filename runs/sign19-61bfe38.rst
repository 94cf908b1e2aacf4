Build 19: the replay table cut, placed and stopped during its placement repair
=============================================================================

Build 19 is a clean clone of 61bfe38, which holds the two reorder manager commits made for build 18's placed path
(626b51e, 61bfe38) on top of the mended RTL. It ran ``make NUM_CORES=12 global-route`` and was stopped during the
setup repair of the placement, once build 20 with a further cut had started.

The cut
-------

Build 18's 2.18 ns path ran from ``queue_count_q`` through ``replay_go`` into the replay row's next byte, the
encoded completion entry select, a 16-bit compare with ``written`` and the stretch decision, into ``stamp_end``.
Two changes were made:

- 626b51e: the stored-row update works per entry from a one-hot match and reads ``table_q``, so neither the replay
  row nor the stretch switch of the same cycle reaches the compare. The switch follows the update, with a spare
  fourth slot, so that switch-then-open gives the same stretches as before.
- 61bfe38: the replay row's next and start are written last, under flags of the decision and feedback writes.

In a synthesis of the reorder manager alone (Yosys with ABC on the SS cells, no placement), the deepest path from
``queue_count_q`` to ``table_q`` went from 21 cell levels to 20 after 626b51e, and in a gate-level count before
mapping from 28 to 23 gates after 61bfe38 (25 on the RTL before the replay mend). On 61bfe38 the bench passed 18 of 18
items, the latency test gave 19 and 22 cycles, and ``signoff --only mutants,coverage`` passed with 26 of 30 and 16
of 20 mutants (its coverage percentages were not printed in that run).

Synthesis and placement
-----------------------

.. code-block:: text

   synth_stat.txt:       170242 cells, Chip area for module '\taconite_ddp': 42110.751760
   floorplan:            Cells 25000 um2 with scan flops, macros 18820 um2, 55.03% of the fixed 357.05 x 223.02 um core
   tests/xcheck/run.sh:  1278 samples, 0 with an unknown control output, PASS

OpenSTA on ``3_4_place_resized.odb`` with placement parasitics before the repair (a probe session, slow corner,
ideal clocks):

.. code-block:: text

   u_boundary_tracker.feedback[2]/D        -942.1  fresh_load, the loop's carry chain, feedback select
   u_reorder_manager.table_q[253]/D        -912.7  block_valid[4] (dir_valid_q), block plan, b_alloc_ok, b_is,
                                                   the decision's entry writes into next[28] of entry 0
   u_reorder_manager.hunting_q[171]/D      -673.7  queue_count_q into the hunting flags
   u_reorder_manager.a5_span_ok_q/D        -315.3  context read data into the span test at stage A
   u_reorder_store.u_bank_0.u_macro/we_in  -231.0  merge_block_q, the owner check, write_direct, 160 ps of wire
   tns max -2457289.5

The repair of ``3_5_place_dp`` against build 18:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Build 18 WNS (ps)
     - Build 18 worst endpoint
     - Build 19 WNS (ps)
     - Build 19 worst endpoint
   * - 0
     - -1,213.5
     - table_q[391] (stamp_end)
     - -896.5
     - table_q[253] (next)
   * - 100
     - -735.4
     - table_q[1917]
     - -550.3
     - boundary_tracker.feedback[4]
   * - 500
     - -409.4
     - table_q[2199]
     - -307.3
     - boundary_tracker.boundary_pass_lane[1]
   * - 1000
     - -279.6
     - table_q[391]
     - -178.3
     - reorder_manager.a5_span_ok_q
   * - 1480
     - (stopped at 1,028)
     -
     - -178.2 (TNS -87.9 ns, 6,214 endpoints)
     - reorder_store.u_bank_0 we_in

The stamp path is gone, and the worst path before the repair now came from the stage B decision. The decision wrote
the table through one case branch per decision, three of which open an entry with a whole-entry write, so the late
``b_is`` drove a chain of selects into next and start. a6444d0 writes each field group under a flag of its own,
and build 20 carries it. The build was stopped at iteration 1,480, so it has no placed database, clock tree or
global route. Build 17's placed figure, on the RTL before the mends, was -68.5 ps.
