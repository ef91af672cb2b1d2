Integration notes
=================

These notes are for the chip team that places two copies of ``pnce`` (one per
polarization) between the FFT and the demapper. The ports and registers are in the
interface specification (Cascais-PNCE interface).

Release 1.2 added two read-only registers, CPE_RE at 0x09 and CPE_IM at 0x0A, which return
the common phase error J0 of the last symbol whose second solve has completed. The host
reads CPE_RE first and then CPE_IM, and the pair comes from one symbol (Cascais-PNCE
interface, Common phase error). Release 2.0 (revision B) has them in its RTL, with the
same ports, pins and abstract as releases 1.1 and 1.2. It draws 60.9 mW instead of 81.0 mW
and carries spare cells for metal-only ECOs. Release 2.1 (ECO 2) added STATUS.cpe_fresh and
STATUS.cpe_missed, which tell the host whether it has read the latest capture and whether
a capture was lost (Cascais-PNCE interface, Common phase error), to release 2.0's layout in
metal only. Release 2.2 has both bits in its RTL and mends the register port against its
resets: a request cut by a core reset is never carried out after the initialization pass,
a request first sampled after core_rst_n fell waits for the pass, and a pass that ends
while reg_rst_n is low still sets STATUS.core_restarted. It is a new layout on all layers,
with the same ports, pins and abstract. Chip integration takes release 2.2.

Views
-----

``make signoff`` rebuilds every view from the committed files into ``build/pnce/``, from
the final routed database. Release 1.2 (commit 4b1e872, run r15) had its views built by
ECO 1's stage into ``build/eco1/`` and committed in ``views/eco1/`` of that commit.
``views/`` now holds release 2.2's abstract and timing models from run rd4
(``make update-views``). The abstract equals releases 1.1 to 2.1's, since no pin or
obstruction moved. GDS, netlist and SPEF stay build outputs:

==================================== ==========================================================
file                                 view
==================================== ==========================================================
final.gds                            layout, top cell ``pnce``
pnce.lef                             abstract (pins, obstructions, supply pins)
8_final.v                            netlist without physical-only cells
8_final_func.sdc, 8_final_shift.sdc  constraints of each mode, as timed
pnce_slow.lib, pnce_fast.lib         timing models, each written in a session of its own corner
8_final_slow.spef, 8_final_fast.spef parasitics
==================================== ==========================================================

The pin order of every edge is committed in ``doc/pin_order.txt`` (written by
``make pin-order``, checked against the placed database by ``make check-pin-order`` in CI
and against the final routed database by ``make check-pin-order-final`` in
``make signoff``). The tones enter on the west edge
in bit order from the south, the results leave on the east edge, and the register port,
scan, BIST, clock and reset pins sit on the south edge with core_clk and core_rst_n at its
west end.

Clocks and budgets
------------------

core_clk is shared with the FFT and the demapper. The block's insertion delay is held to
at most 2.7 ns at the slow corner, so that the chip can balance the three blocks, and the
port registers form a skew group within 0.3 ns of their mean arrival. In run rd4
(release 2.2) the port registers' mean arrival of core_clk, as sign-off reports it, is
2.005 ns at the slow corner, 1.283 ns at typical and 0.875 ns at the fast corner
(reg_clk 0.992, 0.589 and 0.368 ns), and the latest register arrives at 2.430 ns slow and
1.093 ns fast (scripts/check_clock.tcl). In run rb7 (release 2.0) the mean was 2.155,
1.375 and 0.936 ns (reg_clk 0.498, 0.315 and 0.212 ns). reg_clk arrives later than in
release 2.0 because its registers above the south macro row now have a tree of their own
and the port's tree stays below the row. The project's clock check gives 2.024 and 0.889
ns for the core_clk mean in rd4. The chip's tree should reach the FFT and the
demapper that much later than this block's clock pin. The port budgets count from that mean arrival:

================ ========= ============================
interface        clock     budget outside the block
================ ========= ============================
tones            core_clk  inputs 2.6 ns
results          core_clk  outputs 3.3 ns, m_out_tready 2.6 ns
BIST             core_clk  inputs 2.6 ns, outputs 3.3 ns
register port    reg_clk   10 ns each way
scan             shift     10 ns each way at 25 MHz
================ ========= ============================

reg_clk is asynchronous to core_clk. Every crossing inside the block goes through a
two-flop synchronizer or is held stable by the handshake, so the chip needs no relation
between the two clocks. In the shift mode both clocks carry the 25 MHz shift clock, with
test_mode and scan_en at 1. The nine chains are eight on core_clk (scan_in[7:0] to
scan_out[7:0]) and one on reg_clk (scan_in[8] to scan_out[8]). test_mode routes both
resets from the ports straight to the flops, so the tester must hold core_rst_n and
reg_rst_n high through every shift. The shift constraints time the block that way.

Resets
------

Both resets are asserted asynchronously and must stay low for at least 4 cycles of their
own clock. Two cycles after core_rst_n is released the block runs a 256-cycle
initialization pass before s_tone_tready rises. The host must then write the pilot table
and the settings again, and STATUS.core_restarted tells it so, also when the host's own
register reset outlasted the pass. A register request that the host raises during a core
reset waits for the end of the pass, so a host that clears core_restarted reads STATUS
first, or its waiting write clears the restart that it waited for. BIST runs only while
core_rst_n is low, and an access needs core_rst_n low on the cycles on either side of it.

Scan and BIST
-------------

