p1: power and area of release 1.2 (r15)
=======================================

Release 1.2 draws 81.0 mW at the typical corner (1.20 V, 25 C) under the workload activity,
as sign-off recorded for r15. ``scripts/power_breakdown.tcl`` repeats sign-off's power run on
r15's routed ECO database. It reads the same cell and macro Liberty, ``final.odb``, the
typical SPEF, the port loads and the per-pin activity, and splits the result by class, unit,
clock-tree level and area. Its total is 81.009 mW, equal to sign-off's to the last digit.
The script fails when an input is missing or when its total or any of sign-off's four
classes differs from ``report.json``. Every power figure below is r15, typical corner,
workload activity. The timing figures come from the slow and fast sessions that the
script starts, with sign-off's functional mode constraints and the extracted parasitics of
each corner.

Power by class
--------------

Clock cells are found by walking each clock from its port to the register and SRAM clock
pins. The switching power of every clock net (wire and clock pins) is given on its own
line, so the cell lines are internal power only.

========================================== ======= ========
class                                      cells   mW
========================================== ======= ========
trunk (buf_16)                             10      0.202
taps (buf_16)                              8       0.158
clock gates (sg13g2_slgcp_1)               35      0.117
gate feeds (buf_8)                         8       0.084
gate drivers (buf_8)                       35      0.219
leaf buffers                               908     13.153
other clock buffers                        374     4.876
dummy loads of the tree builder            371     0.602
reg_clk tree                               26      0.131
clock nets, switching                              10.438
clock network                              1,775   29.980
registers                                  5,211   26.168
SRAM macros                                6       3.670
combinational                              50,504  21.191
ties                                       4,852   0.000
========================================== ======= ========

Of the 10.44 mW on clock nets, 4.54 mW is wire (30.2 pF) and the rest is the clock pins
(39.3 pF). The registers' internal power is 24.26 mW. With every register pin but CLK set
to zero toggles, 18.67 mW remains, so about 77% of register power is the clock pin. Leakage
is 0.013 mW in all.

Sign-off's classes map as follows. ``clock_power_mw`` (29.98 mW) is every cell with an
output that carries a clock in the functional mode. That is our clock network exactly: the
trunk, gates, feeds, drivers, all tree buffers, the tree builder's dummy loads and the
reg_clk tree, each with the switching power of its output net. It does not hold the
registers' clock-pin internal power, which sits in ``sequential_power_mw`` (26.17 mW, the
5,211 flops). ``macro_power_mw`` is the six SRAMs, and ``combinational_power_mw`` is all
the rest, ties included. The clock-related total is therefore about 29.98 + 18.67 =
48.6 mW, or 60% of the block.

Power by unit
-------------

Registers and SRAM wrappers are assigned by their RTL name (``u_array.lanes[i]`` to a lane,
``u_sequencer.*_copy_q`` to the broadcast copies). u_array registers clocked by the
accumulator gate count as accumulators, and the other u_array registers are the array's
shared stages (operand and delay lines). A logic cell goes to the unit of the nearest
register, macro or gate enable that its output reaches, counted in cells. Cells that reach
only scan, reset and test pins form "scan and reset". Nothing stays unattributed. The clock
network is one unit, so each register's clock-pin power stays with its unit.

========================== ======= ========= ======== ========
unit                       cells   registers logic    total mW
========================== ======= ========= ======== ========
intake                     283     0.476     0.013    0.489
MAC lane 0                 10,886  4.863     6.643    11.506
MAC lane 1                 10,631  5.435     6.346    11.781
MAC array, shared stages   6,956   5.323     3.582    8.905
accumulators               7,893   2.064     2.308    4.372
solver                     6,207   0.251     0.507    0.757
reciprocal                 4,506   1.372     0.986    2.359
slicer                     705     0.229     0.062    0.291
output                     608     0.678     0.023    0.701
sequencer                  365     0.424     0.030    0.454
broadcast copies           840     1.009     0.004    1.013
register file              1,229   1.125     0.002    1.126
SRAMs and wrappers         2,188   1.275     0.250    5.195
top level and BIST         1,073   1.643     0.311    1.954
scan and reset             1,351   0         0.125    0.125
clock tree                 1,775                      29.980
ties                       4,852                      0.000
========================== ======= ========= ======== ========

