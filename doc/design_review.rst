Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
concrete cases through it. A second set of cases came from a later reading of the plan and
the requirements. Each row gives the failing case, its severity, the fix or the reason for
none, and the bench run or flow run that covers it. Bench runs are the plusargs runs of
``tb/pnce_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Register writes acknowledged only at the next symbol boundary: a pilot table took
       257 symbols, the port hung without traffic, a 21-bit entry did not fit the data bus
     - high
     - Every register lives in the core and each access completes through the handshake.
       Settings go to a shadow applied together, pilot entries through an incrementing
       tone index and a 13-bit entry register
     - test=registers (full table with no traffic), test=settings
   * - R2
     - A register reset one core cycle before the core acts corrupted the held address and
       data, and a stale request could acknowledge a new one
     - medium
     - Only the request and acknowledge levels are reset. The core drops a request whose
       level has fallen, so a cut request is done at most once and never acknowledged
     - test=resets (reset of each side in each cycle of a transfer, and core resets of
       minimum length from 0.7 to 60.7 ns after a write's request and at random offsets,
       with every write that ends cut read back as not in effect after the
       initialization pass)
   * - R3
     - A core reset alone left the host unaware that settings and pilots were lost
     - medium
     - No settings copy on the register side, and STATUS.core_restarted is set when the
       initialization pass ends
     - test=resets (core reset alone, then reads)
   * - R4
     - bist_en during P4 left stale data on the output and overwrote banks in use
     - medium
     - BIST acts only under core reset, its boundary registers alone survive the reset,
       and the initialization pass rewrites the banks
     - test=bist
   * - R5
     - A stall on the intake and output clock gates froze the drain that it waited for
     - medium
     - The hold stops only P4, gates every SRAM enable of the pass, and leaves the output
       buffer's port to the output stage
     - test=stall, test=workload
   * - R6
     - P1 starting on the first tones collided with intake writes on the single-port bank
     - medium
     - P1 starts when the whole symbol is in its bank
     - test=workload, test=qam (FFT gaps)
   * - R7
     - A registered m_out_tready cannot keep to AXI4-Stream
     - medium
     - m_out_tready drives the output register's load enable, with a skid register
     - every run (random m_out_tready, TVALID and TDATA stability checks)
   * - R8
     - The write-back latency was counted from the read of tone k+1
     - medium
     - The channel bank is read one slot ahead, so the 22 cycles run from the tone-bank
       read of Y_k
     - assertion in pnce_sequencer, tb/unit latency test
   * - R9
     - The lane's first stage did not close with operand transport and a two-level mux in
       front of a 16x16 multiply
     - high
     - Operand select at the end of the producing stage, a transport stage after DOUT
       capture, decisions decoded once at the read-ahead
     - placed slow-corner timing of the lane paths (runs/)
   * - R10
     - The floorplan could not reach 54% below about 29,900 cells
     - medium
     - Both rows start near the west edge, and the south-edge logic and clock root sit in
       a 70 um channel under the south row
     - first floorplan at 54% from the synthesized area (runs/)
   * - R11
     - East and west boundary registers spread by 0.6 ns passed the port skew window only
       narrowly
     - low
     - The boundary registers form a clock skew group within 0.3 ns of their mean
     - skew script on the routed design at each corner
   * - R12
     - Three decision-bank accesses per tone at LANES = 4
     - medium
     - Decisions are read once, decoded once and carried in a delay line
     - SRAM single-access assertion, schedule access count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Acquisition from H = 1 with the FFT window one sample off: J0 is the mean of a
       rotating H and is close to zero, so c0 saturates and H is inflated to the format
       limit
     - high
     - A training setting makes both solves return J = (0, 1, 0) and c0 = 1, so the channel
       pass gives H = Y/X. A solve whose abs(J0) falls below 1/8 also falls back
     - case window_offset in test=acquire
   * - C2
     - A QAM order change reinterprets stored pilot indices
     - medium
     - Pilot indices are points of the 4096 grid at every order
     - cases qam4 to qam4096 share pilot patterns, test=settings
   * - C3
     - A flat fade is absorbed by J0, so the output 1/abs(H)^2 stays at its old value
     - medium
     - P4 scales the output copy by abs(c0)^2 = 1/abs(J0)^2, in the free half slot
     - case fade in test=acquire
   * - C4
     - A request cut by a core reset either hangs the port or runs twice
     - medium
     - The register side ends a request that meets a core reset or the initialization pass
       with reg_ack and STATUS.request_cut, and holds later requests until the core is ready
     - test=resets (requests raised 0.5 to 9.9 ns after a reg_clk edge, after a core reset
       fell 0.1 to 9 ns after it, are acknowledged after the initialization pass with their
       data, request_cut 0, and cut writes are never carried out after the pass)
   * - C5
     - A settings set written after apply but before the boundary was taken half complete
     - medium
     - apply copies the shadow into a pending set, and the boundary loads only that set
     - test=settings

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - 1/X spans 33 dB over a 4096-QAM constellation (1/abs(X)^2 up to 2,048), so a fixed
       16-bit reciprocal loses the outer points
     - medium
     - The reciprocal returns mantissa and shift for 1/X and the pivots, and the product
       with conj(X) narrows by a shift that follows the exponent
     - unit test of pnce_recip, case qam4096
   * - S2
     - G23 equals G12 once the edge tones are zero, so a fifteenth and fourteenth
       accumulator would hold a copy
     - low
     - 13 accumulators, with G23 taken as G12
     - model self-test against numpy's solve
   * - S3
     - c0 was Q2.14, so each component saturated at 2 while the fallback acts only below
       abs(J0) = 1/8. A fade deeper than about 6 dB against the channel bank saturated c0,
       which corrupted its gain and phase until H followed at 2^-f a symbol. The fade case
       sat at this edge (c0 = (31943, -6664) after a 6 dB drop)
     - medium
     - c0 is Q4.12 and c0pow Q7.9, so both hold their values down to the threshold, where
       abs(c0) reaches 8 and c0pow 64 (Q6.10 would saturate c0pow from a 15 dB fade). The
       shifts of c0, c0pow, U1, W, U and the output scale follow. W = c0/X stays Q7.9, so on
       the innermost points of 256-, 1024- and 4096-QAM it can still saturate once abs(c0)
       passes 5.7, 2.8 and 1.4, so the specification bounds the flat change since the last
       acquisition to 15, 9 and 3 dB at those orders. A sudden step must also stay within
       half a level spacing at the outer points (3.5 dB at 16-QAM down to 0.14 dB at
       4096-QAM for a drop), because P1 decides with the previous symbol's c0
     - cases fade12 (16-QAM, 12 dB, H held, decided right only because a boosted QPSK pilot
       stands on every 4th tone) and fade20 (QPSK, 20 dB, first solve falls back, c0 near
       7.8 after), model self-test of both fades
   * - S4
     - The plan's 31,000 cells do not hold: at three lanes the design synthesized to 56,000
       logic cells, because the reciprocal (two multipliers and a normalizer) and the
       solver (40-bit normalization, LDL^H state) took far more than the plan allowed once
       pipelined for the slow corner
     - medium
     - LANES = 2, the allowed value nearest the plan (48,074 logic cells). The core grows
       with the cell area at 54%, so the floorplan's sizes follow the netlist. The limits
       allow up to 62,000 cells
     - run record "r01: first synthesis and the choice of LANES", size check of the sign-off
   * - S5
     - The BIST selects sampled the asynchronous core_rst_n in a single flop, and with a
       release near a clock edge that flop could deselect BIST a cycle after the core left
       reset, so the wrapper's blanking dropped the first initialization writes
     - high
     - core_rst_n reaches the selects through a two-flop synchronizer. Each BIST access
       waits two cycles behind its port stage and is carried out only if the synchronized
       reset was asserted on both, so an access sampled while core_rst_n is high is always
       ignored. The initialization pass starts two cycles after the release, once the
       selects have dropped
     - test=bist, crossings check of the sign-off

