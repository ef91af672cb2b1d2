# Cascais-PNCE

Cascais-PNCE is the joint phase-noise and channel estimator of one polarization of a
microwave backhaul OFDM modem, hardened as the flat block `pnce` in IHP SG13G2 at
137.5 MHz. It takes 256-tone symbols from the FFT on AXI4-Stream, runs two alternating
least-squares iterations per symbol (a 3x3 Hermitian solve for the common phase error and
the adjacent-tone ICI, then a channel update with a power-of-two forgetting factor), and
streams the equalized tones with 1/abs(H)^2 to the demapper. Six single-port SRAMs hold
the tones, the channel, the decisions and the output.

![routed layout](runs/layout.png)

The picture is the routed layout of release 1.2 (run r15's ECO database, final.gds with
the kit's layer colours, SRAMs in yellow along the north and south edges), drawn by
`scripts/layout_picture.py`.

## Status: revision B in progress, release 1.2 signed off

Main now holds revision B, the first full-layer revision after ECO 1. ECO 1's RTL and
model changes are folded into `rtl/` and `model/`, and the bench and cases are release
1.2's. Revision B's power, clock tree, tie, SRAM pin buffer and spare cell changes are
planned in the specification (Power) and are built on this RTL. Until revision B is
signed off, `make signoff` on main builds the folded RTL with the stage scripts, and no run
has yet shown a sign-off of it. The committed views in `views/` are still release 1.1's.

Releases so far, each signed off by `signoff run --release` on the run named:

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | 60c7ebe | r12 | first sign-off |
| 1.1 | 6178f87 (design and views of d222c9f) | r14, rebuilt byte for byte by r15 at e8085ca | flow on sign-off's cell Liberty, views characterized per corner |
| 1.2 | 4b1e872 (design, ECO stage and views), record in c9ae2b1 and 8bdffec | r15 | release 1.1 with ECO 1 (CPE_RE 0x09, CPE_IM 0x0A) made on its routed database |

Release 1.2 was built from release 1.1's routed database by the ECO stage and patches
that lived in `eco/` up to 8bdffec. They applied to release 1.1's RTL only, so they left
main with revision B and stay in history. In r15, `make signoff` at e8085ca rebuilt
release 1.1 byte for byte as r14 and gave `SIGNOFF PASS pnce: 30 passed`, `make eco1` at
23b1870 built the ECO, and `signoff run signoff/pnce_eco1.toml --release` at 4b1e872 on
r15's build gave `SIGNOFF PASS pnce_eco1: 32 passed`. The record is in the run record
"e1 and r15: ECO 1 on release 1.1's database".

On main at revision B's first commit, `signoff run signoff/pnce.toml --only
lock,design,bench` passes (16 bench runs, 5,253 cycles a symbol), and the unit and
periphery benches pass.

## Targets

Release 1.2, measured on run r15's ECO database by `signoff run` on release 1.2's
configuration (`signoff/pnce_eco1.toml` at 4b1e872) unless a script is named. The runs are listed in the run table ("Runs", in `runs/`), and
release 1.1's figures (run r14) are in the run record of r15 beside these.

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.272 ns, setup slack >= 0 | +0.315 ns | r15 | yes |
| hold, every corner | >= 0 | +0.083 ns fast func, +0.100 ns fast shift | r15 | yes |
| register-port clock | 20 ns, asynchronous | met within the setup figure above | r15 | yes |
| scan shift | 40 ns | setup +26.1 ns slow, hold +0.100 ns fast | r15 | yes |
| setup uncertainty | 0.22 ns core, 0.6 ns port | in the SDC, sdc check passes | r15 | yes |
| port budgets | 2.6 / 3.3 ns, 10 ns on the port | in the SDC, sdc check passes | r15 | yes |
| insertion delay | <= 2.7 ns | 2.464 ns slow, 1.118 ns fast | r15 (scripts/check_clock.tcl) | yes |
| skew | <= 0.6 ns | 0.505 ns slow, 0.252 ns fast | r15 (scripts/check_clock.tcl) | yes |
| port registers from their mean | <= 0.3 ns | 0.252 ns slow, 0.113 ns fast | r15 (scripts/check_clock.tcl) | yes |
| clock-pin slew, typical | <= 150 ps | 97.4 ps | r15 | yes |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all pass | r15 | yes |
| starting utilization | 54% | 54.02% (core 1777.92 x 1118.88 um) | r15 (scripts/check_floorplan.tcl) | yes |
| outline | die 1,997,000 to 2,058,000 um2, aspect 1.5 to 1.7 | 2,050,351 um2, 1.58 | r15 | yes |
| static IR drop | <= 3% per rail | 0.092% (1.11 mV) at 81.0 mW typical, fed at the assumed 150 um strap crossings | r15 | yes |
| broadcast fanout | <= 32 leaf pins a copy | 19 | r15 (scripts/check_fanout.tcl) | yes |
| cycles per symbol | <= 10,500/LANES + 300 = 5,550 | 5,253 (test=workload, the run whose activity the power figure uses) | r15 bench | yes |
| MAC lanes | 2 to 4 | 2 | r15 bench | yes |
| write-back latency | <= 22 cycles | 22 | r15 (tb/unit/run_latency.sh on the patched RTL) | yes |
| size | about 46,000 logic cells (ceiling 62,000) | 45,769 logic cells at synthesis, 69,865 placed with buffers, diodes and taps | r15 | yes |
| routing layers | signals Metal1 to Metal5, supplies up to TopMetal1 | as built; routing check passes | r15 | yes |
| DRC, LVS | clean | DRC 0 markers, LVS clean | r15 | yes |
| antenna | clean | clean | r15 | yes |
| equivalence, RTL check, crossings | pass | pass | r15 | yes |
| coverage | 90% lines and branches | 99.65% and 99.14% | r15 | yes |
| mutants | 85% and 70% | 93.3% and 75.0% | r15 | yes |
| scan chains | 9 chains flush | 9 chains, 5,211 flops, flushed on the final netlist | r15 (scripts/run_scan_shift.sh) | yes |
| pin order | committed list equals the layout | equal on the ECO's final database | r15 (eco1-pin-order) | yes |
| ECO frozen figures | goals of the ECO's configuration | 452 cells added, 76 removed, 0 resized, 0 moved, 998 nets rerouted | r15 | yes |

## RTL freeze

The RTL freeze of 1582bd9 is lifted for revision B, which takes ECO 1 into the RTL. A new
freeze is declared after revision B's first full pass. Up to then the RTL was frozen at
commit 1582bd9. Its last two changes are the wider c0 with the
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
| `signoff/` | the sign-off configuration `pnce.toml`, the locked limits, the power sources and the open items (`pending`) |
| `doc/` | specification (`plan.rst`), interface, review table, verification notes, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the hand-off abstract and timing models of release 1.1, generated (see `views/README.rst`) |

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
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks (floorplan and scan, pin order, X check, write-back latency, clock, fanout, scan shift), each run whatever the others say |
| `make update-views` | copies the abstract and the timing models of the last run into `views/` |
| `make layout-picture` | draws the routed layout into `build/pnce/layout.png` |
| `make worst-paths` | after `make signoff`: the worst setup and hold path of each path class in each mode, on sign-off's extraction, into `build/pnce/reports/worst_paths_*.txt` |
| `signoff run signoff/pnce.toml --record` | writes the run's figures to `runs/signoff.csv`, after a change that moves them |
| `signoff run signoff/pnce.toml --release` | the release bars on a finished build: every check, nothing open |
| `bash tb/unit/run_units.sh` and the other `tb/unit/run_*.sh` | unit benches |
| `python3 model/test_model.py` | self-tests of the reference model |

`build/` is scratch; every result is rebuilt from the committed files.
