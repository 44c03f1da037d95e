Placement with scan flops and chains
====================================

The second placement of both levels, with every flop swapped for its scan twin at floorplan
(``flow/scan_swap.tcl``) and the chains stitched in placement order after global placement
(``flow/scan_stitch.tcl``). The test enables were left free at placement, so ``scan_en`` and ``test_mode`` were
buffered. Timing is the placement stage's own report, as in the trial placement: func constraints, SS for setup,
FF for hold, ideal clocks, estimated wires. Figures that cross a register file rest on its typical-only view and
are estimates.

Scan
----

.. list-table::
   :header-rows: 1

   * - Figure
     - window_bank
     - window_engine
   * - Flops swapped
     - 3,749 (SDFHx1)
     - 6,017 SDFHx1 and 2 SDFLx1
   * - Flops left out
     - none
     - 4, the two reset synchronizers, whose flops have an asynchronous clear
   * - Chains and lengths
     - 4 chains of 937 to 938
     - 16 segments of 376 to 377, each followed by a lockup latch and one bank chain
   * - Spread against the longest
     - 0.11%
     - 0.27%
   * - Shift simulation (``make scan-sim``)
     - 4 of 4 chains pass (937 to 938 cycles)
     - 16 of 16 flat chains pass through both placed netlists (1,312 to 1,315 cycles)

The tck flops of the TAP sit in one run of segment 13 between a clk-to-tck and a tck-to-clk lockup latch. No
chain ends on the first stage of a synchronizer (42 such flops were found by structure and checked).

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - window_bank before
     - window_bank with scan
     - window_engine before
     - window_engine with scan
   * - Setup WNS / TNS at SS
     - +0.217 / 0 ns
     - +0.167 / 0 ns
     - +0.157 / 0 ns
     - +0.027 / 0 ns
   * - Hold WNS / TNS at FF
     - -0.016 / -3.03 ns
     - -0.010 / -1.80 ns
     - -0.003 / -0.11 ns
     - -0.009 / -0.04 ns
   * - Cell area
     - 3,146 um2
     - 3,467 um2
     - 4,941 um2
     - 5,468 um2
   * - Utilization
     - 0.487
     - 0.523
     - 0.490
     - 0.524

Both levels meet 1.176 ns at placement with scan flops, clock gates, 5% derates, 10% on the register files and
35 ps of uncertainty, so the target of the trial netlist (within about 60 ps of the period) is met with margin.
Utilization after the swap lands on the 53% and 52% from which the outlines were derived.

What was not done
-----------------

- Hold is not repaired at placement. The shift-mode hold from one flop into the next scan input had about
  +15 ps at FF with ideal clocks in a trial, which the clock tree's skew can take away.
- The scan inputs all sit together on the south edge, so the first four top segments have entry wires of about
  160 um.
- The shift simulation runs on the placed netlists with the kit's zero-delay models. It has not been run after a
  clock tree.
