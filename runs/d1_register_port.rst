d1: register port repairs, release 2.2
======================================

Release 2.2 is a full-layer run of revision B's flow on RTL that takes ECO 2 (STATUS
cpe_fresh and cpe_missed) into ``rtl/`` and mends three faults of the register port
against its resets (specification, Clocks, resets and modes; interface specification,
Status and Requests that meet). Every run below used a build folder of its own on this
machine, four threads for the back-end stages and eight for synthesis and placement.

RTL and tests
-------------

The three faults and their causes:

- A request that a short core reset cut could be carried out after the initialization
  pass. The core's request synchronizer ran on the register file's gated clock, which the
  pass stops, so it held the request level of the few ungated edges before the pass and
  took it at the first edge after. It now runs on the free core_clk.
- A request raised just after core_rst_n fell was passed to the core in reset and cut,
  because the register side saw core_ready fall two reg_clk edges late. The register side
  now has a reset synchronizer of core_rst_n in reg_clk, whose output falls at once, and
  one flop (``ready_q``) samples it with the two-flop copy of core_ready.
- A pass that ended while reg_rst_n was low never set core_restarted, since the register
  side took a restart from the rise of its synchronized core_ready after its own settle
  count. The core now holds a restart flag from each pass end until the register side's
  taken level comes back through a synchronizer.

The first version of the second repair (294a2ac) cleared the ready synchronizer with
core_ready. The review (review table, Register port reset review, row P1) showed that its
asynchronous fall then reached about 25 reg_clk flops directly, and f37cdf9 replaced it
with the sampled form above before any layout was kept.

test=resets gained the cases (verification notes, Register port resets). On release 2.1's
RTL the run fails with 25 errors, on the current RTL it passes. The regs proof's reference
now carries the same functional changes (``tb/formal/reference.patch``), and ``make
formal`` and ``make formal-faults`` pass as before (regs 58 s).

rd0
---

rd0 was ``make views`` at 294a2ac. It was stopped during global placement once the review
had found P1, since its netlist would not be the release's.

rd1
---

rd1 is ``make views`` and ``make signoff`` at f37cdf9 in a fresh build folder. The flow's
figures after each stage:

============================ =============== ============== ===============================
stage                        setup slow ns   hold fast ns   note
============================ =============== ============== ===============================
placement (ideal clocks)     +0.216          -0.295         53.54% starting utilization
clock tree                   -0.078          +0.080         estimate
global route, after repair   -0.058          +0.062         estimate, no overflow
routed, ECO stage            +0.138          +0.026         flow extraction, nothing to mend
final                        +0.277          +0.026
============================ =============== ============== ===============================

Sign-off gave ``SIGNOFF FAIL pnce: 30 passed; failed: record``, with setup +0.277 ns,
hold +0.029 ns at the fast corner, 60.58 mW and 0.139% static drop. record failed on two
figures that moved with the new layout (wire length 3.47e+06 against 3.62e+06 um, and
186 excepted endpoints against 170). The floorplan and scan check, the pin order on the
placed and final databases, the X check, the write-back latency (22), the fanout check and
the scan shift (9 chains, 5,220 flops) passed. The clock check failed at the slow corner
in both modes::

  core_clk insertion (late)            2.902 ns  u_recip.seed_low\[7\]$_SDFF_PP1_/CLK
  core_clk skew                        0.774 ns
  core_clk boundary worst offset       0.468 ns  u_solver.seen_bits[21]$_SDFFE_PP0P_/CLK
  reg_clk  boundary worst offset       0.336 ns  u_regs.reg_rdata[6]$_DFFE_PN0P_/CLK
  FAIL check_clock: core_clk insertion 2.902 ns over 2.7 at u_recip.seed_low\[7\]$_SDFF_PP1_/CLK

Sign-off's own clocks check passed, since its port window with macros is 0.5 ns and it
does not hold insertion or skew to a limit.

