e1 and r15: ECO 1 on release 1.1's database
============================================

ECO 1 adds CPE_RE and CPE_IM (ECO 1: common phase error readback) as a functional ECO on
release 1.1's routed database. The trials e1a to e1g ran the ECO stage on r14's build
(``/var/cache/pnce-r14/build``). r15 is a clean clone: ``make signoff`` at e8085ca rebuilt
release 1.1 and signed it off, and the ECO was then built there by ``make eco1`` at the
release 1.2 commit and signed off (see the run table).

Release 1.1 rebuilt
-------------------

r15's ``make signoff`` rebuilt release 1.1 from the clean clone. Its ``8_final.odb``, both
timing models and the abstract are byte for byte r14's (the GDS differs in its time
stamp), and sign-off gave ``SIGNOFF PASS pnce: 30 passed; not applicable: lock, frozen,
levels, faults``. The project's own checks on it passed as in r14 (floorplan and scan,
pin order, X check, latency 22, clock 2.452 / 0.500 / 0.233 ns slow, fanout, scan shift
through nine chains). The ECO sign-off run of that ``make signoff`` was stopped by hand,
because its patch was the one that e1e showed wrong.

The patch
---------

``eco/cones.py`` on the resynthesized copy (logic cells and flops from
``build/eco1/reports/synth_summary.txt``):

::

    64 changed registers (48 new), 238 logic cells in their cones
    name swap of equal registers: u_array.lanes[0].u_lane.operand_shift_low[6]$_SDFF_PN0_ takes the name u_array.lanes[0].u_lane.operand_shift_low[5]$_SDFF_PN0_
    name swap of equal registers: u_array.pre_im[33]$_DFFE_PP_ takes the name u_array.pre_im[34]$_DFFE_PP_
    ...
    name swap of equal registers: u_recip.stage_tag[3]$_SDFF_PP0_ takes the name u_recip.stage_tag[2]$_SDFF_PP0_

Ten registers of release 1.1 take the name that the new netlist keeps for their set of
equal registers. The old read multiplexer of ``u_regs.core_rdata`` came out as 66 cells
(59 logic cells and 7 placement buffers).

Trials
------

- e1a. The release's extraction was read over the placement estimates before repair, and
  the new nets then had no parasitics, so repair saw nothing to do. The detailed placer
  moved new flops up to 520 um to find room. Routed, the capture mux into
  ``u_regs.cpe_im_read[12]`` drove 0.44 pF at 6.5 ns: WNS -4.341 ns.
- e1b. The register file's strip has no free run of sites for a 16.8 um scan flop, so new
  cells go to the nearest free run by an own search, and repair runs on placement
  estimates alone. Routed: WNS -0.484 ns and four slew misses, where a capture mux near its
  inputs drove a long wire to its flop. A flop placed below the south macro row drove
  0.42 pF around the macros. The routed repair stage stopped with DRT-0206 on six trunk
  nets, and the clock check read the tree 0.28 ns early: the router had torn up the
  wide-rule trunk nets that it loaded from the database.
- e1c. Every wide-rule net was made again, which gave them new guides and longer routes:
  insertion 3.264 ns, skew 0.730 ns, port-register window 0.307 ns, hold -0.167 ns.
- e1d. New cells stay in the band between the macro rows, a cone's last cell is pulled to
  its flop, repair holds new nets to 0.75 ns edges, and the wide-rule nets lose only their
  wires and are routed again from the release's guides. Timing and clock passed, but the
  sign-off run failed equivalence: 3,029 registers differed from the resynthesized netlist.
  The patch had decoded S2 inside the sequencer, which moved synthesis's choice of which
  broadcast copy stands for the pass register. Every clock gate enable then read another
  copy than in release 1.1 (design review B1).
- e1e. S2 decoded at the top level from the last pass copy, the sequencer untouched.
  Synthesis now swapped ten names of equal registers, which the patch renames. The
  equivalence check passed on the shift-repaired database in 24 s. The last pass copy's
  net already had 8 loads, and the fallback for full nets let all 48 new scan enables join
  one scan_en tree net (56 loads, 4.2 ns slew).
- e1f. Only a tap buffer may take over a load of a full net (two did, on two pass-copy
  nets). This is the ECO stage as committed, and r15 ran it.

r15
---

The ECO stage in r15 (``make eco1`` at 23b1870) took 37 minutes, 14 of them in routing:

::

    Created 48 registers and 238 cone cells; 16 registers get a new cone.
    Sources: 47 tap buffers, 67 sources joined directly.
    Sources: 6 tap buffers, 0 sources joined directly.
    tap eco1_tap_46 on _000327_ takes over _128739_/B1
    tap eco1_tap_47 on _000329_ takes over _127847_/C
    scan: 48 registers between u_recip.step_high\[16\]$_DFF_P_ and u_recip.seed_x0\[1\]$_DFF_P_
    swept 66 cells of the old cones
    Inserted 85 buffers in 48 nets. Resized 11 instances.
    wide-rule nets cleared: 106
    nets routed again: 599
    antenna check: 0 violations
    router violations 0
    routed, functional mode
      slow  setup WNS    0.315 TNS      0.000  hold WNS    0.294 TNS      0.000
      fast  setup WNS    2.978 TNS      0.000  hold WNS    0.083 TNS      0.000
      slew and capacitance violators: 0
    no timing, slew or capacitance violation, database passed on unchanged

