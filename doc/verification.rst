Verification
============

The engine is verified at the top by one self-checking testbench, written from the specification, whose
scoreboard runs a transaction-level reference model. The Murphi models check the window protocol and the two
read-modify-write pipelines (see the Models notes). The bank has no bench of its own: every bank copy is
exercised where it stands, through the top's bench.

Bench runs
----------

Each run is selected by ``+test=NAME`` and ends with BENCH PASS. All twelve pass on the RTL in
``signoff run --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``random``
     - random two-lane traffic over many groups, with opens, stale and skipped sequences, resends and counter reads
   * - ``lockstep``
     - every rank of a group on one sequence; prints ``FIGURE lockstep_headers_per_cycle``
   * - ``repeats``
     - one rank and ranks of one pointer row repeated 1 to 4 cycles apart on one lane and across lanes, same-row
       bitmap pairs, resends after a drop and after a lost header, the idle latencies
   * - ``drops``
     - bursts of stale and out-of-window headers to one bank, then traffic and an open (credits return)
   * - ``open``
     - opens under full two-lane traffic, an open right behind the header that completes a slot, an open while
       release records wait behind ``cpl_ready`` low
   * - ``counters``
     - counter reads every cycle with ``cpl_ready`` low and random, saturation
   * - ``edges``
     - sequence wrap at 2^16 and the window edges (base - 1, base, base + 31, base + 32)
   * - ``resets``
     - each reset alone in mid-traffic, ``rst_n`` at every phase of a transfer, an access in the first cycle
       after the sweep, resets at their minimum length, alone and together, from a random start state
   * - ``crossings``
     - resets in each cycle of a BIST request and status transfer between ``tck`` and ``clk``
   * - ``tap``
     - IR capture, IDCODE, BYPASS on every unused code
   * - ``bist``
     - March C- on all 26 macros passing, one macro failing at one row through the model's fault hook, ``trst_n``
       and ``rst_n`` alone in mid-BIST
   * - ``workload``
     - the sustained workload of the specification; prints ``FIGURE headers_per_cycle``

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic. With the
default draw the bench meets both bars (28 of 30 and 17 of 20 caught with the bench of commit 02ba7f3). Of
two other draws, ``--seed 2`` passes and ``--seed 1`` misses the control bar with 13 of 20. The mutants below
survived the default draw and are open: each needs a better test, and none is answered by a change of the
design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why the bench misses it
   * - ``rtl/bank/header_buffer.sv:165``, ``macro_of[48]`` stuck at 1
     - one entry's macro field reads wrong for the second pick
     - the second pick from that entry position with another macro is not reached
   * - ``rtl/top/header_path.sv:216``, ``|pipe_busy`` stuck at 0 in ``lanes_idle``
     - an open no longer waits for H2 to H4 to empty
     - the other drain conditions (credits home, the wait after them, an empty completion port) cover the
       packets in flight in every case the bench builds; a counter read in H2 to H4 with its response entry not
       yet filled may show it
   * - ``rtl/bank/done_store.sv:96``, the bank's registered ``rst_n`` stuck at 1
     - the done bits lose their reset
     - the reset sweep clears every done bit anyway, so no output can differ after a reset; this is redundant
       logic
   * - ``rtl/top/issue_arbiter.sv:58``, ``turn`` stuck at 1
     - one lane always yields on a pointer macro clash
     - no run checks that both lanes progress under a steady clash
   * - ``rtl/bank/done_store.sv:92``, the group compare of a clear inverted for group 57 in bank 3
     - a clear of group 57 hits every other group instead
     - group 57 is never cleared in bank 3 while other groups hold done bits there

Other weaknesses
----------------

- The fault hook of the macro models forces one read bit at one row, so coupling and address decoder faults
  are not tested.
- Acceptance that depends on a moving base (out-of-window near the window's end) is timing dependent, so the
  scoreboard keeps traffic out of that region or accepts both outcomes.
- Coverage is not yet run in CI. A trial of the coverage check on an earlier version of the bench reached 98.8%
  of lines and 98.3% of branches.
- Counter saturation at 0xFFFF, ``cpl_data`` while ``cpl_valid`` is low, and which lane wins a clash at H1 are
  not checked by the scoreboard.
- The scan shift simulation runs on placed netlists with zero-delay cell models, not yet after a clock tree.
