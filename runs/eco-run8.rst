Repair after routing: trial on run 8
====================================

The repair stage (``flow/scripts/route_eco.tcl``, func round) was tried on run 8's routed database (commit c7f5457,
RTL of 440b777, 187,812 cells) before any build of the present RTL reached it. It ran with ORFS ``run`` in run 8's
folder, 4 and then 6 threads.

Timing before and after the repair
----------------------------------

The round extracts the routed database, reads the SPEF for the slow and the fast corner and reports before it
repairs. Its figures equal the sign-off's slack check on the same database:

.. code-block:: text

   ECO func before
   worst slack max -129.9
   tns max -51701.5
   worst slack min -12.2
   tns min -93.9

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 234 slew and 3 capacitance violations, 249 buffers in 236 nets, 28 cells resized
   * - setup repair (worst tenth, 1,000 moves)
     - -129.9 to -59.8 ps, 1,713 to 236 failing endpoints, TNS -51.7 to -1.27 ns; 1,725 cells resized, 40 cloned
   * - hold repair (10 ps margin, HB cells allowed)
     - 1,820 endpoints, 1,349 hold buffers, margin met
   * - legalization around the locked cells
     - 3,678 cells placed, largest move 18.4 um
   * - nets to route again
     - 7,062 cells new or changed, 16,258 nets, wires removed from 14,162

After the repair the changed nets have no parasitics of their own (EST-0027, wire load models), so the -59.8 ps is
an estimate that only the round's closing extraction would settle.

What failed
-----------

* The first attempt stopped after legalization with ``STA-0341 incomplete command at end of file``. The script had been
  edited while the session ran, and OpenROAD reads a script as it executes it. The second attempt ran from a copy of
  the script and reused the first attempt's SPEF (the database was unchanged).
* The second attempt's detailed route was killed by the kernel at 43.5 GB resident, a tenth into the router's first
  pass (12,093 violations at that point), while the global route of build 14 (about 5 GB) ran beside it. The first
  pass over a routed database loads every existing wire into each worker, so it needs at least what the first route
  needed (40.2 GB at the same 0.285 um gcells).

The stage's detailed route now works on 0.2 um gcells, half the worker area, and runs with nothing else large on the
machine. Neither has been tried yet, and the closing extraction of the round has not run on any database.
