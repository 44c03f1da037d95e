Clock pin width and full-die layout rules
=========================================

The GDS of the release 1.3 top (``build/eco13/window_engine/final.gds``, commit e47ab0f) and of its identity
change (``build/identity/window_engine/final.gds``) break the kit's rule M7.W.3 at (27.792, 30.712) um:

.. code-block:: text

   M7.W.3 : M7 horizontal width may not be an even integer multiple of its minimum width

The release 1.3 sign-off passed its ``drc`` check on both, because the sign-off command runs the flow's KLayout deck
in a sample of 10 um windows on a large die (36 windows or a fifth of the die, whichever is more: 103 of the top's
512), and its sample did not hold the place. This record gives the cause, the repair, the check over the whole
die that now runs on every level, and the top built again from its floorplan through both ECOs and the identity
change.

Cause
-----

The place is the clock pin ``clk`` under the south-west bump site. The top's settings drew it
``clock_pin_size {0.064 0.384}``: 64 nm wide on M7, whose width table in the technology LEF is 0.032, 0.16, 0.288,
0.416 and 0.544 um. 64 nm is twice the 32 nm minimum width, which M7.W.3 forbids. The router and the LEF accept
the width; only the deck's rule finds it. The other pins, read from the top's hand-off LEF, are one track wide:
the 41 test pins on M7 at 0.032 x 0.07 um, the header lanes and the completion stream on M4 at 0.084 x 0.024 um.

Repair
------

The pin is 0.032 x 0.384 um, one M7 track, on the same track centre (x 27.792 um, y 30.52 um), in
``flow/settings/window_engine.tcl``. The power grid of the changed floorplan cuts the VDD M7 strap at x 27.4 to
27.944 um from y 28.407 to 33.519 um around the pin, as it did before. The top's floorplan draws the pin, and the
release 1.2 and 1.3 ECOs and the identity change are built on the top's routed database, so the top was built
again from its floorplan and every later stage after it.

The check over the whole die
----------------------------

``make layout-rules LEVEL=... [BUILD=...] [RULES_NAME=...]`` (``scripts/checks/layout_rules.py``) runs on a
level's whole GDS:

- the deck's rule sections of M1 to M9 and V1 to V8, from a copy of the deck written at run time in KLayout's tiled
  mode (40 um tiles with 2 um borders) in place of its hierarchical mode, which ran over 40 minutes on the bank
  without leaving the front-end rules. The front-end sections and V0, drawn inside the library's cells, are not
  run over the whole die; the sign-off command runs them in its windows and its ``lvs`` holds each cell's layout
  to the library's;
- ``scripts/checks/line_ends.drc``, the gaps at short edges that the deck's projection metric does not measure in
  rules that stock blocks do not break: M4 to M7 line ends closer than 40 nm corner to corner (S.2e), and on M8
  and M9 long edges closer than 40 nm (S.1e) and short edges closer than 43 nm to a long one (S.2e). The sign-off
  configurations of both levels also run it as an own deck;
- ``scripts/checks/track_ends.drc``, the line ends and short parallel runs on adjacent tracks that the deck does
  not measure (S.3e on M4 to M9, S.5e on M6 and M7).

One list judges all three parts: the rules that the sign-off command names as broken by stock blocks, read from
the installed command, are counted and not judged, because the requirement allows no class of error beyond a
stock block's. Every marker of any other rule fails. An own rule LAYER.S.Ne measures the class of the kit's rule
LAYER.S.N. A list taken from the flow's example design (gcd) alone held only V4.M5.AUX.2 and V5.M6.AUX.2 of M4 to
V8, while the sign-off command also counts the M4 to M7 rules S.3 to S.5 (wire rules that the technology LEF
does not give the router) and the via arrays of the grids.

Its bad input, ``tests/cases/layout_bad_cases.py`` (a GDS generated at test time), holds a 64 nm wide M7 pad:
``make checks-bad-inputs`` sees the check fail on M7.W.3 (2 markers), on the line-end gaps M7.S.2e (2), M5.S.2e (1)
and M8.S.1e (1), and count M5.S.3e, M7.S.3e, M7.S.5e and M8.S.3e once each, with no marker on the legal twin
of any fault. A run without the sign-off command on PATH and a run without a GDS fail.

Figures of the check, from the release run below (8 threads):

.. list-table::
   :header-rows: 1

   * - GDS
     - Deck, M1 to V8
     - line_ends
     - track_ends (counted)
     - Rules that stock blocks break too (counted)
   * - bank (``build/window_bank``)
     - 0 markers of judged rules, 800 s
     - 0
     - 0
     - M1.S.2 3,706, M1.S.6 185, M4.S.3 24, M4.S.4 12, M4.S.5 1,560, V1.S.4 645, V2.M3.AUX.2 4,741, V4.M5.AUX.2
       12,328, V5.M6.AUX.2 1,376
   * - release 1.3 top, rebuilt (``build/eco13``)
     - 0 markers of judged rules, 4,098 s
     - 0
     - M6.S.5e 632, M7.S.5e 69
     - M1.S.2 21,297, M1.S.6 841, M4.S.3 183, M4.S.4 115, M4.S.5 14,118, M5.S.5 1,584, V1.S.4 3,828, V2.M3.AUX.2
       35,214, V4.M5.AUX.2 87,984, V5.M6.AUX.2 40,482, V6.M7.AUX.2 184,728, V7.M8.AUX.2 1,056,004
   * - identity change 0x555 (``build/identity``)
     - 0 markers of judged rules, 3,266 s
     - 0
     - M6.S.5e 632, M7.S.5e 69
     - the same counts as the top's

