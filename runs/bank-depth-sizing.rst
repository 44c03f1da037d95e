Bank depth sizing
=================

The statement of work sizes the bank by its header buffer: 16 entries planned, 8 to 24 accepted, about
27,000 cells per bank. We synthesized ``window_bank`` at several depths with the project's synthesis script
(ASAP7 SS Liberty, ``flow/synth.tcl``) and counted the mapped cells that the synthesis report gives, before
scan and placement. Everything else in the RTL was the same in every run.

.. list-table::
   :header-rows: 1

   * - BANK_DEPTH
     - Synthesized cells
     - Distance from 27,000
   * - 16
     - 23,259
     - -3,741
   * - 20
     - 26,309
     - -691
   * - 21
     - 27,098
     - +98
   * - 22
     - 27,897
     - +897
   * - 24
     - 29,319
     - +2,319

Each entry costs about 790 cells (79 bits of flops, the collapse multiplexers and its clock gate), so the
depth moves the bank's size almost linearly. We set ``BANK_DEPTH`` to 21. The B0 second pick searches only
entries 1 to 7, so the depth does not lengthen the critical select path: placed at 24 entries the bank still
had a worst setup slack of +193 ps at SS (func constraints, ideal clock, no scan stitching), against +90 ps at
16 entries in an earlier placement of older RTL.

With the credit loop of about 9 cycles, 21 credits let one bank sustain about 2.3 headers per cycle, more than
the two lanes can deliver, so a lockstep burst to one bank is limited by the pointer macro collisions and not
by the buffer.

Not checked here: routed timing and the scan netlist at each depth.
