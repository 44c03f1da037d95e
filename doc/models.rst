Models
======

Two Murphi models check the window's ordering and replay rules and the two read-modify-write pipelines that read
the window state and write it later. Both are small on purpose, at the size at which requests first collide.
``make model`` (``make -C model``) runs them with rumur and is not part of CI. ``make -C model counterexamples``
turns each protocol mechanism off in turn and expects a counterexample. Logs, generated C and verifiers go to
``build/model/``. Each verifier is compiled with ``cc -O2 -mcx16`` and runs on four threads, and a run longer than
300 s fails.

Window protocol model
---------------------

``model/window_protocol.m`` is a message model of one group. Each step is one message taking effect, so every
interleaving of the lanes, the banks, the advance unit, the completion port and the host is explored.

- Rank ``r`` sends on lane ``r``. A sender keeps at most one window of sequences beyond the last release it has
  seen. Any header can be lost before the engine, and after a timeout the sender goes back to its oldest
  unreleased sequence and sends the rest again in order. A drop is silent to the sender, which only sees releases.
- The check (H1 to H4) is one step with the rules of Specification, section Header check: accept only at
  ``highest + 1`` inside the window, stale at ``d = 0`` or ``d >= SEQS/2``, out-of-window at ``d >= 2`` or
  outside the window. The pipeline model shows that the check sees the newest highest-seen value, which is what
  makes this step atomic.
- An accepted header takes a credit, waits in its bank's header buffer, passes B0 (the credit returns), and
  is written at B3, where a complete slot sets its done bit and sends a done event.
- The advance unit reads the done bits (A0 to A3) and later counts, moves the base, sends the release clear and
  queues one release entry (A4, A5). The completion port hands each record to the host, which passes it to every
  rank.
- The host stops both ranks, waits until neither lane holds a header of the old window, and sends an open on
  either lane with the next expected release as its start. The open blocks issue, drains, writes, clears the
  banks and retires. The ranks start on the new window when it retires, which a counter read behind the open
  tells a real host. The group starts closed and is opened twice per run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Engine
     - Model
   * - Groups, ranks, lanes
     - 64, 64, 2
     - 1, 2 (scalarset), 2
   * - Window slots, banks
     - 32, 4
     - 2, 2 (one slot per bank)
   * - Sequence numbers, stale threshold
     - 2^16, 2^15
     - 8, 4
   * - Packets on a lane up to H1
     - 3 (skid and H1)
     - 1
   * - Header buffer per bank
     - ``BANK_DEPTH`` (16)
     - 1
   * - Release queue
     - 8 entries
     - 1 entry
   * - Opens
     - any
     - 2 per run

Two slots in two banks is the smallest window in which the ranks collide on a slot, a slot is reused by the
next window, a release clear meets a header of the slot's next sequence, and slots complete out of order across
banks. The sequence numbers wrap every four windows.

Checks:

- Ownership. A slot's bits and its done bit belong to one sequence of the open window. No header is written into
  a slot whose done bit is still set or into a window that an open has closed, and a release clear finds its slots
  done.
- Data. A released slot was completed by every rank for that sequence. No header of a closed window is accepted.
  A header of the open window is counted stale only when it is a repeat, and the distance to ``highest`` never
  leaves the range in which the serial arithmetic is exact.
- Order. The host receives releases in sequence order, each rank only for sequences it sent, and never for a
  window that an open has closed. No release is seen before the base has moved.
- Deadlock. No state is without an enabled message, and once the last open is in force a release can always
  still follow (rumur ``liveness``, checked from every state). Because releases leave in order and need every rank,
  this means every sequence a rank sends is released, given resends.

The model takes three timing facts of the RTL as ordering rules. The first two have switches and the pipeline model
checks them cycle by cycle, and the third follows from the six-cycle loop:

- A release clear reaches the done bits before any header checked against the moved base (``CLEAR_BEFORE_NEWER``).
- The next loop reads the done bits after the previous loop's clear (``READ_AFTER_CLEAR``).
- A loop takes longer than a clear, so A5 never finds the previous clear still on its way.

Pipeline model
--------------

``model/window_pipeline.m`` is a cycle model. One rule is one clock edge, and every register, macro and done bit
takes its next value from the current ones. The two paths would multiply each other's states, so the model is run
once per side (constant ``SIDE``) and each side replaces the other by its inputs.

The pointer side (``SIDE = 0``) has both lanes H1 to H4, the pointer macro with its old-word read at the same edge,
and the forwarding of Specification, section Header lane: H2 takes this cycle's H4 write, else the previous cycle's
write, and H3 takes the header in H4. Both lanes carry one rank, so every header meets the other lane on its
pointer macro and the round-robin turn decides. A new header asks for the next sequence or the one after it, so
headers in flight form repeats, in-order pairs and skips. The base moves freely over sequences already checked in,
and the H2 base read takes the A5 bypass. The check is against a reference value, the highest-seen sequence after
every older header's check.

The bitmap side (``SIDE = 1``) has one bank with four slots in two macros of two rows, the header buffer (three
entries), B0 with two issues and the same-word merge, the pipes B1 to B4 with forwarding from B3 and then B4, the
write-back of 0 on completion, the done bits (a set wins over a clear), the done event, the loop A0 to A5 and the
release clear through the bank ingress. The top is replaced by the accepted headers that reach its send register.
Each rank sends its next sequence when a credit is free and the sequence lies inside the window of the previous
cycle's base, which is the base that a header now at H4 was checked against.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event (bitmap side)
     - Cycle
   * - Header at H4
     - ``c``
   * - At the bank pins, ingress, header buffer
     - ``c + 1``, ``c + 2`` (written at its closing edge)
   * - B0, B1, B2, B3 (done bit and event register at the closing edge)
     - ``c + 3`` to ``c + 6``
   * - Done event at the top, pending flag set at the closing edge
     - ``c + 7``
   * - A0 to A5
     - ``s`` to ``s + 5``
   * - Release clear at the bank pins, done bits cleared at the closing edge
     - ``s + 6``, ``s + 7``

Checks: the value at H3 equals the reference, the merged word at B2 equals the word after every older merge, no
done bit is set while the previous use is done, a release clear finds its slots done by the released sequences,
A4 counts only slots done by ``base + i``, the highest-seen value stays inside the window, and the base keeps
moving (``liveness``). Covers (state properties that must be reached) include two headers to one pointer row
issued 1, 2 and 3 cycles apart with the forwarding each one needs, the same across the lanes, two headers to one
bitmap row issued 1, 2 and 3 cycles apart, a merge at B0, both macros issued together, and a whole window released
at once.

Runs
----

``make -C model``, four threads, run time including the liveness proof:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Run
     - States
     - Rules fired
     - Time
   * - ``window_protocol``
     - 3,136,935
     - 21,319,961
     - 58 s
   * - ``pointer_path``
     - 520,464
     - 8,497,440
     - 11 s
   * - ``bitmap_path``
     - 850,960
     - 1,945,456
     - 21 s

Every invariant, assertion and cover passed, and the invariant that no done set meets a release clear of its slot
in one cycle holds. The race cannot occur at the specified latencies, and set-wins stays the rule.

Larger sizes did not fit in 300 s. The protocol model with four slots, one open per run and one packet per lane
had not finished after 64 million states and nine minutes. With two slots, sequence numbers modulo 4 and two
packets per lane it took 278 s, too close to the limit. The pointer side with both ranks on lane 0 had not
finished after 16.7 million states in 300 s.

What the models leave out
-------------------------

- Counters and counter reads, the reserved kind, ranks outside the mask, masks other than both ranks.
- A second group, so neither the advance unit's round-robin between groups nor an open of one group while another
  runs. A group's rows and done bits never interact with another group's.
