Release 1.1
===========

Release 1.1 puts all 16 entries of each bank's header buffer into use (The bank credit rule, All sixteen
entries): the bank's RTL appends over two positions more than the buffer has entries, and the top gives each
bank 24 credits. Both levels were built again from an empty ``build/`` with ``make signoff RELEASE=1`` in a
checkout of their own. That run stopped twice on faults of the project's own scripts, each fixed in a commit of
its own, and was carried on, on the same build, from the stage that each fix changed:

- The outline script stopped the first run after 2 minutes, because the bank's larger synthesized area stood
  0.02 point over its utilization in the held outline (commit cb82017). The run started again from empty.
- The top's ECO stage stopped on DRT-1231, a pin without an access point, after the top's detailed routing
  (commit 36e7201). The stage ran again from the routed database, and the steps after it were run by hand.

The release is commit 98ddad1 for every input of the flow, of sign-off and of the benches, with commit 36e7201's
ECO stage; the commits between them change documents and runs/signoff.csv only.

``make signoff RELEASE=1``
--------------------------

``scripts/signoff.sh`` at the flow's pinned thread counts (8 for each stage, 12 for the top's detailed routing),
``THREADS=8`` for the checks and ``-j 8`` for each sign-off run, ``--release`` for both. CI ran beside the first
20 minutes, and a bank record run beside the top's detailed routing.

.. code-block:: text

   PASS  bank-flow  (4036 s)
   FAIL  bank-signoff  (1132 s)
   PASS  bank-checks  (14 s)
   PASS  bank-scan  (120 s)
   PASS  bank-xsim  (16 s)
   FAIL  top-flow  (10597 s)

- ``bank-signoff`` failed its ``record`` check alone: ``synth_cells`` 24,298 against the 23,577 recorded, over
  the 2% that the check allows, since entry 15's multiplexers are now kept. ``signoff run
  signoff/window_bank.toml --record -j 4`` on the same build (its own output folder, 2,184 s) ended ``SIGNOFF
  PASS window_bank: 28 passed`` and wrote the new figures, committed as 98ddad1. ``signoff run
  signoff/window_bank.toml --release -j 4`` then ended ``SIGNOFF PASS window_bank: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`` (2,192 s). The top's ``levels`` check reads that run.
- ``top-flow`` failed in its ECO stage. The detailed route had left 14 markers after its ten passes (26,722,
  8,283, 8,038, 890, 212, 25, 16, 15, 14, 14, 14) in one window near the group clock gates at (62 to 67, 150 to
  165) um. The ECO stage sized up one driver for slew, routed the 15 nets of its cells and of the markers again,
  and its router then stopped with DRT-1231 on the SE pin of ``u_header_path.u_pointer_store.history_rank[2]``,
  a net that the ECO had not touched. Commit 36e7201 makes the stage take the wiring off every net of such a cell
  and route again. That second round went from 330 markers to 0 in five passes; setup went from -6.8 ps to
  +6.5 ps and hold stayed at +6.0 ps, with no slew or capacitance miss (the flow's extraction).
- The script's later steps failed at once on the missing top database, up to its ``handoff`` step, which needs
  that database and so ran the ECO stage again itself. It started that stage after commit 36e7201 was checked
  out, and ran the changed stage. A ``make top`` started by hand ran the same stage into the same folder at the
  same time and was stopped by the kernel for memory in its second round; both wrote the stage's log. The
  databases and views come from the script's own run of the stage. The bank's ECO stage ran
  again as well, since the stage's script is one of its inputs, and gave a bit-identical ``eco.odb``; the bank's
  ``final.odb`` was not rebuilt.

The remaining steps then ran side by side on the same build: the script's ``handoff`` (3,349 s, with the ECO
stage) and, by hand, ``top-signoff`` with ``--release -j 8``, ``top-checks``, ``top-xsim``, ``top-scan``,
``top-bist`` and, after the sign-off run, ``flat-timing``:

.. code-block:: text

   PASS  handoff  (3349 s)
   PASS  top-checks  (24 s)
   PASS  top-xsim  (97 s)
   PASS  top-bist  (541 s)
   PASS  top-scan  (725 s)
   FAIL  top-signoff
   FAIL  flat-timing  (944 s)

The hand-off step read back 104 items per level. ``flat-timing`` first failed at once, because it reads the
sign-off run's netlist and had been started beside that run; it ran again once that netlist existed.

