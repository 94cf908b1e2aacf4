# Taconite-DDP

Taconite-DDP is the iWARP DDP/MPA stream attributor of an RDMA protocol analyzer, one 200 Gb/s slice of eight on the
chip. It takes a capture stream on a 256-bit AXI4-Stream input that never stalls, parses Ethernet, IPv4/IPv6 and TCP,
follows up to 256 registered connections, puts out-of-order segments back in order in a 32 KB reorder store, finds the
MPA FPDUs, checks their CRC32c, maps tagged DDP segments to 512 registered memory regions, and writes one 128-bit
attribution record per FPDU on an AXI4-Stream output. In-band configuration frames load the tables and are answered in
the record stream. The block is one flat ASAP7 level with 22 SRAM macros and four clocks (`core_clk` 976.5625 MHz,
`rx_clk` 781.25 MHz, `rec_clk` 1 GHz, `scan_clk` 100 MHz).

![Placed slice: macros in blue, standard cells in orange](runs/place-a5da70d.png)

The picture is the slice after detailed placement (commit a5da70d, `runs/run3-a5da70d.rst`): the ingress regfiles
in the west column, the reorder store and region table along the north edge, the context macros on the south edge,
the egress regfiles in the east.

**Status: not signed off.** The design is complete at full size, passes its twelve bench runs, and is placed on its
floorplan with 8 scan chains. A trial clock tree and global route have run; detailed routing, GDS and the full
sign-off have not, because core_clk is over a nanosecond short after placement. What is open is listed below and in
`signoff/pending`.

## Targets

| Target | Limit | Measured | Where measured |
| --- | --- | --- | --- |
| Throughput, in-order 28-byte FPDUs at line rate | 200 Gb/s | 200.00 Gb/s | bench run `test=workload`, CI dry run of a5da70d |
| Mutants caught, all modules and control logic | 85% and 70% | 80% (24 of 30) and 90% (18 of 20) | `signoff --only mutants`, CI dry run of a5da70d |
| Line and branch coverage | 90% at RTL freeze | 98.8% and 97.9% | `signoff --only coverage`, commit 6409d00 |
| In-order latency, core input register to egress write | 22 core cycles | 19 (workload), 22 (with a replay) | `tests/latency/run.sh`, commit 438cc79 |
| Placed cells | about 50,000 (size bar 150,000) | 154,260 synthesized | `signoff --only size` on run 3, commit a5da70d |
| Floorplan | 1.6:1 at 53% | 1.599:1 at 53.02% | `tests/check_floorplan.py`, run 3 |
| Setup at SS with 5% OCV | within 5% of each period (core_clk -51 ps) | core_clk -332 ps, rx_clk +449 ps, rec_clk +126 ps after the placement repair (-1,110 ps before) | run 4, commit bc1e8e6 (`runs/run3-a5da70d.rst`) |
| Hold at SS, TT and FF | 0 ps slack | not repaired yet (-17 ps at FF, placed) | run 3 |
| Clock insertion and skew | 350 ps, 80 ps | core_clk 278 to 625 ps on a trial tree | run 1 (`runs/run1-ffa30db.rst`) |
| Global route | no overflow | 6 gcells at 25% reserve, 29% of resources used | run 1 |
| Hold buffers | under 10% of cell area | no final database | |
| SLVT share | at most 28% of cells | 0.82% on the trial tree | run 1 |
| Static IR drop | 3% per rail | no routed database | |

## Use

The test command, which CI runs first:

    signoff run signoff/taconite_ddp.toml --only lock,design,bench,mutants

CI (`.ci/run`) then runs the flow through global placement with the placed checks (`make global-place-checks`:
unconstrained endpoints, supply pins, macro legality), the early sign-off on the placed database (`make early-global`)
and the floorplan and scan check (`make check-floorplan-global`). Other targets:

- `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`,
  `make finish`: the ORFS flow with the project's hooks in `flow/scripts/`, into `build/flow/`. `make place` ends
  with the setup repair of the placement, whose slack is the placed timing figure (`3_6_clock_slack.rpt`).
- `make scan-shift`: the shift simulation through every chain of the placed database.
- `make signoff`: builds to the final database and GDS, runs `signoff run signoff/taconite_ddp.toml` in full and then
  the own checks (`make own-checks`: scan shift on the final database, clock trees, hold-buffer report, SLVT share,
  utilization, Gray bounds, four-state reset simulation). It has not completed yet: routing waits for timing.
- `make handoff`: the hand-off views from the final database into `build/handoff/` (not run yet).
- `make model`: the two Murphi models (`model/run_models.sh`), outside CI.
- `tests/latency/run.sh`, `tests/parser/run.sh`, `tests/cdc/run.sh`: the core pipeline latency test and unit tests.
- `python3 tests/cases/generate.py`: regenerates the test cases from the reference model.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, the
ASAP7 kit, Verilator, Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for `make model`.

## Documents

- `doc/specification.rst`: the design, units, memories, pipeline, floorplan, clocks, power and test.
- `doc/interface.rst`: ports, frames, records, counters and resets, as seen at the ports.
- `doc/design_review.rst`: the plan review's findings, their fixes and the tests that cover them.
- `doc/models.rst`: the protocol models and the rules they settle.
- `doc/verification.rst`: the reference model, the test cases and the bench runs.
- `runs/`: records of the runs that decided something, with `runs/index.rst` as the table.

## Open

- Placed timing: core_clk is 332 ps short after the placement repair (1,110 ps before; run 4, bc1e8e6). Before repair the worst
  paths were the backward ready chain from the boundary tracker through the marker strip into the reorder manager
  (since cut by a skid register), the tracker's `pass_fresh` into the DDP decoder and the reorder manager's replay
  table updates; after repair the CRC check's open-row register and the block directory ages. No cycle of latency
  is left.
- Size: 154,260 synthesized cells against the size bar of 150,000 and the planned 50,000. The connection CAM and the
  reorder manager are the largest units.
- Mutants: 80% over all modules against 85%; the six survivors are listed in `signoff/pending`.
- The generated case `late_fault_markers` fails on the RTL and is kept out of the bench runs (listed in
  `signoff/pending`).
- Clock trees: the core tree spans 278 to 625 ps on a trial; it needs its own trunk with the clock gates at the leaf
  level. Hold repair, detailed routing, GDS, power, IR drop and the full sign-off are not done.
- `make handoff` (GDS, netlist, LEF, Liberty per corner, SPEF, SDC and the hold-buffer report) has not run yet,
  since there is no final database. Its Liberty views are still written from the SDC with its input driving cells,
  which adds the driver's delay to every input arc.
- RTL freeze has not been declared.