The late registers sit in the strip under the south macro row. The placer put 89 solver,
55 reciprocal and 17 array flops there in rd1. The tree stage copies each clock gate for
every tap region that holds its registers and places the copy at its registers' centre,
so the reciprocal's copy for tap 14 stood in the strip at (1094.4, 68.0). Its feed came
from the band through a balance buffer, and its driver was legalized above the row at
(1082.4, 215.5), so the clock crossed the row twice before the strip buffers::

  clock_trunk_29/X (sg13g2_buf_8)                   0.215   8.429
  clock_balance_12625400/X (sg13g2_buf_4)           0.498   8.927
  u_recip_gate.u_gate_tap_14/GCLK (sg13g2_slgcp_1)  0.444   9.371   slew 0.492, 0.077 pF
  u_recip_gate.u_gate_tap_14_driver/X (sg13g2_buf_8) 0.268  9.639
  clock_strip_82/X (sg13g2_buf_16)                  0.125   9.764
  clock_strip_83/X (sg13g2_buf_8)                   0.132   9.897

The solver's copy for tap 17 did the same (gate slew 0.581 ns). The placement estimate does
not see the detour, so the balance step judged these trees on time: the clock check on
rd1's final database with placement parasitics passes (insertion 2.534 ns, skew 0.299 ns).

reg_clk had 24 of its 92 registers above the row (the handshake's request side, its
acknowledge synchronizer, the ready and restart synchronizers). The tree builder put the
port tree's upper levels above the row, and the port's boundary registers in the strip
came back through strip buffers at 0.78 to 1.38 ns.

Fix, in the tree stage (``flow/cts.tcl``, specification, Clock tree sizing):

- a gate copy whose registers' centre lies below the top of the south row is placed just
  above the row, so that the clock crosses the row once, in the strip step's buffers
- reg_clk registers above the row hang on a buf_16 of their own beside the port, with a
  tree of their own, so that the port tree stays in the strip

rd2
---

rd2 is rd1's build folder with the tree stage and every later stage run again with both
rules. The tree stage moved 24 reg_clk clock pins above the row to their own buffer, and
no gate copy stood below the row. Routed, the flow read setup +0.273 ns and hold +0.057 ns,
and ``signoff run`` on rd2's build gave 29 passed, with rebuilt and record failed on rd1's
views and figures (setup +0.273 ns, hold +0.057 ns, 60.08 mW).
reg_clk was mended (boundary registers within 0.010 ns of their mean, skew 0.153 ns), and
the solver's and reciprocal's strip registers came at 2.07 to 2.50 ns. core_clk still
failed, now on the BIST port's gate copies::

  core_clk insertion (late)            3.086 ns  u_bist_port.waiting\[12\]$_DFF_P_/CLK
  core_clk skew                        1.050 ns
  core_clk worst buffer/gate slew      1.097 ns  u_bist_port.u_waiting_gate.u_gate_tap_11_driver/A
  FAIL check_clock: core_clk insertion 3.086 ns over 2.7 at u_bist_port.waiting\[12\]$_DFF_P_/CLK

The BIST stages' registers all sit in the strip beside the BIST pins, so their gate copies
now stood above the row as planned (u_gate_tap_11 at 870.2, 215.5), but the gates'
drivers were in the strip at (872.2, 30.2) in the tree stage's database, 185 um away, and
each gate's weak output drove the detour wire to its driver. The drivers are made beside
their gates, and a legalization trial on rd2's tree database kept a driver placed there
within 16 um of its gate, so the move came later in the tree stage, after the first
legalization. The copies' registers came at 2.75 to 3.09 ns, against 2.33 to 2.45 ns for
the BIST registers behind the original gates.

Fix, in the tree stage: every gate driver that ends more than 20 um from its gate goes
back beside it after the tree is built and again before the last legalization, and a
driver with more than 60 fF on its net becomes buf_16 like the tree's own buffers.

rd3
---

rd3 is rd2's build folder with the tree stage and every later stage run again. The tree
stage moved 67 gate drivers back beside their gates after the tree builder (farthest
182.8 um, which shows that the builder moves them) and 8 more before the last
legalization (farthest 27.2 um). The flow read setup +0.353 ns and hold +0.076 ns on the
final database. The clock check now passed insertion (2.486 ns) and skew (0.485 ns), and
failed only the port window at the slow corner::

  core_clk boundary mean               2.023 ns
  core_clk boundary worst offset       0.344 ns  u_bist_port.sampled[1]$_DFF_P_/CLK
  FAIL check_clock: core_clk boundary register u_bist_port.sampled[1]$_DFF_P_/CLK 0.344 ns from the mean, over 0.3

