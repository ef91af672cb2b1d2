r07 to r09: closure of the frozen design
========================================

The RTL stays frozen at 1582bd9 throughout. Each run below is ``make signoff`` in a fresh
clone with ``build/`` linked to an empty folder under /var/cache and an empty HOME, except
r08b, which repeats r08's back end from r08's global placement with the next fixes, and
the two stage reruns named as such. Figures are sign-off's unless a script is named.

r07: clean checkout of 5bab549
------------------------------

The back end of r06 with the trunk's diodes in the tree stage only and no routing-stage
diodes on clock nets (6cbaf31). The routed database met timing (+0.173 ns setup slow,
+0.026 ns hold fast in the flow's extraction), so the ECO stage passed it on unchanged.

- routing, LVS, parasitics and antenna pass: with no ECO reroute the trunk stays whole.
- drc: the 8 TopVia1 width markers (TV1.a) at 1685 and 1761 um, 1130 um remain.
- electrical: 8 SRAM input pins over 0.595 ns at the slow corner (worst channel_banks[0]
  A_BIST_DIN[44] 0.699 ns, tone_banks[1] A_DIN[11] 0.628 ns), 3 A_DOUT pins over 64 fF
  (worst channel_banks[0] A_DOUT[32] 71.2 fF), and ``port_buffers``: 88 ports meet logic
  with no buffer between. The last item also failed in r06 (116 ports), where it stood
  unread under the electrical pending row; the r06 record did not list it.
- clocks: 6 clock pins over 150 ps at the typical corner, worst bist_released_before
  206 ps.
- setup +0.372 ns slow, hold +0.043 ns fast (func and shift), clock skew 0.370 ns,
  insertion 2.441 ns (scripts/check_clock.tcl, slow), power 79.6 mW, IR drop 0.120%.

Diagnosis, read on r06 and r07's databases:

- Trunk pieces (r06). The ECO's detailed_route starts from the routed wires in a session
  of its own, and its first pass reports 9,457 violations, which is a reroute of most of the
  design. Wide-rule nets loaded so came out in pieces. Destroying the wide-rule nets' wires
  too, so that they are routed whole from their guides, was tried by rerunning r06's ECO
  stage on its 7_route.odb: ``signoff run --only routing,antenna`` then passes routing
  (the open trunk rows gone), 94 wide-rule nets rerouted, setup +0.037 ns, hold +0.014 ns.
- TV1.a. The straps grid's last Metal5 VSS strap lay on the core's top rail and was cut at
  the core edge; its TopVia1 array (4 x 1.22 um) was centred 0.39 um below the rail stack's
  array at the same TopMetal1 crossing, and the two merged into cuts 0.81 um long. A scan of
  the grid's TopVia1 arrays for overlapping pairs with different centres finds two in
  r06's 3_pdn.odb and none with the straps three rows up.
- SRAM pins. The drivers were placement repair buffers (buf_2) 480 to 500 um from the pin,
  and A_DOUT[32]'s register sat 230 um from the macro. In r06 the worst ones were the ECO's
  own wire buffers: its repair_design, working to the flow's 0.75 ns cap on nets whose
  new parasitics were not extracted, left the buffer 460 um short of the pin.
- Clock-pin slew. A typical-corner timing session of our own (the kit's typical Liberty,
  8_final_typ.spef) reads the same six pins as sign-off, 179 to 207 ps, on buf_16 leaves
  whose output edges are 39 to 64 ps and whose nets carry 0.24 to 0.28 pF over up to
  460 um: the wire's resistance makes the slew. They are the reset synchronizers and the
  BIST release register on the south edge, below the south SRAM row, and one accumulator
  register.

r08: clean checkout of 49c1f24
------------------------------

Fixes: straps three rows up (f35f04c); registers over 250 um from their leaf buffer moved
to a sibling buffer on the leaf's input net (3db38c6); global-route repair with 10% slew
and 20% capacitance margins and hold to 0.13 ns; the ECO reroutes wide-rule nets whole,
repairs to sign-off's limits only and runs up to five antenna rounds (49c1f24).

- drc, routing, LVS, parasitics and antenna pass. The routed database met timing (+0.132 /
  +0.030 ns) but had 2 SRAM slew misses, so the ECO ran: 3 cells changed, 105 nets rerouted
  (102 of them wide-rule), and the trunk stayed whole.
- clocks pass at sign-off (clock-pin slew 135 ps typical), but the project's clock check
  fails: u_bist_reset_sync.meta, a port register, arrives 0.430 ns after the port
  registers' mean (limit 0.3), insertion 2.690 ns and skew 0.575 ns at the slow corner. The
  sibling buffer clock_reach_5 took 0.53 ns: its feed net carried 0.50 pF, the long wire
  now hung on the upper level.
- electrical: tone_banks[1] A_DIN[11] and A_DIN[12] at 0.889 ns, from the ECO's
  repair_design wire buffers again, and port_buffers on 51 ports.
- setup +0.167 ns, hold +0.075 ns, power 80.6 mW, IR drop 0.099%.

r08b: r08's global placement with the SRAM pin buffers
------------------------------------------------------

Stages from r08's 4_1_global_place.odb with bb747f2 (a buffer beside every SRAM signal
pin whose driver or load is over 100 um away, 547 of them) and 6534a1f (slew and load
repaired again after the hold repair at global route), run stage by stage with the make
targets' commands. The routed database had no timing, slew or load violation and the ECO
passed it on unchanged: setup +0.099 ns, hold +0.036 ns in the flow's extraction.
Sign-off's electrical check then fails only on port_buffers (51 ports), fixed in bf9a600
by buffer_ports at placement.

