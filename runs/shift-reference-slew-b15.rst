Build 15: the port reference register and the slew pins left by the repair
==========================================================================

Two misses of build 15's sign-off were traced on its repaired and routed database
(``5_5_eco_route.odb`` with ``eco_after.spef``) in probe sessions of ``openroad`` that load it
the way the repair rounds do.

Shift hold at the scan_in[6] chain head
---------------------------------------
The sign-off read -22.9 ps at SS, and ``eco_report.tcl`` -10.1 ps on the same wires. The clock side
was equal in both (required time 339.3 ps). The data side differed by the input delay's reference.
``at_mean_arrival`` picks the register whose clock arrival is nearest the mean when the SDC is read,
and our sessions read the SDC before the parasitics:

================================================ ======================================= ====================
session                                          reference register                      SS arrival (ps)
================================================ ======================================= ====================
sign-off, shift SS                               ``u_connection_cam.gen_entry[175]``     245.9 (early)
probe, SDC read first (as the repair did)        ``u_boundary_tracker.pass_data[35]``    280.8 (mean 267.4)
probe, SDC read after the SPEF, three corners    ``u_connection_cam.gen_entry[64]``      267.4 (mean 267.4)
================================================ ======================================= ====================

With the SDC read first, the path began 12.8 ps later (``clock network delay 258.7`` against 245.9),
so the repair saw -10.1 ps where the sign-off saw -22.9 ps, and aimed its hold buffers at the wrong
figure. ``eco_repair.tcl``, ``eco_report.tcl`` and ``route_vt_swap.tcl`` now read the SDC after the
parasitics. On the same database the probe then reads the sign-off's figure::

  u_reorder_manager.g_replay[0].data_q[172]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  339.3  316.4  -22.9 (VIOLATED)

``shift_hold.tcl`` after the tree and the ORFS stages still read the SDC first; they work on
estimates, and the repair rounds after routing now repair against the sign-off's reference.

Slew pins that repair_design left
---------------------------------
The 14 pins of the sign-off (SS, both modes) are the same in the probe, at the same values. Five
of them are the inputs of the trunk buffers ``fanout_buffer_5743`` to ``5748``, on one net driven by
``fanout_buffer_5767`` (BUFx8) with 40.6 fF and 9.9 kOhm of extracted wire. ``repair_design``
judges a net by its Steiner length and did not buffer these nets in either round. ``eco_repair.tcl``
now gives the slow loads of each such net a BUFx4 at their centre (``buffer_slow_loads``), after the
electrical repair of each round:

======================== ===================== ====================
probe on build 15        pins over 320 ps, SS  worst (ps)
======================== ===================== ====================
before                   14                    379.1 (fanout_buffer_5748/A)
after, 6 nets buffered   0                     -
======================== ===================== ====================

The figure after rests on placement estimates of the six new nets; no route has run with it yet.
