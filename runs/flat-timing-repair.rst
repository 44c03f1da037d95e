Flat timing repaired
====================

``make flat-timing`` times both levels' final netlists flat, with sign-off's parasitics, in every mode at the
slow and fast corners. On the top routed at depth 16 (The top routed at depth 16) it had two faults. In shift mode
it reached only 4,311 of the 19,415 clock pins, and its setup at slow (+15.7 ps) disagreed with sign-off's
whole-top run (-56.6 ps) on the same routed design. Both faults were in the script. Sign-off's figure is the right
one. The runs below read the same netlists and parasitics as that record, with the flow of commit 1532093.

Clock gates in shift mode
-------------------------

Every ICG cell of the kit keeps its rising CLK to GCLK arc in a timing group without a condition, and its falling
arcs in groups conditioned on ENA and SE. In shift mode ``scan_en`` holds SE at 1, so the condition
``(ENA) + (!ENA * SE)`` is true. The timer then treats the unconditioned group as a default arc and disables it,
and no rising edge passes the gate:

::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 22.68:25.43
     v -> v 22.38:24.63
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 22.16:24.37

With SE at 1 the gate is transparent in the silicon. The script now reads the kit's sequential libraries from a
copy, written into its report folder, in which the GCLK pins of the ICG cells carry no conditions. Every CLK to
GCLK arc then stays active in every mode, which is what the timer already did in func, capture and bist, where
SE is 0 and ENA is unknown. Those modes give the same figures with the copy as without it. Each session now
counts the clock pins that a rising edge of ``clk`` reaches against every register and register file clock pin,
less those that only ``tck`` reaches, and fails on any pin missing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock pins reached before, slow and fast
     - After, slow and fast
   * - func
     - 19,415 of 19,415
     - 19,415 of 19,415
   * - shift
     - 4,311 of 19,415
     - 19,415 of 19,415
   * - capture
     - 19,415 of 19,415
     - 19,415 of 19,415
   * - bist
     - 19,415 of 19,415
     - 19,415 of 19,415

A bad input in ``make checks-bad-inputs`` has a clock gate with SE held at 1 and a flop on a divided clock that
has no generated clock. The gate passes ``clk``, and the session fails on the other flop:

::

   FAIL  flat/func/slow/clock_pins                4 of 5 clock pins reached by a rising edge of clk, first missing divided/CLK

Parasitics
----------

The setup difference was traced on sign-off's worst path, from ``u_lane0.h4_oow`` to the enable of the clock gate
of group 7 in ``window_state``. Sign-off launches at a clock arrival of 569.6 ps and captures at the gate's CLK at
356.6 ps, with a 80.6 ps setup and 24.0 ps of reconvergence credit, for -56.6 ps. The flat session launched the
same path at 334.1 ps and passed it with +526.9 ps. The capacitances on its path were pin loads alone:

::

   sign-off                                 flat, before
   34.3480  wire7078/Y (BUFx12f)            2.3234  wire7078/Y (BUFx12f)
   17.4066  place6215/Y (BUFx3)             0.6083  place6215/Y (BUFx3)

The script read the top's SPEF and then each bank's with ``read_spef -corner``. In this version of the timer a
read with a corner replaces that corner's parasitics by the one file, so every read dropped the previous one and
only ``u_bank3`` kept its wires. The annotation count shows it:

::

   after the top's SPEF         Found 102728 unannotated drivers.
   after u_bank0's SPEF         Found 120745 unannotated drivers.

The session has one corner, so the files are now read without ``-corner`` and add to one set. 1,112 drivers stay
unannotated, and none of them drives a load (the tree builder's dummy loads and two unused header bits of each
lane). Each session now fails when a driven net has no wires, and a second bad input, whose parasitics leave out
the net from the launch flop to the bank, fails with ``1 driven nets without wires, first launch/QN``.

With every wire read, the flat session reports the same worst path as sign-off, with the same clock arrivals,
setup time and reconvergence credit, and -56.6 ps of slack (-2,293.5 ps in all, as sign-off). The clock gate
enables are therefore late, as sign-off says. The bank views play no part in this path, which lies in the top.

Results
-------

``make flat-timing`` on the same netlists, before and after both repairs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func, capture, bist at slow
     - +15.7, now -56.6
     - -77.9, now -20.4
     - 315.7, now 562.2
     - 230.6, now 321.9
   * - shift at slow
     - +334.6, now +75.9
     - -50.1, now -20.4
     - 312.4, now 562.2
     - 227.3, now 321.9
   * - func, capture, bist at fast
     - +364.7, now +301.4
     - -49.0, now -6.0
     - 186.7, now 366.9
     - 136.3, now 196.1
   * - shift at fast
     - +402.3, now +273.8
     - -33.1, now -6.0
     - 186.7, now 366.9
     - 136.3, now 196.1

Insertion now lies between 240.2 ps (the lockup latch ``scan_lockup_3``) and 562.2 ps at slow, within 595 ps by
32.8 ps, and skew misses 100 ps by 221.9 ps. The worst hold path runs from ``scan_in[12]`` to a group flop's scan
input, the path of sign-off's hold row, at -20.4 ps against sign-off's -2.4 ps. The port's input delay counts
from the mean clock arrival, which the flat session takes over both levels' registers and sign-off over the
top's registers and the bank views, and that difference has not been traced. The worst clock slew is 195.8 ps at
``clkbuf_0_clk/A`` at slow, where sign-off's clocks check finds 157.2 ps at typical. The setup of the shift row at
slow is a half-cycle path into the lockup latch ``scan_lockup_14``.

What was not run
----------------

- The flat session was not compared with sign-off's for any path but the worst setup path.
- The hold difference on ``scan_in[12]`` and the clock slew at the root of ``clkbuf_0_clk`` were not worked
  through.

On the routed band
------------------

``make flat-timing THREADS=4`` on the final netlists and sign-off's parasitics of the routed top in the band and
the signed-off bank passed in every mode at both corners:

.. code-block:: text

   PASS  flat/func/slow/setup                     worst 18.0 ps, total 0.0 ps
   PASS  flat/func/slow/hold                      worst 18.4 ps, total 0.0 ps
   PASS  flat/func/slow/insertion                 406.3 ps (limit: insertion delay 595 ps at most, through the hierarchy)
   PASS  flat/func/slow/skew                      75.1 ps (limit: skew 100 ps at most, through the hierarchy)
   PASS  flat/func/fast/hold                      worst 2.7 ps, total 0.0 ps
   PASS  flat/func/fast/insertion                 254.5 ps
   PASS  flat/func/fast/skew                      53.5 ps
   PASS  flat/shift/fast/clock_pins               19415 of 19415 clock pins reached by a rising edge of clk

Skew fell from 321.9 to 75.1 ps and insertion from 562.2 to 406.3 ps at slow against the last routed top in the
strip: the lockup latches sit on the top's tree, the group clock gates are cloned among their registers, and the
clock enters the band 76 um from its pin. Flat hold at fast equals sign-off's (+2.7 ps at a scan input of the
top).
