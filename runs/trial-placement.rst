Trial placement of both levels
==============================

The first full-size synthesis and placement of ``window_bank`` (BANK_DEPTH 21) and then of ``window_engine``
with the placed bank's abstract, from ``make bank top`` at 4 threads. Timing is the placement stage's own
report: func constraints, SS corner for setup and FF for hold, ideal clocks, wires estimated from placement,
5% derates and 35 ps of setup uncertainty. The register files have a typical view only, so every figure that
crosses a macro is an estimate.

Outline
-------

The outline is derived by ``flow/outline.tcl`` from both levels' synthesized area, with every flop counted at
the size of its scan twin:

- bank: 3,211 um2 of cells, 273 um2 of scan growth and 1,124 um2 of macros need 8,694 um2 at 53%
- top: 4,879 um2 of cells, 439 um2 of scan growth and 2,715 um2 of macros need 15,449 um2 at 52%
- the upright macros alone need a strip of 35.2 um, the top's area over the die width needs 48.6 um, so the strip
  is 49.14 um (two rows rounded up)
- the banks come out at 80.352 x 111.78 um and the die at 321.408 x 160.92 um (1.997 to 1)

The plan's 32 um strip assumed pointer macros turned by 90 degrees, which this FinFET kit does not allow, and a
top of 18,000 cells. The top synthesized to 39,788 cells, so its area, not the macros, sets the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - window_bank
     - window_engine
   * - Synthesized cells
     - 27,098
     - 39,788
   * - Placed cells (without taps)
     - 25,517
     - 39,163
   * - Setup WNS / TNS at SS
     - +0.217 / 0 ns
     - +0.157 / 0 ns
   * - Hold WNS / TNS at FF (before hold repair)
     - -0.016 / -3.03 ns
     - -0.003 / -0.11 ns
   * - Utilization (cells, taps and macros over the core)
     - 0.487
     - 0.490
   * - Place stage time
     - 107 s
     - 238 s

The bank's worst setup paths are its outputs, which keep 412 ps inside the bank against a 764 ps budget outside
(``bist_fail_map[2]``, +217 ps). The top's worst are the ``rst_n`` bounds to the ready outputs.

What failed or was left out
---------------------------

- The scan flops were not yet swapped in, so the slack above lacks the scan multiplexer (about 18 ps a path on
  this kit).
- The func constraints hold ``scan_en`` at 0 by case analysis, so the placement left the ``scan_en`` net
  unbuffered: the electrical report shows a slew of up to 4.46 ns at the top's clock gate test pins. The flow now
  leaves the test enables free at placement (``test_enables`` in the level settings), and sign-off still holds
  them by case analysis in each mode.
- No hold repair, clock tree, routing or SLVT swap was run. These belong to the first full pass.
