Release 1.3 ECO
===============

Release 1.3 repairs two behaviours of release 1.2's top. When both lanes held counter reads at H1 with fewer than
two free response entries, the issue arbiter's round-robin turn also passed in cycles in which neither lane could
issue, so with a periodic ``cpl_ready`` one lane took nearly every freed entry (1,000 reads against 6 in 2,000
cycles at one cycle in two). And ``trst_n`` reset the TAP only at a ``tck`` edge, because the TAP's registers took
a synchronous reset from the synchronizer. Both are in the top's RTL, which is frozen, so the repair is an ECO on
release 1.2's routed top, laid out once.

The change
----------

``eco/1.3/rtl.patch`` changes ``issue_arbiter.sv`` (the turn passes only when a lane issues in a clash, for every
kind of clash) and ``tap_controller.sv`` (the state, instruction, BIST request, ``tdo`` and ``tdo_en`` registers
take an asynchronous clear or set from the synchronizer's output, whose release stays synchronized).
``eco/1.3/bench.patch`` adds the tests of both (Verification notes, section Release 1.3 bench). ``make eco13-src``
applies both to ``build/eco13/src`` on top of release 1.2's patched copy, and ``make eco13-synth`` synthesizes the
result as the flow synthesizes the top. Resynthesis gives 23 DFFASRHQNx1 registers in the TAP (the 16 one-hot
state bits, the 4 instruction bits, the request, ``tdo`` and ``tdo_en``) with a clock inverter for the last two,
and the same one-hot state encoding as before (Test-Logic-Reset in bit 0).

``flow/eco13_functional.tcl`` edits release 1.2's ``final.odb`` by hand-written gates:

- Turn. Each lane's H2 valid register takes ``rst_n`` and the lane's issue through a NOR2 of the active-high
  reset and the lane's inverted issue. The script finds both NOR2 gates, checks that they share the reset at its
  buffered source, and builds the new next state from them: the old next state when a lane issues, and the turn
  (cleared by the reset) when none does. Four gates.
- TAP reset. The 23 scan registers are replaced by DFFASRHQNx1 cells under the names that resynthesis gives
  them, on the same ``tck`` leaves and with the same QN nets, so each keeps its chain position. An AO22 in front of
  D takes the scan input while ``scan_en`` is high, as the scan flop did, and a TIEHI ties the unused asynchronous
  pin. One inverter gives the active-low TAP reset from the test-mode OA21 behind the synchronizer, one the
  inverted scan enable, and one the falling edge of ``tck`` for ``tdo`` and ``tdo_en``.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells added
     - Cells removed
   * - Turn: issue and no issue (NAND2, AND2), held turn (NOR2), next state (AO22)
     - 4
     - 0
   * - TAP: 23 registers, 23 AO22 scan selects, 23 TIEHI cells, 3 inverters
     - 72
     - 23

The fillers come out, every start cell is locked, and the legalizer places only the new cells. The wires of every
net whose pins changed are removed, and ``global_route -end_incremental`` and ``detailed_route`` route them.
``flow/eco13_finish.tcl`` puts the fillers back, writes the views, renames the 23 registers in the chain report
(the chains keep their lengths) and times the result on its own extraction.

Tests of the repairs
--------------------

On the patched RTL, ``make eco13-bench`` passed the twelve runs of the sign-off bench. ``read_share`` gave
503 and 503 reads with longest gaps of 4 and 5 cycles at one ready cycle in two, and 380 and 380 with gaps of 8
and 8 at one in four, and the readies rose 203 cycles after ``trst_n`` fell in every mid-BIST case.
``make eco13-bench-frozen`` ran ``read_share``, ``tap_reset``, ``counters`` and ``tap`` on release 1.2's RTL,
where all four failed as they must (the readies there rose 849 to 857 cycles after ``trst_n``, as for a whole
run), and its bad input, the patched RTL, made the check fail. ``signoff run`` with the release 1.3
configuration passed ``design``, ``bench``, ``coverage`` and ``mutants`` (CI runs the same four) and, in a run
of its own, ``faults`` with 4 of 4 planted faults caught: the turn passing without an issue, the TAP reset
through ``tck`` only, and bit 32 stuck at 0 and at 1. ``make eco13-proof-buffer`` ran the four tasks of the header
buffer proof with the patched arbiter, each as required. The tests themselves are described in the Verification
notes, section Release 1.3 bench.

Trial on a placement
--------------------

Before any routed release 1.2 top existed, the netlist part of ``flow/eco13_functional.tcl`` ran on the top's
placement database of release 1.1, as a copy of the script cut before the route and run outside the build. It
found the turn's reset and both inverted issues, the TAP reset at the test-mode OA21 behind the synchronizer,
and all 23 scan registers (21 SDFHx1 on ``tck`` and the SDFLx1 cells of ``tdo`` and ``tdo_en``), added 76 cells,
replaced 23 registers and legalized them with a largest move of 1.4 um. Two faults of the script came out of the
first trial and are mended: tie cells that repair placed beside a register carry its name as a prefix, so a
register is now looked up among sequential cells only, and the reset of the two H2 valid gates is compared at
its buffered source.

The trial's database and netlist, put in the place of the release 1.3 top in a scratch build, were judged by
``signoff run`` with the release 1.3 configuration, ``--only structure,crossings,equiv`` and then ``--only rtl``.
``crossings`` passed (14 of 14), with the 23 registers on the synchronized TAP reset. ``equiv`` and ``rtl``
matched every register and output of the patched RTL but the three that the release 1.2 ECO changes and that a
release 1.1 placement lacks (``cpl_data[32]``, and ``dr_shift[28]`` and ``[29]`` of the IDCODE capture), and
``structure`` failed only on ``cpl_data[32]`` held constant, for the same reason. So the turn and the 23 TAP
registers are equal to the resynthesized patched RTL in that trial.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 55 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": cpl_data[32]
   FAIL  equiv        4 of 6 items passed, 117 s
           fail outputs: 1 of 101 outputs differ from the synthesised netlist: cpl_data[32]
           fail registers: 2 of 6023 registers' next states differ from the synthesised netlist: u_tap_controller.dr_shift[28], u_tap_controller.dr_shift[29]
   PASS  crossings    14 of 14 items passed, 144 s

Timing was not judged on the trial. On release 1.1's
global-route database with estimated wires, the D pin of ``turn`` had 551 ps of setup slack and those of the two
H2 valid registers, which take the issues through one gate, 516 and 555 ps, against the two gates that the ECO
puts between the issues and ``turn``. ``flow/eco13_finish.tcl`` on the same trial database, with release 1.1's
chain report, put the fillers back, wrote the views and renamed the 23 registers in the chain report, and then
stopped at the extraction, as it must on a database without wires.

Release build
-------------

``make signoff RELEASE=1`` started at 03:27 from an empty ``build/`` in the project's checkout at commit
9f3b3c6, with the flow's pinned thread counts, ``THREADS=8`` and ``-j 8``. Until 04:41 a route of the top in
another build folder ran beside it, and a CI run until 05:20, so its bank flow took 8,046 s. The bank databases
and views, from ``synth.v`` to ``final.odb``, ``final.v``, the LEF and both timing views, have the MD5 sums of the
bank built in the earlier build folder, and the top's databases up to ``global_route.odb`` those of the top
there. The bank's steps passed:

.. code-block:: text

   PASS  bank-flow  (8046 s)
   PASS  bank-signoff  (1302 s)
   PASS  bank-checks  (20 s)
   PASS  bank-scan  (104 s)
   PASS  bank-xsim  (15 s)

The bank's sign-off ended SIGNOFF PASS with ``--release`` (29 checks), with the figures of its earlier release
builds (setup +31.4 ps, hold +7.4 ps, 24,298 cells synthesized). The top's detailed route went through the same
first markers as before (29,243 after its first pass).

Not run yet
-----------

When this record was written the release build was in the top's detailed route. The top's flow to
``final.odb``, the release 1.2 ECO, the release 1.3 ECO on its routed top, the top's sign-off, the own steps on
the new top (flat timing, scan shift, four-state and BIST simulation, hand-off views) and the identity change
with its sign-off have not run, so this record has no figures of the changed layout: no cell, net or slack
count after the ECO. The goal ``nets_rerouted`` of the release 1.3 configuration reads 0 until then, and the
sign-off fails on it until it is set from the first routed run's count.
