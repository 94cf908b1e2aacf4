Build 27: the first five reorder manager cuts, placed with four threads
=======================================================================

Build 27 is a clone of 50b7a71 with a3d2dfc merged: the RTL of c2ad0db with five reorder manager cuts of build 24's
groups (pick and close flags without a reset term, copies of ``s4_end_q`` and of the forwarded ``rcv_nxt``, the
round-robin order in a register, the feedback release per entry), on build 25's floorplan. It ran
``make NUM_CORES=4 place`` beside build 26.

.. code-block:: text

   synth_stat.txt:      174059 cells
                        Chip area for module '\taconite_ddp': 42682.798060
   2_1_floorplan.log:   [INFO FLW-0401] Cells 25600 um2 with scan flops, macros 18820 um2, 53.34% of the fixed
                        365.04 x 228.15 um core
   check_floorplan.py:  9 passed or open, 0 failed
   3_5_place_dp.log:    1000* | ... | -188.070 | ... | 6137 | u_reorder_manager.table_q...
                        tns max -168171.31
   3_6_clock_slack.rpt: slow core_clk setup -175.7

The repair stops at its 1,000-iteration bound (``place_repair.tcl``), from -1,405.8 ps at iteration 0 and -285.0 ps at
iteration 500. The placed figure is -175.7 ps for core_clk at SS, TNS -168.2 ns over 2,917 failing endpoints, worse
than build 25 (-110.0 ps, -92.0 ns) and build 26 (-150.7 ps, -168.0 ns, without these cuts). The worst groups from a
probe of ``3_place.odb`` with placement parasitics (worst slack in ps, failing endpoints):

.. code-block:: text

   -175.7     8  u_reorder_manager.s3_conn_q          -> u_reorder_manager.pickable_q
   -175.5    22  u_marker_strip.s2_marker_base        -> u_marker_strip.out_marker_target
   -174.9     1  u_reorder_manager.s4_end_copy_q      -> u_reorder_manager.head_pending_q
   -172.5    57  u_boundary_tracker.pass_cmd          -> u_ddp_decoder.lookup_offset
   -167.5    31  u_boundary_tracker.pass_cmd          -> u_ddp_decoder.lookup_stag
   -159.4     7  u_boundary_tracker.snapshot_high     -> u_ddp_decoder.lookup_offset
   -148.5    99  u_reorder_manager.read_seq_q         -> u_reorder_manager.table_q
   -143.3   597  u_reorder_manager.block_owner        -> u_reorder_manager.table_q
   -134.9   148  u_reorder_manager.table_q            -> u_reorder_manager.table_q

Of the failing endpoints 2,126 are in the reorder manager, 522 in the boundary tracker and 205 in the DDP decoder.

Diagnosis: synthesis merged the two new copies with the registers they copy, because only the copy was kept, so cuts
2 and 3 did nothing here (``s4_end_copy_q`` still leads three groups); 8167f2f keeps both registers of each pair.
The groups that the other cuts aimed at, which build 26 still shows (the core reset into ``pickable_q`` at -118.4
ps, the feedback into ``block_valid`` at -126.8 ps), are gone from the list, and the new order register has a group
of its own (``s3_conn_q`` into ``pick_before_q``, -111.6 ps). The worst groups now lie in the marker strip and between the tracker and the
decoder, which build 25's placement had within its -110 ps, so the same RTL lands 40 to 60 ps apart between
placements and the repair bound decides where it stops. Not run: the clock tree and everything after.
