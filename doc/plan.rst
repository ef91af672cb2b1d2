Cascais-PNCE specification
==========================

The block is the joint phase-noise and channel estimator of one polarization of a
microwave backhaul OFDM modem. It takes 256-tone symbols from the FFT, runs two
alternating least-squares iterations per symbol, and streams the equalized tones with
their 1/abs(H)^2 to the demapper. The modem carries two copies, one per polarization.

The level is ``pnce`` (top module ``pnce``), one flat hardened block in IHP SG13G2 with
six single-port SRAMs, closed at 137.5 MHz (7.272 ns) at the slow corner. The reference
model in ``model/pnce_model.py`` follows this document and defines every result bit-exactly.
The ports, registers and the outcome of every request that can meet another are in the
interface specification (Cascais-PNCE interface).

Algorithm
---------

We write P_k = H_k X_k for tone k, with H the channel estimate and X the decided or pilot
point. The received tone is modelled as

  Y_k = J0 P_k + J1 P\_(k-1) + Jm P\_(k+1)

so the phase-noise step solves the 3x3 Hermitian system G J = b, with
G = sum a_k^H a_k and b = sum a_k^H Y_k over all 256 tones, a_k = (P\_(k-1), P_k, P\_(k+1)),
and P(-1) = P(256) = 0. J0 is the common phase error with the gain change, J1 and Jm the
adjacent-tone ICI. The channel step cancels the ICI,

  Z_k = Y_k - J1 P\_(k-1) - Jm P\_(k+1),  Hhat_k = Z_k / (J0 X_k),

updates H_k += (Hhat_k - H_k) >>> f with the forgetting shift f (0 replaces, 7 is the
slowest), recomputes 1/abs(H_k)^2, and re-decides the data tones from
E_k = Z_k / (J0 H_k).

Each symbol runs six steps:

===== ============================================================== ==============
step  work                                                           channel banks
===== ============================================================== ==============
P1    equalize with the previous symbol's c0, decide data tones,     reads A
      accumulate G and b
S1    solve for J1, J0, Jm and c0 = 1/J0
P2    channel update, new 1/abs(H)^2, equalize, decide data tones    reads A, writes B
P3    accumulate G and b with the new H and P2's decisions           reads B
S2    solve again
P4    channel update, equalized tones to the output buffer           reads B, writes A
===== ============================================================== ==============

Channel bank 0 is A and channel bank 1 is B, so P1 of every symbol reads the same bank.

Arithmetic
----------

Every quantity is two's complement fixed point with 16-bit operands and 40-bit
accumulators. The functions below are used throughout.

- sat(x) clamps to -32767..32767 (symmetric, so negation never overflows).
- rnd(x, s) rounds to nearest with ties away from zero for s >= 1, that is
  sign(x) ((abs(x) + 2^(s-1)) >> s). A shift of 0 is exact, and a negative shift is an
  exact left shift.
- nar(x, s) = sat(rnd(x, s)) is the only narrowing. It acts on each component of a
  complex value.
- cmul(a, b) is the full-width complex product (33 bits per component), rmul(r, a) the
  real-by-complex product, and conj(a) negates the imaginary part.

The intake maps -32768 to -32767 in each component, so every operand is within
plus or minus 32,767. A product component is then below 2^31, and 256 of them stay
below 2^39, so the accumulators need no saturation.

========================= ====== ====================================
quantity                  format where
========================= ====== ====================================
Y (tone)                  Q1.15  tone bank, I in [31:16], Q in [15:0]
X (point)                 Q1.15  decoded from the decision bank
H (channel)               Q2.14  channel bank [47:32] I, [31:16] Q
invpow = 1/abs(H)^2       Q6.9   channel bank [15:0]
P, J1, J0, Jm, Z, U1, U   Q2.14
Hhat                      Q2.14
c0 = 1/J0                 Q4.12
1/H                       Q4.12
1/X, W                    Q7.9
E (equalized)             Q1.15  output [47:32] I, [31:16] Q
c0pow = abs(c0)^2         Q7.9
output 1/abs(J0 H)^2      Q6.9   output [15:0]
G accumulators            40 bit scale 2^-28
b accumulators            40 bit scale 2^-29
========================= ====== ====================================

Constellation and slicer
~~~~~~~~~~~~~~~~~~~~~~~~

The QAM order is set by b, the bits per axis (1 to 6, so 4 to 4096 points). Points are
peak-normalized odd multiples: level j (0 to 2^b - 1) has the value
X = (2j + 1) 2^(15-b) - 2^15. The slicer takes j = (E + 32768) >> (16 - b) on each axis,
which needs no clamp because E is already saturated. A 12-bit index holds the I level in
[11:6] and the Q level in [5:0], using the low b bits of each field.

