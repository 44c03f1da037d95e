Verification
============

The engine is verified at the top by one self-checking testbench, written from the specification, whose
scoreboard runs a transaction-level reference model. The Murphi models check the window protocol and the two
read-modify-write pipelines (see the Models notes). Every bank copy is exercised where it stands, through the top's
bench. A short bench of the bank alone, ``tb/window_bank_tb.sv``, drives the bank's pins to fill its header buffer.
SBY proofs bound that buffer's occupancy under the top's own credit loop and under the rule at the bank pins (see
Header buffer proof), and show that the two surviving done-store mutants change nothing in legal use (see Done
store in legal use).

Bench runs
----------

Each run is selected by ``+test=NAME`` and ends with BENCH PASS. All twelve pass on the RTL in
``signoff run --only bench`` and in ``flow/bench.tcl``. The cycle counts are those the runs print as
``FIGURE cycles``.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Run
     - What it drives and checks
     - Cycles
   * - ``random``
     - random two-lane traffic over many groups, with opens, stale and skipped sequences, resends and counter reads
     - 12,497
   * - ``lockstep``
     - every rank of a group on one sequence; prints ``FIGURE lockstep_headers_per_cycle``. Then, in each bank,
       eight filler groups send two headers a cycle to one bitmap macro, while headers for a second bitmap macro
       are picked from buffer positions 1 to 7, one from each. Two pairs of head and second macro, (3, 1) and
       (0, 2), leave every macro once as the spare one. Every slot is completed afterwards, so a header that is
       lost, doubled or written through a wrong pipe leaves a release missing or early. A model of B0 in the bench
       places the seconds, and the run fails unless it puts one at each of positions 1 to 7 and the ports took
       the fill at two headers a cycle up to two steps past the last second. Last, all 64 groups complete the
       same slot index of each bank within a few cycles, so most of them wait in the advance unit while the
       others release that slot index.
     - 15,005
   * - ``repeats``
     - one rank and ranks of one pointer row repeated 1 to 4 cycles apart on one lane and across lanes, same-row
       bitmap pairs, resends after a drop and after a lost header, the idle latencies. A counter read, an open and
       a counter read back to back must answer exactly 12 cycles apart, because the open waits until H2 to H4
       have been empty for ``DRAIN_WAIT`` cycles behind the first read. Under a steady clash of both lanes on one
       pointer macro each lane must take a packet at least every other cycle.
     - 1,857
   * - ``drops``
     - bursts of stale and out-of-window headers to one bank, then traffic and an open (credits return). Then,
       twice, both lanes send accepted headers of 48 groups to one bank and bitmap macro, each for a word of its
       own and on pointer macros that never clash. A ready must fall during the burst, and only after
       ``BANK_DEPTH`` headers were taken. A closing rank completes every slot, and all 96 headers must be accepted.
       Last, every bank is filled in turn with the closing headers of 48 words, whose other ranks were sent ahead
       at a pace that fills nothing, so the headers that pass the buffer's last entries complete their words with
       their own masks.
     - 4,653
   * - ``open``
     - opens under full two-lane traffic, an open right behind the header that completes a slot, an open while
       release records wait behind ``cpl_ready`` low. Then every group is opened again right behind the header
       that completes its 24th slot, from a start of 20 mod 32, so that both halves of every bank hold done bits
       and partly filled bitmaps. All 32 slots are reused afterwards, and an early completion or release shows
       as a release that was not earned.
     - 16,092
   * - ``counters``
     - counter reads every cycle with ``cpl_ready`` low and random, saturation
     - 7,440
   * - ``edges``
     - sequence wrap at 2^16 and the window edges (base - 1, base, base + 31, base + 32). With ``cpl_ready`` low,
       groups 40 to 51 complete one at a time until the release queue and the port are full, then the other 52
       complete at once. The 64 release records must follow the round-robin pick, each of the group after that
       of the record before.
     - 12,420
   * - ``resets``
     - each reset alone in mid-traffic, ``rst_n`` at every phase of a transfer, an access in the first cycle
       after the sweep, resets at their minimum length, alone and together, from a random start state. Then
       ``rst_n`` while every bank holds done bits in both halves with ``cpl_ready`` low, after which every group
       is opened and every slot reused. Last, ``rst_n`` while one bank's header buffer is at its deepest, after
       which a second fill of that bank must take as many headers before a ready falls as the first.
     - 25,101
   * - ``crossings``
     - resets in each cycle of a BIST request and status transfer between ``tck`` and ``clk``. Each of the six
       finished runs has a fault on the last row of one engine's macros (pointer, mask, banks 0 to 3) that only
       the final read of March C- sees, and the result must name that engine's lowest macro.
     - 30,489
   * - ``tap``
     - IR capture, IDCODE, BYPASS on every unused code
     - 12,332
   * - ``bist``
     - March C- on all 26 macros passing, one macro failing at one row through the model's fault hook, ``trst_n``
       and ``rst_n`` alone in mid-BIST. In a pointer, a mask and three bitmap macros (macro 2 of bank 2, macro 0
       of bank 1, macro 3 of bank 3) the fault moves to a second row after element 1 has read the first, and the
       result must still name the first failing row in March order. The last two runs drive the TAP at 5 ns.
     - 38,065
   * - ``workload``
     - the sustained workload of the specification; prints ``FIGURE headers_per_cycle`` (1.873)
     - 12,595

The fault windows of the ``crossings`` runs count ``clk`` cycles from the fall of the readies. A 128-row engine
reads its last row in element 4 about 520 cycles after that fall and in element 5 about 775 cycles after it, and
a 64-row engine about 260 and 390 cycles after it. The fault is on from 650 to 850 cycles (330 to 430 for the
mask copies). With the windows cut to end at 760 (380) cycles, every one of the six runs reported no failure,
which shows that only the final read falls inside them.

The second picks, the cases around an open and a clash, the round-robin step and the moving and final-read faults
add 4,011 cycles to the twelve runs, 163,346 against 159,335 with the bench of commit 02ba7f3 (2.5%). In the
sign-off bench the twelve runs took 4.4 to 6.4 s of Verilator time together on one thread in our runs, and 6.8 s
in the one run with that bench. These times follow the load of the shared machine. The longest runs are ``bist``
and ``crossings``, about a second each on a quiet machine.

The bank fills of ``drops`` and the two moving faults of ``bist`` add another 4,174 cycles, 167,520 in all with
the bench of commit 2d2a5b8. All twelve runs pass with that bench in ``flow/bench.tcl`` and in
``signoff run signoff/window_engine.toml --only bench -j 4``, which took 11.8 s of Verilator time on a loaded
machine.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic, and the bars are
26 of 30 and 14 of 20. We ran the default draw and the draws of ``--seed 1`` and ``--seed 2``, each with
``signoff run signoff/window_engine.toml --only bench,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules
     - Control logic
     - Mutant step
   * - default
     - commit 02ba7f3
     - 28 of 30
     - 17 of 20
     - 532 s
   * - default
     - with the cases above
     - 30 of 30
     - 18 of 20
     - 352 s
   * - default
     - commit 2d2a5b8 (``--only mutants``)
     - 30 of 30
     - 18 of 20
     - 536 s
   * - ``--seed 1``
     - commit 02ba7f3
     - 27 of 30
     - 13 of 20 (fails the bar)
     - 653 s
   * - ``--seed 1``
     - with the cases above
     - 28 of 30
     - 14 of 20
     - 490 s
   * - ``--seed 2``
     - without the moving fault of ``bist``
     - 27 of 30
     - 17 of 20
     - 496 s

The sign-off bench step took 60 to 78 s in these runs, most of it the Verilator build. The mutant step's time
varies with the load of the shared machine, and it fell because fewer survivors run all twelve runs.

A single mutant is tried by running the bench binary that the mutant step builds (``mutants/bench0``) with
``+signoff_mutant=N``. ``mutants/runs/N.log.cmd`` holds that command for the run the step last made, and the
verdict of each mutant is in ``mutants/mutants.csv``.