The nine chains are stitched by location after placement. In release 2.2 (run rd4) the
eight core_clk chains hold 643, 646, 640, 640, 640, 640, 640 and 639 flops, and the reg_clk
chain holds 92, 5,220 flops in all. The 98 spare flops stay outside the chains. In release
1.2 the core_clk chains held 633 to 635 flops, except chain 1 with 683, which took the 48
registers of ECO 1. In shift mode
scan_en and test_mode are high, every clock gate is open, the SRAM enables are held low and
both resets bypass their synchronizers, so the tester holds core_rst_n and reg_rst_n high
through the shift. scan_in and scan_out are timed at 10 ns each way in the 40 ns shift
period.

BIST reaches one macro at a time while core_rst_n is low (select, address, data, enables
on the south edge). A read issued at cycle t returns on bist_rdata at t + 6. An access
needs core_rst_n low at its own edge, the three edges before it and the edge after it;
the interface specification gives the full rule.

Spare cells
-----------

From revision B the block carries 49 groups of spare cells, so that a later change can
be made in metal alone. The floorplan stage creates them and places them on row sites
with the status FIRM, so placement, the clock tree and repair leave them where they are.
Every input of a spare is tied low by a tie-low cell of its own group (sg13g2_tielo, at
most 8 pins each), the flops' RESET_B is tied high by the group's sg13g2_tiehi, and every
output is open. The spares, their ties and the tie nets are marked dont_touch, so that
repair_tie_fanout and later repairs neither merge nor replace them. An ECO takes a spare
by clearing that mark, moving the pins that it needs off the tie nets and routing them.

Each group holds the same 18 cells, 279.4 um2, in five rows of 21.6 um:

=========== ================================ ===============
kind        cell                             per group
=========== ================================ ===============
flop        sg13g2_sdfrbp_1                  2
nand        sg13g2_nand2_1, sg13g2_nand2_2   2, 1
nor         sg13g2_nor2_1, sg13g2_nor2_2     2, 1
inv         sg13g2_inv_1, sg13g2_inv_2       1, 1
mux         sg13g2_mux2_1                    1
xor         sg13g2_xor2_1                    1
buf         sg13g2_buf_2                     1
tielo       sg13g2_tielo                     4
tiehi       sg13g2_tiehi                     1
=========== ================================ ===============

A cell is named ``spare_<region>_<group>_<kind>_<n>`` (for example
``spare_band_12_mux_0``), its tie nets ``spare_<region>_<group>_low_<n>`` and
``spare_<region>_<group>_high_0``. The groups follow the data flow, and every placed cell
lies within 150 um of a group's centre. The positions are the lower-left corners of the
groups in die coordinates (um), as the floorplan stage places them:

====== ====== ============================================== =================================
region groups position                                       units nearby
====== ====== ============================================== =================================
band   32     x 99.36, 299.52, 500.16, 700.32, 900.48,       lanes, solver, reciprocal,
              1101.12, 1301.28, 1501.44 by y 302.40, 498.96, sequencer
              695.52, 892.08 (band_0 at the south-west,
              numbered northwards, then eastwards)
south  8      y 34.02, x 79.68, 298.56, 498.24, 697.92,      register file, resets, register
              897.60, 1097.76, 1297.44, 1497.12              port, clock root, BIST and scan
                                                             boundary registers
east   6      x 1689.60, y 94.50, 283.50, 468.72, 653.94,    slicer, output stage
              842.94, 1028.16
west   3      x 11.04, y 215.46, 597.24, 975.24              intake, beside the tone pins
====== ====== ============================================== =================================

The spares take 13,692 um2 in 882 cells, 1.46% of release 1.2's final cell area
(939,322 um2). With revision B's clock gating, which took the hold multiplexers off the
gated registers, the starting utilization in the fixed core is 53.54% with the spares and
52.86% without them in release 2.2 (floorplan report of run rd1), and was 53.65% and 52.97%
in release 2.0 (run rb8). All 49 groups are unused in release 2.2.

The spare flops are outside the scan chains, with CLK, D, SCD and SCE tied low, so they
load neither the clock tree nor the chains and draw no clock power. The scan stitching,
the floorplan check, the scan shift simulation and the placement stage's constraint check
pass over them only while the flop is named ``spare_*`` and its CLK is on a tie-low. A
spare flop that an ECO takes into use must therefore get a leaf of its region's clock,
SCE from scan_en, and a place in its region's chain, and the checks then count it as a
chain member.

A hard placement blockage of 8 rows by 60 um (1,814 um2, room for 24 sg13g2_sdfrbp_1)
keeps sites free in the south channel beside the register file, centred under the
register port pins, from (103.68, 26.46) to (163.68, 56.70). It is kept through
placement, the clock tree and the repair at global routing, and removed just before the
fill cells go in, so that only fill occupies those sites in the final layout. No spare
lies in it. An ECO that needs new flops near the register file removes the fill there.

Blockages
---------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and
leaves TopMetal2 free. The chip must not route over the block on Metal1 to TopMetal1. The
abstract carries these layers as obstructions over the whole core.

Power
-----

The supply pins are the TopMetal1 straps, VDD and VSS, running north to south. TopMetal2
is left to the chip. We assumed that the chip's TopMetal2 straps cross them on a 150 um
pitch, starting half a pitch above the core's south edge, and feed the block there in the
static drop analysis. The block's power and drop figures are at the typical corner with
the testbench's workload: in run rd4 (release 2.2), 59.7 mW on test=workload
(5,253 cycles per symbol) and a static drop of 0.124% (1.48 mV) on the worse rail, against
60.9 mW and 0.142% in run rb7 (release 2.0). Of the 3% that each rail
may lose from the chip's supply pins to the cells, the block's own grid takes that 0.13%; the
chip's grid above TopMetal1 has the rest, and its drop adds to the block's.
