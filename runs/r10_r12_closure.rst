r10 to r12: the clock-pin slew, and the release run
====================================================

The RTL stays frozen at 1582bd9. r09 left one sign-off failure: the clock-pin slew at the
typical corner (298.67 ps against 150 on 19 pins). This record gives its cause, the two
tree changes that were run, and the clean-checkout run r12 that the release comes from.
Figures are sign-off's unless a script or the flow's own extraction is named.

Cause
-----

Read on the hedge run r09h's routed database (r09 without the wide rule on long leaves),
in a typical-corner session of the project's own (the kit's typical Liberty and the flow's
typical extraction), which gave the same pins as sign-off in r07 and r09:

- Three pins over 150 ps: u_bist_reset_sync.meta and bist_released_before at 263 ps,
  u_bist_reset_sync.q at 254 ps. They sit at y = 13 to 17 um, in the strip between the
  core's south edge and the south macro row (y = 83.2 to 201.9 um), under
  channel_banks[0]. Their leaf buffers (buf_16) sit above the macro row at y = 461 and
  474 um, and their nets carry 0.29 and 0.32 pF of wire.
- The SRAMs block Metal1 to Metal4 (the LEF's obstructions), and Metal4 is the clock's
  only vertical layer below TopMetal1 (clock nets route on Metal4 and Metal5, Metal5 is
  horizontal). A leaf above the row reaches the strip only through the channels between
  the macros or past the row's ends, so the wire is far longer than the distance, and
  every other load on that leaf net sees its capacitance (the leaves' other loads above
  the row read 130 to 135 ps).
- Distance alone does not predict the slew: 113 strip registers hang on leaves above the
  row, and 95 of them read under 100 ps; the three worst are on nets whose detour wire is
  longest and shared with loads above the row.

This also explains r09: the wide rule made the detour wires wider, with more capacitance
for the same buf_16, and the slew rose to 299 ps.

r10 and r10d: strip leaves with a sibling beside the leaf
----------------------------------------------------------

99143dd: the wide rule on leaf nets is removed. Each leaf net's strip loads go, in groups
of up to eight pins within 120 um, to a buf_8 at the group's centre in the strip, fed by a
sibling of the leaf (same cell, beside it, on the leaf's input net) that drives the detour
wire alone (113 pins, 34 leaf nets, 51 buffers). r10 is ``make signoff`` in a fresh clone
of 99143dd; it was stopped in detailed routing once the stage rerun r10d (the same tree
stage from r09h's placement, which gave the same tree and global-route figures as r10)
had been read:

- typical clock-pin slew at most 67 ps (own typical session on the flow's extraction);
- the project's clock check fails at the slow corner: skew 0.619 ns (limit 0.6),
  u_core_reset.meta 0.459 ns from the port registers' mean (limit 0.3), insertion
  2.669 ns. The strip registers have one stage more than their neighbours, and the
  detour wire on top: clock_strip_5 drove 0.30 pF of detour to its group buffer, which
  then took 0.452 ns, wire included. All strip registers came 0.3 to 0.55 ns after the
  mean.
- The routed database missed hold (-0.065 ns fast, on a BIST data pin of
  channel_banks[1], after the global-route stage's last repair_design), so the ECO stage
  ran its first full round with the clock nets released before the antenna rounds: one
  cell changed, 103 wide-rule nets rerouted, 0 router violations, no antenna violation,
  hold +0.034 ns fast in the flow's extraction.

r10e: the sibling one level up
-------------------------------

bfb9bd6: the sibling hangs on the input net of the leaf's own driver, beside that driver,
where that net has no wide rule and fewer than eight loads (7 of 34 nets in this
placement); elsewhere it stays beside the leaf. The strip registers then keep their
neighbours' stage count, and the detour wire stands in for the leaf's stage. The stage
rerun r10e (from r09h's placement):

- typical clock-pin slew at most 68 ps (own typical session);
- clock check passes at slow, typical and fast: insertion 2.501 / 1.629 / 1.127 ns, skew
  0.460 / 0.313 / 0.225 ns, worst port register 0.250 / 0.170 / 0.133 ns from the mean;
- the routed database met timing with no slew or load miss (+0.126 ns setup slow, +0.054
  ns hold fast in the flow's extraction), so the ECO passed it on unchanged.

``signoff run signoff/pnce.toml --record`` on r10e's build, with r10e's views committed
(5ff4889) and the pending list emptied: SIGNOFF PASS, 29 checks passed (not applicable:
lock, frozen, levels, faults, record). Typical clock-pin slew 65.3 ps, clock skew 0.461 ns,
setup +0.308 ns slow, hold +0.081 ns fast, DRC 0, power 80.6 mW, IR drop 0.089%. The
figures went into runs/signoff.csv (35ce5ce).

r11 was ``make signoff`` in a fresh clone of 5ff4889 (r10e's views, the old pending row);
its tree and global-route figures equalled r10e's, and it was stopped in detailed routing
once the record commit was made, since its sign-off would have failed on the stale
pending row.

r12: clean checkout of 35ce5ce
------------------------------

``make signoff`` in a fresh clone of 35ce5ce (r10e's views, r10e's record, the pending list
empty), ``build/`` linked to an empty folder under /var/cache, an empty HOME. Its stage
figures equal r10e's at every stage (tree +0.047 / +0.077 ns, global route +0.034 /
+0.130 ns after repair, 0 router violations), and the ECO stage passed the routed database
on unchanged.

- ``signoff run signoff/pnce.toml`` in the make run: SIGNOFF PASS, 30 checks passed (record
  and rebuilt among them); not applicable: lock (the clone has no lock folder beside it),
  frozen, levels, faults.
- Figures: setup +0.308 ns slow (func), +26.197 ns slow (shift); hold +0.081 ns fast in
  both modes; typical clock-pin slew 65.3 ps; clock skew 0.461 ns; DRC 0; LVS, routing,
  antenna, parasitics and electrical clean; power 80.6 mW; IR drop 0.089% (1.07 mV);
  70,228 placed cells, 940,930 um2 of cell area; wire length 3.62 m.
- The project's checks in the same make run: floorplan and scan (53.98%, all 5,163 scan
  flops in chains), pin order on 4_place.odb and 8_final.odb, X check, write-back latency
  22, clock at slow and fast in both modes (insertion 2.501 / 1.127 ns, skew 0.460 / 0.225
  ns, port registers within 0.250 / 0.133 ns of their mean), fanout, and the scan shift (SCAN PASS: 9 chains, 5,163 flops, on 8_final.v).
- ``signoff run signoff/pnce.toml --release`` in the project's own checkout with ``build/``
  linked to r12's build, so that the lock is compared: SIGNOFF PASS, 31 checks passed
  (lock, rebuilt and record among them); not applicable: frozen, levels, faults.

The views in views/ were copied from r10e's build (5ff4889) and equal r12's (rebuilt
passes in r12's runs), and the layout picture and the worst
paths of each class (r12_worst_paths.rst) come from r12's build.

Libraries: the stages against sign-off
--------------------------------------

The flow's stages read the kit's Liberty from libs.ref; sign-off reads the flow
platform's copy of the cell and SRAM views, which differs from it. On r10e's final
database with sign-off's slow extraction, lane 0's operand registers read +0.126 ns with
the libs.ref views and +0.308 ns with the platform's (sign-off's figure), and the worst
fast-corner hold +0.054 against +0.081 ns. The stages are thus pessimistic by about
0.18 ns at slow setup; this was read, not changed, since the stages' repair margins were
set against it. ``make worst-paths`` reads the platform's views, as sign-off does.

Open and noticed
----------------

- The strip leaves leave less clock margin than r09: skew 0.460 ns (limit 0.6) and the
  worst port register 0.250 ns from the mean (limit 0.3) at the slow corner, against
  0.358 and 0.172 ns in r09. The rest of the strip's lateness is the detour wire on the
  siblings that stay beside their leaf; a repeater in the channel was not tried.
- The global-route stage's last repair_design can open a hold miss after hold repair
  (r09h, r10d); the ECO stage then repairs it. A second hold pass after it was not tried.
- 547 SRAM pin buffers are more than the violations needed (11 pins in r07).
- The placed design (70,228 cells in r10e, buffers, diodes and taps included) is over the
  plan's about 31,000 cells; sign-off's size check passes on 45,909 logic cells at
  synthesis.
