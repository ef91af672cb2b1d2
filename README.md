# Cascais-PNCE

Cascais-PNCE is the joint phase-noise and channel estimator of one polarization of a
microwave backhaul OFDM modem, hardened as the flat block `pnce` in IHP SG13G2 at
137.5 MHz. It takes 256-tone symbols from the FFT on AXI4-Stream, runs two alternating
least-squares iterations per symbol (a 3x3 Hermitian solve for the common phase error and
the adjacent-tone ICI, then a channel update with a power-of-two forgetting factor), and
streams the equalized tones with 1/abs(H)^2 to the demapper. Six single-port SRAMs hold
the tones, the channel, the decisions and the output.

![routed layout](runs/layout.png)

The picture is the routed layout of run r14, the release run (final.gds with the kit's
layer colours, SRAMs in yellow along the north and south edges), drawn by `scripts/layout_picture.py`
(`make layout-picture`).

## Status: signed off, release 1.1

Release 1.1 is commit 6178f87. Its design, constraints, stage scripts and views are
those of d222c9f, from which run r14 was made (the commits since add the run record and the
documents): `make signoff` in a fresh clone of d222c9f with `build/` linked to an empty
folder under /var/cache and an empty HOME (RTL frozen at 1582bd9). Its verdict is
SIGNOFF PASS: 30 checks passed; not applicable: lock (the clone has no lock folder beside
it), frozen, levels, faults. The project's own checks in the same run all pass: floorplan
and scan (54.02%, nine chains), pin order on the placed and the final database, X check,
write-back latency 22, clock (insertion 2.452 ns slow, skew 0.500 ns, port registers
within 0.233 ns of their mean), fanout (largest copy 16 leaf pins) and the scan shift
through all nine chains.

`signoff run signoff/pnce.toml --release`, run in the project's own checkout on r14's
build (so that the lock is compared), gave SIGNOFF PASS with the release bars: 31 checks
passed, lock, rebuilt and record among them; not applicable: frozen, levels, faults. The hand-off views in `views/`
equal r14's own (sign-off's rebuilt check passes); GDS, netlist, SDC and SPEF are r14's
build outputs. `signoff/pending` is empty.

Release 1.1 replaces release 1.0 (60c7ebe, run r12). The RTL, constraints and stage scripts are
the same but for one setting: the flow now reads the cell Liberty that sign-off reads (the flow platform's
copy) in place of the kit's libs.ref copy, whose wider pin capacitance ranges had made
the stages about 0.18 ns more pessimistic than sign-off at the slow corner. The flow's
final timing now equals sign-off's, and the timing models carry sign-off's pin
capacitances (run record "r13 and r14: the flow on sign-off's cell Liberty"). The
abstract is unchanged; the timing models, GDS and netlist differ from 1.0's.

What is open or thin, all within the specification's limits: the clock skew (0.500 ns of
0.6) and the port registers' window (0.233 ns of 0.3) have less margin than in r09; the
placed design is over the plan's cell count. The run records list these with their
figures.

## Targets

Measured on run r14 (clean checkout of d222c9f, RTL 1582bd9) by `signoff run` unless a
script or another run is named. The runs are listed in the run table ("Runs", in `runs/`);
the worst path of each path class is in `runs/r14_worst_paths.rst`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.272 ns, setup slack >= 0 | +0.306 ns | r14 | yes |
| hold, every corner | >= 0 | +0.081 ns fast func, +0.092 ns fast shift | r14 | yes |
| register-port clock | 20 ns, asynchronous | met within the setup figure above | r14 | yes |
| scan shift | 40 ns | setup +26.1 ns slow, hold +0.092 ns fast | r14 | yes |
| setup uncertainty | 0.22 ns core, 0.6 ns port | in the SDC, sdc check passes | r14 | yes |
| port budgets | 2.6 / 3.3 ns, 10 ns on the port | in the SDC, sdc check passes | r14 | yes |
| insertion delay | <= 2.7 ns | 2.452 ns slow, 1.114 ns fast | r14 (scripts/check_clock.tcl) | yes |
| skew | <= 0.6 ns | 0.500 ns slow, 0.250 ns fast | r14 (scripts/check_clock.tcl) | yes |
| port registers from their mean | <= 0.3 ns | 0.233 ns slow, 0.109 ns fast | r14 (scripts/check_clock.tcl) | yes |
| clock-pin slew, typical | <= 150 ps | 99.2 ps | r14 | yes |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all pass | r14 | yes |
| starting utilization | 54% | 54.02% (core 1777.92 x 1118.88 um) | r14 (scripts/check_floorplan.tcl) | yes |
| outline | die 1,997,000 to 2,058,000 um2, aspect 1.5 to 1.7 | 2,050,351 um2, 1.58 | r14 | yes |
| static IR drop | <= 3% per rail | 0.092% (1.11 mV) at 80.5 mW typical, fed at the assumed 150 um strap crossings | r14 | yes |
| broadcast fanout | <= 32 leaf pins a copy | 16 | r14 (scripts/check_fanout.tcl) | yes |
| cycles per symbol | <= 10,500/LANES + 300 = 5,550 | 5,253 (test=workload, the run whose activity the power figure uses) | r14 bench | yes |
| MAC lanes | 2 to 4 | 2 | r14 bench | yes |
| write-back latency | <= 22 cycles | 22 | r14 (tb/unit/run_latency.sh) | yes |
| size | about 31,000 cells (ceiling 62,000) | 45,859 logic cells at synthesis, 69,479 placed with buffers, diodes and taps | r14 | over the plan |
| routing layers | signals Metal1 to Metal5, supplies up to TopMetal1 | as built; routing check passes | r14 | yes |
| DRC, LVS | clean | DRC 0 markers, LVS clean | r14 | yes |
| antenna | clean | clean | r14 | yes |
| equivalence, RTL check, crossings | pass | pass | r14 | yes |
| coverage | 90% lines and branches | 99.65% and 99.13% | r14 | yes |
| mutants | 85% and 70% | 93.3% and 75.0% | r14 | yes |
| scan chains | 9 chains flush | 9 chains, 5,163 flops, flushed on the final netlist | r14 (scripts/run_scan_shift.sh) | yes |
| pin order | committed list equals the layout | equal on 4_place.odb and 8_final.odb | r14 (check-pin-order, check-pin-order-final) | yes |

## RTL freeze

The RTL is frozen at commit 1582bd9. Its last two changes are the wider c0 with the
synchronized BIST reset select (c0873ea) and the lane cleanup that the RTL check asked for
(1582bd9). From the freeze the floorplan takes a fixed outline, a core of
1777.92 x 1118.88 um (296 rows) in a die of 1798.08 x 1140.30 um (2.050 mm2, aspect 1.58),
and the frozen RTL starts at 54.02% utilization in it (53.98% up to r12, synthesized on the libs.ref cells). A later RTL change needs a reason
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
| `scripts/` | the project's own checks and report scripts |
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
| `make worst-paths` | after `make signoff`: the worst setup and hold path of each path class in each mode, on sign-off's extraction, into `build/pnce/reports/worst_paths_*.txt` |
| `signoff run signoff/pnce.toml --record` | writes the run's figures to `runs/signoff.csv`, after a change that moves them |
| `signoff run signoff/pnce.toml --release` | the release bars on a finished build: every check, nothing open |
| `bash tb/unit/run_units.sh` and the other `tb/unit/run_*.sh` | unit benches |
| `python3 model/test_model.py` | self-tests of the reference model |

`build/` is scratch; every result is rebuilt from the committed files.
