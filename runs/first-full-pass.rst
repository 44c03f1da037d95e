First full pass: clock trees, routing, GDS and sign-off
=======================================================

The first run of both levels past placement. The bank went from its scan placement through the clock tree,
global and detailed routing, fillers and GDS, and through a whole ``signoff run``. The top followed on the
bank's views, as recorded below. All runs used the flow of the commits named in each section, 8 threads for the
bank's stages up to global routing, 10 for its detailed routing, 5 and 10 for the top's.

Bank clock tree
---------------

The first tree stage stopped in timing repair with 3,323 setup misses, all at scan-enable pins:

::

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -718.653 | -718.7 | -946750.8 | 3323 | u_pipe0.b4_data\[29\]$_DFF_P_/SE

The flow leaves ``scan_en`` free so that shift paths get hold repair, and placement had buffered its 3,749 loads
as a chain of 25 buffers, about 1 ns long. No sign-off mode times ``scan_en`` itself, since each mode holds it
constant, so the clock-tree and routing stages now declare paths from the test enables false (flow only, not
in the committed constraints).

The second try reached hold repair and ran out of buffers (``RSZ-0060``) with hold at -66 ps. Three causes were
read off the paths:

- The register files hung on leaf buffers of the clock-gate tree, which sit a gate and a subtree ahead of the
  flops, and their two 25 fF clock pins loaded a BUFx4 to 163 ps of slew. Each register file now has a BUFx12 of
  its own beside its pins, fed from two levels above the nearest register leaf.
- Inputs reached the first flops with no buffer, so hold repair could not work on them. Placement now buffers
  every port (``buffer_ports``), which sign-off's electrical check wants as well.
- Plain buffers gave little delay for their area. Hold repair may now use the kit's HB1xp67 to HB4xp67.

With those changes the tree stage ended with setup +92 ps and hold +10 ps at the stage's estimate, after 2,253
hold buffers. The scan outputs now leave the bank through an AND with ``scan_en``, so that they are known after
reset (the four-state simulation of the top found all 16 unknown before).

.. list-table::
   :header-rows: 1

   * - Figure (bank, placement estimate)
     - first try
     - final tree
   * - Clock arrival at SS, p1 to p99 of the registers
     - 234 to 279 ps, register files up to 398 ps
     - 226 to 283 ps, register files about 280 ps
   * - Hold WNS at FF after repair
     - -66.7 ps, stopped at 2,224 buffers
     - +10.0 ps, 2,253 buffers (+4.8% area)

Bank routing
------------

Global routing closed with no overflow (M2 48%, M3 52%, M4 21%, M5 19%, M6 0.4% of the derated resources) and
setup +50.7 ps, hold +8.3 ps after 98 more hold buffers. Detailed routing converged in eight passes:

::

   Number of violations = 12543, 2443, 2146, 85, 15, 11, 11, 0

It took 2,636 s on 10 threads (44 minutes, 11.3 GB at peak). A first attempt on 8 threads routed clean in 54
minutes and was then lost, because the filler placement after it stopped on the RVT cells (``DPL-0050 No
fillers found for RVTN``) before the database was written. Detailed routing now writes its database first, and
the finish stage places fillers of both flavours.

Bank sign-off
-------------

``signoff run signoff/window_bank.toml`` on the routed bank (commit 28d9c07 for the bench, flow of commit
144efbe): every layout, timing and equivalence check passed. The pending rows that still named them were
removed. What remains:

::

   OPEN  ir   fail drop/VDD: 0.76 % (at most 0.6), 5.32 mV at u_pipe1.u_regfile.u_macro (5.8, 57.744)
              fail drop/VSS: 0.72429 % (at most 0.6), 5.07 mV at u_pipe1.u_regfile.u_macro (5.8, 57.36)
   OPEN  gatesim  fail final/test=bist: ... bitmap macro 2 of bank 2 row 100, then row 20: ... is not as expected

The gatesim miss was the testbench's fault hook, which did not match the escaped names of the flattened gate-level
bank. With the hook fixed, ``--only gatesim`` passes all 24 items. The IR drop stays open: the west register file
draws its 2 mW through M4 pins that only the 5.4 um M5 straps join, and a denser macro grid needs a new power
grid and placement of the bank. The partition's own mutant draw misses its bar (25 of 30) and is listed.

