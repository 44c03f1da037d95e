Integration notes
=================

The sequence-window engine is a hard block of 155.52 x 311.04 um, standing upright, with two 96-bit header lanes
on its west edge, a 96-bit completion stream on its east edge, its test pins on its south edge and its clock pin
under the south-west bump site. The header parser abuts it on the west and the reduction unit on the east. The
switch carries eight engines, one per ingress pipeline pair, and each is the same layout. The ports and the
behaviour behind them are in the Interface document, and the structure and the budgets are derived in the
Specification.

Release 1.3 repairs the issue arbiter's round-robin turn and gives ``trst_n`` an asynchronous reset of the TAP,
as an ECO on release 1.2's routed top. Release 1.3.1, which this document describes, is release 1.3 built again
from the top's floorplan with the clock pin one M7 track wide (0.032 um): release 1.3's GDS breaks the kit's rule
M7.W.3 at the 0.064 um pin, so take the GDS of release 1.3.1. Both levels sign off: ``signoff run --release`` ends
SIGNOFF PASS for the bank, for the changed top and for its identity change, on the build that ``make signoff
RELEASE=1`` made, and the layout rules over the whole die find no marker of a rule outside the stock list (Clock
pin width and full-die layout rules). Release 1.2, the ECO under it, made bit 32 of a release record mark the last record of an
advance and gave the IDCODE version 2 with its manufacturer identity set in metal (Interface document, sections
Completion record and IDCODE). A figure below is release 1.3.1's where its row or sentence names release 1.3 (its figures
are release 1.3's), and otherwise release 1.2's or 1.1's, where the ECOs moved it by less than its last digit or not at all. The items
still open are listed at the end. Figures that rest on the register
files' typical-only model are estimates, and they are marked so.

Outline
-------

The die stands upright. The four banks, each 77.76 x 105.3 um, stand in two rows of two: ``u_bank0`` and
``u_bank1`` along the south edge, mirrored (MX) so that their pin edge faces north, and ``u_bank2`` and
``u_bank3`` along the north edge in R0, each row abutting. The top's own logic fills the band of 100.44 um
between the rows. Its ten register files stand upright in facing pairs: pointer files 0 to 3 on the band's south
edge and 4 to 7 on its north edge, from 10.8 um east of the west edge, and the two mask copies on the south
edge from 80.64 um. The window state, the bank links, the advance unit and the completion port fill the band's
middle and east.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 155.52 x 311.04 um (48,373 um2), origin at the south-west corner
   * - Core of the top
     - the whole die, rows of 0.27 um on the 0.054 um site, cut at a 1.08 um halo around every bank and
       register file, so only the band holds cells
   * - Banks
     - ``u_bank0`` at 0, 0 and ``u_bank1`` at 77.76, 0 um (MX); ``u_bank2`` at 0, 205.74 and ``u_bank3`` at
       77.76, 205.74 um (R0)
   * - Band
     - y 105.3 to 205.74 um over the die's width
   * - Register files
     - 1.08 um or more from the bank edges, pairs 8.36 + 10.8 + 8.36 um wide with 2.16 um between pairs, MY
       and R0 in turn
   * - Signal layers
     - M1 to M7 (the banks M1 to M5, with M6 and M7 left to the top's wiring over them)
   * - Power layers
     - M8 and M9, with the pins on M9, and a 14 um square opening over ``clk``

The outline is derived by the outline script from both levels' synthesized areas (Specification, section Die and
outlines). Once the bank is signed off its outline is held, so a change in the top's area moves only the band.

Note that the top's rows end at the die's west and east edges only inside the band. A neighbour that abuts with
its own cells must keep them on the same row grid or leave the gap that the kit's spacing rules need. No DRC run
has been made on abutted blocks.

Pin map
-------

The floorplan script places every pin by rule. The positions below were read from the top's floorplan database.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 30 30

   * - Ports, in order along the edge
     - Side
     - Layer
     - Rule
     - Position
   * - ``hdr0_valid``, ``hdr0_ready``, ``hdr0_data[0]`` to ``[95]``, ``hdr1_valid``, ``hdr1_ready``,
       ``hdr1_data[0]`` to ``[95]``
     - west
     - M4
     - spread evenly from south to north over the band, 1.08 um inside its edges
     - lane 0 at y 106.38 to 155.29 um, lane 1 at y 155.77 to 204.68 um, about 0.5 um apart
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[0]`` to ``[95]``
     - east
     - M4
     - the same span as the header pins
     - y 106.38 to 204.68 um, about 1.0 um apart
   * - ``clk``
     - inside, under the south-west bump site
     - M7
     - on the M7 track nearest the site's centre, 0.032 x 0.384 um (one track wide)
     - x 27.79, y 30.52 um (centre)
   * - ``rst_n``
     - south
     - M7
     - 1.08 um from the south-west corner
     - x 1.104 um
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``[15]``
     - south
     - M7
     - centred on the south edge, 0.96 um apart
     - x 66.70 to 88.78 um
   * - ``scan_out[4b]`` to ``scan_out[4b+3]``
     - south
     - M7
     - four pins 0.96 um apart under the column of bank ``b``, the south bank's west of the column's middle
       and the north bank's east of it
     - banks 0 to 3: x 34.58 to 37.46, 112.34 to 115.22, 40.34 to 43.22 and 118.10 to 120.98 um

