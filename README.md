# Jambolan-MCC

Jambolan-MCC is the memory-consistency checker slice of a zero-knowledge prover accelerator, built as an ASAP7 hard macro clocked at 1,066 MHz (938 ps). It holds one 2,048-word page of a traced memory in eight 256 x 64 SRAMs, flags every access whose stored timestamp is not below the new one, and folds every read and write tuple into two running products over the quartic extension of BabyBear with three Montgomery lanes and a 48-entry register file, built as one copy beside each lane. The block sits in a 7:1 strip between the trace generator (north) and the page-staging buffer (south).

![Routed layout](runs/layout.png)

The picture is the final routed database of run 13 (release 1.1, commit `feb395a`), which run 14 (release 1.2) rebuilt unchanged; cells coloured by unit: banks (grey) in four mirrored pairs at the west end with the bank logic (yellow) in their channels, access (orange), decoder (red) and stream logic (light green) in the rows above them, then the sequencer (cyan) and, west to east, register file copy 0 (purple), lane 0 (blue), copy 1 (light purple), lane 1 (green), copy 2 (dark purple) and lane 2 (magenta), each in its own slice.

## Status

**Release 1.2 is signed off.** It is the commit tagged `release-1.2`; its RTL, constraints, flow and checks are those of commit `8dc02bb`, and the commits after that up to the tag change only records and documents. Run 14 built its database from an empty build folder in a fresh clone of the repository with one `make signoff SIGNOFF_ARGS=--record`, which gave SIGNOFF PASS from `signoff run` (28 checks passed, `lock` included) and passed every own check; `signoff run --release` then gave SIGNOFF PASS (29 checks passed, `record` included). `signoff/pending` is empty. The figures of the table below are run 14's (`runs/release_1_2.rst`), and the hand-off views and integration notes (`doc/integration.rst`) are those of release 1.2.

Release 1.2 has release 1.1's layout: its RTL, constraints and flow stages are those of release 1.1, and run 14 repeated run 13's stage reports and sign-off figures exactly. It changes the hand-off timing models. Release 1.1's models gave each output a single clock-to-output from the block's late paths, so a parent that timed hold with them took the outputs to change up to 20.8 ps (SS) and 11.1 ps (FF) later than they do. Release 1.2 adds an early model at each corner for hold (`read_liberty -min` in OpenSTA), sets both models' output tables from the block's own late and early arrivals, and its read-back compares every signal port but `clk`, `rst_n`, `scan_en` and `test_mode` (204 inputs and 140 outputs, early and late at the outputs) instead of 16 ports.

Release 1.0 (tag `release-1.0`, flow of commit `b2a4945`, run 9) passed `signoff run` but missed two of the project's own checks by a hair: one port register 30.7 ps from the mean clock arrival against the plan's 30 ps, and register file copy 1's slice just past 0.55 after the ECO (`runs/release.rst`). Between the releases the flow changed at the cause of each miss that later runs found (`runs/clean_run.rst`): the copy slices are sized at 47% instead of 48%; the ECO sizes up the driver of any clock leaf more than 25 ps after the mean arrival on the extracted parasitics and puts a delay buffer ahead of any leaf more than 25 ps before it; it reads the extracted parasitics before the constraints, so that the port budgets count from the register that sign-off takes (release 1.0's FF hold margin of 0.6 ps came from that); it repairs slew and load 5% under their limits (run 10 missed the slew limit by 0.1 ps); and after its two repair rounds a hold-only pass repairs hold on the last round's extracted parasitics and reroutes only what it adds (run 11's last round had rerouted a net after its own hold repair, which left -8.3 ps at FF). Run 12 tried the hold pass on run 11's rounds, and run 13 built the release from nothing.

RTL freeze holds, with the outline fixed at a die of 460.782 x 65.340 um (30,107.5 um2, 7.05:1) and a core of 458.622 x 61.020 um. After freeze the register file's read address registers moved into each copy and its write selects are sent decoded, with run 6 as the reason and a design review of the changed plan (`doc/design_review.rst`, RC-7 to RC-11). The clock plan was changed with run 7's measured reasons and reviewed again (RC-12 to RC-16).

