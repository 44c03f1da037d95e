Specification
=============

The sequence-window engine tracks 64 aggregation groups of up to 64 ranks each. Every rank sends numbered
headers for its group, and the engine collects, for each sequence number, one header from every rank that the
group expects. When all expected ranks have contributed to a sequence, the engine releases that sequence on its
completion stream, strictly in sequence order per group.

Each group has a window of 32 slots starting at its base. Sequence ``seq`` lives in slot ``seq mod 32``, and
each slot's arrival bitmap has one bit per rank. Headers enter on two header lanes, each carrying one 96-bit
packet per cycle. For every data header the engine compares the sequence with the group's base and with the rank's
highest-seen sequence. It drops stale and out-of-window headers, counting them per group, and sets the rank's
bit in the slot's bitmap for every accepted header. A slot whose bitmap covers the group's expected-rank mask is
complete. The advance unit releases complete slots from the base onward, one completion record per slot, and
moves the base past them. Configuration packets on the same lanes open a group (mask and start sequence) and read
its drop counters.

The design has two levels. The top, ``window_engine``, holds the header lanes, the highest-seen and mask memories,
the window state, the advance unit, the completion port and the test logic. The partition ``window_bank`` is
hardened once and placed four times (``u_bank0`` to ``u_bank3``). Bank ``p`` holds every slot with
``seq[1:0] = p``, that is eight slots of every group, with their bitmaps, header buffer and done bits. Both levels
run on ``clk`` at 850 MHz (1.176 ns). The top also has the TAP clock ``tck`` at 50 MHz, asynchronous to ``clk``.

Everything seen at the ports, the packet formats, the TAP registers and the outcome wherever requests meet is
specified in the Interface document. This document gives the structure, the rules behind it and the derived
sizes and margins.

Floorplan and clocking
----------------------

Arrangement
~~~~~~~~~~~

The die is a 2:1 rectangle standing upright, two banks wide and four banks' widths tall. The four banks stand
in two rows of two: ``u_bank0`` and ``u_bank1`` along the south edge, mirrored about the x axis (MX), and
``u_bank2`` and ``u_bank3`` along the north edge in R0, ``u_bank0`` and ``u_bank2`` at the west, each row
abutting (channel 0). Every bank pin, clock included, is on the bank's south edge in R0, so the mirrored south
row faces its pins north and the north row faces its pins south, and all four face the band between the rows,
which holds the top's own logic and its ten register files. The bank's clock pin is at the middle of its pin
edge.

The band is the die's full width and 100.44 um tall. Header lanes enter on its west edge and completions
leave on its east edge, so the data flows west to east through it while the bank ports lie along its north and
south edges. It holds:

- the header pins on the west edge (both lanes, on M4, over the band's height), the two header lanes and the
  pointer and mask register files at the band's west end
- the window state, the configuration unit, the bank links and the advance unit in the band's middle and east,
  between the two rows of bank pins where the done vectors converge
- the completion port and the completion pins on the east edge

The die's south edge is the south banks' edge. The banks use M1 to M6 and leave M7 open, so the south-edge pins
are on M7 and their wires run north over the south banks into the band. ``rst_n`` sits at the south-west
corner. ``clk`` is an M7 pin under the south-west bump site, the package clock bump, at 27.79, 30.52 um over
``u_bank0``, and M8 and M9 leave a 14 um square open over it for the chip's via stack from the bump. The TAP
and scan input pins sit in the middle of the south edge, and
the four scan outputs of each bank sit on the south edge under that bank's column, the south bank's west of the
column's middle and the north bank's east of it.

The first plan put the banks in one row along the north edge over a full-width strip of about 50 um. At the
starting 52% that strip did not finish global routing in five arrangements of its register files: every
east-west bus and the window state's read multiplexers shared the strip's 50 um of M2, M4 and M6 tracks (Top
floorplan at 52%). The band gives the same area twice the height, so those wires spread over twice the
horizontal tracks, and the die, the bank outline and the die area are unchanged.

Macro orientation
~~~~~~~~~~~~~~~~~

Fins and gates run in one direction over the whole die in this FinFET process, so a macro may be placed R0, R180,
MX or MY but never turned by 90 degrees. An abstract view of a rotated macro would still pass DRC and LVS, so the
floorplan check must hold every macro to those four orientations.

The fakeregfile macros have all their pins on the west edge (M4). In a facing pair the western macro is mirrored
(MY) and the eastern one is R0, so both pin edges face a 10.8 um channel in which the lane logic reaches them.
Pairs are 2.16 um apart. The eight pointer files stand as two rows of two pairs at the band's west end from
10.8 um, pointer files 0 to 3 on the band's south edge and 4 to 7 on its north edge, each 1.08 um from the
bank edge, and the two mask copies face each other on the south edge from 70.2 um. The band's middle stays free
from the header pins to the east. In a bank the four bitmap macros stand in two columns at the north corners,
pipes 0 and 1 at the west (MY) and pipes 2 and 3 at the east (R0), pins inward, with the bitmap pipes between
them. The mirrored banks of the south row keep that arrangement mirrored.

Band height
~~~~~~~~~~~

The band must hold a register file standing upright on each of its edges. The 128x64 macro is 8.36 um wide and
33.6 um tall, and the 64x64 macro is 8.36 um wide and 28 um tall, so with a gap of 1.08 um to each bank edge
the band is at least

.. math::

   h_{band} \geq 2\,(33.6 + 1.08) = 69.36\ \mu m

and the top's area sets it higher (below).

Die and outlines
~~~~~~~~~~~~~~~~

The die and both outlines are derived again from the measured synthesis area of each level whenever it changes.
The placed area ``A`` of a level is its standard-cell area, plus the growth of every flop to its scan twin, plus
its macros (280.9 um2 for a 128x64 macro, 234.1 um2 for a 64x64 macro). The starting rule is 53% utilization in
the bank, 52% at the top in the area outside the banks, and a 2:1 die:

.. math::

   W \times H = 4 \frac{A_{bank}}{0.53} + \frac{A_{top}}{0.52}, \qquad H = 2W

With the planned sizes below (3,510 um2 of cells and 1,124 um2 of macros per bank, 5,174 um2 of cells and
2,715 um2 of macros at the top), this gives 50,145 um2, or about 158 x 317 um, more than the die goal that the
specification set at RTL freeze.

Two banks make the die's width and the die is twice as tall as wide, so a bank of width ``w`` and height ``h``
leaves a band of ``h_band = 4w - 2h``. The bank's core, inside a margin ``m = 0.54`` um, holds
``A_bank / 0.53``, and the band holds ``A_top / 0.52`` over the die's width ``2w``, and at least two register
files. The outline script solves the bank width by bisection, rounds it up to eight sites (0.432 um) and the
heights up to a pair of rows, and reports the top's utilization ``A_top / (2w h_band)``, which must not exceed
the top's target.

The specification's die goal (48,500 um2 at the top, 8,200 um2 for the bank) holds the die to its starting
utilization. With the measured areas (4,178 um2 placed per bank) the bank came out at 77.76 x 105.3 um
(8,188 um2), and it was built and signed off at that outline (The bank at its new outline). Its outline is held
in ``flow/settings/bank_outline.tcl``, so that a later change in the top's area moves only the top's region.
The die is then 155.52 x 311.04 um (48,373 um2) and the band 100.44 um tall, and the top's 8,055 um2 stand at
51.6% of it.

The first plan's single row of banks gave the same die lying down (311.04 x 155.52 um) with a 50.22 um strip
under the banks, at 52.1%. That strip did not finish global routing (Top floorplan at 52%); at 40% of a
62.64 um strip it routed, with a bank of 81.216 x 99.9 um and a die of 324.864 x 162.54 um (The top routed at
depth 16), which the die goal rules out.

The measured figures are entered here from the runs that produced them, the bank's from The bank at its new
outline and the top's from The top in a band between two rows of banks. Placed counts are those of the routed
database, with the clock tree and the hold and slew buffers, and without taps and fillers.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Planned
     - Measured
   * - Bank cells (scan flops included)
     - 27,000
     - 23,577 synthesized, 25,799 placed
   * - Bank placed area
     - 4,634 um2
     - 4,545 um2 (3,421 of cells and 1,124 of macros)
   * - Bank outline
     - 77.76 x 105.3 um, at most 8,200 um2
     - 77.76 x 105.3 um
   * - Top cells (own logic, scan flops included)
     - 39,800 (first estimate 18,000)
     - 40,185 synthesized, 43,604 placed in the release build
   * - Top placed area (own logic and macros)
     - 8,055 um2
     - 8,262 um2 at placement (5,547 of cells and 2,715 of macros), 8,613 um2 routed (5,898 of cells, release build)
   * - Engine cells (top and four banks)
     - 147,800 (statement of work about 126,000)
     - 134,493 synthesized; 146,800 placed (the release build's top and four banks)
   * - Die
     - 155.52 x 311.04 um, at most 48,500 um2
     - 155.52 x 311.04 um, 48,373 um2, routed
   * - Top utilization in the band
     - 52%
     - 51.6% planned, 52.9% placed
   * - Area per cell
     - 0.13 um2
     - 0.133 um2 in the bank, 0.136 um2 at the top

Clocks
~~~~~~

``clk`` enters under the south-west bump site, over ``u_bank0``, and its M7 wire runs 76 um north over that
bank into the band. A trunk takes it to the four bank clock pins, and each bank has its own tree behind its
pin. The top's registers are balanced to the mean arrival of the bank registers, so that paths between the top
and a bank see little skew. Insertion delay and skew are measured flat, from the ``clk`` pin to every register
of both levels.

The trunk is built by the flow, not by the tree builder. A root buffer in the band straight north of the ``clk``
pin drives a wire to the band's middle, which splits into a south and a north branch, each a little inside the
band from its edge and between that edge's pair of bank pins. Each branch drives a leaf buffer beside each of its
two pins, all four the same distance outward of their pins, so that every bank sees the same buffers and wire
lengths. The global router routes a net that drives clock sinks on the signal layers, so only the short leaf
nets reach the banks' pins, and the long branch wires keep to the clock layers. The bank's slow timing view gives its own insertion delay, and delay buffers go ahead of the top's
trees until the top's mean arrival meets the banks'. The lockup latch in front of each bank's scan input stays
on a leaf of the top's tree like any other top register. It opens on the falling edge, half a cycle after its
clock arrives, and the bank captures at the next rising edge, so the crossing keeps half a shift cycle. On the bank's branch it would have been the earliest sink of the die by over 200 ps, which broke the
skew limit.

Each of the 64 group clock gates of the window state gates 48 registers, which the placer spread along the
first plan's strip by up to 90 um, since both lanes and the advance unit read them. Before the tree is built,
the flow clones every clock gate that drives more than 16 registers, once for each further 16 in order of x, and
places each clone among its registers (ICGx2). The clones share the gate's clock, enable and test enable. The
gate's clock pin then arrives only one cell ahead of its registers instead of a whole subtree, which the
enable path, the worst setup path of the top, needs.

Every register file has a clock buffer of its own beside its clock pins (two pins of 25 fF), fed from two
levels above the nearest register leaf, which sets the macro about level with the registers around it. The tree
builder would otherwise put the macros on a separate tree that clocks them well ahead of the flops.

``tck`` drives the TAP controller only. Every crossing between ``tck`` and ``clk`` uses a 2-flop synchronizer
(see Resets and BIST below). In the scan shift mode the tester drives ``tck`` with the same 5 ns waveform as
``clk``.

Power
~~~~~

Bumps lie on a 50 um grid over the die, three sites wide and six tall. The south-west site carries the clock, and
the other 17 alternate VDD and VSS, except that the site east of the clock is VSS, the net of the clock's site
in the alternation (nine VSS, eight VDD); the two middle rows stand over the band. M9 and M8
straps carry power from the bumps, M7 straps cross the banks and drop onto each bank's M6 grid pins, and the bank
uses M1 and M2 rails with M5 and M6 straps. Bank signals route on M1 to M5, and the bank's abstract leaves M6
open between its straps, so that top signals can cross the banks east to west on M6 as well as north to south
on M7.

M8 and M9 carry no signals, so their straps are 2 um wide, the kit's widest, with 1 um between VDD and VSS, the
deck's spacing for long wires. Each net then has a strap every 6 um on both layers, which at the kit's 0.401 ohm a
square gives 1.2 ohms a square per net and layer. Each bump feeds every M9 strap of its net under its 12 um pad. M7
straps are 0.544 um wide, the widest in the kit's width table for M7, and stand every 2.7 um, because they carry
current from the bumps over the banks into the band and feed the banks' M6 pins; at 5.4 um the top's drop on VSS
was over its share. The bank keeps its M5 straps every 5.4 um; its own sign-off checks its drop against its share.

Units and pipelines
-------------------

Top units
~~~~~~~~~

- ``header_path`` holds both header lanes (``u_lane0``, ``u_lane1``), the issue arbiter, the pointer store (eight
  highest-seen macros), the mask store (two mask copies) and the window state.
- ``window_state`` holds the base of every group (64 x 16 flops) and its two saturating 16-bit drop counters
  (stale and out-of-window). Each group's flops share one clock gate, enabled by any write to that group.
- ``config_unit`` serves opens, runs the sweep after reset and after BIST, and runs the drain before BIST.
- ``bank_link`` holds the credit counters (24 per bank at 16 entries, see Throughput) and the registers on every
  path to and from the banks.
- ``advance_unit`` runs the window-advance loop.
- ``completion_port`` holds the response queue (four entries, reserved at H1), the release queue (eight entries of
  group, first sequence and count, reserved at A0), the expansion register that sends one release record per cycle
  and marks the last one of each advance (bit 32, while its remaining count is 1), and the output and skid
  registers at the east edge.
- ``tap_controller`` and ``bist_controller`` are the test logic. The TAP takes the manufacturer identity of its
  IDCODE from eleven ``tie_strap`` wrappers, each a TIEHI and a TIELO cell placed beside the TAP, so that a bit is
  changed in metal and vias only. Wrappers hold the reset synchronizers, the
  2-flop synchronizers, the clock gates (ICGx1), the lockup latches (DLLx1) and each macro with its BIST
  multiplexer.

Header lane
~~~~~~~~~~~

Each lane is a five-stage pipeline. H1 is its only stall point, and after H1 a packet never stalls. Cycle ``n`` is
the cycle whose closing edge completes the port transfer. The offsets are the shortest ones, with no wait at H1.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - n + 1
     - H0
     - Skid buffer of two entries, which lets the ready come from a flop. The head moves to H1 when H1 is empty
       or its packet leaves.
   * - n + 2
     - H1
     - Issue decision. A data header takes a credit of bank ``seq[1:0]`` and drives the read address of pointer
       macro ``rank[2:0]`` and of its lane's mask copy, which the macros capture at the closing edge. A counter
       read takes a response entry. An open waits here until it is served, and kind 3 is consumed here with no
       effect.
   * - n + 3
     - H2
     - The macro words arrive. The lane selects the rank's 16-bit field and mask bit, forwards from the pointer
       write of this cycle (H4) and from that of the previous cycle, reads the group's base (bypassing an A5
       write of the same cycle) and forms ``seq - base``.
   * - n + 4
     - H3
     - If the header one stage ahead (now in H4) was accepted for the same group and rank, its sequence becomes
       the highest-seen value. The check below runs.
   * - n + 5
     - H4
     - Commit. An accepted header writes its highest-seen field (captured at the closing edge) and is registered
       for its bank. A dropped header increments its counter and returns its credit. A counter read takes the
       counters and writes its response entry.

The H1 read misses the writes of the three headers issued just before it, because they happen at or after its
read edge. The forwarding covers exactly those three: the oldest from the previous cycle's write, the next from
this cycle's H4 write, and the newest at H3 once its outcome is known. Two lanes never issue to one pointer
macro in the same cycle, so at most one of the two lanes hits in each of these places.

H1 issues a packet unless one of these holds:

- an open is at H1 of either lane, an open or a sweep is being served, or the configuration unit writes the
  stores in this cycle
- a data header finds no credit for its bank
- a counter read finds no free response entry
- both lanes hold data headers for one pointer macro, or both hold data headers for one bank that has fewer than
  two credits, or both hold counter reads with fewer than two free response entries. One lane then waits a
  cycle, by a round-robin turn that lane 0 holds after reset and that passes each time a lane issues in such a
  clash.

Bank pipeline
~~~~~~~~~~~~~

Cycle ``t`` is the cycle in which the header is at the bank's input pins, driven by the top's send register.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - t + 1
     - ingress
     - ``bank_ingress`` registers every input at the pins. The header enters the header buffer at the closing
       edge (two write ports, lane 0 first).
   * - t + 2
     - B0
     - The buffer issues its oldest entry and the oldest other entry that targets another bitmap macro
       (``seq[3:2]``) or the same word (same group and slot). Two headers for one word merge into one
       read-modify-write. Each issued entry returns one credit.
   * - t + 3
     - B1
     - The bitmap macro ``seq[3:2]`` reads row ``{group, seq[4]}``.
   * - t + 4
     - B2
     - The stored word, or the word forwarded from B3 or B4, is merged with the new bits and compared with the
       mask. The slot is complete when ``(word | new) & mask == mask``.
   * - t + 5
     - B3
     - The merged word is written back, or 0 if the slot is complete. A complete slot sets its done bit at the
       closing edge and registers a done event.
   * - t + 6
     - B4
     - B4 holds the write of the previous cycle for forwarding. The done event is at the bank's pins.

A read at B1 misses the B3 write of the same edge, so B2 forwards from B3 (the operation one cycle ahead) and from
B4 (two cycles ahead). A complete slot is written back as 0, so a released slot is already clean when its next
sequence arrives.

Window-advance loop
~~~~~~~~~~~~~~~~~~~

The loop collects the four done vectors of one group, counts the done slots from the base and moves the base.
Cycle ``s`` is the cycle in which A0 picks the group.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - s
     - A0
     - Round-robin pick among the groups with a pending done event and none in the loop. A pick needs a free
       release queue entry and reserves it. The pick is registered for the banks.
   * - s + 1
     - A1
     - The read command is at the bank pins, and each bank's ingress registers it.
   * - s + 2
     - A2
     - Each bank reads the group's eight done bits into its output register.
   * - s + 3
     - A3
     - The done vectors are at the bank pins, and the top registers them. The group's base is read.
   * - s + 4
     - A4
     - The four vectors merge into slot order (slot ``4k + p`` is bit ``k`` of bank ``p``), rotate by
       ``base[4:0]``, and the consecutive done slots from the base are counted (0 to 32) in one cycle.
   * - s + 5
     - A5
     - The base advances by the count (written at the closing edge). The release clear for those slots is sent to
       the banks, and the reserved release entry is filled with the group, the old base and the count, or freed
       when the count is 0.

The loop is six cycles from the pick to the updated base, and a group is never in it twice. A done event that
arrives while its group is in the loop leaves the group pending, so it is picked again after A5. The release clear
is at the bank pins at ``s + 6`` and clears the done bits at the closing edge of ``s + 7``.

Memories
--------

All 26 macros are ASAP7 fakeregfile 1R1W macros with separate read and write ports and a bit write mask. A read
and a write of one row at the same edge return the old word. Each macro sits in a wrapper that also holds its BIST
multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 12 20 28

   * - Store
     - Macro
     - Count
     - Level
     - Word
     - Address
   * - Highest-seen sequence
     - fakeregfile_128x64
     - 8
     - top
     - Four 16-bit fields, one rank each
     - Macro ``rank[2:0]``, row ``{group, rank[5]}``, field ``rank[4:3]`` (bits ``16f+15`` to ``16f``)
   * - Expected-rank mask
     - fakeregfile_64x64
     - 2
     - top
     - One group, bit ``r`` for rank ``r``
     - Row ``group``. Copy 0 serves lane 0 and copy 1 lane 1, and an open writes both.
   * - Arrival bitmap
     - fakeregfile_128x64
     - 4 per bank
     - bank
     - One slot, bit ``r`` for rank ``r``
     - Bank ``seq[1:0]``, macro ``seq[3:2]``, row ``{group, seq[4]}``

Consecutive ranks lie in different pointer macros, so two lanes that carry ascending ranks in lockstep collide at
most once before they fall out of step.

The bases, the drop counters and the done bits (64 groups x 8 bits per bank) are flops. The bases, the counters and
every macro row have no reset. The sweep after reset writes all of them before the first packet is accepted.

Header check
------------

H3 checks a data header against the highest-seen value ``highest`` of its group and rank and against the group's
base, in 16-bit serial arithmetic. The tests run in this order, and the first that applies decides:

1. A header whose rank is not in the group's mask is stale.
2. With ``d = (seq - highest) mod 2^16``, the header is stale if ``d = 0`` or ``d >= 2^15``.
3. It is out-of-window if ``d >= 2``. The header is ahead of the next expected sequence, and the skipped sequence
   must be sent first.
4. With ``w = (seq - base) mod 2^16``, it is out-of-window if ``w >= 32``.
5. Otherwise the header is accepted. ``highest`` becomes ``seq``, and the header goes to bank ``seq[1:0]`` with
   its group, slot index ``seq[4:2]``, rank and the group's mask.

A header is therefore accepted only when its sequence is exactly ``highest + 1`` and inside the window. A
dropped header never changes ``highest``. This rule replaced an earlier one that accepted any sequence ahead of
``highest`` inside the window. Under that rule a skipped or lost sequence moved ``highest`` past itself,
every resend of it was stale, and the group never advanced (see Design review, second round, finding 14).

Each stale or out-of-window header adds 1 to its group's counter of that kind. The counters saturate at 0xFFFF,
two drops of one kind to one group in the same cycle add 2, and only an open or a sweep clears them.

For every expected rank, ``highest`` stays between ``base - 1`` and ``base + 31``. It moves only by +1 and only to
a sequence inside the window, which bounds it from above. The base passes a slot only when every expected rank has
contributed to it, so every expected rank has already reached ``base - 1``. An open sets every rank to
``start - 1``, which is ``base - 1``. Two consequences follow:

- For any header inside the window, ``seq - highest`` lies between -31 and 32, far from the 2^15 boundary, so the
  serial comparison never wraps for a header that can be accepted. Headers far from the window fall into one of
  the two drop counters by the rules above.
- Test 4 only matters for a rank whose ``highest`` is ``base + 31``, whose next sequence is one past the window.

Ordering rules
--------------

- Within one lane, packets take effect in arrival order. Between the lanes the order is free.
- A rank must keep one lane while its group is open. If it does not, a header that overtakes its predecessor on
  the other lane is dropped as out-of-window by test 3, and the predecessor is still accepted when it arrives. The
  outcome is defined, only slower.
- The base moves at A5, and the first release record of those slots reaches the port three cycles later at the
  earliest, so no sender can see a release before the window has moved.
- A header at H1 or H2 when the base moves takes the new base, through the bypass at H2. A header at H3 or H4 was
  checked against the old base, which is safe. If accepted, its sequence is ``highest + 1``, and the slots that
  the base passed already hold this rank's contribution, so the sequence lies inside the new window too.
- The release clear takes effect at the closing edge of A5 + 2. A header checked against the new base reaches B3
  no earlier than A5 + 8, so the done bit of a reused slot is never cleared by the release of its previous
  sequence.
- The next loop of the same group reads the done bits at A2, no earlier than the closing edge of A5 + 3, after the
  previous loop's release clear.
- Release records of one group leave in sequence order. Between groups they leave in the order of their A0 picks.
  Counter responses of one lane leave in that lane's order. When responses and releases both wait, the completion
  port alternates between them.

Group open
----------

An open (kind 1) stops issue on both lanes in the cycle it reaches H1. The configuration unit then waits until
all of the following hold in one cycle:

- H2 to H4 of both lanes are empty and all bank credits are home, and both have held for ``DRAIN_WAIT`` (4)
  consecutive cycles. A header's credit comes home two cycles before its done event reaches the advance unit, and
  the four cycles cover that with margin.
- The advance unit is idle, with no done event on its way, no pending group and nothing in A0 to A5.
- The completion port is empty (response queue, release queue, expansion and output registers).

It then writes in two cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Writes
   * - first
     - Both mask copies (row ``group``) take the new mask, the base becomes the start sequence, both counters
       become 0, pointer row ``{group, 0}`` of all eight macros takes ``start - 1`` in all four fields, and the
       banks get the clear of half 0 of the group.
   * - second
     - Pointer row ``{group, 1}`` of all eight macros takes ``start - 1``, and the banks get the clear of half 1.

A bank clear sets bitmap row ``{group, half}`` to 0 in all four macros and clears the done bits of slot indices
``k`` with ``k[2] = half``. In the third cycle the open leaves H1, and issue resumes in the next cycle. With the
engine idle an open spends nine cycles at H1.

Because the open waits for an idle advance unit and an empty completion port, every done slot of the old window
that is contiguous from the base is released, and its record leaves the engine, before the open changes any state.
Done slots beyond a gap are discarded by the bank clear without a record. The configuration unit serves one open
at a time. When it is free it takes lane 0's open if one is at H1, otherwise lane 1's. An open that reaches H1
while the other is served waits. For one group the open served second stands.

The sweep is the same write for every group with mask 0 and start 0, two cycles per group and 128 in all. It
leaves every group closed, with base 0, every highest-seen value at 0xFFFF, counters 0 and clean bitmaps and done
bits. It runs after every reset and after every BIST run or abort that used the macros.

Resets
------

``rst_n`` resets the ``clk`` domain, ``trst_n`` resets the TAP, and each clears only its own domain.

rst_n
~~~~~

``rst_n`` asserts asynchronously and is released through a 2-flop reset synchronizer. Every other ``clk`` flop
that has a reset takes it synchronously from the synchronizer's output, so it can be replaced by a scan flop
(SDFH) without an asynchronous pin. The banks get a registered copy, which each bank registers once more at its
ingress, so the banks enter and leave reset two cycles after the top.

- In the cycle ``rst_n`` asserts, ``hdr0_ready``, ``hdr1_ready`` and ``cpl_valid`` fall, because each is its
  flop ANDed with the ``rst_n`` pin. No transfer completes at an edge at which ``rst_n`` is low.
- At the first edge the top's lanes, credits, advance unit, completion port, configuration unit and BIST
  controller are reset. Every packet and record inside the engine is lost.
- The BIST engines become idle and the macros return to their functional ports. The BIST status (``done``) is
  cleared, so a result of an earlier run is lost.
- The TAP, and with it the BIST request, is not touched.

After release the configuration unit waits ``RESET_WAIT`` (4) cycles, so that the banks are out of reset, and runs
the sweep. The readies rise 135 cycles after ``rst_n`` is released: two for the synchronizer, four of waiting,
128 of sweep and one for the ready register. With ``test_mode`` at 1 the readies rise 133 cycles after ``rst_n``
is released.

``rst_n`` must be held low for at least 8 ``clk`` cycles. The reset reaches the last bank flop on the third edge
after it asserts (the top's copy register, the bank's ingress register, then the flop). In the test modes the
synchronizer is bypassed and no longer stretches a short pulse, and the pin's own path is bounded at one period,
so the pin must cover four edges. We require twice that.

trst_n
~~~~~~

``trst_n`` asserts asynchronously into the TAP's reset synchronizer, whose output clears or sets the TAP's state,
instruction, BIST request, ``tdo`` and ``tdo_en`` registers asynchronously, whether ``tck`` runs or not. It moves
the TAP to Test-Logic-Reset, loads IDCODE into the instruction register, clears the BIST request and sets ``tdo``
and ``tdo_en`` to 0. The synchronizer of the BIST done flag clears at the first rising edge of ``tck`` in reset.
The ``clk`` domain sees the request fall, which aborts a BIST run in progress (see BIST). Otherwise ``trst_n`` has
no effect on ``clk`` logic.

``trst_n`` must be held low for at least 1 ns, with ``tck`` running or stopped. The synchronizer's flops and, in
the test modes, the TAP's registers need a low pulse of 30 to 80 ps at the slow corner, and we require over ten
times that. The synchronizer holds the TAP in reset for two rising edges of ``tck`` after ``trst_n`` rises, so the
TAP leaves Test-Logic-Reset at the third rising edge at the earliest. A tester holds TMS high or idles for two
``tck`` cycles first.

Modes
-----

Modes are set by the ``test_mode`` and ``scan_en`` pins and by the ``clk``-side ``bist_mode`` register, which
only the BIST handshake sets. ``test_mode`` bypasses both reset synchronizers, so the reset pins drive their
domains directly. ``scan_en`` selects the scan input of every flop and opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 16 32

   * - Mode
     - test_mode
     - scan_en
     - bist_mode
     - clk
     - tck
   * - ``func``
     - 0
     - 0
     - 0
     - 1.176 ns
     - 20 ns, asynchronous
   * - ``bist``
     - 0
     - 0
     - 1
     - 1.176 ns
     - 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - shifted
     - 5 ns
     - 5 ns, the ``clk`` waveform
   * - ``capture``
     - 1
     - 0
     - captured
     - 1.176 ns
     - 20 ns, asynchronous

Scan
~~~~

The top has 16 scan chains. Each bank has four chains of equal length, and top chain ``i`` is a top segment
followed by chain ``i mod 4`` of bank ``i / 4``, ending at ``scan_out[i]``. A DLLx1 lockup latch ends every
segment that crosses into a bank or between ``tck`` and ``clk``. Chains are stitched in placement order after
synthesis, and each level's chains are within 2% of its longest. In the RTL the scan ports are placeholders
(``scan_in`` is unread and the banks drive ``scan_out`` with 0).

BIST
----

BIST runs March C- on all 26 macros in parallel, from a TAP register. The top controller tests the eight pointer
macros and the two mask copies with two engines, and each bank tests its four bitmap macros with its own engine.

March C-
~~~~~~~~

Every engine runs, over every row and with 64-bit words of all 0 or all 1:

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

One row is read and written in the same cycle, the read returning the old word. An engine takes six cycles per row
plus five, so 773 cycles for 128 rows and 389 for 64 rows.

Macro numbers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Number
     - Macro
   * - 0 to 7
     - Pointer macro ``m`` (``rank[2:0] = m``), ``u_pointer_store.u_regfile<m>``
   * - 8
     - Mask copy of lane 0, ``u_mask_store.u_regfile0``
   * - 9
     - Mask copy of lane 1, ``u_mask_store.u_regfile1``
   * - 10 + 4b + m
     - Bitmap macro ``m`` (``seq[3:2] = m``) of bank ``b``, ``u_bank<b>.u_pipe<m>.u_regfile``

Run and abort
~~~~~~~~~~~~~

The request is one bit in the TAP's ``BIST_CTRL`` register (``tck`` domain). The ``clk`` side takes it through a
2-flop synchronizer and enters BIST only through its own handshake.

1. Idle and armed, the ``clk`` side sees the request at 1. It clears the status, lowers the readies, lets every
   accepted packet finish (opens included) and drains as an open does: lanes empty, credits home, ``DRAIN_WAIT``,
   advance unit idle, completion port empty.
2. It sets ``bist_mode`` and starts all engines together. The bank engines start two cycles after the top's.
3. The run finishes when every engine is done, and the results are combined.
4. The run is aborted if the request is seen at 0 while draining or running, whether from ``trst_n``, from
   Test-Logic-Reset entered by TMS, or from a 0 written to ``BIST_CTRL``. The engines stop and release the macros,
   and every result field is cleared, with ``aborted`` set.
5. After a finish or an abort the controller waits 64 cycles, so that the banks have seen the abort and the TAP
   has seen ``done`` low. If the macros were used it then clears ``bist_mode`` and runs the sweep. An abort
   during the drain, before the engines start, runs no sweep and leaves open groups open.
6. It loads the status fields in the edge that raises ``done``, and the readies rise.
7. A new run is accepted only after the request has been seen at 0, so the TAP writes 0 and then 1. A 0 seen at
   any time outside the reset sweep counts, also during the wait and sweep that end a run. The status stands
   until the next run starts.

``rst_n`` during BIST cancels the run. The engines become idle, the ``clk`` side is reset and the reset sweep runs.
If the synchronized request is still 1 after that sweep, the ``clk`` side reports ``done`` with ``aborted`` and
waits to see the request at 0 before it accepts a new one. A run with an idle engine keeps the readies low for about
980 ``clk`` cycles (about 1.15 us): 6 of handshake and drain, 776 until the last engine's done is seen, 64 of
waiting and 134 of sweep. To this come two or three ``clk`` cycles to synchronize the request and two or three
``tck`` cycles to synchronize ``done``.

Reported result
~~~~~~~~~~~~~~~

The result says whether the run finished or was aborted and whether any macro failed. It names the
lowest-numbered failing macro and that macro's first failing row in March order, and it carries one fail bit per
macro. The fields are held stable while ``done`` is 1, and the TAP captures them only once its synchronized copy
of ``done`` is 1. The ``tck`` period is bounded at 50 ns because ``rst_n`` clears ``done`` but not the fields, and
with ``tck`` at 50 ns or faster the TAP's copy of ``done`` has fallen before the report that follows the reset
sweep reloads them (142 ``clk`` cycles or 167 ns after ``rst_n`` falls, at the earliest). The register layout is
in the Interface document, section TAP registers.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Peak rate is two headers per cycle, one per lane. Three things limit it: the credit loop of each bank, collisions
between the lanes at H1, and, for completions, one record per cycle.

A data header takes its bank credit at H1 in cycle ``c``. The credit returns at B0 (``c + 6``), is at the bank's
pins in ``c + 7``, is registered by the top in ``c + 8`` and can be taken again in ``c + 9``. The loop is nine
cycles, so one bank sustains a ninth of its credits in headers per cycle, up to the two that B0 can issue. A
dropped header returns its credit at H4 and holds it for four cycles.

Each bank has ``BANK_DEPTH + 8`` credits, 24 at 16 entries. We derive the count from the buffer's fill:

- B0 issues the head in every cycle in which the buffer holds a header, and the buffer grows by one header a
  cycle at most. A deep buffer has therefore issued in each of the last seven cycles, and issues its head again
  at the next edge.
- The issues of the last two cycles hold their credits in the bank's ``credit_return`` register and in the top's.
- The credits of the five issues before them have reached the top's counter. A counted credit needs five cycles
  to pass the counter, H2, H3, H4 and the broadcast register, so those five are all still there.
- A full buffer therefore leaves eight credits outside it, the head that issues at the next edge among them. With
  ``BANK_DEPTH + 8`` credits the buffer keeps at most ``BANK_DEPTH`` headers after each edge and fills all 16
  entries. One credit more loses a header.

The header buffer appends the lanes' headers over ``BANK_DEPTH + 2`` positions before the collapse, so that a
header appended at position 16 moves into entry 15 as the head issues.

Below 10 entries this count is too high. A burst into an idle bank then fills the buffer before the first credit
returns, and ``bank_link`` gives such a bank ``2 * BANK_DEPTH - 2`` credits instead.

The header buffer proof checks both ends on the RTL at 16 entries, and the count and the fill of the last entry
at 8 to 11 entries (see the Verification notes).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - BANK_DEPTH
     - Credits
     - Headers per cycle into one bank
     - Note
   * - 8
     - 14
     - 1.56
     - lowest accepted depth
   * - 10
     - 18
     - 2.0
     - B0 limit reached
   * - 11
     - 19
     - 2.0
     -
   * - 16
     - 24
     - 2.0
     - planned and chosen depth
   * - 24
     - 32
     - 2.0
     - highest accepted depth

This single-bank rate matters when both lanes feed one bank, as when every rank of a group sends the same
sequence at once. Traffic spread over the four banks is held by the lanes instead.

Two lanes collide at H1 when their data headers use one pointer macro (``rank[2:0]``). With independent ranks that
happens one cycle in eight, and one lane loses the cycle, so the lanes carry about ``2 - 1/8 = 1.88`` headers per
cycle. In lockstep, with lane 0 carrying ranks 0 to 31 and lane 1 ranks 32 to 63 in ascending order, ranks ``r``
and ``r + 32`` collide once. Afterwards the lanes are one rank apart and use neighbouring macros, so they collide
again only after a stall on one lane alone. The lockstep rate is then set by the bank's credit loop, which at
16 entries carries the two headers a cycle that B0 can issue.

The sustained workload opens all 64 groups with masks of 8 to 64 ranks, each rank on a fixed lane. Each rank sends
its group's sequences in order and never beyond the last base it has seen plus 31. Both lanes are offered a
packet every cycle, with ``cpl_ready`` high. The testbench prints ``FIGURE headers_per_cycle``, the accepted
headers per cycle after warm-up, which must reach 1.6. The lockstep run prints its rate too.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, and the registers at the ports must lie within
5% of the period (59 ps) of that mean. The external budgets are 530 ps on every header lane port (west) and
590 ps on every completion port (east). Each of these ports therefore meets a flop directly, with only the skid
entry's load enable at the inputs and the AND with ``rst_n`` on ``hdr0_ready``, ``hdr1_ready`` and ``cpl_valid``.
After the 35 ps setup uncertainty, a header input keeps 611 ps for the wire from the west edge and the flop's
setup, and a completion output keeps 551 ps for the flop and the wire to the east edge. Test ports take 40% of
their own clock on the south edge.

Every path between the top and a bank is flop to flop. The top's launch and the band's wire take 65% of the period
outside a bank pin (764 ps), and the bank keeps 35% inside (412 ps) for the wire from its pin to its ingress
register, or from its output register to its pin.

Clock budget
~~~~~~~~~~~~

The limits are 595 ps of insertion delay and 100 ps of skew, both measured flat through the hierarchy. We share
them as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget
     - Note
   * - Trunk, ``clk`` pin to each bank clock pin
     - about 300 ps
     - north over the south-west bank to the band's middle, then an H to the four pins, each about 260 um
       of wire from the ``clk`` pin
   * - Bank tree, clock pin to registers
     - about 250 ps
     - the same in all four banks, one abstract
   * - Margin on insertion
     - 45 ps
     - 
   * - Skew inside a bank tree
     - 50 ps
     - 
   * - Arrival spread between the four bank clock pins
     - 30 ps
     - trunk taps balanced
   * - Top registers against the bank registers' mean
     - 20 ps
     - top tree balanced to the bank mean

The clock pin sits at one corner while most registers sit in the banks across the die, so insertion delay, skew
and shift-mode hold at the lockup latches pull against each other. The lockup latches give the crossings half a
shift cycle (2.5 ns) of hold margin.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the sustained workload's power. The drop scales with the
current, so this is 2.4% at the measured workload power. The drops of the two levels add along the path from the
bumps to a bank cell, so the limit is shared. A bank fed at every crossing of its M6 straps with the M7 straps above
drops a few tenths of a percent, so the bank gets 0.6%. The top, whose grid carries every bank's current from the
bumps, gets 1.8%. Macro power is taken as 2.0 mW per 128x64 macro and 1.2 mW per 64x64 macro (estimates), 8 mW per
bank and 18.4 mW at the top.

SRAM timing
~~~~~~~~~~~

The fakeregfile macros come with one Liberty view at the typical corner (0.7 V, 25 C), used for the slow and the
fast corner alike. We derate its delays by 10% (twice the cells' 5%), so every figure that rests on the macros is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arc
     - Liberty
     - Used
   * - Clock to read data
     - 218 ps
     - 240 ps
   * - Setup of address, data, mask and enables
     - 50 ps
     - 50 ps
   * - Hold of the same
     - 50 ps
     - 50 ps

After the read data arrive, a stage keeps ``1176 - 35 - 240 = 901`` ps for its logic, the wire and the capturing
flop. That is H2 (field select, forwarding, base compare) at the top and B2 (merge and compare) in a bank. Before a
macro, a stage keeps ``1176 - 35 - 50 = 1091`` ps for the launching flop, its logic and the wire, the tightest
being the H1 issue decision that drives the pointer read address.

The 50 ps hold applies at the fast corner too. The macros have 3,740 input pins (144 on each 128x64 macro, 142 on
each 64x64 macro). One hold buffer on each would be about 2.5% of the planned cells, inside the 8% of cell area
allowed for hold buffers.

Size
~~~~

We plan at 0.13 um2 per cell, scan flops included. A bank is 27,000 cells (3,510 um2). The top's own logic was
first estimated at 18,000 cells, and its first synthesis came out at 39,800, mostly the 3,072 flops of the
window bases and drop counters with their read multiplexers. The top is now planned at those 39,800 cells
(5,174 um2), so the engine is planned at 147,800 cells against the statement of work's 126,000. Sign-off's size
setting for the top stays at 36,000 cells, twice the first estimate.

In Release 1.1 (second build) the top holds 44,303 placed cells and each bank 26,344, so the engine comes to
149,679 placed cells, 18.8% more than 126,000. Synthesis gave 40,276 and 24,298, 137,468 in all, and the placed
count adds the clock trees, the taps and the hold and slew buffers. Release 1.0, in which entry 15 of each
header buffer never held a header, placed 43,604 and 25,799 cells, 146,800 in all.

``BANK_DEPTH`` moves the size most. Each header buffer entry holds 79 bits (group, slot, rank and mask) and costs
about 790 cells with its multiplexers and clock gate (Bank depth sizing), so the accepted range of 8 to 24
entries moves each bank by about 6,300 cells either way from 16. ``BANK_DEPTH`` is 16, the plan's depth and the
16 headers that each partition buffers in the statement of work. For a time it was 21, only because that depth
came nearest the estimate of 27,000 cells per bank (27,098 synthesized). Entries added to reach a cell estimate
are padding, since the estimate is not a target, so the depth went back to 16 (The top's detailed routing again,
and the bank at depth 16). With its 24 credits per bank (Throughput) the sustained workload reaches 1.873 headers
per cycle and the lockstep burst into one bank 2.000, the most that B0 can issue (The bank credit rule). With 16
credits the lockstep burst reached 1.780, and with 23 it also reached 2.000.

Models
------

The window protocol and the two read-modify-write pipelines are model-checked in Murphi at the smallest size at
which requests collide. The Models notes describe the models, their sizes, what they leave out and what was run.
These rules of this specification came out of that work or are checked by it:

- A header is accepted only at ``highest + 1`` inside the window (Header check).
- An open waits ``DRAIN_WAIT`` after the credits are home, then for an idle advance unit, before it writes
  anything, because a done event of the old window can otherwise release a slot of the new one.
- An open waits for an empty completion port, because release records of the old window would otherwise leave
  after the new window is in force.
- A release clear reaches the done bits before any header checked against the new base sets one.
- B2 forwards from B3 and B4, and the pointer check forwards from the three headers issued just before.

Design review lists the bench runs that cover these cases.
