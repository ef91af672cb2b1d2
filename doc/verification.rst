Verification
============

The top-level testbench ``tb/pnce_tb.sv`` drives ``pnce`` through its ports alone and checks
every result beat bit-exactly against the reference model. It was written from the
specification (Cascais-PNCE specification) and the interface specification (Cascais-PNCE
interface), not from the RTL. The unit benches under ``tb/unit`` cover the reciprocal, the
slicer, the solver and the write-back latency on their own.

Expected outputs
----------------

``model/gen_cases.py`` runs the bit-exact model ``model/pnce_model.py`` over each case and
writes three files into ``tests/cases``, each opening with a line that names the generator:

- ``NAME.cfg.hex``: the symbol count, the settings of each symbol, the 256 pilot entries and
  the fallback flag of each symbol's solves
- ``NAME.tones.hex``: the FFT's beats, 256 per symbol
- ``NAME.expect.hex``: the 48-bit result beats

A case can also carry a condition that the generator checks on the model's own sums, and
generation stops with an error when it does not hold. upper_ici uses this (see below).

The bench loads a case with ``$readmemh`` and fails the run if a file is missing or shorter
than its symbol count. It writes the pilot table and the settings through the register
port, streams the tones and compares every m_out_tdata beat and its TLAST with the model's.
After the last beat it reads STATUS, FRAME_ERRORS, SYMBOLS and ACTIVE and checks them
against the case. Nothing the bench expects is derived from the RTL.

Every run also checks:

- the result stream under a random m_out_tready: TVALID never falls before its transfer, and
  TDATA and TLAST hold while stalled
- s_tone_tready and m_out_tvalid low during a core reset
- s_tone_tready rising exactly at edge 262 after every release of core_rst_n in functional
  mode, and no earlier than the 256 cycles of the initialization pass after a release in
  test mode, which bypasses the reset synchronizer
- that every reg_ack pulse answers a request of the bench, and that no request waits more
  than 1,000 reg_clk cycles
- a 2 ms watchdog

Bench runs
----------

The sign-off command allows twelve runs. The second seeds of test=resets and test=framing
gave way to test=bist_release and test=cases.

============================================ ===============================================
run                                          checks
============================================ ===============================================
test=workload +seed=1                        12 symbols at one beat per cycle, the cycles per
                                             symbol against 10,500/LANES + 300, ready at 70%
                                             for the second half
test=qam +seed=2                             4- to 4096-QAM with gaps in the tone stream,
                                             qam_bits 0 and 7 taken as 1 and 6
test=acquire +seed=3                         acquisition with every tone a pilot, window
                                             offset, 6 dB fade, weak signal
test=settings +seed=4                        applies replaced before the boundary, ACTIVE
                                             read during each symbol, an apply with no traffic
test=framing +seed=5                         early and missing TLAST, FRAME_ERRORS, the
                                             register map and W1C
test=registers +seed=6                       reset values, the full pilot table with no
                                             traffic (average access time), ENTRY refused
                                             while running or busy, unmapped addresses
test=resets +seed=7                          both resets from a random start, each reset in
                                             traffic, each reset in each cycle of a
                                             register transfer, resets in test mode
test=bist +seed=8                            initialized contents, a march of every macro,
                                             writes under scan_en, changes of bist_sel, BIST
                                             pins toggling during traffic, contents left by a
                                             case
test=singular +seed=9                        solve_fallback per symbol, small pivots
test=stall +seed=10                          m_out_tready gaps longer than a symbol, no result
                                             lost or repeated, throughput afterwards
test=bist_release +seed=11                   BIST writes at each offset from each end of a
                                             core reset, then a case after writes across
                                             the release into channel bank 0
test=cases +cases=fade12,fade20,upper_ici    flat fades of 12 and 20 dB against the channel
+seed=12                                     bank, and a solve whose common shift is set by
                                             b3 alone
============================================ ===============================================

``signoff run signoff/pnce.toml --only bench,coverage -j 4`` on the working tree of this
change passes all twelve runs, which take 2.34 s of simulation together, with 99.65% of
lines (1,424 of 1,429) and 99.13% of branches (568 of 573) covered. test=workload gives
5,253 cycles per symbol, and test=registers 7.00 reg_clk cycles per register access.

Release of a core reset
-----------------------

The interface specification (Cascais-PNCE interface, Resets) counts the first core_clk edge
at which core_rst_n is high as edge 1, and has s_tone_tready rise at edge 262. The bench
drives every release at a falling edge of core_clk, half a period away from the edge that
samples it, so the one-edge uncertainty of a release close to an edge does not arise and
the exact figure applies. The monitor counts edges from the release to the first cycle in
which s_tone_tready is high, in every run and after every release, and fails on any other
count. Every release in the twelve runs of this change gave 262.

