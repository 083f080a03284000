# Jambolan-MCC

Jambolan-MCC is the memory-consistency checker slice of a zero-knowledge prover accelerator, built as an ASAP7 hard macro clocked at 1,066 MHz (938 ps). It holds one 2,048-word page of a traced memory in eight 256 x 64 SRAMs, flags every access whose stored timestamp is not below the new one, and folds every read and write tuple into two running products over the quartic extension of BabyBear with three Montgomery lanes and a 48-entry register file, built as one copy beside each lane. The block sits in a 7:1 strip between the trace generator (north) and the page-staging buffer (south).

![Routed layout](runs/layout.png)

The picture is the final routed database of run 11 (commit `a65de49`; run 12 added four hold buffers to it and is not drawn), cells coloured by unit: banks (grey) in four mirrored pairs at the west end with the bank logic (yellow) in their channels, access (orange), decoder (red) and stream logic (light green) in the rows above them, then the sequencer (cyan) and, west to east, register file copy 0 (purple), lane 0 (blue), copy 1 (light purple), lane 1 (green), copy 2 (dark purple) and lane 2 (magenta), each in its own slice.

## Status

Release 1.0 is the commit tagged `release-1.0`. Its RTL, constraints, flow and checks are those of commit `b2a4945`, at which the release run made its checks, and the commits after that up to the tag change only records, documents and the pending list. Release 1.0 is **not signed off**, by two small misses of the project's own checks. Its database was built by run 9, the release run, from an empty build folder in a fresh clone of the repository, and `make signoff` on it gave SIGNOFF PASS from `signoff run` (27 checks passed) and two own checks failed, each by a hair: the clock tree check (one port register 30.7 ps from the mean arrival against the plan's 30 ps) and the floorplan check (register file copy 1's slice just past 0.55 after the ECO). The release column of the table below is run 9's (`runs/release.rst`).

After the release, the flow's ECO stage and one floorplan setting changed, each at the cause of one miss (`runs/clean_run.rst`): the copy slices are sized at 47% instead of 48%; the ECO sizes up the driver of any clock leaf more than 25 ps after the mean arrival on the extracted parasitics and puts a delay buffer ahead of any leaf more than 25 ps before it; it reads the extracted parasitics before the constraints, so that the port budgets count from the register that sign-off takes (run 9's FF hold margin of 0.6 ps came from that); it repairs slew and load 5% under their limits; and after its two repair rounds a hold-only pass repairs hold on the last round's extracted parasitics and reroutes only what it adds (run 11's last round had rerouted a net after its own hold repair, which left -8.3 ps at FF). Run 10 was one `make signoff` in a clean checkout (commit `2dc178a` for the ECO stage); run 11 took run 10's stages up to the finish stage and ran the ECO stage and every check again at commit `a65de49`; run 12 took run 11's two ECO rounds and ran the hold pass, the GDS and every check at commit `0482b38`, whose flow the current commit keeps (a later commit changes only a comment in the ECO stage).

Run 12's database passes every check of `signoff run` and every own check. Its `signoff run` still printed SIGNOFF FAIL, and only for the two pending rows that named the hold miss, which it reports as "nothing fails under the pending row: remove the row"; they are removed, and `signoff/pending` is empty. Run 12 is not a build from an empty folder, so the current commit is not yet signed off: that takes one `make signoff` from a clean checkout, which is the next run. Until then release 1.0 stays the hand-off.

RTL freeze holds, with the outline fixed at a die of 460.782 x 65.340 um (30,107.5 um2, 7.05:1) and a core of 458.622 x 61.020 um. After freeze the register file's read address registers moved into each copy and its write selects are sent decoded, with run 6 as the reason and a design review of the changed plan (`doc/design_review.rst`, RC-7 to RC-11). The clock plan was changed with run 7's measured reasons and reviewed again (RC-12 to RC-16).

| target | specification | release 1.0: run 9, commit `b2a4945` | run 12, commit `0482b38` | source |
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

What passes in the release run's `make signoff`: every check of `signoff run` that applies (design, bench, coverage with 99.5% of lines and 97.3% of branches, mutants with 30 of 30 and 20 of 20 control mutants killed, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals). `lock` is not applicable in the clone, which has no locked files beside it, and `signoff run --only lock` passed in the project's checkout. Own checks that passed: the four-state reset check, the scan shift simulation through all eight chains, the SLVT share, the register file slack and the read-back of the hand-off views (within 10 ps at SS and FF).