Pilot indices are always points of the 4096-point grid (b = 6), whatever the QAM order,
so a pilot table stays valid across a change of order. abs(X)^2 is exact, from a table of
the squares of odd numbers shifted by the order.

Reciprocal
~~~~~~~~~~

``pnce_recip`` takes a 32-bit unsigned m and a constant C, in six pipeline stages:

1. n = leading zeros of m, mn = m << n.
2. m15 = min(rnd(mn, 17), 32767), the mantissa in Q1.15, and the seed
   x0 = SEED[(m15 >> 8) & 63] with SEED[i] = floor((2^23 + 129 + 2i) / (2 (129 + 2i))), in Q2.14.
3. t = m15 x0.
4. e = nar(2^30 - t, 15), that is 2 - m x0.
5. x1 = nar(x0 e, 14).
6. r = nar(x1, C - n).

For m read with in_frac fraction bits, 1/m = x1 2^(n + in_frac - 46), so a fixed result
with out_frac bits takes C = 46 - in_frac - out_frac. m = 0 gives x1 = 32767 and n = 32,
which saturates every fixed result. The uses are:

=========================== ================= ======= ==========================================
use                         m                 in_frac result
=========================== ================= ======= ==========================================
invpow                      abs(Hn)^2         28      r with C = 9
1/X                         abs(X)^2          30      nar(rmul(x1, conj(X)), 22 - n)
pivot 1/D                   D                 0       x1 and n
c0                          abs(J0)^2         28      nar(rmul(x1, conj(J0)), 20 - n)
=========================== ================= ======= ==========================================

Passes
~~~~~~

In P1, with H_k and invpow_k from bank A and c0prev from the previous symbol's S2
(4096, that is 1, after a core reset):

- invH = nar(rmul(invpow_k, conj(H_k)), 11), U1 = nar(cmul(Y_k, c0prev), 13),
  E1 = nar(cmul(U1, invH), 11)
- X_k is the pilot point on a pilot tone, else decode(slice(E1)), and a data tone's new
  index is written to the decision bank
- P_k = nar(cmul(H_k, X_k), 15), accumulated with Y_k

In P2 (S1's coefficients, H old from A, X from P1's decisions) and P4 (S2's coefficients,
H old from B):

- P_j = nar(cmul(H_j, X_j), 15) for j = k - 1 and k + 1
- Z_k = nar(2^13 Y_k - cmul(J1, P\_(k-1)) - cmul(Jm, P\_(k+1)), 14), one rounding
- invX = nar(rmul(x1, conj(X_k)), 22 - n) from recip(abs(X_k)^2), and W_k = nar(cmul(c0, invX), 12)
- Hhat = nar(cmul(Z_k, W_k), 9), then Hn = sat(H_k + rnd(Hhat - H_k, f)) per component
- invpow_n = recip(abs(Hn)^2).r, and {Hn, invpow_n} is written to the new bank
- U = nar(cmul(Z_k, c0), 12), invH = nar(rmul(invpow_n, conj(Hn)), 11), E = nar(cmul(U, invH), 11)
- P2 writes slice(E) for data tones. P4 writes {E, nar(invpow_n c0pow, 9)} to the output
  buffer.

J0 absorbs a flat gain change, so H alone would not follow a fade. The output copy of
1/abs(H)^2 is therefore scaled by abs(c0)^2 = 1/abs(J0)^2, which is the noise enhancement
the demapper sees. The channel bank keeps invpow_n unscaled.

In P3, H_k comes from bank B and X_k from P2's decisions, and P_k is accumulated as in P1.

Accumulation
~~~~~~~~~~~~

The sums are exact. G23 equals G12 when the edge tones are zero, so it is not kept apart,
and 13 real accumulators remain:

- G11, G22, G33 = sums of abs(P_k)^2 over k = 0..254, 0..255 and 1..255
- G12 = sum of conj(P\_(k-1)) P_k, G13 = sum of conj(P\_(k-1)) P\_(k+1)
- b1, b2, b3 = sums of conj(P\_(k-1)) Y_k, conj(P_k) Y_k and conj(P\_(k+1)) Y_k

Solve
~~~~~

``pnce_solver`` normalizes G and b by a common shift s = max(0, bitlength(M) - 14), where M
is the largest absolute value of a real or imaginary part among the G entries and half the
b entries, so Gn = nar(G, s) and bn = nar(b, s + 1) share one scale. It then runs LDL^H on lane 0 and the reciprocal:

1. D1 = Gn11. L21 = nar(rmul(x, conj(Gn12)), 32 - n) and L31 likewise from Gn13, with (x, n) = recip(D1).
2. D2 = sat(Gn22 - nar(Re(cmul(L21, Gn12)), 14)).
3. N32 = sat(conj(Gn12) - nar(cmul(L31, Gn12), 14)), L32 = nar(rmul(x2, N32), 32 - n2).
4. D3 = sat(sat(Gn33 - nar(Re(cmul(L31, Gn13)), 14)) - nar(Re(cmul(L32, conj(N32))), 14)).
5. Forward: y1 = bn1, y2 = sat(bn2 - nar(cmul(L21, y1), 14)),
   y3 = sat(sat(bn3 - nar(cmul(L31, y1), 14)) - nar(cmul(L32, y2), 14)).
6. Scale: z_i = nar(rmul(x_i, y_i), 32 - n_i).
7. Back: Jm = z3, J0 = sat(z2 - nar(cmul(conj(L32), Jm), 14)),
   J1 = sat(sat(z1 - nar(cmul(conj(L21), J0), 14)) - nar(cmul(conj(L31), Jm), 14)).
8. c0 = nar(rmul(x0, conj(J0)), 20 - n0) from recip(abs(J0)^2), and c0pow = nar(abs(c0)^2, 15).

A pivot below 16 (of a full scale of 2^14), or abs(J0)^2 below 2^22 (abs(J0) below 1/8),
means that the symbol gives no usable solution. The solve then returns J = (0, 1, 0) and
c0 = 1 (J0 = 16384, c0 = 4096, c0pow = 512), and sets the sticky status bit solve_fallback.

c0 is Q4.12 and c0pow Q7.9 because abs(c0) reaches 8 and c0pow 64 at this threshold. Every
J0 above it gives c0 and c0pow below saturation, so c0 covers a flat gain change of up to
18 dB since the channel was last acquired with train = 1. H does not follow a flat change,
because J0 takes it up (Passes), so that bound holds for the whole change since the
acquisition. W = c0/X stays Q7.9 and saturates on the innermost points of 256-, 1024- and
4096-QAM once abs(c0) passes 5.7, 2.8 and 1.4, which limits the change at those orders to
15, 9 and 3 dB.

A sudden flat step is a tighter limit. P1 equalizes with the previous symbol's c0 and
decides the data tones before S1, so a step that moves the outer points by more than half
a level spacing gives wrong decisions, S1 fits J0 to them, and only the pilots pull it
back. For a drop that is about 3.5, 1.3, 0.6, 0.3 and 0.14 dB at 16-, 64-, 256-, 1024- and
4096-QAM. In the reference model at 30 dB SNR, with a pilot on every 8th tone, a 6 dB drop
at 16-QAM leaves 338 of the 1,344 data decisions of the next four symbols wrong, and a
3 dB drop at 256-QAM 1,185 of 1,344. With a pilot on every 4th tone, a 2 dB drop at
4096-QAM leaves 1,128 of 1,152 wrong. The modem's gain control must therefore keep flat
steps within half a level spacing at the outer points, or the host acquires the channel
again.

While the training setting is applied, both solves return the fallback's words for
J = (0, 1, 0) and c0 = 1 without solving. With f = 0 and every tone a pilot, the channel
pass then gives H = Y/X directly, which is how the host acquires a channel from the reset
value H = 1. An unconstrained
solve cannot do this when the true channel rotates across the symbol (an FFT window one
sample off gives H_k = exp(-j 2 pi k / 256)), because J0 is then the mean of H_k and is
close to zero.

Schedule and throughput
-----------------------

A lane has four 16x16 multipliers. In a cycle it forms one complex product, or two
real-by-complex products. The work per tone, in lane slots (a half being one
real-by-complex product), is 9 in P1, 8.5 in P2, 6.5 in P3 and 9 in P4 (8.5 plus the output
scale). The sequencer gives each tone ceil(slots/LANES) cycles.

The size is set by LANES, planned at 3 and accepted from 2 to 4. The first synthesis at
three lanes gave about 56,000 logic cells, and a lane alone is about 7,800 to 14,500
depending on the ABC script, so we build two lanes, the allowed value nearest the first
estimate of 31,000 cells (run record "r01: first synthesis and the choice of LANES").
That estimate counted the reciprocal and the solver well under what they take once
pipelined for the slow corner (design review S4). Mapped for the slow corner with the
flow's ABC script, a lane with its four 16x16 multipliers takes about 14,500 cells, and
the block synthesizes to 45,859 logic cells without ABC's buffers and ties (run r14). The planned
size is therefore about 46,000 logic cells. Buffers, clock tree, diodes and taps bring the
placed design to 69,479 cells (run r14). At LANES = 2 a tone takes 5 cycles in P1,
P2 and P4 and 4 in P3, or 4,864 cycles for the four passes. With both solves (122 cycles
each) and the pass turnarounds a symbol takes 5,253 cycles in the testbench's workload run,
against the limit of 10,500/LANES + 300 = 5,550.

