e2: ECO 2 on release 2.0's database
===================================

ECO 2 adds STATUS.cpe_fresh and STATUS.cpe_missed to release 2.0 in metal only, on the
spare cells of revision B. The plan and its review are in the specification (ECO 2:
capture status bits) and the review table (ECO 2 review). This record covers the trial
routes, the two ECO runs and their sign-off.

Base
----

Release 2.0's final database is the start. The trials and runs re1 and re2 took it from a
copy of rb8's build (``make signoff`` in a clean clone of feffdf6), whose files hash as
follows, beside the clean run at a797429 that preceded this work:

=============== ================================================================== ===========
file            sha256 (rb8)                                                        a797429
=============== ================================================================== ===========
8_final.odb     11334cbd3634c29836356cdb53a908668bfac658eb90def6ed822796db76e4c0     same
8_final.v       8cc8e0c29cd50fbdd811172594855edcff9c7f0675e52e8fe580db0d2b0e65c2     same
final.gds       3fbe3e96e51023a2ed0e39afd6cab0acb959ee0d14372843176082a61b338ed5     b8155f85...
=============== ================================================================== ===========

The database and the netlist are equal. The GDS differs because the stream step writes
the time into the date fields of the library and cell headers (BGNLIB, BGNSTR). rb7's and
rb8's GDS, from byte-equal databases, have the same size and differ in 1,866 bytes, and
the first 30 differing offsets read lie in those date fields.

Patch in gates
--------------

The resynthesized RTL (``make eco2-synth``) gave 43,012 logic cells against release 2.0's
43,567. ABC restructures the whole netlist, so its cone of the new registers is not taken
as it is. The patch was written by hand from the function (specification, Logic in spare
gates), and sign-off's equivalence check compared the final netlist with the
resynthesized one: ``equiv 6 of 6 items passed`` in both runs, the two spare flops paired
with ``u_regs.cpe_fresh_bit`` and ``u_regs.cpe_missed_bit``.

``eco/find_taps.py`` evaluated every net over the handshake's request, write and address
registers and found one net for each decode::

  status_write: 0 nets, 1 inverted
    inverted _055030_ driven by _145391_/Y
  status_select: 1 nets, 0 inverted
    _055028_ driven by _145389_/Y
  cpe_read: 0 nets, 1 inverted
    inverted _067592_ driven by _158438_/Y

From the patch report of re2::

  tap capture_n       net14865                                 1 loads
  tap cpe_read_n      _067592_                                 1 loads
  tap status_select   _055028_                                 5 loads
  tap status_write_n  _055030_                                 3 loads
  tap wdata_6         entry_data\[6\]                          3 loads
  spare fresh_flop    spare_west_0_flop_1        sg13g2_sdfrbp_1, 193.5 um from its place
  spare missed_flop   spare_west_0_flop_0        sg13g2_sdfrbp_1, 197.3 um from its place
  spare missed_keep   spare_band_0_nand_0        sg13g2_nand2_1, 188.2 um from its place
  spare rdata_select_6 spare_band_1_nand_2       sg13g2_nand2_2, 258.4 um from its place
  spare rdata_or_6    spare_band_4_nand_2        sg13g2_nand2_2, 262.0 um from its place
  fresh_flop   clock clknet_3_2__leaf_u_regs_gate.u_gate_driver_net, reset net14998, scan enable net4383
  chain link u_regs.u_handshake.hold_rdata\[10\]$_DFF_P_ -> u_regs.u_handshake.hold_rdata\[11\]$_DFF_P_, 26.8 um away

The four flops of ``spare_band_0`` and ``spare_band_1`` were passed over because
release 2.0's Metal2 covers their Q or Q_N pins. The logic needs six NAND gates and each
group holds three, so two come from groups 190 to 260 um away. The integration notes list
the spares taken and left per group.

Trials
------

Each trial ran the patch, the scratch route and the splice on the base.

- The first trial tapped the capture and read gate enables themselves. The enable NAND
  carries the core reset, and the reset port's set_max_delay through the synchronizer's
  clear arc then ended at the new flops' D pins: ``spare_west_0_flop_0/D 6.88 7.59 -0.72
  (VIOLATED)`` in the path delay group. The taps moved behind the enable logic.