The ECO stage with SRAM pin buffers in place of repair_design (90ab64e) was rerun on r08's
routed database: 2 macro pins buffered, 1 hold buffer, 105 nets rerouted; routing,
antenna, parasitics and the slew and load items of electrical pass.

r09: the release candidate
--------------------------

``make signoff`` in a fresh clone of 3451dcd: the stages of r08b, plus a buffer at every
port (bf9a600), and clock nets that reach over 250 um given the trunk's double width and
spacing in place of r08's sibling buffers (3451dcd, 33 nets).

================== ================= ================= ===================================
stage              setup WNS slow ns hold WNS fast ns  note
================== ================= ================= ===================================
placement          +0.184            (ideal clocks)    547 SRAM pin buffers, 256 port buffers
clock tree         +0.046            +0.077            estimate
global route       +0.006            +0.127            after repair, estimate; 1,805 s
detailed route     +0.130            +0.031            flow extraction, 0 router violations
ECO                                                    passed on unchanged
================== ================= ================= ===================================

The global-route stage took 1,805 s against 434 s in the hedge run below, which differs
only in the tree stage: the wide-rule leaf nets slowed its incremental reroutes.

``signoff run signoff/pnce.toml -j 8`` in the make run: SIGNOFF FAIL, 27 checks passed;
failed: clocks; open: record (runs/signoff.csv not yet written). Setup +0.319 ns slow,
hold +0.060 ns fast (shift +0.090 ns), DRC 0, LVS, routing, antenna, parasitics and
electrical clean, power 80.1 mW, IR drop 0.099% (1.19 mV). The project's checks all pass:
floorplan and scan, pin order on 4_place.odb and 8_final.odb, X check, write-back latency
22, clock (insertion 2.411 ns slow and 1.113 ns fast, skew 0.358 and 0.216 ns, port
registers within 0.172 and 0.121 ns of their mean), fanout (16) and the scan shift.

What fails: the clock-pin slew at the typical corner, 298.67 ps against 150 on 19 pins.
Our typical-corner session reads, among others, 0.300 ns on four
u_regs.u_handshake.hold_rdata registers behind a reg_clk leaf with 0.25 pF of wire, 0.254
and 0.249 ns on the reset synchronizers (0.179 and 0.202 ns in r07), whose leaves took the
wide rule, and 0.17 to 0.22 ns on accumulator registers. The wide rule made the long leaves
slower, not faster; the rule is left in the flow, since r09 is the run that the views and
the record come from, and its removal is the first step of the next round.

``signoff run signoff/pnce.toml --record`` on r09's build, with views/ copied from it
(``make update-views``), the ``[[rebuilt]]`` entries and the clocks row on the pending
list: SIGNOFF OPEN, 28 checks passed (rebuilt among them), clocks open. It wrote
runs/signoff.csv. ``--release`` was not run, since it fails any open item.

Hedge run r09h
--------------

A clean clone of a branch with 3451dcd's tree stage put back to r07's (no long-leaf rule),
run beside r09. Its routed database missed hold (-0.063 ns fast), so the ECO ran; after
rerouting the trunk whole a trunk net broke the antenna ratio, repair_antennas stopped on
the held net (``ODB-0373 Attempt to connect iterm to dont_touch net clock_trunk_21_net``)
and left a diode overlapping a filler, and the stage failed its placement check (DPL-0033).
The run was stopped there. The ECO now releases the clock nets before its antenna rounds;
that change has not been run through a full ECO round.

Open after r09
--------------

- Clock-pin slew at the typical corner (above). Next: drop the wide rule on leaf nets, and
  bring the far registers nearer their leaf instead, for the reset synchronizers and the
  BIST registers on the south edge (a region by their tap), for the register port's
  hold_rdata leaf (its gate's copy placed by its registers); a buffer below the leaf at the
  far registers is the fallback, with the port registers' window checked at each corner.
- The global-route stage's repair_design after hold repair can open a hold miss (r09h:
  -0.053 ns slow, -0.064 ns fast after repair), which then falls to the ECO.
- The ECO's antenna rounds with the clock nets released (above) are not run yet.
- SRAM pins: 547 pin buffers are more than the violations needed (11 pins in r07); the
  100 um rule is coarse.
