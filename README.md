# Jambolan-MCC

Jambolan-MCC is the memory-consistency checker slice of a zero-knowledge prover accelerator, built as an ASAP7 hard macro clocked at 1,066 MHz (938 ps). It holds one 2,048-word page of a traced memory in eight 256 x 64 SRAMs, flags every access whose stored timestamp is not below the new one, and folds every read and write tuple into two running products over the quartic extension of BabyBear with three Montgomery lanes and a 48-entry register file, built as one copy beside each lane. The block sits in a 7:1 strip between the trace generator (north) and the page-staging buffer (south).

![Routed layout](runs/layout.png)

The picture is the final routed database of run 18 (release 1.3, commit `0ca9a96`); cells coloured by unit: banks (grey) in four mirrored pairs at the west end with the bank logic (yellow) in their channels, access (orange), decoder (red) and stream logic (light green) in the rows above them, then the sequencer (cyan) and, west to east, register file copy 0 (purple), lane 0 (blue), copy 1 (light purple), lane 1 (green), copy 2 (dark purple) and lane 2 (magenta), each in its own slice.

## Status

**Release 1.3 is signed off.** Its RTL, constraints, flow and checks are those of commit `0ca9a96`, and the commits after it change only records, documents and the power breakdown tool, which reads signoff's report after a run. Run 18, one `make signoff SIGNOFF_ARGS=--record` from an empty build folder in a clean checkout of `0ca9a96`, gave SIGNOFF PASS from `signoff run` (28 checks passed, `lock` included) and passed every own check and the views' read-back; `signoff run --release` then gave SIGNOFF PASS (29 checks passed, `record` included). `signoff/pending` is empty. The figures of the table below are run 18's (`runs/release_1_3.rst`) against run 14's, and the hand-off views and integration notes (`doc/integration.rst`) are those of release 1.3.

Release 1.3 lowers the power on the sustained workload from 56.02 mW to 45.18 mW at TT, with the same outline, clock, port budgets and throughput. The changes act at the causes that the breakdown of release 1.2's power report showed (`runs/power_1_2.rst`):

- The clock tree stage pads its branches with HB1xp67 delay cells instead of BUFx12, and puts the padding behind a clock gate whose enable has the slack, where it toggles only while the gate is open. Release 1.2's 602 padding cells stood ahead of the gates and drew 4.43 mW, 381 of them ahead of register file entry gates that open only on a write.
- Each lane's five `addend_b` stages, its x11 rows and a new write-back value register load only for an operation that uses them, each group behind its own clock gate. The write data into every entry of the three copies, which release 1.2 took from the accumulator on every valid operation, now changes only on a write-back or a capture.
- The register file copies' cells start as LVT after synthesis, and timing repair takes SLVT back only where a path needs it.

The RTL change after freeze was reviewed with the requirements and the changed plan alone (`doc/design_review.rst`, RC-17 to RC-20).

## Releases