The slot table gives each lane one operation in each phase of the tone slot. The table is
registered a cycle ahead of the operand select.

====== ==== =========== ========= ================ ========== ===========
pass   lane phase 0     phase 1   phase 2          phase 3    phase 4
====== ==== =========== ========= ================ ========== ===========
P1     0    G13         b1        1/H, abs(P)^2    b2         G12
P1     1    b3          E1 = U1/H U1 = Y c0        (free)     P = H X
P3     0    P = H X     G12       1/H, abs(P)^2    b2
P3     1    G13         b1        b3               (free)
P2, P4 0    Jm P\_(k+1) U = Z c0  P\_(k+1)         Hhat = Z W J1 P\_(k-1)
P2, P4 1    W = c0/X    1/X, 1/H  abs(Hn)^2, scale E = U/H    (free)
====== ==== =========== ========= ================ ========== ===========

Every bank is read in phase 0. The channel write of tone k falls in phase 2 four slots
later, exactly 22 cycles after its tone read. The P1 decision write falls two slots after
the read, the P2 decision write six slots after, and the P4 output write six slots after,
so the decision bank sees at most two accesses in a slot.

P1 of a symbol starts once its tone bank holds the whole symbol, so a bank that the intake
is filling is never read. In steady state the next bank fills during the current symbol,
so this costs no throughput. The output stage drains the buffer behind P4 and through the
next symbol's P1 to P3. When the buffer has no room, P4 holds, and the intake and the
output stage never stall.

Memories
--------

================= =============================== ============================================
instance          macro                           holds
================= =============================== ============================================
tone bank 0, 1    RM_IHPSG13_1P_256x32_c2_bm_bist Y, written by the intake, read by the passes
channel bank 0, 1 RM_IHPSG13_1P_256x48_c2_bm_bist H and invpow
decision bank     RM_IHPSG13_1P_256x16_c2_bm_bist [12] pilot flag, [11:0] point index
output buffer     RM_IHPSG13_1P_256x48_c2_bm_bist E and the output 1/abs(J0 H)^2
================= =============================== ============================================

The SRAM clock-to-DOUT time is 5.26 to 5.55 ns at the slow corner, so DOUT goes straight
into a capture register in the wrapper. A read in cycle t is in the capture register from
cycle t + 2. No bank is accessed more than once a cycle, and the decision bank at most twice
in a tone's slot. Decisions are read ahead, decoded once and carried in a register delay
line. The channel bank is read one slot ahead of the tone bank, so H\_(k+1) arrives with Y_k.
Every SRAM enable is low in reset and while scan_en is high.

Write-back latency
------------------

From the tone-bank read of Y_k to the write of H_k into the new channel bank takes at most
22 cycles, because the sequencer's schedule depends on it. The constant is
``pnce_pkg::WRITEBACK_LATENCY``, and an assertion in the sequencer holds every channel write
to it.

====================================================== ====== =====
stage                                                  cycles total
====================================================== ====== =====
address, DOUT capture (Y_k, H\_(k+1))                  2      2
transport to the lane, operand select                  1      3
P\_(k+1) = H\_(k+1) X\_(k+1), two stages and narrowing 3      6
Jm P\_(k+1), two stages                                2      8
Z_k, three-input subtract, one rounding                1      9
Hhat_k = Z_k W_k, two stages and narrowing             3      12
forgetting update                                      1      13
abs(H)^2, two stages                                   2      15
reciprocal                                             6      21
write register                                         1      22
====================================================== ====== =====

Clocks, resets and modes
------------------------

========== ========== ============ ======
clock      port       func         shift
========== ========== ============ ======
core_clk   core_clk   7.272 ns     40 ns
reg_clk    reg_clk    20 ns, async 40 ns
========== ========== ============ ======

The modes are ``func`` and ``shift``. In shift, test_mode and scan_en are 1 by case
analysis, both clocks carry the 25 MHz shift clock, and each domain has its own chains
(eight on core_clk, one on reg_clk). test_mode takes the resets straight from the ports,
past the synchronizers. Every flip-flop is a scan flip-flop. The clock gates are
sg13g2_slgcp_1 behind ``pnce_clock_gate``, with the test enable on scan_en: one for each lane
and for the accumulators, the solver, the reciprocal, the intake, the output stage and the
register file, and the finer groups of the power plan (Power, Clock gating).