No rule outside the stock list has a marker on any level: the floorplan and grid scripts draw no other shape at a
width or gap that the deck forbids on M1 to M9 and V1 to V8. M7.W.3 has none. On the bank, M1 to V3 in 20 um
tiles took 11 minutes at 4 threads; on the top one M1 spacing rule takes 14 to 16 times its time on the bank, so
the deck part of the top takes about 68 minutes at 8 threads. The check keeps its verdict with a hash of its
inputs (GDS, deck, scripts, the sign-off command's module, KLayout's version), so the release run's step
``top-rules`` printed the verdict of the run of ``make layout-rules`` on the same GDS made beside the release run
(16:30 UTC, 4,098 s for the deck).

The sign-off command's ``drc`` with another draw of windows, ``signoff run signoff/window_engine_eco13.toml --only
drc --seed 105 -j 4`` on the rebuilt top, passed 4 of 4 items on 103 of 512 windows (1,696 s), with 324,115
markers in 16 rules that stock blocks break too. The same draw on the identity change's configuration
(``signoff/window_engine_identity.toml``) passed 4 of 4 items on 103 of 512 windows, with 324,115 such markers.

The build
---------

The bank did not change. It was built from an empty ``build/`` with ``make bank THREADS=8`` and is the release
1.1 bank. The top was built from its synthesis with ``make top THREADS=8`` in the same folder:

- global route: 0 overflow after its extra iterations;
- detailed route: 29,243 markers after the first pass, 14 after the tenth; the ECO stage repaired them to 0, with
  setup +9.6 ps and hold +5.7 ps (the flow's figures, 6,455 s of routing);
- release 1.2 ECO (``make eco-functional``, 720 s): 51 cells added, 1 removed, 0 moved, 76 nets routed again
  by the script's count;
- release 1.3 ECO (``make eco13-functional``, 734 s): 77 cells added, 23 registers replaced, 0 moved, 125 nets
  routed again by the script's count, 152 by the sign-off command's (the goals, 77 and 152, are met exactly);
- identity change (``make idcode MANUFACTURER=0x555``): 6 identity straps changed (6 cells added and 6 removed by
  the sign-off command's count, 0 moved), 6 nets routed again, 32'h25E0_1AAB read from the TAP.

These are the figures of the release 1.2 and 1.3 ECOs and of the identity change on the earlier layout.

Release run
-----------

``make signoff RELEASE=1 THREADS=8`` ran at commit 49d6b47 in the same build folder. The build of every stage
was reused where its inputs' content was unchanged, so the flows' steps took seconds; the flows themselves ran
in the commands above, the bank and the top from an empty folder, not in one unbroken run from empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - bank-flow
     - PASS
     - 1 s
   * - top-flow
     - PASS
     - 2 s
   * - eco-flow
     - PASS
     - 4 s
   * - eco13-flow
     - PASS
     - 3 s
   * - bank-signoff
     - PASS, SIGNOFF PASS window_bank, 29 checks
     - 746 s
   * - bank-checks
     - PASS
     - 8 s
   * - bank-scan
     - PASS
     - 48 s
   * - bank-xsim
     - PASS
     - 9 s
   * - bank-rules
     - PASS
     - 822 s
   * - identity-flow
     - PASS
     - 5 s
   * - identity-read
     - PASS, 32'h25E0_1AAB
     - 99 s
   * - top-scan
     - PASS, 16 chains
     - 664 s
   * - top-xsim
     - PASS
     - 86 s
   * - top-bist
     - PASS
     - 399 s
   * - top-idcode
     - PASS
     - 108 s
   * - identity-signoff
     - PASS, SIGNOFF PASS window_engine (identity 0x555), 31 checks
     - 2,327 s
   * - top-signoff
     - PASS, SIGNOFF PASS window_engine, 32 checks
     - 2,628 s
   * - top-checks
     - PASS
     - 15 s
   * - handoff
     - PASS, 128 read-back items per level
     - 1,675 s
   * - flat-timing
     - PASS
     - 574 s
   * - top-rules
     - PASS, the verdict of the run on the same GDS (4,098 s for the deck)
     - 0 s
   * - identity-rules
     - PASS
     - 3,386 s

22 of 22 steps passed.


Sign-off figures of the rebuilt release 1.3 top, from its ``--release`` run: setup +9.763 ps at SS (shift
+147.3 ps), hold +5.670 ps at FF, clock latency 415.8 ps, skew 97.3 ps, slew 37.5 ps, port registers within
24.9 ps of their mean, IR drop 1.599% (estimate), ``drc`` 0 (103 of 512 windows), 44,407 placed cells,
cell area 6,033.4 um2. The ``record`` check found every figure equal to release 1.3's recorded ones (32 of 32).
Flat timing: setup +9.8 ps, hold +14.9 ps at slow and +5.7 ps at fast, insertion 456.0 ps and skew 74.1 ps at
slow, 19,417 of 19,417 clock pins. The identity change signs off with the same slack.

Not run
-------

- The front-end rules and V0 over the whole die (they run in the sign-off command's windows).
- ``make power-modes`` on this build; its figures are release 1.1's.
- Release 1.2's own sign-off configuration (``signoff/window_engine_eco.toml``), outside the release run.