Draws at ``BANK_DEPTH`` 16
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table records the default draws of both levels at the planned depth, each run with
``signoff run signoff/NAME.toml --only bench,mutants`` and its own ``--out``. The bank's draw counts the bank bench
as an extra bench (see The partition's own draw), and its figures by the top's bench alone are given in
parentheses. Commit 18be38b has the RTL frozen at commit 667b11c, with ``BANK_DEPTH`` credits per bank. Commit
6a63e61 adds the credit change of commit 4572da8 (``BANK_DEPTH`` + 7 credits per bank) and the bench changes below,
commit 8805630 adds the last step of ``lockstep``, and commit 05ea553 merges the count for shallow buffers, which
keeps 23 credits at this depth. Commit 165ccbd runs the RTL of commit 20470c1 (all 16 entries, 24 credits per
bank) with the second-pick steps of ``lockstep`` that commit bd00901 set for that count.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
     - Survivors
     - Mutant step
   * - ``window_engine``
     - 18be38b
     - 30 of 30
     - 18 of 20, and one more that sign-off proved equivalent
     - ``done_store.sv:96``, ``done_store.sv:92``
     - 816 s (``-j 2``)
   * - ``window_bank``
     - 18be38b
     - 28 of 30 (26 of 30)
     - 20 of 20 (18 of 20)
     - ``header_buffer.sv:143``, ``header_buffer.sv:129``
     - 627 s (``-j 2``)
   * - ``window_engine``
     - 6a63e61
     - 30 of 30
     - 18 of 20, and one more that sign-off proved equivalent
     - ``done_store.sv:96``, ``done_store.sv:92``
     - 790 s (``-j 2``)
   * - ``window_bank``
     - 6a63e61
     - 30 of 30 (28 of 30)
     - 20 of 20 (17 of 20)
     - none
     - 934 s (``-j 1``)
   * - ``window_engine``
     - 8805630
     - 30 of 30
     - 18 of 20, and one more that sign-off proved equivalent
     - ``done_store.sv:96``, ``done_store.sv:92``
     - 680 s (``-j 2``)
   * - ``window_bank``
     - 8805630
     - 30 of 30 (28 of 30)
     - 20 of 20 (18 of 20)
     - none
     - 792 s (``-j 1``)
   * - ``window_engine``
     - 05ea553
     - 30 of 30
     - 18 of 20, and one more that sign-off proved equivalent
     - ``done_store.sv:96``, ``done_store.sv:92``
     - 756 s (``-j 2``)
   * - ``window_bank``
     - 05ea553
     - 30 of 30 (28 of 30)
     - 20 of 20 (18 of 20)
     - none
     - 877 s (``-j 1``)
   * - ``window_engine``
     - 165ccbd
     - 30 of 30
     - 18 of 20, and one more that sign-off proved equivalent
     - ``done_store.sv:96``, ``done_store.sv:92``
     - 564 s (``-j 4``)
   * - ``window_bank``
     - 165ccbd
     - 30 of 30 (28 of 30)
     - 20 of 20 (18 of 20)
     - none
     - 383 s (``-j 4``)

On commit 6a63e61 the top's bench alone lost one control mutant of the bank's draw, ``done_store.sv:91`` (the
release compare of group 50 stuck at 1, so that every release also clears group 50's bits in the released
positions). ``lockstep`` had caught it with ``BANK_DEPTH`` credits, and with the new count its timing no longer
let a release of another group fall between group 50's done bit and its read. A run of commit 466b811's bench on
the new RTL passes with the mutant, so the credit change moved it, not the new second-pick steps. Commit 8805630
ends ``lockstep`` with every group completing one slot index of each bank at once, and the mutant then leaves a
release of group 50 missing.

The bank bench alone still catches four done-store mutants of the bank's draw: the lost reset of group 58
(``done_store.sv:96``), the clear of group 5 that leaves out slot 0 (``done_store.sv:95``) and the group compare of
a clear stuck at 0 and at 1 (``done_store.sv:92``, groups 46 and 40). The first is the mutant that the ``sweep``
task below proves for every group. The other three change only what a group clear does to bits that are set, which
the ``clear`` harness rules out, but its proof covers only the inverted compare.

Five mutants survived the top's or the bank's draw at this depth before these changes. Three now fail a run of the
top's bench, and the other two are proved to change nothing at the bank's pins in legal use.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - What it changes
     - Fate
   * - ``header_buffer.sv:174`` (``header_buffer.sv:165`` before commit 20470c1), ``macro_of[38]`` of bank 3
       stuck at 1 (top's draw)
     - bit 38 is macro 2 of entry 6, so a second pick of another macro from entry 6 is also written through
       pipe 2
     - caught by ``lockstep``, as ``macro_of[48]`` was at depth 21. At depth 16 the fill of ``second_picks``
       deepened unevenly, and its seconds were picked from positions 1, 2, 3, 4, 4, 4 and 7, so entry 6 never
       gave one. The steps were then set by trial so that every bank and both pairs of macros took one second
       from each of positions 1 to 7 with 23 credits, and ``lockstep`` on commit 05ea553 failed with the mutant.
       With 24 credits (commit 20470c1) the same steps gave positions 1, 2, 3, 4, 5, 7 and 7, and the mutant
       survived the top's draw on the Release 1.1 build. The fillers of one group share a word, which B0 merges
       once two of them lie within seven entries, so the buffer settles at about eight entries and the position
       of each second depends on every step before it. Commit bd00901 sends the seconds at steps 0, 2, 4, 6, 9,
       11 and 12, which a model of B0 in the bench places at positions 1, 2, 3, 4, 6, 7 and 5. The run fails
       unless the model gives each of positions 1 to 7 once and the ports took the fill at two headers a cycle up
       to step 14, so a change of the credit loop that stalls the fill earlier shows as a failure. A probe
       outside the repository saw exactly the model's positions in every bank and for both pairs, with 24
       credits and with 23. In the top's draws on commits bd00901 and 165ccbd the mutant fails ``lockstep``,
       which waits in vain for the releases of group 60, whose second is picked from entry 6 of bank 3 (0 of 29
       seen).
   * - ``done_store.sv:96``, the registered ``rst_n`` of bank 2 stuck at 1 in the clock-gate enable of group 12
       (top's draw)
     - the group's eight done bits keep their values through a reset
     - equivalent in legal use, proved by the ``sweep`` task of ``make proof-done`` (below)
   * - ``done_store.sv:92``, the group compare of a clear inverted for group 57 in bank 3 (top's draw)
     - a group clear of any other group clears group 57's done bits of that half, and a clear of group 57
       leaves them
     - equivalent in legal use, proved by the ``clear`` task of ``make proof-done`` (below)
   * - ``header_buffer.sv:143``, ``shifted[124]`` inverted (bank's draw)
     - mask bit 45 of a header that moves from position 15 of the collapse into entry 14
     - caught by ``drops`` since the credit change (see The partition's own draw)
   * - ``header_buffer.sv:129``, mask bit 29 of a lane header appended at position 15 stuck at 1 (bank's draw)
     - mask bit 29 of the header appended at entry 15
     - caught by ``drops`` since the credit change

Done store in legal use
~~~~~~~~~~~~~~~~~~~~~~~

The two done-store mutants rest on the facts given under Survivors of the default draw. After every reset the
configuration unit clears both halves of every group before any header is taken, and every done bit is already
0 whenever a group clear arrives. ``make proof-done`` runs the six tasks of ``tests/proofs/done_store_legal.sby``
outside CI. Each harness reads the design's ``done_store`` from ``rtl/`` and keeps beside it the done bits of one
group as the mutant would keep them. The group is free and fixed for the run, so the proof holds for every group
and bank, and thus for the mutant of any group in a later draw. Each asserts that the two agree whenever the
advance unit reads that group, which is the only way done bits reach an output.

- ``tests/proofs/done_store_sweep.sv`` adds ``config_unit`` and ``bank_ingress`` from ``rtl/``, with the top's
  reset copy and the command registers of ``bank_link`` written out in the harness. ``rst_n`` is free after a
  first reset. The legal use is assumed as follows. After a reset of the top, no done bit is set and no group is
  read or released until 3 cycles after ``accept_enable`` first rises. Headers that the bank took before the reset
  may still complete until the bank's own reset, two cycles after the top's. In the engine the first header
  passes the port register, H0 to H4, the bank link, the ingress and B0 to B3 before it can set a done bit, so 3
  cycles is far less than the real delay.
- ``tests/proofs/done_store_clear.sv`` drives the done store's pins freely, except that a group clear arrives only
  while every done bit is 0.

The assumption of the clear harness is not proved at the engine. It follows from the acceptance rule and the
drain (Survivors of the default draw), and the earlier probe of 47,872 group clears at depth 21 supports it. Both
harnesses model the clock gate cell as a latch, like the header buffer proof. The clock is then an input of the
solver, so the steps in the table below are solver steps, in each of which the clock may change, not cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 18 52 14

   * - Task
     - Engine
     - Required result
     - Time
   * - ``sweep``
     - ``smtbmc yices``, k-induction to depth 12
     - PASS. The read is proved with lemmas that tie each half's clear to the sweep's progress.
     - 5 s
   * - ``sweep_skipped``
     - ``abc bmc3``, depth 20
     - FAIL on the read (step 11) when reads may start as soon as the bank leaves reset. Bits that outlived the
       reset are read before the sweep clears them.
     - 5 s
   * - ``sweep_reach``
     - ``smtbmc yices``, cover to depth 60
     - PASS. Bits outlive the bank's reset (step 5), and a sweep clear removes the last of them (step 13).
     - 4 s
   * - ``clear``
     - ``abc pdr``
     - PASS.
     - 46 to 63 s
   * - ``clear_unfenced``
     - ``abc bmc3``, depth 10
     - FAIL on the read (step 5) when a clear may arrive while done bits are set. A clear of the watched group
       leaves its bits, which the read then sees.
     - 4 s
   * - ``clear_reach``
     - ``smtbmc yices``, cover to depth 10
     - PASS. Clears of the watched group and of another group arrive after a release of set bits.
     - 2 s

We ran the target on commit 8805630, and on commit 466b811 before the credit change, which leaves its sources alone.
The ``sweep`` task first ran on ``abc pdr``, which ran past 200 frames in 10 minutes without an answer. With the
lemmas it also ran past 160 frames, whereas k-induction on Yices closes it at once, and on Z3 its base case ran past
10 minutes. Yices can be trusted here because neither harness holds a wide sum. The target fails unless each task
ends as listed, as ``make proof-buffer`` does. We saw it fail with the delay after ``accept_enable`` cut to 1 cycle,
where the induction of ``sweep`` no longer closes. The times are from a machine shared with two sign-off runs.

The older subsections below record the draws at ``BANK_DEPTH`` 21.

Survivors of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants survived the default draw with the bench of commit 02ba7f3. Three now fail a run, and two change
nothing at any port of the engine in legal use. Those two stay listed here.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - What it changes
     - Fate
   * - ``rtl/bank/header_buffer.sv:165``, ``macro_of[48]`` of bank 3 stuck at 1
     - entry 6 also counts as a header for bitmap macro 2, so a second pick from entry 6 is also written
       through pipe 2
     - caught by ``lockstep`` (second picks). A second pick of macro 1 from entry 6 also completes the word of
       macro 2 that rank C has filled, the two done bits of that cycle merge into the one of macro 3, and the
       group never releases its base slot.
   * - ``rtl/top/header_path.sv:216``, ``|pipe_busy`` stuck at 0 in ``lanes_idle``
     - an open no longer waits for H2 to H4 to empty. Data headers still hold their credits there, and a
       counter read holds its response entry, so the only effect is timing. The wait of ``DRAIN_WAIT`` starts
       while a read is still in H2 to H4.
     - caught by ``repeats``. The responses around the open leave 10 cycles apart instead of 12.
   * - ``rtl/top/issue_arbiter.sv:58``, ``turn`` stuck at 1 in ``clash && turn``
     - lane 0 yields at every clash, and both lanes yield while the turn is low, so lane 0 never wins one
     - caught by ``repeats``. Under the steady clash lane 0 waits 49 cycles for its fourth packet.
   * - ``rtl/bank/done_store.sv:96``, the registered ``rst_n`` of bank 2 stuck at 1 in the clock-gate enable of
       group 12
     - the group's eight done bits keep their values through a reset
     - equivalent at the engine's ports, kept as a survivor. See below.
   * - ``rtl/bank/done_store.sv:92``, the group compare of a clear inverted for group 57 in bank 3
     - a group clear of any other group clears group 57's done bits of that half, and a clear of group 57
       leaves them
     - equivalent at the engine's ports, kept as a survivor. See below.

The two done-store mutants rest on two facts about the done bits.

- After every release of ``rst_n`` the configuration unit sweeps all 64 groups before either ready rises, and
  each sweep step clears both halves of a group's done bits in every bank. Between the reset and that clear no
  done bit is set, since the bank's buffer and pipes are reset and no header is taken, and none is read, since
  the advance unit reads only groups with a done event. A done bit that keeps its value through the reset is
  therefore cleared before anything can see it.
- Whenever a group clear arrives, every done bit of every bank is already 0. A done bit is set only for a
  complete slot, and a header is accepted only at ``highest + 1``, so a rank reaches a slot only after every
  earlier slot of the window. Complete slots therefore always run without a gap from the base. An open writes,
  and a BIST run starts, only once the credits have been home for ``DRAIN_WAIT`` cycles, the advance unit is
  idle and the completion port is empty, so every such slot has been released and its bit cleared by the
  release clear. The run itself sets no done bit, and after ``rst_n`` the bits are reset before the sweep
  clears them.

By the first fact the lost reset of mutant ``done_store.sv:96`` is covered by the sweep. By the second, a clear
never changes a done bit, whichever group it names, so the inverted compare of ``done_store.sv:92`` changes
nothing. A simulation probe that we kept out of the repository, because the bench may not reach inside the
design, found no done bit set at any of the 47,872 group clears that the four banks take in the twelve runs. At the
bank's own pins the two mutants would show only if the top read a done vector before the group's first clear
after reset, or cleared a group while done bits were set. The top does neither. The same facts mean that
the Interface document's case of done slots beyond a gap, which an open would clear, cannot occur under the
acceptance rule.

Survivors of the ``--seed 1`` draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``--seed 1`` draw missed the control bar with 13 of 20 because seven control mutants survived. One was a
missing test, an engine that takes its March result a cycle early. ``crossings`` now catches it. The other six
change no port in legal use, so 14 of 20 is the most this draw can give.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - What it changes
     - Fate
   * - ``rtl/common/march_engine.sv:72``, bank 2's flush count starts at 1
     - the engine finishes one cycle early and takes its result before the mismatch of its final read
     - caught by ``crossings``. Bank 2's run reports no failure although its fail map is set.
   * - ``rtl/top/config_unit.sv:112``, ``cfg_group[4]`` held at 0 while ``SWEEP_WAIT`` counts
     - the group register while the sweep waits
     - equivalent. ``cfg_group`` is used only with a store write or a bank clear, none of which happens in
       ``SWEEP_WAIT``, and it is set to 0 before the first sweep write. Elsewhere it only drives the write
       address of the mask macros while their write enable is low.
   * - ``rtl/top/config_unit.sv:208``, ``cfg_group`` reset to 1
     - as above
     - equivalent, for the same reason
   * - ``rtl/top/config_unit.sv:136``, a sweep started from ``IDLE`` waits 2 cycles instead of 4
     - the start of a sweep requested in ``IDLE``
     - unreachable. Sweep requests come only from the BIST controller after a run that set ``bist_mode``, and
       ``drain_request`` stays high through the run and its stop, so the configuration unit is in
       ``TEST_HOLD`` and starts the sweep from there. After ``rst_n`` it starts in ``SWEEP_WAIT``. A BIST run
       took 981 cycles from the fall of the readies to their rise with and without the mutant.
   * - ``rtl/top/issue_arbiter.sv:71``, one lane checks ``credit_one`` of bank ``b | 2`` instead of bank ``b``
     - which bank's one-credit flag a lane reads
     - equivalent. ``credit_one`` is high for every bank in every cycle. A bank's count falls to 2 or below only
       while more headers are out than the nine-cycle credit loop carries at two a cycle, so headers wait in the
       buffer and B0 returns a credit every cycle, while the two-credit rule lets the lanes take at most two at
       a count of 2 and one below it. The lowest count seen in any run is 1 (probe, ``lockstep``).
   * - ``rtl/bank/header_buffer.sv:144``, entry 16 of bank 0 stays valid after a single issue
     - entry 16
     - unreachable from the engine's ports. The buffer never holds more than 13 headers there, because the
       bank's 21 credits also cover the headers between H1 and the buffer and the credits on their way back, while
       B0 issues the head every cycle (see The partition's own draw). The most seen in any run is 13 (probe), in
       the fills that exhaust a bank's credits.
   * - ``rtl/bank/header_buffer.sv:129``, entry 20 of bank 0 keeps its contents when a header is appended there
     - entry 20
     - unreachable, as above

Three mutants of the 30 over all modules survived this draw. ``rtl/top/advance_unit.sv:72`` (group 32 always
counted above the last pick of A0) is now caught by the round-robin step of ``edges``. The other two change no
port.

- ``rtl/common/march_engine.sv:111``, the compare valid of bank 1's engine no longer cleared by ``rst_n`` or an
  abort. The one extra compare after an abort goes into a fail map that the report ignores after an abort and
  that the next start clears. During ``rst_n`` the read enable clears one cycle later and the compare result
  is held in reset.
- ``rtl/common/regfile_64x64.sv:27``, the read enable of mask copy 1 stuck at 1. The lane uses the read word
  only in the cycle after an issue, when the address was that of the issued packet, and the BIST engine
  compares only its own reads.

Survivors of the ``--seed 2`` draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``--seed 2`` draw passes both bars and was not worked through in the same depth. Its control survivors are
the lost done-bit reset of another group (``done_store.sv:96``, equivalent as above), a write enable of one
bitmap macro stuck at 1 (``regfile_128x64.sv:29``) and a response queue threshold one entry stricter
(``completion_port.sv:92``). By reading the RTL, not by a run, the second only repeats the pipe's last write to
the same row and the third can only hold a counter read at H1 for a cycle. Its survivors
over all modules are a release-clear bit of slot 28 (``advance_unit.sv:107``), mask bit 1 of a lane 1 header at
one buffer entry of bank 2 (``header_buffer.sv:129``) and another term of the round-robin search
(``advance_unit.sv:73``). These three are open. The first two need a done bit that outlives its release at one
position and a group whose mask holds rank 1 reaching that entry, and the third a pick order that the
round-robin step of ``edges`` does not produce.

The partition's own draw
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/window_bank.toml --only bench,mutants`` draws its mutants inside ``window_bank`` and judges
them through the top's bench, with the mutated bank in all four places. The run is not part of CI. We ran its
default draw with ``-j 4`` on the bench of commit 86663e9 and on that of commit 2d2a5b8. For the last row we added
the bank bench as an extra bench, as ``signoff/window_bank.toml`` now does. The rows of commit 9a49c76 come from
``signoff run signoff/window_bank.toml --only bench,mutants -j 2`` at ``BANK_DEPTH`` 16.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Mutant step
   * - top bench, commit 86663e9
     - 25 of 30 (fails the bar)
     - 16 of 20
     - 486 s
   * - top bench, commit 2d2a5b8
     - 25 of 30 (fails the bar)
     - 18 of 20
     - 422 s
   * - top bench and bank bench, commit 2d2a5b8
     - 28 of 30
     - 18 of 20
     - 422 s
   * - top bench, commit 98a0e53
     - 25 of 30 (fails the bar)
     - 18 of 20
     - 623 s (``-j 2``)
   * - top bench and bank bench, commit 98a0e53
     - 30 of 30
     - 20 of 20
     - 623 s (``-j 2``)
   * - top bench, commit 9a49c76 (``BANK_DEPTH`` 16)
     - 26 of 30
     - 18 of 20
     - 670 s (``-j 2``)
   * - top bench and bank bench, commit 9a49c76 (``BANK_DEPTH`` 16)
     - 28 of 30
     - 20 of 20
     - 670 s (``-j 2``)
   * - top bench, commit 1748aaf (23 credits per bank)
     - 28 of 30
     - 17 of 20
     - 373 s (``-j 2``)
   * - top bench and bank bench, commit 1748aaf (23 credits per bank)
     - 30 of 30
     - 20 of 20
     - 373 s (``-j 2``)

The moving faults in bitmap macros 0 and 3 of ``bist`` catch the two survivors of ``march_engine.sv:138``, which
took the first failing row of those macros from every mismatch, or only once the macro had failed.

Three survivors over all modules sit in the header buffer. At ``header_buffer.sv:129`` the lane select of a header
appended at entry 19 is inverted, and mask bit 29 of a header appended at entry 15 is stuck at 1. At
``header_buffer.sv:143`` mask bit 45 is inverted in the collapse at entry 15. No run of the top's bench reaches
these entries, and the bank fills of ``drops`` do not change that.

- A header holds its bank credit from H1 until the top counts its return, two cycles after B0 issues it. It
  spends five of those cycles between H1 and the bank's input registers, and B0 issues the oldest entry in every
  cycle in which the buffer holds one. The buffer therefore holds BANK_DEPTH less the headers in flight and the
  credits on their way back.
- We enumerated every pattern of zero, one or two issues a cycle against this loop in a small model outside the
  repository. The deepest buffer is 13 entries, with a 14th header appended in that cycle. A probe, also kept
  out of the repository, saw exactly 13 in every bank that ``lockstep`` and ``drops`` fill.

At the bank's pins the loop is shorter. The bank bench ``tb/window_bank_tb.sv`` (one run, ``+test=fill``) clears
every bitmap row and done bit as the top's sweep does. Then, for each bitmap macro in turn, it sends two headers a
cycle, each for a word of its own, and spends each returned credit in the cycle it shows on ``credit_return``. All
21 credits are in use for 29 cycles of each fill, and the buffer reaches 19 entries with a 20th appended. Closing
ranks then complete every word. The bench checks each done event against its own bitmap model, each group's done
vector exactly two cycles after its read, and that every credit comes back once. It then sets every done bit of
every group, clears one half of each group with a group clear (even and odd groups opposite, then swapped) and
checks every done vector. Last, ``rst_n`` alone must clear every done bit, with no group clear after it. The run
takes 3,260 cycles. It catches the three header-buffer survivors, the lost reset of ``done_store.sv:96`` (group 58),
the clear of group 5 that leaves out slot 0 (``done_store.sv:95``) and both group compares of a clear stuck at 0
and at 1 (``done_store.sv:92``, groups 46 and 40). We have run it on the RTL only, not on a netlist. Entry 20 never
takes a new header, even at the pins, because the entry that B0 issues in the cycle the last header is sent still
holds its credit.

At ``BANK_DEPTH`` 16 with the old buffer the same bench kept all 16 credits in use for 39 cycles of each fill,
and the buffer reached 14 entries with a 15th appended at position 14. Since commit 20470c1 the bench keeps the
rule of the Interface document, ``BANK_DEPTH + 2`` headers outstanding: all 18 are in use for 35 cycles of each
fill, and a probe outside the repository saw all 16 entries valid for 280 cycles of the run.

``signoff/window_bank.toml`` lists the bank bench as an extra bench, so the draw gives 30 of 30 and 20 of 20. Note
that an extra bench does not count at a release. Sign-off reports 83.3% over all modules "by the design's own bench
alone, which is what binds at a release", so this draw still misses its release bar. The five mutants that only the
bank bench catches cannot be seen at the engine's ports:

- The three header-buffer mutants sit at entries 15 and 19, which the engine's credit loop never fills (above).
  A probe saw at most 13 entries again in the new ``open`` and ``resets`` runs.
- The lost reset of group 58 is covered by the sweep after every ``rst_n`` (first fact above).
- The three clear mutants change only bits that are already 0 when a clear arrives (second fact above). A probe
  saw no done bit set at any of the 3,746 group clears per bank in the new ``resets`` run, although 240 bits per
  bank were set just before its ``rst_n``.

We also tried making the bank bench the partition's own bench, with the top's bench as the extra one. The bank
bench alone then caught 17 of 30 and 12 of 20, and reached 83.9% of lines and 74.0% of branches, so the top's bench
stays the partition's own bench. That trial ran with ``BANK_DEPTH`` 16.

With ``BANK_DEPTH`` 16 the default draw changes. The top's bench alone catches 26 of 30 (86.7%) and 18 of 20,
which meets the release bar. With the bank bench the draw gives 28 of 30 and 20 of 20. Both survivors change one
mask bit of a header at the deep end of the header buffer.

- ``header_buffer.sv:143``, ``shifted[124]`` inverted. Yosys flattens the unpacked array with entry 0 in the top
  bits, so bit 124 is bit 45 of ``shifted[14]``, the multiplexer that picks position 15 or 14 of the collapse on
  ``valid[0]``. A header packs group, slot, rank and mask with the mask in bits 63 to 0, so the fault is mask bit
  45 of the header that moves into entry 14 while the head issues.
- ``header_buffer.sv:129``, mask bit 29 of the lane header appended at position 15 stuck at 1.

A wrong mask bit shows only when it decides a completion. A bit that rises makes the closing header of a word wait
for a rank that its group does not expect, and a bit that falls lets a word complete without an expected rank.
Either fault needs a header at position 15 of the collapse, which leaves 15 entries after the issue.

The draws above ran with ``BANK_DEPTH`` credits per bank. At least seven of a bank's credits were in the loop
outside a deep buffer, so the engine filled a buffer with at most 10 headers, in a burst into an idle bank (10 were
reached and 11 never, by the harness of the next section on the old count). No input at the bank pins that kept the
rule of that time (``BANK_DEPTH`` headers outstanding) reached position 15 either, and both survivors were taken as
equivalent in legal use. That no longer holds. Each bank now has 23 credits (Specification, section Throughput),
the engine's credit loop lets the buffer reach position 15 (see Header buffer proof), and both mutants can change
an output. The draw on commit 1748aaf, with the new count, shows it. The ``drops`` run of the top's bench now
catches both, and the top's bench alone gives 28 of 30 and 17 of 20. The control draw loses one mutant to the bank
bench. ``done_store.sv:91`` with the release group compare of group 50 stuck at 1 was caught by ``lockstep`` and is
now caught only by the bank bench's ``fill``. Commit 8805630 takes it back with a last step of ``lockstep`` (see
Draws at ``BANK_DEPTH`` 16).

A fill of one bank now reaches the last entry through the engine's ports, and ``drops`` ends with one more fill of
every bank in turn, with a random bitmap macro.

- Each of 48 groups has two ranks. The second rank of every word is sent first, one header every four cycles on
  each lane, which fills nothing. Its slot then waits for the first rank.
- The burst sends the first ranks two a cycle, all for one macro and each for a word of its own, so B0 pairs none
  of them and the buffer fills until the credits run out (35 headers are taken before a ready falls).
- Every header of the burst closes its word with its own mask. A mask bit that rises on the way through the buffer
  holds its slot back, and one that falls lets the slot complete early, so a release goes missing or comes
  unearned.

With the credit change alone, the two fills that ``drops`` already had kill both mutants, because their second
ranks also come as a burst. ``header_buffer.sv:143`` fails with a release of group 45 that was not earned, since
a first header loses mask bit 45 of its group and completes the slot alone, and ``header_buffer.sv:129`` with a
release record that never comes. Those fills reach one or two banks of a random choice, while a mutant of the top's
draw sits in one bank. The closing fills reach every bank. Run without the two earlier fills, they fail both
mutants in the first bank with a release that never comes. They add 2,552 cycles to ``drops``. The new figures of
both draws are in Draws at ``BANK_DEPTH`` 16.

The bank bench was not changed with the count. It still spends ``BANK_DEPTH`` credits at the pins, one fewer
than the rule of the Interface document (section Bank ports) now allows, so its ``fill`` run reaches 14 entries
with a 15th header appended at position 14, as recorded above (the bank and its bench are unchanged), and not
position 15. Earlier, with one credit more than
its rule, the same run failed on both mutants and passed without them.

The bank bench and ``signoff/window_bank.toml`` are unchanged. We repeated the draw on commit f99d2d9, which
changes only this document, and got the same two survivors (mutant step 696 s). On that commit
``signoff run signoff/window_bank.toml --only bench,coverage -j 2`` also passed, with all 218 lines and 104
branches of the bank reached by the top's bench alone.

Header buffer proof
-------------------

The SBY harness ``tests/proofs/header_buffer_credit.sv`` runs the top's own credit path on the RTL. Both lanes
request bank 0 at H1 through ``issue_arbiter``, H2 to H4 are valid registers with the check's outcome left free
(a dropped header returns its credit at H4), and ``bank_link``, ``bank_ingress`` and ``header_buffer`` follow as
in the engine. The first three tasks assume nothing about the credits, so their credit rule is the RTL's own. The header fields are
free, the reset is applied once at the start (the bank's one cycle later, as in the engine), and the clock gate
cell is modelled as a latch (``tests/proofs/icg_cell.sv``). We count the valid entries and the headers in the
bank's ingress register, which are appended in the same cycle, as the headers that the buffer holds. The other
banks are left out, and a reset in mid-traffic is exercised only by the ``resets`` run of the bench.

``make proof-buffer`` runs the four tasks of ``tests/proofs/header_buffer_credit.sby`` outside CI, and it fails
unless each task ends as listed below. Each task has a timeout in the ``.sby`` file, and an error or a timeout
fails the target. Results go to ``build/proofs`` (``PROOF_BUILD``). The figures are from commit 20470c1, run
beside other jobs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 50 14

   * - Task
     - Engine
     - Result
     - Time
   * - ``prove``
     - ``smtbmc z3``, k-induction to depth 6
     - PASS. After each edge the buffer keeps at most 16 headers (``fill_bound``), and at most 18 are outstanding
       at the pins (``pin_rule``).
     - 38 s
   * - ``reach``
     - ``smtbmc yices``, cover to depth 50
     - PASS. 18 headers are outstanding at the pins at step 39, a header is appended at position 16 at step 41,
       and entry 15 is valid at step 43.
     - 53 s
   * - ``overfill``
     - ``abc bmc3``, depth 50
     - FAIL of ``fill_bound`` with one credit more than ``bank_link`` counts (step 43).
     - 123 s
   * - ``pin_rule``
     - ``abc pdr``, bank pins free under the rule of the Interface document
     - PASS. The buffer keeps at most 16 headers after each edge.
     - 49 s

``fill_bound`` counts the valid entries and the headers in the bank's ingress register, less the head and the
second header that B0 issues at the edge: what the buffer keeps after it. For the extra credit of ``overfill`` a
spare header enters H2 once without a take. The ``prove`` task also proves the lemmas that make the bound
inductive:

- the valid entries stay packed from entry 0
- every credit is in the counter or held by exactly one header between H2 and the top's ``credit_return`` register
- ``credit_one`` and ``credit_two`` agree with the counter
- the credits that the top's ``credit_return`` register held in the last k cycles (k from 1 to 5) are still in
  the counter, at H2 to H4 or at the pins
- with 3 valid entries the bank's ``credit_return`` holds a credit, with 4 the top's does too, and with 4 + k
  the top's register held one in each of the last k cycles

With them the bound is inductive at depth 6, which takes in the two-cycle reset. ``abc pdr`` on an earlier
version of the harness ended in TIMEOUT at 300 s with 14 outputs proved, so the task runs on k-induction. It uses
Z3, which was slower than Yices on an earlier version of the harness (11 s against 2 s) and gave the same result.
The cover task stays on Yices, which is sound here because the harness holds no 64-bit sum.

Together the tasks show the count at both ends. With 24 credits all 16 entries take a header through the top's
own credit loop and no header is lost, and with one credit more a header is lost. The ``pin_rule`` assertion
shows that the top keeps the rule of the Interface document, and the ``pin_rule`` task that the rule alone keeps
the buffer within its 16 entries.

The target runs at ``BANK_DEPTH`` 16 only. We also ran the four tasks on copies of the package at depths 8, 9,
10 and 11 with the count that ``bank_link`` computes for each (14, 16, 18 and 19), outside the repository:

.. list-table::
   :header-rows: 1

   * - BANK_DEPTH
     - Credits
     - ``prove``
     - Last entry valid (``reach``)
     - One credit more (``overfill``)
   * - 8
     - 14
     - PASS
     - step 27
     - no loss within 50 steps
   * - 9
     - 16
     - PASS
     - step 29
     - no loss within 50 steps
   * - 10
     - 18
     - PASS
     - step 31
     - header lost at step 31
   * - 11
     - 19
     - PASS
     - step 33
     - header lost at step 33

At 10 entries and more the count is the largest that loses no header. At 8 and 9 it is one lower than that: the
``prove`` task also passed at depth 8 with 15 credits and at depth 9 with 17. ``bank_link`` keeps the lower
count there, which the proof shows safe and which still fills the last entry. Depth 24 was not rerun with this
change.

We saw the checks fail. The first ``prove`` run of the changed buffer failed ``credits_held`` at induction: when a
second header issued with 16 entries valid and a header appended at position 16, the collapse copied that header
into both entries 14 and 15, since entry 15 never moved down by two. Commit 20470c1 fixes the collapse with it.
Earlier, while the harness was first written, a task with free pins failed on a lemma that does not apply there,
and ``make proof-buffer`` stopped there (sby exit 2). In a copy of that harness that allowed 18 headers outstanding
at the pins under the old buffer, ``pin_rule`` failed ``fill_bound`` at step 55. We did not run the target without
``sby`` on the path.

Gate-level simulation
---------------------

The sign-off ``gatesim`` check runs the bench on the bank's synthesized and final netlists. Its ``bist`` run first
failed on both, because the macro models' fault hook did not match the escaped and prefixed names of a flattened
gate-level bank. The hook now drops backslashes and spaces and matches each dot-ended name of the target in
order, and the check passes all 24 items on the bank routed on M1 to M5.

``make xsim`` starts each level's netlist from unknown flops in Icarus and checks that the control outputs are
known after reset. The top's placed netlist had all 16 ``scan_out`` bits unknown, since every chain ended in an
unreset flop, and each bank now gates its scan outputs with ``scan_en``. ``make xsim-bad-input`` removes a flop's
reset in a copy of the bank's netlist and must fail. ``XSIM_NETLIST=rtl`` runs the same testbench on the RTL, and
``XSIM_OPTIONS='-start PATTERN=VALUE'`` gives the matching flops a known value at the release of ``rst_n``. Both
serve only to tell the simulator's pessimism from a real unknown.

``make bist-sim`` runs March C- from the TAP on the top's final netlist with four copies of the bank's final
netlist, in Icarus with the kit's zero-delay cell models and our register file models. The bench
``tb/bist_sim_tb.sv`` drives only the top's ports, in ``func`` (``test_mode`` and ``scan_en`` at 0), with ``clk``
at 1.176 ns and ``tck`` at 20 ns. Each case is a simulation of its own, and each starts from both resets, checks
that the readies rise 135 cycles after ``rst_n``, reads IDCODE and reads ``BIST_STATUS`` as 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Checked at the ports
   * - ``clean``
     - The readies fall after the request and stay low for at least 901 cycles (a 128-row March and the sweep).
       ``BIST_STATUS`` reads ``done`` with no failure. A group opened before the run is closed after it (its next
       header is stale and counted), and one slot on each lane is opened, completed and released.
   * - ``fault_M_R``
     - As ``clean``, with one read bit of macro ``M`` stuck at row ``R`` in the register file model. The status
       must name exactly macro ``M``, row ``R`` and only bit ``M`` of the fail map. ``BIST_FAULTS`` gives the
       faults, by default pointer macro 5 row 100, mask copy 1 (9) row 40 and bitmap macro 1 of bank 2 (19) row 77.
   * - ``trst``
     - ``trst_n`` 400 cycles after the readies fell. The readies rise after fewer cycles than a whole run, the TAP
       reads IDCODE without an instruction scan, ``BIST_STATUS`` reads ``done`` with ``aborted``, ``BIST_CTRL``
       reads 0, the group is closed and traffic runs. A new request then gives a clean run.
   * - ``trst_drain``
     - A counter record held at the port by ``cpl_ready`` low keeps the drain waiting, and ``trst_n`` comes 400
       cycles after the readies fell. The readies rise with ``cpl_ready`` still low, the record then leaves
       unchanged, and ``BIST_STATUS`` reads ``done`` with ``aborted``. No sweep ran, so the group opened before
       keeps its window and its first slot completes and is released.
   * - ``rst``
     - ``rst_n`` for 8 cycles, 400 cycles after the readies fell, with a counter read offered on lane 1 across it.
       The read is taken at the first edge with its ready high, 135 cycles after the release, and answers with
       counts of 0. ``BIST_STATUS`` reads ``done`` with ``aborted``, the group is closed and traffic runs. No run
       starts in the next 1,802 cycles while the request stands, and after a 0 and a 1 are written a run is clean.

Every case fails on a FAIL line, a missing summary, a vvp error or a time-out (3,600 s by default). The
readies and ``cpl_valid`` are checked to be 0 in every cycle with ``rst_n`` low and known in every other cycle, a
record offered with ``cpl_ready`` low must stay until it is taken, and ``BIST_STATUS`` must read all 0 while
``done`` is 0.
``make bist-sim-bad-input`` injects the fault of bitmap macro 19 and checks the report against macro 18, and must
fail for that reason. ``make final-sims`` runs the scan shift of both levels' final netlists and then
``bist-sim``.

Release 1.2 bench
-----------------

Release 1.2 adds the last-release flag, bit 32 of a release record (Interface document, section Completion
record), and IDCODE 32'h25E0_1001 with the manufacturer identity on tie straps (section IDCODE). The bench of
release 1.1 stays in ``tb/`` and still passes on the frozen RTL. The release 1.2 bench is ``eco/bench.patch``,
which ``make eco-src`` applies to the copy in ``build/eco/src`` after ``eco/rtl.patch``. ``make eco-bench`` runs
it on the patched RTL. The twelve runs and their plusargs are the same as before.

Last-release flag
~~~~~~~~~~~~~~~~~

The reference model now reads bit 32 of every release record and still holds it at 0 in a counter response,
together with every other unused bit. It checks the flag in three ways.

- When the record of sequence ``s`` is taken, the model knows whether slot ``s + 1`` of the same window was
  complete, that is whether the header that completed it was taken at an earlier edge. If it was not, no advance
  can hold ``s + 1``, so bit 32 must be 1. This covers the last record before an open as well.
- The expansion register sends the records of one advance one after another (Specification, section Top
  units). After a record with bit 32 at 0, the next release record must be the next sequence of the same group.
  Counter responses may come between them. An advance that is still open at the end of a run fails it.
- Where slot ``s + 1`` was already complete, the bit depends on when the advance loop read the done bits, which
  the ports do not show. The model then takes either value, unless a directed step has given it the exact split
  with ``expect_advance``. Every expected record must arrive with exactly that bit.

The directed step ``last_release_flags`` runs at the end of ``edges`` and again in ``counters``, before its
saturation part. Every group in it expects one rank, so each header completes a slot.

- With ``cpl_ready`` high, group 43 completes two slots one at a time, which gives two one-slot advances.
- With ``cpl_ready`` low, group 20 completes two slots 30 cycles apart and group 21 one slot. Each is picked on
  its own, so the release queue holds two advances of one group and then one of another, back to back.
- Groups 22 to 35 then complete one slot each, 30 cycles apart. The release queue (eight entries), the expansion
  register and the output and skid registers hold eleven one-slot advances, so A0 stops picking with six groups
  still pending.
- Groups 40, 41 and 42 then complete 32, 5 and 2 slots, which A0 cannot pick until the queue has room, so each
  becomes one advance. The 32-slot advance uses the full count.
- ``cpl_ready`` turns random (60%) and records pass through the skid register. Once group 40's fourth record is
  taken, ``cpl_ready`` is held low while eight counter reads wait on each lane, so that the port alternates the
  responses with the rest of group 40's records. The step fails unless at least one response came between the
  first and the last of them (16 did in our runs).

All 58 records of the step are checked against an exact bit 32. The runs ``tap`` and ``bist`` now compare every
IDCODE read with version 2 and part number 16'h5E01 typed in from the Interface document and with the package's
``MANUFACTURER`` in bits 11:1, where release 1.1's bench compared the whole word with the package constant. A strap
joined to the wrong cell therefore fails them, and the same bench serves the identity's sign-off, whose RTL copy
sets ``MANUFACTURER``.

Results
~~~~~~~

``make eco-bench THREADS=4`` passes all twelve runs with this patch, on ``eco/rtl.patch`` of commit 29e9cdb and
on that of commit 3567b2c. The step adds 1,027 cycles to ``edges`` (13,447) and 1,021 to ``counters`` (8,461).
The twelve runs took 20.2 s together in our run, on a machine shared with other jobs. ``make bench THREADS=4``
still passes all twelve runs of release 1.1's bench on the frozen RTL.

We planted four faults in copies of the patched sources and ran ``flow/bench.tcl`` on each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault in ``completion_port.sv``
     - Runs that fail
     - First message
   * - ``record[LAST_BIT]`` stuck at 0
     - all twelve
     - bit 32 at 0, but the next sequence was not complete
   * - ``record[LAST_BIT]`` stuck at 1
     - ``counters``, ``edges``
     - bit 32 at 1 on group 40, expected 0
   * - ``record[LAST_BIT] = expand_left[0]``
     - ``counters``, ``edges``
     - bit 32 at 1, expected 0
   * - bit 32 cleared in ``skid_data``
     - ``random``, ``open``, ``counters``, ``edges``, ``resets``, ``bist``
     - bit 32 at 0, but the next sequence was not complete

The two stuck-at faults are the ones that the ECO's sign-off configuration plants by ``sed`` on
``build/eco/src/rtl/top/completion_port.sv``. With ``MANUFACTURER`` set to 11'h001 in the package, ``tap``,
``bist`` and ``resets`` fail.

We also ran the ECO's sign-off configuration of commit 3567b2c with ``--only design,bench,mutants,coverage -j 4``,
on a copy of the sources patched with that commit's RTL patch and this bench patch. All four groups passed. The
bench passed 12 of 12 runs, coverage reached 98.6% of lines and 97.2% of branches, and the default draw caught 30
of 30 and 18 of 20, with one more proved equivalent (mutant step 560 s). The two survivors are ``done_store.sv:96``
and ``done_store.sv:92``, the same as in release 1.1, which ``make proof-done`` shows to change nothing in legal
use (Done store in legal use). No mutant of this draw lies in the new logic, so the faults above stand for it.

TAP read on a netlist
~~~~~~~~~~~~~~~~~~~~~

``make idcode-read`` reads IDCODE through the TAP of a gate-level top. ``tb/idcode_read_tb.sv`` is built in Icarus
with the top's netlist (``IDCODE_NETLIST``, by default the ECO's ``build/eco/window_engine/final.v``), four copies
of the bank's (``IDCODE_BANK_NETLIST``) and the models that ``make bist-sim`` uses. It runs in ``func`` with
``clk`` at 1.176 ns and ``tck`` at 20 ns, releases both resets and reads IDCODE twice, after Test-Logic-Reset by
TMS and after an instruction scan of 4'h1. Each read shifts 64 bits, so the pattern on ``tdi`` must come out
behind exactly 32 bits. The value must equal ``IDCODE_EXPECT`` (32'h25E01001 by default). The target fails on a
FAIL line, a missing netlist, a compile error, a missing summary or a time-out (``IDCODE_TIMEOUT``, 1,200 s).
``make idcode-read-bad-input`` expects ``IDCODE_EXPECT`` with bit 28 inverted and must fail on that mismatch.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Top netlist
     - ``IDCODE_EXPECT``
     - Result
   * - release 1.1, final
     - 32'h15E01001
     - PASS, 3.157 us simulated in 91 s with the compile
   * - release 1.1, final, ``idcode-read-bad-input``
     - 32'h15E01001
     - fails as it must, read 15e01001 against 05e01001
   * - release 1.2, synthesized by ``make eco-synth``
     - 32'h25E01001
     - PASS, 68 s
   * - release 1.2, synthesized, ``idcode-read-bad-input``
     - 32'h25E01001
     - fails as it must, read 25e01001 against 35e01001
   * - release 1.2, final (ECO stage)
     - 32'h25E01001
     - did not compile
   * - release 1.2, final, 11 instances renamed
     - 32'h25E01001
     - PASS, 87 s

Every run used release 1.1's final bank. Icarus refused the ECO's final netlist because 11 of the cells that the
ECO stage adds carry the names of their own output nets (``eco_last_select`` and others), and a module's nets and
instances share one name space. The copy with those instances renamed was made outside the repository.

Release 1.3 bench
-----------------

Release 1.3 changes two behaviours of the top: the round-robin turn of the issue arbiter passes only when a lane
issues in a clash (Specification, section Header lane), and ``trst_n`` resets the TAP without a ``tck`` edge
(section Resets). The release 1.3 bench is ``eco/1.3/bench.patch``, which ``make eco13-src`` applies to the copy in
``build/eco13/src`` after the release 1.2 patches and ``eco/1.3/rtl.patch``. It adds two tests, ``read_share`` and
``tap_reset``. The sign-off bench keeps to twelve runs, so the run ``counters`` begins with both patterns of
``read_share``, and the run ``tap`` ends with the Shift-DR and mid-BIST parts of ``tap_reset``.
``make eco13-bench`` runs the twelve runs on the patched RTL, and ``make eco13-bench-frozen`` runs ``read_share``,
``tap_reset``, ``counters`` and ``tap`` on release 1.2's RTL, where all four must fail.

The new tests need four additions to the bench:

- The ``tck`` process can stop the clock at either level and restart it, with the first edge a half period later.
- ``cpl_ready`` can be driven high one cycle in a fixed number of cycles.
- A watch samples ``tdo`` and ``tdo_en`` at every ``clk`` edge while the TAP is held in reset.
- ``tap_reset`` and ``tap`` stop at their twentieth mismatch instead of the tenth, since each part is judged on its own.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Test
     - What it drives and checks
     - Cycles
   * - ``read_share``
     - from an idle engine after ``rst_n``, counter reads offered on both lanes in every cycle, with ``cpl_ready``
       high one cycle in two for 2,000 cycles and one cycle in four for 3,000 cycles; prints each lane's reads and
       longest gap
     - 5,820
   * - ``tap_reset``
     - power-up with ``trst_n`` low and ``tck`` stopped, ``trst_n`` in Shift-DR and in mid-BIST with ``tck``
       stopped at either level; prints the cycles from ``trst_n`` to the rise of the readies
     - 15,439
   * - ``counters``
     - ``read_share``, then the run as before
     - 14,128
   * - ``tap``
     - the run as before, then the Shift-DR and mid-BIST parts of ``tap_reset``
     - 27,835

Counter reads on both lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pattern starts with ``rst_n`` and runs from the first cycle with the readies high. Lane 0 reads even groups and
lane 1 odd groups, so every response is exact. Each lane offers the next read in the cycle after one is taken,
so both lanes offer a read in every cycle. The response queue fills at once and then frees one entry every two or
four cycles.

The bench sees H1 only through the ports. In this traffic each lane's skid buffer is full, so a lane takes a packet
a fixed delay after its H1 issues, and the gap between two reads taken on a lane is the gap between two issues. The
run measures each lane's longest gap in the window, counting the end of the window as a take.

At a clash one lane issues and the other waits, and the turn passes each time a lane issues (Specification, section
Header lane). With one entry freed every ``P`` cycles the lanes take them in turn, so each lane takes a read every
``2P`` cycles. The run fails unless, for each pattern:

- the lanes together take at least 90% of the ``1/P`` reads per cycle that the freed entries allow
- each lane takes between 45% and 55% of the reads taken
- no gap on either lane exceeds ``4P`` cycles (8 and 16), which allows for the phase of the first clash

TAP reset with tck stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~

The run has three parts.

- Power-up. ``trst_n`` stays low and ``tck`` stopped from time 0 until 200 cycles after the readies rise, which
  must not fall in that time. ``trst_n`` then rises and ``tck`` starts with ``tms`` low. ``tdo`` and ``tdo_en``
  must stay 0 from time 0 until the TAP is in Run-Test/Idle. A data register scan without an instruction scan must
  read IDCODE, ``BIST_STATUS`` must read 0 and ``BIST_CTRL`` must capture 0.
- Shift-DR. After both resets the TAP is taken into Shift-DR of IDCODE and stopped where ``tdo`` carries bit 12,
  which is 1, once with ``tck`` low and once high. ``tdo_en`` and ``tdo`` must be 1 before ``trst_n``. ``trst_n``
  is low for 150 cycles, and ``tck`` starts 20 cycles after it rises. ``tdo`` and ``tdo_en`` must be 0 from the
  fall of ``trst_n`` until Run-Test/Idle, and a data register scan without an instruction scan must read IDCODE.
- Mid-BIST. The engine is idle with ``cpl_ready`` high, and ``BIST_CTRL`` is written to 1 by the scans of the
  Interface document (section Running BIST from the TAP). 123 cycles after the readies fall ``tck`` stops, and
  ``trst_n`` is low for 1, 3, 20 and 118 ns in four runs, with ``tck`` stopped low, high, low and high. 1 ns is
  the shortest ``trst_n`` of the Specification (section trst_n), and the others are about 2.5, 17 and 100 ``clk``
  cycles. ``tck`` stays stopped until the readies rise.

In the mid-BIST part the request falls with ``trst_n``, so the run is aborted, and the readies rise after the
request crossing, the wait of 64 cycles and the sweep of 134 (Specification, section Run and abort). The readies
must rise between 198 and 214 cycles after ``trst_n`` falls, which leaves 16 cycles for the crossing and the abort.
A run that goes on keeps them low for about 850 cycles. Once ``tck`` runs, a data register scan without an
instruction scan must read IDCODE, ``BIST_STATUS`` must read 41'h000_0000_0003 (``done`` and ``aborted``) and
``BIST_CTRL`` must capture 0.

Results
~~~~~~~

The patched RTL ran the twelve runs of this bench, and release 1.2's RTL the four tests that must fail, in ``flow/bench.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Reads of lane 0 and lane 1, one cycle in two
     - 1,000 and 6
     - 503 and 503
   * - Longest gap of lane 0 and lane 1, one cycle in two
     - 5 and 1,990
     - 4 and 5
   * - Reads of lane 0 and lane 1, one cycle in four
     - 6 and 754
     - 380 and 380
   * - Longest gap of lane 0 and lane 1, one cycle in four
     - 2,989 and 4
     - 8 and 8
   * - Readies after ``trst_n`` of 1, 3, 20 and 118 ns, in cycles
     - 857, 849, 857 and 849
     - 203 in each
   * - ``BIST_STATUS`` after those runs
     - 41'h000_0000_0001
     - 41'h000_0000_0003
   * - ``tdo_en`` and ``tdo`` high with the TAP in reset (Shift-DR, ``tck`` low and high)
     - 187 of 246 and 178 of 238 cycles
     - 0
   * - ``read_share``
     - fails (6 messages)
     - passes
   * - ``tap_reset``
     - fails (10 messages)
     - passes
   * - ``counters`` and ``tap``
     - fail (6 and 10 messages)
     - pass

On release 1.2 the TAP of the mid-BIST part reached Test-Logic-Reset at the first ``tck`` edge after the readies
rose, because the reset synchronizer had been cleared, so IDCODE and ``BIST_CTRL`` read as expected there. On the
patched RTL all twelve runs pass, and ``crossings`` takes 30,321 cycles (30,489 on release 1.2) and ``random``
12,511 (12,497). The other ten runs were not run again on release 1.2's RTL with this bench.

Other weaknesses
----------------

- The fault hook of the macro models forces one read bit at one row, so coupling and address decoder faults
  are not tested.
- Acceptance that depends on a moving base (out-of-window near the window's end) is timing dependent, so the
  scoreboard keeps traffic out of that region or accepts both outcomes.
- Coverage runs in CI through ``signoff run --only coverage`` on the release 1.3 sources (98.6% of lines, 863 of
  875, and 97.2% of branches, 454 of 467, on the top's bench in the CI run of the commit that moved the function
  checks there). The TAP never visits PAUSE-IR or EXIT2-IR, and the configuration unit's sweep request while idle is
  never driven.
- Counter saturation at 0xFFFF and ``cpl_data`` while ``cpl_valid`` is low are not checked by the scoreboard.
  Under a clash the bench checks that the turn passes, but not that lane 0 wins the first clash after reset.
- The checks of 12 cycles around an open, of the steady clash and of the final-read faults are exact timings of
  an idle engine. A change to the drain, the arbiter or the March timing moves them, and the fault windows must
  then be derived again.
- The equivalence of the depth-21 survivors rests on the reasoning given and on simulation probes, not on a
  proof. The probes are not part of the repository. The two done-store survivors at depth 16 are proved, but only
  at the done store, and the rule that a group clear finds every done bit at 0 is assumed there, not proved.
- The fills of ``drops`` depend on the fill timing of the credit loop. A change to the credit count or the
  pipeline between H1 and the bank moves them, and they must then be checked again (a ready that falls in every
  fill). With 24 credits a probe outside the repository saw all 16 entries valid in every bank during
  ``lockstep`` and ``drops`` (commit 20470c1). The bench does not check this.
- The second picks of ``lockstep`` are checked by the bench through its own model of B0 and the fill's timing at
  the ports, not inside the bank. The model holds the search over entries 1 to 7 of the RTL, which the
  Specification does not state. We saw both checks fail outside the repository: the model check with the steps
  of commit 20470c1, and the port check with 23 credits and the last second at step 20, where lane 1 took step
  22 of bank 0's fill one cycle late.
- The earlier probe of commit 20470c1 counted picks from each of positions 1 to 7 in every bank. A probe of the
  same RTL and bench for this change found that every pick from entry 6 in ``lockstep`` merged two headers of one
  word, which no ``macro_of`` mutant changes.
- No bench run checks that entry 15 holds a header; the cover of the header buffer proof shows that it can, and
  the probes above saw it.
- The moving fault checks the first-row capture of five macros only (pointer macro 5, mask copy 1, and bitmap
  macro 2 of bank 2, 0 of bank 1 and 3 of bank 3). The same capture for another macro is reported only when that
  macro is the lowest failing one.
- The scan shift simulation and the four-state simulation run with zero-delay cell models. On the bank's final
  netlist both pass (4 of 4 chains; 7 control outputs known for 400 cycles after reset). On the top's final
  netlist the scan shift passes 16 of 16 chains, and the four-state simulation keeps 21 control outputs known
  but finds bits 77 and 74 of ``cpl_data`` (bits 13 and 10 of the released sequence) unknown in its one completion
  record, as on the placed netlist. The unknown is the simulator's pessimism at OAI22x1 ``_40012_`` and AO32x1
  ``_40058_``, where the unreset ``expand_sequence`` flops reach the next-state logic in two complementary terms.
  The RTL and a known start of that register both give the correct record. That miss is open.
- The four-state simulation drives lane 0 only and checks 400 cycles.
- On the top's final netlist ``make bist-sim`` passes six of its seven cases. In ``trst_drain`` the first release
  record after power-on reads sequence 0xXX23 for 0x0123, because the gate models of the completion port's
  release queue read pass the X of its unwritten entries 1 to 7. That miss is open (Simulations on the final
  netlists).
- ``make bist-sim`` injects one stuck read bit per faulty run, with the default faults in one pointer macro, one
  mask copy and one bitmap macro. ``trst_n`` and ``rst_n`` come at one point of the run each.
- Outside the directed step of ``edges`` and ``counters``, bit 32 is checked only where it must be 1 and by the
  order of records, because the split of done slots into advances depends on the loop's timing. A flag that is
  set too often is caught by those two runs alone.
- The directed step relies on eleven one-slot advances filling the completion port, as the queue depths of the
  Specification give. If the port grows, groups 40 to 42 can be picked before all their slots are done, and the
  step then fails on a split advance rather than passing.
- ``make idcode-read`` checks IDCODE and its length only. The other TAP registers are read on a netlist by
  ``make bist-sim``.
- The power-up part runs only in the test ``tap_reset``, which no make target runs on the patched RTL, and it
  passes with or without the asynchronous reset, because Verilator starts every
  flop at 0, the reset value of ``tdo``, ``tdo_en`` and the request. With random start values
  (``+verilator+rand+reset+2``, seeds 1 to 8) release 1.2 failed it in five seeds and the patched RTL in two, with
  ``BIST_STATUS`` reading ``done`` and ``aborted``, since Verilator applies an asynchronous reset only at an edge
  and ``trst_n`` held low from time 0 gives none. The Shift-DR and mid-BIST parts are the evidence for the repair.
- ``read_share`` sees H1 only through the ports. Its gaps are those between reads taken on a lane, which equal the
  gaps between issues only while the lane's skid buffer stays full, as it does in that traffic.