The edge pins sit on the die boundary and are snapped to the routing tracks of their layer. The south pins lie on
the south banks' edge and their wires run north over those banks on M7, which the banks leave open. ``clk`` is not
on the boundary: the chip reaches it from the clock bump through the opening in M8 and M9.

Neighbours
----------

The header parser abuts the engine's west edge and the reduction unit its east edge, with no channel between
them. Each drives or receives the engine's pins at the positions above, on M4, so that the wires between the two
blocks stay a few microns long. The pins take only the band's 98 um of each 311 um edge, between the banks, so
a neighbour's own pins should face that span.

Every header and completion port meets a flop inside the engine with no logic in between, except the skid
buffer's load enable at the inputs and the AND with ``rst_n`` on ``hdr0_ready``, ``hdr1_ready`` and
``cpl_valid``. The budgets count from the mean clock arrival at the engine's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Neighbour's share
     - The engine keeps
   * - ``hdr*`` in and ``hdr*_ready`` out
     - 530 ps
     - 611 ps after the 35 ps setup uncertainty, for the wire from the west edge and the flop's setup, or for its
       launch and the wire to the edge
   * - ``cpl*`` out and ``cpl_ready`` in
     - 590 ps
     - 551 ps for the flop and the wire to the east edge
   * - test ports (``tck`` domain and scan)
     - 40% of their own clock
     - 60% of it (12 ns of ``tck`` at 20 ns, 706 ps of ``clk`` at 1.176 ns, 3 ns in ``shift``)
   * - ``rst_n``, ``trst_n``
     - 
     - one period of their clock from the pin, since they assert asynchronously

The constraints take a BUFx4_ASAP7_75t_R as the driver of every input and 5 fF as the load of every output. The
neighbours' registers must be clocked at the engine's mean port-register arrival (see Clock) for these shares to
hold. Sign-off puts every port register within 25.3 ps of that mean at SS (limit 58.8 ps).

