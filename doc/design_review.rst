Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who read only the
statement of work and the plan. Each finding below comes with the case that fails, its severity, the fix that
the plan or the specification now carries, and the bench run, model or flow run that covers it. A second round
of cases, found by reading the plan against the statement of work, follows in its own table, a third round
reviews what the first full runs of both levels produced, a fourth reviews the upright die that replaced the
first plan's strip, and a fifth reviews the functional ECO of release 1.2. Bench runs are named by their ``+test=``
plusarg.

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

Third round
-----------

This round reviewed what landed after the first full pass: the routed top at ``BANK_DEPTH`` 16, its sign-off
runs, flat timing, the own checks and the simulations. Each failing case is taken from a run record, and the
figures are those of the run record The top routed at depth 16 unless another run is named. Figures that rest on
the register files' typical-only model are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 22 14

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The top is not at its starting utilization
     - At 52% the strip was 49.14 um tall and its global route kept 9,618 overflows (First full pass). The strip is
       now sized at 40%, and the routed top fills 42.74% of the core outside the banks, against the starting 52%.
     - serious
     - The die goal sets a 2:1 die of 48,373 um2 with banks of 77.76 x 105.3 um. In one row of banks the top
       stood at 52.1% of a 50.22 um strip, and none of five arrangements of its register files finished global
       routing (Top floorplan at 52%). The die now stands upright (155.52 x 311.04 um) with the banks in two
       rows of two and the top at 51.6% of a 100.44 um band between them.
     - The top in a band between two rows of banks: 0 overflows after 5 extra iterations of global
       routing.
   * - 20
     - Two of the sixteen header-buffer entries can never fill
     - A header holds its bank credit from the bank's pins until its issue shows on ``credit_return``, and B0 issues
       the head in every cycle in which the buffer holds one. With 16 credits at most 14 entries are valid after an
       issue, so entries 14 and 15 never hold a header, and through the engine's own credit loop at most 9 do.
     - serious
     - Each bank gets ``BANK_DEPTH + 8`` credits (24), the registers between the counter and the buffer and the
       head that issues at the next edge; below 10 entries ``2 * BANK_DEPTH - 2``. The header buffer appends over
       two positions more than it has entries, so that the sixteenth header moves into entry 15 as the head
       issues (commit 20470c1, an RTL change after freeze). The rule at the bank pins is ``BANK_DEPTH + 2``
       headers outstanding.
     - ``make proof-buffer``: entry 15 valid through the top's credit loop, the bound of 16 after each edge, and a
       lost header with one credit more (The bank credit rule, All sixteen entries). Lockstep 2.000 and sustained
       1.873 headers per cycle.
   * - 21
     - Static IR drop at the top far over its share
     - Sign-off's static analysis at 1.25 times the sustained workload's power gives 13.86% of VDD (97 mV) and
       17.78% on VSS (124 mV), against the top's 1.8%, worst at the pointer-store register files at the strip's
       west end (estimate).
     - serious
     - M8 and M9 straps 2 um wide every 6 um per net, each bump fed at every strap under its pad, and M7 straps
       every 5.4 um. The drop accrued in the upper straps and the bumps' distance, not at the register files.
       On the upright die VSS still dropped 1.875% at the centre of ``u_bank0``; with each of M6 to M9 made
       ideal in turn the worst drop fell by 0.75 to 0.94 points, and the kit's width table stops M7 at 0.544 um, so the
       M7 straps now stand every 2.7 um.
     - The release build's sign-off: 1.536% on VDD and 1.673% on VSS, ir passes (Static IR drop at the top: M7
       straps every 2.7 um; Release 1.0; estimates). With all 16 entries the drop rose to 1.803% and 1.855% in a
       register-file channel that held one M5 strap; with M5 every 2.7 um it is 1.393% and 1.599% (Top closure
       with all 16 entries), and 1.394% and 1.599% in Release 1.1's sign-off (Release 1.1, second build).
   * - 22
     - The 64 group clock gates of ``window_state`` have no tree behind them
     - Each gate drives its group's flops directly. Clock slew reaches 157.2 ps at TT against 60 ps (228 of 6,040
       clock pins), the flat skew is 230.6 ps against 100 ps (group flops at 315.7 ps, lockup latches at 85.1 ps),
       flat hold is -77.9 ps from input ports into the late group flops, and the worst setup is -56.6 ps at SS at
       the gates' enables.
     - serious
     - Every clock gate with more than 16 registers is cloned among them before the tree is built (ICGx2), and
       the lockup latches stay on the top's tree instead of the banks' trunk branches.
     - The top's sign-off (clocks pass) and ``make flat-timing``: skew 75.1 ps and insertion 406.3 ps at slow,
       hold +2.7 ps at fast (Flat timing repaired). The clones now take registers within 30 um as well, after a
       clone's 44 um leaf wire reached 64.5 ps of clock slew; flat skew on that build was 102.7 ps at slow
       (Top closure with all 16 entries). One bank pin came 16 ps late there, since the router took the trunk
       branch to two bank pins as a leaf net. With a leaf buffer beside each bank pin, flat skew is 74.1 ps at
       slow and 54.6 ps at fast, hold +5.7 ps at fast (Bank trunk leaf buffers), the same in Release 1.1
       (Release 1.1, second build).
   * - 23
     - Signal slew repaired on the wrong resistance, and the ECO reroute does not close
     - Global routing repaired slew on estimated wires, whose resistance is about half the routed one, and 64 pins
       stay over 320 ps at SS (worst ``_56023_/A`` at 511.8 ps). On a copy of the bank's first depth-16 build the
       ECO stage's reroute of 6 nets left 556 markers after four passes, all but 3 of them M1 and M2 spacing and
       shorts (Routed bank views and the ECO stage).
     - serious
     - The flow's wire values are fitted to the routed builds' extracted parasitics (Wire calibration), the
       global-route and tree stages repair slew once more after hold repair, and the ECO stage takes the clock
       tree's non-default rules off before it reroutes, which left the 556 markers (The ECO stage).
     - The ECO trials, and on the routed band the ECO stage, which now also sizes up the drivers of slew misses
       against the extracted wires: 0 misses in the top's sign-off (The top in a band between two rows of
       banks).
   * - 24
     - The top's detailed router does not converge
     - After ten capped passes 8 markers remain in the header path's densest logic (x 150 to 210 um, y 25 to
       47 um): 4 shorts (M2, two on M3, M5), 3 M3 spacing and 1 V4 cut spacing. LVS sees the four shorts and DRC
       the V4 marker.
     - serious
     - The ECO stage now routes clean after a repair and routes the nets of any marker again (The ECO stage).
     - The band routed to 0 markers in nine passes; the top's sign-off passes routing, DRC and LVS. In
       Release 1.1 ten passes left 14 markers, the last four counts 18, 17, 17 and 14, and the ECO stage
       routed them to 0 (Release 1.1, second build).
   * - 25
     - Hold miss at a scan input
     - Hold is -3.4 ps at FF (-2.4 ps at SS, -2.2 ps at TT) in every mode, from ``scan_in[12]`` to one group flop's
       scan input.
     - minor
     - The ECO stage repairs hold on the routed database against its extracted parasitics.
     - The ECO stage gives each hold leftover a hold cell; the top's sign-off gives +2.7 ps at FF. The path
       missed again (-3.0 ps) with all 16 entries, because the ECO stage chose the port budgets' reference
       register before it read the routed parasitics. It now reads them first and keeps 12 ps on port hold
       paths: +5.5 ps at FF overall, flat hold met (Top closure with all 16 entries).
   * - 26
     - Completion data unknown after reset
     - The four-state simulation of the top's final and placed netlists finds ``cpl_data`` bits 77 and 74 (bits 13
       and 10 of the released sequence) unknown in its one completion record. Whether an unreset register or only
       the simulator's pessimism reaches them is not known.
     - serious
     - The completion port's release queue and expansion register take the synchronous reset. The unknown bits
       came from their unwritten state through the gate-level read multiplexer (OAI22x1 ``_40012_`` and
       AO32x1 ``_40058_``), although the RTL never reads it.
     - ``make xsim LEVEL=window_engine`` and ``make bist-sim`` (case ``trst_drain``) pass on the routed top's final
       netlist (Simulations on the final netlists).
   * - 27
     - Flat timing misses most clock pins in shift
     - In ``shift`` the flat timing script reaches 4,311 of 19,415 clock pins, because the timer passes no clock
       edge through a clock gate whose test enable is held at 1. Shift-mode hold at the lockup latches across the
       hierarchy is therefore not timed flat.
     - serious
     - The script reads a run-time copy of the kit's clock gates without the conditions that disable their
       rising arc under case analysis, reads every parasitic file into one set, and fails on any clock pin it
       does not reach or any driven net without wires.
     - ``make flat-timing`` reaches 19,415 of 19,415 clock pins in every mode, and two bad inputs fail (Flat
       timing repaired).
   * - 28
     - Three top mutants survive
     - ``header_buffer.sv:165`` (``macro_of[38]`` stuck at 1 in bank 3), ``done_store.sv:96`` (the ingress reset
       stuck at 1 for group 12 of bank 2) and ``done_store.sv:92`` (the clear compare of group 57 of bank 3
       inverted) survive the top's draw at depth 16, which passes its bar.
     - minor
     - ``lockstep`` takes a second pick from each of buffer positions 1 to 7, which kills the ``macro_of[38]``
       mutant. The two done-store mutants are equivalent in legal use.
     - Top draw 30 of 30 and 18 of 20; ``make proof-done`` (the clear proof assumes no done bit is set when a
       group clear arrives, which is argued, not proved). With all 16 entries in use the ``macro_of[38]`` mutant
       survived again, since position 6 gave no second of the other macro. The seconds' steps now come from a
       model of B0 that the bench checks, with the fill's timing at the ports (commit 165ccbd: 30 of 30 and 18 of
       20 again).

