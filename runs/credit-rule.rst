The bank credit rule
====================

The top gave each bank ``BANK_DEPTH`` credits, the 16 entries of its header buffer. The header buffer proof of
commit 2db82f8, which modelled the bank pins with a credit spent in the cycle it returns, showed that the last two
entries never filled. Through the engine's own loop the shortfall is larger. B0 issues the head in every cycle in
which the buffer holds a header, so a deep buffer has issued in each of the last seven cycles. The last two of
those issues hold their credits in the bank's and the top's ``credit_return`` registers, and the five before them
are still between the top's counter and the bank pins, which a counted credit needs five cycles to pass. Seven
credits are therefore always outside a deep buffer. With 16 credits the buffer held at most 10 headers, in a burst
into an idle bank, and the lockstep burst ran at 16 credits per nine-cycle loop, 1.780 headers per cycle.

Fix
---

``bank_link`` now gives each bank ``BANK_DEPTH + 7`` credits, 23 at 16 entries, for the reset value of its
counters and for ``credits_home`` (commit 4572da8, RTL change after freeze). Below 10 entries a burst into an idle
bank overfills a buffer with that count, so commit 1748aaf gives such a bank ``2 * BANK_DEPTH - 3``. At 16 entries
both commits give 23. The bank's RTL is unchanged. The rule at the bank pins in the Interface document is now at
most ``BANK_DEPTH + 1`` headers outstanding, counted from the pins up to the cycle in which ``credit_return`` shows
the issue.

The harness now runs the top's own credit path, ``issue_arbiter``, H2 to H4 with the check's outcome left free,
``bank_link``, ``bank_ingress`` and ``header_buffer``, with no assumption on the credits. ``make proof-buffer``
on commit 1748aaf:

::

   header_buffer_credit prove: as required, 16 s
     reached cover statement header_buffer_credit.pins_full at header_buffer_credit.sv:339.7-339.68 step 37
     reached cover statement header_buffer_credit.append_15 at header_buffer_credit.sv:337.7-337.64 step 39
     reached cover statement header_buffer_credit.entry_14_valid at header_buffer_credit.sv:338.7-338.60 step 41
   header_buffer_credit reach: as required, 35 s
     engine_0 (abc bmc3) returned FAIL
     failed assertion header_buffer_credit.fill_bound at header_buffer_credit.sv:309.7-309.47 step 41
     DONE (FAIL, rc=0)
   header_buffer_credit overfill: as required, 91 s
   header_buffer_credit last_entry: as required, 1 s
   header_buffer_credit pin_rule: as required, 6 s

``abc pdr`` did not close the ``prove`` task in 300 s (TIMEOUT, 14 outputs proved), so it runs on k-induction,
which the lemmas of the harness make inductive at depth 6. On copies of the package and of ``bank_link``:

.. list-table::
   :header-rows: 1

   * - BANK_DEPTH
     - Credits
     - Result
   * - 16
     - 16 (old count)
     - at most 10 headers, proved over 14 steps; 10 reached at step 27
   * - 8
     - 15 (``BANK_DEPTH + 7``)
     - pin rule broken at step 23; without it, the buffer overfilled at step 25
   * - 8, 9, 10
     - 13, 15, 17
     - ``prove`` passed over 14 steps; the last position reached at 8
   * - 11, 24
     - 18, 31
     - ``prove`` passed over 6 steps; the last position reached at 24
   * - 8, 9, 10, 11
     - one credit more
     - buffer overfilled at 8, pin rule broken at 9, 10 and 11 (bounded check, 40 or 45 steps)

Results
-------

The bench ran with ``tclsh flow/bench.tcl designs/window_engine.json`` on 2 threads at commit 4572da8. The
figures with 16 credits are those of The top's detailed routing again and the bank at depth 16 (commit 667b11c).

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 credits per bank
     - 23 credits per bank
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Sustained workload, headers per cycle
     - 1.873
     - 1.873
   * - Lockstep, headers per cycle
     - 1.780
     - 2.000
   * - Headers in one bank's buffer at most, through the top
     - 10
     - 16
   * - Headers taken before a ready fell in the fills of ``drops``
     - not recorded
     - 35

On commit 1748aaf ``signoff run signoff/window_engine.toml --only lock,design,bench -j 2`` gave:

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 140 s
   figures: bench_cycles=12595 bench_lockstep_headers_per_cycle=2 ... bench_headers_per_cycle=1.873
   SIGNOFF PARTIAL window_engine (not signed off): 2 passed; not applicable: lock; ...

The lock check had nothing to compare in the checkout that ran it.

The partition's mutant draw was repeated on commit 1748aaf with ``signoff run signoff/window_bank.toml --only
mutants -j 2`` (373 s). It is the same draw as on commit 9a49c76, since the bank's RTL is unchanged.

::

   PASS  mutants      2 of 2 items passed, 373 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Partition's draw
     - 16 credits per bank (commit 9a49c76)
     - 23 credits per bank (commit 1748aaf)
   * - Top's bench alone
     - 26 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - With the bank bench
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20

The two header-buffer survivors, which needed position 15, are now caught by ``drops``. The release group compare
of group 50 stuck at 1 (``done_store.sv:91``) was caught by ``lockstep`` and is now caught only by the bank
bench. Why ``lockstep`` no longer sees it was not traced.

What was not checked
--------------------

- The top's mutant draw was not repeated.
- The bank's whole sign-off was not repeated. Its recorded run used the top's bench on the old count.
- Entry 15 never becomes valid with any input at the pins (task ``last_entry``), so its registers still take no
  header. Using or removing them is a change of the bank's RTL.
