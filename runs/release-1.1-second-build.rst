Release 1.1, second build
=========================

Release 1.1 is commit 5ba090c, built from an empty ``build/`` with ``make signoff RELEASE=1`` in a clean checkout
of that commit. Every one of the script's 13 steps passed, so both levels sign off with ``signoff run --release``
and every own check passes on the same build. The first release build of these RTL changes (Release 1.1) missed
four items at the top, which were fixed in Top closure with all 16 entries and Bank trunk leaf buffers.

``make signoff RELEASE=1``
--------------------------

``scripts/signoff.sh`` at the flow's pinned thread counts (8 for each stage, 12 for the top's detailed routing),
``THREADS=8`` for the checks and ``-j 8`` for each sign-off run, ``--release`` for both. It started at 18:17 and
ended after 3 h 58 min (237 min 32 s). A ``--record`` run of each level ran beside it, each at ``-j 4`` in an
output folder of its own (below).

.. code-block:: text

   PASS  bank-flow  (2388 s)
   PASS  bank-signoff  (615 s)
   PASS  bank-checks  (7 s)
   PASS  bank-scan  (47 s)
   PASS  bank-xsim  (9 s)
   PASS  top-flow  (7033 s)
   PASS  top-signoff  (2086 s)
   PASS  top-checks  (15 s)
   PASS  top-scan  (512 s)
   PASS  top-xsim  (68 s)
   PASS  top-bist  (315 s)
   PASS  flat-timing  (730 s)
   PASS  handoff  (1105 s)
   13 passed, 0 failed of 13 steps

Both levels repeat the head's earlier builds exactly. Every bank database and view, from ``synth.v`` to
``final.odb``, ``final.v``, the LEF and the three timing views, has the same MD5 sum as the bank of Release 1.1,
and every top database from ``synth.v`` to ``final.odb`` and ``final.v`` the same as the build of Bank trunk leaf
buffers, which continued an older folder. The top's detailed route went through the same markers (29,243, 10,975,
9,717, 1,131, 303, 147, 26, 18, 17, 17, 14 over its ten passes). Only the GDS files differ, and only in their date records,
compared record by record: one BGNLIB and 70 BGNSTR records in the bank's, one and 105 in the top's. So every
figure of that record holds for the release.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Figures
   * - Bank
     - whole flow
     - 2,388 s
     - detailed route 1,987 s
   * - Top
     - synthesis to tree
     - 552 s
     - 40,276 cells synthesized
   * - Top
     - global route
     - 213 s
     - 0 overflows after 10 extra iterations
   * - Top
     - detailed route
     - 4,979 s (12 threads)
     - 14 markers after ten passes
   * - Top
     - ECO
     - 1,220 s
     - setup +10.7 ps and hold -11.8 ps before; 1 driver sized for slew, 1 hold buffer and 2 port hold cells;
       0 markers; setup +9.6 ps and hold +5.7 ps after (flow extraction)

Sign-off
--------

.. code-block:: text

   bank-signoff: signoff run signoff/window_bank.toml -j 8 --release
   PASS  record       19 of 19 items passed
   figures: synth_cells=24298 die_area_um2=8188.1 cell_area_um2=3460.3 power_mw=23.935
            setup_slack_ns=0.031409 hold_slack_ns=0.007399 ...
   SIGNOFF PASS window_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   top-signoff: signoff run signoff/window_engine.toml -j 8 --release
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   figures: synth_cells=40276 die_area_um2=48373 cell_area_um2=6024.4 wire_length_um=5.2636e+05
            power_mw=153.73 setup_slack_ns=0.009575 hold_slack_ns=0.005694 ...
   SIGNOFF PASS window_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs on the same build, in output folders of their own, ended ``SIGNOFF PASS window_bank: 27
passed`` (1,191 s) and ``SIGNOFF PASS window_engine: 28 passed`` (3,472 s). They wrote figures equal to those
committed, so runs/signoff.csv is unchanged. The bank's record run counts the bank bench as an extra bench, and
its draw then catches 30 of 30 and 20 of 20. Under ``--release`` only the top's bench counts, and it catches 28 of
30 and 18 of 20. The four survivors are the done-store mutants at the bank's pins that the Verification document
traces (sections Draws at ``BANK_DEPTH`` 16 and The partition's own draw).

The top's worst items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - Setup, ``func``, SS
     - +9.6 ps
     - ``u_lane0.h4_group[3]`` to the enable of ``g_group[27]``'s first clock-gate clone
   * - Hold, ``func``, FF and TT
     - +5.7 ps and +13.0 ps
     - ``u_bank_link.event_group[8]`` to a scan input of ``g_group[61].stale_q[4]``
   * - IR drop, VDD and VSS (estimates)
     - 1.394% (9.8 mV) and 1.599% (11.2 mV)
     - pointer file 1 at (34.15, 123.36) um, and the centre of ``u_bank0`` at (38.88, 52.95) um
   * - Clock slew, TT
     - 35.9 ps
     - the first stage of the TAP's reset synchronizer
   * - Port registers against their mean, SS
     - 25.3 ps (limit 58.8 ps)
     - ``cpl_data[29]``'s register
   * - Mutants, top's draw
     - 30 of 30 and 18 of 20 (one more proved equivalent)
     - the two survivors are the done-store mutants that ``make proof-done`` covers
   * - Coverage
     - 98.6% of lines and 97.2% of branches
     - top's bench

The own checks of the top: 56.57% of the core outside the banks, 19 channels within their planned widths, SLVT
0%, hold buffers 2.98% of cell area, 16 chains of 1,213 to 1,215 flops. The scan shift simulation of the final
netlists shifted 16 of 16 chains through the banks in 1,212 to 1,215 cycles, the four-state simulation kept 21
control outputs known for 400 cycles, and the BIST simulation passed 7 of 7 cases in 315 s.

Flat timing, every mode, both levels' final netlists with their extracted parasitics, 19,415 of 19,415 clock pins:

.. code-block:: text

   mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  insertion     skew     slew    clock_pins
   func     slow          9.6          0.0       15.2          0.0      456.0     74.1    101.6   19415/19415
   shift    slow        156.4          0.0       15.2          0.0      456.0     74.1    101.6   19415/19415
   func     fast        294.4          0.0        5.7          0.0      281.7     54.6     89.3   19415/19415
   shift    fast        276.6          0.0        5.7          0.0      281.7     54.6     89.3   19415/19415

``capture`` and ``bist`` equal ``func``.

The hand-off step wrote both levels' views and read back 104 items for each. Each manifest names commit 5ba090c
with a clean working tree and the SHA-256 of the final database that the views come from.

Not run or not read
-------------------

- ``.ci/run`` passed on commit 5ba090c in 527 s, and in a fresh clone of commit c8d9364, the documents that
  follow it, under ``env -i`` with an empty HOME: 11 of 11 steps in 12 min 3 s.
- The GRT-0228 case of the top's setup repair could not be reproduced. A scratch copy of the tree database (the
  same bytes as the release's) ran the global-route stage with buffer removal allowed, at 4 threads: its setup
  repair removed no buffer and the stage finished. The cause in the router is still unknown, and the top keeps
  its buffers.
