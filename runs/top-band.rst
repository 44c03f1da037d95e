The top in a band between two rows of banks
===========================================

Five arrangements of the register files in the 50.22 um strip under one row of banks kept overflow at 52%
(Top floorplan at 52%). Every overflow was on M2, M4 and M6, the strip's horizontal layers. The window state
alone is about 18,700 of the top's cells (its 3,072 base and counter registers, the read multiplexers of seven
16-bit ports over 64 groups and the write buses), and in the strip it spread 120 um east to west over the
strip's full height. Its read trees and write buses then ran east to west, and at x = 230 um 2,090 nets crossed
a 50 um cut. The cause is the strip's shape, not the arrangement of the register files.

Fix
---

The die stays a 2:1 rectangle of the same area and stands upright: 155.52 x 311.04 um. The banks stand in two
rows of two at their signed-off outline, the south row mirrored (MX) so that all four pin edges face the band
between the rows. The band is 155.52 x 100.44 um, twice as tall as the strip, and holds the same 8,055 um2
(51.6%). The pointer files stand as two rows of two facing pairs at the band's west end, on its south and north
edges, with the mask pair beside them on the south edge. South-edge pins move to M7, which the banks leave open,
and the bank trunk becomes an H from the band's middle (commit c0124c8). The Specification's section
Arrangement gives the floorplan.

Both were judged at global routing on the same netlist (commit 497d68d's RTL, the bank's final views, 8
threads), first on the placed database with no extra iterations, then through the flow's global-route stage.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow at placement (M2 / M4 / M6)
     - Wire length at placement
     - Global route stage
   * - Strip, pairs under the banks (B)
     - 38,339 (2,404 / 17,492 / 18,232)
     - 611,020 um
     - overflow after 5 rounds of 30 iterations
   * - Band
     - 9,246 (219 / 938 / 7,700)
     - 564,663 um
     - 0 after 5 extra iterations (56 s)

.. code-block:: text

   band, global route stage, final congestion report:
   M2              307085        166599           54.25%             0 /  0 /  0
   M4              351340        131106           37.32%             0 /  0 /  0
   M6              573435        120010           20.93%             0 /  0 /  0
   Total          2955424        859044           29.07%             0 /  0 /  0

In the band the horizontal layers carry 37% (M4) and 21% (M6) of their tracks against 56% and 39% in the
strip. The placement's demand map still shows the window state as the densest region, in the band's middle
and east, with its peak on M2 and M3 pin access rather than on the long layers.

The strip's own global route converged further once the clock tree's non-default rules were taken off before
routing rather than one net per round: from 40,564 overflows to 2,299 after 15 iterations and 362 after 45,
with 38% of the tracks used against the band's 30%. It might have reached zero after more, at the price of
that detour wiring. The band needs none of it.

Review and the built band
-------------------------

A review of the change (Design review, fourth round) found that ``clk`` at the die's corner lay 40 um from the
south-west bump site under the M8 and M9 straps, so the package clock bump could not reach it, that the trunk's
south branch buffer fell inside the first mask file, and that the top's power sources still named the old die.
``clk`` is now an M7 pin under the bump site with a 14 um opening in M8 and M9, the mask pair starts at
80.64 um, and the sources are written again (commit d85b8e1). The floorplan check's new items fail on the strip's
placed database (aspect 0.500, banks in one row in R0, ``clk`` 29.45 um from the site) and pass on the band.

The top was then built by ``make top`` from that commit, with the bank's signed-off final views, and its ECO
stage run again after the fixes below (commits 0c9f137 and 997fd61):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Placement
     - 472 s
     - 40,633 cells, 3,314 taps, 5,547 um2 of cells and 2,715 um2 of register files, 52.9% of the band
   * - Clock tree
     - 215 s
     - 129 clock-gate clones; the top's registers 432.2 ps and the banks' 444.6 ps from the pin at SS; setup
       +6.3 ps, hold +10.0 ps (estimate)
   * - Global route
     - 183 s
     - 0 overflows after 5 extra iterations, 598,233 um of wire; setup +12.1 ps, hold +10.0 ps after repair
   * - Detailed route
     - 5,206 s (12 threads)
     - markers 23,951, 7,481, 6,566, 461, 100, 30, 21, 21, 0 over nine passes
   * - ECO
     - 980 s
     - routed: setup +18.0 ps, hold -1.4 ps, 15 slew misses; after: +18.0 ps, +2.7 ps, 0 (flow extraction)