| target | specification | release 1.0: run 9, commit `b2a4945` | releases 1.1 and 1.2: runs 13 and 14, commits `feb395a` and `8dc02bb` | source |
| --- | --- | --- | --- | --- |
| period | 938 ps | 938 ps | 938 ps | every run |
| setup at SS 0.63 V 100 C, OCV 5% | slack ≥ 0 | +15.0 ps (TT +133.3, FF +180.4 ps); shift +7.5 ns | +15.1 ps (TT +110.0, FF +163.5 ps) | signoff, extracted |
| register file group worst setup slack | ≥ 0, no exceptions | +167.5 ps at SS (hold +27.9 ps SS, +9.0 ps FF) | +213.8 ps at SS (hold +25.4 ps SS, +9.3 ps FF) | own script, extracted |
| hold at SS and FF, both modes | slack ≥ 0 | +15.7 ps at SS, +0.6 ps at FF (`rec_data[52]`) | +21.8 ps at SS, +9.9 ps at FF (`u_decoder/cfg_coef[8]`) | signoff, extracted |
| input and output delay 375 ps north, 469 ps south | met | met; port skew 31.0 ps at SS (limit 46.9 ps); worst port register 30.7 ps from the mean against the plan's 30 ps (miss) | met; port skew 21.1 ps at SS; worst port register 20.8 ps from the mean | signoff; own clock check |
| clock tree | plan: mean ≤ 550 ps, skew ≤ 100 ps at SS | mean 500.9 ps, skew 76.3 ps | mean 482.6 ps, skew 51.9 ps; clock pin slew 25.3 ps at TT (limit 60) | own clock check; signoff |
| access interval | ≤ 20 cycles (3 lanes) | 20.000 cycles | 20.000 cycles | bench workload in signoff |
| swept word interval | ≤ 10 cycles (3 lanes) | 9.958 cycles | 9.958 cycles | bench workload in signoff |
| lanes | 2 to 4 | 3 | 3 | first synthesis |
| cells | about 52,000 | 68,458 after synthesis with the register file copies (reason in `doc/plan.rst`), 76,491 after routing | 68,458 after synthesis, 76,355 after routing | synthesis, own SLVT script |
| outline | about 7:1, 53% at start | die 460.782 x 65.340 um (7.05:1), 53.0% at start, 60.1% routed | the same outline, 60.0% routed; every copy slice at most 0.54 (run 9: 0.5504, miss) | floorplan check |
| SLVT share | ≤ 35% of cells | 22.7% | 22.8% | own script |
| signal layers | M1 to M7 | M2 to M7 signals, M5 to M7 clock, M8 and M9 grid only | the same | signoff |
| static IR drop | ≤ 3% per rail, 1.5 mW per SRAM | 1.08% VDD, 0.85% VSS at 55.8 mW on the workload | 0.96% VDD, 1.14% VSS at 56.0 mW on the workload | signoff (SRAM share an estimate) |
| DRC, LVS, antennas | clean | router 0 markers; deck 0 markers beyond a stock block's rules (66 of 329 windows judged); LVS clean | the same (66 windows judged) | signoff; ASAP7 has no antenna rules |

In release 1.0's run (run 9), `make signoff` passed every check of `signoff run` that applied (design, bench, coverage with 99.5% of lines and 97.3% of branches, mutants with 30 of 30 and 20 of 20 control mutants killed, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals). `lock` is not applicable in the clone, which has no locked files beside it, and `signoff run --only lock` passed in the project's checkout. Own checks that passed: the four-state reset check, the scan shift simulation through all eight chains, the SLVT share, the register file slack and the read-back of the hand-off views (within 10 ps at SS and FF).

In run 13's `make signoff`, and again in run 14's, every check of `signoff run` passed: lock, design, bench, coverage (99.5% of lines, 97.3% of branches), mutants (30 of 30, and 20 of 20 in control logic), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals, and `record` in the release run. Every own check passed: the four-state reset check, the scan shift simulation through all eight chains, the SLVT share, the register file slack, the views' read-back (within 10 ps at SS and FF; in run 14 every compared slack of the late and early models agreed with the block to within 0.05 ps), the clock tree check at SS and FF and the floorplan check.

