# Cascais-PNCE

Cascais-PNCE is the joint phase-noise and channel estimator of one polarization of a
microwave backhaul OFDM modem, hardened as the flat block `pnce` in IHP SG13G2 at
137.5 MHz. It takes 256-tone symbols from the FFT on AXI4-Stream, runs two alternating
least-squares iterations per symbol (a 3x3 Hermitian solve for the common phase error and
the adjacent-tone ICI, then a channel update with a power-of-two forgetting factor), and
streams the equalized tones with 1/abs(H)^2 to the demapper. Six single-port SRAMs hold
the tones, the channel, the decisions and the output.

![routed layout](runs/layout.png)

The picture is the routed layout of release 2.2 (run rd4, final.gds with the kit's layer
colours, SRAMs in yellow along the north and south edges), drawn by
`scripts/layout_picture.py`.

## Status: release 2.2

Release 2.2 is a full-layer run of revision B's flow on RTL that holds ECO 2
(STATUS.cpe_fresh and STATUS.cpe_missed, made in metal only in release 2.1) and mends
three faults of the register port against its resets (interface specification, Status and
Requests that meet):

- A request that a core reset cut is carried out before the reset or not at all. Release
  2.1 could carry a cut write out after the initialization pass, because the core's request
  synchronizer ran on a clock that the pass stops.
- A request first sampled after core_rst_n fell waits for the initialization pass.
  Release 2.1 passed it to the core in reset and cut it, because the register side saw
  core_ready fall two reg_clk edges late.
- An initialization pass that ends while reg_rst_n is low sets STATUS.core_restarted once
  the register reset is released. Release 2.1 set nothing.

The interface and the specification were corrected with it (solver shift, flat gain steps,
result rate, BIST selection, register read values, requests met by a core reset). The tree
stage now crosses the south macro row at most once on any clock path (specification, Clock
tree sizing), since the new placement put solver and reciprocal registers under the row.

