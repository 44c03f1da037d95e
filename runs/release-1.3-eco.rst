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

The routed ECO
--------------

The release build below ran the stage on release 1.2's routed top (``make eco13-functional THREADS=8``, the
router at its pinned 12 threads). It found the turn's reset (``net6636``) and both inverted issues, the TAP reset
at the test-mode OA21 behind the synchronizer, and the 23 registers on their ``tck`` leaves, and:

- added 77 cells, one more than the trial: ``tdo`` and ``tdo_en`` hang on two leaves of the routed ``tck`` tree
  (``clknet_3_0_0_tck`` and ``clknet_3_6_0_tck``), and each takes an inverter on its own leaf, where release 1.1's
  placement had one ideal ``tck`` net;
- replaced 23 registers and moved no start cell; the legalizer placed the 77 new cells with a largest move of
  1.4 um;
- removed the wires of the 125 nets whose pins changed or that are new, and routed them again with the
  detailed router (251, 52, 48, 2, 2 and 0 markers after its six passes; 32 minutes, 26.2 GB at its peak); the whole stage
  took 2,146 s and the finish stage 160 s;
- renamed the 23 registers in the chain report, whose chains keep their lengths.

Sign-off's ``frozen`` check on that top (``--only frozen,goals``) counted 77 cells added, 23 removed, none moved
or resized and 152 nets routed again, and failed ``clock_tree`` on the second inverter, which the configuration
did not yet list. A comparison of each net's wiring in the two DEF files that the check wrote gave the same 152:
the 125 of the change and 27 neighbours that the detailed router moved while it cleared its markers, none of them
a clock net. The goals now bound 77 cells and 152 nets, and ``frozen.except`` lists both inverters. The flow's own
timing of the result on its extraction gave setup +9.8 ps and hold +5.7 ps against +9.6 ps and +5.7 ps at the
start.

``signoff run --record --only exceptions`` then wrote the new top's excepted endpoints, 4,068 against 3,976.
In shift and capture modes the TAP's reset synchronizer passes ``trst_n`` straight through, so the two ``trst_n``
exceptions of the common constraints (its bound at one ``tck`` period and its false hold path) reach 50
endpoints each in each of those modes. The 92 more endpoints equal in number the 23 asynchronous pins of the
replaced registers under those two exceptions in those two modes; the release 1.2 top's list was not compared
pin by pin.

Release build
-------------

``make signoff RELEASE=1`` started at 03:27 on 2026-12-29 from an empty ``build/`` in the project's checkout at
commit 9f3b3c6, with the flow's pinned thread counts, ``THREADS=8`` and ``-j 8``. Until 04:41 a route of the top
in another build folder ran beside it, and a CI run until 05:20, so its bank flow took 8,046 s. It passed the
bank's five steps, the top's flow (16,049 s) and the release 1.2 ECO (1,933 s), and it stopped in the release 1.3
ECO's detailed route when the machine's session ended. The bank databases and views, from ``synth.v`` to
``final.odb``, ``final.v``, the LEF and both timing views, have the MD5 sums of the bank built in the earlier build
folder, and the top's databases up to ``global_route.odb`` those of the top there. The top's detailed route went
through the same markers as before (29,243 after its first pass, 14 after ten) and the ECO stage to 0.

The build folder was kept. In a new checkout of the same files, ``make eco13-functional THREADS=8`` ran the
release 1.3 ECO in it (above), and the goals, the exception figures and then the twelve bench figures of the new
tests were recorded from that top (commits 8c67a4d, 716b2f6 and e47ab0f). ``make signoff RELEASE=1 THREADS=8``
then ran twice more in the same folder. Each stage of the flow reruns only when the content of its inputs
changes, so both took the bank, the top, both ECOs and the identity change as built, and ran every sign-off
and own step again.

The first of them (from 15:56, at commit 716b2f6) passed 16 of 19 steps:

- ``top-signoff`` and ``identity-signoff``: every check passed but ``record``, which failed on the twelve figures
  of the new tests, absent from ``runs/signoff.csv`` (``fail listed: 12 figures are not in runs/signoff.csv``).
  ``signoff run --record --only bench`` wrote them.
- ``top-checks``: ``scan_coverage`` (44 of 5,998 scan flops on no chain) and ``scan_chain`` (chain 13 ends at the
  scan input of the first replaced register after 309 flops). The project's scan check knew only scan flops,
  and the ECO scans the 23 registers through an AO22 in front of D. The check now follows such a mux-scan flop
  and checks its select, with a bad input of its own (commit 25aa5d7), and it passes on this top: 16 chains of
  1,213 to 1,215 flops, 6,021 scan flops. The scan shift simulation had already passed all 16 chains.

The second, from 18:18 at commit e47ab0f, gave:

.. code-block:: text

   PASS  bank-flow  (3 s)
   PASS  top-flow  (7 s)
   PASS  eco-flow  (10 s)
   PASS  eco13-flow  (12 s)
   PASS  bank-signoff  (1067 s)
   PASS  bank-checks  (12 s)
   PASS  bank-scan  (64 s)
   PASS  bank-xsim  (13 s)
   PASS  identity-flow  (10 s)
   PASS  identity-read  (134 s)
   PASS  top-scan  (710 s)
   PASS  top-xsim  (109 s)
   PASS  top-bist  (616 s)
   PASS  top-idcode  (152 s)
   PASS  handoff  (12 s)
   PASS  identity-signoff  (3172 s)
   PASS  top-signoff  (3583 s)
   PASS  top-checks  (23 s)
   PASS  flat-timing  (943 s)
   19 passed, 0 failed of 19 steps

