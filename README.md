# Sequence-window engine

The reliable-aggregation sequence-window engine of a collective switch ASIC, in ASAP7 at 850 MHz. It tracks 64
aggregation groups of up to 64 ranks, checks each header of two 96-bit header lanes against its group's 32-slot
window and its rank's highest-seen sequence, collects one header per expected rank in 64-bit arrival bitmaps, and
releases complete slots in sequence order on a 96-bit completion stream. The design has two levels: the top
`window_engine` and the partition `window_bank`, hardened once and placed four times. It holds 26 fakeregfile
SRAM macros, ten at the top and four in each bank.

![The top's layout: two rows of two hatched banks with their register files, and the band between them with the top's ten register files](doc/images/window_engine_routed.png)

The routed top, 155.52 x 311.04 um, drawn from its GDS by `make layout-pictures`: the four banks (hatched, the
south row mirrored) with their register files, the band between them holding the top's logic and its ten register
files, and the opening in M8 and M9 over the clock pin at the south-west bump site.

## Status

**Release 1.1 (commit 5ba090c, tag `v1.1`) is signed off.** `make signoff RELEASE=1` ran on it from an empty
`build/` and passed all 13 steps in 3 h 58 min: `signoff run --release` ended **SIGNOFF PASS** for `window_bank`
(29 checks passed) and for `window_engine` (30 checks passed), with `signoff/pending` empty, and every own check
passed, flat timing of the engine included (runs/release-1.1-second-build.rst). `signoff run --record` on the
same build passed at both levels and left runs/signoff.csv unchanged. The commits after 5ba090c change documents
and records only. The table below gives that build's figures unless a row names another run.

Release 1.1 puts all 16 entries of each bank's header buffer into use, where in release 1.0 (commit c8f8ee0, tag
`v1.0`) entry 15 never held a header. RTL freeze is declared at commit 667b11c, which sets `BANK_DEPTH` to the
planned 16 (runs/depth-16-and-top-route.rst). Three RTL changes followed, each resting on a failing proof or
simulation:

- Commits 4572da8 and 1748aaf give each bank 23 credits in the top's `bank_link` (`BANK_DEPTH + 7`), where it had
  16, because the header buffer proof showed that the old count never let a bank's buffer fill (runs/credit-rule.rst).
- Commit 20470c1 lets the header buffer append over two positions more than it has entries and gives each bank
  24 credits (`BANK_DEPTH + 8`), so that all 16 entries fill. The rule at the bank pins is now `BANK_DEPTH + 2`
  headers outstanding (runs/credit-rule.rst, section All sixteen entries).
- Commit 497d68d resets the completion port's release queue and expansion register, whose unwritten state the
  gate-level read multiplexer carried into the first released sequence in four-state simulation.

The first release build of these changes signed off the bank and missed four items at the top (runs/release-1.1.rst).
Each was fixed at its cause (runs/top-closure-1.1.rst), and the flat skew miss that followed was closed with a leaf
buffer beside each bank clock pin (commit ddcb5f0, runs/trunk-leaf-buffers.rst).

The specification's die goal (48,500 um2 at the top, 8,200 um2 for the bank) and the 2:1 outline give a bank of
77.76 x 105.3 um and a die of 48,373 um2. In one row of banks the top's 50.22 um strip did not finish global
routing at 52% in five arrangements (runs/top-floorplan-52.rst). The die stands upright, 155.52 x 311.04 um, with
the banks in two rows of two, the south row mirrored, and the top at 51.6% of the 100.44 um band between them
(runs/top-band.rst; Design review, fourth round). The top's M7 straps stand every 2.7 um, which brought its static
IR drop under its 1.8% share (runs/top-grid-m7.rst).

Open, with no check missed:

- The global-route stage reads the constraints before it has parasitics, so its port budgets rest on a reference
  register chosen on bare wires. The ECO stage sets them again on the routed database.
- The top's setup repair at global route keeps its buffers, because buffer removal once stopped the router with
  GRT-0228. On a copy of the release's tree database the same repair with removal allowed removes no buffer and
  finishes, so the case could not be reproduced and its cause in the router is unknown.
- The trunk is balanced on placement estimates, which put the top's registers 55 ps and the bank pins 27 ps later
  than extraction does. The flat skew of the routed engine is the figure that holds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 1.6 headers per cycle | 1.873 | bench `+test=workload`, sign-off of both levels |