Fourth round
------------

The top's floorplan changed after the third round: the die stands upright and the banks stand in two rows of two
with the top's band between them (The top in a band between two rows of banks). Reviewers who had no part in the
change read the statement of work, the first plan and the Specification's floorplan, clock and budget sections,
and worked the change through.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 22 14

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The top's IR analysis names the old die's bumps
     - Nine of the 17 listed power sources lie east of the upright die (x 182 to 293 um), and none feeds the die's
       north 174 um, where ``u_bank2`` and ``u_bank3`` stand, so the top's drop would be judged against sources
       that do not exist.
     - serious
     - The sources are written again by ``make bump-sources`` for the upright die, 3 sites wide and 6 tall, and the
       script now takes the grid's size from the die.
     - The top's sign-off IR run (The top in a band between two rows of banks).
   * - 30
     - The clock bump cannot reach ``clk``
     - ``clk`` sat at 1.08, 0 um on the die's corner, 40 um from the south-west bump site at 27.76, 30.52 um, and
       M8 and M9 straps cover the whole die, so the chip has no path from the package clock bump down to the
       pin. The statement of work puts the clock pin under that bump.
     - serious
     - ``clk`` is an M7 pin on the track nearest the site's centre (27.79, 30.52 um), over ``u_bank0``, and M8 and
       M9 leave a 14 um square open over it for the chip's via stack. The floorplan check holds ``clk`` within
       1 um of the site.
     - ``make check-floorplan-top``; the hand-off LEF's pin (Hand-off views of both levels).
   * - 31
     - The south-west corner is far from VSS
     - The clock takes a site of the checkerboard, so the nearest VSS bumps to the corner are 158 um away
       (Manhattan), and the mirrored ``u_bank0`` puts its pipe 0 and 1 register files there. The last routed
       top's worst drop, 3.65% on VSS, lay at the old strip's west end.
     - moderate
     - Judged by the top's IR run on the upright die. If VSS misses its share there, the two sites at x 77.76 um
       in the two south rows change nets, which keeps nine VDD and eight VSS bumps.
     - The top's sign-off IR run.
   * - 32
     - Clock figures of the Specification are wrong
     - The trunk from the pin to a bank pin is about 260 um of wire, not 230 um, and the lockup latch's opening at
       900 ps after the pin implies a clock arrival of about 310 ps where the tree balances to about 450 ps.
     - minor
     - The Specification gives the trunk's length and states the lockup margin as half a cycle, without absolute
       times.
     - Text only.
   * - 33
     - A trunk buffer and the north register files miss their places
     - The trunk's south branch buffer at x 77.76 um fell inside the mask pair's first macro (70.2 to 78.56 um),
       and the row snap put the north pointer files 0.96 um from the banks instead of 1.08 um.
     - minor
     - The mask pair starts at 80.64 um, and the north files snap down to a row.
     - ``make check-floorplan-top`` (keep-outs and channels).
   * - 34
     - The top's starting utilization is not enforced
     - With the bank's outline held, the outline script checks only the band's height, so a top of 8,136 um2
       (52.1% of the band) would pass it.
     - minor
     - The outline script stops when the top's area exceeds its target over the band.
     - The outline stage of every build.