The 48 flops sit in free runs of the band at 18 to 496 um from the leaf driver that each
hangs on (median 322 um), and every leaf stays within 8 loads. They join chain 1 between
``u_recip.step_high[16]`` and ``u_recip.seed_x0[1]``, which grows from 635 to 683 flops.
The shift-mode session found no hold to repair. All results of r15's ECO equal those of
trial e1f on r14's build, the committed views included.

Flow timing (finishing script, own extraction) and the project's own checks, release 1.1
against ECO 1:

======================================= ================= =================
figure                                  release 1.1 (r14) ECO 1 (r15)
======================================= ================= =================
func setup WNS, slow / fast             +0.306 / +2.981   +0.315 / +2.978
func hold WNS, slow / fast              +0.291 / +0.081   +0.294 / +0.083
shift setup WNS, slow / fast            +26.074 / +28.309 +26.078 / +28.306
shift hold WNS, slow / fast             +0.333 / +0.092   +0.333 / +0.100
core_clk insertion, slow / fast         2.452 / 1.114 ns  2.464 / 1.118 ns
core_clk skew, slow / fast              0.500 / 0.250 ns  0.505 / 0.252 ns
port registers from their mean, slow    0.233 ns          0.252 ns
port registers from their mean, fast    0.109 ns          0.113 ns
largest broadcast copy                  16 leaf pins      19 leaf pins
scan chains                             633 to 635, 89    633 to 683, 89
logic cells at synthesis                45,859            45,769
======================================= ================= =================

The ECO spends 5 ps of the skew margin (0.505 of 0.6 ns) and 19 ps of the port-register
window (0.252 of 0.3 ns, at ``u_recip.prod_high[14]``). The trunk was routed again from
its own guides, which moves the tree's arrivals by a few picoseconds, and the new loads
add a little to the register file's leaves.

Sign-off
--------

``signoff run signoff/pnce_eco1.toml --record`` in r15's clone (883754e) ran every check
and failed one goal:

::

    FAIL  goals        11 of 12 items passed, 0 s
            fail cells_removed: 76 (at most 70)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pnce_eco1 (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record

The bound of 70 was set from the 66 swept cells before the first routed run. The ten
renamed registers count as removed cells too, so the bound was raised to 80 (4b1e872), and
the figures that run recorded were committed. ``signoff run signoff/pnce_eco1.toml
--release`` in the project's own checkout on r15's build then gave ``SIGNOFF PASS pnce_eco1: 32 passed; not applicable: levels, faults`` (lock, rebuilt, goals
and record among the 32).

Sign-off's figures, release 1.1 (r14) against ECO 1 (r15):

======================================= ================= =================
figure                                  release 1.1       ECO 1
======================================= ================= =================
setup, func slow                        +0.306 ns         +0.315 ns
hold, func fast / shift fast            +0.081 / +0.092   +0.083 / +0.100
clock skew (sign-off)                   0.500 ns          0.505 ns
port skew (sign-off)                    0.240 ns          0.259 ns
clock-pin slew, typical                 99.2 ps           97.4 ps
power, typical, test=workload           80.5 mW           81.0 mW
static drop                             0.092% (1.11 mV)  0.092% (1.11 mV)
placed cells                            69,479            69,865
cell area                               933,295 um2       939,322 um2
wire length                             3.67 m            3.74 m
DRC, LVS                                0, clean          0, clean
coverage, lines / branches              99.65% / 99.13%   99.65% / 99.14%
mutants, all / control                  93.3% / 75.0%     93.3% / 75.0%
======================================= ================= =================

Frozen figures against release 1.1's database: cells_added 452, cells_removed 76 (66
swept and 10 renamed), cells_resized 0, cells_moved 0, nets_rerouted 998. The ports, pins,
pin order, outline, placement and clock tree are unchanged but for the listed exceptions.

How the ECO's timing differs from the release stages
----------------------------------------------------

The release stages read the functional SDC with scan_en and test_mode left free, so the
scan reset bypass was timed at a core period (missed by 0.10 ns at global route in r13).
The ECO's sessions read ``constraints/pnce_func.sdc`` and ``constraints/pnce_shift.sdc``
exactly as sign-off does, each in a session of its own with its case analysis, and the
routed repair stage uses the functional SDC with the own extraction.

Open and unchecked
------------------

- The new flops sit far from the register file for want of free sites, and their leaf
  wires reach about 500 um. The clock check passes, but a later ECO in that region has
  less room still.
- A leaf buffer of the register file's tree that drove no register in release 1.1
  (``clkbuf_5_2_0``) now drives eight new registers. Sign-off's frozen check counts it as
  an added tree cell, and it stands under ``except``.
- The router rips up neighbours of the rerouted nets, and nets_rerouted counts them.
