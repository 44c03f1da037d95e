Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who read only the
statement of work and the plan. Each finding below comes with the case that fails, its severity, the fix that
the plan or the specification now carries, and the bench run, model or flow run that covers it. A second round
of cases, found by reading the plan against the statement of work, follows in its own table. Bench runs are
named by their ``+test=`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 22 14

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bitmap read-modify-write loses a bit
     - Two headers to one bitmap row issued two cycles apart. The second reads at B1 in the edge of the first's
       B3 write and gets the old word, while B3 has emptied by its B2. The rank's bit is lost and the group never
       advances.
     - serious
     - B2 forwards from B3 and from a B4 register that holds the previous cycle's write.
     - Pipeline model with same-row pairs 1, 2 and 3 cycles apart; bench run ``repeats``.
   * - 2
     - Pointer read-modify-write misses the write three headers ahead
     - The H4 write of header A and the H1 read of header B (same group and rank) fall in one edge, and
       forwarding from H3 and H4 at B's H2 no longer sees A. A retransmission is accepted twice.
     - serious
     - H3 takes the newest value among the macro word, the H4 stage and the writes of the two previous cycles.
     - Pipeline model; bench run ``repeats`` (one rank repeated 1 to 4 cycles apart).
   * - 3
     - Dropped headers keep their bank credit
     - A stale header takes a credit at H1 and is dropped at H3. Sixteen such drops to one bank stop it, and every
       later open waits for credits forever.
     - serious
     - H4 returns the credit of every dropped header.
     - Bench run ``drops``.
   * - 4
     - Lockstep collisions on pointer macros
     - With the macro chosen by rank[4:2], lanes that carry ascending ranks in lockstep share a macro six cycles
       in seven (1.14 headers per cycle).
     - serious
     - Macro by rank[2:0] and field by rank[4:3], so lanes fall out of step after one collision.
     - Bench runs ``lockstep`` and ``workload``.
   * - 5
     - A rank split over both lanes is reordered
     - Sequence 10 on lane 0 waits for a credit while 11 on lane 1 issues. Sequence 10 is then stale and the slot
       never completes.
     - serious
     - A rank keeps one lane while its group is open. With the acceptance rule of the second round, a header
       that overtakes its predecessor is dropped as out-of-window and the predecessor stays acceptable.
     - Interface specification; bench run ``random``.
   * - 6
     - An open can wait forever
     - An open waits for idle lanes while the other lane keeps issuing.
     - serious
     - An open stops new issue on both lanes in the cycle it reaches H1, then drains.
     - Bench run ``open``.
   * - 7
     - Completion back-pressure overflows queues
     - With ``cpl_ready`` low, counter reads in H2 to H4 overrun a response queue checked only at H1, and A5 can
       push 32 records with no space. Responses first starves releases.
     - serious
     - Response entries reserved at H1, release entries (group, first sequence, count) reserved at A0,
       round-robin between the two.
     - Bench run ``counters``.
   * - 8
     - TAP reset in mid-BIST changes the clock domain's mode
     - ``trst_n`` clears the BIST mode while macros hold March data, readies rise over unswept macros and a
       release leaves for an unopened group. ``rst_n`` during BIST sweeps through the BIST path.
     - serious
     - BIST is entered and left only through the clk-side handshake. Entry drains, exit (done or abort) runs
       the sweep, and ``rst_n`` forces the engines idle first.
     - Bench run ``bist``.
   * - 9
     - Ready stays high at the first reset edge
     - ``rst_n`` falls between edges, a registered ready with synchronous reset accepts a transfer at the next
       edge, and the header is lost.
     - serious
     - The readies are the ready flop AND ``rst_n``, so they fall in the cycle in which ``rst_n`` asserts.
     - Bench run ``resets``.
   * - 10
     - Port registers clocked too late for 530 and 590 ps
     - Counted from the clock pin, the completion outputs keep 1 ps.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, and port registers lie within 5% of the
       period (59 ps) of that mean.
     - Sign-off timing (sdc and clocks checks).
   * - 11
     - Top logic does not fit the west region
     - The west region at 42 um held 74% with macros, and the die came out 1.97:1.
     - serious
     - Four banks in one row along the north edge, the top in a full-width south strip.
     - First floorplan and placement run; floorplan check script.
   * - 12
     - The 12 um channel has too few east-west tracks
     - About 400 top wires on about 437 M4 and M6 tracks.
     - serious
     - Every east-west bus runs in the south strip, and the masks stay on the header bus.
     - Global route congestion report of the first top run.
   * - 13
     - No bump site for the clock
     - All 18 sites were given to power, yet the clock bump sits over the south-west corner.
     - minor
     - The south-west site is the clock bump, with 17 power bumps and the IR split derived in the plan.
     - IR run with the bump map as ``power.sources``.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 22 14

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A skipped sequence blocks its group
     - Base 0, rank 3 has highest-seen 31 and sends 32 and 33. Header 32 is dropped as out-of-window, the base
       moves to 2 and 33 is accepted. Highest-seen becomes 33, so every resend of 32 is stale and the group hangs.
       A header lost before the engine has the same effect.
     - serious
     - A header is accepted only if its sequence is highest-seen + 1 and inside the window. A sequence further
       ahead is counted as out-of-window and leaves highest-seen unchanged.
     - Window protocol model; bench run ``repeats`` (resend after a drop and after a loss).
   * - 15
     - An open releases a slot of the new window
     - A header completes slot 0 of a group with one expected rank, and an open with start 32 follows. The open
       starts once the credit is home, but the done bit is set later, and the advance unit reads it before the
       group clear lands. Sequence 32 is released with no contribution.
     - serious
     - After all credits are home the open waits the worst-case latency from B0 to a pending event at the top,
       then waits for the advance unit to be idle before it writes anything.
     - Window protocol model (open without its drain); bench run ``open``.
   * - 16
     - Release records of the old window follow an open
     - With ``cpl_ready`` low and records of a group queued, an open of that group proceeds. The old records
       leave afterwards and look like releases of the new window.
     - serious
     - The open also waits until the release queue, the response queue and the output register are empty. Done
       slots that the advance unit has not released are discarded by the group clear.
     - Window protocol model; bench run ``open``.
   * - 17
     - Pointer macros rotated by 90 degrees
     - The plan placed the pointer macros R90 and mirrored R90. Fins and gates run in one direction over the
       whole die in this FinFET process, so a rotated macro cannot be manufactured, although an abstract passes
       DRC and LVS.
     - serious
     - Only R0, R180, MX and MY are allowed. The strip height and the pointer macro arrangement are derived again
       from the unrotated macros.
     - Floorplan check script (macro orientation), run in CI.
   * - 18
     - ``rst_n`` during BIST leaves the request set
     - ``rst_n`` clears the clk side while the TAP's request stays high. A level handshake starts BIST again, or
       the TAP waits for a done flag that never comes.
     - serious
     - ``rst_n`` cancels the run. After reset the clk side reports done with the aborted flag while the old
       request is high, and accepts a new request only after seeing it low.
     - Bench runs ``bist`` and ``resets``.