The MAC array holds further gates, for registers that load in few of its cycles. There
is one each for the tone lines, the point line, the P line, each of the five
channel-pass phases, equalized and the solver's wide result, and one for each accumulator
word, which opens when acc_enable is high and the word is cleared or added to. The
accumulator gate keeps only the lane sums and the add flags. Other registers that load
rarely sit behind gates of their own, driven from core_clk by the register's existing load
condition: the coefficient copies with c0pow, the pilot entry word, the register file's
words, the handshake's request and read words, and the two BIST
stages behind the port stage. A gate whose registers have an asynchronous reset also
opens while that reset is asserted, so that a simulation that starts in reset still
resets them. Every gate takes its clock from the port, never a gated clock, because the
clock tree copies and balances only gates on the port clock.

core_rst_n and reg_rst_n are asserted asynchronously and released through
``pnce_reset_sync``. Each reset clears only its own domain and its own half of the register
handshake. The minimum length of each reset is 4 cycles of its own clock, which covers the
two-flop release and the handshake levels.

- A core reset does not clear the SRAMs. Two cycles after the release, once the BIST
  selects have dropped, the sequencer runs a 256-cycle initialization pass (H = 1 and invpow = 1 in both channel banks, every decision entry 0), and
  s_tone_tready stays low until it ends. The settings and the pilot table are back at their
  reset values. The end of the pass sets a restart flag in the core, which stays set until
  the register side has recorded it in STATUS.core_restarted and returned a taken level
  through a synchronizer. A pass that ends during a register reset is therefore reported
  once that reset is released.
- A register reset clears the register side alone. The core keeps its settings.
- The register side learns of a core reset from a reset synchronizer of core_rst_n in
  reg_clk, whose output falls at once, and of the end of the initialization pass from
  core_ready through a two-flop synchronizer. One flop samples the two together
  (``ready_q``), and the port sequence decides on that flop alone, so a reset close to a
  reg_clk edge starts or cuts a request in every register alike. A request first sampled
  after core_rst_n fell therefore waits, as does one raised in the initialization pass.
- A register request already passed to the core when a core reset arrives is ended by the
  register side with reg_ack and STATUS.request_cut. The core samples the request level on
  core_clk before the register file's gate, which runs through the initialization pass, so
  a level that the register side has dropped is never taken after the pass, and the request
  is carried out before the reset or not at all.

Floorplan
---------

The outline is a rectangle of about 1.6:1, long side east-west. Its size follows from 54%
starting utilization, counted as the standard-cell area entering the floorplan plus the
macro area over the core area. The six macros are 118.78 um high and total 2,860 um of
length, or 0.340 mm2. The first estimate of 31,000 cells of about 19 um2 (0.59 mm2) gave
a core of about 1,660 x 1,040 um. The floorplan script computes the size from the
synthesized netlist instead, which gave the core of 1,777.92 x 1,118.88 um that the outline
fixes.

::

   north  +-------------+-------------+-----------------+----+
          | tone bank 0 | tone bank 1 |  output buffer  |    |
          +-------------+-------------+-----------------+    |
   west   intake      MAC lanes, solver, reciprocal     slicer, output
   tones  ->          sequencer, broadcast copies       stage  -> results
          +----------------+--------+----------------+       |
          | channel bank 0 |decision| channel bank 1 |       |
          +----------------+--------+----------------+       |
   south  clock root, resets, register port, BIST and scan pins

- The north row is R0 with its pins facing south: tone banks 0 and 1 at the west, then the
  output buffer. The south row is MX with its pins facing north: channel bank 0, the
  decision bank and channel bank 1. Each row is 1,430 um of macros plus two gaps of at least
  20 um, and starts near the core's west edge. No macro is rotated by 90 degrees.
- The south row stands about 70 um above the core's south edge. This channel holds the
  boundary registers of the register, scan and BIST pins, the register port, the reset
  synchronizers and, at its west end, the clock root.
- The band between the rows is about 700 um high and holds the lanes, the solver, the
  reciprocal and the sequencer, between the tone banks, the channel banks and the output
  buffer. The column east of the rows (about 180 um) holds the slicer and the output stage.
- Tones enter on the west edge, results leave on the east, and the register port, scan and
  BIST pins sit on the south edge, with core_clk and core_rst_n at its west corner. Signals
  route on Metal1 to Metal5.
