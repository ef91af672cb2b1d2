Cascais-PNCE interface
======================

This is what the FFT, the demapper, the host and the test equipment see of ``pnce``. The
arithmetic behind the results is in the specification (Cascais-PNCE specification, Arithmetic).

Ports
-----

============== === ===== ========== ==========================================
port           dir width clock      use
============== === ===== ========== ==========================================
core_clk       in  1                137.5 MHz, shared with the FFT and demapper
core_rst_n     in  1     async      core reset, low active
reg_clk        in  1                50 MHz, asynchronous to core_clk
reg_rst_n      in  1     async      register-side reset, low active
s_tone_tdata   in  32    core_clk   I [31:16], Q [15:0], Q1.15
s_tone_tvalid  in  1     core_clk
s_tone_tlast   in  1     core_clk   on beat 255 of each symbol
s_tone_tready  out 1     core_clk
m_out_tdata    out 48    core_clk   E I [47:32], E Q [31:16], 1/abs(J0 H)^2 [15:0] (Q6.9)
m_out_tvalid   out 1     core_clk
m_out_tlast    out 1     core_clk   on beat 255 of each symbol
m_out_tready   in  1     core_clk
reg_req        in  1     reg_clk
reg_write      in  1     reg_clk
reg_addr       in  6     reg_clk
reg_wdata      in  16    reg_clk
reg_ack        out 1     reg_clk    one-cycle pulse
reg_rdata      out 16    reg_clk    valid with reg_ack
test_mode      in  1     static     1 in the shift mode
scan_en        in  1     shift
scan_in        in  9     shift      [7:0] core_clk chains, [8] reg_clk chain
scan_out       out 9     shift
bist_en        in  1     core_clk
bist_sel       in  3     core_clk   macro select
bist_addr      in  8     core_clk
bist_wdata     in  48    core_clk
bist_men       in  1     core_clk
bist_wen       in  1     core_clk
bist_ren       in  1     core_clk
bist_rdata     out 48    core_clk
============== === ===== ========== ==========================================

Every input is registered at the boundary and every output comes from a register, except
m_out_tready, which drives the output register's load enable directly. Both streams follow
AXI4-Stream: TVALID never falls without a transfer, and TDATA and TLAST are stable while
TVALID is high.

Tone stream
-----------

A symbol is 256 beats in tone order, with TLAST on beat 255. s_tone_tready is high while a
tone bank is free to fill, and low while the core is in reset or in its initialization
pass. Because s_tone_tready is a register, the intake keeps one place in reserve. When the
other bank is still in use, ready can therefore fall one beat before the end of a symbol
and rise again for the last beat, which shows as a one-cycle gap after a gap in TVALID. At one beat per cycle the next symbol fills its bank while the current one is in the
passes, so the FFT sees no back-pressure in steady state.

- A TLAST before beat 255 drops the symbol whole, and the next beat starts a new symbol.
- A beat 255 without TLAST drops the symbol whole, and beats are then discarded up to and
  including the next TLAST.
- Each drop sets STATUS.frame_error and adds one to FRAME_ERRORS. A dropped symbol gives no
  output and leaves the estimator's state unchanged.
- -32768 in either component is taken as -32767.

Result stream
-------------

Each accepted symbol gives 256 beats in tone order, with TLAST on beat 255, on average at
most one beat every two cycles, and two in consecutive cycles after m_out_tready has been
low (the output stage holds an output register and one skid register). The output
buffer holds one symbol, so the demapper may hold m_out_tready low for up to about one
symbol period without slowing the estimator. Beyond that P4 holds, the passes wait, and the
intake stops accepting once both tone banks are full. No result is lost or repeated.

Register port
-------------

The master raises reg_req with reg_write, reg_addr and reg_wdata and holds them until
reg_ack, a one-cycle pulse that carries reg_rdata (free with the acknowledge of a write).
It drops reg_req after reg_ack and may raise it again in the next cycle. Every register
lives in the core domain, so an access crosses the handshake and takes about 8 reg_clk
cycles.

====== ============= ======== ==========================================================
addr   name          access   bits
====== ============= ======== ==========================================================
0x00   CTRL          RW       [0] run. [1] apply: write 1 to copy SETTINGS into the
                              pending set (reads 0)
0x01   SETTINGS      RW       [2:0] qam_bits (bits per axis, 0 is taken as 1 and 7 as 6),
                              [6:4] forgetting shift f, [8] train. Reads back as
                              written, qam_bits 0 and 7 too