The first write of the initialization pass (edge 6) cannot be seen at the ports, because
every BIST access sampled after the release is ignored, so it is not checked.

A shift set by b3
-----------------

The solve (Cascais-PNCE specification, Solve) normalizes by a common shift taken from the
largest of the G entries and half the b entries. In the earlier cases a G entry always set
it, and a solver that left b3 out went unseen. upper_ici has every tone a pilot at plus or minus 10,752 and a received signal
of 0.5 P_k + 1.5 P_(k+1), rotated by 0.3 rad, with small random lower ICI and 30 dB SNR.
With H = 1 the largest G entry is near 0.86 x 2^34 and half of b3's real part near
1.22 x 2^34, so every solve takes s = 21, against 20 without b3. The case runs three symbols
at 16-QAM and f = 1.

The generator checks this in the model for every solve of the case. It fails when the upper
term is cut to 1.6 times the signal (0.8 P_(k+1)):
``ValueError: case upper_ici: symbol 0 S1 takes s = 20 without b3 as well``.
The model with b3 left out of the shift changes all 768 output words of upper_ici and none
of any other case.

BIST at each end of a core reset
--------------------------------

test=bist_release starts from random inputs with both resets released, then applies both
resets. For each of the six macros and each offset from -4 to 4 it writes a background to
addresses 0 to 11 under reset and releases core_rst_n with bist_en held high and one write
to address 5 at that offset. After the initialization pass it asserts core_rst_n with one
write to address 9 at the same offset, and reads the macro back under that reset.

An offset counts cycles from the one in which core_rst_n changes, so at offset 0 the access
and the new level of core_rst_n are sampled at the same edge. The rule of the interface
specification (Cascais-PNCE interface, SRAM BIST) gives:

================================= ====================== ======================
write                             release                assertion
================================= ====================== ======================
must be ignored                   offset 0 and later     offsets before 0
may land or be lost               offset -1              offsets 0 to 2
must land                         offset -2 and earlier  offset 3 and later
================================= ====================== ======================

The bench prints the outcome of every free write. On the working tree, on every macro, the
write at offset -1 of the release was ignored, and at the assertion the writes at offsets 0
and 1 were ignored and the one at offset 2 landed.

Writes to the channel banks and the decision bank are overwritten by the initialization
pass, so after the release every channel bank address must read H = 1 and 1/abs(H)^2 = 1,
and every decision bank address 0. This also catches an initialization write that the
wrapper's blanking drops. The run ends with a write in every cycle from offset -4 to 4 into
channel bank 0 and a 16-QAM case, which must match the model bit for bit, because P1 of its
first symbol reads that bank.

The bench also holds the BIST read latency to the stated t + 6 cycles.

Checks seen to fail
-------------------

Each new check was run once against a design that breaks it:

- The release count, on a copy of the RTL with ``u_core_reset.meta`` tied high: test=workload,
  test=resets and test=bist_release fail with ``s_tone_tready rose at edge 261 after the
  release of core_rst_n, not at edge 262``.
- The BIST rule at the assertion, on a copy of the RTL whose selects wait for two more
  cycles of synchronized reset: test=bist_release fails with ``BIST select 0, offset 3 from
  the assertion: the write was lost``.
- upper_ici, on a copy of the solver whose scan drain ends at once: 768 of its 768 beats
  mismatch in test=cases. The generator's own check is shown failing above.

Gated registers of the MAC array
--------------------------------

The registers of the MAC array that load in few cycles sit behind their own clock gates
and have no hold multiplexer. The array is too large for an equivalence proof against
release 1.2, so the write-back latency bench (``tb/unit/run_latency.sh``) binds
``mac_array_shadow`` into it. At every core_clk edge the shadow computes release 1.2's
update of each gated register from the array's registers before the edge, with each gate
written as an enable, and compares the result with the register half a cycle later. There
is one assertion per gate. Because every cycle starts from the array's own registers, a
match in every cycle means that the gated registers hold what release 1.2 would hold, from
any start. The two symbols of the bench check 11,035 cycles, and the bench fails when no
cycle was checked.

Each assertion was seen to fail on a copy of the RTL with one wrong enable, at its own
line of ``tb/unit/mac_array_shadow.sv``:

=========================== ============================================ ===========
gate                        wrong enable                                 assertion
=========================== ============================================ ===========
tone lines                  active in phase 1                            tone_line_gate
point line                  active in phase 2                            point_line_gate
P line                      active in phase 3 (P1's p_write alone)       p_line_gate
channel phase 0 to 4        channel pass in the next phase               channel_gate_0 to 4
equalized                   channel phase 2 without P1 phase 0           equalize_gate
solver result               S1 alone                                     solve_gate
each accumulator word       another word's add flag                      g11_gate to b3_gate
every accumulator word      acc_enable left out                          g11_gate
=========================== ============================================ ===========

``signoff run signoff/pnce.toml --only design,bench,coverage,mutants -j 4`` on this change
passes the 16 bench runs at 5,253 cycles per symbol, with 99.65% of lines and 99.12% of
branches covered, and catches 27 of 30 mutants (90.0%) and 16 of 20 in control logic
(80.0%). One survivor sits on the gated registers. ``sol_wide_re[1]`` stuck at 0 (18) only
reaches j0_power, which feeds the fallback test against 2^22 and the reciprocal. The
reciprocal reads only the 16 bits from the leading one down, and a j0_power under 2^22 gives
the unit result, so bit 1 never reaches an output. Release 1.2's survivors 90 and 93, wrong
loads of equalized and x1_mant, were not drawn this time. A wrong enable on their gates
fails the shadow assertions above.

Clock gate proofs
-----------------

Revision B puts registers that load rarely behind clock gates of their own, so that each
loads on every edge of its gated clock and loses its hold multiplexer. Each gated register
must hold exactly what its release 1.2 register holds, in every cycle. We show this against
release 1.2's RTL as revision B's first commit (da07970) holds it, with ECO 1 folded in.

=========================== ============================================ ================ ============
unit                        gated registers                              shown by         time
=========================== ============================================ ================ ============
register file and handshake cpe_re, cpe_im, cpe_im_read, symbols,        proof ``regs``   58 s
                            frame_errors, run, shadow settings, pending,
                            tone_index, core_write, core_addr,
                            core_wdata, hold_rdata
BIST port stage             the access words of the two stages behind    proof ``bist``   2 s
                            the port stage
sequencer                   j1, jm and c0 copies, c0pow, entry_addr,     shadow in the    one latency
                            entry_word                                   latency bench    bench run
=========================== ============================================ ================ ============

``make formal`` (``tb/formal/run_formal.sh``) reads the release units from git, renames their
modules and runs one SBY proof for each (abc pdr with multiclock on, z3 for traces). A proof places the
release unit and the gated one side by side on the same clocks, resets and inputs, all
free after a start in reset. ``tb/formal/clock_gate_model.sv`` stands in for the kit's gate
as a latch open while CLK is low and an AND gate, so each gated clock is the gate's own and
not an enable. Both units of a proof also see the top's !initializing gate. sby's DONE
(PASS) line is required, so a counterexample, a time-out or an undecided engine fails.
The output stage's skid gate, with its proof, and the reg_clk gates of the port's read data
and held request were taken out again after review and rb2 (Power, Clock gating), so those
registers are release 1.2's.

- ``regs`` compares every output and every gated register. The holding registers without a
  reset start equal in both copies. Its reference is release 1.2's register file and
  handshake with the functional changes made since, in ``tb/formal/reference.patch``:
  ECO 2's two status bits, the request synchronizer on the free clock, the sampled ready
  level (``ready_q``) and the restart flag with its taken level. The proof also compares
  those registers. Without the patch it fails at step 10 (the entry outputs, ``core_addr`` and
  ``core_wdata`` differ), and it fails at step 3 on a reference whose restart flag runs on
  the gated clock.
- ``bist`` compares the six selects and the read-data select in every step, and the access
  word whenever the access stage holds an access. A wrapper raises its macro's BIST enable
  and BIST MEN only for an active select, so nothing else of the word reaches a macro. The
  stages have no reset and start equal. The port stage itself stays on core_clk, because its
  only exact enable would be the bist_en pin, which would put an unregistered input on a
  gate enable.

The sequencer's proof (all outputs and the entry word) had not closed after four minutes of
abc pdr, so it was dropped. ``tb/unit/sequencer_shadow.sv`` is bound to ``pnce_sequencer``
instead, holds release 1.2's loads of the same registers and compares them on every falling
edge. ``tb/unit/run_latency.sh`` runs it, and the latency bench now writes two data-tone
entries before it sets run, so the entry word loads too. The run on this change compared 4
coefficient loads and 2 entry loads.

``make formal-faults`` repeats each proof on a copy of its RTL with one wrong
enable, and the shadow was run once on a wrong copy of the sequencer:

================ ================================================ ===============================
check            wrong enable                                     fails at
================ ================================================ ===============================
``regs``         capture gate on ``symbol_done`` for ``s2_done``  regs_equiv.sv line 148
                                                                  (cpe_re), step 3
``bist``         access gate on ``sampled_en`` for ``waiting_en`` bist_equiv.sv line 82
                                                                  (access word), step 1
shadow           ``coefficient_load = solving``                   sequencer_shadow.sv line 87,
                                                                  coefficient copy 0 differs
================ ================================================ ===============================

Mutants
-------

Sign-off's mutant check on release 2.2's RTL (``make ci`` on a clean clone of f37cdf9)
drew 30 mutants over all modules and 20 in control logic.

=============== ========== =====================
draw            bar        caught
=============== ========== =====================
all             85%        28 of 30 (93.3%)
control         70%        16 of 20 (80.0%)
=============== ========== =====================

Mutants that changed only a RAM's idle pins or scan mode were set aside by the command and
drawn again (96 among them). The command's proof did not settle the survivors within its
time, so the reasons below were checked by reading the RTL, except where the item says
otherwise. Release 2.0's draw (run rb5) had the same survivors under numbers one higher,
except the first, which replaces a lane gate's test enable stuck at 1.

- The register file's gate ``u_regs_gate`` with its enable stuck at 1 (14) clocks the
  register file and the handshake's core side through the initialization pass. Every
  register there holds its value through the pass anyway: the pass follows a core reset
  that cleared them, the handshake takes no request while core_ready is low, and the
  solver, the intake and the sequencer raise no s2_done, solve_fallback, frame_error,
  symbol_done or boundary during it. core_rdata is reloaded in the pass, but it is copied
  for the register side only in the cycle after a request, when both copies hold that
  request's value. The request synchronizer, which this gate stopped in release 2.1, now
  runs on the free clock, so the extra clocks change power alone.
- ``sol_wide_re[1]`` stuck at 0 (19) reaches only j0_power, which feeds the fallback test
  against 2^22 and the reciprocal. The reciprocal reads the 16 bits from the leading one
  down, and a j0_power under 2^22 takes the fallback, so bit 1 never reaches an output.
- The channel bank read in every phase of a slot (98) repeats the slot's address in a bank
  that the pass does not write, so the capture register holds the same word when it is
  used. The extra reads cost power only.
- ``core_write`` without reset (99) is read only together with core_req. core_req is
  cleared by the core reset and rises only at an edge where a take also loads core_write,
  so a stale value is never read.
- ``l31_im`` loaded on its result tag without the valid bit (103). The tag and its valid bit
  come from the one issue in ST_L31 and travel together through the flight registers, and
  every step that reads L31 waits for its ready bit.
- ``solving <= 1'b0`` with the constant inverted (108, 109 in release 2.0's draw), where
  solving clears on solve_done. solving then stays high from the first solve on. Its only
  reader is the coefficient gate, which opens on solving and solve_done together. The
  solver raises done for one cycle per start, at least a cycle after the solve_start that
  sets solving, so the real solving is high whenever done is and both versions open the
  gate on solve_done alone. The mutant is equivalent, which the proof below shows.

