# Sequence-window engine

The reliable-aggregation sequence-window engine of a collective switch ASIC, in ASAP7 at 850 MHz. It tracks 64
aggregation groups of up to 64 ranks, checks each header of two 96-bit header lanes against its group's 32-slot
window and its rank's highest-seen sequence, collects one header per expected rank in 64-bit arrival bitmaps, and
releases complete slots in sequence order on a 96-bit completion stream. The design has two levels: the top
`window_engine` and the partition `window_bank`, hardened once and placed four times. It holds 26 fakeregfile
SRAM macros, ten at the top and four in each bank.

![The top's layout: two rows of two hatched banks with their register files, and the band between them with the top's ten register files](doc/images/window_engine_routed.png)

The routed top of release 1.3.1, 155.52 x 311.04 um, drawn from its GDS by `make layout-pictures`: the four banks (hatched, the
south row mirrored) with their register files, the band between them holding the top's logic and its ten register
files, and the opening in M8 and M9 over the clock pin at the south-west bump site.

## Status

**Release 1.3.1 is release 1.3 laid out again with the clock pin one M7 track wide.** Release 1.3's GDS (commit
e47ab0f), that of its identity change and the top's GDS of every earlier release break the kit's rule M7.W.3 at
the clock pin, (27.792, 30.712) um: the pin was 0.064 um wide on M7, twice the minimum width. The sign-off command checks a die this large in a sample of
windows, and its sample did not hold the pin. The pin is now 0.032 x 0.384 um, and the top was built again from
its floorplan through the release 1.2 and 1.3 ECOs and the identity change (run record Clock pin width and
full-die layout rules). `make signoff RELEASE=1` at commit 49d6b47, in a build folder whose bank and top were
built from empty and then reused where their inputs were unchanged, passed 22 of 22 steps: `signoff run
--release` ends SIGNOFF PASS for `window_bank` (29 checks), the changed `window_engine` (32 checks) and the
identity change 0x555 (31 checks), and `make layout-rules` finds no marker of a rule outside the stock list over
the whole die of the bank, the top and the identity change (M1 to M9, V1 to V8). `signoff/pending` is empty.
The ECOs repeat their figures on the new layout: 77 cells added, 23 registers replaced, none moved and 152 nets
routed again for release 1.3, and the worst setup and hold of the top are +9.8 ps and +5.7 ps. The bank did not
change. The table of targets gives the release 1.3.1 build's figures unless a row names another run.

Release 1.3 repairs two behaviours of release 1.2 as an ECO on release 1.2's routed top. The issue arbiter's
round-robin turn passes only when a lane issues in a clash, so two lanes of counter reads share the freed response
entries, and `trst_n` clears or sets the TAP's registers asynchronously, with `tck` stopped or running
(Specification, sections Header lane and Resets). The tests of both repairs fail on release 1.2's RTL and pass on
the patched RTL. The metal-only identity change with the test value 0x555 reads 32'h25E0_1AAB from the TAP.

The scripts, patches and sign-off configuration of the release 1.2 ECO (`flow/eco_functional.tcl`, `eco/rtl.patch`,
`eco/bench.patch`, `signoff/window_engine_eco.toml`) stay in the tree, since release 1.3 starts from the top they
build; their own sign-off is out of the release run and CI, and runs as it was signed off at commit aabc710.

| Release | Commit | What changed | Verdicts | Run record |
|---|---|---|---|---|
| 1.0 | c8f8ee0 | first release: the top in a band between two rows of banks, with M7 straps every 2.7 um | SIGNOFF PASS at both levels with `--release`; `make signoff` passed 12 of 13 steps, and the top's channel check failed on a list of planned widths that predated the band (fixed in commit b5c51fa) | Release 1.0 |
| 1.1 | 5ba090c | all 16 entries of each bank's header buffer take a header, with 24 credits a bank in the top (commit 20470c1); the top closed again at that depth, with a leaf buffer beside each bank clock pin (commit ddcb5f0) | SIGNOFF PASS at both levels with `--release`; `make signoff RELEASE=1` passed 13 of 13 steps | Release 1.1, second build (the first build, which missed four items at the top: Release 1.1) |
| 1.2 | aabc710 | ECO of release 1.1's top: last-release flag (bit 32), IDCODE version 2 with metal-set identity straps, flat hand-off SDC | SIGNOFF PASS at both levels with `--release`; `make signoff RELEASE=1` passed 14 of 15 steps from an empty build, and the BIST step passed after its testbench fix | Release 1.2 ECO |
| 1.3 | e47ab0f | ECO of release 1.2's top: the round-robin turn passes only when a lane issues in a clash; `trst_n` resets the TAP asynchronously | SIGNOFF PASS at both levels and for the identity change with `--release`; `make signoff RELEASE=1` from an empty build passed 16 of 19 steps, and 19 of 19 when run again in the same folder after two fixes. Its GDS breaks M7.W.3 at the clock pin, outside the sign-off command's sample: replaced by 1.3.1 | Release 1.3 ECO |
| 1.3.1 | 49d6b47 | release 1.3 built again from the top's floorplan with the clock pin 0.032 um wide; layout rules over the whole die | SIGNOFF PASS at both levels and for the identity change with `--release`; `make signoff RELEASE=1` passed 22 of 22 steps in a folder built from empty, not in one run from empty | Clock pin width and full-die layout rules |