0x02   ACTIVE        R        the settings in effect, as SETTINGS (qam_bits 0 and 7 read as
                              1 and 6)
0x03   TONE_INDEX    RW       [7:0] tone of the next ENTRY write
0x04   ENTRY         W        [12] pilot flag, [11:0] point index on the 4096 grid
                              (reads 0)
0x05   STATUS        R, W1C   [0] core_restarted, [1] entry_error, [2] solve_fallback,
                              [3] frame_error, [4] request_cut, [5] cpe_fresh (read
                              only), [6] cpe_missed, [8] busy (read only, 1 from the
                              start of P1 to the end of P4)
0x06   FRAME_ERRORS  R, W     dropped symbols, saturating at 65535; a write clears it
0x07   SYMBOLS       R, W     symbols written to the output buffer, wrapping; a write
                              clears it
0x08   CONFIG        R        [3:0] LANES, [8:4] write-back latency
0x09   CPE_RE        R        [15:0] real part of J0 (Q2.14) of the last completed S2. A
                              read also takes that J0's imaginary part for CPE_IM
0x0A   CPE_IM        R        [15:0] imaginary part of the J0 whose real part the last
                              CPE_RE read returned
others               R, W     read 0, writes ignored, acknowledged
====== ============= ======== ==========================================================

Reset values are run = 0, SETTINGS = ACTIVE = 0x0002 (16-QAM, f = 0, train = 0),
TONE_INDEX = 0, every counter and status bit 0, CPE_RE = 0x4000 and CPE_IM = 0x0000
(J0 = 1). Unused bits read 0. Writes to the read-only registers are acknowledged and
ignored. CPE_RE and CPE_IM come with release 1.2 (ECO 1). In release 1.1 both addresses
read 0. STATUS.cpe_fresh and STATUS.cpe_missed come with release 2.1 (ECO 2). In release
2.0 and earlier both bits read 0.

Settings
~~~~~~~~

SETTINGS is a shadow. Writing CTRL with apply = 1 copies it into a pending set, and the
pending set becomes ACTIVE at the next symbol boundary (the start of P1), so a symbol never
mixes settings and a set is never taken half written. A second apply before the boundary
replaces the pending set. An apply executed in the same core cycle as the boundary waits
for the next boundary.

The run bit starts and stops the passes at symbol boundaries. Clearing it lets the symbol
in the passes finish, and the sequencer then stops at the boundary.

Pilot table
~~~~~~~~~~~

The host writes the tone index once, then one ENTRY per tone. Each ENTRY write goes to the
decision bank at once and increments TONE_INDEX (255 wraps to 0). It is accepted only while
run is 0 and the sequencer has stopped at a boundary (STATUS.busy = 0). Otherwise it is
acknowledged without effect, TONE_INDEX stays, and STATUS.entry_error is set. A full table
takes about 260 register accesses, or about 40 us.

A data tone's entry has the pilot flag 0, and its index is overwritten by each decision.
Pilot entries are never overwritten. For acquisition the host writes every tone as a pilot
with its training point, sets train = 1 and f = 0 and applies them, and after a symbol or
two returns to train = 0 with its working table.

Status
~~~~~~

The sticky bits are set by their events and cleared by writing 1. An event in the cycle of
the clearing write sets the bit again.

- core_restarted is kept on the register side. It means that the core settings, the pilot
  table and the counters are back at their reset values.
- request_cut is kept on the register side. It is set when a request already passed to the
  core met a core reset and was ended by the register side. Such a request was carried out
  before the reset or not at all. The register side passes a request to the core one
  reg_clk edge after an edge at which it sampled both reg_req and a ready core (core_rst_n
  high and the initialization pass over). A request first sampled after core_rst_n fell
  therefore waits instead, and when core_rst_n falls within about a nanosecond of that
  edge either outcome can occur.
- core_restarted is set on every end of a core initialization pass, including the first one
  after both resets. A pass that ends while reg_rst_n is low sets it once the register
  reset has been released. A register reset alone does not set it, and it clears
  core_restarted like request_cut.
- solve_fallback is set when a solve found a pivot below its threshold or abs(J0) below 1/8
  and returned J = (0, 1, 0).
- cpe_fresh and cpe_missed follow the common phase error captures and the CPE_RE reads
  (next section). cpe_fresh is read only, and writing STATUS never changes it. cpe_missed
  is sticky and cleared by writing 1, like the bits above.

