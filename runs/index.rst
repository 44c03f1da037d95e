Runs
====

One row for each run that decided something, newest last. Timing is at SS for setup and FF for hold with the
func constraints. Overflow and DRC are empty where the run did not reach global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Bank depth sizing
     - window_bank
     - synthesis (and placement at depth 24)
     - +0.193 at depth 24
     - 0
     -
     -
     -
     -
   * - Trial placement
     - window_bank
     - placement
     - +0.217
     - 0
     - -0.016
     -
     -
     - 3,146
   * - Trial placement
     - window_engine
     - placement
     - +0.157
     - 0
     - -0.003
     -
     -
     - 4,941
   * - Placement with scan
     - window_bank
     - placement
     - +0.167
     - 0
     - -0.010
     -
     -
     - 3,467
   * - Placement with scan
     - window_engine
     - placement
     - +0.027
     - 0
     - -0.009
     -
     -
     - 5,468

The records: Bank depth sizing, Trial placement of both levels, Placement with scan flops and chains.
