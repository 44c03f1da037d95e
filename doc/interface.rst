Interface
=========

The engine is seen through two header lanes on the west edge, one completion stream on the east edge, a TAP and
the scan pins on the south edge. Senders put data headers and configuration packets on the lanes. The engine
answers on the completion stream with one record per released sequence and one record per counter read. The
behaviour behind the ports is in the Specification. This document gives what verification needs at the ports and
at the bank partition's pins, including the outcome wherever two requests can meet.

Top ports
---------

All ``clk`` ports are sampled and driven at the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 16 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south-west corner
     - Engine clock, 1.176 ns (5 ns in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - ``clk``, asserts asynchronously
     - south-west corner
     - Reset of the ``clk`` domain, active low
   * - ``hdr0_valid``
     - in
     - 1
     - ``clk``
     - west
     - Lane 0 holds a packet
   * - ``hdr0_data``
     - in
     - 96
     - ``clk``
     - west
     - Lane 0 packet (Header packet)
   * - ``hdr0_ready``
     - out
     - 1
     - ``clk``
     - west
     - Lane 0 takes a packet at this edge. Its ready flop ANDed with ``rst_n``.
   * - ``hdr1_valid``
     - in
     - 1
     - ``clk``
     - west
     - Lane 1 holds a packet
   * - ``hdr1_data``
     - in
     - 96
     - ``clk``
     - west
     - Lane 1 packet (Header packet)
   * - ``hdr1_ready``
     - out
     - 1
     - ``clk``
     - west
     - Lane 1 takes a packet at this edge. Its ready flop ANDed with ``rst_n``.
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - east
     - A completion record is offered. Its valid flop ANDed with ``rst_n``.
   * - ``cpl_data``
     - out
     - 96
     - ``clk``
     - east
     - Completion record (Completion record), meaningful only with ``cpl_valid``
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - east
     - The receiver takes the record at this edge
   * - ``tck``
     - in
     - 1
     - 
     - south
     - TAP clock, 20 to 50 ns, asynchronous to ``clk`` (the ``clk`` waveform in ``shift``)
   * - ``tms``
     - in
     - 1
     - ``tck`` rising
     - south
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - ``tck`` rising
     - south
     - TAP data in
   * - ``trst_n``
     - in
     - 1
     - ``tck``, asserts asynchronously
     - south
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - south
     - TAP data out. Holds its last value outside the shift states, 0 after ``trst_n``.
   * - ``tdo_en``
     - out
     - 1
     - ``tck`` falling
     - south
     - High in Shift-IR and Shift-DR, for the ``tdo`` driver
   * - ``scan_en``
     - in
     - 1
     - fixed per mode
     - south
     - Selects the scan input of every flop and opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - fixed per mode
     - south
     - High in ``shift`` and ``capture``. The reset pins then drive their domains directly.
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - south, four under each bank
     - Scan chain outputs. ``scan_out[4b+j]`` ends with chain ``j`` of bank ``b``.

The modes, their clocks and the scan chains are in the Specification, section Modes.

Handshakes
----------

Both header lanes and the completion stream use valid and ready. A transfer happens at a rising edge of ``clk``
at which valid and ready are both high, and only then.

- ``hdr0_ready`` and ``hdr1_ready`` come from flops and never depend on the valids. The engine sets no rule on
  ``hdrN_valid`` or ``hdrN_data`` between transfers, so a sender may wait for ready before offering a packet.
- A ready falls when its lane's two-entry skid buffer fills behind a packet waiting at H1, and on both lanes
  during the sweep after reset and from the start of a BIST drain until the sweep after the run. An open does not
  lower the readies itself, but the lanes stop issuing while it is served, so their skid buffers fill.
- Once ``cpl_valid`` is high it stays high, with ``cpl_data`` unchanged, until the edge at which ``cpl_ready`` is
  high. The only exception is ``rst_n``. ``cpl_valid`` never depends on ``cpl_ready`` in the same cycle, and at
  most one record leaves per cycle.
- ``cpl_ready`` may stay low for any time. The engine then keeps its records. Release picks stop when the release
  queue is full, counter reads wait at H1 when the response queue is full, and an open waits for the completion
  port to empty.
- ``hdr0_ready``, ``hdr1_ready`` and ``cpl_valid`` are low in every cycle in which ``rst_n`` is low, from the
  moment it asserts. After ``rst_n`` is released they stay low until the sweep is over (Specification, section
  Resets). The first packet offered while a ready is high is taken like any other.
- ``rst_n`` asserts asynchronously. A neighbour sees the ready fall at the first clock edge only if ``rst_n``
  fell at least the ready's output budget (530 ps for the readies, 590 ps for ``cpl_valid``) plus the port path
  before that edge. A transfer that the neighbour counts at that one edge is lost with the rest of the engine's
  state, like every packet already accepted.

Header packet
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bits
     - Data header (kind 0)
     - Open group (kind 1)
     - Read counters (kind 2)
     - Reserved (kind 3)
   * - 95:94
     - kind
     - kind
     - kind
     - kind
   * - 93:88
     - group
     - group
     - group
     - ignored
   * - 87:82
     - rank
     - ignored
     - ignored
     - ignored
   * - 81:80
     - ignored
     - ignored
     - ignored
     - ignored
   * - 79:64
     - sequence
     - start sequence
     - ignored
     - ignored
   * - 63:0
     - ignored
     - expected-rank mask, bit ``r`` for rank ``r``
     - ignored
     - ignored

A kind 3 packet is consumed at H1 with no effect. It takes no credit, counts in no counter and produces no record.

Completion record
-----------------

Every bit not listed is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Slot released (kind 0)
     - Counter response (kind 1)
   * - 95:94
     - 0
     - 1
   * - 93:88
     - group
     - group
   * - 79:64
     - released sequence
     - 0
   * - 32
     - last release of the advance
     - 0
   * - 31:16
     - 0
     - out-of-window count
   * - 15:0
     - 0
     - stale count

An advance of ``k`` slots produces ``k`` release records with consecutive sequences, starting at the old base.
Bit 32 is 1 on the ``k``-th of them and 0 on the others, so an advance of one slot has it set. The reduction unit
sees from it where an advance ends without counting records. Counter responses between the records of an advance
do not change this, and a record held in the skid register while ``cpl_ready`` is low keeps its bit.

Latency at the ports
--------------------

Cycle ``n`` is the cycle whose closing edge completes the port transfer. The figures hold for an idle engine with
``cpl_ready`` high, and every wait at H1 or in the completion port adds to them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer in cycle ``n``
     - First cycle with the answer at the port
   * - Counter read
     - ``cpl_valid`` with its record in cycle ``n + 7``
   * - Data header that completes its slot at the base
     - ``cpl_valid`` with the release record in cycle ``n + 22``
   * - Open, followed by any packet on the same lane
     - The open spends at least nine cycles at H1 (Specification, section Group open)

Rules for senders
-----------------

- Each rank sends its group's sequences in order and keeps one lane while the group is open.
- A header is accepted only if its sequence is the rank's highest-seen plus 1 and inside the window
  (Specification, section Header check). A rank therefore sends no sequence beyond the last base it has seen plus
  31, and after a drop or a loss it goes back to its oldest unreleased sequence and sends again in order. A resent
  header that had already been accepted is stale and has no effect beyond its count.
- To open a group, the host stops the group's ranks and sends the open. Packets behind the open on the same lane
  take effect after it. A counter read of the group sent on the same lane after the open answers only once the
  open is in force, so its record tells the host that the ranks may start.
- An open and a BIST run each wait for the completion port to empty, so ``cpl_ready`` must rise for either to
  finish.
- Kind 3 is not used.

Where requests meet
-------------------

Header lanes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Data headers of both lanes for one pointer macro (same ``rank[2:0]``) at H1 in one cycle
     - One issues and the other waits one cycle. The round-robin turn decides, lane 0 first after reset. The
       order between the lanes is free.
   * - Data headers of both lanes for one bank with fewer than two credits
     - As above.
   * - Counter reads on both lanes with fewer than two free response entries
     - As above.
   * - One rank on both lanes (a broken sender rule)
     - The headers are checked in issue order against the newest highest-seen value. A header that overtakes its
       predecessor is dropped as out-of-window and counted, and the predecessor is still accepted when it
       arrives. One sequence on both lanes is accepted once, and the other copy is stale. Which lane goes first is
       free.
   * - Different ranks of one group and slot on both lanes in one cycle
     - Each is checked on its own. When both are accepted, both bits are set, because the bank merges them into
       one read-modify-write or forwards between them.
   * - Data header for a group that was never opened, or closed by a sweep (mask 0)
     - Stale, and counted.
   * - Kind 3 at H1
     - Consumed in the cycle it reaches H1, even while issue is held. The packets behind it move up.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Counter read and a drop of the same group, both reaching H4 in one cycle on different lanes
     - The response excludes that drop.
   * - Counter read and drops that reached H4 in earlier cycles
     - The response includes them. On its own lane this is every drop of a packet sent before the read.
   * - Two drops of one kind to one group in one cycle
     - The counter adds 2. Drops of different kinds add 1 to each counter.
   * - Counter at 0xFFFF, or at 0xFFFE with two drops
     - It saturates at 0xFFFF. A read does not clear it, only an open or a sweep does.

Opens
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Open against traffic of any group
     - Issue stops on both lanes in the cycle the open reaches H1. Packets already issued finish, every accepted
       header is processed in its bank, and every done slot contiguous from its base is released. Packets still
       in H0 or H1 wait and take effect after the open. A header of the opened group on the other lane takes
       effect before or after the open, depending on whether it issued before the open reached H1. A header that
       waits on the other lane and carries the new start sequence is accepted as the first header of the new
       window. The host must therefore fence before an open: stop the group's ranks and send a counter read on
       each lane, or open with a start that no header still in flight can carry.
   * - Open against queued release records or counter responses
     - The open waits until the completion port is empty, so every record created before it leaves first. With
       ``cpl_ready`` held low the open, and both lanes, wait.
   * - Open of a group whose slots are done but not released
     - Done slots contiguous from the base are released before the open changes anything. Done slots beyond a
       gap are cleared by the open, and their contributions are lost without a record.
   * - Opens at H1 of both lanes
     - The configuration unit serves one open at a time. When it is free it takes lane 0's open if one is at H1,
       otherwise lane 1's. An open that reaches H1 while the other is served waits. For one group the open
       served second stands.
   * - Counter read of a group against an open of it
     - A read issued before the open returns the old counts, and its record leaves before the open writes. A read
       behind the open on the same lane returns the counts of the new window.

Done bits and the advance loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Set and clear (release or group clear) of one done bit in one cycle
     - The bit stays set. By the ordering rules a set never meets the release of the same slot, and a group clear
       is sent only while the bank holds no header.
   * - Release clear against group clear of one group
     - Both clear. The release of the last loop reaches the banks before an open's clear, because the open waits
       for an idle advance unit.
   * - Done-bit read (A2) in the cycle a done bit of the same group is set
     - The read misses the new bit. Its done event makes the group pending again, and a later loop reads it.
   * - Base write (A5) and the base read of a header (H2) for one group in one cycle
     - The header sees the new base.
   * - Data header for a slot whose previous sequence has not been released
     - Out-of-window until the base has passed the previous sequence, then checked as any other header.

Test logic and resets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - BIST against traffic
     - The readies fall two cycles after the output of the request synchronizer rises. Every accepted packet
       finishes, opens included, and the engine drains as for an open, so every record leaves before the run.
       After it every group is closed (mask 0, base 0, counters 0) and must be opened again.
   * - BIST request against ``rst_n``
     - ``rst_n`` cancels the run or the drain, and the reset sweep runs. If the request is still 1 after the
       sweep, ``BIST_STATUS`` reports ``done`` with ``aborted``, and a new run needs the request written to 0
       first. Otherwise ``BIST_STATUS`` reads 0.
   * - BIST request against ``trst_n`` (or Test-Logic-Reset by TMS, or a 0 written)
     - The request falls. During the drain the run is aborted before it starts, no sweep runs and open groups stay
       open. During the run the engines stop and the sweep runs. Both report ``done`` with ``aborted``. Around
       the update of the request, either no run starts or a run starts and is aborted, and which one is free.
   * - ``trst_n`` while ``done`` crosses into ``tck``
     - The finished run stands, and ``BIST_STATUS`` shows it once the TAP is out of reset.
   * - ``rst_n`` while ``done`` crosses into ``tck``
     - The status is cleared and the result is lost. A capture up to three ``tck`` cycles and one ``clk`` cycle
       after ``rst_n`` falls may still read the old status. From then until a report after the sweep,
       ``BIST_STATUS`` reads 0.
   * - ``rst_n`` and ``trst_n`` together
     - Each domain resets. The request is 0 after the sweep, so ``BIST_STATUS`` reads 0.
   * - ``rst_n`` in the middle of a header transfer
     - The ready is low at the edge, so no transfer happens. Packets taken earlier are lost with every other state
       of the ``clk`` domain.
   * - ``rst_n`` in the middle of a completion transfer
     - ``cpl_valid`` is low at the edge, so the record is not transferred, and it is lost.
   * - ``rst_n`` during a TAP shift
     - The TAP is not affected and the shift completes. A capture up to three ``tck`` cycles and one ``clk``
       cycle after ``rst_n`` falls may still read the old status. From then until a report after the sweep,
       ``BIST_STATUS`` reads 0.
   * - ``trst_n`` during a TAP shift
     - The shift is abandoned, the TAP is in Test-Logic-Reset and IDCODE is selected.
   * - ``trst_n`` during a header or completion transfer
     - No effect, unless a BIST run is aborted as above.
   * - First access after each reset
     - After ``rst_n`` the first packet offered with a ready high is taken normally. After ``trst_n`` the TAP
       leaves Test-Logic-Reset at the third rising edge of ``tck`` at the earliest (Specification, section
       Resets).

TAP registers
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and four data registers: IDCODE, BYPASS,
BIST_CTRL and BIST_STATUS. There is no boundary-scan register, so SAMPLE, PRELOAD and EXTEST are not provided, and their codes select
BYPASS like every other unused code. The TAP runs on ``tck`` alone (20 to 50 ns, asynchronous to ``clk``), and
only the BIST request and the BIST status cross between the two clocks.

- ``tms`` and ``tdi`` are sampled at the rising edge of ``tck``. ``tdo`` and ``tdo_en`` change at the falling edge,
  so a tester strobes ``tdo`` before each rising edge.
- Every register shifts LSB first toward ``tdo``, and ``tdi`` enters at the selected register's most significant
  bit. In the first Shift-IR or Shift-DR cycle ``tdo`` carries bit 0 of the captured value.
- ``tdo_en`` rises at the falling edge after the TAP enters Shift-IR or Shift-DR and falls at the falling edge
  after it leaves. Outside the shift states ``tdo`` keeps its last value, and after ``trst_n`` both are 0.
- Test-Logic-Reset is entered by ``trst_n`` (Specification, section Resets) or by five rising edges with ``tms``
  high. It loads IDCODE into the instruction register and clears the BIST request. Entered by ``tms``, it does
  both at the first rising edge of ``tck`` in Test-Logic-Reset, one after the edge that enters it.

Instruction register
~~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits wide. Capture-IR loads 0101, so the first two bits out are 1 and 0 as IEEE
1149.1 requires. A new instruction takes effect at the rising edge that leaves Update-IR.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 30 32

   * - Code
     - Register
     - Length
     - Capture-DR
     - Update-DR
   * - 4'h1
     - IDCODE
     - 32
     - 32'h25E0_1001 with the manufacturer identity in bits 11:1
     - none
   * - 4'h8
     - BIST_CTRL
     - 1
     - the current request
     - request := bit 0
   * - 4'h9
     - BIST_STATUS
     - 41
     - the status, all 0 while ``done`` is 0
     - none (read only)
   * - 4'hF and every other code
     - BYPASS
     - 1
     - 0
     - none

IDCODE
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Bits
     - Field
     - Value
     - Source
   * - 31:28
     - version
     - 4'h2
     - held in the RTL
   * - 27:12
     - part number
     - 16'h5E01
     - held in the RTL
   * - 11:1
     - manufacturer identity
     - 11'h000
     - one pair of tie cells per bit, set in metal
   * - 0
     - fixed
     - 1
     - IEEE 1149.1

Bits 31:12 and bit 0 are constants of the RTL package (``IDCODE`` in ``window_pkg``). Version 2 carries the
last-release flag of the completion record. Each bit of the manufacturer identity comes from its own
``tie_strap`` wrapper in the TAP, which holds a TIEHI and a TIELO cell, and the bit is whichever of the two its
wire joins. The release joins every bit to its TIELO cell, so bits 11:1 read 0, which is no JEDEC code. The
integrator sets the JEDEC code (the number of continuation codes in bits 11:8 and the code without its parity bit
in bits 7:1) by a metal-only change of the released top, with no new synthesis or placement.

BYPASS
~~~~~~

One bit. Capture-DR loads 0, and Shift-DR passes ``tdi`` to ``tdo`` with one ``tck`` of delay.

BIST_CTRL
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - request
     - read, write
     - 0
     - 1 asks for a BIST run, and a fall to 0 aborts a run in progress. Capture-DR reads the request as it stands,
       and Update-DR writes it at the rising edge that leaves Update-DR. ``trst_n`` and Test-Logic-Reset clear it.

The ``clk`` side takes the request through a 2-flop synchronizer. It starts a run only on a request that it has
seen at 0 since the last run or reset, so a new run needs a 0 written first (Specification, section BIST). A 0
seen at any time outside the reset sweep counts, also during the wait and sweep that end a run.

BIST_STATUS
~~~~~~~~~~~

Read only, 41 bits. Every bit reads 0 while the TAP's synchronized copy of ``done`` is 0, which is also its
value after ``rst_n``, after ``trst_n`` until the copy is synchronized again, and from the start of a new run.
The ``clk`` side loads the fields in the edge that raises ``done`` and holds them until the next run starts.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - A run has finished or was aborted, or a request was found standing after ``rst_n``.
   * - 1
     - aborted
     - The request fell during the drain or the run, or was found standing after ``rst_n``. Bits 40:2 are then 0.
   * - 2
     - fail
     - At least one macro failed.
   * - 7:3
     - fail_macro
     - The lowest-numbered failing macro, 0 to 25 (Specification, section BIST). 0 when no macro failed.
   * - 14:8
     - fail_row
     - The row of that macro's first failing read in March order, as a row address (the down elements read from
       the last row to row 0). Bit 14 is 0 for a mask macro. 0 when no macro failed.
   * - 40:15
     - fail_map
     - Bit ``15 + m`` is set when macro ``m`` failed.

