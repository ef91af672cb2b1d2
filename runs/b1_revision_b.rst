b1: revision B runs (rb0 to rb8)
================================

Revision B folds ECO 1 into the RTL, gates the registers that hold, sizes the clock tree
for its loads, shares the tie cells, keeps SRAM pin buffers only where they are needed,
and adds spare cells (specification, Power). These runs built it and judged each change at
placement, the clock tree or global route before the full flow. Power figures in this
record are sign-off's (typical corner, workload activity) where a sign-off run is named,
and otherwise the flow's own estimate, which only compares within one table.

Baseline: rb0
-------------

rb0 is main at da07970 (ECO 1 folded into the RTL, release scripts unchanged), built by
``make final`` in a clean clone and given ``signoff run --only power``. Synthesis gives
45,769 logic cells, exactly release 1.2's ECO netlist, and the floorplan starts at 54.05%.
Sign-off's power on rb0's final database is 79.06 mW, against 81.0 mW for release 1.2's
ECO database (r15), whose 48 new registers sat far from their leaves.

Clock tree sizing: fl1 to fl3
-----------------------------

fl1 and fl2 rebuilt only the clock tree on rb0's placement, fl3 ran rb0's commit with the
three flow changes of the plan (tree sizing, shared ties, SRAM pin buffers) from global
placement to the final database. The power figures of this section are the flow's own
estimate with r15's activity annotated by name, which compares only within the table.

- fl1 gave the tree builder buf_8 alone. The clock network fell from 30.2 to 20.1 mW at
  the clock tree stage, but slow insertion rose from 2.390 to 2.486 ns and skew from 0.325
  to 0.398 ns. Inner levels on 90 to 150 fF of long wire took 0.21 to 0.225 ns a stage on
  buf_8 against about 0.15 ns on buf_16, and the gated trees, the deepest, set the balance
  target::

    rb0  clkbuf_3_2_0_u_recip_gate.u_gate_tap_8_driver_net/X (sg13g2_buf_16)   5  0.131  0.071  0.168
    fl1  clkbuf_3_2_0_u_recip_gate.u_gate_tap_8_driver_net/X (sg13g2_buf_8)    5  0.098  0.096  0.199

- fl2 swaps every tree buffer whose net carries more than 60 fF at the slow corner back to
  buf_16 (205 of 1,111). A full leaf cluster is about 48 fF, so leaves stay buf_8. The
  strip feeds are buf_16 by name (review B-R6). Insertion 2.372 ns, skew 0.349 ns, port
  window 0.177 ns at the clock tree stage, clock network 22.0 mW.
- fl3 adds the shared ties (4,852 to 738, 35,214 to 5,356 um2) and the SRAM pin buffer rule
  (580 to 332). On the final database the clock network read 21.6 mW against rb0's
  29.8 mW, but slow insertion was 2.490 ns, skew 0.518 ns and the port window 0.254 ns,
  all a little over release 1.2's. The loss came with detailed routing: the detour wire
  round the south macro row to the reciprocal gate's strip registers was routed at
  0.257 pF against 0.215 pF in rb0, which the placement estimate does not see. One
  fast-corner hold miss after the global route repair (-0.019 ns at channel_banks[1]
  A_BIST_DIN[33], a pin that lost its buffer) was repaired by the routed ECO stage.

Gating and spare cells at placement: rb1
----------------------------------------

rb1 is main at bcb17b7, with the gated RTL and the spare cells, through placement.
Synthesis gives 43,426 logic cells (release 1.2: 45,769) and 639,669 um2 without buffers
(659,946). The floorplan starts at 53.72% with the spares and 53.03% without them, inside
the 54% +- 0.5 band. Setup at placement is +0.278 ns at the slow corner (rb0 +0.264), every
spare is fixed and tied after placement, the floorplan check passes and sign-off's early
run passes (constrained, exceptions, sdc).

First full revision B run: rb2
------------------------------

rb2 is main at 486e799 (gating, spares, tree sizing, ties, SRAM pin buffers) through
``make signoff`` in a clean clone. Sign-off gave 27 passes and three failures::

  FAIL  crossings    7 of 8 items passed
        fail reset/core_rst_n: core_rst_n to u_bist_port.u_reset_sync.meta: stage 1 of 2
        (u_bist_port.u_reset_sync.meta) must feed one flip-flop of its own clock and nothing
        else, and feeds scan_out[0], u_bist_port.u_reset_sync.q
  FAIL  rebuilt      1 of 3 items passed
  FAIL  record       16 of 20 items passed
        fail power_mw: 60.354, recorded as 80.503 (within 1.61)