RTL freeze is declared at commit 667b11c, which sets `BANK_DEPTH` to the planned 16. Each RTL change after it
rests on a failing proof or simulation (run records The bank credit rule and Simulations on the final netlists).
In release 1.0 entry 15 of each header buffer never held a header.

The specification's die goal (48,500 um2 at the top, 8,200 um2 for the bank) and the 2:1 outline give a bank of
77.76 x 105.3 um. With the banks in one row, the top's strip did not finish global routing at 52% in five
arrangements (run record Top floorplan at 52%), so the die stands upright with the banks in two rows of two and the
top at 51.6% of the 100.44 um band between them (Design review, fourth round).

Open, with no check missed:

- The repairs of release 1.3 were simulated at gate level on the final netlist without delays only, and the BIST
  simulation from the TAP has its `trst_n` cases with `tck` running (run record Release 1.3 ECO).
- The global-route stage reads the constraints before it has parasitics, so its port budgets rest on a reference
  register chosen on bare wires. The ECO stage sets them again on the routed database.
- The top's setup repair at global route keeps its buffers, because buffer removal once stopped the router with
  GRT-0228. On a copy of the release's tree database the same repair with removal allowed removes no buffer and
  finishes, so the case could not be reproduced and its cause in the router is unknown.
- The ECOs' detailed routes also moved nets that the changes did not touch: 20 in release 1.2, a gated clock leaf
  among them, and 27 in release 1.3, no clock net among them. The goals on nets routed again bound them, and
  keeping the router off them was not tried.
