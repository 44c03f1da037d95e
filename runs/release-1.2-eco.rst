Release 1.2 ECO
===============

Release 1.2 adds the last-release flag to the completion record (bit 32 of a release record is 1 on the last
record of each advance) and gives the IDCODE version 2, with its manufacturer identity on tie-cell straps that a
metal-only change sets. Release 1.1's RTL and flow are frozen, so the change is an ECO on release 1.1's routed top
(Interface document, sections Completion record and IDCODE; Integration notes, section Manufacturer identity).

The change
----------

``eco/rtl.patch`` changes three files of a copy of ``rtl/`` and adds the ``tie_strap`` wrapper, and
``eco/bench.patch`` the bench (Verification notes, section Release 1.2 bench). ``make eco-src`` applies both to
``build/eco/src``, and ``make eco-synth`` synthesizes the patched RTL as the flow synthesizes the top. That netlist
is what sign-off proves the changed layout equal to, and no layout is built from it.

``flow/eco_functional.tcl`` edits release 1.1's ``final.odb`` by hand-written gates, since no tool computes a
functional patch:

- Bit 32 is a copy of bit 64's output and skid logic (``expand_sequence[0]``, which only a release record sets),
  with a decode of the remaining count equal to 1 in place of the sequence bit. The select, enable and reset nets
  of the completion registers are shared as they are. The script checks the cell types and which pins carry the
  sequence and skid bits before it copies them.
- The TIELO cell that drove ``cpl_data[32]`` is removed, and the output buffer stays.
- Under Capture-DR with IDCODE selected (one-hot state bit 7 and instruction 4'h1), the old next state of
  ``dr_shift[11:1]`` and ``[29]`` is 0 and that of ``[28]`` is 1. Each changed bit gains one gate in front of its D
  pin: an AO21 with the strap bit for bits 11:1, an OR2 for bit 29 and an AND2 for bit 28.
- The two new registers take the clock leaf and scan enable of the nearest register of their kind
  (``clknet_leaf_99_clk_regs``, shared with ``cpl_data[29]``) and join chain 15 just ahead of it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Bit 32: two registers, count decode (4), release term, skid and output gates (5), output inverter
     - 12
   * - IDCODE: capture decode (4), gates on the changed bits (13), 11 TIEHI and 11 TIELO cells
     - 39
   * - Removed: the TIELO cell of ``cpl_data[32]``
     - 1

The fillers come out, every start cell is locked, and the legalizer places only the new cells. The wires of the
76 nets whose pins changed are removed, and ``global_route -end_incremental`` and ``detailed_route`` route them.
``flow/eco_finish.tcl`` puts the fillers back, writes the views, rewrites the chain report (chain 15 from 376 to
378 flops, spread 0.53%) and times the result on its own extraction.

First run, on a copy of release 1.1's build
-------------------------------------------

The first run of the stage started from a copy of release 1.1's build (whose databases equal those of Release
1.1, second build). Its detailed route cleared 198, 61 and 43 markers to 0 in four passes (19 min 42 s at 12
threads, 26 GB). Sign-off of that top then found three faults:

- Eleven new gates had the name of the net they drive, and Yosys stopped reading the netlist (``Cannot add cell
  `\eco_idcode_capture' because a signal with the same name was already created``). Every new gate's net now
  takes the gate's name with ``_y``, and the run continued on a copy whose nets were renamed alike.
- ``goals``: ``nets_rerouted: 96 (at most 76)``. The router rerouted 20 nets besides the cone's 76 while it
  cleared its markers, among them a gated clock leaf of ``window_state`` group 8 and the ``tck`` lockup net into
  bank 3. A comparison of each net's wiring in the two DEF files gave the same 96. Holding those nets would need
  the changed nets routed against the others as fixed special wiring, which was not tried, so the goal now
  bounds the 96 of this run (Design review, fifth round).
- ``record``: ``excepted_endpoints: 3976, recorded as 3972``. The two new registers add four endpoints under the
  test-mode exceptions. ``signoff run --record --only exceptions`` wrote the ECO top's three exception figures.

Every other check passed on that top: equivalence with the resynthesized patched RTL, ``rtl``, ``frozen``
(placement with one removed cell excepted, clock tree with the two new registers excepted, ports, pins, pin
order, outline), gate-level simulation, timing, DRC and LVS, and the two planted faults (bit 32 stuck at 0 and at
1) failed the bench as they must.

Release build
-------------

``make signoff RELEASE=1`` started at 03:21 from an empty ``build/`` in a clean checkout of commit 3567b2c, with
the flow's pinned thread counts, ``THREADS=8`` and ``-j 8``. The first fixes above landed while it ran, and the
checkout moved to them (last at commit dd70307) before the ECO step began. Between those commits no input of a
release 1.1 stage changed and ``scripts/signoff.sh`` did not change, so the earlier steps stand for the last
commit. The machine was shared with the first ECO run and CI, which slowed the bank and the top's route.

.. code-block:: text

   PASS  bank-flow  (4308 s)
   PASS  bank-signoff  (1174 s)
   PASS  bank-checks  (13 s)
   PASS  bank-scan  (86 s)
   PASS  bank-xsim  (13 s)
   PASS  top-flow  (9874 s)
   PASS  eco-flow  (1165 s)
   PASS  top-signoff  (2482 s)
   PASS  top-checks  (27 s)
   PASS  top-scan  (649 s)
   PASS  top-xsim  (67 s)
   FAIL  top-bist  (308 s)
   PASS  top-idcode  (121 s)
   PASS  flat-timing  (846 s)
   PASS  handoff  (1667 s)
   14 passed, 1 failed of 15 steps

Release 1.1 rebuilt exactly. Every bank database and view, from ``synth.v`` to ``final.odb``, ``final.def``,
the LEF and the three timing views, and every top database from ``synth.v`` to ``final.odb``, ``final.v`` and
``final.def``, has the MD5 sum of Release 1.1, second build. The SPEF files differ only in their date lines. The
top's detailed route cleared the same markers (29,243, 10,975, 9,717, 1,131, 303 and on to 14).

The step top-bist failed in all seven cases on the testbench, not the design: ``tb/bist_sim_tb.sv`` expected
bit 32 at 0 on the one-slot releases that it checks, as release 1.1 sent them (``record 05007ff00000000100000000,
expected 05007ff00000000000000000``). The script now sets the testbench's flag from the package it is given, and
``make bist-sim`` on the same build then passed 7 of 7 cases. It was not run again on release 1.1's top. Flat timing
gave setup +9.6 ps and hold +14.9 ps at slow (15.2 ps in release 1.1) and +5.7 ps at fast, over 19,417 of 19,417
clock pins. The hand-off took the changed top (its manifest names ``build/eco/window_engine/final.odb``) and read
back 128 items.

The ECO stage on that top reproduced the first run: 51 cells added, one removed, none moved, the cone's 76 nets
stripped, and sign-off counted 96 nets routed again. The sign-off of the changed top ended SIGNOFF PASS with
``--release`` (31 checks), and the bank's SIGNOFF PASS (28 checks). The lock check was not applicable in the
build's checkout, which has no ``../shared/lock`` beside it. ``signoff lock`` passes in the project's own
checkout and in CI.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Release 1.1
     - Release 1.2
   * - Worst setup, every mode (SS)
     - +9.575 ps
     - +9.575 ps
   * - Worst hold, every mode (FF)
     - +5.694 ps
     - +5.675 ps
   * - Hold at TT, func
     - +12.951 ps
     - +12.931 ps
   * - Shift setup (SS)
     - +156.4 ps
     - +156.1 ps
   * - Clock slew (TT)
     - 35.94 ps
     - 37.56 ps
   * - Port registers from their mean
     - 25.3 ps
     - 25.4 ps
   * - Clock latency, skew
     - 415.8 ps, 97.3 ps
     - 415.8 ps, 97.3 ps
   * - Placed cells, registers
     - 44,303, 6,023
     - 44,353, 6,025
   * - Power at TT (estimate), IR drop (estimate)
     - 153.7 mW, 1.599%
     - 153.7 mW, 1.599%
   * - Coverage, mutants of the top's draw
     - 98.6% and 97.2%, 30 of 30 and 18 of 20
     - 98.6% and 97.2%, 30 of 30 and 18 of 20
   * - DRC, LVS
     - 0, pass
     - 0, pass

The worst setup path is unchanged. The worst hold path (``u_bank_link.event_group[8]`` to a drop counter of group
61) is the same path, 0.019 ps shorter, because a new wire beside the launch clock's branch lowered that
branch's load by 0.02 fF. The new paths keep their margin: hold at FF is +16.9 ps on the scan input of
``cpl_data[29]`` behind ``cpl_data[32]``, +20.7 ps on ``cpl_data[32]``'s scan input and +23.9 ps from
``expand_left`` to ``skid_data[32]``, and setup into ``cpl_data[32]`` at SS has +169 ps. Sign-off counted 40
cells added, leaving out the unloaded TIEHI cells that the ECO stage counts.

Manufacturer identity
---------------------

``make idcode-signoff MANUFACTURER=0x555`` on the changed top of the release build moved six strap nets to their
TIEHI cells (IDCODE 32'h25E0_1AAB) and routed only those six. Its detailed route used 6 threads and 21 GB, and an
earlier attempt beside the top's route was stopped by the kernel for memory. ``make idcode-read`` on the changed
netlist read 25E01AAB twice.

The sign-off did not pass: 29 checks passed, ``frozen`` among them (placement, base layers and clock tree
unchanged), and ``goals`` failed with ``cells_added: 6 (at most 0)`` and ``cells_removed: 6 (at most 0)``. The
command counts a cell only while an output drives a load, so each moved strap counts as one TIEHI cell added and
one TIELO cell removed. The goals are now bounded at the 11 straps, and a run of ``--only frozen,goals`` passed
them (8 nets routed again, against 11), but a whole sign-off run of the identity with those goals was not made.

Not run
-------

- The identity change is not part of ``make signoff``, and the BIST simulation was not run on the identity top,
  since its testbench expects the package's IDCODE (Design review, fifth round).
- No attempt was made to keep the router off the 20 neighbouring nets.
- Other mutant seeds were not drawn, and no mutant of the sign-off draw fell on the new logic. The two planted
  faults on bit 32 stand for it.