The budgets count from one register clock pin of each clock, the register nearest the mean arrival of all
registers at every corner (register files and banks left out). The hand-off SDC names it by ``-reference_pin``,
and a neighbour that clocks its own registers at that pin's arrival sees exactly the shares above. The bank's
constraints count its 65% share the same way. The same pin serves all four modes. The arrivals below are the
midpoint of the early and late arrival with the 5% derates, read by ``flow/handoff_sdc.tcl`` in the
``make handoff`` run on the release 1.1 databases with the hand-off parasitics (see Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 10 6 48 12 12 12

   * - Level
     - Clock
     - Reference register clock pin
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - top
     - ``clk``
     - ``u_bist_controller.u_pointer_engine.first_row[5][0]$_DFFE_PP_/CLK``
     - 416.2
     - 309.8
     - 249.7
   * - top
     - ``tck``
     - ``u_tap_controller.state[15]$_DFF_P_/CLK``
     - 134.5
     - 97.8
     - 78.1
   * - bank
     - ``clk``
     - ``u_pipe0.b2_pass[49]$_DFF_P_/CLK``
     - 233.5
     - 170.0
     - 134.1

The mean arrivals of all registers in the same sessions are 415.8, 310.2 and 250.1 ps for the top's ``clk``,
134.6, 97.7 and 77.9 ps for ``tck``, and 233.6, 169.6 and 133.7 ps for the bank. The bank's arrivals count from
its own clock pin. A new layout moves these pins and figures, so the manifest of each hand-off lists them again.

The handshakes, the packet and record formats and the behaviour of the ready and valid signals around a reset are
in the Interface document, section Handshakes.

Clock
-----

``clk`` enters under the south-west bump site (see Power), on M7 over ``u_bank0``, and its wire runs north into
the band, where a root buffer drives a trunk to the band's middle. There it splits into a south and a north
branch, each between the pair of bank clock pins on that edge of the band, and each branch drives a leaf buffer
beside each of its two pins. Each bank has its own tree behind its pin at the middle of its pin edge. The top's registers and register files are balanced to the banks' mean
arrival at the slow corner. The lockup latches in front of the banks' scan inputs hang on the top's tree like
its registers, and every group clock gate of ``window_state`` with more than 16 registers is cloned among them
before the tree is built (184 clones). The figures are those of the routed top in the band, from flat timing of
both final netlists with every parasitic file read (``make flat-timing``) and from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Figure (``func`` unless named)
     - Value
     - Source
   * - Insertion delay, ``clk`` pin to every register and register file, flat through both levels
     - 456.0 ps at slow, 281.7 ps at fast (limit 595 ps)
     - ``make flat-timing``, release 1.3 build
   * - Skew, flat, in every mode
     - 74.1 ps at slow, 54.6 ps at fast (limit 100 ps)
     - ``make flat-timing``, release 1.3 build
   * - Setup and hold, flat
     - setup +9.8 ps at slow, hold +5.7 ps at fast (shift: setup +147.3 ps)
     - ``make flat-timing``, release 1.3 build
   * - Bank tree, pin to registers
     - 233.6 ps at SS, skew 47.8 ps
     - bank sign-off, release build
   * - Top's registers against the banks' mean at the tree stage
     - 474.5 ps against 489.2 ps at SS (placement estimate)
     - tree stage's log, release build

The constraints give ``clk`` and ``tck`` no source latency and no input transition. Each is driven by a
BUFx4_ASAP7_75t_R, like every other input, so the slew at the pin follows from that cell and the pin's load. A
chip clock that arrives slower than that cell's output is outside what was timed.

``tck`` drives the TAP alone and is asynchronous to ``clk`` except in ``shift``, where the tester drives both
with the same 5 ns waveform.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 24 32

   * - Reset
     - Domain
     - Assertion
     - Minimum length
     - After release
   * - ``rst_n``
     - ``clk``
     - asynchronous, the readies and ``cpl_valid`` fall in the same cycle
     - 8 ``clk`` cycles
     - the readies rise 135 ``clk`` cycles later, after the sweep of every memory
   * - ``trst_n``
     - ``tck``
     - asynchronous, into the TAP's reset synchronizer
     - 1 ns, with ``tck`` running or stopped
     - the TAP leaves Test-Logic-Reset at the third rising edge at the earliest

Each reset clears only its own domain. ``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 requires, so
the chip's TAP reset needs no ``tck`` cycles while ``trst_n`` is low. In ``shift`` and ``capture``
(``test_mode`` at 1) both reset synchronizers are bypassed, and the tester holds both resets high while it
shifts. The reasons for the lengths are in the Specification, section Resets.

Power
-----

Bumps lie on a 50 um grid centred on the die, three columns by six rows, at x 27.76, 77.76 and 127.76 um and
y 30.52, 80.52, 130.52, 180.52, 230.52 and 280.52 um. The south-west site carries the clock over the ``clk`` pin,
and the other 17 alternate VDD and VSS like a checkerboard, except that the site east of the clock is VSS, so that
VSS has two sites near the south-west bank: nine VSS and eight VDD. Counting columns and rows from 0 at the
south-west site, a site is VDD when the sum of its column and row indices is odd, except column 1, row 0. The two
middle rows stand over the band.

M9 straps run north to south and M8 straps east to west, each 2 um wide, in VDD and VSS pairs 1 um apart, every
6 um, over the whole die except a 14 um square around ``clk``. M7 straps 0.544 um wide, in VDD and VSS pairs every
2.7 um, cross the whole die and land on the banks' M6 grid pins. The block's supply pins are its M9 straps. The IR analysis feeds each bump into every
M9 strap of its net under its 12 um pad at three points 6 um apart, so the figures below hold only for bumps at
those sites.

The IR limit is 3% per rail at 1.25 times the sustained workload's power, that is 2.4% at the workload's power.
The drops of the two levels add, so the bank has 0.6% and the top 1.8%.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Level
     - Share
     - Measured at the workload's power
     - Run
   * - Bank
     - 0.6%
     - 0.213% VDD (1.5 mV), 0.209% VSS (1.5 mV)
     - Release 1.1, second build
   * - Top
     - 1.8%
     - 1.394% VDD (9.8 mV) at pointer file 1, 1.599% VSS (11.2 mV) at the centre of ``u_bank0``
     - Release 1.1, second build

Both are estimates, since most of the current is that of the register files' typical-only model. The
south-west bank stands under the clock's corner, so only three power sites stand near it; with M7 straps every
5.4 um its centre dropped 1.875% on VSS, and the straps every 2.7 um brought the top under its share (Static IR
drop at the top: M7 straps every 2.7 um). A change to the bump map or to the grid above M6 changes these figures.

Power at TT with the activity of the sustained workload (bench run ``workload``), from sign-off's run of the
release build:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Part
     - Power
     - Note
   * - Engine, ``func``
     - 153.7 mW
     - estimate
   * - Four banks
     - 95.7 mW
     - 23.9 mW each from the bank's own run, with its register files at their Liberty power
   * - Top, its logic and its ten register files
     - 58.0 mW
     - the register files at about 4.7 mW each from their typical-only Liberty

The eight engines of the switch come to about 1.2 W (estimate).

Power by mode, from ``make power-modes``: both levels' final netlists linked flat at the typical corner with
their extracted parasitics, each mode's constraints and a vectorless activity on every net that no clock drives
(estimates; run on the sign-off outputs of Release 1.1's second build):

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Mode
     - Clock
     - Activity
     - Power
     - Of which register files
   * - ``func``
     - 850 MHz
     - 0.10
     - 187 mW
     - 123 mW
   * - ``shift``
     - 200 MHz
     - 0.50
     - 64 mW
     - 32 mW
   * - ``capture``
     - 850 MHz
     - 0.50
     - 259 mW
     - 124 mW
   * - ``bist``
     - 850 MHz
     - 0.10
     - 187 mW
     - 123 mW

The register files are clocked in every cycle of every mode, and at 1.345 pJ an edge they set the floor. The
``func`` row at a flat 0.10 lies above the workload's 153.7 mW, which comes from simulated activity. ``capture``
lasts one or two cycles of ``clk`` in a pattern, so its row is a peak for those cycles, not a mean. In ``bist``
the March engines drive the register files' pins while the rest of the logic waits, so 0.10 overstates it.

Test
----

Scan
~~~~

Every flop is in a chain but the four of the two reset synchronizers. The TAP's 23 registers that ``trst_n`` clears
or sets asynchronously have no scan flop of their own, since no ASAP7 scan flop has an asynchronous clear. Each is a
DFFASRHQNx1 behind an AO22 that takes the scan input while ``scan_en`` is high, so it shifts like a scan flop. The top
has 16 chains, and top chain ``i`` is a segment of top flops, a DLLx1 lockup latch and chain ``i mod 4`` of bank
``i / 4``, ending at ``scan_out[i]``. Chain 13 carries the TAP's ``tck`` flops at the end of its top segment,
behind a lockup latch from ``clk`` to ``tck``, and its latch into bank 3 is clocked by ``tck``. Chains are
stitched in placement order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains and ports
     - 16, ``scan_in[15:0]`` to ``scan_out[15:0]``, ``scan_out[4b+j]`` under bank ``b``
   * - Lengths
     - 1,212 to 1,215 shift cycles, of which 837 or 838 in the bank, and one lockup latch (two in chain 13)
   * - Scan flops
     - 6,021 at the top, 23 of them behind an AO22, and 3,349 in each bank, every one on a chain (``make checks``,
       release 1.3 build)
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``clk`` at 5 ns (200 MHz), ``tck`` driven with the ``clk`` waveform
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0, ``clk`` at 1.176 ns (850 MHz), ``tck`` at 20 ns and asynchronous
   * - Outputs outside shift
     - each bank gates its scan outputs with ``scan_en``, so ``scan_out`` reads 0

The lockup latches give every crossing into a bank and between ``tck`` and ``clk`` half a shift cycle (2.5 ns)
of hold margin. In ``shift`` and ``capture`` ``test_mode`` bypasses both reset synchronizers, so the tester holds
``rst_n`` and ``trst_n`` high while it shifts, and ``scan_en`` opens every clock gate. The scan shift simulation
of the final netlists shifts 16 of 16 chains through the banks
(``make scan-sim LEVEL=window_engine SCAN_STAGE=final``), with zero-delay cell models. Chip integration connects
the 16 chains of each engine to its own scan access, 128 chains for the eight engines.

TAP and BIST
~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE, BYPASS and two BIST registers, and it has
no boundary-scan register. ``tdo`` changes at the falling edge of ``tck`` and ``tdo_en`` is high only in the shift
states, for the chip's ``tdo`` driver. The registers, the bit layout and the scan sequence that runs March C- on
all 26 macros and reads the failing macro and row are in the Interface document, section TAP registers.

The eight engines carry the same IDCODE, 32'h25E0_1001 in releases 1.2 and 1.3 with the manufacturer field at 0. The
integrator sets the JEDEC code in metal on the released top (see Manufacturer identity). When the TAPs are
chained on the chip, a tester sees eight 32-bit IDCODEs, or eight BYPASS bits, in the order of the chain.

Manufacturer identity
~~~~~~~~~~~~~~~~~~~~~

Each of IDCODE bits 11:1 comes from its own pair of tie cells (``u_tap_controller.g_manufacturer[i].u_strap``, a
TIEHI and a TIELO cell placed beside the TAP), and the release joins every bit to its TIELO cell. The integrator
moves the bits that are 1 to their TIEHI cells with a metal-only change of the released top:

.. code-block:: text

   make idcode MANUFACTURER=0x...           # build/identity/window_engine/final.{odb,def,v,gds}, from release 1.3
   make idcode-signoff MANUFACTURER=0x...   # sign-off of the changed top, signoff/window_engine_identity.toml
   make idcode-read IDCODE_NETLIST=build/identity/window_engine/final.v IDCODE_EXPECT=32'h...
   make handoff HANDOFF_TOP_DIR=build/identity/window_engine

``MANUFACTURER`` is the 11-bit field, the number of continuation codes in bits 10:7 and the JEDEC code without
its parity bit in bits 6:0. The change moves at most 11 nets from one tie output to the other and reroutes only
those, so every cell keeps its place and the base layers stay as they are, which the sign-off configuration's
``[frozen]`` table holds (``base_layers``, ``placement``, ``clock_tree``). That configuration proves the changed
top equal to the patched RTL synthesized with the same ``MANUFACTURER``. The project runs it once with the test
value 0x555 (IDCODE 32'h25E0_1AAB), and names no company.

A BIST run closes every group, and it runs only from a quiet engine with ``cpl_ready`` high (the drain waits for
the completion port to empty). With an idle engine the readies stay low for 981 ``clk`` cycles (1.15 us, bench
run ``crossings``). The four bank engines and the two top engines run in parallel.

Placing eight engines
---------------------

- Orientation. The fakeregfile macros may not be turned by 90 degrees, so an engine is placed R0, MY, MX or R180
  and never R90 or R270. A mirror moves its pins with it. Under MY the header lanes face east and the clock pin
  sits under the south-east site, so the parser and the reduction unit change sides as well.
- Clock bump. Each engine needs the package clock bump over its ``clk`` pin (27.79, 30.52 um from the
  south-west corner in R0, mirrored with the engine), with the chip's via stack down through the 14 um opening in
  the engine's M8 and M9. The trunk and the port budgets assume the clock arrives there.
- Power bumps. The IR figures hold only for the 17 power bumps at the sites above. The die's 155.52 and 311.04 um
  are not multiples of the 50 um bump pitch, so engines that abut drift against the package grid by 5.52 um in x
  or 11.04 um in y per engine. Either place the engines at pitches that are multiples of 50 um (for example
  200 x 350 um) so that every engine sees the same sites, or run the IR analysis again for each engine with its
  real sites.
- Layers. The engine uses M1 to M7 for signals and M8 and M9 for its own grid, so no chip wire crosses an
  engine. Each engine's M9 straps must be joined to the chip's supply at its bumps.
- Neighbours. Each engine keeps its own parser on the header edge and its own reduction unit on the completion
  edge, abutting, with the pin positions of that engine's layout. The engines share no signal, so they need no
  timing between them.
- Clock arrival. Every engine is its own clock load with its own insertion delay. The neighbours of each engine
  are clocked to match that engine's mean port-register arrival, and a chip clock tree that reaches the eight
  clock pins at different times moves each neighbour pair with its engine.
- Resets and test. ``rst_n``, ``trst_n``, ``test_mode`` and ``scan_en`` are per engine. The resets need the
  minimum lengths above at every engine.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into ``build/handoff/window_bank/`` and
``build/handoff/window_engine/``. It starts from the final databases, so after ``make signoff`` it builds nothing
but the views. The top's database, netlist and GDS are taken from ``HANDOFF_TOP_DIR``, which is
``build/window_engine`` unless it is set, so that a released top that an ECO has changed is handed off from its
own folder (``make handoff HANDOFF_TOP_DIR=build/eco/window_engine``). Only the default has been run, since no
ECO'd top exists yet, and the ECO's own make rules must provide its ``final.odb``, ``final.v`` and ``final.gds``.
Views of databases built elsewhere are made with ``make handoff BUILD=DIR -o DIR/window_bank/final.odb ...``, as
in the run record Hand-off views of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Source
   * - Layout
     - ``LEVEL.gds``
     - the level's ``final.gds``; the top's contains the banks' layout, and the register files are empty cells
   * - Abstract
     - ``LEVEL.lef``
     - the bank's is the abstract that the top's flow and sign-off read; the top's is written from its final
       database
   * - Netlist
     - ``LEVEL.v``
     - the level's ``final.v``; the top's holds each bank as one instance of ``window_bank``
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the bank's are the views that the top's flow and sign-off read; the top's are written from its extracted
       parasitics with the ``func`` constraints, one corner in each OpenROAD session, with the test enables free
   * - Parasitics
     - ``LEVEL_slow.spef`` and so on
     - the extraction behind each timing model (the kit has one process corner, so the three differ only in
       their date)
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_bist.sdc``
     - flat SDC of each mode for every corner, written by the timer (below)
   * - Manifest
     - ``manifest.txt``, ``readback.txt``
     - every file with its corner or mode, size and SHA-256, the commit and database that it was built from, the
       reference registers, and the read-back results

Constraints
~~~~~~~~~~~

Each mode's SDC is plain SDC that a timer reads on its own. ``flow/handoff_sdc.tcl`` reads the mode's file from
``constraints/`` over the final database and the hand-off SPEF, with the slow, typical and fast corners loaded,
as the flow and sign-off read it: after the parasitics and with the clock tree built. The timer then writes the
constraints back with ``write_sdc``. Every reference pin, case analysis pin and exception object is resolved and
named, and the file holds no ``source``, no procedure, no Tcl control flow and no call of the sign-off command.
``set_units -time ps -capacitance fF`` follows ``current_design``, so a reader whose Liberty has other units is
warned. The clocks are propagated, so the SDC is read after the parasitics.

- The common files of ``constraints/`` are not handed off, since each mode's file is complete.
- The port budgets of each clock count from one register clock pin, given by ``-reference_pin`` and listed under
  Neighbours. Because all three corners are loaded, that register is the one nearest the mean arrival over all
  of them. Sign-off loads one corner in each session and takes the register nearest the mean at that corner, so
  on port paths the hand-off SDC can differ from sign-off by the two registers' offset (see Read-back).
- The kit's clock gates (ICG cells) keep their rising CLK to GCLK arc in a timing group without a condition and
  the falling arcs in groups conditioned on ENA and SE. With ``scan_en`` held at 1 by case analysis, as in
  ``shift``, OpenSTA takes the unconditioned group for a default arc and disables it, so no rising clock edge
  passes a clock gate. The hand-off therefore reads the kit's sequential Liberty with the conditions on the GCLK
  pins removed (``flow/handoff_liberty.tcl``), as the flat timing check does. A reader who times ``shift`` with
  the kit's Liberty as it is loses every register behind a clock gate.

Read-back
~~~~~~~~~

Every view is read back before the manifest is written. OpenROAD reads the abstract and compares it with the final
database, KLayout reads the GDS and compares it with the abstract, and sta reads the Liberty views, netlist, SPEF
and flat SDC together at each corner and in each mode, with nothing from ``constraints/`` or the sign-off command.
The target fails on an error or an unexpected warning, on one of the words ``source``, ``proc``, ``foreach``,
``if``, ``error``, ``at_mean_arrival`` or ``get_property`` in an SDC, and on a worst setup or hold slack more than
1.0 ps away from the one that the writing session found with the original constraints at that corner. The
writing session itself stops on a warning while it reads the original constraints. ``make handoff-bad-inputs``
damages one bank view at a time, and each read-back fails for its reason:

.. code-block:: text

   FAIL  handoff/window_bank/slow/func/liberty    Error: 164 .../window_bank_slow.lib line 3114, syntax error (first of 1)
   FAIL  handoff/window_bank/slow/func/netlist    Warning 198: .../window_bank.v line 204717, module BUFx2_ASAP7_75t_Q not found. ...
   FAIL  handoff/window_bank/slow/func/sdc        Warning 366: window_bank_func.sdc line 761, port 'no_such_port' not found. (first of 1)
   FAIL  handoff/window_bank/slow/func/sdc_plain  1 Tcl words, first: line 761 source (limit: none of: source proc foreach if error at_mean_arrival get_property)
   FAIL  handoff/window_bank/slow/func/sdc        Error: window_bank_func.sdc, 761 couldn't read file ".../window_bank_common.sdc": no such file or directory (first of 1)
   FAIL  handoff/window_bank/slow/func/same_timing setup 29.409 against 31.409 ps, hold 20.388 against 20.388 ps (limit: within 1.0 ps of the original constraints)
   FAIL  handoff/window_bank/lef/pins             1 differ, first: bist_done missing
   FAIL  handoff/window_bank/gds/read             Unexpected end-of-file (position=21927558, record number=2305163, cell=window_bank) ...

The damaged views are, in order: the slow Liberty view cut in half, one buffer of the netlist renamed to a cell
that does not exist, a ``set_load`` on a port that does not exist, a ``source`` of a missing common file (both
lines come from this one case), the setup uncertainty raised from 35 to 37 ps, a pin taken out of the abstract,
and the GDS cut in half. A ninth case gives the writer the bank's ``func`` constraints with a ``set_load`` on a
port that does not exist, and it stops:

.. code-block:: text

   Error: handoff_sdc.tcl, 41 .../window_bank_func.sdc: [WARNING STA-0366] port 'no_such_port' not found.

``make handoff THREADS=4`` ran from an empty ``build/handoff/`` on the release 1.1 databases (built from commit
5ba090c; the top's ``final.odb`` has SHA-256 de646325..., the bank's 4181e894...), from a clean working tree at
commit 2a5e795. It took 28 min 29 s, of which 62 to 76 s for each flat SDC of the bank and 106 to 127 s for each
of the top, and read back 128 items at each level. An earlier run with the same flow scripts wrote the same flat
SDC and record files, byte for byte. In each of the 24 sessions the flat SDC gave exactly the worst setup and hold
slack of the original constraints (a difference of 0.000 ps), and no SDC held a Tcl word.
``make handoff-bad-inputs THREADS=4`` then failed every damaged view, and the writer, for its reason.

As a further read, the top's ``func`` SDC, netlist and slow SPEF and the bank's slow Liberty view were copied to a
folder outside the repository and read in a bare sta session with the kit's Liberty files alone. It gave setup
+9.575 ps and hold +19.839 ps, the figures of the read-back.

Against sign-off of the same databases, the flat SDC gives the same worst slack where the worst path does not end
at a port. At the port paths the reference registers differ, as explained above:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level, ``func``
     - Corner
     - Setup, hand-off (ps)
     - Setup, sign-off (ps)
     - Hold, hand-off (ps)
     - Hold, sign-off (ps)
   * - bank
     - slow
     - +31.409
     - +31.409
     - +20.388
     - +20.388
   * - bank
     - typical
     - +207.106
     - +207.805
     - +10.855
     - +10.855
   * - bank
     - fast
     - +250.501
     - +251.315
     - +7.399
     - +7.399
   * - top
     - slow
     - +9.575
     - +9.575
     - +19.839
     - +18.644
   * - top
     - typical
     - +240.502
     - +240.632
     - +12.951
     - +12.951
   * - top
     - fast
     - +300.991
     - +300.032
     - +5.694
     - +5.694

The figures that bind (setup at slow, hold at fast) are the same. The largest difference is 1.2 ps, the top's hold
at slow, where the hold margin is 19.8 ps. ``capture`` and ``bist`` give the ``func`` figures at both levels. In
``shift`` the differences are at most 1.2 ps as well (the top's setup at slow +156.178 against +156.406 ps, the
bank's +1462.144 against +1462.291 ps). The sign-off figures are those of the build's ``report.json``.

Building
--------

The repository builds from its own checkout with the installed tools (see the README). Every result goes to
``build/``. Each stage reruns only when the content of its inputs changes, so a restored ``build/`` with a fresh
checkout reruns only what changed, and an empty ``build/`` rebuilds everything from committed files. The flow's
stages run at thread counts pinned for each level in the Makefile (8, and 12 for the top's detailed routing),
since a run repeats exactly only at the same count. ``THREADS`` sets the threads of the checks and of the
hand-off alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``make ci``
     - the test command: the lock of the limits, and bench, mutants and coverage through ``signoff`` on the
       released top's RTL (release 1.1's files with the release 1.2 and 1.3 patches), the release 1.3 tests on
       release 1.2's RTL, where they must fail, the bank through placement, early
       sign-off of both levels, floorplan checks, the own checks on bad inputs, four-state simulation of the
       placed bank
   * - ``make bank``, ``make top``
     - each level from synthesis through floorplan, power grid, placement, clock tree, global and detailed routing
       to ``final.odb`` and ``final.gds``, and the bank's abstracts
   * - ``make signoff``
     - both levels from the committed files to GDS, the release 1.2 and 1.3 ECOs on the top, ``signoff run`` on
       the bank and the changed top, then the own checks, scan shift, four-state, BIST and IDCODE simulations,
       flat timing and the hand-off views, all on the changed top, the identity change with the test value
       0x555 and its sign-off, and the layout rules of the bank's, the top's and the identity change's GDS over
       the whole die
   * - ``make handoff``, ``make handoff-bad-inputs``
     - the hand-off views of both levels and their read-back (see Hand-off views), and the read-back on damaged
       bank views
   * - ``make checks LEVEL=...``, ``make flat-timing``
     - the own checks of a level's final database, and timing across the hierarchy from both levels' final
       netlists and parasitics
   * - ``make layout-rules LEVEL=...``
     - the layout rules of a level's GDS over the whole die: the flow's KLayout deck's rules of M1 to M9 and V1
       to V8, which the sign-off command runs in a sample of windows on a large die, and the line-end gaps on
       M4 to M9 that the deck does not measure (``scripts/checks/layout_rules.py``,
       ``scripts/checks/line_ends.drc``, ``scripts/checks/track_ends.drc``). Every marker fails but those of
       the rules that the sign-off command names as broken by stock blocks too, which are counted. The
       front-end rules and V0, drawn inside the library's cells, are left to the sign-off command's windows
   * - ``make power-modes``
     - power of the engine in each mode, both final netlists linked flat at TT with a stated vectorless activity
       (estimates)
   * - ``make xsim LEVEL=...``, ``make scan-sim LEVEL=... SCAN_STAGE=final``
     - four-state reset simulation and scan shift simulation of a netlist
   * - ``make bist-sim``, ``make final-sims``
     - March C- from the TAP on the top's final netlist with four copies of the bank's: clean, with a failing
       macro row, and with ``trst_n`` or ``rst_n`` in mid-BIST. ``final-sims`` runs it after the scan shift of
       both levels' final netlists
   * - ``make eco-src``, ``make eco-bench``, ``make eco-synth``
     - the release 1.2 patches applied to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, the patched bench
       in Verilator, and the patched RTL synthesized for the equivalence proof
   * - ``make eco-functional``
     - the release 1.2 ECO on release 1.1's routed top, into ``build/eco/window_engine`` (a build folder of its own
       that links the bank), which ``signoff/window_engine_eco.toml`` signs off
   * - ``make eco13-src``, ``make eco13-bench``, ``make eco13-synth``
     - the release 1.3 patches applied to a copy of the release 1.2 sources in ``build/eco13/src``, the patched
       bench in Verilator, and the patched RTL synthesized for the equivalence proof
   * - ``make eco13-bench-frozen``, ``make eco13-proof-buffer``
     - the release 1.3 tests on release 1.2's RTL, where they must fail, and the header buffer proof with the
       patched issue arbiter
   * - ``make eco13-functional``
     - the release 1.3 ECO on release 1.2's routed top, into ``build/eco13/window_engine``, which ``make signoff``
       signs off with ``signoff/window_engine_eco13.toml`` and hands off
   * - ``make idcode MANUFACTURER=...``, ``make idcode-signoff``, ``make idcode-read``
     - the metal-only identity change, its sign-off and the IDCODE read from the TAP on a netlist (see
       Manufacturer identity)
   * - ``make bench``
     - the testbench in Verilator outside ``signoff``
   * - ``make model``
     - the Murphi models (Debian's ``rumur``)
   * - ``make proof-buffer``
     - the SBY proofs that the top's bank credits fill the header buffer to 16 headers and never beyond
   * - ``make proof-done``
     - the SBY proofs that the two surviving done-store mutants change no done-vector read in legal use
   * - ``make rc-calibration LEVEL=...``
     - fits the flow's wire values to a routed build's extracted parasitics and writes
       ``flow/settings/LEVEL_rc.tcl``
   * - ``make pictures``, ``make layout-pictures``
     - the placement pictures and the routed pictures in ``doc/images/``

``make model``, ``make proof-buffer`` and ``make proof-done`` run outside CI.

The repository holds these folders:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file: ``common/`` (package, cell wrappers, March C- engine), ``top/``,
       ``bank/``
   * - ``tb/``
     - the self-checking testbench, its reference model, and own SRAM models with a fault hook
   * - ``model/``
     - Murphi models of the window protocol and of the pointer and bitmap pipelines
   * - ``constraints/``
     - SDC for each level and mode (``func``, ``shift``, ``capture``, ``bist``), as the flow and sign-off read it
   * - ``flow/``
     - Yosys and OpenROAD Tcl, one script per stage, the hand-off scripts and the level settings
   * - ``signoff/``
     - sign-off configuration, the specification's limits and the pending list
   * - ``designs/``
     - design descriptions for sign-off
   * - ``eco/``
     - the release 1.2 and 1.3 (``eco/1.3/``) patches of the frozen RTL and bench, and the design descriptions of
       the patched copies
   * - ``doc/``
     - specification, interface, design review, models, verification and these notes
   * - ``runs/``
     - records of the runs that decided something
   * - ``scripts/``
     - own checks (floorplan, utilization, channels, SLVT share, hold buffers, chains, flat timing, hand-off
       read-back, full-die layout rules), scan, four-state and BIST simulation, wire calibration, the global-route demand map, CI and
       sign-off steps
   * - ``mk/``
     - make fragments for the own checks, the four-state and BIST simulations, the proofs, the hand-off views,
       the ECO and sign-off
   * - ``tests/``
     - bad inputs of the own checks (``cases/``) and the SBY proofs (``proofs/``)

Estimates and open items
------------------------

Estimated:

- Every figure that crosses a register file rests on its typical-only Liberty, derated by 10% at both corners:
  timing paths through the macros, power and IR drop.
- The power figures use activity from a simulation without cell delays, so glitch power is left out.

Open items, none of which a sign-off check or an own check misses:

- The global-route stage reads the constraints before it has parasitics, so its port budgets rest on a reference
  register chosen on bare wires. The ECO stage sets them again on the routed database.
- The ECOs' detailed routes also moved nets that the changes did not touch: 20 in release 1.2, a gated clock leaf
  of ``window_state`` and the ``tck`` lockup net into bank 3 among them, and 27 in release 1.3, none of them a
  clock net. Sign-off passes with them, and keeping the router off them was not tried.
- The repairs of release 1.3 were simulated at gate level on the final netlist without delays only, and the BIST
  simulation from the TAP has its ``trst_n`` cases with ``tck`` running (Release 1.3 ECO).
- The trunk is balanced on placement estimates, which put the top's registers 55 ps and the bank pins 27 ps later
  than extraction does. The flat skew of the routed engine (74.1 ps at slow) is the figure that holds.
- The front-end rules and V0, drawn inside the library's cells, are checked on the top only in the sign-off
  command's sample of windows; ``make layout-rules`` covers M1 to M9 and V1 to V8 over the whole die.