Common phase error
~~~~~~~~~~~~~~~~~~

In the core cycle in which the solver finishes the second solve (S2) of a symbol, the core
captures J0 as the solver gives it: the solved value, or (16384, 0) after a fallback solve
or with train = 1. S1 results are never captured. A CPE_RE read returns the real part of
the latest capture and, in the same core cycle, copies that capture's imaginary part into
the value that CPE_IM returns. A pair read as CPE_RE and then CPE_IM therefore always comes
from one capture, whatever captures fall between the two reads. CPE_IM returns the same
value until the next CPE_RE read, and 0x0000 if there has been none since the core reset.

The core carries out a read two or three core_clk edges after the request reaches it,
somewhere between reg_req and reg_ack, so a capture in that window may or may not be seen
by the read. A capture in the very cycle of the CPE_RE read is not seen by it, and the next
CPE_RE read returns it.

After SYMBOLS has counted symbol n, the pair holds symbol n's J0 until the next symbol's S2
completes. With the next symbol already waiting that is about 3,900 core cycles (28 us) at
LANES = 2, the time of its P1, S1, P2, P3 and S2. A host that must know the symbol reads
CPE_RE within that time. To detect a pair broken by a core reset, the host clears
STATUS.core_restarted before the CPE_RE read and reads STATUS after the CPE_IM read.

From release 2.1 two STATUS bits tell the host whether it keeps up with the captures. Both
count the CPE_RE reads that the core carries out, whether or not their data reach the host.

- cpe_fresh is 1 while no CPE_RE read carried out by the core has returned the latest
  capture. A capture sets it and a CPE_RE read clears it. A capture in the very cycle of a
  CPE_RE read leaves it set, since that read returns the earlier capture.
- cpe_missed is set by a capture that replaces a capture that no CPE_RE read has returned,
  that is a capture while cpe_fresh is 1. A capture in the cycle of a CPE_RE read does not
  set it, since that read returns the capture being replaced. Writing 1 to bit 6 clears it,
  and a capture that sets it in the cycle of that write leaves it set.
- Both are core-domain bits. The core reset clears them, and the register reset alone
  leaves them as they are. CPE_RE and CPE_IM reads, STATUS reads and writes of bit 5 change
  neither, except as stated.

A host that polls reads STATUS and, when cpe_fresh is 1, reads CPE_RE and CPE_IM. A STATUS
read after the pair with cpe_fresh = 0 and cpe_missed = 0 shows that the pair was the
latest capture and that no capture was lost since the host last cleared cpe_missed. A
capture that lands between the CPE_RE read and that STATUS read shows as cpe_fresh = 1.

Requests that meet
------------------

================================================= ==============================================
case                                              outcome
================================================= ==============================================
apply and symbol boundary in one cycle            the apply waits for the next boundary
two applies before one boundary                   the later pending set is taken
ENTRY while running or mid-symbol                 no effect, entry_error set, index unchanged
run cleared mid-symbol                            the symbol completes, then the passes stop
W1C and a status event in one cycle               the bit stays set
counter write and a count event in one cycle      the counter reads 1 (the event counts)
bist_en while core_rst_n is released              ignored, traffic unaffected
core reset during a register request              if its acknowledge reached the register side
                                                  first, it completes with its data. If it
                                                  had been passed to the core and no
                                                  acknowledge came, it ends with reg_ack
                                                  (rdata 0x0000) and request_cut set, and was
                                                  carried out before the reset or not at all.
                                                  If it had not yet been passed to the core,
                                                  it waits like a request raised in the reset
request raised while the core is in reset or      waits, and is served once the initialization
initializing                                      pass has ended
initialization pass ending while reg_rst_n is     core_restarted is set once reg_rst_n has
low                                               been released
W1C of core_restarted raised in a core reset or   waits, and then clears the bit that the end
initialization pass                               of the pass has just set, so a host that
                                                  must see the restart reads STATUS first
register reset during a request                   the register side forgets it; the core drops
                                                  it if it has not acted, else completes it
                                                  once, and no acknowledge reaches the new port
core reset mid-traffic                            output stops at once, the intake refuses
                                                  beats, the initialization pass runs, then
                                                  the core starts again from its reset state
both resets together                              both sides start from reset
capture and CPE_RE read in one core cycle         the read returns the earlier capture, and
                                                  CPE_IM its imaginary part
