# Sequence-window engine

The reliable-aggregation sequence-window engine of a collective switch ASIC, in ASAP7 at 850 MHz. It tracks 64
aggregation groups of up to 64 ranks, checks each header of two 96-bit header lanes against its group's 32-slot
window and its rank's highest-seen sequence, collects one header per expected rank in 64-bit arrival bitmaps, and
releases complete slots in sequence order on a 96-bit completion stream. The design has two levels: the top
`window_engine` and the partition `window_bank`, hardened once and placed four times. It holds 26 fakeregfile
SRAM macros, ten at the top and four in each bank.

![Placement of window_engine: four banks along the north edge, the top's logic and ten macros in the south strip](doc/images/window_engine_place.png)

![The routed bank, M3 to M7: the four register files on the west and east edges of the upper half](doc/images/window_bank_routed.png)

The first picture is the top's placement, drawn by `make pictures`: registers are coloured by unit (the header
datapath brown), other logic grey, macros and the four banks hatched. The second is the routed bank, drawn by
`make layout-pictures` from its GDS (M3 blue, M4 red, M5 green, M6 purple).

## Status

The design is not signed off. The bank is routed to GDS, and its whole `signoff run` ends OPEN with 26 checks
passed and two open: 16 load pins of one net over the slew limit by up to 6.4 ps, and the run record, which
waits for a run without misses. The top is placed, its tree built and its global route free of overflow. Its
detailed routing was stopped after nine passes with 526 markers left and falling, so the top has no GDS and no
sign-off run yet (runs/second-full-pass.rst). Every open item stands in `signoff/pending` with its figure.

The top's strip is sized at 40% utilization, below the starting 52%, because at 52% it did not route
(runs/strip-utilization.rst). RTL freeze is not declared. The top is not routed, and seven of the bank's 21
header-buffer entries are never filled through the engine's ports (doc/verification.rst), so the buffer depth
is still open. The RTL last changed at commit 8cf2f12.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 1.6 headers per cycle | 1.873 | bench `+test=workload`, commit 5065841 |
| Lockstep pattern | (recorded) | 2.000 headers per cycle | bench `+test=lockstep`, commit 5065841 |
| Mutants, top's draw | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 (`--seed 1`: 28 and 14) | doc/verification.rst, commit 2d2a5b8 |
| Mutants, bank's draw | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 with the bank bench (25 of 30 by the design's own bench) | bank sign-off, runs/second-full-pass.rst |
| Line and branch coverage | 90% | bank 100% and 100% in its run; top 98.6% and 97.2% | `signoff run --only coverage` |
| Bank size | about 27,000 cells | 27,098 synthesized, 24,150 logic cells routed | runs/second-full-pass.rst |
| Top's own size | about 18,000 cells | 39,788 synthesized | runs/trial-placement.rst |
| Bank setup and hold, every mode | met at SS and FF | +59.2 ps, +6.1 ps | bank sign-off, runs/second-full-pass.rst |
| Bank clock latency, skew, slew | within the budget of the Specification | 237 ps at SS, 62 ps, 31.6 ps at TT | bank sign-off |
| Bank slew at signal pins | 320 ps | 326.4 ps at 16 pins of one net, open | bank sign-off |
| Bank utilization, die | 53% at the start | 56.7% routed, 83.808 x 107.46 um | bank sign-off |
| Static IR drop, bank | 0.6% | 0.30% | bank sign-off |
| SLVT share, hold buffers, bank | at most 32%, under 8% of area | 0%, 5.54% | `make checks LEVEL=window_bank` |
| Scan chains, bank | within 2% of the longest | 937 to 938, 4 of 4 shift on the routed netlist | `make checks`, `scan_shift_sim` |
| Die | 2:1 | 335.232 x 167.94 um | runs/strip-utilization.rst |
| Top utilization | 52% at the start | 40% planned, open | runs/strip-utilization.rst |
| Top global route | no overflow | 0 overflows; setup -35.4 ps, hold +3.7 ps at its estimate | runs/second-full-pass.rst |
| Top detailed route | no markers | 526 after nine passes, stopped | runs/second-full-pass.rst |
| Own checks, top | as for the bank | at global route: SLVT 0%, hold buffers 4.10%, chains 1,313 to 1,315, utilization 42.8% | runs/second-full-pass.rst |
| Clock insertion and skew, flat | 595 ps, 100 ps | not measured: the top is not routed; top and banks met at 388 and 391 ps at SS at the tree stage | runs/second-full-pass.rst |
| Static IR drop, top | 1.8% | not run | |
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
| `scripts/` | own checks (floorplan, utilization, channels, SLVT share, hold buffers, chains, flat timing), scan and four-state simulation, CI and sign-off steps |
| `mk/` | make fragments for the own checks, the four-state simulation and sign-off |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys (with read_slang),
OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, Python 3 with the klayout module
(`$PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs Debian's
`rumur` and runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and lock through `signoff`, the bank through placement, early sign-off of both levels, floorplan checks, the own checks on bad inputs, four-state simulation of the placed bank |
| `make bank`, `make top` | each level from synthesis through floorplan, power grid, placement, clock tree, global and detailed routing to `final.odb` and `final.gds`, and the bank's abstracts |
| `make signoff` | both levels from the committed files to GDS, `signoff run` on each, then the own checks, scan shift, four-state simulation and flat timing (scripts/signoff.sh) |
| `make checks LEVEL=...`, `make flat-timing` | the own checks of a level's final database, and timing across the hierarchy from both levels' final netlists and parasitics |
| `make xsim LEVEL=...`, `make scan-sim LEVEL=... SCAN_STAGE=final` | four-state reset simulation and scan shift simulation of a netlist |
| `make bench` | the testbench in Verilator outside `signoff` |
| `make model` | the Murphi models |
| `make pictures`, `make layout-pictures` | the placement pictures and the routed pictures in `doc/images/` |

`build/` holds every result. Stages rerun when the content of their inputs changes, so a restored `build/` with
a fresh checkout reruns only what changed, and an empty `build/` rebuilds everything from committed files. The
flow's stages run at thread counts pinned for each level in the Makefile (8, and 12 for the top's detailed
routing), since a run repeats exactly only at the same count. `THREADS` sets the checks' threads alone.
