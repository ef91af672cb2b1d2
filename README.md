# Cascais-PNCE

Cascais-PNCE is the joint phase-noise and channel estimator of one polarization of a
microwave backhaul OFDM modem, hardened as the flat block `pnce` in IHP SG13G2 at
137.5 MHz. It takes 256-tone symbols from the FFT on AXI4-Stream, runs two alternating
least-squares iterations per symbol (a 3x3 Hermitian solve for the common phase error and
the adjacent-tone ICI, then a channel update with a power-of-two forgetting factor), and
streams the equalized tones with 1/abs(H)^2 to the demapper. Six single-port SRAMs hold
the tones, the channel, the decisions and the output.

![routed layout](runs/layout.png)

The picture is the routed layout of run r09 (final.gds with the kit's layer colours, SRAMs
in yellow along the north and south edges), drawn by `scripts/layout_picture.py`
(`make layout-picture`).

## Status: not signed off, release 1.0 not made

Run r09 is `make signoff` from a clean checkout of 3451dcd (RTL frozen at 1582bd9). Every
check of `signoff run signoff/pnce.toml` passes except `clocks`: the clock-pin slew at the
typical corner is 298.67 ps against 150 on 19 of 5,163 clock pins. Timing is met in both
modes at every corner, and routing, DRC, LVS, antenna, parasitics, electrical, power and
IR drop pass. The verdict of the make run is SIGNOFF FAIL, on `clocks` and on `record`,
since runs/signoff.csv did not exist yet; the record was then written by
`signoff run signoff/pnce.toml --record` on r09's build (SIGNOFF OPEN: 28 checks passed, the rebuilt check on the committed views among them, and `clocks` open), with the
clocks item on the pending list. `signoff run --release` was not run: it fails any open
item, and `clocks` is open. The project's own checks on r09: floorplan and scan (53.98%, nine chains), pin order on the placed and the final database, X check, write-back latency 22, clock (insertion 2.411 ns slow, skew 0.358 ns, port registers within 0.172 ns of their mean), fanout (largest copy 16 leaf pins) and the scan shift through all nine chains all pass.

The open item and its cause are in `signoff/pending` and in the run record "r07 to r09:
closure of the frozen design". Two fixes were run: registers far from their leaf buffer
moved to sibling buffers (r08) met the slew (135 ps) but made a port register arrive
0.43 ns from the port registers' mean and the insertion 2.69 ns, which the project's
clock check fails; the trunk's double-width rule on the long leaf nets (r09) made those
nets slower. A third, a buffer below the leaf at the far registers, was reasoned out and
not run: it adds a stage where the port registers' window (0.3 ns) already had 0.07 ns
left in r07.

Commits after 3451dcd change no stage's output in r09: the committed views and the
record, the documents, the layout picture script, and the ECO stage's antenna rounds,
which r09 did not reach (its routed database passed the ECO stage unchanged).

## Targets

