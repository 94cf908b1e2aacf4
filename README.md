# Taconite-DDP

Taconite-DDP is the iWARP DDP/MPA stream attributor of an RDMA protocol analyzer, one 200 Gb/s slice of eight on the
chip. It takes a capture stream on a 256-bit AXI4-Stream input that never stalls, parses Ethernet, IPv4/IPv6 and TCP,
follows up to 256 registered connections, puts out-of-order segments back in order in a 32 KB reorder store, finds the
MPA FPDUs, checks their CRC32c, maps tagged DDP segments to 512 registered memory regions, and writes one 128-bit
attribution record per FPDU on an AXI4-Stream output. In-band configuration frames load the tables and are answered in
the record stream. The block is one flat ASAP7 level with 22 SRAM macros and four clocks (`core_clk` 976.5625 MHz,
`rx_clk` 781.25 MHz, `rec_clk` 1 GHz, `scan_clk` 100 MHz).

![Final layout of build 15, standard cells coloured by unit](runs/layout-build15.png)

The picture is build 15's final database (the frozen RTL, repaired after routing with the scripts of 567785c), drawn
by `make picture`: the ingress regfiles in the west column, the reorder store and region table along the north edge,
the context macros on the south edge, the egress regfiles in the east, and the standard cells between them, coloured
by unit. About a fifth of the cells keep their unit's name, and the colour of the others is inferred from the cells
that they share nets with. Clock and scan-enable buffers are grey.

**Status: not signed off.** The design is complete at full size. After build 17 the RTL changed to mend function
defects seen at the ports (RTL freeze table below): replays that could not keep pace with their own connection at
line rate, replay runs across a row read in part, timestamps of data stored behind a replay, hunts that synchronized
on bytes not held or took a replay entry without a block, a split marker pointer shared by all connections,
configuration frames that overflowed the ingress FIFO at line rate, alone or among data frames, answers lost to a
record reset, the cut of a frame over 8,192 bytes one beat early, a drop during its connection's replay read that
dropped the next segment too, and a marker pointer read 4 bytes off inside an FPDU that begins with a marker. Each
mend that a case can reach has a bench case that failed before it and passes after it, and the bench passes 18 of 18
items. Some items stay open (below): configuration frames of one beat still overflow at line rate, timestamps behind
a replay are exact for three waiting segments, and the hold of a replay close delays the records of every other
connection.

