Runs
====

Each row is one run of the flow on the full design, at the slow corner (1.08 V, 125 C)
with 5% OCV and the 0.22 ns setup uncertainty, hold at the fast corner. Placement figures
use ideal clocks. The records beside this table give the cause and the fix of each run
that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - LANES
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cells
     - cell area um2
   * - r01
     - f428313
     - 3
     - synthesis
     -
     -
     -
     -
     -
     - 48,770 logic (106,069 with ABC buffers)
     - 689,291
   * - r02
     - working tree after f428313
     - 3
     - placement
     - -2.400
     - -1624.2
     - -0.271 (ideal clocks)
     -
     -
     -
     -
   * - r03
     - df176a6
     - 3
     - placement
     - -1.220
     - -30.43
     - -0.274 (ideal clocks)
     -
     -
     - 67,766
     - 903,544
   * - r04
     - b01ab0e
     - 2
     - placement
     - +0.330
     - 0
     - -0.274 (ideal clocks)
     -
     -
     - 56,382
     - 776,589
   * - r05
     - 5bacaae RTL, fbfd66f back end
     - 2
     - sign-off (routed, one ECO round)
     - -0.469
     - -3.0 (flow)
     - -0.026 func, -0.159 shift
     - 0
     - 15
     - 58,606 placed
     - 843,471
   * - r06
     - 1582bd9 RTL, 55f8aa3 back end, clean checkout
     - 2
     - sign-off (routed, one ECO round)
     - +0.296
     - 0
     - +0.027 func, +0.027 shift
     - 0
     - 32
     - 45,909 logic, 68,888 placed (diodes included)
     - 924,981
   * - r07
     - 5bab549, clean checkout
     - 2
     - sign-off (routed, ECO passed on unchanged)
     - +0.372
     - 0
     - +0.043 func, +0.043 shift
     - 0
     - 8
     - 68,440 placed
     - 922,573
   * - r08
     - 49c1f24, clean checkout
     - 2
     - sign-off (routed, one ECO round)
     - +0.167
     - 0
     - +0.075 func, +0.075 shift
     - 0
     - 0
     - 69,182 placed
     - 933,600
   * - r08b
     - r08's global placement, bb747f2 and 6534a1f
     - 2
     - sign-off (routed, ECO passed on unchanged)
     - (flow +0.099)
     - 0
     - (flow +0.036)
     - 0
     - 0
     -
     -
   * - r09
     - 3451dcd, clean checkout
     - 2
     - sign-off (routed, ECO passed on unchanged)
     - +0.319
     - 0
     - +0.060 func, +0.090 shift
     - 0
     - 0
     - 70,260 placed
     - 940,864
   * - r10
     - 99143dd, clean checkout
     - 2
     - detailed routing (stopped; r10d read instead)
     - (flow +0.042 at global route)
     -
     - (flow -0.059 at global route)
     -
     -
     -
     -
   * - r10d
     - r09h's placement, 99143dd's tree
     - 2
     - ECO (one round), own checks
     - (flow +0.154)
     - 0
     - (flow +0.034)
     - 0
     -
     -
     -
   * - r10e
     - r09h's placement, bfb9bd6's tree
     - 2
     - sign-off (routed, ECO passed on unchanged), --record
     - +0.308
     - 0
     - +0.081 func, +0.081 shift
     - 0
     - 0
     - 70,228 placed
     - 940,930
   * - r11
     - 5ff4889, clean checkout
     - 2
     - detailed routing (stopped; same tree and global route as r10e)
     -
     -
     -
     -
     -
     -
     -
   * - r12
     - 35ce5ce, clean checkout (release 1.0)
     - 2
     - sign-off (routed, ECO passed on unchanged)
     - +0.308
     - 0
     - +0.081 func, +0.081 shift
     - 0
     - 0
     - 70,228 placed
     - 940,930
   * - r13
     - 16eacb0, clean checkout (sign-off's cell Liberty)
     - 2
     - sign-off (routed, ECO passed on unchanged); FAIL on rebuilt only
     - +0.306
     - 0
     - +0.081 func, +0.092 shift
     - 0
     - 0
     - 69,479 placed
     - 933,295
   * - r14
     - d222c9f, clean checkout (release 1.1)
     - 2
     - sign-off (routed, ECO passed on unchanged)
     - +0.306
     - 0
     - +0.081 func, +0.092 shift
     - 0
     - 0
     - 69,479 placed
     - 933,295

   * - e1a to e1f
     - trees between b42df53 and 23b1870, on r14's build
     - 2
     - ECO 1 trials to the routed ECO database (e1d and e1f signed off in part)
     - -4.341 (e1a) to +0.318 (e1d)
     -
     - see the record
     - 0
     - 0
     -
     -
   * - r15
     - e8085ca clean clone (release 1.1), ECO 1 at 23b1870 and 883754e (release 1.2)
     - 2
     - sign-off of release 1.1 and of ECO 1
     - +0.315 (ECO 1), +0.306 (release 1.1)
     - 0
     - +0.083 func, +0.100 shift (ECO 1)
     - 0
     - 0
     - 69,865 placed (ECO 1)
     - 939,322 (ECO 1)
   * - rb0
     - da07970 clean clone
     - 2
     - final database, sign-off power only
     - +0.286 (flow)
     - 0
     - +0.061 (flow)
     - 0
     - 0
     - 45,769 logic
     - 890,442 (standard cells at global route)
   * - fl1 to fl3
     - rb0's commit with the tree, tie and SRAM buffer changes, on rb0's database
     - 2
     - clock tree (fl1, fl2), final database (fl3)
     - +0.272 (fl3, flow)
     - 0
     - +0.048 (fl3, flow)
     - 0
     - 0
     -
     - 838,218 (fl3, standard cells)
   * - rb1
     - bcb17b7 clean clone (gating, spare cells)
     - 2
     - placement
     - +0.278
     - 0
     - -0.292 (ideal clocks)
     -
     -
     - 43,426 logic
     -
   * - rb2
     - 486e799 clean clone (all revision B changes)
     - 2
     - sign-off (27 passed, crossings failed)
     - +0.296
     - 0
     - +0.049
     - 0
     - 0
     - 43,426 logic
     - 876,920
   * - ct1, rb3
     - rb2 with gate feeds of eight (720ac77)
     - 2
     - clock tree (ct1), sign-off (rb3, 27 passed)
     - +0.240 (rb3)
     - 0
     - +0.062 (rb3)
     - 0
     - 0
     -
     - 876,070 (rb3)
   * - rb5
     - 08c66a6 clean clone
     - 2
     - sign-off (27 passed, clock-pin slew failed)
     - +0.200
     - 0
     - +0.079 func, +0.087 shift
     - 0
     - 0
     - 43,567 logic, 64,184 placed
     - 882,564
   * - rb6
     - rb5's routed database, ECO stage of 2112095
     - 2
     - sign-off (parasitics failed, three detour nets unrouted)
     - +0.188 (flow)
     - 0
     - +0.064 (flow)
     - 0
     - 0
     -
     -
   * - rb7
     - rb6's folder at ac24ce9 (ECO stage and later redone on rb5's routed database)
     - 2
     - sign-off (29 passed, rebuilt failed on rb5's views); release run on its build
     - +0.215
     - 0
     - +0.073 func, +0.074 shift
     - 0
     - 0
     - 43,567 logic, 64,190 placed
     - 882,706
   * - rb8
     - feffdf6 clean clone
     - 2
     - make signoff in one go: SIGNOFF PASS (30 passed), every own check passed
     - +0.215
     - 0
     - +0.073 func, +0.074 shift
     - 0
     - 0
     - 43,567 logic, 64,190 placed
     - 882,706
   * - re1
     - release 2.0 (rb8's build), ECO 2 stages at 4aa5822
     - 2
     - ECO 2 sign-off: parasitics (two open branches), routing and drc (two Metal2 min-area misses) and record failed
     - +0.215
     - 0
     - +0.073 func, +0.074 shift
     - 0
     - 2 (M2.d)
     - 43,012 logic (resynthesized), 64,190 placed
     - 882,706
   * - re2
     - release 2.0 (rb8's build), ECO 2 stages at b5f9f57
     - 2
     - ECO 2 sign-off: 30 passed, record failed (no figures yet); every own check passed
     - +0.215
     - 0
     - +0.073 func, +0.074 shift
     - 0
     - 0
     - 43,012 logic (resynthesized), 64,190 placed
     - 882,706
   * - rc1
     - d8982e5 clean clone
     - 2
     - make signoff of release 2.0 in one go: SIGNOFF PASS (30 passed), every own check passed, databases and views byte for byte rb8's
     - +0.215
     - 0
     - +0.073 func, +0.074 shift
     - 0
     - 0
     - 43,567 logic, 64,190 placed
     - 882,706
   * - rc2
     - 6c64d2a in rc1's clone and build
     - 2
     - make signoff: release 2.0 SIGNOFF PASS (30 passed); ECO 2 built byte for byte as re2, its sign-off 30 passed, record failed (five figures not yet recorded); --release at d6f0bf0 on its build: SIGNOFF PASS pnce_eco2 (31 passed)
     - +0.215
     - 0
     - +0.073 func, +0.074 shift
     - 0
     - 0
     - 43,012 logic (resynthesized), 64,190 placed
     - 882,706
   * - rd0
     - 294a2ac
     - 2
     - global placement, stopped (RTL replaced after review row P1)
     -
     -
     -
     -
     -
     -
     -
   * - rd1
     - f37cdf9
     - 2
     - make signoff: 30 passed, record failed; clock check failed (insertion 2.902 ns, skew 0.774 ns, port windows 0.468 and 0.336 ns)
     - +0.277
     - 0
     - +0.029 func and shift
     - 0
     - 0
     - 43,245 logic, 62,598 placed
     - 873,940
   * - rd2
     - rd1's folder, tree stage with the gate copies above the south row and the reg_clk split
     - 2
     - sign-off 29 passed, rebuilt and record failed (rd1's views and figures); clock check failed (insertion 3.086 ns at the BIST gates, skew 1.050 ns)
     - +0.273
     - 0
     - +0.057 func, +0.080 shift
     - 0
     - 0
     - 43,245 logic, 62,509 placed
     - 872,227
   * - rd3
     - rd2's folder, tree stage with the gate drivers kept beside their gates (c5d03ba)
     - 2
     - own checks passed but the clock check's port window (0.344 ns); sign-off stopped after 24 passed checks when rd4 was taken
     - +0.353 (flow)
     - 0
     - +0.076 (flow)
     - 0
     - 0
     -
     -
   * - rd4
     - rd3's build in a copy, routed ECO stage with the port window rule and later stages
     - 2
     - signoff --record: SIGNOFF PASS (30 passed), every own check passed; --release at 769b97b: SIGNOFF PASS (31 passed)
     - +0.376
     - 0
     - +0.085 func and shift
     - 0
     - 0
     - 43,245 logic, 62,306 placed
     - 868,798

Records:

- r01_first_synthesis.rst: the size and the choice of LANES = 2
- r02_first_placement.rst: the slow paths of the first placement and their RTL fixes
- place_timing.rst: r03 and r04, the scan chain ends and the cloning stage
- clock_tree.rst: the clock tree on the three-lane placement
- first_route.rst: clock tree to the routed database and the ECO round (the back end of r05)
- r05_first_signoff.rst: the first whole sign-off run, its failures and the fixes that followed
- rc_correlation.rst: the flow's wire estimates against sign-off's extraction, before and after
- r06_freeze_signoff.rst: the frozen RTL through make signoff from a clean checkout
- r07_r09_closure.rst: r07 to r09, the closure runs, the hedge run and what is open after r09
- r10_r12_closure.rst: r10 to r12, the strip leaves that closed the clock-pin slew, and the release run
- r12_worst_paths.rst: the worst setup and hold path of each path class in r12 (``make worst-paths``)
- r13_r14_liberty.rst: r13 and r14, the flow on sign-off's cell Liberty, and the release run of 1.1
- r14_worst_paths.rst: the worst setup and hold path of each path class in r14 (``make worst-paths``)
- signoff.csv: the figures of rd4 for ``pnce`` (release 2.2) and of re2 for ``pnce_eco2`` (release 2.1), each written by ``signoff run --record`` on that run's build with its views committed
- p1_power_r15.rst: release 1.2's power and area split by class, unit and clock level, the clock gates' duties and the hold multiplexers, the evidence for revision B (``make power-record``)
- b1_revision_b.rst: rb0 to rb8, revision B's changes judged at each stage, the first full passes, their failures and fixes, power before and after
- e1_eco1.rst: e1a to e1f and r15, ECO 1 on release 1.1's database, the trials and the release run of 1.2
- e2_eco2.rst: the trials, re1 and re2, ECO 2 on release 2.0's database in metal only, and the worst paths of releases 2.0 and 2.1
- d1_register_port.rst: rd0 to rd4, release 2.2 with ECO 2 in the RTL and the register port repairs, the clock tree and ECO stage fixes that the new placement needed
- layout.png: the routed layout of release 2.2, rd4's final database (``scripts/layout_picture.py`` on ``build/pnce/final.gds``)