The routed database's first sign-off run (``signoff run signoff/window_engine.toml -j 12``, 1,278 s) left
three real misses: slew on three nets at SS (up to 481.7 ps against 320 ps, the BIST mode register's net among
them), hold -1.2 ps at FF at one scan input, and the static IR drop. The ECO stage's resizer had timed its own
repairs by wire-load model with the extracted parasitics loaded (EST-0027) and saw one of the slew misses, and
its hold repair stopped short of that endpoint (RSZ-0064). The stage now sizes up the driver of every pin over
its slew limit against the extracted wires and gives each hold leftover a hold cell of its own, which took
the misses to 0 and +2.7 ps. The stage also routes again the nets of any marker that the detailed route
leaves, which this route did not need.

Static IR drop
--------------

The first run gave 1.60% on VDD and 2.28% on VSS against the top's 1.8%, both in the south-west quarter: the
eight pointer files at the band's west end draw about 38 mW, and ``u_bank0`` stands in the corner whose bump
site carries the clock. VSS peaked at the bank's centre (38.88, 52.95 um). Each line below is
``signoff run --only ir`` on the same routed database with another assignment of the bump sites' nets, or with
the M7 straps widened in a scratch copy of the database:

.. list-table::
   :header-rows: 1

   * - Bump map
     - VDD
     - VSS
   * - checkerboard
     - 1.598%
     - 2.279% at ``u_bank0``
   * - site east of the clock VSS, the one north of it VDD
     - 1.553%
     - 2.127% at ``u_bank0``
   * - the same, M7 straps 1.6 um wide (scratch copy)
     - 1.429%
     - 1.924% at ``u_bank0``
   * - site north of the clock VSS, the next one north VDD
     - 2.155% at ``u_bank0``
     - 2.159%
   * - both of the above
     - 2.290% at ``u_bank0``
     - 2.239%
   * - site north of the clock VSS, the one east of that VDD
     - 2.259% at ``u_bank0``
     - 1.775%
   * - site east of the clock VSS (committed)
     - 1.666%
     - 1.875% at ``u_bank0``

Three power sites stand near ``u_bank0``, and whichever net gets two of them, the other misses at the bank's
centre. The committed map gives VSS the site east of the clock, nine VSS bumps and eight VDD. The drop stays
open at 1.875% (estimate, typical-only register files). Wider M7 straps took 0.2 points off in the scratch
copy with another map, but 1.6 um lies beyond the kit's width table for M7 (0.544 um at most), so that line
is not a legal grid. Denser M7 straps followed (Static IR drop at the top: M7 straps every 2.7 um).

Sign-off
--------

``signoff run signoff/window_engine.toml -j 10 --record`` on the rebuilt final database (commit 427d836's
sources and pending list) took about 26 minutes and passed 28 checks: lock, size, placement, structure, design,
grid, equiv, crossings, bench, mutants, coverage, parasitics, electrical, slack, corners, lvs, macros, power,
constrained, exceptions, clocks, sdc, routing, gatesim, rtl, drc, levels and goals. ``ir`` stayed open and
``record`` failed only on its own pending row, which the run's record then made obsolete.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 428 s
   PASS  drc          3 of 3 items passed, 1483 s
   OPEN  ir           1 of 2 items passed, 851 s
           fail drop/VSS: 1.8754 % (at most 1.8), 13.1 mV at u_bank0 (38.88, 52.947)
   figures: ... cell_area_um2=5904 wire_length_um=5.1042e+05 power_mw=152.46 period_ns=1.176
            setup_slack_ns=0.017975 hold_slack_ns=0.002704 timed_endpoints=57195 ...

Run again at commit fa09a7f with the record row removed (``-j 14``, 26 minutes), it ended:

.. code-block:: text

   SIGNOFF OPEN window_engine (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Not done in this record: the M7 straps' rebuild, and ``make signoff`` from an empty build folder. Both followed
(Static IR drop at the top: M7 straps every 2.7 um; Release 1.0).