.. list-table::
   :header-rows: 1

   * - Figure (bank, sign-off)
     - Value
   * - Die, core
     - 80.352 x 111.78 um, 79.272 x 110.7 um
   * - Utilization (cells, taps and macros over the core)
     - 57.2%
   * - Setup slack, worst mode and corner
     - +15.4 ps (func, capture and bist at SS); shift +1.41 ns
   * - Hold slack, worst mode and corner
     - +7.2 ps at FF (every mode)
   * - Clock latency, skew, slew
     - 240 ps at SS, 66 ps, 32.7 ps at TT
   * - Router and DRC markers
     - 0 and 0 (12,041 markers in rules that stock blocks break too)
   * - Power at TT, workload
     - 32.8 mW, of which 26.8 mW in the register files (estimate, typical-only model)
   * - IR drop
     - 0.76% (limit 0.6%)
   * - Own checks (``make checks``)
     - utilization 57.16%, channels 2.30 um, SLVT 0%, hold buffers 6.22% of cell area, chains 937 to 938
   * - Scan shift (``scan_shift_sim`` on final.v), four-state simulation (``make xsim``)
     - 4 of 4 chains; 7 control outputs known for 400 cycles after reset

Figures that cross a register file rest on its typical-only view and are estimates.

Bank on M1 to M5
----------------