| Lockstep pattern | (recorded) | 2.000 headers per cycle (1.780 with 16 credits) | bench `+test=lockstep`, sign-off of both levels |
| Header buffer fill | 16 entries | all 16 entries fill through the top's credit loop; one credit more loses a header | `make proof-buffer`, commit 20470c1 |
| Mutants, top's draw | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20; the two survivors are equivalent in legal use (`make proof-done`) | top sign-off |
| Mutants, bank's draw | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 by the top's bench, which binds at a release; 30 of 30 and 20 of 20 with the bank bench | bank sign-off with `--release`, and with `--record` |
| Line and branch coverage | 90% | bank 100% and 100%, top 98.6% and 97.2% | sign-off of both levels |
| Bank size | about 27,000 cells | 24,298 synthesized, 26,344 placed | bank sign-off |
| Bank outline | 2:1 die at 53%, at most 8,200 um2 | 77.76 x 105.3 um, 8,188 um2, 57.81% of the core used | bank sign-off, `make checks LEVEL=window_bank` |
| Bank setup and hold, every mode | met at SS and FF | +31.4 ps at SS, +7.4 ps at FF | bank sign-off |
| Bank clock latency, skew, slew | within the Specification's budget | 233.6 ps at SS, 47.8 ps, 32.1 ps | bank sign-off |
| Bank slew, DRC, LVS | met | met, 0, pass | bank sign-off |
| Static IR drop, bank | 0.6% | 0.213% VDD, 0.209% VSS (estimates) | bank sign-off |
| SLVT share, hold buffers, chains, bank | at most 32%, under 8% of area, within 2% | 0%, 5.33%, 837 to 838 | `make checks LEVEL=window_bank` |
| Die | 2:1, at most 48,500 um2 | 155.52 x 311.04 um, 48,373 um2 | top sign-off (goals) |
| Top utilization | 52% at the start | 51.6% planned, 56.57% of the core outside the banks at the end | runs/top-band.rst, `make checks LEVEL=window_engine` |
| Top global route | no overflow | 0 after 10 extra iterations | top flow |
| Top detailed route | no markers | 14 after ten passes, 0 after the ECO stage | top flow |
| Top setup and hold, every mode | met at SS and FF | +9.6 ps at SS (shift +156.4 ps), +5.7 ps at FF | top sign-off |
| Top's own size | 39,800 cells planned | 40,276 synthesized, 44,303 placed | top sign-off |
| Engine size | about 126,000 placed cells (estimate) | 149,679 placed | top and bank sign-off |
| Power at TT, sustained workload | (recorded) | 153.7 mW for the engine (estimate) | top sign-off |
| Power by mode (vectorless) | (recorded) | func 187, shift 64, capture 259, bist 187 mW (estimates) | `make power-modes` on the release build |
| Top clock latency, skew, slew | within the Specification's budget | 415.8 ps at SS, 97.3 ps, 35.9 ps; port registers within 25.3 ps of their mean | top sign-off |
| Clock through both levels, flat, every mode | insertion 595 ps, skew 100 ps | 456.0 ps and 74.1 ps at slow, 281.7 ps and 54.6 ps at fast; setup +9.6 ps, hold +15.2 ps at slow and +5.7 ps at fast; 19,415 of 19,415 clock pins | `make signoff` step flat-timing |
| Top slew, DRC, LVS | met | met, 0, pass | top sign-off |
| Static IR drop, top | 1.8% | VDD 1.394%, VSS 1.599% (estimates) | top sign-off |
| Scan shift, final netlists | every chain | bank 4 of 4, top 16 of 16 through the banks | `make signoff` steps bank-scan, top-scan |
| Four-state reset simulation, final netlists | outputs known | bank 7, top 21 control outputs known for 400 cycles | `make signoff` steps bank-xsim, top-xsim |
| March C- BIST from the TAP, final netlists | passes, reports the failing macro and row | 7 of 7 cases: clean, failing rows in macros 5, 9 and 19 reported, `trst_n` and `rst_n` in mid-BIST | `make signoff` step top-bist |
| Hand-off views | read back | 104 items per level | `make signoff` step handoff |