ECO 1 review
------------

The ECO 1 plan (ECO 1: common phase error readback) went to two reviewers who had no part
in it, one on the register behaviour and one on the layout work, with the requirements,
the plan, the release RTL and release 1.1's database. E rows are theirs on function, P rows
on the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan said that a register reset changes neither value. A register reset that
       cuts a CPE_RE read after the core has taken it still lets the core carry the read
       out, so CPE_IM is reloaded with the newer capture and the host never sees the
       matching CPE_RE
     - medium
     - No RTL change. The interface states that such a read may still reload CPE_IM and
       that the host starts the pair again with a CPE_RE read after a register reset
     - interface (Requests that meet). The register file's unit bench asserts reg_rst_n
       for 4 cycles every 5 ns from reg_req to reg_ack of a CPE_RE read, at four core_clk
       phases. It checks that no reg_ack follows, that the core carries the read out at
       most once, that CPE_IM then returns the old or the new imaginary part as the core
       did, and that the next CPE_RE and CPE_IM pair matches (seen to fail on a copy whose
       register reset cleared CPE_IM). The release bench's resets
       run tests a register reset between the two reads
   * - E2
     - With the bench frozen, the patched RTL fails framing and registers (0x09 and 0x0A
       no longer read 0), nothing checks the pairing, and the cases carry no J0
     - high
     - Bench and model patch (``eco/`` in release 1.2, the release bench since revision B): the model writes J0 per symbol into every case,
       the register checks expect CPE_RE and CPE_IM, and a directed run covers the pairing
       cases
     - patched bench, runs registers, resets, framing, qam, acquire, cases
   * - E3
     - After SYMBOLS counts symbol n, a host that reads late gets symbol n+1's J0 without
       knowing it
     - low
     - The interface gives the bound: about 3,900 core cycles at LANES = 2 with the next
       symbol waiting
     - interface (Common phase error). The bench's traffic check accepts the read symbol
       or a later one
   * - E4
     - The plan did not tie the read's core cycle to the ports, nor give the return of a
       CPE_RE read cut by a core reset (0x0000) or the host's order for detecting a broken
       pair
     - low
     - Stated in the interface: the read falls between reg_req and reg_ack, a cut read
       returns 0x0000 with request_cut, the host clears core_restarted first
     - patched bench, registers (same-cycle capture found by search), resets
   * - P1
     - Scan link and clock leaf were to be chosen from the new flops' places before any
       placement, which would have hung them on the strip leaves that set the skew
     - high
     - New registers are placed in free rows first, then the leaf and the chain link are
       chosen from those places. The strip leaves take no new register
     - ECO run e1 (eco_patch report), clock check on the ECO database
   * - P2
     - Seven leaves of the register file's clock also drive a dummy load of the tree, so
       filling them to 8 flops gives 9 loads
     - medium
     - Every load but antenna diodes counts toward the 8
     - ECO run e1 (eco_patch report lists the loads of each leaf), electrical check
   * - P3
     - The new flops' scan enable and reset would join nets that already have 8 loads, and
       the capture enable drives 32 muxes
     - medium
     - Side inputs join their buffer tree where a net has room, or through a tap buffer
       per group of 8, and repair_design runs on the new nets
     - ECO run e1, electrical check
   * - P4
     - Tracing the cones through clock and reset pins would copy the register file's clock
       gate and the reset bypass mux
     - medium
     - Only data pins are traced. Clock, reset and scan pins are joined to the database's
       existing trees
     - frozen check (clock_tree), equivalence check
   * - P5
     - Release 1.1's own ECO stage reroutes every wide-rule clock net whole (ten trunk nets
       came out open in r06 without it), which would add 106 nets to nets_rerouted
     - medium
     - Found right in trial e1b: left with their wires, six trunk nets came out open, and
       made again with new guides (e1c) the tree grew to 3.26 ns. The ECO makes again the
       nets it changed, and the 106 wide-rule nets lose only their wires and are routed
       again from the release's own guides; the goal on nets_rerouted allows for them
     - routing check and nets_rerouted of the ECO's sign-off run
   * - P6
     - Timing repair could resize or move a start cell, which the frozen placement forbids
     - low
     - Start cells, unchanged nets and the clock tree are held (dont_touch) through repair,
       and start cells are locked through legalization
     - frozen check (placement), goals cells_moved and cells_resized
   * - B1
     - Found while building: decoding S2 done inside the sequencer moved synthesis's choice
       of which broadcast copy stands for the sequencer's own pass register, so every clock
       gate enable of the new netlist read another copy, and the equivalence check could
       not pair 3,045 registers with the release's database
     - high
     - The sequencer stays unchanged and the top level decodes S2 from the last pass copy.
       Ten remaining name swaps of equal registers are renamed in the database
     - equivalence check of the ECO's sign-off run
   * - B2
     - Found while building: the register file's strip has no free run of sites for a
       16.8 um scan flop, so the new registers sit up to about 500 um from their leaves
     - low
     - No start cell may move. The registers take the nearest free sites in the band
       between the macro rows, and the clock check and sign-off's clocks check hold the
       result
     - clock check on the ECO database, sign-off clocks and slack

