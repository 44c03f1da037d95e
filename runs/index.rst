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
   * - First full pass, bank on M1 to M6
     - window_bank
     - sign-off
     - +0.015
     - 0
     - +0.007
     - 0
     - 0
     - 3,855
   * - First full pass, bank on M1 to M5
     - window_bank
     - sign-off
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 3,822
   * - First full pass, top, M6 blocked over the banks
     - window_engine
     - global route (stopped)
     - +0.014 at the tree
     -
     - +0.010 at the tree
     - 22,984
     -
     -
   * - First full pass, top, M6 open over the banks
     - window_engine
     - global route (stopped)
     - -0.187 before repair
     -
     - -0.045 before repair
     - 9,618
     -
     -
   * - Strip utilization, top at 40%, placed (bank views from its placement)
     - window_engine
     - global route (no tree, no repair)
     - +0.000
     -
     -
     - 786 after 3 iterations, 0 after 20
     -
     -
   * - Second full pass
     - window_bank
     - sign-off
     - +0.059
     - 0
     - +0.006
     - 0
     - 0
     - 3,827
   * - Second full pass
     - window_engine
     - global route
     - -0.035 after repair
     -
     - +0.004 after repair
     - 0
     -
     -
   * - Top's detailed routing again (depth 21)
     - window_engine
     - detailed route (stopped after 18 passes)
     - -0.035 at global route
     -
     - +0.004 at global route
     - 0
     - 69 router markers
     -
   * - Bank at depth 16, fanout limit
     - window_bank
     - sign-off
     - +0.015
     - 0
     - +0.006
     - 0
     - 0
     - 3,375
   * - Bank at depth 16, slew margin (recorded, SIGNOFF PASS)
     - window_bank
     - sign-off
     - +0.015
     - 0
     - +0.007
     - 0
     - 0
     - 3,382
   * - Top routed at depth 16
     - window_engine
     - sign-off
     - -0.057
     - -2.293
     - -0.003
     - 0
     - 8 router markers, 1 DRC
     - 5,818
   * - Simulations on the final netlists (scan shift passes, BIST 6 of 7 cases)
     - both
     - final netlists of the depth-16 build
     -
     -
     -
     -
     -
     -
   * - Hand-off views, timing as read back
     - both
     - hand-off views
     - +0.015 bank, -0.057 top
     -
     - +0.007 bank, -0.003 top
     -
     -
     -
   * - Bank credit rule
     - window_engine
     - RTL (proof and bench)
     -
     -
     -
     -
     -
     -
   * - Static IR drop at the top (grid rebuilt on the routed placement; 2.57% VDD, 3.58% VSS, estimate)
     - window_engine
     - power grid
     -
     -
     -
     -
     -
     -
   * - ECO trial, bank copy with forced repairs
     - window_bank
     - ECO detailed route
     -
     -
     -
     -
     - 0 router markers (1,127 in the first pass before the fix)
     -
   * - ECO trial, routed top, full setup repair
     - window_engine
     - ECO detailed route
     - -0.068 (-0.057 before)
     - -2.487 (-2.293 before)
     - +0.003 (-0.003 before)
     -
     - 0 router markers
     -
   * - ECO trial, routed top, setup repair by resizing alone
     - window_engine
     - ECO detailed route
     - -0.038
     - -0.174
     - +0.004
     -
     - 0 router markers
     -
   * - Wire calibration (fitted on the routed depth-16 builds)
     - both
     - analysis
     -
     -
     -
     -
     -
     -
   * - The bank at its new outline, 77.76 x 105.3 um
     - window_bank
     - sign-off (SIGNOFF PASS, recorded)
     - +0.045
     - 0
     - +0.008
     - 0
     - 0
     - 3,421
   * - Top floorplan at 52%, A (pairs on the south edge)
     - window_engine
     - global route, stopped
     - +0.010 after the tree
     -
     - +0.010 after the tree
     - 50,235 at start, not cleared in 3 rounds
     -
     -
   * - Top floorplan at 52%, B (pairs under the banks)
     - window_engine
     - global route, not converged
     - +0.010 after the tree
     -
     - +0.010 after the tree
     - 39,890 at start, not cleared in 5 rounds
     -
     -
   * - Top floorplan at 52%, C (mask pair apart)
     - window_engine
     - global route, stopped
     - +0.012 after the tree
     -
     - +0.010 after the tree
     - 42,005 at start, not cleared in 3 rounds
     -
     -
   * - Top floorplan at 52%, D (pairs spread)
     - window_engine
     - global route, stopped
     - -0.016 after the tree
     -
     - +0.010 after the tree
     - 98,491 at start, not cleared in 2 rounds
     -
     -
   * - Top floorplan at 52%, E (A with placement options)
     - window_engine
     - global route, not converged
     - +0.007 after the tree
     -
     - +0.010 after the tree
     - 47,768 at start, not cleared in 3 rounds
     -
     -
   * - Top floorplan at 52%, B with E's options and the later RTL
     - window_engine
     - global route, overflow after one round, stopped at the landing
     - +0.010 after the tree
     -
     - +0.010 after the tree
     - 40,571 at start
     -
     -
   * - The top in a band, trial (commit c0124c8)
     - window_engine
     - global route
     - +0.012 after the tree
     -
     - +0.010 after the tree
     - 9,246 at placement, 0 after 5 iterations
     -
     -
   * - The top in a band (commits d85b8e1 to fed0659)
     - window_engine
     - sign-off, ir open
     - +0.018
     - 0
     - +0.003
     - 0 after 5 iterations
     - 0
     - 5,904
   * - Top grid, M7 straps at 5.4, 2.7 and 1.8 um (trials on the routed top, static IR only)
     - window_engine
     - sign-off's IR inputs, grid redrawn
     -
     -
     -
     -
     -
     -
   * - Release 1.0, ``make signoff`` from an empty build (commit c8f8ee0, SIGNOFF PASS with --release)
     - window_bank
     - sign-off
     - +0.045
     - 0
     - +0.008
     - 
     - 0
     - 3,421
   * - Release 1.0, ``make signoff`` from an empty build (commit c8f8ee0, SIGNOFF PASS with --release)
     - window_engine
     - sign-off
     - +0.033
     - 0
     - +0.003
     - 0 after 4 iterations
     - 0
     - 5,898

   * - All sixteen entries, ``make signoff RELEASE=1`` from an empty build (commits 98ddad1 and 36e7201, SIGNOFF PASS with --release)
     - window_bank
     - sign-off
     - +0.031
     - 0
     - +0.007
     - 
     - 0
     - 3,460
   * - All sixteen entries, ``make signoff RELEASE=1`` from an empty build (commits 98ddad1 and 36e7201, SIGNOFF FAIL: hold, IR, clock slew, record)
     - window_engine
     - sign-off
     - +0.006
     - 0
     - -0.003
     - 0 after 3 iterations
     - 0
     - 5,969
   * - Top closure with all 16 entries (commit 331e120 on the bank of Release 1.1; SIGNOFF PASS with --release, flat skew 102.7 ps)
     - window_engine
     - sign-off
     - +0.026
     - 0
     - +0.006
     - 0 after 12 iterations
     - 0
     - 6,020
   * - Bank trunk leaf buffers (commit ddcb5f0 on the bank of Release 1.1; SIGNOFF PASS with --release, flat skew 74.1 ps)
     - window_engine
     - sign-off
     - +0.010
     - 0
     - +0.006
     - 0 after 10 iterations
     - 0
     - 6,024
   * - Release 1.1, ``make signoff RELEASE=1`` from an empty build (commit 5ba090c, SIGNOFF PASS with --release, 13 of 13 steps)
     - window_bank
     - sign-off
     - +0.031
     - 0
     - +0.007
     - 
     - 0
     - 3,460
   * - Release 1.1, ``make signoff RELEASE=1`` from an empty build (commit 5ba090c, SIGNOFF PASS with --release, 13 of 13 steps)
     - window_engine
     - sign-off
     - +0.010
     - 0
     - +0.006
     - 0 after 10 iterations
     - 0
     - 6,024
   * - Release 1.2 ECO, ``make signoff RELEASE=1`` from an empty build (SIGNOFF PASS with --release)
     - window_bank
     - sign-off
     - +0.031
     - 0
     - +0.007
     -
     - 0
     - 3,460
   * - Release 1.2 ECO, ``make signoff RELEASE=1`` from an empty build (SIGNOFF PASS with --release)
     - window_engine
     - sign-off of the changed top
     - +0.010
     - 0
     - +0.006
     - 0 after 10 iterations
     - 0
     - 6,028
   * - Release 1.3 ECO, ``make signoff RELEASE=1`` from an empty build and again in the same folder (commit e47ab0f, SIGNOFF PASS with --release)
     - window_bank
     - sign-off
     - +0.031
     - 0
     - +0.007
     -
     - 0
     - 3,460
   * - Release 1.3 ECO, ``make signoff RELEASE=1`` from an empty build and again in the same folder (commit e47ab0f, SIGNOFF PASS with --release)
     - window_engine
     - sign-off of the changed top
     - +0.010
     - 0
     - +0.006
     - 0 after 10 iterations
     - 0 in sign-off's windows; 1 (M7.W.3 at the clock pin) over the whole die
     - 6,033
   * - Clock pin width and full-die layout rules, release 1.3.1, ``make signoff RELEASE=1`` (commit 49d6b47, SIGNOFF PASS with --release)
     - window_bank
     - sign-off
     - +0.031
     - 0
     - +0.007
     -
     - 0 over the whole die (M1 to V8, rules outside the stock list)
     - 3,460
   * - Clock pin width and full-die layout rules, release 1.3.1, ``make signoff RELEASE=1`` (commit 49d6b47, SIGNOFF PASS with --release)
     - window_engine
     - sign-off of the changed top
     - +0.010
     - 0
     - +0.006
     - 0 after 10 iterations
     - 0 over the whole die (M1 to V8, rules outside the stock list)
     - 6,033

The records: Bank depth sizing, Trial placement of both levels, Placement with scan flops and chains, First full
pass, Strip utilization and the register files' grid, Second full pass, The top's detailed routing again and the
bank at depth 16, Routed bank views and the ECO stage, The top routed at depth 16, Flat timing repaired,
Simulations on the final netlists, Hand-off views of both levels, The bank credit rule, Static IR drop at the top,
The ECO stage, Wire calibration, The bank at its new outline, Top floorplan at 52%, The top in a band between
two rows of banks, Static IR drop at the top: M7 straps every 2.7 um, Release 1.0, Release 1.1, Top closure with all 16 entries,
Bank trunk leaf buffers, Release 1.1, second build, Release 1.2 ECO, Release 1.3 ECO, Clock pin width and
full-die layout rules.
From the first full pass on, bank timing and the routed top's are sign-off's (every mode, SS for setup, FF for hold, extracted parasitics), and
overflow is the global router's total.
