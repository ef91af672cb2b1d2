# Cascais-PNCE

Cascais-PNCE is the joint phase-noise and channel estimator of one polarization of a
microwave backhaul OFDM modem, hardened as the flat block `pnce` in IHP SG13G2 at
137.5 MHz. It takes 256-tone symbols from the FFT on AXI4-Stream, runs two alternating
least-squares iterations per symbol (a 3x3 Hermitian solve for the common phase error and
the adjacent-tone ICI, then a channel update with a power-of-two forgetting factor), and
streams the equalized tones with 1/abs(H)^2 to the demapper. Six single-port SRAMs hold
the tones, the channel, the decisions and the output.

![routed layout](runs/layout.png)

The picture is the routed layout of release 2.0 (run rb7, final.gds with the kit's layer
colours, SRAMs in yellow along the north and south edges), drawn by
`scripts/layout_picture.py`. Release 2.1 differs from it only in a few hundred um of
Metal1 to Metal3.

## Status: release 2.1

Release 2.1 is release 2.0 with ECO 2, made in metal only: STATUS.cpe_fresh (bit 5) and
STATUS.cpe_missed (bit 6) tell the host whether it has read the latest common phase error
capture and whether a capture was replaced before any read returned it (interface
specification, Common phase error). The ECO takes 13 spare cells, adds no cell and moves,
resizes or removes none, fill included, and changes only Metal1, Via1, Metal2, Via2 and
Metal3, so wafers of release 2.0 held before Via3 can take it. `rtl/`, `model/`, `tb/`
and `tests/cases/` stay release 2.0's (RTL frozen at 08c66a6). ECO 2's RTL, model and
bench changes are patches in `eco/` that make applies to a copy in `build/eco2/src`, and
its stage scripts are `eco/patch.tcl`, `eco/route.tcl` and `eco/splice.tcl` (run record
"e2: ECO 2 on release 2.0's database").

`make signoff` builds release 2.0 with the committed flow and signs it off with
`signoff/pnce.toml`, then runs ECO 2 on release 2.0's final database (`make eco2`) and
signs off release 2.1 with `signoff/pnce_eco2.toml`, with the project's own checks on
both. `signoff run signoff/pnce_eco2.toml --release` gives the release bars.