A run that passes reads 41'h000_0000_0001. A run in which only row 100 of bitmap macro 2 of bank 2 (macro 20)
fails reads 41'h008_0000_64A5: ``done``, ``fail``, ``fail_macro`` 20, ``fail_row`` 100 and bit 35
(``fail_map`` bit 20).

Running BIST from the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~

BIST runs in the ``bist`` mode: ``test_mode`` and ``scan_en`` at 0, ``clk`` at 1.176 ns and ``tck`` at 20 to
50 ns. Before the request is written, ``rst_n`` must have been released and the sweep after it finished (the
readies are high 135 ``clk`` cycles after the release), since a request found standing at the end of that sweep is
reported as aborted. The header valids are held low, and ``cpl_ready`` high, so that the drain ends.

A scan is written below as ``tck`` cycles from Run-Test/Idle. ``tms`` and ``tdi`` are applied for the rising edge
that ends each cycle, and ``tdo`` is strobed before it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Scan
     - ``tms`` per cycle
     - ``tdi`` and ``tdo``
   * - Instruction ``c``
     - 1 1 0 0 0 0 0 1 1 0 (10 cycles)
     - ``tdi`` carries ``c[0]`` to ``c[3]`` in cycles 5 to 8, and ``tdo`` gives 1 0 1 0 there
   * - Data register of ``n`` bits
     - 1 0 0, then ``n`` cycles of 0 with the last one 1, then 1 0 (``n + 5`` cycles)
     - ``tdi`` carries bit ``k`` in cycle ``4 + k``, and ``tdo`` gives captured bit ``k`` in the same cycle

