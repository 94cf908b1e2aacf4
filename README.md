# Taconite-DDP

Taconite-DDP is the iWARP DDP/MPA stream attributor of an RDMA protocol analyzer, one 200 Gb/s slice of eight on the
chip. It takes a capture stream on a 256-bit AXI4-Stream input that never stalls, parses Ethernet, IPv4/IPv6 and TCP,
follows up to 256 registered connections, puts out-of-order segments back in order in a 32 KB reorder store, finds the
MPA FPDUs, checks their CRC32c, maps tagged DDP segments to 512 registered memory regions, and writes one 128-bit
attribution record per FPDU on an AXI4-Stream output. In-band configuration frames load the tables and are answered in
the record stream. The block is one flat ASAP7 level with 22 SRAM macros and four clocks (`core_clk` 976.5625 MHz,
`rx_clk` 781.25 MHz, `rec_clk` 1 GHz, `scan_clk` 100 MHz).

![Routed slice, run 8](runs/route-run8.png)

The picture is run 8 after detailed routing (commit c7f5457 with the RTL of 440b777): the ingress regfiles in the west
column, the reorder store and region table along the north edge, the context macros on the south edge, the egress
regfiles in the east.

**Status: not signed off.** The design is complete at full size, passes its bench runs, mutants (86.7%) and coverage,
and is placed on its floorplan with 8 scan chains. Run 8 (older RTL) was routed to GDS and the full sign-off ran on
it: gate simulation, equivalence, placement, grid, antennas, power, IR drop (1.81%), DRC and LVS passed, and setup,
hold, slew, the clock tree and two logic checks missed. Build 14, `make signoff` from a clean checkout of 34b8625 with
the present RTL, is routed with no violation (setup -65.9 ps and hold +0.2 ps in func, extracted, before any repair after routing); its
repair after routing, finish, sign-off and own checks have not run yet. The RTL was frozen at 3d7978b and has since
changed only for placed timing. What is open is listed below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Where measured |
| --- | --- | --- | --- |
| Throughput, in-order 28-byte FPDUs at line rate | 200 Gb/s | 200.00 Gb/s | bench run `test=workload`, CI dry run of e831647 |
| Mutants caught, all modules and control logic | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | `signoff --only mutants`, default draw, CI dry run of 0f103da |
| Line and branch coverage | 90% at RTL freeze | 98.3% and 97.4% | `signoff --only coverage`, CI dry run of 0f103da |
| In-order latency, core input register to egress write | 22 core cycles | 19 (workload), 22 (with a replay) | `tests/latency/run.sh`, commit 749a6da (RTL of 3d7978b) |
| Placed cells | about 50,000 (size bar 150,000) | 144,328 synthesized (passes the bar, misses the plan) | `signoff --only size`, commit ebcf032 |
| Floorplan | 1.6:1 at 53% | 1.600:1 at 53.03%, 8 of 8 checks | `tests/check_floorplan.py`, run 9 |
| Setup at SS with 5% OCV | within 5% of each period (core_clk -51 ps) | placed: core_clk -51.0 ps on run 12 (ebcf032) and -99.3 ps on build 14 (same RTL, synthesis with the array mapping, 382 endpoints below -51 ps); build 14 after the global route repair -13.5 ps, and routed and extracted -65.9 ps (490 endpoints) before any repair after routing; run 8 (older RTL) -129.9 ps routed | `3_6_clock_slack.rpt` of run 12 and build 14; build 14 global route log; the sign-off on run 8 |
| Hold at SS, TT and FF | 0 ps slack | build 14 routed and extracted, func: +0.2 ps at SS and FF (shift not timed); routed and extracted on run 8: func -12.2, -5.6, -6.9 ps, shift -58.9, -54.7, -53.5 ps, shift output hold on rec_tdata -42.3 ps at FF | build 14 global route log; the sign-off on run 8 |
| Clock insertion and skew | 350 ps, 80 ps | tree scripts of 8db9361 on run 12's placement: core_clk 291.7 to 360.4 ps (68.7 ps skew) func, 303.4 to 372.2 ps shift, rx_clk and rec_clk skew 73.2 and 48.7 ps; build 14 and run 12 (older scripts): core_clk 269.7 to 400.3 ps (130.6 ps skew) on run 12 | `runs/clock-tree-run12.rst` (SS, estimated parasitics, before repair) |
| Clock pin slew at TT | 60 ps (the sign-off's ASAP7 bar) | 0 pins over (worst 29.9 ps) with the tree scripts of 8db9361 on run 12's placement; 98 over on run 12's tree; 1,401 over on run 8, routed | `runs/clock-tree-run12.rst`; the sign-off on run 8 |
| Global route | no overflow | 0 overflow, 24.24% of resources used | build 14 |
| Hold buffers | under 10% of cell area | 7.38% (25,390 buffers) | run 8 final database (`tests/signoff/hold_buffers.tcl`) |
| SLVT share | at most 28% of cells | 4.26% | run 8 after global route (`tests/signoff/vt_share.py`) |
| Static IR drop | 3% per rail | 1.68% VDD, 1.81% VSS at 0.203 W | the sign-off's ir check on run 8 |
| Detailed routing | no violation | 0 violations after 17 iterations, 0 antenna violations, 1,494,686 um | build 14 (`runs/sign14-34b8625.rst`) |

## Use

The test command, which CI runs first:

    signoff run signoff/taconite_ddp.toml --only lock,design,bench,mutants,coverage

CI (`.ci/run`) then runs the flow through global placement with the placed checks (`make global-place-checks`:
unconstrained endpoints, supply pins, macro legality), the early sign-off on the placed database (`make early-global`)
and the floorplan and scan check (`make check-floorplan-global`). Other targets:

- `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`,
  `make eco`, `make finish`: the ORFS flow with the project's hooks in `flow/scripts/`, into `build/flow/`. `make place`
  ends with the setup repair of the placement, whose slack is the placed timing figure (`3_6_clock_slack.rpt`).
  `make eco` repairs the routed database on extracted parasitics, one round in func and one for the hold of shift
  (`flow/scripts/route_eco.tcl`), and `make finish` takes its result.
- `make scan-shift`: the shift simulation through every chain of the placed database.
- `make signoff`: builds to the final database and GDS, runs `signoff run signoff/taconite_ddp.toml` in full and then
  the own checks (`make own-checks`: scan shift on the final database, clock trees, hold-buffer report, SLVT share,
  utilization, Gray bounds, four-state reset simulation). Build 14 runs it from a clean checkout and is routed.
- `make handoff`: the hand-off views from the final database into `build/handoff/`, each corner's timing view in a
  session of its own and from the final SDC without its driving cells.
- `make model`: the two Murphi models (`model/run_models.sh`), outside CI.
- `tests/latency/run.sh`, `tests/parser/run.sh`, `tests/cdc/run.sh`: the core pipeline latency test and unit tests.
- `python3 tests/cases/generate.py`: regenerates the test cases from the reference model.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, the
ASAP7 kit, Verilator, Icarus Verilog, KLayout, Python 3, Debian's `libjemalloc2` for detailed routing, and Debian's
`rumur` for `make model`.

## Documents

- `doc/specification.rst`: the design, units, memories, pipeline, floorplan, clocks, power and test.
- `doc/interface.rst`: ports, frames, records, counters and resets, as seen at the ports.
- `doc/design_review.rst`: the plan review's findings, their fixes and the tests that cover them.
- `doc/models.rst`: the protocol models and the rules they settle.
- `doc/verification.rst`: the reference model, the test cases and the bench runs.
- `runs/`: records of the runs that decided something, with `runs/index.rst` as the table.

## Open

- `make signoff` from a clean checkout (build 14, 34b8625) is routed without violations; the repair after routing,
  the finish, the sign-off and the own checks still have to run in its folder. The repair stage has run on run 8 up to
  its detailed route (setup -129.9 to -59.8 ps on its own estimate, hold margin met), whose first pass was killed at
  43.5 GB beside another job; it now routes on 0.2 um gcells, which has not been tried (`runs/eco-run8.rst`).
- Placed timing: the same RTL placed at -51.0 ps (run 12) and -99.3 ps (build 14, after the synthesis change), so the
  placed target of -51 ps is not dependable. Build 14 reached -13.5 ps after the global route repair.
- Clock trees: the scripts of 8db9361 bring every flop and macro clock pin under the sign-off's 60 ps at TT and skew
  under 80 ps on run 12's placement, but `core_clk` insertion still misses 350 ps by 10 to 22 ps at SS, and they have
  not been built past the tree. Build 14 has the older tree (82 flop and 16 macro clock pins over 60 ps on run 12).
- Logic checks: with arrays mapped before synthesis (c7c8f80) the RTL comparison proves every register and macro
  input on the synthesized netlist (`runs/rtl-comparison.rst`), and the crossing list passes on run 12's tree
  database. Neither has run on a final database yet.
- Detailed routing needs about 41 GB (jemalloc and a 0.285 um routing grid), so it runs alone on this 47 GB machine:
  2 h with 12 threads on build 14.
- Size: about 144,000 synthesized cells, under the size bar of 150,000 but nearly three times the planned 50,000.
- The hand-off script wrote the slow-corner Liberty view and the LEF on run 8; `make handoff` as a whole has not run.

## RTL freeze

The RTL is frozen at commit 3d7978b. The bench (18 of 18 items), the latency test (19 and 22 cycles) and the
four-state reset check passed on it. Later RTL changes need a reason from a report, a review or a failing test, and
are listed here with it.

| Commit | Units | Reason |
|---|---|---|
| bc021f7, e78ddee, 8872940 | boundary tracker, DDP decoder, marker strip | run 9 placed groups of the tracker's busy and byte count, the tracker into the decoder's table and the marker mask (-99.5 to -75.5 ps) |
| 83895d7 | frame parser | run 9 placed group s2_n into beat, desc_valid and seq_base (-79.5 ps) |
| dd94050, 4586f16, fcc82bc | reorder manager, context store | run 9 placed groups of the feedback table, the queue count, the stage A end and the forward registers (-92.3 to -52.2 ps) |
| 07f9b29 | reorder manager | run 9 placed group frame_parser.desc into s1_end_q (-63.6 ps) |
| d3eeff8 | reorder manager | run 9 placed groups into the context write buffer (-71.8 to -62.7 ps) and run 10's worst endpoint during its repair (buffer_data_q, -183.1 ps); the store takes each context write one cycle later, covered by the forward registers |
| 7afc847, 8ddb5ae, 662cb84 | boundary tracker, DDP decoder, CRC check, marker strip, record builder, status counters | run 10 placed groups marker_strip.out_ctx into the tracker (-145.0 ps), snapshot_fresh into the decoder (-150.8 ps), pass_mk_len into the CRC check (-94.5 ps) and the core reset into the counters (-95.9 ps) |
| d86b1bc, 3b5461c | reorder manager, reorder store | run 10 placed groups head into cut_end_q (-118.1 ps), round_robin_q into read_seq_q (-93.4 ps), the stage B decision (-124.6 to -72.9 ps) and the core reset into the store's write sequencer (-74.1 ps) |
| 08e3079, 489ae9a | boundary tracker | run 10 placed groups of the marker strip's context into the tracker loop (-145.0 ps) and run 9's busy and boundary groups |
| a4dbeb1 | boundary tracker, DDP decoder | run 10 placed group pass_start_index into lookup_stag (-83.9 ps) |
| 45f6014, 5a5ff7d, bf2d708 | reorder manager | run 10 placed groups dir_valid_q into dir_age_q and queue_q (-87.0, -72.9 ps), round_robin_q into read_seq_q (-93.4 ps) and read_seq_q into the store banks (-89 ps) |
| 1ba0983 | boundary tracker | run 11 placed group out_candidate into the tracker (-79.3 ps) |
| 8345557, 7c22814 | configuration engine, reorder manager | run 11 placed groups read_data into a5_short_q (-91.1 ps), the configuration engine's outstanding count (-88.2 ps), round_robin_q into a5_served_match_q (-77.4 ps) and a5_valid_q into the connection CAM (-83.9 ps) |
| ebcf032 | region lookup | run 11 placed group l2_offset into l3_end (-78.0 ps) |

Each of these passed the bench (18 of 18 items), the latency test (19 and 22 cycles) and the four-state reset check on
the tree it was committed to (for 1ba0983 and ebcf032, reorder manager commits landed during the check); coverage before the last was 98.32% of lines and 97.40% of branches. One new branch of the reorder
manager (a feedback taken in the cycle in which a new one arrives) is not reached by the bench; it was checked only
against the old logic by a bounded proof.