Each release is named by two commits: the one whose RTL, constraints, flow and checks built it, and the one that holds its record. To rebuild a release, clone the repository, check out its flow commit, make `build/` an empty folder, and run `make signoff`. At 8 threads a stage the flow repeats exactly (run 14 repeated run 13's stage reports and final DEF byte for byte, and run 18 repeated the stage figures, sign-off record and layout picture of runs 15 and 17).

| release | flow commit | record commit | run | sign-off |
| --- | --- | --- | --- | --- |
| 1.0 | `b2a4945` | `9ce6cd3` | 9 | SIGNOFF PASS; two own checks missed by a hair (`runs/release.rst`) |
| 1.1 | `feb395a` | `4256c7a` | 13 | SIGNOFF PASS, own checks passed (`runs/release_1_1.rst`) |
| 1.2 | `8dc02bb` | `5194847` | 14 | SIGNOFF PASS, own checks passed; release 1.1's layout with new timing models (`runs/release_1_2.rst`) |
| 1.3 | `0ca9a96` | `0091154` | 18 | SIGNOFF PASS, own checks passed; power recovery (`runs/release_1_3.rst`) |

## Targets

| target | specification | release 1.2: run 14, commit `8dc02bb` | release 1.3: run 18, commit `0ca9a96` | source |
| --- | --- | --- | --- | --- |
| period | 938 ps | 938 ps | 938 ps | every run |
| power at TT on the workload | ≤ 50.0 mW (release 1.3 target), 1.5 mW a bank | 56.02 mW | 45.18 mW | signoff |
| setup at SS 0.63 V 100 C, OCV 5% | slack ≥ 0 | +15.1 ps (TT +110.0, FF +163.5 ps) | +18.0 ps (TT +111.1, FF +163.3 ps) | signoff, extracted |
| register file group worst setup slack | ≥ 0, no exceptions | +213.8 ps at SS (hold +25.4 ps SS, +9.3 ps FF) | +100.3 ps at SS (hold +13.2 ps SS, +8.9 ps FF) | own script, extracted |
| hold at SS and FF, both modes | slack ≥ 0 | +21.8 ps at SS, +15.9 ps at TT, +9.9 ps at FF (`u_decoder/cfg_coef[8]`) | +13.2 ps at SS, +13.1 ps at TT, +9.8 ps at FF (`u_decoder/cfg_coef[26]`) | signoff, extracted |
| input and output delay 375 ps north, 469 ps south | met | met; port skew 21.1 ps at SS; worst port register 20.8 ps from the mean | met; port skew 17.4 ps at SS; worst port register 18.7 ps from the mean | signoff; own clock check |
| clock tree | plan: mean ≤ 550 ps, skew ≤ 100 ps at SS | mean 482.6 ps, skew 51.9 ps; clock pin slew 25.3 ps at TT (limit 60) | mean 487.4 ps, skew 60.3 ps; clock pin slew 28.0 ps at TT (limit 60) | own clock check; signoff |
| access interval | ≤ 20 cycles (3 lanes) | 20.000 cycles | 20.000 cycles | bench workload in signoff |
| swept word interval | ≤ 10 cycles (3 lanes) | 9.958 cycles | 9.958 cycles | bench workload in signoff |
| lanes | 2 to 4 | 3 | 3 | synthesis |
| cells | about 52,000 | 68,458 after synthesis, 76,355 after routing | 68,042 after synthesis, 76,651 after routing | synthesis, signoff |
| outline | about 7:1, 53% at start | die 460.782 x 65.340 um (7.05:1), 53.0% at start, 60.0% routed; copy slices at most 0.54 | the same outline, 52.8% at start, 59.8% routed; copy slices at most 0.54 | floorplan check |
| SLVT share | ≤ 35% of cells | 22.8% | 13.5% | own script |
| signal layers | M1 to M7 | M2 to M7 signals, M5 to M7 clock, M8 and M9 grid only | the same | signoff |
| static IR drop | ≤ 3% per rail, 1.5 mW per SRAM | 0.96% VDD, 1.14% VSS at 56.0 mW | 1.17% VDD, 0.89% VSS at 45.2 mW | signoff (SRAM share an estimate) |
| DRC, LVS, antennas | clean | deck 0 markers beyond a stock block's rules (66 of 329 windows judged); LVS clean; ASAP7 has no antenna rules | the same (66 windows judged) | signoff |

Margins against release 1.2: setup at SS +18.0 ps (+15.1), at TT +111.1 (+110.0), at FF +163.3 (+163.5); hold at SS +13.2 ps (+21.8), at TT +13.1 (+15.9), at FF +9.8 (+9.9); the `regfile` group +100.3 ps (+213.8), its hold +13.2 ps at SS (+25.4) and +8.9 ps at FF (+9.3); port skew 17.4 ps (21.1); clock skew 60.3 ps (51.9) against the plan's 100; IR drop on VDD 1.17% (0.96%) and on VSS 0.89% (1.14%) against 3%. Release 1.2's figures are in parentheses. Slack stays positive everywhere; the `regfile` group spent 113 ps on the LVT copies and the padding behind the entry gates.

In run 18's `make signoff` every check of `signoff run` passed: lock, design, bench, coverage (99.5% of lines, 97.3% of branches), mutants (30 of 30, and 20 of 20 in control logic, with one more in the new enables set aside by signoff as changing only unused reads), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. Every own check passed: the four-state reset check, the scan shift simulation through all eight chains, the SLVT share, the register file slack, the views' read-back, the clock tree check at SS and FF and the floorplan check.

Earlier releases: release 1.2 had release 1.1's layout with new timing models that give each output its early and late clock-to-output; release 1.1 rebuilt release 1.0's design with the flow fixed at the cause of each miss that later runs found (`runs/clean_run.rst`); release 1.0 missed two own checks by a hair (one port register 30.7 ps from the mean clock arrival against the plan's 30 ps, and copy 1's slice at 0.5504 against 0.55). RTL freeze holds, with the outline fixed at a die of 460.782 x 65.340 um (30,107.5 um2, 7.05:1) and a core of 458.622 x 61.020 um. After freeze the register file's read address registers moved into each copy and its write selects are sent decoded (RC-7 to RC-11), the clock plan changed with run 7's measured reasons (RC-12 to RC-16), and release 1.3's power changes were reviewed as RC-17 to RC-20.

What is not closed:

- Nothing of the sign-off is open on release 1.3.
- Margins. Hold at FF passes by 9.8 ps (`u_decoder/cfg_coef[26]`), by 13.1 ps at TT and 13.2 ps at SS; a parent's flat timing may read it 4 to 6 ps worse. The `regfile` group keeps 100.3 ps of setup slack, less than half of release 1.2's. The deck judged 66 of the die's 329 windows. The SRAMs have a typical-only view, so their paths, the power and the drop are estimates.
- The tree stage decides where a branch's padding goes from the enable's slack before any padding, with no bound on the padding itself (RC-17). The stage's setup repair and sign-off cover the result, but a branch with more padding than its enable's slack would be put behind its gate.
- No test shows that the held lane registers stay quiet: the testbench is locked for this release, the gating changes no output, and signoff sets such mutants aside (RC-18). The gates' activity in the workload and the power figure are the only evidence.
- One lane 2 clock gate clone ended 25.6 ps past the tree stage's target, since an HB1xp67 ahead of a gate gives more than the 20 ps step taken for it.
- The ECO's log lists at most 20 hold endpoints a path group in each mode and corner, so its counts above 20 are lower bounds (`runs/release_1_1.rst`). The flow's own shift-mode timing leaves the registers behind clock gates untimed (OpenSTA passes no edge through a gate whose SE is held at 1); sign-off times them, and the functional repair covers their paths.
- The power breakdown's register clock pin figure is an estimate from the flops whose outputs never toggle (`runs/power_1_2.rst`).

## Build and test

The project needs OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3 and the `signoff` command, which is the project's sign-off tool and judges every result. `make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, regenerates and compares the known-answer vectors and the schedule tables, runs the four-state reset check, runs `signoff` on the sources (lock, design, bench, coverage, mutants), synthesizes and places the block through scan stitching and detailed placement, holds the result to the floorplan and scan targets (each east unit in its slice), and runs `signoff --early` on it. From a clean clone of commit `0db7dfd` with an empty HOME it passed in 14 minutes 57 seconds on this machine, idle (8 threads for the flow, 4 for `signoff`), under the 20-minute target, and from `f617b8a` in 16 minutes 42 seconds at the lowest priority beside run 18's first stages; later commits change only the README.

`make signoff` builds everything from the sources (synthesis, scan, floorplan, grid, placement, clock tree, global and detailed routing, fill, extraction, two rounds of the ECO stage `flow/eco.tcl` on the routed database, its hold-only pass and the electrical pass `flow/eco_electrical.tcl`, the GDS and the hand-off views: GDS, LEF, late and early Liberty models at SS and FF, functional and physical netlists, SPEF and the SDC of each mode), reads the views back (`make check-views`), runs `signoff run signoff/jambolan_mcc.toml` whole, and then the project's own checks on the final database: the four-state reset check, a scan shift simulation through all eight chains, the SLVT share, the register file group's worst slack at SS, the clock tree's insertion and skew at SS and FF, and the floorplan check (each slice's utilization and every unit in its slice). Each own check is seen to fail on its bad input in `tests/cases`. Run 18 took 3 hours 56 minutes from an empty build folder to the end of its checks: detailed routing 56 minutes, the ECO rounds 34 and 34, the hold pass 34, the electrical pass 30, the views and checks 26 (`runs/release_1_3.rst`).

Other targets: `make bench` (the testbench alone), `make power-breakdown` (the workload power by unit and kind from signoff's report, after `make signoff`), `make model` (Murphi models, outside CI), `make place`, `make cts`, `make global-route`, `make route`, `make finish`, `make eco`, `make views`, `make check-views`, and `make own-checks CHECK_DB=...`. The integration notes for the parent are in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `rtl.f` lists them in order |
| tb/ | self-checking testbench and its reference model; `tb/models/` holds cell models for the project's own simulations |
| model/ | Python reference model and vector generator; Murphi models in `model/murphi/` |
| tests/cases/ | known-answer vectors and bad inputs for the project's own checks |
| tools/ | schedule generator and checker, own checks, view read-back, the integration notes' table generator, the run records' worst-path and power tables and the DEF step ahead of streaming |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the Tcl stages of the flow, from floorplan to ECO and views |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (`plan.rst`, `interface.rst`), design review, integration notes, model checking |
| runs/ | run table, run records, sign-off figures and the layout picture |