Fifth round
-----------

Release 1.2 changes release 1.1's routed top by a scripted ECO: bit 32 of a release record marks the last record
of an advance, and the IDCODE takes version 2 with its manufacturer identity on tie-cell straps that metal alone
sets. The review read the change request, the patched RTL, the ECO scripts and their sign-off configurations, and
the first ECO top, built on a copy of release 1.1's build. It decoded bit 64's gates in the released netlist, took
the TAP's state coding from the synthesis log, and simulated the TAP cut from both netlists in Icarus (15E01001
before, 25E01001 after, 25E01AAB with the straps of 0x555).

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 8 22 14

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - New gates share a name with their nets
     - The first ECO netlist named 11 gates after the nets they drive (``eco_idcode_capture`` among them). Yosys and
       Icarus refuse such a netlist, so every sign-off check that reads it stopped with an error.
     - serious
     - Each new gate's output net takes the gate's name with ``_y``.
     - Sign-off of the ECO top (rtl, equiv, gatesim).
   * - 36
     - The router moves untouched nets
     - The ECO removes the wires of the 76 nets whose pins change, but the detailed router also rerouted 20
       neighbours while it cleared its 198 markers, a gated clock leaf and the ``tck`` lockup net among them. The goal
       of 76 nets routed again failed at 96.
     - moderate
     - None in this release. The goal now bounds the 96 nets of that run, and the record names the neighbours. Holding
       them would need the changed nets routed against the others as fixed special wiring.
     - Sign-off goal ``nets_rerouted``; run record Release 1.2 ECO.
   * - 37
     - The hand-off ships the old top
     - ``make handoff`` copied ``build/window_engine/final.*``, release 1.1's top with ``cpl_data[32]`` at 0.
     - serious
     - The hand-off takes the top from ``HANDOFF_TOP_DIR``, which ``make signoff`` sets to the ECO top.
     - ``make signoff`` step handoff (its manifest names the source database).
   * - 38
     - The record compares the ECO with release 1.1
     - The ECO configuration keeps the name ``window_engine``, so its 3,976 excepted endpoints (two new
       registers) failed against the 3,972 recorded for release 1.1.
     - moderate
     - The ECO top's exception figures are recorded (``signoff run --record --only exceptions``).
     - Sign-off check ``record``.
   * - 39
     - The gate copy assumes its pins
     - The script checked only the cell types of bit 64's gates. A netlist with the same types but the sequence bit
       on another pin would give wrong logic that only the equivalence proof finds.
     - minor
     - The script checks that the AO221's B1 and the AND3's C pin take ``expand_sequence[0]``, and the A2 pins
       ``skid_data[64]``, each through an inverter, before it copies them.
     - The ECO stage stops otherwise.
   * - 40
     - The BIST simulation ignores the straps
     - ``tb/bist_sim_tb.sv`` expects the package's IDCODE, whose bits 11:1 are 0, so it fails on a top whose
       identity is set.
     - minor
     - None. The BIST simulation runs on the release top, whose straps read 0, and the identity is checked by
       ``make idcode-read``.
     - ``make idcode-read`` on the identity top.
   * - 41
     - The identity change is outside ``make signoff``
     - ``make signoff`` builds and signs off the ECO top but never the metal-only identity change.
     - minor
     - None. The identity is the integrator's to set, and ``make idcode-signoff MANUFACTURER=0x555`` ran once, with
       its goals open (run record Release 1.2 ECO).
     - Run record Release 1.2 ECO.