- Spare cell groups stand in the band, the south channel, the east column and the west
  margin, and a strip beside the register file is kept free for a later ECO (Power, Spare
  cells).

Clock tree and broadcast registers
----------------------------------

The clock enters at the south-west corner. A placed trunk runs from the root at the west
end of the south channel, north past the south row's west end to the middle of the band,
and branches east and west along the band on Metal4 and Metal5 with double width and
spacing. Leaf clusters hold at most 8 sinks (the Liberty fanout limit), and the tree's leaf
and inner buffers are buf_8 (Power, Clock tree sizing). The budget is
1.2 ns to the trunk taps and 1.2 ns from there through gates and leaves, within the 2.7 ns
insertion limit at the slow corner. Skew is held to 0.6 ns over every register and SRAM
clock pin of core_clk, and the boundary registers form a skew group within 0.3 ns of their
mean arrival.

The coefficient set in use (J1, Jm, c0), the pass select and the P4 hold are broadcast
registers. Each is kept in ``pnce_pkg::COPIES`` copies, kept apart through synthesis and
placed by their loads, so that no copy drives more than 32 leaf pins counted through
buffers. A script checks this on the routed design.

Power
-----

Release 1.2 draws 81.0 mW at the typical corner on the workload (run r15, the activity of
the bench run ``test=workload,seed=1``). Revision B brings that to 70.0 mW or less at the
same function, frequency, outline and limits. The run record "Power and area of release
1.2" splits r15's figure by class, unit and clock level. It is the evidence for each
change below, and we make no change that it does not support.

=================================== ======== =============================================
class (r15)                         mW       of which
=================================== ======== =============================================
clock network                       30.0     leaf buffers 13.2, other tree buffers 4.9,
                                             clock net switching 10.4
registers                           26.2     18.7 at the clock pin alone
combinational                       21.2
SRAMs                               3.7
=================================== ======== =============================================

About 60% of the power follows the clock. The plan therefore stops the clock where
registers hold, and drives the remaining clock with cells sized for their loads.

=================================== ============ ================================================
change                              saving (mW)  evidence (r15)
=================================== ============ ================================================
finer clock gating                  10 to 14     2,620 flops hold through a multiplexer, most
                                                 on an enable below 20% duty
leaf and inner tree buffers buf_8   7.5 and      leaves swapped to buf_8 in place: 7.5 mW,
                                    inner levels typical clock-pin slew 125 ps, skew 0.460 ns;
                                    unmeasured   inner levels not measured
tie cells shared                    area         4,852 ties, each driving one pin
SRAM pin buffers where needed       area         at most 53 of 538 needed on bypass
operand isolation                   not made     the lanes are enabled 92 to 97% of cycles
=================================== ============ ================================================

The two savings overlap, because the gating estimate counts each flop's share of a buf_16
leaf that sizing then shrinks (about 2.7 mW), and the new gate copies and their feeds cost
about 1 mW. Taken together the plan gives about 66 mW on the Liberty clock tables and 61 mW
on sign-off's energy per clock cycle, against the 70 mW goal.

Clock gating
~~~~~~~~~~~~

Registers with one enable are grouped behind a ``pnce_clock_gate`` (sg13g2_slgcp_1 with
the test enable on scan_en) and load on every gated edge, so their hold multiplexers go
away. The rules are these.

- The enable is a signal that the design already has: a stage valid, a phase decode, the
  pass select or a write strobe. No state is added for a gate.
