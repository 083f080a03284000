# Jambolan-MCC

Jambolan-MCC is the memory-consistency checker slice of a zero-knowledge prover accelerator, built as an ASAP7 hard macro clocked at 1,066 MHz (938 ps). It holds one 2,048-word page of a traced memory in eight 256 x 64 SRAMs, flags every access whose stored timestamp is not below the new one, and folds every read and write tuple into two running products over the quartic extension of BabyBear with three Montgomery lanes and a 48-entry register file. The block sits in a 7:1 strip between the trace generator (north) and the page-staging buffer (south).

![Placed layout](runs/layout.png)

The picture is the placed database of run 3, cells coloured by unit: banks (grey) in four mirrored pairs at the west end, bank logic (yellow) in their channels, access (orange), sequencer (cyan) and stream logic above them, then lane 0 (blue), the register file (purple) with lane 1 (green) around it, and lane 2 (magenta).

## Status

The design is **not signed off**. The RTL, testbench, reference model and protocol models are complete at full size, and the flow reaches placement with every path group inside the period. One trial of the clock tree stage left -4.6 ps on the register file group (run 4). A trial global route of the placement ended with 253,406 overflow, all of it in the register file's slice (run 4 record), so the register file's structure must change before routing. Routing, GDS and a whole `signoff run` have not been run yet. Figures below come from commit `5740e24` and name their run (`runs/README.rst`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| period | 938 ps | 938 ps in every run | all |
| setup at SS 0.63 V 100 C, OCV 5% | slack ≥ 0 | +1.8 ps | run 3, placement, ideal clock |
| register file group worst setup slack | ≥ 0, no exceptions | +1.8 ps | run 3, placement, ideal clock |
| hold at SS and FF | slack ≥ 0 | -4.5 ps after the tree trial, placement parasitics | run 4 |
| access interval | ≤ 20 cycles (3 lanes) | 20.000 cycles | bench workload |
| swept word interval | ≤ 10 cycles (3 lanes) | 9.958 cycles | bench workload |
| lanes | 2 to 4 | 3 | first synthesis |
| cells | about 52,000 | 60,389 after synthesis | run 1 |
| outline | about 7:1, 53% at start | die 436.00 x 62.10 um (7.02:1), 53.0% at start, 56.4% placed | run 3 |
| SLVT share | ≤ 35% of cells | 23.4% | run 3 |
| signal layers | M1 to M7 | not routed yet | none |
| static IR drop | ≤ 3% per rail | not measured | none |
| DRC, LVS, antennas | clean | not run | none |

What passes now: `signoff run signoff/jambolan_mcc.toml --only lock,design,bench,coverage,mutants` (99.5% of lines, 97.2% of branches, 27 of 30 mutants and 20 of 20 control mutants caught), the schedule checker, the known-answer vectors, the four-state reset check, both Murphi models, and the own checks on the stitched database of run 2 (scan shift through all eight chains, SLVT share, register file slack). RTL freeze is not declared yet. What is open is listed in `signoff/pending` and in the run table (`runs/README.rst`).

## Build and test

The project needs OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the `signoff` command, which is the project's sign-off tool and judges every result. `make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, regenerates and compares the known-answer vectors and the schedule tables, runs the four-state reset check, runs `signoff` on the sources (lock, design, bench, coverage, mutants), synthesizes and places the block through scan stitching and detailed placement, holds the result to the floorplan and scan targets, and runs `signoff --early` on it. From a clean checkout it took 11 minutes 39 seconds on this machine (8 threads for the flow, 4 for `signoff`), and gave the run 3 figures again.

Other targets: `make bench` (the testbench alone), `make model` (Murphi models, outside CI), `make place` (flow through detailed placement), `make own-checks CHECK_DB=...` (scan shift, SLVT share, register file slack on a database).

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `rtl.f` lists them in order |
| tb/ | self-checking testbench and its reference model; `tb/models/` holds cell models for the project's own simulations |
| model/ | Python reference model and vector generator; Murphi models in `model/murphi/` |
| tests/cases/ | known-answer vectors and bad inputs for the project's own checks |
| tools/ | schedule generator and checker, own checks |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the Tcl stages of the flow |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (`plan.rst`, `interface.rst`), design review, model checking |
| runs/ | run table, run records and the layout picture |