Figures that cross a register file rest on its typical-only Liberty, so they are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, cell wrappers, March C- engine), `top/`, `bank/` |
| `tb/` | the self-checking testbench, its reference model, and own SRAM models with a fault hook |
| `model/` | Murphi models of the window protocol and of the pointer and bitmap pipelines |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, and the level settings |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, models and verification notes |
| `runs/` | records of the runs that decided something |
| `scripts/` | own checks (floorplan, utilization, channels, SLVT share, hold buffers, chains, flat timing, hand-off read-back), scan, four-state and BIST simulation, wire calibration, the global-route demand map, CI and sign-off steps |
| `mk/` | make fragments for the own checks, the four-state and BIST simulations, the proofs, the hand-off views and sign-off |
| `tests/` | bad inputs of the own checks (`cases/`) and the SBY proofs (`proofs/`) |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys (with read_slang),
OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, Python 3 with the klayout module
(`$PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs Debian's
`rumur`, and `make proof-buffer` and `make proof-done` need SymbiYosys (`sby`) with Yices and Z3. They run outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and lock through `signoff`, the bank through placement, early sign-off of both levels, floorplan checks, the own checks on bad inputs, four-state simulation of the placed bank |
| `make bank`, `make top` | each level from synthesis through floorplan, power grid, placement, clock tree, global and detailed routing to `final.odb` and `final.gds`, and the bank's abstracts |
| `make signoff` | both levels from the committed files to GDS, `signoff run` on each, then the own checks, scan shift, four-state simulation, BIST simulation, flat timing and the hand-off views (scripts/signoff.sh) |
| `make checks LEVEL=...`, `make flat-timing` | the own checks of a level's final database, and timing across the hierarchy from both levels' final netlists and parasitics |
| `make power-modes` | power of the engine in each mode, both final netlists linked flat at TT with a stated vectorless activity (estimates) |
| `make xsim LEVEL=...`, `make scan-sim LEVEL=... SCAN_STAGE=final` | four-state reset simulation and scan shift simulation of a netlist |
| `make bist-sim`, `make final-sims` | March C- from the TAP on the top's final netlist with four copies of the bank's: clean, with a failing macro row, and with `trst_n` or `rst_n` in mid-BIST. `final-sims` runs it after the scan shift of both levels' final netlists |
| `make bench` | the testbench in Verilator outside `signoff` |
| `make model` | the Murphi models |
| `make proof-buffer` | the SBY proofs that the top's bank credits fill the header buffer to 16 headers and never beyond |
| `make proof-done` | the SBY proofs that the two surviving done-store mutants change no done-vector read in legal use |
| `make rc-calibration LEVEL=...` | fits the flow's wire values to a routed build's extracted parasitics and writes `flow/settings/LEVEL_rc.tcl` |
| `make pictures`, `make layout-pictures` | the placement pictures and the routed pictures in `doc/images/` |

`build/` holds every result. Stages rerun when the content of their inputs changes, so a restored `build/` with
a fresh checkout reruns only what changed, and an empty `build/` rebuilds everything from committed files. The
flow's stages run at thread counts pinned for each level in the Makefile (8, and 12 for the top's detailed
routing), since a run repeats exactly only at the same count. `THREADS` sets the checks' threads alone.

## Hand-off views

`make handoff` writes the views that chip integration takes for each level into `build/handoff/window_bank/` and
`build/handoff/window_engine/`: the GDS, a LEF abstract, the routed netlist, Liberty and SPEF at the slow, typical
and fast corners, and the SDC of each mode as signed off. It starts from the final databases, so after
`make signoff` it builds nothing but the views. The bank's abstract and Liberty views are the files that the top's
flow and sign-off read, and the top's Liberty views are written from its extracted parasitics, one corner per
OpenROAD session. Each level's `manifest.txt` names every file with its corner or mode, size and SHA-256, and the
commit that it was built from.

Every view is read back before the manifest is written. OpenROAD reads the abstract and compares it with the final
database, KLayout reads the GDS and compares it with the abstract, and sta reads the Liberty views, netlist, SPEF
and SDC together at each corner and in each mode. An error or an unexpected warning fails the target, and
`make handoff-bad-inputs` shows this on five damaged bank views. Note that the mode files source the sign-off
command's `/opt/signoff/sdc.tcl` for their port budgets. Views of databases built elsewhere are made with
`make handoff BUILD=DIR -o DIR/window_bank/final.odb ...`, as in runs/handoff-views.rst.