``make formal`` runs a third proof, ``sequencer``, for this mutant. ``tb/formal/run_formal.sh``
makes a renamed copy of ``rtl/pnce_sequencer.sv`` with the mutant by sed and stops unless
exactly one line differs. ``tb/formal/sequencer_equiv.sv`` places the sequencer and the copy
on one clock, reset and set of free inputs, after a start in reset. solve_done comes from
the real ``pnce_solver``, which the unchanged sequencer starts and clocks through the solver
gate, with ``clock_gate_model.sv`` for the kit's gate and its other inputs free. Both copies
take the coefficients from the same free inputs rather than from the solver, so their
coefficient copies stay equal only if both gates load in the same cycles.

The proof asserts in every step that the outputs, the coefficient copies and the gate
enables of the two are equal. It closes by induction only with further assertions, proved
with it: the two are equal in every register except solving, the changed solving is high
whenever the real one is, and the real solving is high whenever the solver is busy or done,
which also ties the solver's state to the pass, solved and the P4 hold. abc pdr on the first
assertions alone had not closed after 10 minutes, because it has to find the equalities
between the copies itself, so this proof uses k-induction on smtbmc with z3 (depth 8,
multiclock on). The assertions inside the sequencer and the solver are removed from it,
and the benches keep checking them. On this change the proof passes in 2 s, base case and
induction step.

``make formal-faults`` repeats the proof on two copies whose one-line change is not
equivalent, and it fails on both:

================================================= ==========================================
change in the copy                                fails at
================================================= ==========================================
solving cleared instead of set on solve_start     sequencer_equiv.sv lines 325 (gate enable)
                                                  and 356 (solving)
gate enable ``solving`` without ``solve_done``    sequencer_equiv.sv line 325 (gate enable)
================================================= ==========================================

Both fail in the induction step. The base case reaches four core_clk cycles past the reset,
while the first solve starts about 1,560 cycles after it, at the end of the initialization
pass and P1, so no run from reset reaches either change within the depth. Each
counterexample starts in a state that the assertions allow but in which some registers that
the change does not read hold values no run from reset gives (core_ready low in S1, in the
second). Both then enter S1 with solve_start high. In the first a training solve raises
done a cycle later and only the unchanged copy loads. In the second the changed gate opens
in the solver's first busy cycle.