Revision B review
-----------------

The revision B power plan (Power, with the floorplan and clock changes) went to one
reviewer who had no part in it, with the requirements, the plan, r15's power record, the
RTL and the flow scripts. The plan was corrected for every row before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-R1
     - ``equalized`` (``output_din``, 32 flops) is put in the channel-pass row with "one gate per
       phase", so it goes behind the phase 2 channel gate. In release 1.2 it also loads in P1
       phase 0 (``pass == PASS_P1 && phase == 3'd0``, rtl/pnce_mac_array.sv), and the r15
       record gives it that two-term enable at 0.146 duty, not 0.098. During P1 the phase 2
       gate stays closed, so ``equalized`` keeps the last P4 value of the previous symbol. The
       slicer reads ``slice_re``/``slice_im`` from it, so every data tone of P1 is decided from
       one stale E and written to the decision bank.
     - high
     - ``equalized`` has a gate of its own with the two-term enable (Power, Clock gating
       table)
     - The MAC array shadow assertions in the latency bench (equalized has its own, seen to
       fail on a wrong enable) and the release bench in rb5 and rb7
   * - B-R2
     - A spare flop with CLK tied low stops the flow and fails sign-off. (1) ``stitch_scan_chains``
       in flow/global_place.tcl runs on every cell with SCE and SCD, and ``flop_clock_port``
       returns nothing for a tie net, so it raises ``scan flop spare_... has no clock from
       core_clk or reg_clk``. (2) The same stage fails on any ``check_setup`` line. A two-flop
       netlist timed with the installed OpenSTA (``sg13g2_sdfrbpq_1`` with CLK on
       ``sg13g2_tielo``, Q open) reports "There is 1 unclocked register/latch pin", so the
       stage stops and sign-off ``constrained`` (check_setup clean) fails too. The plan only
       exempts the project's floorplan and scan check.
     - high
     - The spare flops stay unclocked and out of the chains, as the plan first had it, and
       only they are exempted: stitching, the project's scan and floorplan check and the
       scan shift count skip flops named ``spare_*`` whose CLK is on a tie-low, and the
       placement stage's constraint check leaves out exactly their clock pins. Sign-off's
       early run on the placed database passes constrained with them. Should the final
       sign-off refuse them, they are clocked and stitched instead
     - sign-off's early run on rb1's placement, and structure, equiv, lvs and constrained in
       the sign-off of rb5 and rb7, all passed with the spares
   * - B-R3
     - The BIST port stage is gated on "the sampled bist_en and its later stages" except
       ``bist_sampled.en``. Take core_rst_n low for 4 cycles, then drive bist_en, bist_sel = 2,
       bist_men, bist_wen, bist_addr = 16 and bist_wdata = W in one cycle t. The gate enable in
       cycle t is ``bist_sampled.en``, still 0, so ``bist_sampled.sel/addr/wdata/men/wen/ren``
       keep their old values. ``bist_waiting`` and ``bist_access`` then carry en = 1 with those
       stale fields. The write to channel bank 0 is lost, or a stale access is repeated on a
       stale macro. The interface says that such an access is carried out. A register-level
       proof against release 1.2 cannot pass either, because the gated registers hold while
       release 1.2's follow the pins. ``bist_sampled`` is also a boundary register in the port
       window, which had 48 ps left at the slow corner in r15 (0.252 of 0.3 ns).
     - medium
     - ``bist_sampled`` stays free-running. The waiting and access stages are gated on the
       en of any of the three stages, and the unit is shown on its outputs
     - A bench case with bist_en, bist_men and bist_wen rising in one cycle under core reset,
       read back on bist_rdata, and the clock check's port window at each corner.
   * - B-R4
     - The register file row gives "write and transfer strobes" as the enable. Three of its
       words also load without any write. ``symbols`` (16 flops) counts on ``symbol_done``,
       ``frame_errors`` (16) on ``frame_error``, and ``cpe_re``/``cpe_im`` (32) on
       ``s2_done`` (rtl/pnce_regs.sv). The r15 record lists those terms. On a write-strobe
       gate, SYMBOLS still reads 0 after ten symbols, and CPE_RE keeps its reset value.
     - medium
     - Each register file word keeps its own load term (write, symbol_done, frame_error,
       s2_done) with !initializing in its enable
     - The proof of the register file against release 1.2, and the ``test=registers`` and
       ``test=framing`` runs.
   * - B-R5
     - The starting utilization table does not add up. Its rows give
       54.05 - 1.81 + 0.03 + (0.45 to 0.91) = 52.7 to 53.2%, not 53.2 to 53.7%. Taking 1 to 2%
       of the counted cell area (735,585 um2) gives 7,400 to 14,700 um2, not 9,000 to 18,000.
       The groups in the plan's own table remove about 28,100 um2 of hold cells in r15's
       netlist, not 36,000 (34,900 if the 22 solver words that the 16-flop rule admits are
       gated). About 31 new gates add about 960 um2. That gives 1,075,239 - 28,100 + 960 +
       7,400 to 14,700 over 1,989,280 um2, or 53.1 to 53.4%. scripts/check_floorplan.tcl
       fails outside 53.5 to 54.5%.
     - medium
     - Table corrected to 53.1 to 53.4%. The outline stays, the spare share is not sized to
       reach the band, and the miss is listed with its figure
     - The floorplan report and check of rb1: 53.72% with the spares, inside the band
   * - B-R6
     - The plan keeps the strip feeds at buf_16. flow/cts.tcl creates each strip sibling from
       the leaf's own master (``[$leaf getMaster]``), so a buf_8-only buffer list makes the
       feeds buf_8 as well. The leaf-swap experiment swapped 876 leaves and left the 17 strip
       feeds at buf_16, so it does not cover this. r15's feeds drive 0.124 pF of detour wire on
       average (11,910 um, 2.10 pF over 17). At the slow corner (Liberty, lumped), a buf_8 feed
       followed by the buf_8 strip buffer arrives 58, 92 and 128 ps later than a buf_16 feed at
       0.124, 0.2 and 0.3 pF. The strip registers include the BIST boundary registers, and the
       port window had 48 ps of margin in r15.
     - medium
     - The strip feeds are named buf_16 in the tree script, not taken from their leaf
     - check_clock.tcl at slow and fast (insertion, skew, port window), and the CTS strip
       report.
   * - B-R7
     - cts.tcl gives each tap region one buf_8 gate feed. r15 had 8 gates in 35 copies (4.4 per
       gate) on 8 feeds. The plan adds about 28 core_clk gates (array lines, p_line, x_line,
       five channel phases plus ``equalized``, ``sol_wide_re``, eight accumulator words,
       coefficients, skid, BIST and about six register file words). Most of them span the band,
       so there are about 150 gate copies, or about 19 per feed against the fanout limit of 8.
       The FANOUT LIMIT step then adds a buf_8 split level on every gated path only, and the
       balance step moves the taps up to the 2.4 ns ceiling to follow. Insertion cannot then
       stay at or below release 1.2's 2.464 ns, as the plan asks. The always-on gate copies and
       splits (about 3.35 and 34 uW each in r15) add about 1 mW that the saving does not count.
     - medium
     - One gate feed per group of at most eight gate copies, at the tap as before. The
       copies and feeds are in the power figures of rb5 and rb7
     - ct1 and rb3: latest gated tree mean at the tree stage 2.591 to 2.465 ns, insertion
       2.656 to 2.550 ns (scripts/check_clock.tcl)
   * - B-R8
     - The plan says the tree copies and balances every gate on a port clock. cts.tcl copies
       gates and adds drivers only for core_clk sinks, and the balance loop leaves out gates
       whose CLK is on reg_clk. The register row includes ``u_regs.reg_rdata`` (16 of the 41
       reg_clk boundary registers, enable duty 0.0031). Gating it puts an unbalanced
       ``sg13g2_slgcp_1`` (0.19 to 0.39 ns at slow for 0.01 to 0.06 pF) and a tree root
       behind these output registers only. check_clock.tcl holds reg_clk boundary registers
       within 0.3 ns of their mean as well.
     - low
     - reg_clk registers stay ungated, and the plan says that only core_clk gates are
       added
     - rb2 failed the port window on the skid gate (0.689 ns), which then went too; rb5 and
       rb7 pass it (0.236 and 0.250 ns)
   * - B-R9
     - The modes paragraph drops the accumulators' unit gate, and the table moves the eight
       words to their own gates. ``u_acc_gate`` also clocks ``acc_in_re``/``acc_in_im``
       (132 flops), the ``add_*`` flags, ``g13_lane`` and ``b1_lane``. On core_clk these
       capture lane results through S1, P2, S2 and P4. That costs about 0.5 mW of clock power
       (142 x 0.0433 pJ x 137.5 MHz x 0.57) plus data toggles, and it breaks the plan's own
       rule that each register keeps release 1.2's value in every cycle.
     - low
     - ``u_acc_gate`` stays for the accumulators' input and add stages, and the word gates
       AND acc_enable
     - The accumulator shadow copies in the array's unit bench, and the power check.
   * - B-R10
     - The new gates of registers with an asynchronous reset leave out ``in_reset``, which the
       release adds to its solver and reciprocal gates so that "a simulation starting with the
       reset already low still gives them an edge in reset" (rtl/pnce_sequencer.sv). These are
       the coefficient copies (reset c0 = 4096, relied on by P1 after a core reset),
       ``c0pow``, ``cpe_re`` (ONE_Q14), ``symbols``, ``frame_errors`` and the skid. With the
       installed Verilator 5.046 and random initialization, an ``always_ff`` with an
       asynchronous reset whose clock never rises while the reset is held from time zero keeps
       a random value (0110 and 1010 for seeds 1 and 2, reset value 0101).
       tb/unit/output_tb.sv starts that way.
     - low
     - Every new gate whose registers have a reset ORs in_reset into its enable
     - The unit benches that start in reset (output, solver) with the gates in place, and
       gatesim from random starts.
   * - B-R11
     - Power arithmetic. The gating estimate for the plan's groups (14.3 mW on sign-off's
       basis, 10.0 on Liberty's, plus at most 1.8 for BIST) contains 6.7 mW of buf_16 leaf
       share. The 7.5 mW leaf-swap saving was measured with every leaf clocked. About 2,150
       gated flops share roughly 2.7 mW of that overlap. The table also claims 9 to 10 mW for
       sizing where 7.5 is measured. About 1 mW of new gate copies and splits is not counted
       (B-R7). The goal still holds: about 81 - (11.3 + 7.5 - 2.7 - 1.0) = 66 mW on the
       Liberty basis, or 61 mW on sign-off's.
     - low
     - One combined estimate of about 61 to 66 mW, with the inner-level saving marked as
       unmeasured
     - Sign-off power on the first revision B run, split by scripts/power_breakdown.tcl.
   * - B-R12
     - The SRAM pin-buffer reach is set from "the pin's capacitance limit". Only A_DOUT has
       one (max_capacitance 0.064 pF). The inputs (A_DIN, A_ADDR, enables, BIST pins) carry
       only max_transition 0.5952 ns, and 469 of the 538 pin buffers sit at inputs, so the
       rule gives them no reach. The rest is left to repair_design, whose far drivers in r07
       met the limit on estimates but routed to 0.63 and 0.70 ns at A_DIN[11] and
       A_BIST_DIN[44].
     - low
     - An output keeps its buffer beyond 147 um (half of 64 fF in wire), an input where its
       transition without the buffer would pass 0.3 ns (half of 0.595 ns), and SRAM pin
       transition is checked at the slow corner on the routed design
     - The place-stage report of SRAM pin slew and load at slow, and the routed
       ``electrical`` check.

ECO 2 review
------------

The ECO 2 plan (the specification's section "ECO 2: capture status bits" at release 2.1), the interface rows for the two
new STATUS bits and the RTL patch went to one reviewer who had no part in them, with the
requirements. The reviewer also ran the tap finder, the patch and the branch route on
release 2.0's database in a scratch folder. The plan, the interface and the stage were
corrected for each row before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The branch router cannot reach some spare pins cleanly, so the route stage ends with
       a violation. With the plan's first spare rule, ``spare_band_0_nand_1`` (rdata_or_6) is
       reached on Metal1 across the VDD rail (short at 117.92, 310.72). With the script's
       next rule, input A of ``spare_band_0_nand_2`` is reached within Metal2 spacing of the
       group's tie net, which stays (111.74, 311.71). The stage assumed that tie nets give
       way, but they are held, and input pins were never judged.
     - high
     - The route stage now fails on any violation. Both spares are listed in
       ``eco/spares_avoided.txt`` with the trial that showed it, and the plan states the
       reach rule that the script applies
     - The release run's branch route with no violation, and sign-off's drc on release 2.1
   * - R2-2
     - A touched net with a port is rerouted to its port. In a trial the scan enable source
       was the scan_en port net itself, whose pin is on Metal4 at the south edge. The
       scratch copy keeps the port, so the router added Metal3 jogs and a Via3 at
       (268.80, 0.36), 179 um outside the window where no other net was held.
     - high
     - Nets with a port are left out as clock, reset and scan enable sources, and the route
       stage fails on any branch shape outside the window
     - The patch report of the release run (scan enable taken from a buffered net) and the
       window check in ``eco/route.tcl``
   * - R2-3
     - The row "core reset during a CPE_RE read" says that request_cut is always set. A
       reset after the core has carried the read out lets the read complete with its data,
       and a request raised after core_ready fell waits through the initialization pass and
       returns 0x4000, both with request_cut 0.
     - medium
     - The row gives the three outcomes, and the status-bit row says that both bits are 0
       after the reset in all three
     - The patched bench's resets test, which accepts exactly those three outcomes
   * - R2-4
     - Two new rows are unclear at their edges. A capture in the cycle of a CPE_RE read sets
       cpe_fresh when it was 0, so it does not "stay" 1. A CPE_RE read "with no capture since
       the last one" clears cpe_fresh when the last read met a capture in its own cycle.
     - low
     - "cpe_fresh is 1 after it", and the second row is stated for cpe_fresh 0
     - The patched bench's same-cycle and repeated-read checks
   * - R2-5
     - The plan does not match the script and the measured paths: the spare groups named,
       the start points of the new paths (the solver's done flag, the sequencer's pass copy
       and initialization state, and the chain link's flop), and the old D nets of read
       bits 5 and 6, which lose all their wire and are routed whole.
     - low
     - The plan's section rewritten from the stage and its report
     - ``runs/e2_eco2.rst``

Register port reset review
--------------------------

The repairs of the register port against its resets (specification, Clocks, resets and
modes, and the interface rows for requests met by a core reset) went to one reviewer who
had no part in them, with the requirements and the plan. The reviewer worked the cases
through the RTL and simulated them in a scratch bench of the register file with the
initialization pass, in which the handshake's copy of the ready level could arrive 0.3 ns
after the port sequence's. The RTL and the interface were corrected before the layout run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first repair cleared the ready synchronizer with core_ready, so its output fell
       asynchronously and reached about 25 reg_clk flops directly (port sequence, reg_ack,
       reg_rdata, request_cut, and through req_start and req_abort the request level and the
       holding registers). A core reset 0.15 ns before a reg_clk edge, with the handshake's
       copy 0.3 ns late, let the port sequence cut a TONE_INDEX write while the request
       level stayed high, and the core carried the write out after the pass. An ENTRY write
       raised in the same way was carried out twice for one reg_ack.
     - high
     - The register side takes the core reset from a reset synchronizer of core_rst_n in
       reg_clk and core_ready from a two-flop synchronizer. One flop (``ready_q``) samples
       their AND, and the port sequence decides on that flop alone
     - The review bench on the final RTL with the 0.3 ns skew (both cases pass), the crossing
       check, test=resets
   * - P2
     - A W1C of core_restarted raised during a core reset waits for the pass, and its
       acknowledge then clears the bit that the end of that pass has just set, so STATUS
       reads 0x000 and the host sees no restart. Release 2.1 does the same.
     - medium
     - Not changed, since the write is carried out after the event, as for every sticky bit.
       The interface now gives the outcome in the table of requests that meet, and says
       that a host that must see the restart reads STATUS first
     - Interface specification, Requests that meet
   * - P3
     - The register file's unit bench still wired the ready level and the clocks as before
       the repairs, with no initialization pass and one clock for the gated and free core
       sides, so none of the repairs was exercised there
     - low
     - ``tb/unit/regs_tb.sv`` wired as the top, with the gate, the pass and the three cases
     - ``tb/unit/run_periphery.sh``
   * - P4
     - The crossing comment in the functional SDC no longer held while core_ready cleared the
       synchronizer
     - low
     - With P1's fix every crossing ends on a two-flop synchronizer or held data again, and
       the reset comment names the register side's reset synchronizer of core_rst_n
     - sign-off's exceptions and crossings checks
