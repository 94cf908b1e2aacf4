Build 15: the LVS short to VSS
==============================

Sign-off line: ``fail shorts: 1 shorts: VSS to _133391_ to net13183 to net2906``. ``_133391_`` is a net,
not an instance (output Y of ``_177217_`` AO21x1, into ``_177219_``/A2). The three nets are far apart. Each
one touches VSS on its own, and the check lists them as one short because they share the VSS island.

Where
-----
All three are M4 signal wires on the outer M4 VSS rail of a fakeram_256x128 macro. They also cover the M4
landing of the macro grid's ``VIA45_1_2_58_58`` (VSS M5 strap to the macro rail), inside the macro's M4 OBS:

========== ============================================ ============================== ===========================
net        M4 wire (um)                                 macro, VSS rail (M4)           VSS VIA45 landings (M4)
========== ============================================ ============================== ===========================
_133391_   253.920 141.024 257.976 141.048              u_region_lookup.u_way_1 (R0),  x 254.640-254.744 and
                                                        251.040 140.976 267.664 141.072 257.340-257.444, y 141.012-141.036
net13183   177.504 224.736 183.576 224.760              u_reorder_store.u_bank_6 (MY), x 179.148-179.252 and
                                                        172.848 224.688 189.472 224.784 181.848-181.952, y 224.724-224.748
net2906    113.664 224.736 115.800 224.760              u_reorder_store.u_bank_3 (R0), x 114.942-115.046,
                                                        108.642 224.688 125.266 224.784 y 224.724-224.748
========== ============================================ ============================== ===========================

Each wire ends in VIA45 up to M5 at both ends.

Cause: the routed database
--------------------------
- 6_final.gds (KLayout, layer 40/0 M4, 45/0 V4, 50/0 M5) holds the same wire and via boxes as the
  database, with no extra metal. The sign-off printed no "the database has no metal" note either, so the
  short was not made when the GDS was streamed.
- 6_final.odb differs from 5_5_eco_route.odb in 224 bytes (``cmp -l``), the 161 master swaps. The wires are
  the same, so the threshold swaps did not make the short.
- ``drt::check_drc`` on a copy of 6_final.odb (gcells as in detail_route_grid.tcl, 285 DBU) marks each spot as
  ``Short`` on M4, ``net:VSS net:<net>`` and ``net:<net> inst:<macro>``. The eco route's log ends with
  ``Number of violations = 0``.
- The first route had the same problem. On 5_3_fillcell.odb, net2906 (113.664-119.880 um, two VSS vias) and
  net13183 (the same wire) already lie on the rails of u_bank_3 and u_bank_6. The route from guides kept
  those two and added _133391_ on u_way_1.
- Placement is not involved: ``check_placement -verbose`` on the copy of 6_final.odb returns 0 with no
  output. The three spots lie inside locked macros, away from the new cells.
- Scan of every signal wire against the VSS/VDD special wires and the macros' LEF pins (odb Python). In
  6_final.odb: 5 overlaps with VSS vias and 3 with macro VSS rails, all on these three nets. In
  5_3_fillcell.odb: 4 overlaps with VSS vias and 2 with rails. There are no others on any supply shape. The
  other M4 OBS overlaps are pin access on the macros' signal pins, and the checker does not mark them.

Why the router counted 0 violations on shorts that its own checker finds was not found.

Proposed fix
------------
``macro_shorts.patch`` (flow/scripts/eco_route.tcl only). After the route, ``drt::check_drc`` runs over each
macro's box. The nets named in its ``Short`` markers lose their wires and are routed again, within the
existing three-attempt limit. A short that is still there stops the stage (FLW 324).

Shown: the patch's check on copies found exactly ``_133391_ net13183 net2906`` in 6_final.odb (364 s, 2
threads) and ``net13183 net2906`` in 5_3_fillcell.odb (374 s), and nothing else. Not shown: that routing
those nets again clears the shorts, because a route takes 2 h 34 min on this block. The first route
(5_2_route) has the same fault and the patch does not cover it.

Tool lines
----------
- ``openroad -python -exit -threads 2 probe2.py 6_final.odb _133391_ net13183 net2906``
- ``openroad -python -exit -threads 2 scan.py {6_final,5_3_fillcell}.odb``
- ``$PYTHON_EXE gds_probe.py 6_final.gds``
- ``openroad -exit -threads 2 drc_spot.tcl`` (check_drc at the three spots, check_placement)
- ``openroad -exit -threads 2 test_check.tcl`` (the patch's check on copies)
