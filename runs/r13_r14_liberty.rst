r13 and r14: the flow on sign-off's cell Liberty
================================================

The RTL stays frozen at 1582bd9. Up to r12 the flow's stages, the clock check and the
timing models read the cell Liberty from the kit's libs.ref folder, while sign-off reads
the flow platform's copy. This record gives the difference, the change and the two clean
runs that followed it. Figures are sign-off's unless a stage report or a script is named.

Cause
-----

The two copies list the same cells. Compared cell by cell at the slow, typical and fast
corners (each cell's tables averaged), the delays and transitions agree within 0.05% and
the timing checks within 0.6%. The libs.ref copy (revision 0.1.4) differs from the
platform's (0.1.3) mainly in the input pins' capacitance ranges, for example on one
input:

::

  platform   rise_capacitance_range (0.00255682, 0.00255682);
  libs.ref   rise_capacitance_range (0.00238449, 0.00269146);

We take the wider ranges to be the cause (the upper end loads late paths, the lower end
early ones), which fits both gaps on r12's final database between the flow's own report
and sign-off:

============================ ============ ==========
r12, func mode               flow (8_sdc)  sign-off
============================ ============ ==========
setup, slow corner           +0.126 ns    +0.308 ns
hold, fast corner            +0.054 ns    +0.081 ns
============================ ============ ==========

Both gaps are conservative, but they mean that the stages repaired against a different
library from the one that judges them, and that the committed timing models carried the
libs.ref pin capacitances (bist_en 0.0177 pF at the slow corner against 0.0152 in
sign-off's view of the same pin).

Fix
---

16eacb0: ``cell_lib_dir`` in flow/settings.tcl points at the flow platform's lib folder,
so synthesis, every stage, the clock check and the timing models read what sign-off
reads. The SRAM views stay in libs.ref: sign-off reads the 256x32 and 256x16 views there,
and for the 256x48 a copy of the platform's view that equals libs.ref's (the platform's
own gives one output limit as a quoted string).
scripts/worst_paths.tcl, which substituted the platform copy on its own, now takes the
same list.

r13: clean checkout of 16eacb0
------------------------------

``make signoff`` in a fresh clone, ``build/`` linked to an empty folder under /var/cache,
an empty HOME. The flow's stages:

============================ ================ ================
stage                        r12              r13
============================ ================ ================
floorplan utilization        53.98%           54.02%
placement, setup (slow)      +0.184 ns        +0.287 ns
tree, setup / hold           +0.047 / +0.077  +0.002 / +0.079
global route after repair    +0.034 / +0.130  -0.100 / +0.116
routed, flow extraction      +0.126 / +0.054  +0.274 / +0.081
final, func SDC              +0.126 / +0.054  +0.306 / +0.081
============================ ================ ================

The global-route miss of r13 (five endpoints) is on a path that exists only in the flow's
constraints: the stages leave test_mode free, so core_rst_n passes the scan bypass of the
reset synchronizers straight to the core's reset pins and is held to one core period
there. Sign-off holds test_mode by case analysis, which cuts that path in func mode, and
shift mode times it in 40 ns. The path met after detailed routing, and the ECO stage
passed the routed database on unchanged.

The sign-off in the same make run gave SIGNOFF FAIL with one failed check, rebuilt: the
committed timing models still came from r10e, on the libs.ref cells (1,186 entries of
the slow model differ). Every other check passed (29), record among them, and so did all
the project's own checks (floorplan and scan, pin order twice, X check, latency 22, clock,
fanout, SCAN PASS on all nine chains). The models of r13 were then committed (d222c9f).

The flow's final timing now equals sign-off's, at both corners, to the picosecond:

============================ ============ ==========
r13, func mode               flow (8_sdc)  sign-off
============================ ============ ==========
setup, slow corner           +0.306 ns    +0.306 ns
hold, fast corner            +0.081 ns    +0.081 ns
============================ ============ ==========

Before and after
----------------

========================================== =================== ===================
figure                                     r12                 r13
========================================== =================== ===================
setup, slow corner, func                   +0.308 ns           +0.306 ns
setup, slow corner, shift                  +26.197 ns          +26.077 ns
hold, fast corner, func / shift            +0.081 / +0.081 ns  +0.081 / +0.092 ns
clock-pin slew, typical                    65.3 ps             99.2 ps
clock skew (sign-off)                      0.461 ns            0.500 ns
port registers from their mean (sign-off)  0.228 ns            0.240 ns
insertion, slow / fast (check_clock)       2.501 / 1.127 ns    2.452 / 1.114 ns
skew, slow (check_clock)                   0.460 ns            0.500 ns
port registers, slow (check_clock)         0.250 ns            0.233 ns
logic cells at synthesis                   45,909              45,859
placed cells                               70,228              69,479
cell area                                  940,930 um2         933,295 um2
wire length                                3.62 m              3.67 m
power, typical, workload                   80.6 mW             80.5 mW
static IR drop, worse rail                 0.089%              0.092%
DRC markers                                0                   0
========================================== =================== ===================

The worst typical clock-pin slew moved from a strip register under channel_banks[0] to
u_output_buffer.dout[45] (99.2 ps, against 150). The skew rose by 0.04 ns and stays
0.1 ns inside the 0.6 ns limit.

r14: clean checkout of d222c9f
------------------------------

``make signoff`` in a fresh clone of d222c9f (16eacb0 with r13's timing models), set up as
r13. Every stage report, both timing models and every sign-off figure but the bench's run
time equal r13's, so the flow repeats at its fixed thread counts.

- ``signoff run signoff/pnce.toml`` in the make run: SIGNOFF PASS, 30 checks passed
  (rebuilt and record among them); not applicable: lock (the clone has no lock folder
  beside it), frozen, levels, faults.
- The project's checks in the same make run all pass: floorplan and scan (54.02%), pin
  order on 4_place.odb and 8_final.odb, X check, write-back latency 22, clock at slow and
  fast in both modes (insertion 2.452 / 1.114 ns, skew 0.500 / 0.250 ns, port registers
  within 0.233 / 0.109 ns of their mean), fanout (largest copy 16 leaf pins), and the scan
  shift (SCAN PASS: 9 chains, 5,163 flops, on 8_final.v).
- Before r14 ended, ``signoff run signoff/pnce.toml --record`` ran on r13's build in the
  project's own checkout at d222c9f and wrote the record committed in 3c54cc3: SIGNOFF
  PASS, 30 checks passed, lock and rebuilt among them. r14's record check compared it with
  the older record of r10e and passed.
- ``signoff run signoff/pnce.toml --release`` in the project's own checkout at 3c54cc3
  with ``build/`` linked to r14's build, so that the lock is compared: SIGNOFF PASS, 31
  checks passed (lock, rebuilt and record among them); not applicable: frozen, levels,
  faults.

Release 1.1 comes from r14: its views, the layout picture (runs/layout.png) and the worst
paths of each class (r14_worst_paths.rst).

Open and noticed
----------------

- The stages' functional constraints leave test_mode free, so the reset bypass path
  above is timed at the core period in every stage, which sign-off does not ask for. It
  met at detailed routing in r13; it was left as it is.
- The scan-shift bench and the X check still take their cell models from the kit's
  libs.ref Liberty and Verilog. They judge function only; they were not moved to the
  platform's copy.