- Every new gate is clocked from core_clk directly. The clock tree copies and balances
  core_clk gates, and it does not handle a gate behind another gate or a gate on reg_clk,
  so the reg_clk registers (the port's boundary registers among them) stay ungated. Where
  a group sat behind a unit gate, its new gate takes the AND of both enables. The unit
  gate stays for its other registers (the accumulators' input and add stages keep
  ``u_acc_gate``).
- A group whose registers have an asynchronous reset ORs ``in_reset`` into its enable, as
  the solver and reciprocal gates do, so that a reset held from power-up still gives them
  an edge.
- A gate's enable covers every capture of its registers, so each gated register holds the
  value that release 1.2's register holds, in every cycle. This is shown by a proof of the
  unit's release 1.2 version against the gated one, with the gate modelled as an enable,
  where the unit is small enough (output stage, register file, BIST port stage), and
  otherwise by a shadow copy of release 1.2's register beside the gated one in the bench
  that runs the unit, compared every cycle. The release bench passes on every change.
- A group below about 16 flops, or with an enable above about 50% duty, keeps its
  multiplexer, since its gate and tree branch cost more than they save.

================================================= ======= ====== ==============================
registers                                         flops   duty   enable
================================================= ======= ====== ==============================
array lines y, h, d and pilot                     291     0.19   active in phase 2
p_line                                            96      0.19   p_write
x_line                                            45      0.19   active in phase 3
channel pass stages (u_line, inv_x, inv_h,        about   0.10   channel pass, one gate per
hn_line, pre, channel_din, out_power, step,       570            phase
weight, x1, z_value)
equalized                                         32      0.15   channel pass in phase 2, or
                                                                 P1 in phase 0
sol_wide_re                                       32      0.05   solve pass
accumulator words g11 to b3                       520     0.12   acc_enable and the word's
                                                                 clear or add
broadcast coefficients j1, jm, c0 and c0pow       208     0.001  solving and solve_done
BIST port stage, waiting and access stages        126     0      en of any of the three stages
register file core words                          about   0.003  each word's own load term
                                                  150            (write, symbol_done,
                                                                 frame_error, s2_done), with
                                                                 !initializing
================================================= ======= ====== ==============================

The BIST port stage's first register (``bist_sampled``) keeps sampling every cycle, because
an access can start in the very cycle in which bist_en rises. The output skid register
keeps its multiplexer. Its load depends on m_out_tready, so a gate there samples a port
input on a gate's clock, which arrived 0.689 ns before the mean of the boundary registers
in rb2, against the 0.3 ns that they are held to. The solver's words stay on the
solver gate, which is already off 95% of the time.

Duties are r15's on the workload. The r15 record estimates 15.3 mW for every group below
50% duty, on sign-off's energy per clock cycle, and 10.8 mW on the Liberty clock tables.
The hold cells removed are about 3,800 cells and 36,000 um2 at most.

Clock tree sizing
~~~~~~~~~~~~~~~~~

The tree builder chose buf_16 for 870 leaves that drive 6.2 clock pins over 118 um of wire
on average, and for 258 inner buffers. Its buffer list becomes buf_8 alone, so leaves and
inner levels are buf_8. A full leaf cluster loads its buffer with about 48 fF at the slow
corner, and buf_8 was 0.06 to 0.08 ns slower than buf_16 per stage on the 90 to 150 fF of
an inner level (run fl1), so every tree buffer whose net carries more than 60 fF goes back
to buf_16 after the tree is built (about 200 of 1,100 in fl2 and fl3). The strip feeds, which drive the detour wire around the south
macro row (0.12 pF on average in r15), are named buf_16 in the script rather than taken
from their leaf. Each tap's gate copies get one feed per group of at most eight, so that
the new gates do not add a split level below the feeds. The placement estimate does not see
the detour round the south macro row, so the tree is arranged to cross the row once at
most on any path:

- A clock gate copy whose registers' centre lies below the top of the south row is placed
  just above the row, so that its feed, the gate and its driver stay in the band and the
  strip registers are reached through the strip buffers like those of any leaf.
- reg_clk registers above the south row hang on a buf_16 of their own beside the reg_clk
  port, with a tree of their own, so that the register port's boundary registers in the
  strip get a tree that stays in the strip.
- A gate's driver stays beside its gate, since the tree builder moves drivers towards their
  trees (67 of them, up to 183 um, in rd3).
- The routed ECO stage gives registers above the row on a leaf below it a buffer of their
  own at their centre (rb5: five reg_clk registers read 312 ps at the typical corner that
  way), and turns the buf_8 tree buffers on the clock path of a boundary register that
  arrives more than 0.25 ns after the boundary mean into buf_16, against the 0.3 ns window
  (rd3: BIST registers in the strip 0.344 ns late, rd4: 0.290 ns).
Swapping the leaves to buf_8 on r15's routed database saved 7.5 mW,
cut slow insertion from 2.464 to 2.416 ns and skew from 0.505 to 0.460 ns, and raised the
worst typical clock-pin slew from 97 to 125 ps (limit 150). buf_4 would save 4 mW more, but
its typical slew of 193 ps breaks the limit. The trunk, the taps and the strip feeds keep
buf_16 because they drive the long wide wires, and they are 1.4 mW together. The balance
step (one buf_4 per 0.14 ns) is kept. Insertion, skew and the port-register window must
stay within their limits and no thinner than release 1.2's margins (2.464 ns, 0.505 ns,
0.252 ns at the slow corner).

Tie cells and SRAM pin buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop has a reset pin in this kit, so each flop without a reset ties RESET_B high.
Synthesis gives one tie per pin (4,861), and r15 still had 4,852, of which 4,389 on
RESET_B and 448 on SRAM bit masks. After global placement the ties are shared: loads are
grouped by place into groups of at most 8 (the Liberty fanout limit) within 50 um, and
each group keeps one tie at its centre. r15's placement gives about 730 ties, 30,000 um2
less.