Top flow stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Placement
     - 696 s
     - 40,974 cells, 5,597.9 um2 of cells, 53.2% of the band; setup +15.9 ps, hold -10.0 ps (estimate)
   * - Global route
     - 419 s
     - 0 overflows after 3 extra iterations, 614,368 um; M7 9.35% used; setup +12.5 ps, hold +10.0 ps after
       repair (estimate)
   * - Detailed route
     - 8,793 s (12 threads, beside other runs)
     - markers 26,722, 8,283, 8,038, 890, 212, 25, 16, 15, 14, 14, 14 over its ten passes
   * - ECO
     - 2,081 s (both rounds)
     - setup -6.8 to +6.5 ps, hold +5.9 to +6.0 ps, 0 markers (flow extraction)

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/window_engine.toml --release -j 8`` on this build, with the bank's release run above:

.. code-block:: text

   FAIL  slack        76 of 84 items passed, 894 s
           fail hold/func/FF: -0.002976 ns (at least 0), scan_in[12] to u_bist_controller.status_fields[7]$_SDFFE_PP0P_/SI; 1 of 14343 endpoints miss
           (and hold/*/TT at -0.001285 ns, the same path, in every mode)
   FAIL  ir           0 of 2 items passed, 1181 s
           fail drop/VDD: 1.8029 % (at most 1.8), 12.6 mV at _60238_ (57.969, 138.51)
           fail drop/VSS: 1.8553 % (at most 1.8), 13 mV at _60238_ (57.969, 138.24)
   FAIL  clocks       28 of 32 items passed, 1363 s
           fail slew/func/TT: 64.491 ps (at most 60), u_header_path.u_window_state.g_group[53].base_q[12]$_DFFE_PP_/CLK; 1 of 6040 pins over
   PASS  mutants      2 of 2 items passed, 2308 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.006469, recorded as 0.032568 (within 0.0235)
   figures: synth_cells=40276 die_area_um2=48373 cell_area_um2=5968.5 wire_length_um=5.2103e+05
            power_mw=153.39 setup_slack_ns=0.006469 hold_slack_ns=-0.002976 ...
   SIGNOFF FAIL window_engine (not signed off): 26 passed; failed: ir, slack, clocks, record

Every other check passed: routing, DRC and LVS among them. The top's draw caught 29 of 30 and 18 of 20 (one more
proved equivalent). The survivors are ``header_buffer.sv:174``, ``macro_of[38]`` stuck at 1 in bank 3, which
release 1.0's draw caught, and the two done-store mutants that ``make proof-done`` shows equivalent in legal use.
The engine has 44,097 placed top cells and 36,647 logic cells (40,276 synthesized); with four banks of 26,344 it
places 149,473 cells.

- The hold miss is a port path. Its launch is referenced to the clock pin of
  ``u_header_path.u_window_state.g_group[53].stale_q[14]``, at 227 ps at FF, and the capturing flop's clock comes
  at 256 ps, with 40 ps of data path. The ECO stage's own extraction read +6.0 ps of hold overall, so its view of
  this path differs from sign-off's by about 9 ps. Release 1.0 met the same path class with +3.4 ps.
- The IR drop rose from 1.536% and 1.673% in release 1.0 to 1.803% and 1.855% at the same total power (153.4
  against 152.5 mW, estimates), with the worst point moved to (57.97, 138.5) um. The cells there were not read.
- The clock slew miss sits on group 53's gated branch, the same branch that launches the hold path's reference.
  The ECO stage routes the nets that it touches without their non-default rules; whether this net was one of them
  was not read.
- Setup is +6.5 ps at SS, against +32.6 ps in release 1.0, on ``u_config_unit.state[5]`` to a group clock gate's
  enable.

Flat timing, every mode, both levels' final netlists with their extracted parasitics, 19,415 of 19,415 clock pins:

.. code-block:: text

   mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  insertion     skew     slew
   func     slow          6.5          0.0       -3.2         -3.2      450.6     86.7    109.6
   shift    slow        140.3          0.0       -3.2         -3.2      450.6     86.7    109.6
   func     fast        294.2          0.0       -6.6        -11.1      276.4     54.9     97.8
   shift    fast        278.5          0.0       -6.6        -11.1      276.4     54.9     97.8

``capture`` and ``bist`` equal ``func``. Insertion (595 ps) and skew (100 ps) pass; hold fails at both corners.

What follows
------------

The three items and the record figure are rows in ``signoff/pending``. Release 1.1 is not cut, and release 1.0
stays the signed-off release. The next build needs a hold cell at the scan input path in the ECO stage (or the
stage's port timing brought to sign-off's), the IR drop read at its new worst point, and the clock net of group
53's branch read, before sign-off runs again.
