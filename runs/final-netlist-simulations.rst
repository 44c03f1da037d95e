Simulations on the final netlists
=================================

We ran the scan shift of both levels and March C- from the TAP on the final netlists of the routed build of
commit 544984c at ``BANK_DEPTH`` 16 (the top routed at depth 16, with the signed-off bank). The two netlists
(``window_engine/final.v``, md5 ``1f9623eb``, and ``window_bank/final.v``, md5 ``7b0f4266``) and both chain reports
were copied into a build folder of their own, and make was called with ``BUILD`` set to it. The targets read
nothing else of a build, so they rerun unchanged on the next final netlists.

::

   make final-sims BUILD=<folder>
   make bist-sim-bad-input BUILD=<folder>

The simulations run in Icarus 13 with the kit's zero-delay cell models, which start every flop at X, and our
register file models. The BIST bench drives only the top's ports in ``func``, with ``clk`` at 1.176 ns and ``tck``
at 20 ns, and reads every result through the TAP.

The scan shift passes on both levels, and March C- passes from the TAP with every fault reported exactly. The
target ``bist-sim`` still fails on this netlist, in the case ``trst_drain``: the first release record after
power-on carries unknown bits in its sequence. The cause is X pessimism in the gate models of the completion
port's release queue (see Open miss).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Run
     - Outcome
     - Simulated
     - Wall time
   * - scan shift, bank
     - PASS, 4 of 4 chains, 837 to 838 cycles
     - 4.67 us
     - 47 s
   * - scan shift, top
     - PASS, 16 of 16 chains through the banks, 1,212 to 1,213 cycles
     - 6.55 us
     - 472 s
   * - BIST ``clean``
     - PASS, no failure, readies low for 981 cycles
     - 5.40 us
     - 101 s
   * - BIST ``fault_5_100``
     - PASS, macro 5 row 100 reported
     - 5.40 us
     - 97 s
   * - BIST ``fault_9_40``
     - PASS, macro 9 row 40 reported
     - 5.40 us
     - 107 s
   * - BIST ``fault_19_77``
     - PASS, macro 19 row 77 reported
     - 5.40 us
     - 120 s
   * - BIST ``trst``
     - PASS, aborted, sweep run, then a clean run
     - 8.70 us
     - 124 s
   * - BIST ``trst_drain``
     - FAIL, aborted in the drain as specified, then ``cpl_data`` 0x0500XX23... for the release of 0x0123
     - 5.57 us
     - 56 s
   * - BIST ``rst``
     - PASS, aborted, no new run while the request stood, then a clean run
     - 11.06 us
     - 118 s

``make final-sims`` took 787 s with the first six BIST cases, of which ``bist-sim`` took 267 s (42 s to compile the
top with four banks, then the cases three at a time). The scan shift of the top is the slowest, since every flop
toggles in every cycle. ``trst_drain`` was added afterwards, and ``make bist-sim`` with all seven cases took
261 s and ended ``FAIL bist_sim: 1 of 7 cases failed``. The wall times follow the load of the shared machine.

BIST
----

The faults were one read bit (bit 17, stuck at 1) of one row of one register file instance, set by plusargs in
the macro model's fault hook. Each faulty run reported exactly the injected macro and row, and only that macro in
the fail map:

::

   fault_5_100: fault: macro 5 (u_pointer_store.u_regfile5.), row 100, read bit 17 stuck at 1
   fault_5_100: BIST_STATUS faulty run: done 1 aborted 0 fail 1 macro 5 row 100 map 0000020
   fault_9_40: fault: macro 9 (u_mask_store.u_regfile1.), row 40, read bit 17 stuck at 1
   fault_9_40: BIST_STATUS faulty run: done 1 aborted 0 fail 1 macro 9 row 40 map 0000200
   fault_19_77: fault: macro 19 (u_bank2.u_pipe1.), row 77, read bit 17 stuck at 1
   fault_19_77: BIST_STATUS faulty run: done 1 aborted 0 fail 1 macro 19 row 77 map 0080000

The resets in mid-BIST came 400 cycles after the readies fell. After ``trst_n`` the readies rose 623 cycles
after they had fallen, against 981 for a whole run, so the engines stopped and the sweep ran. After ``rst_n``
the readies rose 135 cycles after its release, as after power-on, and the counter read held on lane 1 across the
reset was taken at that edge and answered with counts of 0:

::

   trst: trst_n in mid-BIST: the readies were low for 623 cycles, 400 before trst_n
   trst: BIST_STATUS trst_n in mid-BIST: done 1 aborted 1 fail 0 macro 0 row 0 map 0000000
   rst: rst_n in mid-BIST: the readies rose 135 cycles after rst_n was released
   rst: BIST_STATUS rst_n in mid-BIST: done 1 aborted 1 fail 0 macro 0 row 0 map 0000000
   rst: BIST_STATUS request still standing: done 1 aborted 1 fail 0 macro 0 row 0 map 0000000

In every case but ``trst_drain`` a group opened before the run was closed after it (its next header was counted
stale), and one slot on each lane was opened, completed and released with the exact record.

In ``trst_drain`` a counter record held at the port by ``cpl_ready`` low kept the drain waiting, and ``trst_n``
came 400 cycles after the readies fell. The run was aborted before it started: the readies rose about 90 cycles after
``trst_n`` with ``cpl_ready`` still low, the held record then left unchanged, ``BIST_STATUS`` read ``done`` with
``aborted``, and the group opened before the drain kept its window, since its next two headers completed its first
slot. Only the release record of that slot was wrong:

::

   trst_drain: trst_n in the drain: the readies were low for 489 cycles, 400 before trst_n, with cpl_ready low
   trst_drain: BIST_STATUS trst_n in the drain: done 1 aborted 1 fail 0 macro 0 row 0 map 0000000
   trst_drain: FAIL group opened before the drain: record 0500XX230000000000000000, expected 050001230000000000000000

Open miss
---------

Probes of the flops in the same simulation show where the unknown bits come from:

::

   4457 base_a5 0123
   4458 read 000 write 001 queue xxxxxxxxxxxxxxxxxxxxxxxxxxxx0123
   4459 expand XX23

The advance unit hands the right first sequence (``base_a5``, 0x0123) to the release queue, entry 0 of
``queue_first`` holds it, and the read pointer is a known 0. The expansion register still loads 0xXX23 from
``queue_first[release_read]``. Entries 1 to 7 have no reset and have not been written since power-on, and the
synthesized read multiplexer passes their X to some of bits 15:8 for this value. The netlist is equivalent to the RTL,
whose read does not depend on the other entries, so we take this as X pessimism of the gate models rather than
a fault of the logic. It depends on the value: the same first release with 0x7FF0 (the other cases, after a run)
came out clean. The four-state simulation's open miss (bits 13 and 10 of its one release, of sequence 0) has the
same cause. The same probe on its bench shows entry 0 at 0x0000 and the expansion register at 0xXX00:

::

   203000 expand XX00 queue xxxxxxxxxxxxxxxxxxxxxxxxxxxx0000

The miss stays in ``bist-sim`` and is listed in the pending list. Resetting or writing the queue entries at
``rst_n``, or a two-state run from random flop values, would settle it, and both are for the block owner to
decide.

Checks of the target
--------------------

The target was seen to fail on bad inputs. ``make bist-sim-bad-input`` itself passes only when its run fails for
the reason given, which it did in 87 s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - fault of macro 19 row 77 checked against macro 18 (``make bist-sim-bad-input``)
     - ``FAIL bist_sim fault_19_77: 1 failures, macro 19 row 77 reported, macro 18 row 77 expected``
   * - no top netlist
     - ``FAIL bist_sim: no netlist .../no_such.v``, make exits 2
   * - a top netlist with a syntax error
     - ``FAIL bist_sim: the simulation did not compile``, make exits 2
   * - ``-timeout 20`` on the clean case
     - ``FAIL bist_sim clean: timed out after 20 s, no summary line in .../clean.log``

Faults found on the way
-----------------------

Icarus ended the first faulty run with a segmentation fault, after ``SORRY: function $low() argument object code
is 616``, because it cannot loop over a string with ``foreach``. The fault hook's path match now uses index loops
and declares its variables apart from their first values. The RTL bench's ``bist`` and ``crossings`` runs, which
inject faults through the same hook, still end BENCH PASS in Verilator.

The first ``trst`` run on the RTL reported the swept group's stale count as 0. The bench had raised a packet's
valid just after a TAP scan, which ends on a ``tck`` edge, and dropped it at the next falling edge of ``clk``
before any rising edge. The header was never transferred, so the bench was wrong and the engine was not. Every
packet is now offered from a falling edge of ``clk``.

``scan-sim`` named each level's ``.odb`` as a prerequisite, so on a folder with only the netlists make would have
started the whole flow. It now names no flow output, like the checks.

Not checked
-----------

- Timing. The cell models are zero-delay and the register files are our own functional models.
- ``BIST_STATUS`` reading 0 during the sweep after ``rst_n``, and ``tdo_en``, which the RTL bench checks.
- Faults other than one stuck read bit (coupling, address decoder, write faults).

On the routed band
------------------

The same targets ran on the final netlists of the top in the band (commit 997fd61's ECO stage, top
``final.v`` md5 ``a6261dda``) with the signed-off bank (md5 ``2e707771``), in the build folder itself:
``make final-sims`` took 1,135 s and ``make xsim LEVEL=window_engine`` 74 s.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14

   * - Run
     - Outcome
     - Wall time
   * - scan shift, bank
     - PASS, 4 of 4 chains, 837 to 838 cycles
     - 76 s
   * - scan shift, top
     - PASS, 16 of 16 chains through the banks, 1,212 to 1,215 cycles
     - 604 s
   * - BIST, seven cases
     - PASS: clean, failing rows in macros 5, 9 and 19 reported with their macro and row, ``trst_n`` in mid-run,
       ``trst_n`` in the drain, ``rst_n`` in mid-run
     - 455 s
   * - four-state reset, top
     - PASS, 21 control outputs known for 400 cycles after reset
     - 74 s

.. code-block:: text

   fault_5_100: fault: macro 5 (u_pointer_store.u_regfile5.), row 100, read bit 17 stuck at 1
   fault_5_100: BIST_STATUS faulty run: done 1 aborted 0 fail 1 macro 5 row 100 map 0000020
   trst_drain: case trst_drain: 0 failures at 5.571 us
   rst: BIST_STATUS run after rst_n: done 1 aborted 0 fail 0 macro 0 row 0 map 0000000
   PASS bist_sim: 7 cases on build/window_engine/final.v (455 s)

The case ``trst_drain``, which failed on the superseded top, passes: the reset of the release queue and the
expansion register (commit 497d68d) removed the unknown bits at their cause.