ECO 1 bench
-----------

Release 1.2 was verified with a patched copy of the bench and model (``eco/bench.patch``
and ``eco/cases.patch`` of release 1.2's commit), written from the ECO plan and the
interface specification by someone other than the author of the RTL change. Revision B
takes that copy as the release bench, and its cases as ``tests/cases/``.

- The model writes J0 of each symbol's S2 into every ``NAME.cfg.hex``, after the fallback
  flags, and its self-tests compare J0 too. A new 16-symbol case, ``cpe``, feeds the
  directed checks.
- registers reads the reset values (CPE_IM 0x0000, CPE_RE 0x4000, CPE_IM 0x0000), writes
  both registers without effect, and sweeps the map with 0x09 and 0x0A against the model.
  On ``cpe``, one symbol at a time, it reads CPE_IM with no CPE_RE read since reset, puts a
  capture between the CPE_RE and the CPE_IM read, and checks training (symbol 2) and an
  all-zero fallback symbol (symbol 4), each right after a solved symbol.
- registers also finds the capture in the same core cycle as a CPE_RE read. The read is
  raised at one phase of both clocks, which repeats every 18.18 us, and the tones are moved
  one core cycle at a time. A binary search finds the first offset at which the read no
  longer sees the new capture (66 cycles, 8 symbols). There the read must return the old
  real part, CPE_IM the old imaginary part, and the next CPE_RE read the new capture.
- resets reads CPE_IM, CPE_RE and CPE_IM after every reset, and puts a core reset and a
  register reset between the two reads.
- framing reads the whole map after a case, and every run that finishes a case compares
  the pair with the last symbol's J0. qam, acquire and cases read the pair after each
  symbol while the stream runs and accept that symbol's J0 or a later one's.

Each new check was seen to fail on a wrong copy of the RTL: CPE_IM's copy loaded from the
solver's J0 directly (registers, "CPE_RE read 127 cycles before the first beat of symbol 6
saw the earlier capture, but CPE_IM reads 0x0e1f, not 0x18af"), the copy without reset
(registers and resets), the new imaginary part taken in the cycle of the read (registers,
at the 66-cycle trial only) and CPE_IM read from the capture register (registers).

In run r15 the patched bench passed all twelve runs on the patched RTL, with coverage of
99.65% of lines and 99.14% of branches and mutants caught 28 of 30 (93.3%) and 15 of 20
(75.0%). The survivors are those argued above. The default draw put no mutant in the new
logic, so the wrong copies above stand in for that.

Weak points of these checks:

- (16384, 0) is also the reset value, so the training and fallback checks rely on the
  solved symbol just before them.
- The same-cycle search needs the two clock periods to repeat their phase often. At other
  periods it prints a note and is skipped. Sign-off runs the bench at 7.272 and 20 ns,
  where it runs.
- The traffic check accepts any later symbol, and on these seeds it did not catch the
  first wrong copy above. Only the directed test did.
- A register reset inside a CPE_RE transfer (design review E1) is tested only in the
  register file's unit bench, which drives the capture input directly, not in the
  top-level bench.
  Its check that the core carries the read out at most once counts the core_clk cycles in
  which core_req is high with a read of CPE_RE, the register file's own read term, so a
  request repeated by the handshake is counted. ``tb/unit/run_periphery.sh --faults`` runs
  the bench on a copy of ``pnce_handshake.sv`` that raises core_req once more when the
  synchronized request level has fallen by the time the core's acknowledge comes back.
  The bench fails in 12 of its 104 trials, three at each core_clk phase, with ``CPE_RE read
  cut at phase 0, 36 ns carried out 2 times``. The register reset sweep of ENTRY writes
  fails on the same copy (entry written more than once). On the working tree the bench
  passes, with 77 of the 104 cut reads carried out.

Register port resets
--------------------

test=resets places requests and core resets beside each other to the picosecond, at the
minimum reset length of 4 cycles, with reg_req changing anywhere in the 10 ns after a
reg_clk edge that the port's input budget allows. Every request and reset is placed 1 ps
off the 0.1 ns grid, so that none shares a time step with a clock edge. The expectations
come from the interface specification (Status, and Requests that meet).

- A write of TONE_INDEX (0x0042) and one of CTRL (0x0001), each raised 1 ps after a reg_clk
  edge with core_rst_n falling 0.7, 20.4, 21.1, 40.0, 60.0 and 60.7 ns after the request,
  then six seeded trials with the request 0 to 9.9 ns after an edge and the reset within
  1.1 ns after one of the next four edges or anywhere in 140 ns. A write acknowledged
  after the initialization pass must be in effect with request_cut 0, one ended before the
  pass must not be in effect, and one served before the reset must leave 0 after it. The
  run must see both a cut write and a held one.
- A read of CONFIG and a write of TONE_INDEX raised in the reg_clk cycle in which
  core_rst_n fell (reset 0.101 ns and request 0.501 ns after the edge, 9.001 and 9.901 ns,
  and four seeded pairs). reg_ack must come after the pass, the read must return 0x0162,
  the write must be in effect, and STATUS must read 0x001.
- An initialization pass that ends while reg_rst_n is low: both resets together with
  reg_rst_n held 1 to 3 us past the pass, and reg_rst_n falling 300 ns and a random 20 to
  1,520 ns before the pass ends. STATUS must read 0x001 after the release. A register reset
  alone with the core running must leave it 0x000, and the register reset in traffic now
  checks core_restarted as well.

On the current RTL test=resets prints ``core reset in a write: 0 served before it, 16 ended
by it, 2 held for the initialization pass`` and passes, as do seeds 1 to 11, 21 and 33 of
it. The same bench on release 2.1's RTL (``rtl/`` of b5f54ee with ``eco/rtl.patch``)
fails test=resets with 25 errors, among them:

.. code-block:: text

   both resets, reg_rst_n released 2890 ns after the initialization pass: STATUS 0x0000, expected core_restarted alone
   core reset 0.700 ns after a write of TONE_INDEX raised 0.001 ns after a reg_clk edge: write ended by the reset (STATUS 0x0011) is in effect after the initialization pass, TONE_INDEX reads 0x0042
   read of CONFIG raised 0.501 ns after a reg_clk edge, core reset at 0.101 ns: reg_ack 69.5 ns after reg_req, before the initialization pass ended (rdata 0x0000)

``tb/unit/regs_tb.sv`` is wired as the top (register file gate, ready level from the
reg_clk reset synchronizer of core_rst_n and the two-flop copy of core_ready) and repeats
the three cases with fixed offsets: 24 writes with the reset 0.1 to 1.1 ns after each of
four edges, four requests raised inside a reset, and both pass-end cases. They run last,
since the W1C-in-a-capture check before them depends on absolute time. On release 2.1's
register file and handshake only the pass-end case fails there, since the other two are
mended by the top's wiring, which the unit bench copies.

Capture status bits
-------------------

Release 2.1 added two core-domain bits to STATUS (Cascais-PNCE interface, Status and Common
phase error). cpe_fresh (bit 5, read only) is set by a capture and cleared by a CPE_RE read
that the core carries out, unless a capture falls in the cycle of that read. cpe_missed
(bit 6, W1C) is set by a capture that finds cpe_fresh set, except in the cycle of a CPE_RE
read. The core reset clears both, the register reset alone leaves them. The outcomes that
we test are the rows of Cascais-PNCE interface, Requests that meet.

The checks were written from the interface specification alone, first as
``eco/bench.patch`` on release 2.0's bench, and are now part of ``tb/``. The bench
masks bits 5 and 6 with its own constants (``CPE_FRESH``, ``CPE_MISSED``) rather than the
package names that the RTL patch adds, so a wrong bit position in the RTL shows.

Changed expectations
~~~~~~~~~~~~~~~~~~~~

Only these three expectations move. No check was removed or loosened.

================== ================================ ======== ================= ===========================================
file               check                            old      new               reason
================== ================================ ======== ================= ===========================================
tb/pnce_tb.sv      check_register_map, STATUS       0x0008   0x0048            case qam64 gives three captures with no
                   (test=framing)                                              CPE_RE read between them, so the second
                                                                               sets cpe_missed. The CPE_RE read of the
                                                                               end-of-case checks has cleared cpe_fresh
tb/pnce_tb.sv      test_registers, STATUS after     0x0000   0x0040            the same for case qam16. The writes of
                   unmapped writes                                             0xffff to 0x0B to 0x3F must not clear it
tb/unit/regs_tb.sv CPE_RE register reset sweep,     0x0000   0x0020 if the     the capture before the cut read stays
                   STATUS after the cut read                 core dropped the  unread when the core did not carry the
                                                             read, else 0x0000 read out
================== ================================ ======== ================= ===========================================

Top-level testbench
~~~~~~~~~~~~~~~~~~~

Every end-of-case check now reads STATUS before and after the last pair. A case run without
CPE_RE reads must show both bits set, then cpe_missed alone. A case run with ``follow_cpe``
(test=qam, acquire, cases) reads each pair thousands of cycles before the next capture, so
both bits must be clear. test=singular checks the bits after the first beat of every symbol.

The rows of the table are covered as follows.

================================================= ============== ==============================================
row                                               run            how
================================================= ============== ==============================================
capture and CPE_RE read in one core cycle         registers      every trial of the capture search checks
                                                                 STATUS, including the one at the boundary
                                                                 (first result beat 66 cycles after the
                                                                 request). Case cpe then runs again from a
                                                                 core reset, and the read is aimed at the
                                                                 capture of symbol 1 with that of symbol 0
                                                                 unread: cpe_fresh must stay 1 and cpe_missed 0
capture while cpe_fresh is 1                      most runs      end-of-case checks, test=singular per symbol,
                                                                 and the second capture of a dropped cut read
capture while cpe_fresh is 0                      registers      symbols 0 and 1 of case cpe
CPE_RE read with cpe_fresh 0                      registers      the read of CPE_RE before symbol 1
capture and W1C of cpe_missed in one cycle        (regs_tb)      not placed from the ports, see below
W1C of STATUS with bit 5 set                      registers      0x0020 with cpe_fresh 1, 0xffff with it 0
core reset during a CPE_RE read                   bist_release   core reset in each core_clk cycle 0 to 19
                                                                 after reg_req, one capture of case qam256
                                                                 before each. STATUS is the first access
                                                                 after the reset, then CPE_IM, CPE_RE and
                                                                 CPE_IM. A read raised in the first reg_clk
                                                                 cycle after a core reset must wait and
                                                                 return 0x4000
register reset during a CPE_RE read               resets         capture, CPE_RE read cut by a register reset
                                                                 0 to 6 reg_clk cycles after reg_req (a random
                                                                 phase in the cycle), second capture, read
                                                                 repeated. CPE_IM tells whether the core
                                                                 carried the cut read out. STATUS is read in
                                                                 the first reg_clk cycle after the reset
both resets together                              bist_release   both asserted 0 to 6 reg_clk cycles into a
                                                                 CPE_RE read, STATUS first, then the pair
W1C of STATUS during the initialization pass      resets         presented in the first reg_clk cycle after a
                                                                 core reset. Its reg_ack must come after
                                                                 s_tone_tready rises, and both bits read 0
================================================= ============== ==============================================

Each reset alone and both together also fall in traffic with both bits set (test=resets,
symbols 0 and 1 of qam16 captured and unread). The core reset must clear them, the register
reset must leave them. A STATUS read is made in the first reg_clk cycle after a core reset
with cpe_missed set before it, after every cut register reset, and after both resets in
the sweep.

The sweeps need a capture before each reset, about 40 us of simulation each, so they are
spread over the runs with room under the 2 ms watchdog: the register reset sequence in
test=resets, the core reset and both-reset sweeps in test=bist_release.

Register-file unit bench
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/regs_tb.sv`` (run by ``tb/unit/run_periphery.sh``) can see the cycle in which the
core carries a request out, so the rows that need an exact cycle are tested there. Each
request is first timed with a late capture at each of the four core_clk phases, and the
capture is then aimed from 2 cycles before to 2 cycles after it. The outcome follows the
measured distance.

- capture beside a CPE_RE read, with the capture before it read and unread (40 trials)
- capture beside a W1C of cpe_missed, with cpe_fresh set, so that the capture sets
  cpe_missed, and clear (40 trials)
- writes of 0x0020 and 0xffff with cpe_fresh 1 and 0
- register reset alone with both bits set, then core reset alone, then both together

Runs
~~~~

At release 2.1, ``signoff run signoff/pnce_eco2.toml --only design,bench -j 4`` on the copy
from ``make eco2-source`` passed all twelve runs (``PASS bench 16 of 16 items passed``). The
simulated time of the runs that changed:

==================== ============== ============= ======
run                  before (us)    after (us)    result
==================== ============== ============= ======
test=registers       1,014          1,142         pass
test=resets          839            1,501         pass
test=bist_release    371            1,472         pass
test=workload        474.26         474.42        pass
==================== ============== ============= ======

The other runs gain one or two register reads. Together the runs took 3.4 s of simulation
before and 5.5 s after on a loaded machine. test=workload, whose activity gives power, gains
one STATUS read at its end.

The runs print:

- ``CPE_RE read in the cycle of a capture: first result beat 66 cycles after the request, 8 searches``
- ``register reset in a CPE_RE read: 5 of 7 reads carried out``
- ``core reset in a CPE_RE read: 11 reads served before it, 9 cut, 0 held for the initialization pass``

``tb/unit/run_periphery.sh`` on the patched copy gives ``PASS regs_tb`` with
``INFO captures -2, -1, 0, 1 and 2 core_clk cycles from the request: 10, 18, 16, 16 and 11 of 80``.
Release 2.0's regs_tb fails on the patched RTL (27 errors, all the STATUS read after a
dropped cut read), which is the third changed expectation.

