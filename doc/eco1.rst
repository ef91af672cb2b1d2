ECO 1: common phase error readback
==================================

Release 1.1 computes J0, the common phase error together with the gain change, in every
solve, but the top level leaves the solver's J0 outputs open, so the host cannot see the
phase noise that the block tracks. ECO 1 adds two read-only registers that return J0 of the
last completed second solve (S2). It is made as a functional ECO on release 1.1's routed
database. The frozen RTL, bench and stage scripts stay as they are, so ``make`` still
rebuilds release 1.1, and the change lives in ``eco/`` as patches and in the ECO stage
script. The result is release 1.2.

Revision B takes ECO 1 into the RTL, the model and the bench, so the patches, the ECO stage
and its configuration left main then. They stay in release 1.2's commit (4b1e872), with
``eco/eco1.mk`` as the make file that ran them, and this note keeps the change's plan.

Registers
---------

=============== ======= ===== ==============================================================
register        address reset bits
=============== ======= ===== ==============================================================
CPE_RE          0x09    4000  [15:0] real part of J0, Q2.14, of the last completed S2
CPE_IM          0x0A    0000  [15:0] imaginary part of the J0 whose real part the last
                              CPE_RE read returned
=============== ======= ===== ==============================================================

Both are read only. Writes are acknowledged and ignored, as for the other read-only
registers. Both reset with the core domain, to J0 = 1.

- Capture. In the core cycle in which the solver reports S2 done, the core takes J0 as the
  solver gives it: the solved value, or (16384, 0) after a fallback solve or with train = 1.
  S1 results are never captured.
- Pairing. A CPE_RE read returns the real part of the latest capture and, in the same core
  cycle, copies that capture's imaginary part into the value that CPE_IM returns. A pair
  read as CPE_RE then CPE_IM therefore always comes from one symbol, whatever captures fall
  between the two reads.
- A capture in the core cycle of a CPE_RE read is not seen by that read. The read returns
  the earlier capture's real part, CPE_IM then returns the earlier imaginary part, and the
  next CPE_RE read returns the new capture.
- A CPE_IM read with no CPE_RE read before it since the core reset returns 0x0000. CPE_IM
  can be read any number of times and returns the same value until the next CPE_RE read.
- A core reset between the two reads sets CPE_IM back to 0x0000 and CPE_RE to 0x4000, and
  STATUS.core_restarted is set. The host sees the broken pair from that bit.
- A register reset changes neither value, but a CPE_RE read that it cuts after the core
  has taken it is still carried out and reloads CPE_IM (design review E1), so the host
  starts the pair again with a CPE_RE read.

The host reads the pair after SYMBOLS has counted a symbol. S2 completes before P4 of the
same symbol, so at that point the pair holds that symbol's J0, or a later symbol's if the
next S2 has already completed. The model gives J0 per symbol (``j0`` of each S2 result).

RTL change
----------

The change is small and stays inside the register file and the top level.

- The top level connects the solver's ``j0_re`` and ``j0_im`` to the register file, and
  forms ``s2_done``, high in the cycle of ``solve_done`` while the last copy of the pass
  register (``pass_copy[COPIES-1]``) reads S2.
- The register file holds the capture (``cpe_re``, ``cpe_im``, 32 flops, loaded on
  ``s2_done``) and the value for CPE_IM (``cpe_im_read``, 16 flops, loaded on a CPE_RE
  read), and its read multiplexer gets two more addresses.

The sequencer is left as it is. Synthesis merges its own pass register into one of the
equal broadcast copies, and a first version of the patch that decoded ``s2_done`` inside
the sequencer moved that choice to another copy. Every clock gate enable then read another
copy than in release 1.1, and the equivalence check could not pair 3,045 registers.

