# Taconite-DDP

Taconite-DDP is the iWARP DDP/MPA stream attributor of an RDMA protocol analyzer, one 200 Gb/s slice of eight on the
chip. It takes a capture stream on a 256-bit AXI4-Stream input that never stalls, parses Ethernet, IPv4/IPv6 and TCP,
follows up to 256 registered connections, puts out-of-order segments back in order in a 32 KB reorder store, finds the
MPA FPDUs, checks their CRC32c, maps tagged DDP segments to 512 registered memory regions, and writes one 128-bit
attribution record per FPDU on an AXI4-Stream output. In-band configuration frames load the tables and are answered in
the record stream. The block is one flat ASAP7 level with 22 SRAM macros and four clocks (`core_clk` 976.5625 MHz,
`rx_clk` 781.25 MHz, `rec_clk` 1 GHz, `scan_clk` 100 MHz).

![Placed slice: macros in blue, standard cells in orange](runs/place-dec9edc.png)

The picture is the slice after placement and its setup repair (commit dec9edc, run 6, `runs/run6-dec9edc.rst`): the
ingress regfiles in the west column, the reorder store and region table along the north edge, the context macros on
the south edge, the egress regfiles in the east.

**Status: not signed off.** The design is complete at full size, passes its twelve bench runs, and is placed on its
floorplan with 8 scan chains. Its clock trees are built (our own `core_clk` tree) and global routing has no overflow.
Detailed routing, GDS and the full sign-off have not run, because `core_clk` is still 168 ps short after placement.
What is open is listed below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Where measured |
| --- | --- | --- | --- |
| Throughput, in-order 28-byte FPDUs at line rate | 200 Gb/s | 200.00 Gb/s | bench run `test=workload`, CI dry run of 7d4bba8 |
| Mutants caught, all modules and control logic | 85% and 70% | 80% (24 of 30) and 85% (17 of 20) | `signoff --only mutants`, default draw, CI dry run of 7d4bba8 |
| Line and branch coverage | 90% at RTL freeze | 98.6% and 97.5% | `signoff --only coverage`, commit 09a1c64 |
| In-order latency, core input register to egress write | 22 core cycles | 19 (workload), 22 (with a replay) | `tests/latency/run.sh`, commit a6ffdb0 |
| Placed cells | about 50,000 (size bar 150,000) | 146,644 synthesized (passes the bar, misses the plan) | `signoff --only size` on run 7, commit 7b22414 |
| Floorplan | 1.6:1 at 53% | 1.601:1 at 53.03% | `tests/check_floorplan.py`, run 6 |
| Setup at SS with 5% OCV | within 5% of each period (core_clk -51 ps) | core_clk -168.1 ps, rx_clk +333.7 ps, rec_clk +298.0 ps after the placement repair (-784.8 ps before); -143.3 ps after global route and its repair on run 5c | run 7, commit 7b22414; run 5c, 890e8cf (`runs/run6-dec9edc.rst`) |
| Hold at SS, TT and FF | 0 ps slack | -30.1 / -33.8 / -38.3 ps (func) and -47.6 / -45.1 / -54.2 ps (shift) at SS / TT / FF after the repair after the tree | run 5c (`tests/signoff/hold_buffers.tcl` of a06d244) |
| Clock insertion and skew | 350 ps, 80 ps | core_clk 277.6 to 380.5 ps (103.0 ps skew) at SS; rx_clk 18.2 ps and rec_clk 12.4 ps of skew; shift 344 to 447 ps | run 5c (`tests/signoff/clock_tree.tcl`, estimated parasitics) |
| Global route | no overflow | 0 overflow, 25.91% of resources used | run 6 |
| Hold buffers | under 10% of cell area | 3.86% (14,712 buffers), hold not yet met | run 5c |
| SLVT share | at most 28% of cells | 4.29% | run 5c, after the tree (`tests/signoff/vt_share.py`) |
| Static IR drop | 3% per rail | no routed database; feed points are written by `make feed-points` | |

## Use

The test command, which CI runs first:

    signoff run signoff/taconite_ddp.toml --only lock,design,bench,mutants,coverage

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

- Placed timing: `core_clk` is 168 ps short after the placement repair (run 7, 7b22414; run 6 at dec9edc had 2,130
  endpoints below -51 ps). The worst groups run from the boundary tracker into the DDP decoder and the CRC check, around the tracker's
  own loop, and inside the reorder manager (replay table, block directory, row FIFO). The RTL commits after dec9edc
  went after these groups; run 7 placed them, with -784.8 ps before the repair against -822.0 ps. No cycle of latency is
  left.
- Size: 146,644 synthesized cells at 7b22414, under the size bar of 150,000 but nearly three times the planned 50,000.
- Mutants: 80% of the default draw against 85%; the six survivors were traced and changed no port behaviour (listed in
  `signoff/pending`).
- Clock trees: our own `core_clk` tree spans 277.6 to 380.5 ps at SS (run 5c), against 350 ps of insertion and 80 ps of
  skew, and all three trees miss 350 ps in shift, where the scan_clk buffers ahead of each mux add 67 to 110 ps. The
  core macro clock pins are clocked after most flops instead of 45 ps ahead.
- Hold: after the repair that follows the tree, hold misses by up to 38 ps in func, on the scan paths from flop to
  flop, which the flow left untimed until 31da9d7, and by up to 54 ps in shift, where the synchronizer inputs between
  trees are not repaired, because the flow repairs the functional mode only (run 5c).
- Detailed routing, GDS, power, IR drop and the full sign-off have not run, so `make signoff` has not completed.
  `make handoff` has not run either; its Liberty views are still written from the SDC with its input driving cells,
  which adds the driver's delay to every input arc.
- RTL freeze has not been declared.