The top's sign-off ended SIGNOFF PASS with ``--release`` (32 checks, ``signoff/pending`` empty) and the bank's
SIGNOFF PASS (29 checks); every figure of the top equals that of the first pass. The flow stages and the hand-off
views were taken as built, since their inputs had not changed; the first pass had written the views and read
back 128 items (2,035 s). ``frozen`` passed: ports, pins, pin order, outline, placement with the 23 replaced registers
excepted, clock tree with the registers and both inverters excepted, and M8, V8 and M9 unchanged. ``equiv`` and
``rtl`` proved the top equal to the resynthesized patched RTL (6 of 6 items each), ``crossings`` passed 14 of 14
with the 23 registers on the synchronized TAP reset, and the four planted faults (the turn passing without an
issue, the TAP reset through ``tck`` only, bit 32 stuck at 0 and at 1) each failed the bench. The gate-level
simulation ran the twelve runs on the synthesized and the final netlist from four starts each, ``counters`` and
``tap`` among them, so both repairs were simulated on the final netlist, with cell models and no delays.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - Release 1.2
     - Release 1.3
   * - Worst setup, every mode (SS)
     - +9.575 ps
     - +9.763 ps
   * - Worst hold, every mode (FF)
     - +5.675 ps
     - +5.670 ps
   * - Hold at TT, func
     - +12.931 ps
     - +12.924 ps
   * - Shift setup (SS)
     - +156.1 ps
     - +147.3 ps (``tdo`` output)
   * - Removal and recovery of the TAP reset
     - (no asynchronous TAP pin)
     - removal +65.7 ps at FF, recovery +4.75 ns in shift mode at SS
   * - Clock slew (TT)
     - 37.56 ps
     - 37.53 ps
   * - Port registers from their mean
     - 25.4 ps
     - 24.9 ps
   * - Clock latency, skew
     - 415.8 ps, 97.3 ps
     - 415.8 ps, 97.3 ps
   * - Placed cells, registers
     - 44,353, 6,025
     - 44,407, 6,025
   * - Power at TT (estimate), IR drop (estimate)
     - 153.7 mW, 1.599%
     - 153.7 mW, 1.599%
   * - Coverage, mutants of the top's draw
     - 98.6% and 97.2%, 30 of 30 and 18 of 20
     - 98.6% and 97.2%, 30 of 30 and 18 of 20
   * - DRC, LVS
     - 0 in sign-off's windows, pass
     - 0 in sign-off's windows, pass

The top's GDS of this and every earlier release breaks M7.W.3 at the clock pin, 0.064 um wide since release 1.0,
which the sign-off command's sample of windows did not hold; release 1.3.1 repairs it (Clock pin width and
full-die layout rules).

The worst setup path (``h4_group[3]`` of lane 0 to a clock gate's enable in the window state) and the worst hold
path (``u_bank_link.event_group[8]`` to ``stale_q[4]`` of group 61 in the window state) are release 1.2's, and
neither touches the change. The turn's D pin has +603 ps of setup at SS in the finish stage's own timing, from
``rst_n`` under its bound of one period. Shift setup is worst at the ``tdo`` output (+147.3 ps), which a replaced
falling-edge register drives. The removal check from the synchronizer to the replaced registers is new; its worst is
``instruction[3]`` at +65.7 ps (FF). Flat timing through both levels gave setup +9.8 ps and hold +14.9 ps at
slow and +5.7 ps at fast, with 19,417 of 19,417 clock pins, insertion 456.0 ps and skew 74.1 ps at slow.

The BIST simulation from the TAP on the final netlists passed 7 of 7 cases in both passes. With ``trst_n`` in mid-BIST (``tck``
running) the readies were low for 619 cycles, 400 of them before ``trst_n``, and BIST_STATUS read done and
aborted; ``make idcode-read`` read 32'h25E0_1001. ``make checks`` passed the top's scan check (16 chains of
1,213 to 1,215 flops, 6,021 scan flops) and its layout checks (56.63% of the core outside the hard blocks, hold
buffers 2.97% of cell area). The hand-off took the release 1.3 top (its manifest names
``build/eco13/window_engine/final.odb``) and read back 128 items.

Manufacturer identity
---------------------

``make idcode MANUFACTURER=0x555`` on the release 1.3 top moved six strap nets to their TIEHI cells and routed
only those six (detailed route at 6 threads, 22.4 GB at its peak, 2,695 s for the step). ``make idcode-read``
read 32'h25E0_1AAB from its netlist. Its sign-off (``signoff/window_engine_identity.toml``, ``--release``)
ended SIGNOFF PASS (31 checks) in the second pass: ``frozen`` held ports, pins, placement, base layers and the
clock tree, and the goals counted 6 cells added and 6 removed (the moved straps, which the command counts by
load), none moved and 6 nets routed again, within the bounds of 11. Its timing equals the release 1.3 top's
(setup +9.763 ps, hold +5.670 ps).

Not run
-------

- The repairs were simulated at gate level without delays only. ``trst_n`` with ``tck`` stopped was simulated on
  the RTL and, through the runs ``counters`` and ``tap``, on the zero-delay final netlist; the BIST simulation
  from the TAP on the final netlist has its ``trst_n`` cases with ``tck`` running.
- No attempt was made to keep the router off the 27 neighbouring nets.
- Other mutant seeds were not drawn. Of the sign-off draw one mutant fell on a changed line (``tdo_en`` stuck at 0
  in the falling-edge block, caught by ``tap``) and none on the turn's update; the two planted faults on the
  repairs stand for them.
- The BIST simulation was not run on the identity top, since its testbench expects the package's IDCODE.
- ``make power-modes`` was not run on release 1.3.
- The release 1.2 top's own sign-off (``signoff/window_engine_eco.toml``) was not run again: its database is this
  top's start, and ``runs/signoff.csv`` now holds release 1.3's figures.