The placement stage put a buffer beside every SRAM signal pin whose driver or farthest load
stood over 100 um away (538 in r15). Bypassing all of them at once on r15's placement left
at most 53 pins over the slow corner's pin limits (0.595 ns transition on every pin, 64 fF
on A_DOUT) or failing setup. An output keeps its buffer where its farthest load is more
than 147 um away, at which the estimated wire alone takes half of the 64 fF limit. Inputs
have no capacitance limit, and their drivers range from unit strength to buf_8, so one
distance would keep nearly every buffer or pass weak drivers. An input keeps its buffer
where its transition without it would pass 0.3 ns, half of the 0.595 ns limit, and any
pin keeps it where its slack is under the placement margin. In fl3 this kept 332 of 580.

Spare cells
~~~~~~~~~~~

Spare cells let a later change be made in metal alone. Groups of spare gates (NAND2, NOR2,
inverter, MUX2, XOR2, buffer) and spare scan flops make up 1 to 2% of the cell area. They
are spread by the data flow, so that every unit has a group within about 150 um: in the
band between the macro rows, in the south channel beside the register file and the port,
in the east column with the slicer and the output stage, and in the west margin beside the
intake. A floorplan step finds these regions from the macro and core boxes, places the
groups on row sites and fixes them, so that the starting utilization counts them and later
steps leave them alone. Their inputs are tied low within the group, the flops' RESET_B
high, and their outputs are open. Names begin with ``spare_`` and carry the region.

The spare flops have their clock, data, scan data and scan enable pins tied low and stay
out of the scan chains, since a clocked spare would load a leaf and burn about 6 uW of clock
power for no function. The ECO that uses one connects it to its nearest leaf and chain.
Exactly the flops named ``spare_*`` whose clock pin is on a tie-low are left out of the
stitching, of the project's floorplan and scan check and of the scan shift count. The
placement stage's constraint check leaves out their clock pins alone and still fails on
any other unclocked pin, and sign-off's early run accepts them. The integration notes list
the groups for the next ECO.

ECO 1 found no free site near the register file for its 48 scan flops. A strip of about
60 um beside the register file's placed centre is therefore kept free of logic through
placement and left to fill, which an ECO removes.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline stays fixed (core 1,777.92 x 1,118.88 um, 1.989 mm2). The floorplan counts the
synthesized netlist with one tie per pin, as in release 1.2, since ties can only be shared
once their loads are placed.

=================================================== ============ ===========
step                                                area um2     utilization
=================================================== ============ ===========
release 1.2 RTL, folded (rb0 floorplan)             735,585      54.05%
hold cells removed by the gated groups (r15)        about        -1.41
                                                    -28,100
new gates                                           +1,000       +0.05
spare cells at 1 to 2% of the cell area             +7,400 to    +0.37 to
                                                    +14,700      +0.74
revision B                                                       53.1 to 53.4%
=================================================== ============ ===========

The target is 54% within 0.5, so even with the spare share at 2% the figure falls about
0.1 to 0.4 points short, unless gating removes less than about 26,300 um2. The outline
stays, a miss is listed with its figure, and no cell is added to reach a size. As built,
gating removed less than the estimate (639,669 um2 without buffers at synthesis, 20,277 less
than release 1.2), and the floorplan started at 53.72% with the spares at 1.46% in run rb1.
The RTL frozen at 08c66a6 starts at 53.65% with the spares and 52.97% without them
(floorplan report of run rb8, release 2.0), inside the band.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east-west over the core and over every
SRAM, where they cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins, and VDDARRAY!
joins VDD. TopMetal1 straps run north-south and are the block's supply pins VDD and VSS.
TopMetal2 is left to the chip. Static drop is held to 3% on each rail at the workload's
power, fed where the chip's TopMetal2 straps will cross the TopMetal1 pins, on an assumed
150 um pitch that the integration notes state.

Capture status bits
-------------------

STATUS.cpe_fresh and STATUS.cpe_missed (interface specification, Status and Common phase
error) are two flops in the register file's status block, on the register file's gated
clock (``u_regs_gate``), with the core reset and scan of the other STATUS bits:

.. code-block:: text

   cpe_fresh  <= capture | (cpe_fresh & ~cpe_read)
   cpe_missed <= (capture & cpe_fresh & ~cpe_read) | (cpe_missed & ~(status_write & wdata[6]))

capture is s2_done and cpe_read the register file's CPE_RE read decode. The gate stops
during the initialization pass, so neither needs an !initializing term.
