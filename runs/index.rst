Runs
====

Each row is a run that decided something. Figures come from the run's own reports; a dash means that the stage was
not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first whole-slice synthesis
     - 942f80e
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 45,087 (203,630 cells)
     - synth-942f80e
   * - global placement of the first full netlist
     - 942f80e
     - global placement (resize stopped)
     - not meaningful before repair
     - -
     - -
     - 2.23% of tiles (placer estimate)
     - -
     - 30,782 placement area
     - global-place-942f80e
   * - mutation runs
     - a03965a, 0ba1d16
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-first
   * - CI script on a clean clone (``.ci/run``, 40 minutes, 4 of 4 steps passed)
     - f917000
     - global placement and its checks, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-dry-run
   * - resize step on the first netlist, own sessions rd2 to rd7
     - 942f80e
     - resize (repair_design)
     - -
     - -
     - -
     - -
     - -
     - -
     - resize-942f80e
   * - run1: placement, trial clock tree, global route
     - ffa30db
     - global route (failed on congestion)
     - -1,654.5 (placed, before repair)
     - -
     - -17.0 (FF, placed)
     - 6 gcells (GRT, 25% reserve); 2.03% of tiles (placer)
     - -
     - 46,965 (placed design area)
     - run1-ffa30db
   * - run2: placement with the committed flow
     - 0a3e02b
     - placement
     - -1,165.3 (placed, before repair)
     - -
     - -17.1 (FF, placed)
     - 2.03% of tiles (placer)
     - -
     - 24,711 cells at the floorplan
     - run3-a5da70d
   * - run3: placement, early sign-off and shift simulation
     - a5da70d
     - placement and setup repair
     - -1,164.3 before repair, -384.5 after
     - -1,624.9 after repair
     - -17.2 (FF, placed)
     - 1.49% of tiles (placer)
     - -
     - 24,344 cells at the floorplan
     - run3-a5da70d
   * - CI script on a clean clone (``.ci/run``, 28 minutes, 4 of 4 steps passed)
     - a5da70d
     - global placement and its checks, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-dry-run
   * - CI script on a clean clone (``.ci/run``, 4 of 4 steps passed)
     - bd48ac9
     - global placement and its checks, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-dry-run
   * - run4: placement and setup repair after the framer stream skid register
     - bc1e8e6
     - placement and setup repair
     - -1,109.5 before repair, -331.8 after
     - -1,185.6 after repair
     - -16.8 (FF, placed)
     - 1.83% of tiles (placer)
     - -
     - -
     - run3-a5da70d
   * - clock tree trials on run4's placement (13 builds, own core_clk tree from t5 on)
     - bc1e8e6, d4f7949
     - clock tree (no repair)
     - -472 to -969 with the trees, before repair
     - -
     - -
     - -
     - -
     - -
     - cts-bc1e8e6
   * - run5: placement and setup repair
     - 890e8cf
     - placement and setup repair
     - -831.4 before repair, -328.3 after
     - -952.9 after repair
     - -16.4 (FF, placed)
     - -
     - -
     - 45,430 (design area)
     - run6-dec9edc
   * - run5c: run5's placement, own core_clk tree, stock repair, global route
     - 890e8cf (flow of d4f7949)
     - global route, repair after it running
     - -203.3 after the tree's repair; -377.0 at global route before its repair
     - -
     - -54.2 (FF shift) with 14,712 hold buffers
     - 0 (26.46% of resources)
     - -
     - -
     - run6-dec9edc
   * - run6: placement with setup repair, tree, global route
     - dec9edc
     - global route, repair after it running
     - -822.0 before the placement repair, -172.1 after; -334.8 at global route
     - -
     - -632.8 (record output, rec_clk gates without a tree)
     - 0 (25.91% of resources)
     - -
     - 44,742 (design area, 151,020 synthesized cells)
     - run6-dec9edc
   * - clock tree trials on run6's placement (4 builds)
     - dec9edc, 7d4bba8
     - clock tree and repair_design
     - -335 to -343 before repair
     - -
     - -
     - -
     - -
     - -
     - cts-dec9edc
   * - CI script on a clean clone (``.ci/run``, 23 minutes, 4 of 4 steps passed)
     - 7d4bba8
     - global placement and its checks, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-dry-run
   * - run7: placement and setup repair with the session's later RTL
     - 7b22414
     - placement and setup repair
     - -784.8 before repair, -168.1 after
     - -127.9 after repair
     - -8.1 (FF, placed)
     - -
     - -
     - 44,085 (design area, 146,644 synthesized cells)
     - run6-dec9edc
   * - clock tree trials on run7's placement (11 builds) and the tree stage with repair (cts9, cts10)
     - 7b22414, c7f5457 and changes
     - clock tree, repair in cts9 and cts10
     - -74.0 (tree of c7f5457) and -71.4 (present tree) after the tree's repair
     - -21.1 and -19.2
     - -95.3 with 15,502 buffers (BUFx2 only)
     - -
     - -
     - -
     - cts-7b22414
   * - run8: placement, tree, shift hold, global route; detailed route killed for memory
     - c7f5457 (RTL of 440b777)
     - global route and its repair; detailed route out of memory (48.9 GB) with 8 threads, stopped with 4
     - -922.2 before the placement repair, -140.1 after; -68.4 after the tree; -69.1 after global route and its repair
     - -16.5 after global route
     - +2.7 after global route (5,543 + 1,544 + 1,297 buffers)
     - 0 (24.85% of resources)
     - -
     - 44,049 (cells, at placement)
     - run8-c7f5457
   * - run9: placement, present tree, shift hold
     - f1a6dfa
     - clock tree and shift hold (global route stopped for memory)
     - -983.1 before the placement repair, -100.9 after; -55.1 after the tree
     - -16.1 after the placement repair, -5.4 after the tree
     - -44.1 after the tree (8,466 buffers), shift +10.0
     - -
     - -
     - 145,220 synthesized cells
     - run9-f1a6dfa
   * - CI script on clean clones (``.ci/run``, 24 and 22 minutes, 4 of 4 steps passed each)
     - 3d7978b, e831647
     - global placement and its checks, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-dry-run
   * - run10: placement of the RTL freeze
     - ee71151
     - placement (clock tree stopped for memory)
     - -1,043.2 before the placement repair, -150.8 after
     - -30.5 after the repair (repair log)
     - -
     - -
     - -
     - 44,082 at 55%
     - run10-ee71151
   * - run8: detailed routing, finish and sign-off
     - c7f5457 (RTL of 440b777)
     - GDS and the full sign-off
     - -129.9 (func, SS, extracted)
     - -51.7 (1,752 endpoints)
     - -12.2 func, -58.9 shift (extracted)
     - 0
     - 2 (detailed router); sign-off DRC clean on the judged rules
     - 27,400 standard cells (fill, decap and taps aside)
     - route-run8
   * - run11: placement of the first round after the freeze
     - 3b5461c
     - placement
     - -919.5 before the placement repair, -91.1 after
     - -26.3 after the repair (repair log)
     - -
     - -
     - -
     - 44,065 at 55%
     - run11-3b5461c
   * - CI script on a clean clone (``.ci/run``, 26 minutes, 4 of 4 steps passed)
     - ebcf032
     - global placement and its checks, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-dry-run
   * - run12: placement of the second round after the freeze
     - ebcf032
     - placement
     - -913.6 before the placement repair, -51.0 (-50.995) after
     - -2.4 after the repair (repair log)
     - -
     - -
     - -
     - 44,192 at 55%
     - run12-ebcf032
   * - run12 continued: clock tree and global route with their repairs
     - ebcf032
     - global route
     - -8.2 after the global route repair (-33.1 before)
     - -0.05
     - +5.3 (after the tree: -5.8 against the 10 ps margin)
     - 0
     - -
     - -
     - run12-ebcf032
   * - RTL comparison on run 8, run 12 and the synthesis with the array mapping
     - ebcf032
     - synthesis (check only)
     - -
     - -
     - -
     - -
     - -
     - 157,003 cells
     - rtl-comparison
   * - clock tree of run12 and 19 tree trials on its placement (estimated, before repair)
     - ebcf032
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - 2,647 tree cells (run12: 1,942)
     - clock-tree-run12
   * - repair after routing, func round, on run8's routed database
     - c7f5457 (flow of 34b8625)
     - repair done, detailed route killed at 43.5 GB
     - -129.9 before, -59.8 after (estimate)
     - -51.7 before, -1.27 after
     - -12.2 before, margin met after
     - -
     - -
     - -
     - eco-run8
   * - build 14: make signoff from a clean checkout
     - 34b8625 (repair stage of 4b72c67)
     - full sign-off and own checks
     - -99.3 placed, -13.5 after the global route repair, -65.9 routed, -76.2 signed off
     - -3.28 signed off
     - -0.7, -10.7, -16.1 func; -59.2, -44.7, -41.2 shift (SS, TT, FF)
     - 0
     - router 0; sign-off 92,402 routing and 58,141 DRC markers (patch wires lost in the repair stage)
     - 26,764 cells, 171,250 placed cells
     - sign14-34b8625
   * - build 15: clean checkout up to global route
     - 4b72c67
     - global route
     - -99.3 placed, -22.7 after the tree, -13.5 after the global route repair
     - -0.05 after the global route repair
     - +3.5 after the global route repair
     - 0
     - -
     - -
     - sign15-4b72c67
   * - build 15: detailed route and the repair after it
     - 4b72c67, repair scripts of 90c4f7d
     - repair's shift round (its database unreadable)
     - -65.3 routed and extracted; +0.1 on the func round's estimate
     - -5.72 routed and extracted
     - +0.2 func routed; shift -30.4 before and -8.6 after the shift round's route
     - 0
     - 0 in the router (first route and repair route)
     - 1,504,615 um of wire (first route), 1,509,695 um (repair route)
     - sign15-4b72c67
   * - setup on global-route estimates against the extraction, build 15
     - 4b72c67 databases, layer RC of 2281843
     - analysis on one netlist
     - -13.5 estimate, -65.3 extracted; -33.7 on the corrected estimate
     - -0.05 estimate, -5.72 extracted
     - -
     - -
     - -
     - -
     - setup-gap-b15
   * - scan chains ordered on the detailed placement, trial on build 15's placement
     - 20ebf75 scripts on 4b72c67 databases
     - detailed placement (copy)
     - -69.4 placed (one trial)
     - -25.45 placed
     - -
     - -
     - -
     - 0 pins over the slew limit (102 before), estimated
     - scan-order-b15
   * - build 14's GDS: wire ends missing
     - 34b8625 databases
     - analysis of the GDS writer
     - -
     - -
     - -
     - -
     - 61 missing shapes traced to wires reordered by an extraction
     - -
     - gds-shapes-b14
   * - build 15: repair after routing again, route from guides, threshold swaps, finish and sign-off
     - 4b72c67, repair of 567785c, swaps of 52fa80b
     - full sign-off and own checks
     - -65.3 first route, -59.7 after the repair's route, -38.9 signed off
     - -0.70 signed off
     - func met; shift -22.9, -15.2, -13.5 (SS, TT, FF)
     - 0
     - router 0 (2 h 34 min, 42.3 GB); sign-off DRC clean apart from its pending row, 1 short in LVS
     - 1,509,530 um of wire, utilization 57.42%
     - sign15-eco-567785c
   * - build 16: clean checkout, first route, repair rounds and the repair's incremental route
     - 20ebf75, stages after the route from b9240ec
     - repair route: the incremental route stalled at 45,198 violations and stopped
     - -68.5 placed, +19.5 after the global route repair, -14.9 on the first route extracted, +0.6 after the
       func round (estimate)
     - -0.03 on the first route extracted
     - first route extracted: func -10.8 and shift -10.8 at FF; +10.0 after both rounds (estimate)
     - 0
     - first route 0 (2 h 21 min, 41.8 GB); incremental repair route stalled at 45,198 from its 9th to its
       64th pass (43.2 GB), after two DRT-1231 restarts
     - 1,459,830 um of wire in the first route
     - sign16-20ebf75
   * - probes on build 15's repaired route: port reference register and slew pins left by the repair
     - 5_5_eco_route.odb of build 15, scripts of b9240ec
     - timing sessions, no database written
     - -
     - -
     - shift -10.1 with the SDC read first, -22.9 after the SPEF (sign-off -22.9)
     - -
     - -
     - 14 slew pins over 320 ps, 0 after 6 buffers (estimates)
     - shift-reference-slew-b15
   * - build 17: clean checkout on the replaced machine, setup margin in the repair after routing
     - 745abf0, stages after the route from 4450c3c, func round of 63ee25d, shift round of 1155232
     - route from guides: 0 violations after 28 passes (3 h 51 min, 42.8 GB); its macro-shorts reroute of one
       net did not finish before the session and machine ended
     - -68.5 placed, +19.5 after the global route repair, -14.9 on the first route extracted (all as build 16);
       +7.4 after the func round with the worst tenth repaired, +17.3 with every endpoint (estimates)
     - -0.03 on the first route extracted
     - first route extracted: func -10.8 and shift -10.8 at FF; +10.0 after both rounds (estimates), the shift
       round with 469 hold buffers once the func round's changed nets were estimated (22 endpoints under the
       margin on their old wires, 818 estimated)
     - 0
     - first route 0 (3 h 49 min, 41.8 GB); route from guides 0
     - 1,459,830 um of wire in the first route, 1,465,033 um after the route from guides
     - sign17-4450c3c
   * - build 18: clean checkout of the mended RTL (d9c4b73), first layout after the function mends
     - d9c4b73
     - detailed placement with its repair, stopped
     - -1,212 before the placement repair (queue_count_q into the replay table, 2.18 ns), -279.4 after 1,028 repair
       iterations (6,143 endpoints)
     - -172.6 during the repair
     - -
     - -
     - -
     - 42,186 synthesis area, 156,280 synthesized cells; 55.17% utilization of the fixed core
     - sign18-d9c4b73
   * - build 19: the replay table cut (626b51e, 61bfe38) on the mended RTL
     - 61bfe38
     - detailed placement with its repair, stopped
     - -896.5 before the placement repair, -178.2 after 1,480 repair iterations (6,214 endpoints)
     - -87.9 during the repair
     - -
     - -
     - -
     - 42,111 synthesis area, 170,242 synthesis cells; 55.03% utilization of the fixed core
     - sign19-61bfe38
   * - build 20: the stage B decision cut (a6444d0)
     - a6444d0
     - placement (repaired), clock tree stage stopped during its repair
     - -123.8 placed (core_clk, SS); -94.0 after 230 iterations of the repair after the clock tree
     - -100.6 placed
     - -
     - -
     - -
     - 42,037 synthesis area, 154,880 synthesized cells (signoff size); 54.98% utilization of the fixed core
     - sign20-a6444d0
   * - build 21, outline for the mended netlist, placed
     - 46273fa
     - placement
     - -120.3
     - -37.4
     - -
     - -
     - -
     - 42,075 synthesis area, 168,717 synthesis cells; 52.63% utilization of the new 83,284 um2 core
     - sign21-46273fa
   * - build 22, second pass of function mends, placed
     - 14a7a27
     - placement
     - -69.5
     - -23.7
     - -
     - -
     - -
     - 42,229 synthesis area, 170,557 synthesis cells; 52.81% utilization of the 83,284 um2 core
     - sign22-14a7a27
   * - build 23, tracker and strip cuts, placed with four threads
     - 5073711
     - placement
     - -135.4
     - -98.8
     - -
     - -
     - -
     - 42,152 synthesis area, 169,918 synthesis cells; 52.74% utilization of the 83,284 um2 core
     - sign23-5073711
   * - build 24, third pass of function mends, placed
     - e7ac887
     - placement
     - -130.4
     - -90.6
     - -
     - -
     - -
     - 42,407 synthesis area, 171,703 synthesis cells; 53.02% utilization of the 83,284 um2 core
     - sign24-e7ac887
   * - build 25, context macros' framing half under store pair 3, placed
     - f8042c8
     - placement
     - -110.0
     - -92.0
     - -
     - -
     - -
     - 42,607 synthesis area, 173,262 synthesis cells; 53.26% utilization of the 83,284 um2 core
     - sign25-f8042c8
   * - build 26, ingress room of a close and per-lane join, to the global route
     - c2ad0db
     - global route (placed figures; after the global route repair -48.9 ps, TNS -4.0 ns, hold +8.0 ps on global-route parasitics)
     - -150.7
     - -168.0
     - 8.0
     - 0
     - -
     - 42,500 synthesis area, 172,543 synthesis cells; 53.15% utilization of the 83,284 um2 core
     - sign26-c2ad0db
   * - build 27, first five reorder manager cuts, placed
     - a3d2dfc
     - placement
     - -175.7
     - -168.2
     - -
     - -
     - -
     - 42,683 synthesis area, 174,059 synthesis cells; 53.34% utilization of the 83,284 um2 core
     - sign27-a3d2dfc
   * - build 28, reorder manager cuts with kept copies, placed
     - 768fe89
     - placement
     - -125.9
     - -95.8
     - -
     - -
     - -
     - 42,704 synthesis area, 173,922 synthesis cells; 53.37% utilization of the 83,284 um2 core
     - sign28-768fe89
   * - build 29, the head's RTL (8d2e734) in the outline set again, to the global route
     - 8d2e734
     - global route (placed figures; -89.3 ps after the clock tree; on global-route parasitics -119.4 ps before that stage's repair, -40.5 ps, TNS -12.1 ns and hold +9.8 ps at its end)
     - -105.5
     - -104.1
     - 9.8
     - 0
     - -
     - 43,297 synthesis area, 178,662 synthesis cells; 52.89% utilization of the 85,267 um2 core
     - sign29-8d2e734