What is not closed:

- Nothing of the sign-off is open on release 1.2.
- Release 1.0's two own-check misses stay misses of the release 1.0 database, which was not rebuilt; release 1.1 replaced it. Release 1.1's timing models hide up to 20.8 ps of hold at the outputs from a parent that reads them; release 1.2 replaces them.
- Margins. Hold at FF passes by 9.9 ps (`u_decoder/cfg_coef[8]`) and at TT by 15.9 ps. The deck judged 66 of the die's 329 windows. The SRAMs have a typical-only view, so their paths, the power and the drop are estimates.
- The ECO's log lists at most 20 hold endpoints a path group in each mode and corner, so its counts above 20 are lower bounds (`runs/release_1_1.rst`). The flow's own shift-mode timing leaves the registers behind clock gates untimed (OpenSTA passes no edge through a gate whose SE is held at 1); sign-off times them, and the functional repair covers their paths.

## Build and test

The project needs OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3 and the `signoff` command, which is the project's sign-off tool and judges every result. `make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, regenerates and compares the known-answer vectors and the schedule tables, runs the four-state reset check, runs `signoff` on the sources (lock, design, bench, coverage, mutants), synthesizes and places the block through scan stitching and detailed placement, holds the result to the floorplan and scan targets (each east unit in its slice), and runs `signoff --early` on it. From a clean clone of commit `ee473e0` with an empty HOME it passed in 17 minutes 59 seconds on this machine with nothing else running (8 threads for the flow, 4 for `signoff`), under the 20-minute target. Earlier: 17 minutes 2 seconds from `5194847` (the `release-1.2` tag), idle; 18 minutes 54 seconds from `070efd2` on an idle machine; 20 minutes 19 seconds from `feb395a` beside run 13's detailed route; 20 minutes 7 seconds from `8dc02bb` at the lowest priority beside run 14's first stages. Later commits change only records and documents.

`make signoff` builds everything from the sources (synthesis, scan, floorplan, grid, placement, clock tree, global and detailed routing, fill, extraction, two rounds of the ECO stage `flow/eco.tcl` on the routed database and its hold-only pass, the GDS and the hand-off views: GDS, LEF, late and early Liberty models at SS and FF, functional and physical netlists, SPEF and the SDC of each mode), reads the views back (`make check-views`), runs `signoff run signoff/jambolan_mcc.toml` whole, and then the project's own checks on the final database: the four-state reset check, a scan shift simulation through all eight chains, the SLVT share, the register file group's worst slack at SS, the clock tree's insertion and skew at SS and FF, and the floorplan check (each slice's utilization and every unit in its slice). Each own check is seen to fail on its bad input in `tests/cases`. Run 14, the release 1.2 run, took 4 hours 9 minutes from an empty build folder in one `make signoff`: detailed routing 71 minutes, the ECO rounds 39 and 38, the hold pass 33, the views and checks 35, with a CI run beside its first stages (`runs/release_1_2.rst`). Alone, run 10 took 3 hours 2 minutes to the end of its checks without the hold pass.

Other targets: `make bench` (the testbench alone), `make model` (Murphi models, outside CI), `make place`, `make cts`, `make global-route`, `make route`, `make finish`, `make eco`, `make views`, `make check-views`, and `make own-checks CHECK_DB=...`. The integration notes for the parent are in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `rtl.f` lists them in order |
| tb/ | self-checking testbench and its reference model; `tb/models/` holds cell models for the project's own simulations |
| model/ | Python reference model and vector generator; Murphi models in `model/murphi/` |
| tests/cases/ | known-answer vectors and bad inputs for the project's own checks |
| tools/ | schedule generator and checker, own checks, view read-back, the integration notes' table generator, the run records' worst-path table and the DEF step ahead of streaming |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the Tcl stages of the flow, from floorplan to ECO and views |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (`plan.rst`, `interface.rst`), design review, integration notes, model checking |
| runs/ | run table, run records, sign-off figures and the layout picture |
