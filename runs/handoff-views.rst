Hand-off views of both levels
=============================

We built the hand-off views with ``make handoff`` (flow of commit 2e7662a) from copies of the current routed
builds: the bank at depth 16 with the slew margin, which signs off, and the top routed at depth 16. The copies hold
each level's ``final.odb``, ``final.gds``, ``final.v`` and ``final.def``, and the bank's abstract, its three
Liberty views and the SPEF files behind them, in a build folder of their own (``$T`` below). Make was told with
``-o`` that these files are up to date, so that it took them as they are instead of asking the stage stamps:

::

   make handoff -j3 THREADS=1 BUILD=$T -o $T/window_bank/final.odb -o $T/window_bank/final.gds \
     -o $T/window_bank/window_bank.lef -o $T/window_bank/window_bank_slow.lib \
     -o $T/window_bank/window_bank_typical.lib -o $T/window_bank/window_bank_fast.lib \
     -o $T/window_engine/final.odb -o $T/window_engine/final.gds

From an empty hand-off folder the run took 360 s with three jobs. The top's abstract took 7 s and each of its
Liberty views 67 to 72 s, most of it the extraction. A second call printed ``Nothing to be done for 'handoff'``.

Files
-----

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - window_bank (bytes)
     - window_engine (bytes)
   * - GDS
     -
     - 43,181,772
     - 148,066,574
   * - LEF abstract
     -
     - 39,351
     - 93,992
   * - Netlist
     -
     - 7,450,239
     - 20,071,918
   * - Liberty
     - slow, typical, fast
     - 170,810, 170,694, 170,615
     - 232,318, 232,052, 231,853
   * - SPEF
     - each corner
     - 50,317,195
     - 118,738,511
   * - SDC
     - func, shift, capture, bist, common
     - 122, 122, 122, 246, 2,362
     - 261, 551, 314, 261, 6,510

The Liberty views give the corners' conditions as 0.63 V and 100 C (slow), 0.70 V and 25 C (typical), and 0.77 V
and 0 C (fast). At both levels the three SPEF files differ only in their ``*DATE`` line, since the kit's
``rcx_patterns.rules`` holds one process corner, and each manifest says so.

The bank's abstract and Liberty views are copies of ``build/window_bank``. Their SHA-256 sums are those that the
top's sign-off report lists among its inputs (``5043fb34...`` for the abstract, ``877c61d1...``, ``a7236300...`` and
``73096211...`` for slow, typical and fast), so integration gets exactly the bank views that the top was signed off
with.

Read-back
---------

Every check passed, 104 items for each level:

::

   PASS  handoff/window_bank/lef/pins             245 of 245 pins match (limit: every layout pin, its layer and shapes)
   PASS  handoff/window_bank/lef/open_layers      obstructed: LVTN, LVTP, M1, M2, M3, M4, M5, RVTN, RVTP (limit: open: M6)
   PASS  handoff/window_engine/lef/pins           338 of 338 pins match (limit: every layout pin, its layer and shapes)
   NOTE  pins by side and layer: south M5 42, east M4 98, west M4 196, supply 2
   PASS  handoff/window_engine/gds/pins           338 of 338 pins labelled and drawn (limit: every abstract pin labelled on its layer, signal pin shapes as in the abstract)
   PASS  handoff/window_engine/gds/cells          empty cells: fakeregfile_128x64, fakeregfile_64x64 (limit: only the register files empty)
   PASS  handoff/window_engine/slow/func/view_ports 336 of 336 ports match (limit: the view's cell has every netlist port)
   PASS  handoff/window_engine/slow/func/annotation 0 loaded drivers without parasitics, 0 partially annotated, 224 drivers without loads (limit: every loaded driver annotated)
   PASS  handoff/window_engine/slow/func/sdc      read without error or warning (limit: read without error or warning)

The drivers without loads are the clock tree's dummy loads and the four unread header bits. The read-back judges
reading, not timing, but its slack is a check on the views. In func it agrees with sign-off to within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup, read back (ps)
     - Setup, sign-off (ps)
     - Hold, read back (ps)
     - Hold, sign-off (ps)
   * - window_bank, slow
     - +15.1
     - +15.1
     - +19.9
     - +19.9
   * - window_bank, typical
     - +201.1
     - +201.1
     - +10.4
     - +10.4
   * - window_bank, fast
     - +247.3
     - +247.8
     - +7.0
     - +7.0
   * - window_engine, slow
     - -56.6
     - -56.6
     - -2.4
     - -2.4
   * - window_engine, typical
     - +227.1
     - +226.7
     - -2.0
     - -2.2
   * - window_engine, fast
     - +295.9
     - +295.5
     - -3.3
     - -3.4

The read-back loads one corner a session, while sign-off loads all three, so the register that the port budgets
take as their reference can differ. In shift the figures differ more (the top's hold at slow is +25.6 ps read back
against -2.4 ps at sign-off, the bank's setup 1440.8 against 1452.3 ps), and we have not traced why.

As a further read, the project's flat timing check ran on the hand-off netlists and SPEF files of both levels
(func, slow, each bank instance with the bank's SPEF). It gave the figures of ``make flat-timing`` on sign-off's
own extraction of the same builds: setup +15.7 ps, hold -77.9 ps, insertion 315.7 ps and skew 230.6 ps.

Bad inputs
----------

``make handoff-bad-inputs`` damages one bank view at a time in a folder of its own, and each read-back fails for
its reason:

::

   FAIL  handoff/window_bank/slow/func/liberty    Error: 164 .../window_bank_slow.lib line 3114, syntax error (first of 1)
   FAIL  handoff/window_bank/slow/func/netlist    Warning 198: .../window_bank.v line 201815, module BUFx2_ASAP7_75t_Q not found. Creating black box for _41096_. (first of 1)
   FAIL  handoff/window_bank/slow/func/sdc        Warning 366: window_bank_func.sdc line 8, port 'no_such_port' not found. (first of 1)
   FAIL  handoff/window_bank/lef/pins             1 differ, first: bist_done missing
   FAIL  handoff/window_bank/gds/read             Unexpected end-of-file (position=21590878, record number=2267063, cell=window_bank) ...

We also cut the bank's slow Liberty view in the trial's own hand-off folder in half and called ``make handoff``. The
three slow sessions that ran before make stopped failed on the syntax error, make ended with exit status 2, and both
manifests were removed. With the view restored the next call read everything back and wrote them again.

Not done or open
----------------

- The top's M9 straps end 0.009 um beyond the die's north edge (``90/0`` reaches 162.549 um against an outline of
  162.54 um), and the abstract's obstructions reach the same height. The GDS check notes this and does not fail.
- The SDC files source ``/opt/signoff/sdc.tcl`` for their port budgets, so they need the sign-off command where they
  are read. No flattened SDC is handed over.
- The netlists keep their filler and tap cells, which have no Liberty and link as black boxes in sta. The netlist
  with supply pins (``final_pg.v``) is not handed over.
- The trial used ``-o``, and ``make handoff`` was not run on a whole build tree. We recomputed the 20 stage stamps
  that it asks for at this commit over the current build tree, and each is the same as the tree's own. The tree's
  times are out of order, though: both levels' ``eco.odb`` are older than their ECO stamps (the bank's 05:13:16
  against 06:35:18, the top's 07:26:55 against 07:30:59), and the bank's ``final.odb`` is older than its
  ``eco.odb``. Any target that names a final database, ``make handoff`` included, would therefore rerun the ECO
  stage and everything after it at both levels there.
- The accuracy of the top's Liberty views against flat timing of its netlist was not measured.

On the routed band
------------------

``make handoff THREADS=3`` then ran in the build folder itself, on the routed top in the band and the signed-off
bank, with the flow of commit fed0659 (the manifest marks the checkout dirty: documents only were uncommitted).
Every view of both levels was written and read back, 104 items on each level. The top's abstract has its pins on
the planned sides and layers, and ``clk`` inside the outline under the clock bump:

.. code-block:: text

   NOTE  pins by side and layer: inside M7 1, east M4 98, west M4 196, south M7 41, supply 2
   window_bank: 104 read-back items passed, see build/handoff/window_bank/manifest.txt
   window_engine: 104 read-back items passed, see build/handoff/window_engine/manifest.txt

The top's GDS is 131 MB, its slow SPEF 104 MB and its netlist 14 MB. The run from an empty ``build/`` that
release 1.0 needs was not made.