The 48 new flops are clocked, like the rest of the register file's core side, from the
register file's clock gate, whose enable is low only during the initialization pass. No S2
runs then, and register requests wait until the pass has ended, so the gate is open for
every load of the new flops. The capture paths start at the solver's result registers and
the last pass copy, and the read path at the new flops. Each is a single-cycle
path of core_clk with no exception. The read data leaves the core domain as before, through
``core_rdata`` and the handshake's held read data, which the qualified crossing already
covers.

Implementation on the database
------------------------------

The ECO stage starts from release 1.1's final database and its extracted parasitics, and
saves a database after each session (``build/eco1/eco_1_patch.odb`` to ``7_eco.odb``).
The scripts are in ``eco/`` and ``eco/eco1.mk`` drives them.

1. Synthesis of the patched copy with the frozen synthesis script and settings.
2. Cones. ``eco/cones.py`` reads both netlists. The changed registers are the 48 new flops
   (``u_regs.cpe_*``) and ``u_regs.core_rdata``, whose read multiplexer changed. Their data
   cones are traced back to registers, macros, ports and constants through the netlist's
   buffers. Clock, reset and scan pins are not traced. A new flop's reset joins the reset
   tree of an existing register that the new netlist drives from the same source, so that
   no second reset bypass or clock gate is copied. Synthesis keeps one of a set of equal
   registers and may keep another name after an RTL change (ten such swaps here). The
   database's register of each set takes the new netlist's name, so that every register
   name matches.
3. Patch. The cone cells are copied with new names (``eco1_cell_N``) and joined to the
   database's nets of the same registers and ports. A source more than 150 um away, or one
   whose net would pass the fanout of 8, is reached through a new buffer beside the nearest
   net of its buffer tree that has room. Each start cell's input on a new net gets a buffer
   of its own, so that repair never has to touch a start cell's pin. The old cones of
   ``u_regs.core_rdata`` then drive nothing and are swept, with their diodes.
4. Placement. New cells start at the centre of the pins they connect and are legalized
   with every start cell locked. Fill is taken out before and put back after, so only fill
   where new cells land changes.
5. Clock. Before the cone cells are spread, each new flop is hung on the nearest leaf of the
   register file's gated clock whose loads, dummy loads included, stay within 8, and is
   moved beside that leaf's sinks.
6. Scan. The new flops join the core_clk chain link nearest to their centre, away from
   synchronizer pairs, in nearest-neighbour order, with a buffer at each end of the run.
7. Timing. Setup and hold are repaired in sign-off's functional mode and then, in a session
   of its own, hold in sign-off's shift mode, each with its own SDC and case analysis. The
   stages of release 1.1 left scan_en and test_mode free, which timed the scan reset bypass
   at a core period. Unchanged nets keep release 1.1's extraction and changed and new nets
   are estimated from placement. Start cells, unchanged nets and the clock tree are held,
   so repair works on the new paths only.
8. Routing. Every net that the ECO changed is made again inside an incremental global
   route, so the router takes it as new. The wide-rule clock nets lose their wires and are
   routed again from the release's own guides, since the router tears such a net up when
   it loads it from the database. The other nets keep their wires. Detailed routing,
   antenna repair and fill follow.
9. Last violations. The routed database is extracted in a session of its own and timed in
   the functional mode. With nothing failing it is passed on unchanged, otherwise the new
   nets are repaired and routed again.
10. Views. Release 1.1's finishing script writes the final database, the extraction at
    both corners, the GDS and the views into ``build/eco1``.

Sign-off
--------

``signoff/pnce_eco1.toml`` includes the locked limits and the power file, names the patched
copy's ``design.json``, the resynthesized netlist, the ECO's final database and GDS, and a
``[frozen]`` table whose start is release 1.1's final database. It keeps ports, pins, pin
order, outline, placement and the clock tree, with the swept cells and the new flops listed
as exceptions. Its goals bound the frozen figures: no start cell moved, and bounds on cells
added, removed and resized and nets rerouted set from the patch's size before the run.
The project's own checks run on the ECO database as on the base: clock, fanout, pin order,
floorplan and scan, scan shift through every chain, the X check and the write-back latency
on the patched RTL.