The outline was set again for the head's netlist (87,828 um2 die under the 88,000 um2 limit, 52.89% utilization
at global placement). Build 29 (8d2e734, the head's RTL before this round of mends and cuts) is the furthest layout
of the mended RTL: it placed at -105.5 ps (TNS -104.1 ns), ran the clock tree and the global route with no overflow,
and ended that stage at -40.5 ps and +9.8 ps of hold on global-route parasitics (runs: Build 29). The RTL at the head adds the mends of the close (rows on their way to the store
count as written, and a try waits until the bytes left fit the room at 8-byte FPDUs) and the timing cuts made from
builds 28 and 29, which have not been laid out. No layout of the mended RTL has been routed, so every routed and
signed-off figure below is that of build 15 (4b72c67), the RTL before the mends.

The latest sign-off is that of build 15, on the RTL before the mends (`signoff run --record`, figures in
`runs/signoff.csv`). It passed 22 checks, among them every check of function, logic, power (202.2 mW), IR drop
(1.75%), placement, grid and parasitics, and missed setup (-38.9 ps at SS), hold in shift on two chain heads (-22.9
ps at SS), 14 pins over the slew limit, and routing and LVS on three signal wires laid on macro rails. Builds 16 and
17 repeated its flow with the fixes that its records led to: build 17 routed clean in its first route (setup -14.9 ps
and hold -10.8 ps on its extraction), its repair rounds reached +17.3 ps of setup and +10.0 ps of hold on their
estimates, and its route from guides ended with 0 violations, but its databases were lost with the build machine
before the extraction after that route (runs: Build 16, Build 17). What is open is listed below and in
`signoff/pending`.

## Targets

| Target | Limit | Measured | Where measured |
| --- | --- | --- | --- |
| Throughput, in-order 28-byte FPDUs at line rate | 200 Gb/s | 200.00 Gb/s | bench run `test=workload`, `signoff --only lock,design,bench,mutants,coverage` on 8d2e734 |
| Mutants caught, all modules and control logic | 85% and 70% | missed at the head: 83.3% (25 of 30) and 85% (17 of 20) on cb3f333, open in `signoff/pending` (survivor 29, the tracker's marker-hit choice for a held strip output register of 89b92ff, has no case yet); 86.7% (26 of 30) and 85% on 8d2e734 | `signoff --only mutants`, default draw |
| Line and branch coverage | 90% at RTL freeze | 98.65% and 97.59% | `signoff --only coverage` on cb3f333 (report figures) |
| In-order latency, core input register to egress write | 22 core cycles | missed while a replay close try holds the row stage: 53 in `close_train`, 44 in `swap_beside`, 55 and 61 for the held segment in `swap_settle` and `swap_neighbour`; 19 (workload) and 20 (beside a replay) otherwise | `tests/latency/run.sh` on cb3f333 (also 20 in `swap_short` and `swap_short_aligned`, whose held segments took 39 and 35) |
| Cells | about 145,000 synthesized, corrected from the requirement's estimate of 50,000 placed (size bar 290,000) | 155,910 synthesized (14a7a27, build 22); 153,760 for 749b3bb; 143,785 synthesized and 171,250 placed before the mends | `signoff --only size` on those netlists; size and layout figures of build 14 |
| Die area | at most 88,000 um2 | 87,828 um2 (373.464 x 235.170 um, outline fixed at the head's netlist) | `tests/check_floorplan.py` on build 29's placement |
| Floorplan | 1.6:1 at 53% | 53.05% at 1.600:1, 9 of 9 checks, at the head's RTL (cb3f333); 52.89% for build 29 (8d2e734) | `tests/check_floorplan.py` on a global placement of cb3f333 (`make ci-flow`, clean clone) and on build 29's placements |
| Setup at SS with 5% OCV | 0 ps signed off (placed: within 5% of each period, core_clk -51 ps) | mended RTL, build 29 (8d2e734): placed -105.5 ps (TNS -104.1 ns), -89.3 ps after the clock tree's repair, -119.4 ps on global-route parasitics before that stage's repair, -40.5 ps (TNS -12.1 ns) and hold +9.8 ps (580 hold buffers) at the end of that stage; build 28 placed: -125.9 ps (TNS -95.8 ns); build 26 after the clock tree, on global-route parasitics: -109.6 ps before the repair, -48.9 ps (TNS -4.0 ns) at the end of the stage. Before the mends, build 15 final: -38.9 ps (41 endpoints, -0.70 ns); -65.3 ps on its first route and -59.7 ps after the repair's route, extracted. Placed: -99.3 ps on build 15, -68.5 ps on build 16 (new layer RC); build 16 +19.5 ps on its estimate after the global route repair with a 20 ps margin, -14.9 ps (6 endpoints) on the extraction of its first route | build 29's and 28's `3_6_clock_slack.rpt`, build 29's clock tree and global route logs; build 26's global route log; the sign-off on build 15; `eco_report.tcl`; build 16's global route log |
| Hold at SS, TT and FF | 0 ps slack | build 15 final: func met at every corner (+23.1, +12.1, +3.0 ps); shift -22.9, -15.2, -13.5 ps on one chain head fed by `scan_in[6]` (2 endpoints) | the sign-off and the hand-off hold report on build 15 |
| Clock insertion and skew | 350 ps, 80 ps | build 15 final: at most 327.8 ps (core_clk, shift, SS), skew at most 71.9 ps, both modes at SS, TT and FF (TT run on the same database after the check gained it) | `tests/signoff/clock_tree.tcl` on build 15's final database |
| Clock pin slew at TT | 60 ps (the sign-off's ASAP7 bar) | build 15 final: 0 of 31,361 pins over, worst 42.9 ps | the sign-off on build 15 |
| Global route | no overflow | 0 overflow: 24.18% of resources (build 29, mended RTL, after 10 extra iterations), 24.06% (build 26), 24.39% (build 15) | global route logs |
| Hold buffers | under 10% of cell area | 3.74% (9,850 buffers) at SS, TT and FF | build 15 final database (`tests/signoff/hold_buffers.tcl`, hand-off report) |
| SLVT share | at most 28% of cells | 4.14% | build 15 final database (`tests/signoff/vt_share.py`) |
| Static IR drop | 3% per rail | 1.75% at 202.2 mW (workload, TT) | the sign-off's ir and power checks on build 15 |
| Detailed routing | no violation | router: 0 violations in the first route and in the repair's route; the sign-off on build 15: 3 shorts to VSS on M4 (signal wires on macro rails), every other rule passes | build 15 (`runs/sign15-eco-567785c.rst`, `runs/macro-shorts-b15.rst`) |

## Use

The test command, which CI runs first:

    signoff run signoff/taconite_ddp.toml --only lock,design,bench,mutants,coverage

CI (`.ci/run`) runs it beside the flow through global placement (`make global-place`), and then three checks of the
placed database side by side: the placed checks (`make global-place-checks`: unconstrained endpoints, supply pins,
macro legality), the early sign-off (`make early-global`) and the floorplan and scan check
(`make check-floorplan-global`). Other targets:

- `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`,
  `make eco`, `make finish`: the ORFS flow with the project's hooks in `flow/scripts/`, into `build/flow/`. `make place`
  ends with the setup repair of the placement, whose slack is the placed timing figure (`3_6_clock_slack.rpt`).
  `make eco` extracts the routed database in a session that writes no database, repairs it in a func and a shift
  round at SS, TT and FF, routes the block again from its guides (`ECO_ROUTE_FROM_GUIDES=0` tries the incremental
  route instead), reports both modes at the three corners on the new extraction and repairs the remaining setup by
  threshold swaps (`flow/scripts/eco_*.tcl`, `route_vt_swap.tcl`).
  `make finish` takes its result and stops if the GDS writer joined any wire ends.
- `make scan-shift`: the shift simulation through every chain of the placed database.
- `make signoff`: builds to the final database and GDS, runs `signoff run signoff/taconite_ddp.toml --record` in full
  and then the own checks (`make own-checks`: scan shift on the final database, clock trees, hold-buffer report, SLVT
  share, utilization, Gray bounds, four-state reset simulation).
- `make handoff`: after `make finish`, the hand-off views from the final database into `build/handoff/` (GDS, LEF,
  netlists, SPEF, timing models and stand-alone SDCs for func and shift at SS, TT and FF, the hold-buffer report),
  then their read-back in OpenSTA, OpenROAD and KLayout. `make handoff-test` shows the read-back failing on a broken
  SPEF and SDC.
- `make picture`: the README's layout picture (`build/layout.png`) from the final DEF and netlist, with
  `PYTHON_EXE` set to a Python that has the klayout module.
- `make model`: the two Murphi models (`model/run_models.sh`), outside CI.
- `tests/latency/run.sh`, `tests/parser/run.sh`, `tests/cdc/run.sh`: the core pipeline latency test and unit tests.
- `python3 tests/cases/generate.py`: regenerates the test cases from the reference model.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, the
ASAP7 kit, Verilator, Icarus Verilog, KLayout, Python 3, Debian's `libjemalloc2` for detailed routing, and Debian's
`rumur` for `make model`.

## Documents

- `doc/specification.rst`: the design, units, memories, pipeline, floorplan, clocks, power and test.
- `doc/interface.rst`: ports, frames, records, counters and resets, as seen at the ports.
- `doc/integration.rst`: hand-off views, outline and pins, power, clocks, port budgets, resets and scan for the chip.
- `doc/design_review.rst`: the plan review's findings, their fixes and the tests that cover them.
- `doc/models.rst`: the protocol models and the rules they settle.
- `doc/verification.rst`: the reference model, the test cases and the bench runs.
- `runs/`: records of the runs that decided something, with `runs/index.rst` as the table.

## Open

- Layout of the mended RTL: builds 18 to 29 were placed, each with further RTL cuts. Builds 26 and 29 went on
  through the clock tree to the global route, and none has been routed in detail, so every routed and signed-off
  figure is that of build 15 (4b72c67). Build 29 (8d2e734) placed at -105.5 ps, TNS -104.1 ns (runs: Build 29); its
  worst groups were the strip's next-row first byte into the tracker, the tracker's fresh load, the stage A block
  test into the row queue and the replay table update. The head holds cuts for some of them (b19317c to 223d5e1,
  d142d8a, 89b92ff) and the two close mends, none of which is laid out. A build from a clean checkout to the global
  route took about six hours at 8 threads here (build 29), and the detailed route and the repair after it took 6 to 8 hours
  more on build 17, so a layout through sign-off needs the build folder to survive between sessions of work.
- Bench time: the twelve bench runs take 50 to 73 s together on this machine (signoff's guidance is 40 s, which
  keeps the mutant and gate-level runs short).
- The reorder store refuses a row whose block has changed owner since the write was decided. No bench case makes
  it refuse one, so that path is not tested.
- Mutant 29 of the default draw on cb3f333 inverts the choice of the tracker's marker-hit flag between a free and a
  held strip output register (89b92ff). Every bench run gives the same result with the choice inverted, so no case yet
  reaches a cycle in which the two choices differ and the flag is used; the draw then catches 25 of 30 (83.3%,
  under 85%), and `signoff/pending` lists it until a case reaches that choice.
- Mutant 108 of the control draw on cb3f333 (109 on 8d2e734) (a hunt feedback applied while a decision of its connection is in flight) has no
  test: no case reaches that window, and the reference model has no rule for a segment right behind an FPDU
  length beyond the longest, where the RTL frames the segment unheld and the model holds it. In a trial case the
  model also stopped with a `KeyError` when a marker named a start before the first stored byte.
- The stored-row update of the replay table's timestamps is reached only in part: no case fills the three later
  stretches, so the join of a fourth segment and the spare slot taken by a stretch switch are not tested.
- Configuration frames of one beat (32 bytes or less, which a removal, status request or age limit frame can be)
  overflow the ingress FIFO in a long line-rate stream: 398 of 601 taken in a stream of 600. The block takes at most
  one frame every 2.25 cycles and one-beat frames can come every 1.25. Streams of two beats or more, in any mix, are
  taken. The specification states the limit; lifting it needs a change of the architecture.
- Timestamps of data stored behind a replay are exact for up to three segments waiting behind the part being read. A
  further segment joins the last of them, which then carries its timestamp (interface, Records). The case
  `stretch_stamps`, kept out of the bench runs, shows it: 18 of its 327 records carry a later timestamp. Their number
  is bounded only by the store (358 frames of 64 bytes behind a 28,672-byte replay). Keeping each of them would take
  about 17 Kbit of flops per entry, a hold of the decisions while the stretches are full would need 345 of them to
  stay within the ingress FIFO, and a drop would lose the connection's stored data, so this stays an architecture
  limit (specification, Timestamps).
- The hold of a replay close. A connection whose segments come back to back at line rate does not end its replay
  entry by itself after a reorder, so a segment at `rcv_nxt` tries to close the entry once at most 1,024 bytes are
  left, waits until the rest fits the ingress room at 8-byte FPDUs, and then waits for its last rows (specification,
  Reorder rules). The replay FIFO of five rows lets the replay reach that
  point: `swap_line_rate` stores 6 of 56 segments and `swap_neighbour` 6 of 60 (49 and 51 with three rows). The try
  holds the row stage and the descriptors for about 35 to 45 cycles, so the records behind it, of any connection,
  come that much late, and the latency test lists `close_train` and `swap_beside` as misses. Letting other
  connections pass the held segment would need its rows parked outside the row FIFO (about 11.8 Kbit of flops for
  46 rows) or stored, which is what a segment without a close does. A try is armed only while the entry has at
  most 35 x (30 - F) bytes left, with F beats in the ingress FIFO, and closes only once at most 10 x (30 - F) are
  left, so neither a chain of closes (`close_train`) nor short FPDUs (`close_short_fpdus`) can overflow it.
- The bench cases `replays` and `aging_holds` no longer move the replays through every replay table entry, since a
  hunt that holds nothing takes no entry (doc/verification.rst). A drained entry ends without waiting for its
  connection's decisions in flight, a hunt entry that holds nothing ends whatever feedback is queued, and the slot
  pick counts an ending entry as free, so a hole fill always finds an entry. No stimulus reaches the windows that
  these two rules closed, so both mends are argued (specification, Reorder store) and not shown by a case that
  failed before them.
- Setup: build 15 ends at -38.9 ps (41 endpoints). The repair before routing aimed at an estimate 52 ps too good;
  the layer RC of M4 to M7 is now correlated to the extraction and the repair after global route keeps a 20 ps
  margin (runs: Build 15, setup on global-route estimates against the extraction). Build 16 carries both: +19.5 ps
  on its estimate after global route and -14.9 ps (6 endpoints) on the extraction of its first route, and +0.6 ps
  on the estimates of its repair (runs: Build 16). Build 16's databases were lost before its final route. Build 17
  repeats it with the func round after routing repairing setup to a 20 ps margin, because the route from guides that
  follows lays every wire anew (build 15: +0.1 ps on the round's parasitics, -59.7 ps on the new route). With every
  endpoint under the margin repaired (63ee25d) the round reached +17.3 ps on its estimates, against +7.4 ps with
  the worst tenth; its final route and sign-off are still to come.
- Hold in shift: two chain heads fed by `scan_in[6]` and `scan_in[3]` miss by 22.9 and 4.6 ps at SS on build 15.
  The repair rounds read the SDC before the parasitics, so their port delays counted from a register clocked 12.8 ps
  later than the sign-off's reference, and they saw -10.1 ps where the sign-off saw -22.9 ps. They now read it after
  the parasitics (b9240ec, runs: Build 15, the port reference register and the slew pins left by the repair); no
  build has run with it yet.
- Slew: 14 pins over 320 ps at SS on build 15 (1,386 before the repair), the inputs of five fanout buffers of one
  group, one SI pin and seven logic pins, which `repair_design` judged by their Steiner length and did not buffer.
  The repair now buffers such slow loads (b9240ec, 0 pins over on estimates of build 15's repaired route, not yet
  routed). The long scan hops are bounded at 40 um since 20ebf75 (build 16).
- LVS: one short to VSS on build 15, three M4 signal wires that the detailed router laid on the outer VSS rails of
  three macros while reporting 0 violations. The repair's route now checks the macros and routes such nets again
  (34453f1). It ran once, after build 16's stalled incremental route, and found one net with a short on a macro
  (`_050272_`), which it could not route again because the retries were used up (fixed in f7d80c9). It covers the
  first route's wires too, since it checks every macro's box after the repair's route. On build 17, after the route
  from guides (0 violations), it found the same net on a macro rail and began to route it again, with a pass over
  the whole die, when the session and the machine ended (runs: Build 17).
- Repair route: the incremental route did not converge on build 16. Its first pass ran over the whole die at 43.2
  GB, two pins without access (DRT-1231) each sent it back to its first pass, and from its 9th pass to its 64th it
  stayed at 45,198 violations, with passes that took no time; the shorts check then stopped the stage (runs: Build
  16). The stage routes from the guides again by default (2 h 34 min, 42.3 GB on build 15), and the shorts check has
  retries of its own. Build 17's route from guides took 3 h 51 min at 42.8 GB and ended with 0 violations.
- The shift round after routing read the first route's SPEF as the func round does, and so timed the nets that the
  func round had changed on their old wires: on build 17 it left two capacitance pins that the func round had
  repaired, and found 22 endpoints under its hold margin. It now leaves those nets out of the SPEF (1155232) and
  found 818, which took 469 hold buffers (runs: Build 17). Whether that holds shift hold through the route from
  guides is not shown yet.
- CI takes about 35 minutes on an idle machine against the 20-minute aim (sixteenth dry run), and 46 minutes
  beside other work (seventeenth): synthesis (ABC on one thread) and global placement take most of the flow step
  (runs/ci-dry-run.rst).
- Release 1.0 waits for a signed-off build.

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
| 22e6230 | reorder manager, reorder store | a connection that reorders once at line rate kept every later segment behind its replay, which drained slower than they came and dropped data; the replay now runs on past segments that only go to the store and reads each stored row behind its write. Its run also ends at a row read in part (wrong FPDU ends and CRC errors), and rows stored behind it keep their own segment's timestamp |
| 31c7e7f, 8bd3698 | reorder manager, boundary tracker | a marker connection synchronized on bytes it never held, and a hunting connection without a block took a replay entry that another connection's hole fill then lacked; a hunt takes an entry only with its first held segment, and the framer's hunt start moves past every row that is not held |
| 8f678c3 | marker strip, boundary tracker, record builder | a marker pointer split across segments was kept once for all connections and lost to another connection's split marker; it now waits per connection |
| c5c75b1 | capture input | a frame over 8,192 bytes was cut at its 256th beat, so the FPDUs that end in it got no record |
| 4761c8b, ef05bb1 | configuration engine, connection CAM | configuration frames at line rate overflowed the ingress FIFO (three frames in flight for a seven-cycle path, and a registration waited behind a removal or hash key frame) |
| 1a29f0e | record builder | answers lost to an egress flush after `rec_rst_n` stayed outstanding, and eight of them stopped the slice; FPDU records written into a flushing FIFO went uncounted |
| 626b51e, 61bfe38 | reorder manager | build 18 placed path from the queue count through `replay_go` into the replay table's timestamp stretches (-1,212 ps before the placement repair, -279 ps after 40 minutes of it); the stored-row update reads each entry as it stood at the start of the cycle, and the replay row's next and start are written last, under the flags of the decision and feedback writes |
| a6444d0 | reorder manager | build 19 placed path from the directory's valid bits through the block plan and the decision into the replay table's next and start (-912.7 ps before the placement repair); the decision writes each field group of the table under a flag of its own |
| cf91c3f | reorder store | build 19's placement repair ended on the owner check into the bank write enable with about 160 ps of wire (-178.2 ps); the bank enables, address and data come from registers loaded after the check, and a write lands one cycle later (not laid out yet) |
| 9a0df38, 79240d4 | configuration engine | build 20 placed path from the engine's tag register into the recent-frame flags (-121.2 ps); the tag and index compares with the recent frames are made one cycle ahead from the values the registers load, and the CAM hit index enters the check last (not laid out yet) |
| 25c3eae | boundary tracker, marker strip | build 20 placed paths from the marker strip's output valid into the context macro address (-123.8 ps) and the tracker's marker match (-116.7 ps); the tracker keeps its own flops for the owning and reading flags of the strip's output, and the ready and the context read address select their branch last (not laid out yet) |
| 8bd92ff, 18b9a95, af771a3, 43c05b9 | DDP decoder, CRC check, boundary tracker | build 20 placed paths from the tracker's pass registers into the decoder's table ranks (-120.9 ps) and the CRC check's open-field bytes (-104.9 ps); the decoder's table match is registered one cycle ahead from the tracker's next connection, its rank update compares the rank flops pairwise, and the CRC check takes the open-field lanes from tracker registers (not laid out yet) |
| 30e1229 | reorder manager | region writes, status requests and age limits among data frames at line rate overflowed the ingress FIFO, because every data descriptor waited for the apply of each configuration frame before it; only registration, removal and hash key frames are now waited for, from a flag behind a shift of their accepts (not laid out yet) |
| d9d6313 | reorder manager | a drop decided while its connection's replay was picked read freed blocks, took them for lost and dropped the next in-order segment too; no replay pick while stage B or a feedback take may change a pickable entry (case `replay_drop`) |
| a7ea62f | reorder manager | a drained replay entry waited for its connection's decisions at s3, s4 and stage C, so a hole fill in that window could find no entry; the entry now ends at once (no case reaches the window, design review R5, R10) |
| 1f9870b | marker strip | a marker pointer names the ULPDU Length field (RFC 5044, section 4.3), so inside an FPDU that begins with a marker the block synchronized 4 bytes late; the start is m - p - 4 when p mod 512 = 508 (case `hunt_leading`) |
| 3a94739 | boundary tracker | build 21 placed groups boundary_in_lane into boundary and pass_ctx (-113.7 ps) and fresh_lane into the busy copies (-91.9 ps); each length-select lane register has nine copies (not laid out yet) |
| 21b91d2 | boundary tracker | build 21 placed group idle_pass into pass_ctx, the lane copies and boundary (-106.7 to -90.5 ps); the framing state loads through a clock gate, and its data takes a flop copy of `!busy` (not laid out yet) |
| 0675318 | boundary tracker | build 21 placed group marker_strip.out_hunt into feedback and pass_ctx (-104.4, -93.7 ps); the FPDU start tests are made for each start source and resume picks last (not laid out yet) |
| f204d7c | boundary tracker, marker strip | build 21 placed group s1_match_marker into marker_strip.s2_count (-85.8 ps); the buffer hit is a flop and the marker mask is formed in the strip's third stage (not laid out yet) |
| e30c802 | boundary tracker | build 21 placed group busy_lane into pass_open_lo_lane (-81 ps); the row count and marker position take a copy of busy of their own (not laid out yet) |
| 26d9ef9 | reorder manager | a segment stored behind a hunt entry left the entry with the timestamp of the segment that opened it, so the FPDUs framed after the marker synchronization carried an older timestamp (case `hunt_fill`) |
| bbcc418 | reorder manager | a hunt entry that held nothing was kept while a feedback of its connection was queued, so a hole fill with seven other connections replaying found no entry and was dropped (no case reaches the window; argued in the specification, Reorder store) |
| e911317, c2ad0db | marker strip, boundary tracker | an FPDU length split over two rows took a framer pass of its own, so at FPDU starts of 3 modulo 4 a replay behind its connection's own line-rate traffic could not work off a swap (cases `split_lengths`, `last_lane_lengths`); c2ad0db writes the joined byte by a select for each lane, because Yosys turned the part-select written at a variable offset into a read that simulates as zero, and the mutation test's run with no mutant failed |
| 3c545d5, c030f34 | reorder manager | a line-rate connection kept its replay entry after a reorder, so every later segment went through the store; a segment at `rcv_nxt` now closes an entry with at most 1,024 bytes left and its rows wait for the entry's end, and only rows of the closing connection wait (cases `swap_settle`, `swap_catch_up`, `swap_pace`, `swap_beside`) |
| bdadd0e | frame parser, reorder manager, configuration engine | configuration frames among short data frames overflowed the ingress FIFO at line rate, because a descriptor waited a cycle at each change of kind and data waited for registration, removal and hash key frames (case `config_pairs`) |
| 86086b9, 97df398 | boundary tracker, framer units | a registration or removal of another connection closed the run of the data connection ahead of it, and a data frame right behind its own registration waited for the write-back, so such pairs overflowed the ingress FIFO at line rate (cases `register_pairs`, `register_data`) |
| e91589b | reorder manager, ingress FIFO | three closes in a row filled the ingress FIFO and the capture input cut a frame; a close is armed only while the FIFO has room for its hold (case `close_train`) |
| f1d1585, 3398f06, c37e4f8, 8167f2f, 10441c1, a3d2dfc | reorder manager | build 24 placed groups core reset into `pickable_q` (-130.4 ps), `s4_end_q` into `queue_q` (-128.1 ps), the forwarded context into `a5_held_q` and `a5_first_seq_q` (-127.0, -120.8 ps), the feedback into the block directory (-121.1 ps) and `round_robin_q` into `served` (-106.6 ps); the pick and close flags follow the table's valid bits without a reset term, kept copies of `s4_end_q` and of the forwarded `rcv_nxt` feed the queue entry and stage A, the round-robin order is held in a register a cycle ahead, and the feedback release is tested per entry and block |
| ba83cf2 | reorder manager | a line-rate connection that reordered kept its replay entry for good, because the three-row replay FIFO ran empty at nearly every read that the store refused for a write on its pair, so the entry stayed about 1,300 bytes short of its stop and never closed; the FIFO holds five rows (cases `swap_neighbour`, `swap_line_rate` with a stored limit of 9) |
| 18f88f4, 5e2f8b7, 3fd0a77, 9bcdba4 | marker strip, boundary tracker, DDP decoder | build 27 placed groups `s2_marker_base` into `out_marker_target` (-175.5 ps), `pass_cmd` and `snapshot_high` into the decoder's lookup registers (-172.5 to -149.5 ps), `command_hit` into `s1_marker_hit` (-143.6 ps) and `fresh_remaining`, `fresh_load` into the start tests (-139.4 to -122.9 ps); the marker pointer's upper half less one is registered, the command decode and fresh header state are registered for the decoder, the marker hit is selected last, and the start tests read their own copies (not laid out yet) |
| 6d99ad7 | reorder manager | a line-rate connection of 400-byte segments kept its replay entry after a swap, because each segment was looked up before the last row of the segment ahead was written, and the close waited for that row; rows on their way to the store count as written, and a cut in them discards the closed entry (cases `swap_short`, `swap_short_aligned`, `close_cut`) |
| 72512db | reorder manager | a close of a replay of FPDUs shorter than 28 bytes held the row stage for up to four framer cycles a row, longer than the ingress room that armed it covered, and the FIFO overflowed (8-byte FPDUs: a hold of 106 cycles, 346 of 994 records missing); a try now waits at stage B until the bytes left fit the room at four framer cycles a row, or the segment is stored behind the replay (cases `close_short_fpdus`, `close_short_wait`, `close_short_commit`; 18 flops and one clock gate in synthesis, 177,275 cells in all, not laid out yet) |
| b19317c, db05510, a381804, 223d5e1 | reorder manager, boundary tracker | build 28 placed groups `s3_conn_q` into `pickable_q` (-125.9 ps), the tracker's `busy_count` into `feedback` (-122.9 ps), `served` and `read_seq_q` into `table_q` (-122.1, -104.9 ps) |
| d142d8a, 89b92ff | marker strip, boundary tracker | build 29 placed groups `s2_first` into `pass_cbyte` and `out_cbyte` (-95.8 ps, 208 endpoints) and `out_valid` into `flight_hit` and `s1_marker_hit` (-96.6, -87.8 ps) |

Each of these passed the bench (18 of 18 items), the latency test (19 and 22 cycles) and the four-state reset check on
the tree it was committed to (for 1ba0983 and ebcf032, reorder manager commits landed during the check); coverage before the last was 98.32% of lines and 97.40% of branches. One new branch of the reorder
manager (a feedback taken in the cycle in which a new one arrives) is not reached by the bench; it was checked only
against the old logic by a bounded proof.

The function mends (the six rows from 22e6230 to 1a29f0e) were each tested on their own branch and then together: the bench passed 18
of 18 items on the merged tree (8a29f29, and after the last configuration engine commit in the CI dry run), the
latency test gave 19 and 22 cycles, and the four-state reset check passed on build 18's synthesized netlist
(d9c4b73). Each mend has a bench case that failed on the RTL before it (doc/verification.rst).

30e1229 passed the bench (18 of 18 items, with its case config_data_rate, which failed before it) and the latency
test (19 and 22 cycles). The four-state reset check and coverage were not run on it.

The timing cuts after them (the six rows from 626b51e to 43c05b9) each passed the bench (18 of 18 items) and the latency test (19
and 22 cycles). The four-state reset check passed on the synthesized netlists of builds 19 and 20 (61bfe38,
a6444d0) and on the CI dry run's synthesized netlist of 749b3bb, which holds every cut. The cuts after a6444d0
have not been laid out.

The build 21 cuts (the five rows from 3a94739 to e30c802) each passed the bench (18 of 18 items) and the latency
test (19 and 22 cycles) on their own commit. Their effect was estimated in Yosys on generic gates, for the tracker
and the strip alone, by fanout and depth. The depth of the boundary loop itself moves by up to four levels between
ABC runs on edits that do not touch it, so it is not a measure of these cuts. Coverage on e30c802 reached 98.72% of
lines and 97.54% of branches. The cuts have not been laid out, and the four-state reset check and mutants were not
run on them.

The third pass of mends (the seven rows from 26d9ef9 to e91589b) passed the bench (18 of 18 items) and the latency
test (19, 20 and 19 cycles in its three cases, and 56 for the records of a closed segment in `swap_settle`) on the
merged tree, and the cases named in the rows failed on the RTL before their mends. CI ran the mutation test and coverage on
c2ad0db and passed. The four-state reset check was not run on them.

The reorder manager cuts of build 24's groups (the row from f1d1585 to a3d2dfc) each passed the bench (18 of 18
items) and the latency test (19, 20 and 19 cycles) on their own commit. On the merged tree (768fe89) the sign-off's
design, bench, coverage and mutation checks passed, and the four-state reset check passed on its synthesized netlist
(build 28).

ba83cf2 and the four cuts of build 27's groups each passed the bench (18 of 18 items) and the latency test (19, 20
and 19 cycles in the first three cases) on their own branch, and `swap_neighbour` and `swap_line_rate` failed
before ba83cf2. On the cuts' branch the sign-off's coverage and mutation checks passed. On the merged tree (8d2e734) the
sign-off's design, bench, coverage and mutation checks passed, and the latency test gave 19, 20, 19 and 20 cycles in
`workload`, `reorder_rate`, `swap_settle` and `swap_neighbour`, with its two listed misses. The
four-state reset check was not run on the merged tree.

6d99ad7 passed the bench (18 of 18 items) and the sign-off's design check on its own branch, where `swap_short` and
`swap_short_aligned` stored 201 segments each before it and 2 after it. The latency test gave 19, 20, 19 and 20
cycles in its first four cases, 20 in both new cases and 19 in `close_cut`, with its two listed misses unchanged
(54 and 52). The discard of a cut closed entry is reached only by `close_cut`, which has no records and runs in the
latency test alone. The four-state reset check was not run on it.

72512db, with the cases of 62d90ea, passed the sign-off's bench check (18 of 18 items, the three close cases in the
`reorder_rate` run) and the latency test (19, 20, 19 and 20 cycles in its first four cases, 53 and 44 in its two listed
misses), and `close_short_fpdus` failed before it. Synthesis, coverage, mutants and the four-state reset check were not run on it.