The SRAM row includes the 3.67 mW of the macros. Fill and antenna diodes are not counted.

Clock tree
----------

The core_clk tree is 15 levels deep. Levels 1 to 5 are the root and trunk, level 6 holds
the branch buffers and gate feeds, levels 7 and 8 hold the taps, gates and balance chains,
and the leaves sit at levels 10 to 15. The leaf level carries most of the power:

=============================================== ===== ====== ========= ======= ========
group, master                                   cells loads  wire um   wire pF mW
=============================================== ===== ====== ========= ======= ========
leaf buffers, tree builder, buf_16              870   5,357  102,852   16.15   17.696
leaf buffers, SRAM clock, buf_16                6     12     1,240     0.18    0.163
leaf buffers, strip, buf_8                      31    111    1,743     0.28    0.278
inner tree builder levels, buf_16               258   1,007  51,712    8.72    7.899
strip feeds, buf_16                             17    17     11,910    2.10    0.600
fanout splits, buf_8                            20    160    3,960     0.57    0.682
balance chains, buf_4                           79    79     1,114     0.16    0.509
dummy loads, buf_16 / buf_8 / inverters         371   0      0         0       0.602
trunk and taps, buf_16                          18    33     5,030     0.63    0.567
gate feeds and drivers, buf_8                   43    70     6,827     0.86    0.578
=============================================== ===== ====== ========= ======= ========

A tree-builder leaf drives 6.2 register clock pins on average, over 118 um of wire
(0.019 pF). A buf_16 is far larger than that load needs. The leaf masters were swapped on
the database in memory, with the routed wires and their extraction kept. These are
estimates without rerouting or placement legalization.

======================== ====== ======== ======== ======== ====== ====== ======== ======
leaf variant             leaves power mW typ slew slow ins slow   slow   fast ins fast
                                         ns       ns       skew   slew   ns       skew
======================== ====== ======== ======== ======== ====== ====== ======== ======
as built (r15)           908    81.009   0.097    2.464    0.505  0.160  1.118    0.252
buf_16 leaves to buf_8   876    73.469   0.125    2.416    0.460  0.184  1.098    0.232
buf_16 leaves to buf_4   876    69.433   0.193    2.422    0.466  0.310  1.086    0.221
all leaves to buf_4      907    69.310   0.193    2.439    0.448  0.310  1.109    0.232
======================== ====== ======== ======== ======== ====== ====== ======== ======

Halving the leaves to buf_8 saves 7.5 mW and shortens insertion by 48 ps, because the
upper levels see a third of the input capacitance. Skew also improves. The worst clock-pin
slew at the typical corner rises to 125 ps, within sign-off's 150 ps. With buf_4 the saving
is 11.6 mW, but the typical slew of 193 ps breaks the 150 ps limit, so buf_4 could serve
only the light leaves. The same reasoning applies to the 258 inner buf_16 levels
(7.9 mW). Removing whole classes would gain at most their lines in the class table. The
dummy loads (0.60 mW) and balance chains (0.51 mW) are balancing devices, and removing
them moves the skew that they were placed for.

Tie cells
---------

r15's database has 4,852 tie cells for 5,211 registers, and each one drives exactly one
pin. Of these, 4,389 drive RESET_B of a register without reset. The kit has no scan flop
without a reset, so every such register is an sdfrbpq with RESET_B tied high. Another 448
drive the SRAMs' bit-mask inputs (A_BM, A_BIST_BM), 6 drive A_DLY and 12 drive D or A_DIN
pins. The ties come from synthesis. ``hilomap`` without ``-singleton`` makes one cell per
tied bit (4,861 in ``3_pdn.odb``). ``repair_tie_fanout -separation 10`` at global
placement then keeps one tie per load pin and places it beside that pin (4,852 in
``4_1_global_place.odb``). Nine fewer loads remain by then.