The register that a scan updates takes its new value at the rising edge that ends the last cycle, when the TAP
moves from Update-DR or Update-IR to Run-Test/Idle. The testbench drives exactly these scans in its runs ``tap`` and ``bist``. March C- on all 26 macros then runs as follows:

1. Reset the TAP with five cycles of ``tms`` at 1, then one at 0 to reach Run-Test/Idle. After ``trst_n`` the
   TAP stays in Test-Logic-Reset for two more rising edges, which these cycles cover.
2. Scan instruction 4'h8 (``tdi`` 0 0 0 1 in cycles 5 to 8) and a 1-bit data register with ``tdi`` 1. The
   captured bit is the old request. If it reads 1, a request is still standing, so scan a 0 and then the 1 again.
3. Stay in Run-Test/Idle (``tms`` 0) for at least 64 cycles. With the engine idle, the readies stay low for 981
   ``clk`` cycles (1.15 us, bench run ``crossings``), and the request and ``done`` take two or three cycles of
   their receiving clock each to cross.
4. Scan instruction 4'h9 (``tdi`` 1 0 0 1) and a 41-bit data register with ``tdi`` 0. If bit 0 reads 0, the run is
   not over yet, so repeat the data register scan.
5. Read the result from that capture. Bit 0 is 1, bit 1 is 0 for a finished run, bit 2 tells whether a macro
   failed, bits 7:3 name the lowest failing macro, bits 14:8 its first failing row, and bits 40:15 every failing
   macro.