- crossings. Chain 0 ended on the first stage of the BIST select synchronizer, which
  samples core_rst_n as data. The stitcher knew a first stage only by a tied D or a D from
  the other clock. A flop whose D comes from a reset port now counts as a first stage
  too, and the project's floorplan and scan check tests the chain's last flop itself,
  since its Q reaches scan_out and the pair search no longer sees it. The changed check
  fails rb2's final database (``FAIL chain 0 ends on synchronizer first stage
  u_bist_port.u_reset_sync.meta$_DFF_P_``), where the old one passed.
- rebuilt and record fail because the committed views and the recorded figures are
  release 1.1's. They are rewritten from the release run.
- The project's clock check failed the port window::

    core_clk insertion (late)            2.656 ns  u_array.h_line\[0\]\[7\]$_DFF_P_/CLK
    core_clk skew                        0.526 ns
    core_clk boundary worst offset       0.689 ns  u_output.u_skid_gate.u_gate/CLK
    FAIL check_clock: core_clk boundary register u_output.u_skid_gate.u_gate/CLK 0.689 ns from the mean, over 0.3

  The skid gate's enable takes m_out_tready, so the gate samples a port input on a gate's
  clock, which arrives well before the boundary registers. The skid register went back
  to its multiplexer, with release 1.2's RTL, and the two reg_clk gates of the port's read
  data and held request had already gone back (review B-R8).
- Insertion rose to 2.656 ns. At the clock tree stage the latest gated tree's mean was
  2.591 ns against 2.268 ns in rb0, because revision B's 108 gate copies hung up to 15 on
  one feed of a tap region, and the fanout step split every such feed (review B-R7). ct1,
  a clock tree stage rerun on rb2's placement with one feed for at most eight gate
  copies, gave 2.465 ns and a latest register of 2.54 ns against 2.61 ns.

rb2's power, split by ``make power-record`` (sign-off's 60.354 mW reproduced to the last
digit):

============================== ========== ========== ==========
class (typical, workload)      r15 (1.2)  rb0        rb2
============================== ========== ========== ==========
clock network                  29.98                 17.48
registers                      26.17                 19.60
  of which clock pin alone     18.67                 10.93
combinational                  21.19                 19.60
SRAM macros                    3.67                  3.67
total                          81.01      79.06      60.35
============================== ========== ========== ==========

rb0's classes were not split (only ``--only power`` ran on it). The clock network lost its
buf_16 leaves (870 to 103) and the registers that hold most cycles stopped clocking. The
combinational share fell with the hold multiplexers that the gates replaced.

Gate feeds: rb3
---------------

rb3 is main at 720ac77, rb2 with one gate feed per eight gate copies, still
with the skid gate and the stitching of rb2, through ``make signoff``. It failed the same
crossing item and the port window on the skid gate, and shows what the feeds gave::

  core_clk insertion (late)            2.550 ns  u_bist_port.sampled\[27\]$_DFF_P_/CLK
  core_clk skew                        0.412 ns
  core_clk boundary worst offset       0.686 ns  u_output.u_skid_gate.u_gate/CLK

against 2.656 and 0.526 ns in rb2, at 60.56 mW. Every other own check passed (floorplan
and scan, X check, latency 22, fanout, scan shift through nine chains with 5,211 flops).

Revision B through sign-off: rb5
--------------------------------

rb5 is a clean clone of 08c66a6, with the stitching fix and the skid register back on its
multiplexer, through ``make signoff``. Sign-off passed 27 checks and failed three::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 312.22 ps (at most 150),
        u_regs.u_handshake.u_ack_sync.q$_DFF_PN0_/CLK; 5 of 5211 pins over
  FAIL  rebuilt      1 of 3 items passed
  FAIL  record       17 of 20 items passed
  figures: ... cell_area_um2=8.8256e+05 ... power_mw=60.909 ... setup_slack_ns=0.20021
           hold_slack_ns=0.079276 ...