Wrong copies
~~~~~~~~~~~~

At release 2.1 each wrong copy changed ``rtl/pnce_regs.sv`` of the patched copy in one place. The top
bench was run with its error printing uncapped to see every check that fired.

================================== ========================================================
wrong copy of the patched RTL      runs that fail on it
================================== ========================================================
w1 cpe_missed set by a capture in  registers, regs_tb
the cycle of a CPE_RE read
w2 cpe_fresh cleared by a STATUS   registers, regs_tb
write
w3 cpe_missed cleared by the       resets, regs_tb
register reset
w4 a read wins over a capture in   registers, regs_tb
its cycle (cpe_fresh cleared)
w5 a W1C wins over a capture that  regs_tb only
sets cpe_missed
w6 cpe_missed kept by the core     registers, resets, bist_release, regs_tb
reset
w7 cpe_fresh cleared by a CPE_IM   registers, resets, regs_tb
read
w8 cpe_missed set by a capture     qam, acquire, registers, resets, singular, bist_release,
without cpe_fresh                  cases, regs_tb
w9 requests served during the      resets (the W1C acknowledged early), bist_release,
initialization pass                regs_tb
w10 cpe_missed never set           every run but qam, acquire and cases, and regs_tb
w11 a write of bit 5 sets          registers, resets, regs_tb
cpe_fresh
w12 cpe_fresh kept through the     resets, bist_release, regs_tb
resets
w13 a cut read returns the old     bist_release, regs_tb
data
w14 the core never cuts a request  bist_release, regs_tb
w15 CPE_IM inverted                every run and regs_tb
w16 request_cut set after a        every run but bist_release, and regs_tb
register reset
w17 a slow acknowledge             registers, resets, regs_tb
================================== ========================================================