How release 2.2 was built and signed off (run record "d1: register port repairs, release
2.2"):

- rd1, `make views` and `make signoff` at f37cdf9 in a fresh build folder, passed 30
  sign-off checks (record failed on the figures that the new layout moved) and every own
  check but the clock check: insertion 2.902 ns (limit 2.7), skew 0.774 ns (0.6) and the
  port windows 0.468 and 0.336 ns (0.3). The new placement put solver and reciprocal
  registers in the strip under the south macro row, and their gated clock crossed the row
  twice.
- rd2 ran the tree stage and later again with gate copies for strip registers above the
  row and reg_clk's upper registers on a tree of their own, and rd3 with gate drivers kept
  beside their gates as well (c5d03ba). rd3 met insertion (2.486 ns) and skew
  (0.485 ns), and missed only the core_clk port window at the slow corner (0.344 ns, BIST
  registers in the strip).
- rd4 is rd3's build with the routed ECO stage of f84dbb2 and the later stages run again:
  the buf_8 tree buffers on the clock paths of the 20 port registers more than 0.25 ns
  after their mean became buf_16 (six cells, 145 nets rerouted, no router violation).
  `signoff run signoff/pnce.toml --record` on rd4 gave `SIGNOFF PASS pnce: 30 passed; not applicable: frozen, levels, faults,
  record`, and every own check of `make signoff` passed: floorplan and scan, pin order on
  the placed and final databases, X check, write-back latency 22, clock at both corners and
  modes, fanout, and the scan shift through nine chains (5,220 flops). The views in
  `views/` and the figures in `runs/signoff.csv` are rd4's (48148d2).
- `signoff run signoff/pnce.toml --release` in the project's checkout at 769b97b, on rd4's
  build, gave `SIGNOFF PASS pnce: 31 passed; not applicable: frozen, levels, faults`, with
  lock, rebuilt, goals and record among the passed checks. `signoff/pending` is empty.
- `.ci/run` on a clean clone of f37cdf9 with an empty HOME passed in 22 minutes, on a
  machine busy with the layout runs. No file that CI reads changed after f37cdf9.

Release 2.2 against release 2.1 (sign-off's figures of runs re2 and rd4):

| figure | release 2.1 (re2) | release 2.2 (rd4) | note |
|---|---|---|---|
| setup, slow | +0.215 ns | +0.376 ns | |
| hold, fast func / shift | +0.073 / +0.074 ns | +0.085 / +0.085 ns | |
| insertion, slow / fast | 2.578 / 1.176 ns | 2.430 / 1.093 ns | scripts/check_clock.tcl |
| skew, slow / fast | 0.442 / 0.257 ns | 0.416 / 0.223 ns | scripts/check_clock.tcl |
| port registers from their mean, core_clk, slow / fast | 0.250 / 0.154 ns | 0.290 / 0.152 ns | thinner: BIST registers in the strip; sign-off's port skew 0.309 ns, limit 0.5 |
| port registers from their mean, reg_clk, slow / fast | under 0.3 ns (check passed) | 0.011 / 0.006 ns | the port tree now stays in the strip |
| clock-pin slew, typical | 73.6 ps | 66.0 ps | |
| worst slew in the clock trees, slow | core_clk 0.411, reg_clk 0.113 ns | core_clk 0.343, reg_clk 0.546 ns | reg_clk's at its root buffer's input, from the port; the SDC sets no clock-path limit |
| power, typical, workload | 60.942 mW | 59.700 mW | clock 17.6, registers 19.9, logic 18.5, SRAMs 3.7 |
| static IR drop | 0.142% | 0.124% | |
| cell area | 882,706 um2 | 868,798 um2 | spare cells included |
| registers | 5,213 | 5,220 | the restart flag, its synchronizers, ready_q and the reg_clk reset synchronizer of core_rst_n |
| Metal2 / Metal3 wire | 707,790 / 1,247,770 um | 693,332 / 1,214,592 um | every layer new |
| coverage, mutants | 99.66 / 99.14%, 93.3 / 80.0% | 99.66 / 99.14%, 93.3 / 80.0% | survivors argued or proved in the verification notes |

Open: release 2.2 was built in steps in one build folder (synthesis to placement at
f37cdf9, the tree stage and later at c5d03ba, the ECO stage and later at f84dbb2), each
stage redone when its inputs' content changed. No single `make signoff` from a clean
checkout has built it yet, so a byte-for-byte rebuild is not shown. The core_clk port window keeps 10 ps to its 0.3 ns limit at the slow corner, and
fast hold 85 ps. The bench tests the register port's resets in zero delay only (verification
notes, Open points), and the row "W1C of core_restarted raised in a core reset" is stated but
not tested. Sign-off's mutant draw leaves six survivors, all argued and one proved. The
stricter antenna deck was not run on release 2.2.

ECO 2's patches and stage scripts stay in `eco/`, with `signoff/pnce_eco2.toml` and
release 2.1's views in `views/eco2/`, outside the build and CI. They run at release 2.1's
commit d6f0bf0, whose `make signoff` builds release 2.0 and then ECO 2 on its final
database. `signoff lock` on a checkout of d6f0bf0 beside this project's current lock fails
on one file, the speed grade's limits (`signoff/pnce_150.limits.toml`), which that commit
lacks, so release 2.1 is rebuilt and signed off from its own commit with no newer lock
beside it.

### Earlier releases

Release 2.1 (d6f0bf0, runs re2 and rc2, run record "e2: ECO 2 on release 2.0's database")
is release 2.0 with ECO 2 in Metal1 to Metal3 on 13 spare cells, with every other layer and
cell as release 2.0 has them. Release 2.0 (feffdf6, runs rb7 and rb8, run record "b1:
revision B runs") is revision B: ECO 1 in the RTL, 29 more clock gates, a clock tree sized
for its loads, shared ties and 49 groups of spare cells, at 60.9 mW against release 1.2's
81.0 mW. Each was signed off by `signoff run --release` on the run named:

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | 60c7ebe | r12 | first sign-off |
| 1.1 | 6178f87 (design and views of d222c9f) | r14, rebuilt byte for byte by r15 at e8085ca | flow on sign-off's cell Liberty, views characterized per corner |
| 1.2 | 4b1e872 (design, ECO stage and views), record in c9ae2b1 and 8bdffec | r15 | release 1.1 with ECO 1 (CPE_RE 0x09, CPE_IM 0x0A) made on its routed database |
| 2.0 | feffdf6 | rb7 (release run), rb8 (clean make signoff) | revision B: ECO 1 in the RTL, finer clock gating, a tree sized for its loads, spare cells |
| 2.1 | d6f0bf0 | re2 (views, record, release run), rc2 (make signoff, release run on its build) | release 2.0 with ECO 2 (STATUS.cpe_fresh and cpe_missed) in Metal1 to Metal3 on 13 spare cells |
| 2.2 | 48148d2 (design, views and record) | rd4 (views, record, release run) | full layers: ECO 2 in the RTL, the register port repairs, clock paths crossing the south macro row once |

Release 1.2 was built from release 1.1's routed database by the ECO stage and patches
that lived in `eco/` up to 8bdffec, and stays in history with them (run record "e1 and
r15: ECO 1 on release 1.1's database").

## Targets

Release 2.2, measured on run rd4's final database by `signoff run signoff/pnce.toml` unless
a script is named. The runs are listed in the run table ("Runs", in `runs/`).

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.272 ns, setup slack >= 0 | +0.376 ns | rd4 | yes |
| hold, every corner | >= 0 | +0.085 ns fast func, +0.085 ns fast shift | rd4 | yes |
| register-port clock | 20 ns, asynchronous | met within the setup figure above | rd4 | yes |
| scan shift | 40 ns | setup +25.9 ns slow, hold +0.085 ns fast | rd4 | yes |
| setup uncertainty | 0.22 ns core, 0.6 ns port | in the SDC, sdc check passes | rd4 | yes |
| port budgets | 2.6 / 3.3 ns, 10 ns on the port | in the SDC, sdc check passes | rd4 | yes |
| insertion delay | <= 2.7 ns | 2.430 ns slow, 1.093 ns fast | rd4 (scripts/check_clock.tcl) | yes |
| skew | <= 0.6 ns | 0.416 ns slow, 0.223 ns fast | rd4 (scripts/check_clock.tcl) | yes |
| port registers from their mean | <= 0.3 ns | core_clk 0.290 ns slow, 0.152 ns fast; reg_clk 0.011 and 0.006 ns | rd4 (scripts/check_clock.tcl) | yes |
| clock-pin slew, typical | <= 150 ps | 66.0 ps | rd4 | yes |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all pass | rd4 | yes |
| power (revision B goal) | <= 70.0 mW typical, workload | 59.7 mW (clock 17.6, registers 19.9, logic 18.5, SRAMs 3.7) | rd4 | yes |
| cell area (revision B goal) | <= 939,322 um2 (release 1.2) | 868,798 um2, spare cells included | rd4 | yes |
| starting utilization | 54% +- 0.5 | 53.54% with the spare cells, 52.86% without (core 1777.92 x 1118.88 um) | rd1 (floorplan report and scripts/check_floorplan.tcl; rd2 to rd4 reuse its placement) | yes |
| outline | die 1,997,000 to 2,058,000 um2, aspect 1.5 to 1.7 | 2,050,351 um2, 1.58 | rd4 | yes |
| static IR drop | <= 3% per rail | 0.124% (1.48 mV) at 59.7 mW typical, fed at the assumed 150 um strap crossings | rd4 | yes |
| broadcast fanout | <= 32 leaf pins a copy | check passes (largest copy 10 leaf pins) | rd4 (scripts/check_fanout.tcl) | yes |
| cycles per symbol | <= 10,500/LANES + 300 = 5,550 | 5,253 (test=workload, the run whose activity the power figure uses) | rd4 bench | yes |
| MAC lanes | 2 to 4 | 2 | rd4 bench | yes |
| write-back latency | <= 22 cycles | 22 | rd4 (tb/unit/run_latency.sh) | yes |
| size | about 46,000 logic cells (ceiling 62,000) | 43,245 logic cells at synthesis, 62,306 placed with buffers, diodes and taps | rd4 | yes |
| routing layers | signals Metal1 to Metal5, supplies up to TopMetal1 | as built; routing check passes | rd4 | yes |
| DRC, LVS | clean | DRC 0 markers, LVS clean | rd4 | yes |
| antenna | clean | clean | rd4 | yes |
| equivalence, RTL check, crossings | pass | pass | rd4 | yes |
| coverage | 90% lines and branches | 99.66% and 99.14% | rd4 | yes |
| mutants | 85% and 70% | 93.3% and 80.0% | rd4 | yes |
| scan chains | 9 chains flush | 9 chains, 5,220 flops, flushed on the final netlist | rd4 (scripts/run_scan_shift.sh) | yes |
| pin order | committed list equals the layout | equal on the final database | rd4 (make check-pin-order-final) | yes |

## RTL freeze

The RTL is frozen at f37cdf9 for release 2.2. Its changes since release 2.0's freeze
(08c66a6) are ECO 2's two STATUS bits, folded in from `eco/rtl.patch`, and the register
port repairs of 294a2ac and f37cdf9, which release 2.1's failing bench runs and the review
(review table, Register port reset review) gave the reasons for. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit. The floorplan
keeps the outline fixed at the first freeze (1582bd9): a core of 1777.92 x 1118.88 um (296
rows) in a die of 1798.08 x 1140.30 um (2.050 mm2, aspect 1.58). Release 2.2's netlist
starts at 53.54% utilization in it with the spare cells and 52.86% without (floorplan
report of rd1, whose synthesis and placement rd2 to rd4 reuse).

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
| `signoff/` | the sign-off configuration `pnce.toml`, the locked limits, the power sources and the open items (`pending`); the locked limits of speed grade 150 (`pnce_150.limits.toml`), which no configuration uses yet; release 2.1's `pnce_eco2.toml` |
| `doc/` | specification (`plan.rst`), interface, review table, verification notes, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the hand-off abstract and timing models of release 2.2 from rd4, and of release 2.1 from re2 in `views/eco2/`, generated (see `views/README.rst`) |
| `eco/` | ECO 2 of release 2.1: the RTL, model and bench patches, the stage scripts, the spares used and passed over, and its make file, which run at d6f0bf0 and are outside the build and CI |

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
| `make formal`, `make formal-faults` | the clock gate and mutant proofs, and their runs on wrong copies |

`build/` is scratch; every result is rebuilt from the committed files. `.ci/run` on a clean
clone of f37cdf9 with an empty HOME passed in 22 minutes, just over the 20-minute aim, on a
machine busy with two layout runs.