- Sizes: windows of 32 slots, four banks, 2^16 sequence numbers, a skid of two, header buffers of 16 and a release
  queue of eight. B0's choice of the oldest other entry never differs from the second-oldest at the bitmap side's
  size, so a skipped entry is not exercised.
- Ranks that change lanes, headers of the new window sent before the open is in force, and start sequences other
  than the next expected release.
- The open's own writes and the sweep in the pipeline model, credits on the pointer side, and back-pressure of the
  completion port on the bitmap side (A0 always finds a release entry).
- Reset, BIST and scan.

Rules the specification must state
----------------------------------

Most of these already stand in the specification. The models depend on each of them.

- A header is accepted only at ``highest + 1`` inside the window, and a drop is silent to the sender, which
  recovers by a timeout. Resending from the oldest unreleased sequence in order makes progress. A one-off variant
  in which a sender resends only its oldest unreleased sequence also made progress (399,335 states, no error),
  because every rank sees every release record.
- H2 forwards this cycle's H4 write, else the previous cycle's write, and H3 forwards the header in H4 when it was
  accepted for the same group and rank. Each of the three is needed.
- B2 takes the word of B3, else of B4, else the macro word. Both forwards are needed.
- A header in H3 or H4 when the base moves keeps the base that it read at H2.
- B0 issues the oldest entry and the oldest other entry that targets the other macro or the same word.
- A done event that arrives in the cycle of A0 leaves the group pending.
- The release clear reaches the done bits at the closing edge of A5 + 2 and a header checked against the new base
  reaches B3 no earlier than A5 + 8.
- A0 picks a group no earlier than the cycle after its A5, and the release clear and the done read take the same
  bank ingress path. The next loop then reads in the first cycle after the clear lands, with no margin. A pick in
  the A5 cycle fails (below).
- An open waits ``DRAIN_WAIT`` after the credits are home and for an idle advance unit with no done event on its
  way, then for an empty completion port.
- A header of the old window that waits on the other lane while an open runs is checked against the new window,
  and it is accepted when its sequence equals the new start. The host must therefore make sure that no header of
  the old window is still on its way, for example by a counter read on each lane after the ranks have stopped, or
  open with a start that no such header can carry. The model checks the first of these only.
- An open has no completion record. A counter read behind it on the same lane tells the host when the ranks may
  start.

Counterexamples
---------------