Measured on run r09 (clean checkout of 3451dcd, RTL 1582bd9) by `signoff run` unless a
script or another run is named. The runs are listed in the run table ("Runs", in `runs/`).

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.272 ns, setup slack >= 0 | +0.319 ns | r09 | yes |
| hold, every corner | >= 0 | +0.060 ns fast func, +0.090 ns fast shift | r09 | yes |
| register-port clock | 20 ns, asynchronous | met within the setup figure above | r09 | yes |
| scan shift | 40 ns | setup +26.2 ns slow, hold +0.090 ns fast | r09 | yes |
| setup uncertainty | 0.22 ns core, 0.6 ns port | in the SDC, sdc check passes | r09 | yes |
| port budgets | 2.6 / 3.3 ns, 10 ns on the port | in the SDC, sdc check passes | r09 | yes |
| insertion delay | <= 2.7 ns | 2.411 ns slow, 1.113 ns fast | r09 (scripts/check_clock.tcl) | yes |
| skew | <= 0.6 ns | 0.358 ns slow, 0.216 ns fast | r09 (scripts/check_clock.tcl) | yes |
| port registers from their mean | <= 0.3 ns | 0.172 ns slow, 0.121 ns fast | r09 (scripts/check_clock.tcl) | yes |
| clock-pin slew, typical | <= 150 ps | 298.67 ps on 19 of 5,163 pins | r09 | no |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all pass | r09 | yes |
| starting utilization | 54% | 53.98% (core 1777.92 x 1118.88 um) | r09 (scripts/check_floorplan.tcl) | yes |
| outline | die 1,997,000 to 2,058,000 um2, aspect 1.5 to 1.7 | 2,050,351 um2, 1.58 | r09 | yes |
| static IR drop | <= 3% per rail | 0.099% (1.19 mV) at 80.1 mW typical, fed at the assumed 150 um strap crossings | r09 | yes |
| broadcast fanout | <= 32 leaf pins a copy | 16 | r09 (scripts/check_fanout.tcl) | yes |
| cycles per symbol | <= 10,500/LANES + 300 = 5,550 | 5,253 (test=workload, the run whose activity the power figure uses) | r09 bench | yes |
| MAC lanes | 2 to 4 | 2 | r09 bench | yes |
| write-back latency | <= 22 cycles | 22 | r09 (tb/unit/run_latency.sh) | yes |
| size | about 31,000 cells (ceiling 62,000) | 45,909 logic cells at synthesis, 70,260 placed with buffers, diodes and taps | r09 | over the plan |
| routing layers | signals Metal1 to Metal5, supplies up to TopMetal1 | as built; routing check passes | r09 | yes |
| DRC, LVS | clean | DRC 0 markers, LVS clean | r09 | yes |
| antenna | clean | clean | r09 | yes |
| equivalence, RTL check, crossings | pass | pass | r09 | yes |
| coverage | 90% lines and branches | 99.65% and 99.13% | r09 | yes |
| mutants | 85% and 70% | 93.3% and 75.0% | r09 | yes |
| scan chains | 9 chains flush | 9 chains, 5,163 flops, flushed on the final netlist | r09 (scripts/run_scan_shift.sh) | yes |
| pin order | committed list equals the layout | equal on 4_place.odb and 8_final.odb | r09 (check-pin-order, check-pin-order-final) | yes |

## RTL freeze

The RTL is frozen at commit 1582bd9. Its last two changes are the wider c0 with the
synchronized BIST reset select (c0873ea) and the lane cleanup that the RTL check asked for
(1582bd9). From the freeze the floorplan takes a fixed outline, a core of
1777.92 x 1118.88 um (296 rows) in a die of 1798.08 x 1140.30 um (2.050 mm2, aspect 1.58),
and the frozen RTL starts at 53.98% utilization in it. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`pnce` is the top) |
| `tb/` | the self-checking testbench `pnce_tb.sv`, unit benches in `tb/unit/`, the scan-shift and X-check benches |
| `model/` | the bit-exact reference model and the generators of the test vectors |
| `tests/cases/` | generated vectors (with their generators) and the fault cases of the checks |
| `constraints/` | SDC by mode (`pnce_func.sdc`, `pnce_shift.sdc`) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks and report helpers |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | specification (`plan.rst`), interface, review table, verification notes, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the hand-off abstract and timing models, generated (see `views/README.rst`) |

## Tools

The project needs these installed tools, with `PDK_ROOT` and `FLOW_HOME` set:
`signoff` (the sign-off command, which alone decides SIGNOFF PASS), `yosys` (with
read_slang), `openroad`, `verilator`, `iverilog`, `klayout` and `python3` with numpy.
The IHP SG13G2 kit is used as installed in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement, the early sign-off on the placed database, the floorplan and scan check, the four-state X check |
| `make place` | synthesis, floorplan, power grid, placement |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run signoff/pnce.toml` and the project's own checks (floorplan and scan, pin order on the placed and the final database, X check, write-back latency, clock, fanout, scan shift), each run whatever the others say |
| `make update-views` | copies the abstract and the timing models of the last run into `views/` |
| `make layout-picture` | draws the routed layout into `build/pnce/layout.png` |
| `signoff run signoff/pnce.toml --record` | writes the run's figures to `runs/signoff.csv`, after a change that moves them |
| `bash tb/unit/run_units.sh` and the other `tb/unit/run_*.sh` | unit benches |
| `python3 model/test_model.py` | self-tests of the reference model |

`build/` is scratch; every result is rebuilt from the committed files.
