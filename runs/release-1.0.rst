Release 1.0
===========

Release 1.0 is commit c8f8ee0: the top's M7 straps every 2.7 um (Static IR drop at the top: M7 straps every
2.7 um) on the design of the routed top in the band. Its checkout was laid out in a folder of its own with an
empty ``build/`` and nothing uncommitted, and ``make signoff`` ran once there from the committed files. Then
``signoff run --release`` ran on each level's result, each with its own output folder.

``make signoff``
----------------

``scripts/signoff.sh`` at the flow's pinned thread counts (8 for each stage, 12 for the top's detailed routing),
``THREADS=8`` for the checks, ``-j 8`` for each sign-off run. The bank's sign-off, checks and simulations ran
beside the top's flow.

.. code-block:: text

   PASS  bank-flow  (3360 s)
   PASS  bank-signoff  (966 s)
   PASS  bank-checks  (13 s)
   PASS  bank-scan  (92 s)
   PASS  bank-xsim  (13 s)
   PASS  top-flow  (7881 s)
   PASS  top-signoff  (1855 s)
   FAIL  top-checks  (22 s)
   PASS  top-scan  (613 s)
   PASS  top-xsim  (76 s)
   PASS  top-bist  (478 s)
   PASS  flat-timing  (921 s)
   PASS  handoff  (1199 s)
   12 passed, 1 failed

The whole run took 4 h 33 min (wall clock) and at most 25.7 GB of memory. The bank's sign-off step ended ``SIGNOFF PASS window_bank: 29 passed`` and the top's
``SIGNOFF PASS window_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults``.

One step failed: ``top-checks``, the project's own layout checks of the top. Utilization, SLVT share, hold
buffers and the scan chains passed; ten channel items failed at 1.12 and 1.21 um, the gaps between each group of
register files in the band and the bank edge that it faces. The floorplan plans that gap (``band_edge_gap``,
1.08 um, inside the macro halo, so no row lies in it), but the check's list of planned widths predated the band.
Commit b5c51fa adds the band's edge gap to the top's plan; on the same release databases all 19 top channels
then pass (1.12, 1.21, 2.17, 10.76, 10.81 and 0.00 um), and the bank's bad input still fails. The check had not
run on the routed band before this build.

The script's tally at c8f8ee0 also expected 14 results where it runs 13 steps, so it would have ended with a
non-zero status even with every step passing; commit 1fde9e4 expects 13 and fails on a missing result.

The hand-off step wrote every view of both levels and read each back: 104 read-back items passed per level. Each
manifest names commit c8f8ee0 with a clean working tree; the top's ``final.odb`` has SHA-256 2ab46499...

Flat timing (``flat-timing`` step), every mode, both levels' final netlists with their extracted parasitics,
19,415 of 19,415 clock pins reached:

.. code-block:: text

   mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  insertion     skew     slew
   func     slow         32.6          0.0       16.5          0.0      411.9     80.0    102.9
   shift    slow        133.6          0.0       16.5          0.0      411.9     80.0    102.9
   func     fast        289.4          0.0        4.3          0.0      254.4     54.6     75.6
   shift    fast        272.2          0.0        4.3          0.0      254.4     54.6     75.6

``capture`` and ``bist`` equal ``func`` at both corners.

Top flow stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Placement
     - 550 s
     - 40,633 cells, 5,547 um2 of cells, 52.9% of the band: the same placement as the band's earlier build,
       since the grid changes only M7
   * - Clock tree
     - 228 s
     -
   * - Global route
     - 196 s
     - 0 overflows after 4 extra iterations, 601,132 um; M7 carries 9.0% of its remaining tracks; setup
       +11.7 ps, hold +10.0 ps after repair (estimate)
   * - Detailed route
     - 5,835 s (12 threads)
     - markers 24,100, 6,884, 6,069, 286, 33, 2, 2, 0 over eight passes
   * - ECO
     - 969 s
     - setup +32.6 ps, hold +4.3 ps, no slew or capacitance miss (flow extraction)

Top sign-off figures
~~~~~~~~~~~~~~~~~~~~

From the ``top-signoff`` step (``build/signoff/window_engine/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS
     - +32.6 ps in ``func``, ``capture`` and ``bist`` (``u_lane0.h4_group[2]`` to a group clock gate's enable);
       +133.6 ps in ``shift``
   * - Hold
     - +3.4 ps at FF, +5.1 ps at TT, +11.2 ps at SS, every mode
   * - Clock
     - latency 370.6 ps at SS, skew 73.3 ps, slew 38.2 ps at most (60 ps); port-register skew 20.6 ps
   * - Static IR drop (estimate)
     - VDD 1.536% (10.8 mV, a placement buffer at (50.36, 113.67) um), VSS 1.673% (11.7 mV, a clock buffer at
       (51.35, 202.50) um), against 1.8%
   * - Power at TT, sustained workload (estimate)
     - 152.5 mW, of which 142.3 mW in the register files (the banks at 23.75 mW each)
   * - Size
     - 40,185 cells synthesized, 43,604 placed, 5,897.7 um2 of cells, 512,271 um of wire, 596,803 vias
   * - DRC, LVS, routing
     - 0 violations (the deck on 103 of 512 windows, the tool's sampling), pass, 0 router markers


The bank's database is the one that earlier builds gave at the same commit's bank settings: its ``final.odb`` has
the same MD5 (4965b4ec...) as the signed-off bank of The bank at its new outline. The GDS files differ only in
their time stamps.

``signoff run --release``
-------------------------

.. code-block:: text

   signoff run signoff/window_bank.toml --release -j 3 --out build/signoff-release/window_bank
   ...
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=23577 die_area_um2=8188.1 cell_area_um2=3421.3 wire_length_um=1.5588e+05
            power_mw=23.746 setup_slack_ns=0.045172 hold_slack_ns=0.007832 ...
   SIGNOFF PASS window_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,273 s with three jobs beside the top's detailed routing.

.. code-block:: text

   signoff run signoff/window_engine.toml --release -j 6 --out build/signoff-release/window_engine
   ...
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  mutants      2 of 2 items passed, 2448 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=40185 die_area_um2=48373 cell_area_um2=5897.7 wire_length_um=5.1227e+05
            power_mw=152.51 period_ns=1.176 setup_slack_ns=0.032568 hold_slack_ns=0.003352 ...
   SIGNOFF PASS window_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 2,448 s with six jobs, beside the last steps of ``make signoff``. Its ``levels`` check read the bank's
sign-off of the ``bank-signoff`` step on the same GDS.

Both levels sign off. The one row left in ``signoff/pending`` is the project's own ``bank-entry15``: entry 15 of
each bank's header buffer never holds a header (The bank credit rule), which needs a bank RTL change and rebuild.
It names no sign-off check, so neither run counts it.

The record check compares each run's main figures with ``runs/signoff.csv``, which held the figures of the
earlier band build; every figure lay within its 2%. A later ``signoff run signoff/window_engine.toml --record
-j 6`` on the same release build (its own output folder, 2,884 s) ended ``SIGNOFF PASS window_engine: 29
passed; not applicable: ... record`` and wrote the release build's figures into ``runs/signoff.csv``: cell area
5,897.7 um2, hold +3.4 ps, power 152.51 mW, setup +32.6 ps, wire 512,271 um. The bank's figures are unchanged.