- The front-end rules and V0, drawn inside the library's cells, are checked on the top only in the sign-off
  command's sample of windows; the check over the whole die covers M1 to M9 and V1 to V8. Its markers in rules
  that the sign-off command counts as broken by stock blocks too (M1.S.2, M4.S.5 and the grids' via arrays among
  them) are counted and not judged (run record Clock pin width and full-die layout rules).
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
| Bank slew, DRC, LVS | met; no class of DRC error beyond a stock block's | met; 0 in sign-off's windows and 0 markers of other rules over the whole die (M1 to M9, V1 to V8, and the line-end gaps); pass | bank sign-off, `make signoff` step bank-rules |
| Static IR drop, bank | 0.6% | 0.213% VDD, 0.209% VSS (estimates) | bank sign-off |
| SLVT share, hold buffers, chains, bank | at most 32%, under 8% of area, within 2% | 0%, 5.33%, 837 to 838 | `make checks LEVEL=window_bank` |
| Die | 2:1, at most 48,500 um2 | 155.52 x 311.04 um, 48,373 um2 | top sign-off (goals) |
| Top utilization | 52% at the start | 51.6% planned, 56.63% of the core outside the banks after the release 1.3 ECO | run record The top in a band between two rows of banks, `make checks LEVEL=window_engine` |
| Top global route | no overflow | 0 after 10 extra iterations | top flow |
| Top detailed route | no markers | 14 after ten passes, 0 after the ECO stage | top flow |
| Release 1.2 ECO | no start cell moved, only touched nets routed | 51 cells added (40 by sign-off's count, which leaves out unloaded tie cells), 1 removed, 0 moved, 96 nets routed again (the cone's 76 and 20 neighbours that the router moved); on the release 1.3.1 layout the script again adds 51, removes 1, moves none and routes the cone's 76 again (its own sign-off not run there) | release 1.2 top sign-off (frozen, goals), run record Release 1.2 ECO; `make eco-functional` for release 1.3.1 |
| Release 1.3 ECO | no start cell moved, only touched nets routed | on the release 1.3.1 layout as on release 1.3's: 77 cells added, 23 registers replaced, 0 moved, 152 nets routed again (125 changed or new and 27 neighbours that the router moved); turn and TAP registers proved equal to the resynthesized patched RTL | top sign-off (frozen, goals, equiv, rtl) |
| Turn and TAP reset repairs | lanes share freed entries; `trst_n` resets the TAP without `tck` | 503 and 503 reads at one ready cycle in two (longest gaps 4 and 5 cycles), 380 and 380 at one in four; readies rise 203 cycles after `trst_n` in mid-BIST with `tck` stopped; all four new tests fail on release 1.2's RTL; both planted faults caught | top sign-off (bench, gatesim, faults), `make eco13-bench-frozen` |
| Last-release flag and IDCODE | bench checks bit 32 on every release record, IDCODE read from the TAP | 12 of 12 runs on the patched RTL, both stuck-at faults on bit 32 caught, 32'h25E0_1001 read on the final netlist; 32'h25E0_1AAB with the test identity 0x555 | top sign-off (bench, faults), `make signoff` steps top-idcode, identity-read |
| Top setup and hold, every mode | met at SS and FF | +9.8 ps at SS (shift +147.3 ps), +5.7 ps at FF; TAP reset removal +65.7 ps at FF | top sign-off |
| Top's own size | 39,800 cells planned | 40,276 synthesized for release 1.1 (40,070 from the release 1.3 RTL), 44,407 placed after the release 1.3 ECO | top sign-off |
| Engine size | about 126,000 placed cells (estimate) | 149,783 placed | top and bank sign-off |
| Power at TT, sustained workload | (recorded) | 153.7 mW for the engine (estimate) | top sign-off |
| Power by mode (vectorless) | (recorded) | func 187, shift 64, capture 259, bist 187 mW (estimates) | `make power-modes` on release 1.1, second build; not run on release 1.3 |
| Top clock latency, skew, slew | within the Specification's budget | 415.8 ps at SS, 97.3 ps, 37.5 ps; port registers within 24.9 ps of their mean | top sign-off |
| Clock through both levels, flat, every mode | insertion 595 ps, skew 100 ps | 456.0 ps and 74.1 ps at slow, 281.7 ps and 54.6 ps at fast; setup +9.8 ps, hold +14.9 ps at slow and +5.7 ps at fast; 19,417 of 19,417 clock pins | `make signoff` step flat-timing |
| Top slew, DRC, LVS | met; no class of DRC error beyond a stock block's | met; 0 in sign-off's windows (103 of 512) and 0 markers of other rules over the whole die, for the top and for the identity change; pass | top sign-off, `make signoff` steps top-rules, identity-rules |
| Static IR drop, top | 1.8% | VDD 1.394%, VSS 1.599% (estimates) | top sign-off |
| Scan shift, final netlists | every chain | bank 4 of 4, top 16 of 16 through the banks | `make signoff` steps bank-scan, top-scan |
| Four-state reset simulation, final netlists | outputs known | bank 7, top 21 control outputs known for 400 cycles | `make signoff` steps bank-xsim, top-xsim |
| March C- BIST from the TAP, final netlists | passes, reports the failing macro and row | 7 of 7 cases: clean, failing rows in macros 5, 9 and 19 reported, `trst_n` and `rst_n` in mid-BIST | `make signoff` step top-bist |
| Hand-off views | read back | 128 items per level; the flat SDC times exactly as the original constraints (0.000 ps apart) in every mode and corner | `make signoff` step handoff (128 items); the 0.000 ps comparison on release 1.1 (Integration notes, section Hand-off views) |

Figures that cross a register file rest on its typical-only Liberty, so they are estimates.

## Build

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys (with read_slang),
OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, Python 3 with the klayout module
(`$PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs Debian's
`rumur`, and the proofs need SymbiYosys (`sby`) with Yices and Z3.

| Command | What it does |
|---|---|
| `make bank`, `make top` | each level from synthesis to `final.odb` and `final.gds`, and the bank's abstracts |
| `make signoff` | both levels from the committed files to GDS, `signoff run` on each, the own checks, simulations and hand-off views |
| `make handoff` | the views that chip integration takes, written from the final databases and read back |
| `make ci` | the test command that runs on every landing |

`build/` holds every result, and a stage reruns only when the content of its inputs changes. The other commands,
the layout of the repository and the hand-off views are described in the Integration notes (sections Building
and Hand-off views).