To open M6 to the top (see the top's global routing below), the bank was placed and routed again with its
signals on M1 to M5 (flow of commit abacf1c). Global routing had no overflow (M2 49%, M3 53%, M4 20%, M5 18%),
detailed routing converged in seven passes in 2,327 s on 10 threads, and the whole sign-off run ended OPEN with
25 checks passed and only the IR drop, the partition's mutant draw and the record open:

::

   SIGNOFF OPEN window_bank (not signed off): 25 passed; open: mutants, ir, record

.. list-table::
   :header-rows: 1

   * - Figure (bank, sign-off)
     - M1 to M6
     - M1 to M5
   * - Setup slack, worst of func, capture and bist at SS
     - +15.4 ps
     - +34.4 ps
   * - Hold slack at FF
     - +7.2 ps
     - +6.9 ps
   * - Clock latency at SS, skew, slew at TT
     - 240 ps, 66 ps, 32.7 ps
     - 237 ps, 42 ps, 32.7 ps
   * - Utilization, cell area
     - 57.2%, 3,855 um2
     - 56.8%, 3,822 um2
   * - Signal wire on M6
     - 605 um
     - 0
   * - IR drop
     - 0.76%
     - 0.76%
   * - Hold buffers (own check)
     - 6.22% of cell area
     - 5.38% of cell area (2,014)

Scan shift on the final netlist passed 4 of 4 chains, and the four-state simulation kept all 7 control outputs
known. Its final timing view gives an insertion delay of 180 ps at SS, where the view from its clock-tree stage,
which the top's last run read, gave 246 ps.

Top clock tree
--------------

The tree builder, run on the whole top, put the banks and the clock gates on a tree of macro sinks and balanced it
with a chain of several hundred delay buffers (``delaybuf_327_clk`` to ``delaybuf_363_clk`` and more on one lockup
latch's clock). The flow now builds the top's tree with the banks' clock pins taken off the net, then the trunk
described in the Specification, and balances the two with delay buffers ahead of the top's trees. A first trunk
with a buffer under each bank pin and repeaters every 60 um reached the pins at 325 ps at SS; the final one,
with BUFx16f stages and the branches driving the pins, at 266 ps.

Three more faults were found on the placed top with the stage's estimate:

- The delay buffers first went ahead of the clock-gate tree alone, which moved the mean but not the direct
  registers, and the port budgets then counted from a late reference register (``cpl_ready`` to
  ``u_completion_port`` failed). They now go between the port and every root of the top's trees.
- The lockup latches in front of the banks' scan inputs missed the half cycle by 15.7 ps at SS on leaves of the
  top's tree (``scan_lockup_0`` to ``u_bank0/scan_in[0]``). Each latch on ``clk`` is now clocked from its bank's
  branch of the trunk. The one latch behind the TAP's ``tck`` run stays on ``tck``.
- Views of the bank written from its placement gave its clock pin 568 fF (every flop's pin, since no tree
  existed), and with ``scan_en`` held at 0 they had no arc to the scan outputs, which left the top's
  ``scan_out`` unconstrained. The views now come from the bank's tree or final database and leave the test
  enables free.

Balanced against views from the routed bank (insertion 194 ps at SS), the top's registers and the banks' met at
395 ps at SS after two delay buffers, and the tree stage ended with setup +13.8 ps and hold +10.0 ps after 1,828
hold buffers.

Top global routing
------------------

The first global route of the top did not converge: after 26 of 100 overflow iterations, at about a minute each,
it was stopped. With three iterations and congestion allowed it ended with 22,984 overflows:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        317082   188668      59.50%        7 /  1 / 7258
   M3        462740   239777      51.82%        3 /  7 / 1959
   M4        362260   213341      58.89%       12 /  1 / 8917
   M5        374355   121801      32.54%        3 /  3 / 572
   M6        298520   166706      55.84%        9 /  0 / 4235
   M7        300632    23238       7.73%        1 /  2 / 43

The congestion report puts 9,029 of them over the banks, 9,171 in cells of zero capacity, such as the trunk's
repeater net at (122.0, 65.0 um) and bank command nets at (149.3, 69.5 um), and the other 13,950 in the strip.
The banks' abstract blocked M1 to M6, so every east-west wire of the top had to stay in the 49 um strip, while the
bank itself had routed only 605 um of signal on M6. The bank now routes on M1 to M5, and its abstract leaves M6
open between its straps. Detailed routing of the top was not started on the congested result.

With the bank routed on M1 to M5 and M6 open over the banks (views from the bank's clock-tree stage, insertion
246 ps at SS), the top was placed and its tree built again (setup +33.7 ps, hold +10.0 ps after 1,923 hold
buffers; top and banks met at 458 ps at SS). Global routing with three iterations then left 9,618 overflows:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        317091   180774      57.01%        5 /  0 / 1421
   M3        462740   234577      50.69%        1 /  2 / 17
   M4        362260   204828      56.54%       10 /  1 / 3558
   M5        374355   118057      31.54%        2 /  2 / 70
   M6        560867   184804      32.95%        9 /  0 / 4511
   M7        970610    43177       4.45%        2 /  1 / 41

.. list-table::
   :header-rows: 1

   * - Top global route
     - M6 blocked over the banks
     - M6 open over the banks
   * - Total overflow
     - 22,984
     - 9,618
   * - over the banks
     - 9,029
     - 3,034 (1,942 of them at x 140 to 160 um, y 70 to 80 um)
   * - in the strip
     - 13,950
     - 6,519
   * - in cells of zero capacity
     - 9,171
     - 365

Nearly all of what is left is horizontal, and it gathers where the wires from the ten macros and lanes in the
west half of the strip meet the 64 groups' window state in its middle (see the placement picture). The top's own
logic is 39,788 cells against the 18,000 planned, most of it the header path with its window state, and the
strip that was sized for it is 49 um tall. Timing at this global route, before repair, read setup -187 ps and
hold -45 ps on the detoured wires. The stage was stopped there, and detailed routing of the top was not started.

A global route with every layer's adjustment at 0.1 instead of 0.2 to 0.3, on the same tree, left 3,035 overflows
after three iterations (M2 250, M4 1,098, M6 1,681). More room on the horizontal layers helps, but does not close
the strip on its own.

What was not run
----------------

- The top was not detail-routed, so it has no GDS and no ``signoff run`` beyond lock, design and size, and flat
  timing, the flat insertion delay and skew, the top's IR drop and the top's own checks were not run.
- The bank's views that the top's last placement and tree read came from the bank's clock-tree stage (insertion
  246 ps at SS), not from its final database (180 ps); the top must be balanced again on the final views.
- RTL freeze is not declared: the top's congestion may call for an RTL change.
