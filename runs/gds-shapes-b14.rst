Build 14: wire ends missing from the GDS
========================================

The sign-off of build 14 failed its GDS comparison on M2::

    gds/wires  fail  61 wires, vias or pins of the database are missing from the GDS: on M2 at
    142.208 8.523 um, on M2 at 139.074 10.377 um, on M2 at 132.234 14.463 um, on M2 at 180.114
    19.017 um, on M2 at 172.988 22.257 um and 56 more

The report lists only five, so we compared every wire, via, special wire and port box of
6_final.odb (15,981,023 boxes, taken with dbWirePathItr) with the GDS. KLayout 0.30.8 was used,
with the top cell's own shapes and its via cells and no standard cell. Exactly 61 parts are
missing, all on M2, and the five above are among them. They are not only at the south pins. They
lie between x 19.4 and 354.5 um and y 8.5 and 182.9 um, and the report gave the five lowest. Every
one of them is covered by standard-cell M2 in the full GDS, so the mask is not changed. The top
cell's wiring is what the check compares.

The shapes
----------

All 61 are of one kind. Each is the default end extension (half the width, 9 nm) of an M2 wire
segment, where that extension reaches past the end of its path. The path ends on a flop's M2 pin
with a short last segment that has zero extension::

    - net14789 ( u_reorder_manager.lost_q\[58\]$_SDFF_PP0_ SI ) ( hold14789 Y ) + USE SIGNAL
      + ROUTED M1 ( 143559 8523 ) VIA12 ( 143073 * ) VIA23 ( * 8559 ) VIA23 ( 142929 * )
     VIA23 ( * 8556 ) VIA34 ( 142497 * ) VIA34 ( * 8460 ) VIA34 ( 142425 * )
     VIA34 ( * 8523 ) VIA23 ( 142215 * ) ( 142209 * 0 ) ;

The segment from 142.425 to 142.215 um reaches 142.206 um in the database. The last segment ends
at 142.209 um. The box from 142.206 to 142.209 um is missing.

=================================================  =====
Ends                                                Count
=================================================  =====
SI pin of SDFHx1_ASAP7_75t_L                          40
D pin of SDFHx1_ASAP7_75t_L                           13
SE pin of SDFHx1_ASAP7_75t_L                           8
last segment 3 nm, missing box 6 x 18 nm              29
last segment 6 nm, missing box 3 x 18 nm              32
=================================================  =====

There are no vias, patch wires, special wires or port shapes among them.

Where they are lost
-------------------

- Database to DEF. Nothing is lost here. 6_final.def, read back into OpenROAD, gives the same
  15,981,023 boxes as 6_final.odb, and it carries the points shown above.
- DEF to stream. The shapes are lost here, in KLayout's DEF reader, which the finish stage runs
  through ``def2stream.py``. The merge log has 64 warnings of this form::

      Warning: Joining path (or parts of it) because of short-edged begin or end segments
      (layer M2 (20/0), first point 569700,34092) (line=1523824, cell=, file=6_final.def)

  The reader joins an end segment that is shorter than half the width onto the segment before it.
  It then gives the whole path the last point's extension of 0. 6_final.def, read alone with
  the finish stage's technology options and no merge, gives
  ``path (142.425,8.523;142.215,8.523;142.209,8.523) w=0.018 bx=0.009 ex=0``, which ends at
  142.209 um. Each of the 61 places has one of these warnings. Three more warnings lose nothing
  (two at the start of a path on a via, one at an end under a VIA23).
- Merge. The cell views add nothing and take nothing away from the top cell. 6_final.gds is a byte
  copy of 6_1_merged.gds.

Cause
-----

The detailed router writes every segment as a path of its own, with two points. The reader never
joins a two-point path. Build 14's repair stage wrote its database after ``extract_parasitics``,
which orders each net's wires into chains (``odb::orderWires``) and drops the patch wires. The
router had written the short, zero-extension segment at a pin as a path of its own. Ordering
appends it to the segment before it, which gives ``( 142215 * ) ( 142209 * 0 )``. This is the
same write that lost the patch wires, and 677d643 fixed it.

To test this we took the router's own output of build 14 (5_3_fillcell.odb, before the repair) and
streamed it exactly as the finish stage does. We then extracted it in the same session, as the
repair stage did, and streamed it again:

======================================  ===========  ========  ============  =================
Database streamed                       Patch wires  Warnings  Missing (M2)  Missing elsewhere
======================================  ===========  ========  ============  =================
build 14 6_final.odb                              0        64            61                  0
5_3_fillcell.odb, router's output           359,573         0             0                  0
5_3_fillcell.odb after extraction                 0        67            63                  0
======================================  ===========  ========  ============  =================

"Missing" counts database boxes that the top cell's wiring does not cover, on M1 to M7 and V1 to
V6. In every row, none is missing from the full GDS.

Fix
---

The flow on main already writes no database behind an extraction. ``eco_extract.tcl`` extracts in a
session that writes only the SPEF. ``eco_route.tcl`` writes after ``check_antennas``, which leaves
the router's paths and patches as they are. ORFS runs it before it writes 5_2_route.odb, and
5_3_fillcell.odb, which comes next, still has 359,573 patches. ``apply_vt_swaps.py`` only swaps masters. The finish stage writes 6_final.odb and
6_final.def before its own extraction. The table shows that a database in the router's form streams
with nothing lost.

Nothing else is needed for the GDS. To stop a later change from bringing ordered wires back without
notice, ``gds_joined_paths_guard.patch`` makes ``make finish`` fail when the merge log has a joining
warning. It follows the floorplan target's check of STA warnings. The guard fails on build 14's
merge log and on the extracted copy, and it passes on the router's output.

KLayout's ``joined_paths`` reader option does not help, because in joined mode the reader also makes
one path with the last point's extension. We read this in the reader's source and did not try it.

Not checked
-----------

- No final database of the present flow exists yet, because build 15's repair route was running.
  The fix is therefore shown on the router's output of build 14, not on a repaired final database.
- The sign-off command was not run on the copies. Our comparison finds the same 61 places on build
  14, but it is not the sign-off's check.
- For all 61, standard-cell M2 covers the missing part. We looked at which cell only for two
  (SDFHx1's own M2).
- Eleven more path ends have the same short segment, but the point before them also has zero
  extension. They lose nothing and give no warning, and we did not find out why the reader skips
  them.
- We did not look into why the router ends these wires with a 3 or 6 nm zero-extension segment.
  DRC and LVS were not run on the copies.

The comparison scripts were written for this investigation and are not kept in the repository.
