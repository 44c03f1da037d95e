# Sequence-window engine

The reliable-aggregation sequence-window engine of a collective switch ASIC, in ASAP7 at 850 MHz. It tracks 64
aggregation groups of up to 64 ranks, checks each header of two 96-bit header lanes against its group's 32-slot
window and its rank's highest-seen sequence, collects one header per expected rank in 64-bit arrival bitmaps, and
releases complete slots in sequence order on a 96-bit completion stream. The design has two levels: the top
`window_engine` and the partition `window_bank`, hardened once and placed four times. It holds 26 fakeregfile
SRAM macros, ten at the top and four in each bank.

![Placement of window_engine: four banks along the north edge, the top's logic and ten macros in the south strip](doc/images/window_engine_place.png)

The picture is the top's trial placement, drawn by `make pictures`: registers are coloured by unit (the header
datapath brown), other logic grey, macros and the four banks hatched.

## Status

The design is not signed off. The RTL, testbench, models, constraints and the flow through placement with scan chains exist
for both levels; clock trees, routing, GDS and a whole `signoff run` do not yet. Every open item stands in
`signoff/pending` with its reason.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 1.6 headers per cycle | 1.873 | bench `+test=workload`, commit 5065841 |
| Lockstep pattern | (recorded) | 2.000 headers per cycle | bench `+test=lockstep`, commit 5065841 |
| Bench, lock, design | pass | pass (16 of 16 bench items) | `signoff run --only lock,design,bench`, commit 16c84fc |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 5 survivors listed in the Verification notes | `signoff run --only mutants` on the bench of commit 02ba7f3 |
| Bank size | about 27,000 cells | 27,098 synthesized at BANK_DEPTH 21 | runs/bank-depth-sizing.rst |
| Top's own size | about 18,000 cells | 39,788 synthesized | runs/trial-placement.rst |
| Placed setup WNS at SS, bank | within about 60 ps of 1.176 ns | +0.167 ns, with scan flops | runs/scan-placement.rst |
| Placed setup WNS at SS, top | within about 60 ps of 1.176 ns | +0.027 ns, with scan flops | runs/scan-placement.rst |
| Scan chains | within 2% of the longest | bank 937 to 938, top segments 376 to 377 | runs/scan-placement.rst |
| Scan shift simulation | every chain | 4 of 4 bank chains, 16 of 16 flat top chains, on placed netlists | `make scan-sim`, runs/scan-placement.rst |
| Utilization, bank / top strip | 53% / 52% at the start | 52.3% / 52.4% placed | runs/scan-placement.rst |
| Die | 2:1 | 321.408 x 160.92 um | runs/trial-placement.rst |
| Clock insertion and skew | 595 ps, 100 ps | not built yet | |
| Static IR drop | 0.6% bank, 1.8% top | not run yet | |
| SLVT share, hold buffers | at most 32%, under 8% of area | not run yet | |

Figures at placement rest on ideal clocks and on the register files' typical-only Liberty, so they are
estimates.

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
| `scripts/` | own checks: floorplan and scan targets, CI steps |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, Tcl with tcllib, Python 3 with the klayout module (`$PYTHON_EXE`) and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs Debian's `rumur` and runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and lock through `signoff`, the bank through placement, early sign-off of both levels, floorplan checks |
| `make bank`, `make top` | synthesis, floorplan, power grid and placement of each level, and the bank's abstracts |
| `make bench` | the testbench in Verilator outside `signoff` |
| `make model` | the Murphi models |
| `make pictures` | the placement pictures in `doc/images/` |

`build/` holds every result. Stages rerun when the content of their inputs changes, so a restored `build/` with
a fresh checkout reruns only what changed, and an empty `build/` rebuilds everything from committed files.