Every own check passed::

  core_clk insertion (late)            2.556 ns  bist_rdata\[32\]$_SDFF_PN0_/CLK
  core_clk skew                        0.420 ns
  core_clk boundary worst offset       0.236 ns  bist_rdata[32]$_SDFF_PN0_/CLK
  reg_clk  insertion (late)            0.698 ns  u_regs.u_handshake.u_ack_sync.q$_DFF_PN0_/CLK
  PASS check_clock slow
  PASS check_fanout
  SCAN PASS: 9 chains, 5211 flops

The slew miss has one cause. With the reg_clk gates gone (review B-R8), the handshake's
held request and the ack synchronizer sit just above the south macro row, and the reg_clk
tree, which lies in the channel below the row, reaches them round the row's end
(clknet_4_15__leaf_reg_clk, a buf_16 at y 60 um, loads at y 219 to 253 um). The placement
estimate does not see that detour, so neither the tree stage nor the 60 fF rule reacts. In
r09 the same kind of leaf had failed the same item. The views and the figures of the record
were then taken from rb5 (``signoff run --record --only
size,placement,routing,power,slack,bench,constrained`` in the project's checkout on rb5's
build), so that only the slew item stays open.

rb6 ran the routed ECO stage again on rb5's routed database with a new step: a register
above the south macro row on a clock leaf below it gets a buffer at the centre of such
registers, so that the detour wire drives one pin. It moved 25 reg_clk clock pins of six
leaves to six buffers, but three of the new nets were never routed, because the buffers
were made before the incremental router's start::

  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 3 of 55696 loaded nets have no or partial parasitics
        (unrouted or open?): clock_detour_4_net, clock_detour_3_net, clock_detour_2_net

The buffers are now made after it (ac24ce9), and rb7 reruns the stage from the same routed
database.

Release run: rb7
----------------

rb7 is rb6's folder with ``make signoff`` at ac24ce9, which redid the routed ECO stage and
everything after it from rb5's routed database. The stage moved 25 reg_clk clock pins of
six leaves to six buffers, and every new net was routed. Sign-off passed 29 checks and
failed only ``rebuilt``, whose committed views were rb5's::

  PASS  parasitics   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF FAIL pnce (not signed off): 29 passed; failed: rebuilt; not applicable: lock,
  frozen, levels, faults

Every own check passed::

  core_clk insertion (late)            2.578 ns  bist_rdata\[37\]$_SDFF_PN0_/CLK
  core_clk skew                        0.442 ns
  core_clk boundary worst offset       0.250 ns  bist_rdata[37]$_SDFF_PN0_/CLK
  reg_clk  insertion (late)            0.647 ns  u_regs.u_handshake.hold_wdata\[0\]$_DFFE_PP_/CLK
  208 registers, largest 10 leaf pins, limit 32
  PASS check_fanout

The views and the record's figures were then taken from rb7 and the pending list emptied
(feffdf6), and ``signoff run signoff/pnce.toml --release`` ran in the project's checkout on
rb7's build.

================================= ============ ============ ============
figure                            r15 (1.2)    rb5          rb7
================================= ============ ============ ============
power, typical (mW)               81.0         60.9         60.9
setup, slow (ns)                  +0.315       +0.200       +0.215
hold, fast func / shift (ns)      +0.083 /     +0.079 /     +0.073 /
                                  +0.100       +0.087       +0.074
insertion, slow (ns)              2.464        2.556        2.578
skew, slow (ns)                   0.505        0.420        0.442
port registers from mean (ns)     0.252        0.236        0.250
clock-pin slew, typical (ps)      97.4         312.2        73.6
cell area (um2)                   939,322      882,564      882,706
================================= ============ ============ ============

Not checked or open: insertion and setup margins are thinner than release 1.2's, for the reasons in
the README's table. Internal clock tree pins at the end of the south row detours were not
held to the typical 150 ps, which sign-off applies to register clock pins.

rb8 is a clean clone of feffdf6 with an empty HOME, running ``make signoff`` in one go. Its
``7_route.odb`` came out byte for byte as rb5's, and its ``7_eco.odb``, ``8_final.odb``,
``8_final.v`` and both timing models as rb7's. Sign-off gave::

  PASS  clocks       16 of 16 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS pnce: 30 passed; not applicable: lock, frozen, levels, faults

Lock is not applicable in a clone without the locked limits beside it, and the release run
in the project's checkout compared it. The own checks passed (floorplan and scan, pin
order, X check, latency 22, clock at both corners and modes, fanout, and ``SCAN PASS: 9
chains, 5211 flops``), and make signoff exited 0.