How release 2.1 was built and signed off (run record "e2: ECO 2 on release 2.0's
database"):

- rc1, `make signoff` in a clean clone of d8982e5 with an empty HOME, built release 2.0
  from nothing. Its final database, netlist, abstract and timing models came out byte for
  byte as rb8's, and it gave `SIGNOFF PASS pnce: 30 passed` with every own check passing.
- rc2, `make signoff` at 6c64d2a in the same clone and build folder, redid no release 2.0
  stage (their inputs hashed the same), signed off release 2.0 again (`SIGNOFF PASS pnce:
  30 passed`), ran ECO 2 (`make eco2`) and signed off release 2.1: `SIGNOFF FAIL
  pnce_eco2: 30 passed; failed: record`, because five figures of `pnce_eco2` (die_aspect,
  exceptions, excepted_endpoints, max_delays_ns, symbol_cycle_margin) were not yet in
  `runs/signoff.csv`. d6f0bf0 recorded them. ECO 2's final database, netlist, abstract and
  timing models in rc2 are byte for byte those of re2, the run that the figures and views
  come from.
- `signoff run signoff/pnce_eco2.toml --release` in the project's checkout at d6f0bf0, on
  re2's build (whose ECO results rc2 reproduced byte for byte), gave `SIGNOFF PASS
  pnce_eco2: 32 passed; not applicable: levels, faults`, with lock, rebuilt, goals, frozen
  and record among the passed checks. Every own check passed on release 2.1 in re2 and
  rc2: floorplan and scan with the used spares listed (and the unlisted-spare fault
  caught), pin order, X check and write-back latency 22 on the patched RTL, clock, fanout,
  and the scan shift through nine chains (5,213 flops). `signoff/pending` is empty.
- The same `--release` run in rc2's clone, updated to d6f0bf0, on rc2's own build gave
  `SIGNOFF PASS pnce_eco2: 31 passed; not applicable: lock, levels, faults` (lock is
  compared only in the project's checkout).

Release 2.1 against release 2.0 (sign-off's figures of runs rb8 and re2):

| figure | release 2.0 | release 2.1 | note |
|---|---|---|---|
| cells added, removed, moved, resized | | 0, 0, 0, 0 | fill included; 35 nets rerouted |
| layers changed | | Metal1, Via1, Metal2, Via2, Metal3 | Via3 to TopMetal2 held by sign-off's frozen check |
| setup, slow | +0.215 ns | +0.215 ns | the new paths have 2.16 ns or more |
| hold, fast func / shift | +0.073 / +0.074 ns | +0.073 / +0.074 ns | the new paths have 0.17 ns or more |
| insertion, slow / fast | 2.578 / 1.176 ns | 2.578 / 1.176 ns | |
| skew, slow / fast | 0.442 / 0.257 ns | 0.442 / 0.257 ns | |
| port registers from their mean, slow / fast | 0.250 / 0.154 ns | 0.250 / 0.154 ns | sign-off's port skew 0.300 ns of 0.5 |
| clock-pin slew, typical | 73.6 ps | 73.6 ps | |
| worst slew in the clock trees, slow / fast | core_clk 0.411 / 0.264 ns, reg_clk 0.113 / 0.053 ns | the same | at a balance buffer's input (scripts/check_clock.tcl); the SDC sets no clock-path limit |
| power, typical, workload | 60.941 mW | 60.942 mW | |
| static IR drop | 0.142% | 0.142% | |
| registers, chain 0 | 5,211, 647 flops | 5,213, 649 flops | the two new flops in chain 0 |
| Metal2 / Metal3 wire | 706,136 / 1,245,784 um | 707,790 / 1,247,770 um | Metal4 and Metal5 unchanged |
| coverage, mutants | 99.65 / 99.13%, 93.3 / 80.0% | 99.66 / 99.14%, 93.3 / 80.0% | release 2.1 on the patched RTL and bench |

Closed with release 2.1: mutant survivor 109 of release 2.0 (`solving <= 1'b0` inverted) is
shown equivalent by an SBY proof (`make formal`, proof `sequencer`), which fails on two
non-equivalent copies (`make formal-faults`); the once-only check on a cut CPE_RE read
fails on a handshake that repeats the read (`tb/unit/run_periphery.sh --faults`); the clock
check reports the worst slew at every clock-tree pin; the starting utilization is given as
rb8's 53.65%.

Open: the margins of release 2.0 stand (setup +0.215 ns, fast hold +0.073 ns, insertion
2.578 ns of 2.7, port skew 0.300 of 0.5 ns). A W1C of cpe_missed in the cycle of a
capture is tested only in the register file's unit bench, since the interface gives no
core cycle for a write. Sign-off's own mutant draw still counts 109 as a survivor. CI took
25 minutes, over its 20-minute aim.

### Release 2.0

Release 2.0 is revision B, the first full-layer revision after ECO 1 (specification,
Power). ECO 1's RTL and model changes are folded into `rtl/` and `model/`, the bench and
cases are release 1.2's, and registers that hold most cycles sit behind 29 new clock
gates (37 in all). The clock tree is sized for its loads, tie cells are shared, SRAM pin
buffers are kept only where needed, and 49 groups of spare cells (1.46% of release 1.2's
cell area) are placed for metal-only ECOs. The plan and its review are in the
specification and the review table. Release 2.0's design, views and record are those of
feffdf6, and the commits after it add documents.

How it was built and signed off (run record "b1: revision B runs"):

- rb5, `make signoff` in a clean clone of 08c66a6 with an empty HOME, built every stage and
  ran sign-off and the own checks: 27 checks and every own check passed, and `clocks`
  failed on the clock-pin slew at the typical corner (312.22 ps against 150 ps on 5 of
  5,211 pins, reg_clk registers reached round the south macro row). `rebuilt` and `record`
  failed too, since they held release 1.1's views and figures.
- The routed ECO stage (`flow/eco.tcl`) now gives registers above the south macro row on a
  leaf below it a buffer of their own (2112095, ac24ce9). rb7 is rb5's build with that
  stage rerun by `make signoff` at ac24ce9, which redid the ECO stage and everything after
  it: 29 checks passed, clocks among them, and only `rebuilt` failed, since the views were
  rb5's. Every own check passed: floorplan and scan, pin order on the placed and final
  databases, X check, write-back latency 22, clock at both corners and modes, fanout
  (largest copy 10 leaf pins), scan shift through the nine chains.
- The views in `views/` and the figures in `runs/signoff.csv` were taken from rb7, and
  `signoff run signoff/pnce.toml --release` in the project's checkout on rb7's build gave
  `SIGNOFF PASS pnce: 31 passed; not applicable: frozen, levels, faults`, with lock,
  rebuilt, goals and record among the passed checks. `signoff/pending` is empty.

- rb8, `make signoff` in a clean clone of feffdf6 with an empty HOME, ran every stage in
  one go. Its routed, ECO and final databases and both timing models came out byte for byte
  as rb7's, and sign-off gave `SIGNOFF PASS pnce: 30 passed; not applicable: lock, frozen,
  levels, faults` (lock is compared only in the project's checkout). The own checks passed
  as in rb7 (floorplan and scan, pin order, X check, latency 22, clock, fanout, and the scan
  shift through nine chains with 5,211 flops).

Against release 1.2 (r15), release 2.0 draws 60.9 mW instead of 81.0 mW at the typical
corner on the workload (goal 70.0), with 882,706 um2 of cells instead of 939,322:

| figure | release 1.2 (r15) | release 2.0 (rb7) | note |
|---|---|---|---|
| power, typical, workload | 81.0 mW | 60.9 mW | clock 30.0 to 17.9, registers 26.2 to 19.9, logic 21.2 to 19.4, SRAMs 3.7 |
| cell area | 939,322 um2 | 882,706 um2 | ties 35,214 to 7,018 um2; spare cells, 13,692 um2, included |
| logic cells at synthesis | 45,769 | 43,567 | hold multiplexers replaced by gates |
| starting utilization | 54.02% | 53.65% (rb8; rb1 started at 53.72%) | spare cells included, 52.97% without |
| setup, slow | +0.315 ns | +0.215 ns | thinner: the worst path runs in the reciprocal (u_recip.norm_shift to u_recip.seed_x0), behind the reciprocal gate's strip tree |
| hold, fast func / shift | +0.083 / +0.100 ns | +0.073 / +0.074 ns | thinner by 10 and 26 ps, repaired to the flow's 0.04 ns margin |
| insertion, slow / fast | 2.464 / 1.118 ns | 2.578 / 1.176 ns | thinner: each gated tree has a feed, the gate and its driver above the leaves |
| skew, slow / fast | 0.505 / 0.252 ns | 0.442 / 0.257 ns | better at slow |
| port registers from their mean, slow / fast | 0.252 / 0.113 ns | 0.250 / 0.154 ns | about the same at slow, thinner at fast (sign-off's port skew 0.259 to 0.300 ns, limit 0.5) |
| clock-pin slew, typical | 97.4 ps | 73.6 ps | better |
| static IR drop | 0.092% | 0.142% | the smaller clock buffers on the same grid |
| DRC, LVS, antenna | clean | clean | |
| coverage, mutants | 99.65 / 99.14%, 93.3 / 75.0% | 99.65 / 99.13%, 93.3 / 80.0% | one survivor not analysed, listed in the verification notes |

Releases, each signed off by `signoff run --release` on the run named:

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | 60c7ebe | r12 | first sign-off |
| 1.1 | 6178f87 (design and views of d222c9f) | r14, rebuilt byte for byte by r15 at e8085ca | flow on sign-off's cell Liberty, views characterized per corner |
| 1.2 | 4b1e872 (design, ECO stage and views), record in c9ae2b1 and 8bdffec | r15 | release 1.1 with ECO 1 (CPE_RE 0x09, CPE_IM 0x0A) made on its routed database |
| 2.0 | feffdf6 | rb7 (release run), rb8 (clean make signoff) | revision B: ECO 1 in the RTL, finer clock gating, a tree sized for its loads, spare cells |
| 2.1 | d6f0bf0 | re2 (views, record, release run), rc2 (make signoff, release run on its build) | release 2.0 with ECO 2 (STATUS.cpe_fresh and cpe_missed) in Metal1 to Metal3 on 13 spare cells |

Release 1.2 was built from release 1.1's routed database by the ECO stage and patches
that lived in `eco/` up to 8bdffec. They applied to release 1.1's RTL only, so they left
main with revision B and stay in history. In r15, `make signoff` at e8085ca rebuilt
release 1.1 byte for byte as r14 and gave `SIGNOFF PASS pnce: 30 passed`, `make eco1` at
23b1870 built the ECO, and `signoff run signoff/pnce_eco1.toml --release` at 4b1e872 on
r15's build gave `SIGNOFF PASS pnce_eco1: 32 passed`. The record is in the run record
"e1 and r15: ECO 1 on release 1.1's database".

## Targets

Release 2.0, measured on run rb7's final database by `signoff run signoff/pnce.toml` unless
a script is named. Release 2.1, measured on run re2 by `signoff run signoff/pnce_eco2.toml`
and the same scripts, meets every target with the same figures to the digits shown, except
5,213 registers and the coverage and mutant figures given above. The runs are listed in the run table ("Runs", in `runs/`).

| target | limit | measured | run | met |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.272 ns, setup slack >= 0 | +0.215 ns | rb7 | yes |
| hold, every corner | >= 0 | +0.073 ns fast func, +0.074 ns fast shift | rb7 | yes |
| register-port clock | 20 ns, asynchronous | met within the setup figure above | rb7 | yes |
| scan shift | 40 ns | setup +26.6 ns slow, hold +0.074 ns fast | rb7 | yes |
| setup uncertainty | 0.22 ns core, 0.6 ns port | in the SDC, sdc check passes | rb7 | yes |
| port budgets | 2.6 / 3.3 ns, 10 ns on the port | in the SDC, sdc check passes | rb7 | yes |
| insertion delay | <= 2.7 ns | 2.578 ns slow, 1.176 ns fast | rb7 (scripts/check_clock.tcl) | yes |
| skew | <= 0.6 ns | 0.442 ns slow, 0.257 ns fast | rb7 (scripts/check_clock.tcl) | yes |
| port registers from their mean | <= 0.3 ns | 0.250 ns slow, 0.154 ns fast | rb7 (scripts/check_clock.tcl) | yes |
| clock-pin slew, typical | <= 150 ps | 73.6 ps | rb7 | yes |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all pass | rb7 | yes |
| power (revision B goal) | <= 70.0 mW typical, workload | 60.9 mW (clock 17.9, registers 19.9, logic 19.4, SRAMs 3.7) | rb7 | yes |
| cell area (revision B goal) | <= 939,322 um2 (release 1.2) | 882,706 um2, spare cells included | rb7 | yes |
| starting utilization | 54% +- 0.5 | 53.65% with the spare cells, 52.97% without (core 1777.92 x 1118.88 um) | rb8 (floorplan report and scripts/check_floorplan.tcl) | yes |
| outline | die 1,997,000 to 2,058,000 um2, aspect 1.5 to 1.7 | 2,050,351 um2, 1.58 | rb7 | yes |
| static IR drop | <= 3% per rail | 0.142% (1.70 mV) at 60.9 mW typical, fed at the assumed 150 um strap crossings | rb7 | yes |
| broadcast fanout | <= 32 leaf pins a copy | check passes | rb7 (scripts/check_fanout.tcl) | yes |
| cycles per symbol | <= 10,500/LANES + 300 = 5,550 | 5253 (test=workload, the run whose activity the power figure uses) | rb7 bench | yes |
| MAC lanes | 2 to 4 | 2 | rb7 bench | yes |
| write-back latency | <= 22 cycles | 22 | rb7 (tb/unit/run_latency.sh) | yes |
| size | about 46,000 logic cells (ceiling 62,000) | 43,567 logic cells at synthesis, 64,190 placed with buffers, diodes and taps | rb7 | yes |
| routing layers | signals Metal1 to Metal5, supplies up to TopMetal1 | as built; routing check passes | rb7 | yes |
| DRC, LVS | clean | DRC 0 markers, LVS clean | rb7 | yes |
| antenna | clean | clean | rb7 | yes |
| equivalence, RTL check, crossings | pass | pass | rb7 | yes |
| coverage | 90% lines and branches | 99.65% and 99.13% | rb7 | yes |
| mutants | 85% and 70% | 93.3% and 80.0% | rb7 | yes |
| scan chains | 9 chains flush | 9 chains, 5,211 flops, flushed on the final netlist | rb7 (scripts/run_scan_shift.sh) | yes |
| pin order | committed list equals the layout | equal on the final database | rb7 (make check-pin-order-final) | yes |

## RTL freeze

The RTL freeze of 1582bd9 was lifted for revision B, which takes ECO 1 into the RTL. After
rb5, revision B's first full pass, the RTL is frozen at 08c66a6: a later change needs a
reason from a report, a review or a failing test, named in its commit. Up to then the RTL was frozen at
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
| `views/` | the hand-off abstract and timing models of release 2.0 from rb7, and of release 2.1 from re2 in `views/eco2/`, generated (see `views/README.rst`) |
| `eco/` | ECO 2: the RTL, model and bench patches, the stage scripts, the spares used and passed over, and its make file |

## Tools

The project needs these installed tools, with `PDK_ROOT` and `FLOW_HOME` set:
`signoff` (the sign-off command, which alone decides SIGNOFF PASS), `yosys` (with
read_slang), `openroad`, `verilator`, `iverilog`, `klayout` and `python3` with numpy.
The IHP SG13G2 kit is used as installed in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants (release 2.0's bench, and release 2.1's patched bench on its patched RTL), the flow through placement, the early sign-off on the placed database, the floorplan and scan check, the four-state X check |
| `make place` | synthesis, floorplan, power grid, placement |
| `make signoff` | every stage of release 2.0 to GDS and the hand-off views, then `signoff run` and the project's own checks (floorplan and scan, pin order, X check, write-back latency, clock, fanout, scan shift); then ECO 2 on release 2.0's final database (`make eco2`), `signoff run signoff/pnce_eco2.toml` and the same checks on release 2.1 (`make eco2-checks`), each run whatever the others say |
| `make eco2` | the patched copy in `build/eco2/src`, its synthesis, and ECO 2's stages (taps, patch, branch route, splice, timing, final views) into `build/eco2/` |
| `make eco2-worst-paths`, `make update-eco2-views` | as `make worst-paths` and `make update-views`, for release 2.1 |
| `signoff run signoff/pnce_eco2.toml --release` | the release bars of release 2.1 on a finished build |
| `make update-views` | copies the abstract and the timing models of the last run into `views/` |
| `make layout-picture` | draws the routed layout into `build/pnce/layout.png` |
| `make worst-paths` | after `make signoff`: the worst setup and hold path of each path class in each mode, on sign-off's extraction, into `build/pnce/reports/worst_paths_*.txt` |
| `signoff run signoff/pnce.toml --record` | writes the run's figures to `runs/signoff.csv`, after a change that moves them |
| `signoff run signoff/pnce.toml --release` | the release bars on a finished build: every check, nothing open |
| `bash tb/unit/run_units.sh` and the other `tb/unit/run_*.sh` | unit benches |
| `python3 model/test_model.py` | self-tests of the reference model |

`build/` is scratch; every result is rebuilt from the committed files. `.ci/run` on a clean
clone of 6c64d2a with an empty HOME passed in 1,524 s, over the 20-minute aim, on a machine
busy with the release runs; the patched bench of release 2.1 with its coverage and mutants
is the part that this release adds.
