Second full pass: the bank at 40% top utilization, the top routed
=================================================================

Both levels were built again from an empty build folder on the floorplan of Strip utilization and the register
files' grid (flow of commit e57ed88): the bank with 8 threads, the top with 8 threads up to global routing and 12
for its detailed routing.

Bank
----

The bank placed, built its tree and routed globally with no overflow (M2 48.6%, M3 53.1%, M4 19.7%, M5 16.7%).
Detailed routing needed eight passes and three guide and stubborn-tile passes to clear its last four
``eolKeepOut`` markers, and took 4,215 s on 8 threads:

::

   Number of violations = 12747, 2747, 2217, ..., 6, 4, 4, 0
   Viol/Layer          M2     M4
   eolKeepOut           3      1

The whole ``signoff run`` then failed on one check:

::

   FAIL  electrical   17 of 25 items passed
         fail slew/func/SS: 16 pins over; worst _32579_/A1 0.3264 ns (at most 0.32), _32722_/A1 0.3262 ns (at most 0.32)
         fail slew/func/FF: 3 pins over; worst _32579_/A1 0.3203 ns (at most 0.32), _32722_/A1 0.3201 ns (at most 0.32)
   PASS  ir           drop/VDD: 0.30057 % (at most 0.6), 2.1 mV at u_pipe2.u_regfile.u_macro (77.998, 89.328)

All 16 pins are loads of ``net1813``, which a BUFx5 drives to 60 AO21 and AO221 inputs. With the sign-off
parasitics the slew is 147 ps at the buffer's output and 326 ps at the far loads, so the routed wire, not the
driver, makes the slew. The flow's electrical repair at global routing saw the net under the limit, and a
margin of 10% on that repair changed nothing (the rebuilt database was identical). An ECO on the routed
database was tried: the driver resized, its two nets stripped and given guides of their own, and detailed
routing run again. The router did not keep the other nets' wires and started with 464,787 markers, so the run
was stopped. The miss stands in ``signoff/pending``. The fix needs the far loads split behind a buffer and an
incremental detailed route, or a wire-length limit in the flow's repair.

.. list-table::
   :header-rows: 1

   * - Figure (bank, sign-off)
     - First full pass, M1 to M5
     - Second full pass
   * - Die, core
     - 80.352 x 111.78 um, 79.272 x 110.7 um
     - 83.808 x 107.46 um, 82.728 x 106.38 um
   * - Utilization (cells, taps and macros over the core)
     - 56.8%
     - 56.7%
   * - Setup slack, func, capture and bist at SS
     - +34.4 ps
     - +59.2 ps
   * - Setup slack, shift at SS
     - +1.45 ns
     - +1.45 ns
   * - Hold slack at FF (every mode)
     - +6.9 ps
     - +6.1 ps
   * - Clock latency at SS, skew, slew at TT
     - 237 ps, 42 ps, 32.7 ps
     - 237 ps, 62 ps, 31.6 ps
   * - IR drop
     - 0.76% (limit 0.6%)
     - 0.30%
   * - Slew over 320 ps
     - none
     - 16 pins at SS, worst 326.4 ps
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0 (13,228 markers in 12 rules that stock blocks break too)
   * - Power at TT, workload
     - 32.8 mW
     - 32.8 mW, of which 26.8 mW in the register files (estimate, typical-only model)
   * - Mutants, partition's draw
     - 25 of 30, 16 of 20
     - 28 of 30, 18 of 20 (with the bank bench)

The own checks (``make checks LEVEL=window_bank``) passed: utilization 56.67%, channels 2.30 um, SLVT 0%, hold
buffers 5.54% of cell area (2,079), four chains of 937 to 938 flops. The scan shift simulation on the final
netlist passed 4 of 4 chains, and the four-state simulation kept all 7 control outputs known for 400 cycles.
Figures that cross a register file rest on its typical-only view and are estimates.

Top
---

The top was floorplanned and placed on the bank's final views. Its tree met the banks at 388 ps against 391 ps
at SS after two delay buffers, and the stage ended with setup +14.0 ps and hold +10.0 ps after 1,720 hold
buffers. Global routing did not converge in its first 30 iterations. The router then dropped the non-default
rule of the clock root net and converged in its second round:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   Total          3929981       1000312           25.45%             0 /  0 /  0

Before repair the global route read setup -185 ps and hold -69 ps. Repair inserted 75 buffers and resized 53
cells for slew, fixed setup but for the enable of the window state's clock gates (-35.4 ps left at
``u_header_path.u_window_state.g_group[5].u_clock_gate.u_icg/ENA``), and held hold at +3.7 ps after 24 more
hold buffers. The stage took 2,322 s.

A first run of this stage was lost at its last command (``invalid command name "heck_placement"``), because its
script was edited on disk while it ran. It was run again unchanged.

The top's own checks on its global-route database passed but for utilization: channels 2.17 to 10.81 um, SLVT
0%, hold buffers 4.10% of cell area (2,330), and 16 chains of 1,313 to 1,315 flops (0.15% below the longest).
Utilization reads 42.79% of the core outside the banks and fails against the starting 52%, as listed.

Detailed routing of the top, on 12 threads, converged slowly:

::

   Number of violations = 35797, 15891, 14595, 3826, 2116, 1500, 1095, 821, 526
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1234     96    709     17    728     19    115      4     88      2      2
   eolKeepOut           0   3780      0   1270      0   1938      0    408      0    129      0      9

(the second pass's table). The first three passes took about 20 minutes each and the later ones 7 to 10. After
nine passes and 2 h 15 min the run still lost about a third of its markers a pass (526 left, about 400 in the
tenth), and it was stopped there, short of convergence, because the session had reached its time. The last
table had most of them on M2 to M4 (shorts 61, 25 and 18, ``eolKeepOut`` 87, 51 and 60), and M6 and M7, which
global routing had given 10% more tracks, held 33 and 6. Where the markers lie was not recorded, since the
router writes its marker file only at its end.

What was not run
----------------

- The top has no routed database this pass, so it has no GDS, no ``signoff run`` beyond what CI runs early, and
  flat timing, the flat insertion delay and skew, the top's IR drop and the top's scan shift and four-state
  simulations on a final netlist were not run.
- The bank's slew miss was not repaired, and its run record waits for a run without misses.