Sharing one tie among up to eight pins (the kit's max_fanout), grouped around the first pin
within a Manhattan reach:

======================= ====== ========= ==========
sharing                 ties   area um2  leakage nW
======================= ====== ========= ==========
now, one per pin        4,852  35,214    282
fanout 8 within 20 um   1,812  13,151    105
fanout 8 within 50 um   731    5,305     42
======================= ====== ========= ==========

The gain is area (22,000 to 30,000 um2, 2.5 to 3.3% of the standard-cell area), not power.

SRAM pin buffers
----------------

627 buffers have an SRAM signal pin on their input or output net. Of these, 538 are the
``sram_pin_buffer`` cells of the placement stage's own step (flow/place.tcl: a buffer
beside every SRAM signal pin whose driver or farthest load is over 100 um away). There are
548 such cells in ``4_place.odb`` and none in ``4_1_global_place.odb``. The other 89 were
placed by repair_design (``place*`` and ``wire*``). Together they use 0.050 mW and
6,454 um2.

The bypass was estimated on placement parasitics at each corner. Every buffer at an SRAM
pin was removed at once, and slack, slew and load were then read at the pin:

================ ===== ================ ================ ====== ====== ======= =====
family           pins  buffered, worst  bypassed, worst  over   over   setup   any
                       slack / slew ns  slack / slew ns  slew   load   fails
================ ===== ================ ================ ====== ====== ======= =====
sram_pin_buffer  538   +0.504 / 0.111   -0.684 / 4.98    50     3      10      53
place            66    +0.527 / 0.438   -0.613 / 4.95    47     17     8       64
wire             23    +0.680 / 0.253   +0.756 / 0.88    1      21     0       22
================ ===== ================ ================ ====== ====== ======= =====

The last four columns count bypassed pins over the slow-corner limits of 0.595 ns and
64 fF, or with failing setup. At most 53 of the 538 pin buffers are
needed at the slow corner, and 23 at the fast corner. That is about a tenth of the 548
that the 100 um rule placed. Because all buffers were removed together, chains of repair
buffers and pin buffers collapse into one net, so the count is an upper bound.

Area
----

From the masters in r15's database, with fill and antenna diodes left out:

==================== ====== ========= ======
class                cells  um2       share
==================== ====== ========= ======
sequential           5,211  331,667   36.9%
combinational        49,892 463,383   51.6%
clock                1,775  61,791    6.9%
ties                 4,852  35,214    3.9%
SRAM pin buffers     612    6,318     0.7%
standard cells              898,373
==================== ====== ========= ======

The SRAMs take 339,654 um2, antenna diodes 40,949 um2 (7,523) and fill 611,676 um2.

Power and area: not checked
---------------------------

- The leaf-size and bypass figures are estimates on the routed or placed database. They
  were not legalized, rerouted, extracted again or signed off.
- The typical slew in the leaf table is read in the power session, without clocks. Its
  as-built value (97 ps) matches sign-off's 97.4 ps.
- Activity comes from a zero-delay simulation, so glitch power is not included, as sign-off
  notes.

Clock gates and hold multiplexers
---------------------------------

Release 1.2 (r15) has 5,211 scan flops (``sg13g2_sdfrbpq_1`` and ``_2``) and 35 clock-gate
cells, which are the eight ``pnce_clock_gate`` instances and their clones. Sign-off put the
block at 81.0 mW at the typical corner with the workload activity, and the gated domains
account for 30.1 mW of that. Half of the flops (2,620) still hold their value through a
multiplexer in front of D, and most of those run on ``core_clk`` with no gate at all. We
traced every flop on r15's routed netlist to find which register groups a gate driven by an
existing RTL signal could take over, and what that would save.

Every figure below is from r15 at the typical corner (1.20 V, 25 C) with the workload
activity that sign-off used. Nothing was rebuilt or simulated again.

Gates and holds: method
-----------------------

``scripts/enable_groups.py`` reads the final netlist of the ECO database through Yosys
(``read_liberty -lib``, ``write_json``), the activity annotated by sign-off, its
per-instance power and the typical Liberty. On a build of main, ``make power-record`` runs
it after ``make signoff``. On r15's ECO build it was run as::

    scripts/enable_groups.py --netlist build/eco1/8_final.v \
      --liberty .../sg13g2_stdcell_typ_1p20V_25C.lib --macro-liberty ... (three SRAMs) \
      --activity build/signoff/pnce_eco1/activity/activity.tcl \
      --power build/signoff/pnce_eco1/power/instances.tsv --period 7.272 --out r15

