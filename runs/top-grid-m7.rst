Static IR drop at the top: M7 straps every 2.7 um
=================================================

The routed top in the band passed every sign-off check except static IR drop: VSS 1.875% at the centre of
``u_bank0`` against the top's 1.8% share, VDD 1.666% (The top in a band between two rows of banks). The
figures are estimates, since the register files' Liberty is typical-only.

Where the drop accrues
----------------------

The trials below are OpenROAD's static grid analysis (``analyze_power_grid``) on scratch copies of the routed
top (commit bf30830's code), with the instance powers, layer resistances and bump feed points that the sign-off
run used. They are trials, not sign-off figures.

The analysis puts a hard block's whole current on the nodes of its supply pins along the block's vertical centre
line: the 33.9 mA of ``u_bank0`` enter at 40 nodes on its M6 VSS pins at x = 38.88 um, about 1 mA each way
along the M6 pin to the next M7 strap. That is why the bank's centre was the worst point, and why the M6 hop
from the centre line to an M7 strap, and its V6 via, weigh as much as they do.

With one layer's resistance set near zero at a time (VSS):

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Worst VSS drop
     - At ``u_bank0``
   * - none (the sign-off run's figures reproduced)
     - 1.875%
     - 1.875%
   * - M6 (the banks' pins and the band's straps)
     - 1.059%
     - 0.432%
   * - M7
     - 1.122%
     - 0.817%
   * - M8
     - 0.939%
     - 0.606%
   * - M9
     - 1.040%
     - 0.745%
   * - V6, V7 and V8
     - 1.564%
     - 1.542%
   * - M1 to M5 and their vias
     - 1.671%
     - 1.671%
   * - M7 at half its resistance
     - 1.787%
     - 1.787%

The drop is spread over M6 to M9 with no single layer owning it. M8 and M9 already carry straps 2 um wide at
6 um, the kit's widest at the deck's spacing for long wires. M7 is the layer left: its straps were 0.544 um
every 5.4 um, and the top's own signals use 7% of M7 (global route of the band's build).

The kit's width table for M7 stops at 0.544 um. The earlier trial with M7 straps 1.6 um wide (Static IR drop in
The top in a band between two rows of banks) therefore drew no legal grid; denser straps are the legal way to
more M7.

Denser M7 straps
----------------

The routed database's grid was removed and drawn again by the flow's grid script at three M7 pitches, each
strap 0.544 um with the same M5, M6, M8 and M9 straps and the same bump map:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - VSS
     - VDD
   * - 5.4 um (as built)
     - 1.875% at ``u_bank0``
     - 1.666% at a clock buffer in the band (50.49, 121.23)
   * - 2.7 um
     - 1.651% in the band at (51.41, 202.50); ``u_bank0`` 1.587%
     - 1.522% in the band at (51.35, 138.51); ``u_bank0`` 1.181%
   * - 1.8 um
     - 1.565% in the band; ``u_bank0`` 1.360%
     - 1.463% in the band; ``u_bank0`` 1.099%

At 5.4 um the redrawn grid gives the sign-off run's figures to the last digit, so the method holds. The flow
takes 2.7 um (commit c8f8ee0): both nets come under 1.8% with 0.15 points to spare, the worst point moves into
the band's north-west corner near the pointer files, and about 45% of M7's tracks stay free for the top's
signals. 1.8 um would leave a third. The grid script trims the strap that crosses ``clk`` under the
south-west bump site, as it did at 5.4 um.

The change alters the top's grid, so the top is built again from its grid stage. The release build from an
empty build folder does that (Release 1.0), and its sign-off run gives the figure that counts.