The checks that guard the bench's own timing and data cannot be reached by a wrong status
bit, so they were shown failing on a bench or case changed for the purpose: the read aimed
at the capture's cycle moved by one cycle, every cut at offset 0 or past reg_ack, the core
resets moved past the read or kept to its first 4 cycles, J0 of case cpe with equal
imaginary parts in symbols 1 and 2, J0 of case qam256 symbol 0 set to (16384, 0), and in
regs_tb the aimed captures moved 12 cycles later.

Weak points
~~~~~~~~~~~

- A W1C of cpe_missed in the capture's cycle cannot be placed from the ports, because the
  interface specification gives the core cycle of a read but not of a write. Only regs_tb
  tests it, and regs_tb is not a sign-off run. The copy in which the W1C wins passes every
  top-level run.
- The per-cycle reset sweeps set only cpe_fresh before each reset (one capture each).
  cpe_missed is cleared by a core reset in traffic, after case qam16 in test=registers, in
  the first-cycle STATUS read of test=resets and in regs_tb.
- A W1C during the initialization pass waits, and both bits are 0 after the core reset, so
  a flop on an ungated clock cannot be seen at the ports. Equivalence covers that, and
  regs_tb ties ``initializing`` low.
- In the core reset sweep no read was held for the pass, since each reset starts after
  reg_req. The held outcome is tested by a read raised right after a core reset.