6. Scan instruction 4'h8 and a 1-bit data register with ``tdi`` 0, which ends the request, as the next run
   needs. The captured bit reads 1.

The engine has returned to functional operation before ``done`` rises. Its sweep leaves every group closed (mask
0, base 0, counters 0), so the host opens the groups again before traffic.

Bank ports
----------

Each input of ``window_bank`` is at its pin in cycle ``t`` and registered by the bank's ingress at the end of
``t``, and each output comes straight from a flop.
The budgets at these pins are in the Specification, section Port budgets. The lane data buses are shared by the
four banks, and each bank has its own lane valids and its own release command.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Clock, pin at the middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - Synchronous reset, active low. The bank registers it once (that flop has no reset) and resets every other
       flop from the copy.
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1
     - ``clk``
     - south
     - A header of that lane for this bank
   * - ``lane0_group``, ``lane1_group``
     - in
     - 6
     - ``clk``
     - south
     - Group
   * - ``lane0_slot``, ``lane1_slot``
     - in
     - 3
     - ``clk``
     - south
     - Slot index within the bank, ``seq[4:2]``
   * - ``lane0_rank``, ``lane1_rank``
     - in
     - 6
     - ``clk``
     - south
     - Rank
   * - ``lane0_mask``, ``lane1_mask``
     - in
     - 64
     - ``clk``
     - south
     - Expected-rank mask of the group
   * - ``credit_return``
     - out
     - 2
     - ``clk``
     - south
     - One bit per header issued at B0 in the previous cycle (bit 0 the oldest, bit 1 the second)
   * - ``event_valid``
     - out
     - 2
     - ``clk``
     - south
     - A slot of ``event0_group`` (bit 0) or ``event1_group`` (bit 1) completed. High for one cycle, the cycle
       after the slot's B3 write.
   * - ``event0_group``, ``event1_group``
     - out
     - 6
     - ``clk``
     - south
     - Group of each done event
   * - ``adv_valid``
     - in
     - 1
     - ``clk``
     - south
     - Read the done vector of ``adv_group`` (A1)
   * - ``adv_group``
     - in
     - 6
     - ``clk``
     - south
     - Group to read
   * - ``done_valid``
     - out
     - 1
     - ``clk``
     - south
     - High exactly two cycles after ``adv_valid`` was at the pin (A3)
   * - ``done_vector``
     - out
     - 8
     - ``clk``
     - south
     - Bit ``k`` is the done bit of slot index ``k`` of that group. Held until the next read.
   * - ``release_valid``
     - in
     - 1
     - ``clk``
     - south
     - Clear the done bits of ``release_group`` for every slot index ``k`` with ``release_slots[k]``
   * - ``release_group``
     - in
     - 6
     - ``clk``
     - south
     - Group of the release
   * - ``release_slots``
     - in
     - 8
     - ``clk``
     - south
     - Slot indices to clear
   * - ``clear_valid``
     - in
     - 1
     - ``clk``
     - south
     - Group clear. Bitmap row ``{clear_group, clear_half}`` becomes 0 in all four macros, and the done bits of
       slot indices ``k`` with ``k[2] = clear_half`` become 0.
   * - ``clear_group``
     - in
     - 6
     - ``clk``
     - south
     - Group to clear
   * - ``clear_half``
     - in
     - 1
     - ``clk``
     - south
     - Half of the group's slots
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - south
     - One-cycle pulse. The bank's March C- engine starts.
   * - ``bist_abort``
     - in
     - 1
     - ``clk``
     - south
     - One-cycle pulse. The engine stops and releases the macros.
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - south
     - The engine has finished. Held until the next start, abort or reset.
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - south
     - A bitmap macro of this bank failed, valid with ``bist_done``
   * - ``bist_fail_macro``
     - out
     - 2
     - ``clk``
     - south
     - Lowest failing bitmap macro (``seq[3:2]``)
   * - ``bist_fail_row``
     - out
     - 7
     - ``clk``
     - south
     - Its first failing row in March order
   * - ``bist_fail_map``
     - out
     - 4
     - ``clk``
     - south
     - One bit per bitmap macro
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - Test enable of every clock gate, and scan enable once the chains are stitched
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - south
     - Chain inputs (unread in the RTL)
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - south
     - Chain outputs (0 in the RTL)

The top keeps these rules at the bank pins, and the bank relies on them:

- It keeps at most ``BANK_DEPTH + 2`` (18) headers outstanding at the pins. A header counts from the cycle in
  which it is at the pins up to the cycle in which ``credit_return`` shows its issue, and no longer in that
  cycle. The buffer then keeps at most ``BANK_DEPTH`` headers after each edge, and the rule lets it fill all 16
  entries. Headers of both lanes in one cycle enter the buffer lane 0 first.
- It sends a group clear only while the bank holds no header, and at most one clear, one release and one read per
  cycle.
- It never reads a group again before the release of its previous read has been sent.
- A set and a clear of one done bit in one cycle leave it set.