In run 12's `make signoff` (`lock` applies there, since the clone sits beside the project's folder) every item of `signoff run` passed but the two stale pending rows, and every own check passed: the four-state reset check, the scan shift simulation, the SLVT share, the register file slack, the views' read-back (within 10 ps at SS and FF), the clock tree check at SS and FF and the floorplan check.

What is open, with its cause:

- Sign-off of the current commit from an empty build folder (above).
- Release 1.0's two own-check misses (clock tree port register offset, copy 1's slice), which runs 10 to 12 closed with the fixes above. They stay misses of the release database, which was not rebuilt.
- Margins. Hold at FF is +9.9 ps and at TT +15.9 ps in run 12. The views' models are optimistic for hold at the outputs by up to 20.7 ps at SS on the release views (stated in the integration notes). The deck judged 66 of the die's 329 windows. The SRAMs have a typical-only view, so their paths, the power and the drop are estimates.
- `signoff run --release` on the release database gave SIGNOFF PASS (28 checks passed, `record` included). It was not run on run 12's database.

## Build and test

The project needs OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3 and the `signoff` command, which is the project's sign-off tool and judges every result. `make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, regenerates and compares the known-answer vectors and the schedule tables, runs the four-state reset check, runs `signoff` on the sources (lock, design, bench, coverage, mutants), synthesizes and places the block through scan stitching and detailed placement, holds the result to the floorplan and scan targets (each east unit in its slice), and runs `signoff --early` on it. From a clean clone of commit `2dc178a` with an empty HOME it passed in 17 minutes 34 seconds on this machine (8 threads for the flow, 4 for `signoff`), while run 10's detailed route ran beside it. Later commits change only the ECO stage, which it does not reach, records and documents.

`make signoff` builds everything from the sources (synthesis, scan, floorplan, grid, placement, clock tree, global and detailed routing, fill, extraction, two rounds of the ECO stage `flow/eco.tcl` on the routed database and its hold-only pass, the GDS and the hand-off views: GDS, LEF, Liberty at SS and FF, functional and physical netlists, SPEF and the SDC of each mode), reads the views back (`make check-views`), runs `signoff run signoff/jambolan_mcc.toml` whole, and then the project's own checks on the final database: the four-state reset check, a scan shift simulation through all eight chains, the SLVT share, the register file group's worst slack at SS, the clock tree's insertion and skew at SS and FF, and the floorplan check (each slice's utilization and every unit in its slice). Each own check is seen to fail on its bad input in `tests/cases`. The release run (run 9) built the database from an empty build folder in a fresh clone in about 3 h 24 min of stages, of which 47 minutes were detailed routing held stopped while another job had the memory, and its `make signoff` then took 25 minutes for the checks, which run side by side. It ran in three steps because the ECO and GDS steps were fixed while it ran; `runs/release.rst` gives the commits of each. Run 10 was one `make signoff` in a clean checkout: 3 hours 2 minutes in all (detailed route 59 minutes, each ECO round 33, the checks 31). Run 11 took run 10's stages up to the finish stage, which its commit does not change, and ran the ECO rounds, GDS and checks in 96 minutes.

Other targets: `make bench` (the testbench alone), `make model` (Murphi models, outside CI), `make place`, `make cts`, `make global-route`, `make route`, `make finish`, `make eco`, `make views`, `make check-views`, and `make own-checks CHECK_DB=...`. The integration notes for the parent are in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `rtl.f` lists them in order |
| tb/ | self-checking testbench and its reference model; `tb/models/` holds cell models for the project's own simulations |
| model/ | Python reference model and vector generator; Murphi models in `model/murphi/` |
| tests/cases/ | known-answer vectors and bad inputs for the project's own checks |
| tools/ | schedule generator and checker, own checks, view read-back, the integration notes' table generator and the DEF step ahead of streaming |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the Tcl stages of the flow, from floorplan to ECO and views |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (`plan.rst`, `interface.rst`), design review, integration notes, model checking |
| runs/ | run table, run records, sign-off figures and the layout picture |