- The cut register reset steps by whole reg_clk cycles at one random phase each, seven
  attempts. The 5 ns steps are in regs_tb.
- test=resets ends at 1.50 ms and test=bist_release at 1.47 ms of the 2 ms watchdog.
- The copy whose core never cuts a request passed every release 2.0 check of test=resets.
  Only the new CPE_RE sweep and regs_tb catch it.
- Sign-off's gate-level runs, coverage (99.66% of lines, 99.14% of branches) and mutants
  (93.3% and 80.0%) ran on the patched bench in run re2. The mutant draw put none in the
  new logic, so the wrong copies above stand in for that.

The reference model's ``CaptureStatus`` (``model/pnce_model.py``) steps the two bits once per
core cycle, and its self-tests cover the same rows. They were seen to fail on a copy of the
model whose CPE_RE read does not clear cpe_fresh. The wrong copies above were run by the
bench's author on the patch as committed, with error printing uncapped.

Open points
-----------

No bench run fails on the working tree. These points are open:

- Whether reg_rdata holds between acknowledges is not stated, and the bench does not check
  it.
- The row "W1C of core_restarted raised in a core reset or initialization pass" (the write
  clears the bit that the pass end has just set) is stated in the interface specification
  but not tested by the bench.
- The bench is zero-delay. It places resets and requests 1 ps off the clock edges, so a
  reset close to an edge reaching some flops before others, which review row P1 was about,
  was simulated only in the review's scratch bench of the register file, not in a project
  bench.
- At unit level only the pass-end case fails on release 2.1's register file and
  handshake, since the other two repairs sit in the top's wiring. The top-level bench
  catches all three.
- The register file's gate with its enable stuck at 1 (mutant 14) and the other survivors
  are argued by reading, except mutant 108, which has a proof.
