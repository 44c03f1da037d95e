Top floorplan at 52%
====================

The die goal of 48,500 um2 and the 2:1 outline leave the strip 50.22 um tall under banks of 77.76 x 105.3 um,
so the top must hold its 39,800 cells and ten register files at 52% of the strip (The bank at its new outline).
We tried five arrangements of the strip's register files, each placed, given its tree and globally routed with
the calibrated wire values and the cloned group clock gates, on 4 threads beside each other, with the bank's
views from its clock tree stage. The flow was that of commit 9fe7e23 (E: working tree of commit 06f889e with
the placement options of commit c010539).

- A: five facing pairs along the strip's south edge from x = 10.8 um, pointer files 0 to 3, the two mask
  copies, pointer files 4 to 7 (the arrangement of the routed top at 40%).
- B: the same pairs under the banks, so that the rows below them run the strip's whole width and the pairs'
  channels open toward the bank pins.
- C: the eight pointer files as four pairs from x = 10.8 um and the mask pair apart at x = 147 um, beside the
  bank link that forwards the masks.
- D: the five pairs spread 60 um apart along the south edge, the mask pair in the middle, which the static IR
  analysis favours (Static IR drop at the top).
- E: A with routability-driven global placement and one free site beside every cell (and the committed
  M7 straps every 5.4 um).

Results
-------

Overflow is the global router's total over M2 to M7 before its extra iterations, measured again on each
clock-tree database with the stage's layer adjustments (``global_route -congestion_iterations 0``). The old
top at 40% (The top routed at depth 16) is listed for scale: it started at 33,655 and ended at 0 within one
round of 30 extra iterations.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow at start (M2 / M4 / M6)
     - Global route
     - Setup, hold after the tree (estimate)
   * - Old top at 40%
     - 33,655 (1,388 / 7,028 / 25,227)
     - 0 after one round
     - +3.7 ps, +10.0 ps
   * - A
     - 50,235 (6,881 / 25,605 / 17,733)
     - overflow after 3 rounds, stopped after 2 h
     - +10.1 ps, +10.0 ps
   * - B
     - 39,890 (3,222 / 18,376 / 18,219)
     - overflow after 5 rounds (3 h 15 min), stopped at the landing
     - +10.4 ps, +10.0 ps
   * - C
     - 42,005 (4,236 / 18,503 / 19,199)
     - overflow after 3 rounds, stopped after 2 h
     - +11.7 ps, +10.0 ps
   * - D
     - 98,491 (30,016 / 45,195 / 23,214)
     - overflow after 2 rounds, stopped
     - -16.3 ps, +10.0 ps
   * - E
     - 47,768 (8,138 / 21,605 / 17,882)
     - overflow after 3 rounds, stopped at the landing
     - +6.9 ps, +10.0 ps

A round is 30 extra iterations; after each the router takes the non-default rule off one more clock net
(GRT-0273) and starts again. Every overflow is on the horizontal layers. M3, M5 and M7 stay under 46%, 23%
and 2% used, so the east-west wiring of the 50 um strip is the limit: the header broadcast, the bank
returns, the pointer files' read words and the window state's read multiplexers all run along it. Spreading
the pairs (D) made every pointer read cross the strip and raised the demand by 16%. Standing the pairs under
the banks (B) gave the least overflow, since the rows below them reach from end to end.

The demand map of B's first global route (``scripts/congestion_map.py`` on the guides of a route with no extra
iterations, ``doc/images/window_engine_demand.png``) shows where it lies: one large region between x = 190 and
255 um over the strip's full height, where the placer put the combinational logic of the header path, and
smaller spots in the channels of the register-file pairs. It holds 1,498 of the window state's registers and,
among the other 9,346 cells of the region, 908 AO221, 902 AO21, 576 AO32 and 377 AO22 gates, the shape of the read
multiplexers that select the 16-bit bases and counters of 64 groups for both lanes and the advance unit. The
combinational cells carry no module name in the flat netlist, so the attribution rests on their kind and place. Lower layer adjustments on B (M2 0.15 to M7 0.05) cut the starting overflow
only from 39,890 to 35,817, since the region's demand exceeds its tracks by up to 16 wires on a gcell edge.

.. code-block:: text

   B, no extra iterations:
   M2              313074        178537           57.03%             6 /  0 / 3222
   M4              359524        200925           55.89%            10 /  1 / 18376
   M6              576906        227423           39.42%            18 /  0 / 18219
   Total          3105448        917314           29.54%            36 / 11 / 39890

A full build with D and E together and the later RTL (commit c010539) was stopped at its tree stage, where
setup was -49.5 ps with 1,459 failing endpoints in the window state's drop counters and hold repair faced
1,894 endpoints at -73.9 ps. Its spread pairs were the cause, as D alone shows, so B is the committed
arrangement (commit 591eda0).

The tree stage of every run cloned 133 to 136 group clock gates and balanced the top's registers to the
banks' mean within 9 ps at the estimate, at about 546 ps from the clock pin at SS (bank views of the
clock-tree stage). The worst setup endpoint after the tree is still a group clock gate's enable, met by
10.4 ps in B.

B with E's placement options and the RTL of commit 497d68d (commit 591eda0, the bank's final views, 8
threads) placed with a timing-driven worst slack of -0.73 ns, against -1.2 to -2.3 ns for the others, met
timing after its tree (+10.0 ps setup, +10.0 ps hold at the estimate, 131 clones, the top's registers 516.1 ps
from the pin against the banks' 515.5 ps at SS) and started global routing at 40,571 overflows, as B did. Its first round of 30 iterations ended with overflow and a
second began. Taking the clock tree's non-default rules off all 398 clock nets that carry one left 40,564
overflows at the start, so the group clock gates' nets are not the cause either.

Not done
--------

- No arrangement reached zero overflow, so none went on to detailed routing, and the top has no routed
  database at 52%. The top-utilization and die-area items stay open with B's figure.
- Lower layer adjustments were measured only at the start of B's global route, not through its iterations.
- A change to the window state's read structure, which sets the demand, is an RTL change and was not made.
- The strip was given up for an upright die with the top in a band between two rows of banks, which routed (The
  top in a band between two rows of banks). With the clock tree's non-default rules taken off before routing,
  B's global route later fell from 40,564 overflows to 362 after 45 iterations.
