Strip utilization and the register files' grid
==============================================

The first full pass left the top unroutable at 52% utilization in its strip (9,618 overflows with three
iterations, see First full pass) and the bank 0.16% over its IR share under a register file. Both are
floorplan faults, so both levels were planned again before the next pass. The runs below used the flow of
commit e57ed88 with 8 threads for the bank and 5 (placement) and 4 (global routing) for the top.

Cause
-----

The congestion report of the first pass put nearly every overflow in the strip's west half and over the
register files, all of it horizontal. The ten register files stand 33.6 um tall on the strip's south edge, and
their obstructions leave only M6 for east-west wires over them. At 52% the strip was 49.14 um tall, so 14 um of
rows above the register files carried all traffic between the lanes, the eight pointer macros and the window
state. The top's own logic is about twice the planned cell count (39,788 against 18,000), and its outline had
absorbed that growth only in the strip's height.

Fix
---

The top's target utilization drops from 52% to 40%. The outline script derives the die again, so the strip
becomes 60.48 um tall with 25 um of rows above the register files, and the bank becomes wider and shorter at the
same area. The top's placement density target follows at 0.50. In the top's global route M6 and M7 keep 10% of
their tracks in reserve instead of 20%, since they hold few pins, and the router gets 30 overflow iterations.

.. list-table::
   :header-rows: 1

   * - Outline
     - 52% at the top
     - 40% at the top
   * - Die
     - 321.408 x 160.92 um
     - 335.232 x 167.94 um
   * - Bank
     - 80.352 x 111.78 um
     - 83.808 x 107.46 um
   * - Strip, rows above the register files
     - 49.14 um, 14 um
     - 60.48 um, 25 um

A global route of the top placed at 40% (bank views written from the bank's placement, no clock tree, no
repair) then gave:

.. list-table::
   :header-rows: 1

   * - Top global route
     - 3 iterations, M6 and M7 at 0.2
     - 20 iterations, M6 and M7 at 0.1
   * - Total overflow
     - 786 (M2 147, M4 404, M6 232)
     - 0
   * - Where
     - x 120 to 140 um, over and above pointer macros 5 and 6
     -
   * - Setup WNS before repair
     - +19.1 ps
     - +0.2 ps

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              432238        196341           45.42%             0 /  0 /  0
   M4              482672        194515           40.30%             0 /  0 /  0
   M6              700565        181097           25.85%             0 /  0 /  0
   M7             1208606         42952            3.55%             0 /  0 /  0
   Total          3929866        952689           24.24%             0 /  0 /  0

The 40% is below the starting utilization of 52%. The own utilization checks of the top measure against 52% and
fail on it, and ``signoff/pending`` lists the item.

Register-file grid
------------------

The bank's IR drop peaked under the west register file, whose M4 supply pins run across the macro every
0.768 um and met the core's 5.4 um M5 straps at one or two vias each. Each register file now has a grid of its
own with M5 straps every 2.16 um (four of each net over a macro), joined to the core's M6 straps. The bank's
static IR drop fell from 0.76% to 0.30% of VDD (Second full pass).