The late boundary registers are the BIST port stage and the BIST read data, all in the
strip. A path to one of them::

  clock_trunk_11/X (sg13g2_buf_16)                        0.108   8.498
  clock_balance_725281/X (sg13g2_buf_4)                   0.146   8.645
  clkbuf_0_clock_trunk_11_net/X (sg13g2_buf_16)           0.149   8.794
  clkbuf_1_0_0_clock_trunk_11_net/X (sg13g2_buf_16)       0.166   8.960
  clkbuf_3_2_0_clock_trunk_11_net/X (sg13g2_buf_8)        0.230   9.190   0.128 pF
  clkbuf_5_10__f_clock_trunk_11_net/X (sg13g2_buf_16)     0.169   9.359   0.131 pF, one load
  clock_strip_17/X (sg13g2_buf_8)                         0.161   9.520
  u_bist_port.sampled[12]$_DFF_P_/CLK

The leaf has no load above the row, so the strip step hangs its group buffer on the leaf
net, one stage below the registers that sit on leaves. The other checks of ``make
signoff`` passed on rd3 (floorplan and scan, pin order, X check, latency 22, fanout, scan
shift through 9 chains with 5,220 flops). Sign-off was started on rd3 and stopped once
rd4 was taken. Up to then it had passed 24 checks, slack, clocks, equiv, crossings, lvs,
power and ir among them.

rd4
---

The routed ECO stage now finds the core_clk boundary registers (as the clock check does,
through the ports' timing paths) and, for each one more than 0.25 ns after their mean at
the slow corner, turns the buf_8 tree buffers on its clock path up to the tap or gate into
buf_16. rd4 is rd3's build with the ECO stage and later run again, in a copy of the build
folder, so that rd3 stayed whole until rd4 was judged::

  [INFO FLW-0044] 20 of 248 boundary registers more than 0.25 ns after their mean of 2.119 ns; 6 tree buffers to buf_16.
  changed cells 6, rerouted nets 145 (wide-rule 146), router violations 0
  after the round
    slow  setup WNS    0.273 TNS      0.000  hold WNS    0.257 TNS      0.000
    fast  setup WNS    2.710 TNS      0.000  hold WNS    0.085 TNS      0.000

The clock check passed at both corners and in both modes:

========================================== ========= ========= ========= =========
figure (slow corner, func)                 rd1       rd2       rd3       rd4
========================================== ========= ========= ========= =========
core_clk insertion                         2.902     3.086     2.486     2.430
core_clk skew                              0.774     1.050     0.485     0.416
core_clk boundary worst offset             0.468     0.305     0.344     0.290
reg_clk boundary worst offset              0.336     0.010     0.011     0.011
worst buffer or gate slew                  0.582     1.097     0.339     0.343
========================================== ========= ========= ========= =========

``signoff run signoff/pnce.toml --record`` on rd4's build, with rd4's views committed,
gave ``SIGNOFF PASS pnce: 30 passed; not applicable: frozen, levels, faults, record`` and
wrote the figures to ``runs/signoff.csv``: setup +0.376 ns, hold +0.085 ns at the fast
corner in both modes, 59.70 mW on the workload, 0.124% static drop, 868,798 um2 of cells,
DRC 0, LVS clean, coverage 99.66% of lines and 99.14% of branches, mutants 93.3% and
80.0%. Every own check of ``make signoff`` passed on rd4: floorplan and scan, pin order
on the placed and final databases, X check, write-back latency 22, clock at both corners
and modes, fanout (largest copy 10 leaf pins), scan shift through 9 chains (643, 646, 640,
640, 640, 640, 640, 639 and 92 flops, 5,220 in all).

``signoff run signoff/pnce.toml --release`` in the project's checkout at 769b97b, on rd4's
build with rd4's views and figures committed, gave ``SIGNOFF PASS pnce: 31 passed; not
applicable: frozen, levels, faults``. Release 2.2 was built in steps in one build folder,
each stage redone when the content of its inputs changed; no single ``make signoff`` from a
clean checkout has built it yet.