capture between the CPE_RE and CPE_IM reads       the pair comes from the earlier capture
CPE_IM read with no CPE_RE read since reset       0x0000
core reset between the CPE_RE and CPE_IM reads    CPE_IM returns 0x0000 and CPE_RE 0x4000,
                                                  core_restarted is set
core reset during a CPE_RE read                   as for every register request: if its
                                                  acknowledge reached the register side first,
                                                  it completes with its data. If it had been
                                                  passed to the core and no acknowledge came,
                                                  it ends with reg_ack (rdata 0x0000) and
                                                  request_cut set. If it had not yet been
                                                  passed to the core, it waits for the
                                                  initialization pass and returns 0x4000
register reset during a CPE_RE read               the core may still carry the read out and
                                                  reload CPE_IM, so the host starts the pair
                                                  again with a CPE_RE read
capture and CPE_RE read in one core cycle, for    cpe_fresh is 1 after it (the read returns
the status bits                                   the earlier capture), cpe_missed unchanged
capture while cpe_fresh is 1, no CPE_RE read in   cpe_missed set, cpe_fresh stays 1
that cycle
capture while cpe_fresh is 0                      cpe_fresh set, cpe_missed unchanged
CPE_RE read with cpe_fresh 0                      returns the same capture as the last read,
                                                  cpe_fresh stays 0, cpe_missed unchanged
capture and a W1C of cpe_missed in one cycle      cpe_missed stays set if the capture sets it,
                                                  else it is cleared
W1C of STATUS with bit 5 set                      cpe_fresh unchanged
core reset during a CPE_RE read, for the status   both bits 0 after the reset and
bits                                              core_restarted set, whichever of the three
                                                  outcomes above the read has
register reset during a CPE_RE read, for the      if the core carried the cut read out,
status bits                                       cpe_fresh is 0 and the capture that it
                                                  took counts as read: a later capture sets
                                                  cpe_fresh but not cpe_missed, so that one
                                                  capture can be lost without cpe_missed. If
                                                  cpe_fresh reads 1 after the reset, either
                                                  the read was dropped or a capture came
                                                  since. Either way the next CPE_RE read
                                                  returns the latest capture
both resets together, for the status bits         both bits 0, CPE_RE 0x4000, CPE_IM 0x0000
W1C of STATUS during the initialization pass      waits for the end of the pass like every
                                                  request, then clears nothing (both bits
                                                  are 0 after the core reset)
================================================= ==============================================

Resets
------

Each reset is asserted asynchronously and released synchronously, and must be held for at
least 4 cycles of its own clock. A core reset clears the core domain except the BIST
boundary registers. It does not clear the SRAMs, so the initialization pass rewrites them
(about 2 us), and register requests wait through it. A register reset clears only the
register side.

Counting the first core_clk edge at which core_rst_n is high as edge 1, the
initialization pass writes its first address at edge 6 and s_tone_tready rises at edge
262. A release close to an edge can resolve a cycle later in the reset synchronizer, which
moves both by one edge.

SRAM BIST
---------

BIST runs while core_rst_n is asserted. bist_sel picks a macro: 0 and 1 the tone banks,
2 and 3 the channel banks, 4 the decision bank, 5 the output buffer (6 and 7 select none).
bist_en low selects no macro, as bist_sel 6 and 7 do. bist_men, bist_wen, bist_ren,
bist_addr and bist_wdata drive the selected macro's BIST port, with the 16 and 32-bit
macros taking the low bits, and bist_rdata reads 0 above the macro's width. A read issued
in cycle t appears on bist_rdata in cycle t + 6 (input register, two cycles level with the
reset synchronizer, macro, capture register, output register). The accesses of the first
two cycles after a change of bist_sel or bist_en are not carried out, and the one in the
last cycle before it is.

core_rst_n reaches the BIST selects through a two-flop synchronizer, and each access waits
two cycles for it. An access sampled at a core_clk edge is carried out if core_rst_n is low
at that edge, at the three edges before it and at the edge after it. An access sampled at
an edge where core_rst_n is high is ignored, at either end of a reset, so the first access
after the release is always ignored. Accesses at the first three edges and the last edge of
a reset may be carried out or ignored, since the selects rise with the synchronized reset
and the macro's enable is then held low for two cycles. The initialization pass after the reset rewrites the channel banks and the
decision bank whatever the march left there, and starts only once the BIST selects have
dropped.