- With Metal2 and Metal3 only, pins under other nets' Metal2 had no access (six shorts
  left). With Metal1 allowed, one short with VDD on Metal1 stayed after 64 iterations at
  the missed flop's Q pin (117.96, 302.18), which one Metal2 wire of ``_026057_`` covers.
  The stage now passes over a spare whose used output pin keeps no free Metal2 track.
- Two more spares of ``spare_band_0`` failed in trial routes, ``nand_1`` (its Y reached
  only across the VDD rail) and ``nand_2`` (its A input within Metal2 spacing of the tie
  net that stays). They are listed in ``eco/spares_avoided.txt``, and the route stage now
  fails on any violation.

Runs
----

re1 built release 2.1 on the base at 4aa5822's scripts (``make eco2``) and ran
``signoff run signoff/pnce_eco2.toml``. Three checks failed, and every other check passed,
frozen, equiv, lvs, gatesim and rtl among them:

- ``parasitics``: ``2 of 55708 loaded nets have no or partial parasitics (unrouted or
  open?): _055030_, entry_data\[6\]``. Both branches ended inside kept metal away from any
  point of the old wire (in a segment's end extension), and the extractor joins paths at
  shared points only. The splice now joins such ends to the nearest kept point (at most
  0.5 um) or splits the kept segment there, and fails unless every pin of a patched net
  is joined to every other through shared points. Run without the joins, that check
  reported ``open: _055030_ falls into 2 pieces`` and the same for entry_data\[6\], the
  two nets that sign-off found.
- ``routing`` and ``drc``: ``Min. Metal2 area (µm²) = 0.144`` at (102.72, 315.42) and
  (119.04, 312.06), on the tie nets ``spare_band_0_low_2`` and ``low_1``. The trimming had
  taken off the Metal2 segment and the patch beside a via stack that still served a tied
  pin, leaving a bare via pad. A patch at a kept point now stays, and a pad left without a
  segment keeps the first 0.6 um of the removed one, both pieces of the old metal.
- ``record``: ``runs/signoff.csv`` had no figures of ``pnce_eco2`` yet.

re2 built release 2.1 again at b5f9f57 in its own folder (only the ECO stages ran, since
release 2.0's stages hashed the same) and gave ``SIGNOFF FAIL pnce_eco2 (not signed off):
30 passed; failed: record``, lock not applicable outside the project's checkout. Every own
check passed on it: floorplan and scan with the used spares listed (and the unlisted-spare
fault caught: ``FAIL spare_band_0_inv_1 input A is not tied low in its group``), pin
order, X check and latency 22 on the patched RTL, clock at both corners and modes, fanout,
and the scan shift (``SCAN PASS: 9 chains, 5213 flops``).

Release runs
------------

- rc1: ``make signoff`` in a clean clone of d8982e5 with an empty HOME built release 2.0
  from nothing: 8_final.odb, 8_final.v, pnce.lef and both timing models hash as rb8's, and
  ``SIGNOFF PASS pnce: 30 passed; not applicable: lock, frozen, levels, faults`` with every
  own check passing.
- rc2: ``make signoff`` at 6c64d2a in the same clone and build folder. No release 2.0
  stage ran again, release 2.0 signed off again (``SIGNOFF PASS pnce: 30 passed``), and
  ``make eco2`` built release 2.1, whose 8_final.odb, 8_final.v, pnce.lef and timing models
  hash as re2's. Its sign-off gave ``SIGNOFF FAIL pnce_eco2 (not signed off): 30 passed;
  failed: record; not applicable: lock, levels, faults``::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): die_aspect,
            excepted_endpoints, exceptions, max_delays_ns, symbol_cycle_margin

  The first record run on re2 had left out the exceptions and goals checks that give those
  figures. A second ``--record`` run on re2's build with them added wrote the five rows
  (d6f0bf0).
- The release run, ``signoff run signoff/pnce_eco2.toml --release`` in the project's
  checkout at d6f0bf0 on re2's build, gave ``SIGNOFF PASS pnce_eco2: 32 passed; not
  applicable: levels, faults``, with ``PASS  lock``, ``PASS  rebuilt``, ``PASS  frozen
  14 of 14``, ``PASS  goals 13 of 13`` and ``PASS  record 20 of 20``.
- The same ``--release`` run in rc2's clone, updated to d6f0bf0, on rc2's build gave
  ``SIGNOFF PASS pnce_eco2: 31 passed; not applicable: lock, levels, faults``.

Release 2.0 against release 2.1
-------------------------------

Sign-off's figures of rb8 (release 2.0) and re2 (release 2.1):

================================= ================ ================
figure                            release 2.0 rb8  release 2.1 re2
================================= ================ ================
cells added, removed, moved,      (start)          0, 0, 0, 0
resized
nets rerouted                                      35
setup, slow                       +0.215 ns        +0.215 ns
hold, fast func / shift           +0.073 / +0.074  +0.073 / +0.074
insertion, slow (check_clock)     2.578 ns         2.578 ns
skew, slow                        0.442 ns         0.442 ns
port skew                         0.300 ns         0.300 ns
clock-pin slew, typical           73.6 ps          73.6 ps
power, typical, workload          60.941 mW        60.942 mW
static IR drop                    0.142%           0.142%
wire Metal1 / Metal2 / Metal3     0 / 706,136 /    8 / 707,790 /
(um)                              1,245,784        1,247,770
wire Metal4 / Metal5 (um)         717,968 /        717,968 /
                                  953,925          953,925
vias                              422,190          422,358
registers                         5,211            5,213
================================= ================ ================

The new paths, from the ECO's own extraction (``eco_timing.txt``): the worst setup slack
into the new flops is 2.16 ns at the slow corner (the cpe_missed flop's D) and into the
read register 3.34 ns; the worst hold slack is 0.17 ns at the fast corner, on the chain
link into the cpe_fresh flop's SCD. No hold repair was needed.

``make worst-paths`` on rb8 and the same script on re2's final database with its sign-off
extraction gave the same tables by class, but for the solver class at the slow corner,
+0.248 to +0.247 ns (func) and +32.976 to +32.974 ns (shift)::

  worst setup paths by class: mode func, corner slow, 8_final.odb, slow_1p08V_125C.spef
  class             slack ns endpoints  worst path
  lanes                0.425      1764  u_array.lanes[0].u_lane.sum[0][15]$_DFF_P_/Q -> u_array.lanes[0].u_lane.operand_a[0][0]$_SDFF_PN0_/D
  accumulate           0.394      1040  u_array.b1_lane$_DFF_P_/Q -> u_array.g13_re[39]$_SDFF_PP0_/D
  accumulate_loop      1.006      1002  u_array.b2_re[1]$_SDFF_PP0_/Q -> u_array.b2_re[38]$_SDFF_PP0_/D
  reciprocal           0.215       574  u_recip.norm_shift[0]$_SDFF_PP0_/Q -> u_recip.seed_x0[2]$_DFF_P_/D
  solver               0.247      1513  u_solver.round_magnitude[0]$_SDFF_PP1_/Q -> u_solver.n32_re[15]$_DFFE_PP_/D
  sram_read            0.630       224  channel_banks[1].u_bank.u_macro/A_DOUT[29] -> channel_banks[1].u_bank.dout[29]$_DFF_P_/D
  sram_write           2.006       577  u_sequencer.slot[4]$_DFFE_PN0P_/Q -> channel_banks[0].u_bank.u_macro/A_MEN
  inputs               1.248       236  m_out_tready -> u_output.skid_data[19]$_DFFE_PN0P_/D
  outputs              2.062       125  u_array.g12_re[37]$_SDFF_PP0_/Q -> scan_out[7]

  worst hold paths by class: mode func, corner fast, 8_final.odb, fast_1p32V_m40C.spef
  class             slack ns endpoints  worst path
  lanes                0.126      1764  u_array.lanes[1].u_lane.sum[0][32]$_DFF_P_/Q -> u_array.lanes[1].u_lane.product_carry[0][29]$_DFF_P_/SCD
  accumulate           0.108      1040  u_solver.pick_value[3]$_DFF_P_/Q -> u_array.g12_re[1]$_SDFF_PP0_/SCD
  reciprocal           0.094       574  u_recip.corr_x0[0]$_SDFF_PP1_/Q -> u_recip.step_base[0]$_DFF_P_/D
  sram_write           0.087       577  u_array.channel_din[31]$_DFF_P_/Q -> channel_banks[1].u_bank.u_macro/A_DIN[31]
  inputs               0.104       229  bist_wdata[40] -> u_bist_port.sampled[43]$_DFF_P_/D

Not checked
-----------

- The branches were checked by OpenROAD's router and by sign-off's antenna, routing and
  drc checks only. No stricter antenna deck was run on release 2.1.
- The taps were found on release 2.0's netlist. A change of release 2.0 would need the
  stage to be rerun and its reports read again, since the spares taken may change.