- The bank bench still spends ``BANK_DEPTH`` credits at the pins, one fewer than the new rule allows, and does
  not reach position 15.
- The physical flow was not run on the new RTL.

All sixteen entries
-------------------

With 23 credits the buffer took a sixteenth header only at the edge at which B0 removed the head, and the
collapse dropped the appended list above position 15, so entry 15 never held a header and its 79 flops and clock
gate served no function. Commit 20470c1 changes the bank's RTL (after freeze, on the reason of that proof):

- ``header_buffer`` appends the lanes' headers over ``BANK_DEPTH + 2`` positions, two more than the buffer has.
  With 15 entries valid, a header appended at position 16 moves into entry 15 as the head issues.
- Entry 15 now moves down by two whenever a second header issues (``takes_two``). The first run of the ``prove``
  task failed ``credits_held`` at induction without this: the header at position 17 was lost and the one at
  position 16 was copied into both entries 14 and 15. With 16 positions that case could not arise.
- ``bank_link`` gives each bank ``BANK_DEPTH + 8`` credits, 24 at 16 entries, and ``2 * BANK_DEPTH - 2`` below 10
  entries. A full buffer leaves eight credits outside it: the head that issues at the next edge, one in each
  ``credit_return`` register, and five between the top's counter and the bank pins.
- The rule at the bank pins (Interface document, section Bank ports) is now at most ``BANK_DEPTH + 2`` headers
  outstanding.

The harness bound is now on what stays after the edge: the entries and the headers appended in the cycle, less
the head and the second header that B0 issues, at most ``BANK_DEPTH``. The ``last_entry`` task, which proved
entry 15 empty, is gone, and the cover task must reach entry 15. ``make proof-buffer`` on commit 20470c1:

::

   header_buffer_credit prove: as required, 38 s
     reached cover statement header_buffer_credit.pins_full at header_buffer_credit.sv:336.7-336.68 step 39
     reached cover statement header_buffer_credit.append_16 at header_buffer_credit.sv:334.7-334.62 step 41
     reached cover statement header_buffer_credit.entry_15_valid at header_buffer_credit.sv:335.7-335.60 step 43
   header_buffer_credit reach: as required, 53 s
     engine_0 (abc bmc3) returned FAIL
     failed assertion header_buffer_credit.fill_bound at header_buffer_credit.sv:314.7-314.56 step 43
   header_buffer_credit overfill: as required, 123 s
   header_buffer_credit pin_rule: as required, 49 s

So with 24 credits all 16 entries fill through the top's own credit loop, no header is lost, and one credit
more (25) loses one. The ``prove`` task stays inductive at depth 6 with the same lemmas.

On copies of the package and of ``bank_link`` outside the repository, the same four tasks at other depths:

.. list-table::
   :header-rows: 1

   * - BANK_DEPTH
     - Credits
     - Result
   * - 8, 9
     - 14, 16 (``2 * BANK_DEPTH - 2``)
     - ``prove`` passed; the last entry valid at steps 27 and 29; one credit more lost no header within 50 steps
   * - 10, 11
     - 18, 19 (``BANK_DEPTH + 8``)
     - ``prove`` passed; the last entry valid at steps 31 and 33; one credit more lost a header at steps 31 and 33
   * - 8, 9
     - 15, 17 (one more)
     - ``prove`` passed with the pin rule, so at these depths the count is one below the largest safe count
   * - 8
     - 16 (two more)
     - ``prove`` failed the pin rule at induction (not decided in a bounded check)

Benches on commit 20470c1
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``tclsh flow/bench.tcl designs/window_engine.json`` (6 threads): 12 of 12 runs pass. Sustained workload 1.873
  headers per cycle and lockstep 2.000, as with 23 credits.
- ``signoff run signoff/window_bank.toml --only bench -j 4``: 15 of 15 items passed (142 s).
- The bank bench's ``+test=fill`` (Verilator, RTL) keeps the new pin rule: 18 credits in use at most and all in
  use for 35 cycles of each of the four fills; BENCH PASS.

Probes kept outside the repository counted the valid entries of each bank's buffer in every cycle:

.. list-table::
   :header-rows: 1

   * - Run
     - Deepest fill, banks 0 to 3
     - Cycles with all 16 entries valid, banks 0 to 3
   * - top bench ``lockstep``
     - 16, 16, 16, 16
     - 1,029, 1,029, 1,029, 1,030
   * - top bench ``drops``
     - 16, 16, 16, 16
     - 19, 86, 19, 86
   * - top bench ``resets``
     - 3, 3, 2, 16
     - 0, 0, 0, 135
   * - bank bench ``fill``
     - 16
     - 280

The other nine runs of the top's bench stay at 4 entries or fewer. In ``lockstep`` the second picks came from
each of positions 1 to 7 in every bank (1,006 to 1,262 from position 1, at least 12 from each other position).
Those counts include the merges of two fillers of one word. Counting only seconds of the other macro, position 6
gave none at 24 credits, and ``macro_of[38]`` of bank 3 stuck at 1 survived the top's draw until the bench's
seconds were moved (Verification, Draws at BANK_DEPTH 16, commit bd00901).

Size
~~~~

Entry 15's registers now take headers, so synthesis keeps its multiplexers: the bank synthesizes to 24,298 cells
and 2,869.3 um2 of cell area, from 23,577 and 2,810.3 um2 (the release build's synthesis reports). The held bank
outline, 77.76 x 105.3 um, the largest that the die goal of 8,200 um2 allows on the placement grid, holds that
area at 53.02% of its core against the starting 53%. The outline script stopped on that at first, and commit
cb82017 gives the bank the 0.1 point that the top's band already had.