- Clock gates. Each flop's CLK is followed back through the tree's buffers and inverters
  to a gate or a port. The enable's duty is the static probability of the gate's GATE pin,
  and the clock duty is the GCLK toggle rate over twice the core clock frequency.
- Hold cones. For each flop the logic between D and its own Q (at most four levels, at
  most 14 leaves, through buffers) is evaluated as a truth table. A flop holds where D
  equals Q for both values of Q, and the enable is the complement of that condition over
  the other leaves. This finds the ``sg13g2_mux2_1`` form as well as the a21oi, o21ai and
  a22oi forms that ABC made.
- Grouping. A leaf that feeds only one flop is data, not an enable, and is removed. Where
  a bit's data can equal its Q (an added zero in an accumulator), that bit shows a
  narrower enable than its word, so every bit of a word takes the busiest enable found
  among its bits. 674 bits were moved this way, which makes the duties conservative.
- Duty of the enable. The static probability of the enable net. Where the enable has two
  terms (reset or clear beside a load), the terms are taken as independent.
- Saving. We use sign-off's own energy per clock cycle, taken from instances.tsv, as
  the flop clock cost. A flop whose D, Q and SCD never toggle shows 0.0433 pJ per
  cycle (median of 470 such flops). The clock-pin tables of ``sg13g2_sdfrbpq_1`` give
  0.0206 pJ (rise plus fall at 0.1 ns), about half of that. We did not look into why
  sign-off charges twice the table, and we quote a Liberty-based figure beside each
  estimate. For a group of N flops::

      saving = N E f (d_clock - d_new) + leaf (d_clock - d_new) / d_clock
               + P_hold - gates P_gate

  E is the energy per cycle and f is 137.5 MHz. d_clock is the flops' present clock duty.
  d_new = min(enable duty, d_clock), which is the lower bound of the saving when the group
  already sits behind a gate. ``leaf`` is each flop's share of the power of the cell that
  drives its clock pin (that cell's total power over its sink count). P_hold is the
  sign-off power of the hold cells that gating removes. One ``sg13g2_slgcp_1`` is
  counted per 32 flops at 3.35 uW each, which is the mean internal power of the 35
  gates in place. The tree above the leaf cells is not counted.

Existing clock gates
--------------------

r15, typical corner, workload activity. Power is the flops' internal power plus the
gated tree (buffers and inverters behind the gate, internal and switching) plus the gate
cells.

.. list-table::
   :header-rows: 1

   * - gate
     - cells
     - enable duty
     - enable toggles (1/s)
     - flops
     - tree cells
     - flops (mW)
     - tree (mW)
     - total (mW)
   * - ``lane_gates[0]`` (``lane_enable[0]``)
     - 8
     - 0.966
     - 5.06e4
     - 539
     - 134
     - 4.243
     - 3.668
     - 7.971
   * - ``lane_gates[1]`` (``lane_enable[1]``)
     - 5
     - 0.921
     - 1.52e5
     - 592
     - 170
     - 4.636
     - 4.354
     - 9.026
   * - ``u_acc_gate`` (``acc_enable``)
     - 5
     - 0.432
     - 1.01e5
     - 661
     - 172
     - 1.916
     - 2.191
     - 4.129
   * - ``u_recip_gate`` (``recip_enable``)
     - 4
     - 0.535
     - 1.03e5
     - 344
     - 100
     - 1.276
     - 1.506
     - 2.802
   * - ``u_solver_gate`` (``solver_enable``)
     - 8
     - 0.046
     - 1.03e5
     - 804
     - 159
     - 0.242
     - 0.215
     - 0.475
   * - ``u_intake_gate`` (``!initializing``)
     - 1
     - 0.996
     - 4.2e3
     - 93
     - 26
     - 0.473
     - 0.754
     - 1.237
   * - ``u_output_gate`` (``!initializing``)
     - 3
     - 0.996
     - 4.2e3
     - 123
     - 50
     - 0.675
     - 1.325
     - 2.022
   * - ``u_regs_gate`` (``!initializing``)
     - 1
     - 0.996
     - 4.2e3
     - 172
     - 45
     - 0.982
     - 1.488
     - 2.478

The gates hold 3,328 flops and 30.1 mW. The lanes run 92% to 97% of the time, so
their gates save little. The solver's gate is the one that stops its clock most of the
time. The three ``!initializing`` gates are on for 99.6% of the workload, so the
intake, output stage and register file are clocked in practice every cycle. The
register names behind each gate are listed in ``clock_gates.tsv``.

Hold-multiplexer groups
-----------------------

The script finds a hold on 2,620 flops in 89 groups. Yosys names 2,598 of them as enable
flops (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``). The other 22 are counters and state bits
whose D equals Q when their increment is zero. Two flops could not be resolved within the
cone limits (``u_intake.s_tone_tready``, ``u_regs.settle_count[0]``). Eighty groups with
2,491 flops have an enable duty below 0.5.

Gating candidates, ranked by the estimated saving (r15, typical corner, workload
activity). The RTL signals are the existing conditions of the registers' ``always_ff``
blocks.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - enable duty
     - clock now
     - RTL enable (module)
     - saving (mW)
     - Liberty basis (mW)
   * - ``y_line``, ``h_line``, ``d_line``, ``pilot_line``
     - 291
     - 0.194
     - core_clk
     - ``active && phase == 3'd2`` (``pnce_mac_array``)
     - 2.29
     - 1.58
   * - ``j1_copy_q``, ``jm_copy_q``, ``c0_copy_q``
     - 192
     - 0.0007
     - core_clk
     - ``solving && solve_done`` (``pnce_sequencer``)
     - 1.83
     - 1.24
   * - accumulators ``g11`` to ``b3`` (8 words)
     - 520
     - 0.123
     - u_acc_gate, 0.432
     - ``acc_clear || add_g11`` and so on (``pnce_mac_array``)
     - 1.65
     - 1.20
   * - ``u_line``, ``inv_x``, ``inv_h``
     - 160
     - 0.098
     - core_clk
     - ``channel_pass && phase == 3'd0`` (``pnce_mac_array``)
     - 1.49
     - 1.05
   * - ``hn_line``, ``pre_re``, ``pre_im``
     - 132
     - 0.098
     - core_clk
     - ``channel_pass && phase == 3'd2`` (``pnce_mac_array``)
     - 1.16
     - 0.80
   * - ``channel_din``, ``out_power``, ``step_re``, ``step_im``
     - 114
     - 0.098
     - core_clk
     - ``channel_pass && phase == 3'd1`` (``pnce_mac_array``)
     - 1.02
     - 0.70
   * - ``p_line``
     - 96
     - 0.194
     - core_clk
     - ``p_write`` (``pnce_mac_array``)
     - 0.75
     - 0.52
   * - ``skid_data``, ``skid_last``
     - 49
     - 0.0001
     - u_output_gate
     - ``load ? skid_valid : arrive`` (``pnce_output``)
     - 0.57
     - 0.42
   * - ``weight``, ``x1_mant``, ``x1_shift``
     - 54
     - 0.098
     - core_clk
     - ``channel_pass && phase == 3'd4`` (``pnce_mac_array``)
     - 0.47
     - 0.32
   * - ``cpe_re``, ``cpe_im``
     - 32
     - 0.0002
     - u_regs_gate
     - ``s2_done`` (``pnce_regs``)
     - 0.36
     - 0.26
   * - ``x_line``
     - 45
     - 0.194
     - core_clk
     - ``active && phase == 3'd3`` (``pnce_mac_array``)
     - 0.35
     - 0.24
   * - ``equalized`` (``output_din``)
     - 32
     - 0.146
     - core_clk
     - ``channel_pass && phase == 3'd2 || pass == PASS_P1 && phase == 3'd0`` (``pnce_mac_array``)
     - 0.31
     - 0.22
   * - ``sol_wide_re``
     - 32
     - 0.045
     - core_clk
     - ``solve_pass`` (``pnce_mac_array``)
     - 0.30
     - 0.20
   * - ``z_value``
     - 32
     - 0.098
     - core_clk
     - ``channel_pass && phase == 3'd3`` (``pnce_mac_array``)
     - 0.28
     - 0.19
   * - register file and handshake (15 words)
     - 170
     - 0.003 or less
     - u_regs_gate, reg_clk
     - write decodes of ``pnce_regs`` and ``pnce_handshake``
     - 1.44
     - 1.04
   * - solver registers (25 words)
     - 449
     - 0.0015 or less
     - u_solver_gate, 0.046
     - step selects of ``pnce_solver``
     - 0.11
     - 0.13
   * - others (16 words of the sequencer, intake and output stage)
     - 91
     - 0.0001 to 0.25
     - mixed
     - not traced to the RTL
     - 0.93
     - 0.69

The 80 groups add up to 15.3 mW (10.8 mW on the Liberty basis). The first eleven rows
hold 1,685 flops and 11.9 mW. Note the following points:

- The enables of the tone delay lines and the channel-pass registers are already
  decoded in ``pnce_mac_array``, so each can drive a ``pnce_clock_gate`` without new
  logic. ``weight`` and ``x1_mant`` share one condition, so they can share one gate.
- The copies of J1, Jm and c0 are broadcast registers. Gating them does not change
  their copies or loads, but the gate clones must follow the copies' placement.
- The accumulators sit behind ``u_acc_gate``. The estimate takes the new gate's duty
  as the smaller of the two duties, so it is a lower bound. ``acc_clear`` stays in D as
  the synchronous clear.
- The solver's registers are already stopped 95% of the time, so their hold cells are
  the only thing that gating them would save.

Free-running flops
------------------

2,589 flops have no hold in front of D. By clock: 1,131 on the lane gates, 550 on
``core_clk`` with no gate, 344 on the reciprocal gate, 288 on the solver gate, 141 on the
accumulator gate, 105 on the three ``!initializing`` gates and 30 on ``reg_clk``. Most
of them are lane and reciprocal pipeline registers that load every active cycle
(``product_sum``, ``sum``, ``narrow``, ``operand_a`` at 5e7 to 6e7 toggles per second).
Two groups on ``core_clk`` rarely change but are clocked every cycle (r15, typical
corner, workload activity):

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - Q toggles (1/s)
     - flops' internal (mW)
     - saving bound (mW)
   * - ``bist_sampled``, ``bist_waiting``, ``bist_access``
     - 189
     - 0
     - 1.13
     - 1.80
   * - SRAM capture registers (``dout`` of six wrappers)
     - 224
     - 2.6e6 to 6.5e6 per bit
     - 1.16
     - 0.81

The saving bound assumes a gate that is on only in cycles where some bit of the word
changes, with the sum of the bits' change rates as that share. The BIST stages could be
gated by their own ``en`` field (``bist_sampled.en`` and the stages behind it), so that
the last stage still clears. ``bist_sampled`` is a boundary register in the port skew
group, and a gate in its clock path has to be placed with that group in mind. The
capture registers would need the registered read strobe of each macro, which does not
exist as a net today. The duty of that strobe was therefore not measured, and the
bound above is all that we have.

Hold cells removed
------------------

Gating the 80 candidate groups removes the cells in which the enable reaches D. These
are 3,840 cells with 36,302 um2 (r15 netlist). For all 89 groups the figures are
3,966 cells and 37,467 um2. Their types are o21ai_1 1,455, a21oi_1 996, nor2_1 557,
nand2_1 398, mux2_1 269, a22oi_1 153, and 140 others. A cell is counted only where it
feeds nothing outside its own flops. An accumulator keeps the AND of its synchronous
clear, which is counted here because the clear shares the cone. So this is an upper
bound, by about one cell per accumulator bit. At one ``sg13g2_mux2_1`` (18.14 um2) per
flop, the 2,491 candidate flops come to 45,200 um2.

Gates and holds: not checked
----------------------------

- The duty of a two-term enable assumes independent terms. The joint probability was
  not measured, and the workload was not simulated again.
- The clock tree above the leaf cells, the new gates' enable wiring and the timing of
  the enables to the gates (a gate needs its enable before the clock's rising edge,
  a half period earlier than a flop's D) were not estimated.
- The release 1.1 netlist and the synthesized netlist of release 1.2 were not analysed.
  The figures come from the ECO database's final netlist alone.
- The candidates' RTL signals were read from the RTL by register name. The script does
  not prove that the enable net in the netlist is that signal.