Each row turns one switch off (``make -C model counterexamples``). Every run stopped within a second on the check
named. The sequences are given at model size, followed by the bench case at full size.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Switch off
     - Check that fails
     - Sequence
     - Bench case
   * - ``READ_AFTER_CLEAR`` (protocol)
     - released slot belongs to another sequence
     - Both ranks send 0 and 1. Slot 0 completes and loop 1 reads the done bits. Slot 1 completes during loop 1,
       which releases 0 and sends the clear of slot 0. Loop 2 reads before that clear lands, sees slots 0 and 1
       done and counts slot 0 as sequence 2, which nobody sent. This was found in the first run of the model,
       before the rule was written down.
     - Complete slots ``base + 1`` to ``base + 31`` while the loop that releases ``base`` is between A2 and A5.
       The next loop starts at A5 + 1 and must release 31 slots, never ``base + 32``.
   * - ``A0_AFTER_A5`` (bitmap)
     - released slot belongs to another sequence
     - Loop 2 releases 1 and 2 (base 3) at cycle 22, while sequences 3 and 4 complete. Loop 3 is picked in that
       A5 cycle and reads at cycle 24, when the done bits of slots 1 and 2 still show the released sequences
       (cleared at the end of cycle 24). It counts slot 1 as sequence 5.
     - Same run as above. It also guards any change to the loop or clear latency.
   * - ``CLEAR_BEFORE_NEWER`` (protocol)
     - header for a slot whose done bit is still set
     - Both ranks complete sequence 0 and loop 1 releases it. Rank 0 sends 2 (slot 0 again), which is accepted
       against the new base and written before the release clear of slot 0 lands.
     - Every rank offers ``q + 32`` in every cycle until the base passes ``q``, so it is accepted at the first
       chance. Slot ``q + 32`` must complete and be released once.
   * - ``DRAIN_PIPES`` (protocol)
     - header of a closed window written
     - Rank 1's header 0 passes B0, so its credit is home. The host opens the group again, and the open writes
       before the header's B3 write, which then lands in the new window.
     - Mask {A, B}. A sends ``S``, then an open of the same group with start ``S`` follows on A's lane. After it
       only B sends ``S``. The slot must not complete.
   * - ``DRAIN_RELEASES`` (protocol)
     - release record leaves after an open changed the window
     - Both ranks complete sequence 0, loop 1 queues its release, the host opens the group again and the open
       writes while the record waits.
     - Hold ``cpl_ready`` low with a release queued and send an open of that group, then a counter read on the
       same lane. The release record must leave before the counter response.
   * - ``FENCE_BEFORE_OPEN`` (protocol)
     - header of a closed window accepted
     - Rank 1's header 0 waits on lane 1 while the host opens the group again with start 0 on lane 0. The open
       blocks lane 1, writes ``highest = start - 1`` and retires, and the old header is then accepted as the first
       header of the new window.
     - Present an open (start ``S``) on lane 0 and a header ``S`` of the old window on lane 1 in one cycle. The
       header is checked against the new window and accepted, which the interface must state.
   * - ``FORWARD_H3`` (pointer)
     - pointer read misses an older write
     - Lane 0 issues ``s`` in cycle 2, lane 1 issues ``s + 1`` in cycle 3. In cycle 5, ``s`` is in H4 and
       ``s + 1`` in H3. Without the forward ``s + 1`` is dropped as ahead.
     - Run ``repeats``: one rank sends ``s`` and then ``s + 1``, or ``s`` twice, 1, 2, 3 and 4 cycles apart at
       H1, on one lane and across the lanes. ``s + 1`` must be accepted and a repeat must be stale.
   * - ``FORWARD_H2`` (pointer)
     - pointer read misses an older write
     - Lane 1 issues ``s`` in cycle 3 and again in cycle 5. In cycle 6 the second is in H2 while the first is in
       H4, and without the forward it is accepted twice.
     - As above, 2 cycles apart.
   * - ``FORWARD_H2_PREVIOUS`` (pointer)
     - pointer read misses an older write
     - Lane 0 issues ``s`` in cycle 2 and lane 1 issues ``s + 1`` in cycle 5, whose read edge is the edge of the
       write of ``s``. Without the forward ``s + 1`` is dropped as ahead.
     - As above, 3 cycles apart.
   * - ``FORWARD_B3`` (bitmap)
     - bitmap read misses an older write
     - Rank 1's ``s`` reaches H4 in cycle 1 and rank 0's ``s`` in cycle 2. They pass B0 in cycles 4 and 5, and
       rank 0's B2 in cycle 7 needs rank 1's word from B3. The bit of rank 1 is lost and the slot never completes.
     - Two ranks send one sequence so that their headers pass B0 0, 1, 2 and 3 cycles apart with an empty
       buffer. The slot must complete and be released once.
   * - ``FORWARD_B4`` (bitmap)
     - bitmap read misses an older write
     - Rank 1's ``s`` and ``s + 1`` reach H4 in cycles 1 and 2 and rank 0's ``s`` in cycle 3. The two headers for
       ``s`` pass B0 in cycles 4 and 6, and rank 0's B2 in cycle 8 needs the word in B4.
     - As above, 2 cycles apart.

The counterexample logs are ``build/model/<run>--<switch>.log``, with each rule firing and the state that changed.
In the pipeline logs a firing is one cycle, and its choices are the inputs of that cycle. The verifier searches on
four threads, so another run may report a different, equally short trace of the same fault.
