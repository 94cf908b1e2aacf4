Resize step on the first full netlist
=====================================

The resize step (``repair_design`` after global placement) had stalled on the global placement of commit 942f80e
(global-place-942f80e). We ran it again on that same database, ``3_3_place_gp.odb``, in sessions of our own at 4
threads, changing one thing at a time, to find the cause before changing the flow.

.. list-table::
   :header-rows: 1

   * - Session
     - Change before ``repair_design``
     - Result
   * - stock (two runs in the first pass)
     - none
     - about 166,000 of 190,000 nets after 20 minutes, stopped after 45
   * - rd2
     - the six nets of over 1,000 loads left untouched (``set_dont_touch``)
     - 162,000 nets in 3 minutes, then about 1,000 nets every 2 minutes; stopped
   * - rd3
     - 289 nets of over 128 loads given buffer trees (``flow/scripts/fanout_buffers.tcl``, 7,683 buffers)
     - 169,000 nets in 3 minutes, then no progress for 12 minutes; stopped
   * - rd5
     - rd3, and the flops held at their size (scan and plain flop sizes other than x1 set dont_use)
     - finished, 145 s
   * - rd6
     - as rd5
     - finished, 126 s

A stack sample of rd3 while it made no progress showed the delay calculator in ``FindNetCaps`` under
``visitConnectedPins``, called from ``repairNet``. Before the clock trees exist, ``core_clk_root`` carries 22,134
clock pins. Each time the resizer sizes a flop, that net's load changes, and the calculator then visits every pin of
the net for each of its loads, so every flop resize costs a walk of about 22,000 x 22,000 pins. The nets it reaches
last are the flops' own outputs, which is why the stall came near the end in every run. With the flop sizes barred
the step finishes, and the flops are sized later by the timing repair after the clock tree, when each leaf net has a
few dozen pins.

rd5 and rd6 still left 135 slew and capacitance misses, all on ``scan_mode`` and ``scan_en``:

.. code-block:: text

   VIOL _318929_/A2 net=scan_mode drv=port scan_mode sinks=108 bbox=326.595x101.716
   VIOL fanout_buffer_7607/A net=scan_en drv=port scan_en sinks=8 bbox=283.254x147.325

The functional SDC holds both ports by case analysis, and ``repair_design`` leaves a constant net alone. rd7 released
them for a second ``repair_design``, which fixed all three nets with 17 buffers in 80 s. That session ended without
printing its check report, so the clean result was taken from the flow run that followed.

Fix in the flow (commit 617ed0c): ``PRE_RESIZE_TCL`` builds the buffer trees, bars other flop sizes and releases the
test ports, and ``POST_RESIZE_TCL`` holds them again. Global placement is unchanged, since the trees are built from
the placed sink locations. The rd sessions ran on the old netlist and are not repeated for later commits.
