Release 1.2 run (run 14)
========================

Why
---

Release 1.1's timing models came from ``write_timing_model`` alone, which gives each output a single clock-to-output taken from the late paths. A parent that timed hold with them took the block's outputs to change later than they do: the read-back of release 1.1 printed the gap (up to 19.8 ps at SS and 10.2 ps at FF on its seven compared outputs) but did not judge it, and the integration notes asked the parent to keep that much margin. Commit 8dc02bb adds a second session at each corner (``flow/view_outputs.tcl``) that times the block afresh and moves each output's delay tables by a constant for each transition, so that at the SDC's load plus the pin's model capacitance they give the block's late arrival (``jambolan_mcc_CORNER.lib``) and its early arrival (``jambolan_mcc_CORNER_early.lib``, for ``read_liberty -min``). The read-back now reads both, judges every slack, and compares every signal port but ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``: 204 inputs and 140 outputs, against 9 and 7 before. Nothing that builds the layout changed.

A first version evaluated the tables at the SDC load alone and moved the late tables by up to 18.8 ps at SS; the read-back then missed by 14.6 ps at ``swp_data[13]``. OpenSTA reads an output's table at the parent's load plus the pin's capacitance in the model, which ``write_timing_model`` sets to the block's wire from the driving cell to the pin (5.7 fF at ``swp_data[13]``). With the tables read at that sum, as committed, the late tables move by at most 4.2 ps (SS) and 3.5 ps (FF), and every compared slack agrees. This was tried on run 13's database in a scratch folder before the commit; its figures equal run 14's below.

Run
---

Run 14 built the release 1.2 database in a fresh clone of the repository at 8dc02bb, beside the project's folder (so that ``lock`` applies), with an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads a stage, from 06:22 to 10:31 (4 hours 9 minutes). ``signoff run signoff/jambolan_mcc.toml --release`` ran in the same clone with its own output folder from 09:57 to 10:31, beside the checks of ``make signoff``. A CI run of 8dc02bb (lowest priority, empty HOME) ran beside the first stages from 06:28 to 06:48 and passed.

Stages: synthesis to detailed placement 11 minutes, the tree 7, global route 7 (no overflow), detailed routing 71 minutes to 0 violations, finish 4, ECO round 1 39 minutes, round 2 38, the hold pass 33, the GDS 4, and the views and checks, side by side, 35 minutes. The run repeated run 13 exactly: every stage report (placement, tree, global route, finish, ECO) is equal to run 13's byte for byte, and so are the final DEF, the final netlist and the SPEF past its date line; the ECO logs differ only in run times and memory.

Verdicts
--------

``make signoff`` gave::

    SIGNOFF PASS jambolan_mcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and exited 0, with ``run: passed``, ``own: passed`` and ``views: passed``. ``--record`` found the figures equal to those in ``runs/signoff.csv``, so the file did not change. ``signoff run --release`` gave::

    SIGNOFF PASS jambolan_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passed. Every figure of signoff's report equals run 13's but the RTL simulation's run time: setup +15.1 ps at SS, hold +9.9 ps at FF (``u_decoder/cfg_coef[8]``), 56.02 mW, 76,355 cells, 703,677 um of wire, and the rest as listed in ``release_1_1.rst``.

Own checks, each after its bad input failed as it must, gave run 13's figures: the four-state reset check (XCHECK PASS), the scan shift through all eight chains (1,195 to 1,197 flops), the SLVT share, the register file group (setup +213.8 ps at SS; hold +25.4 ps at SS and +9.3 ps at FF), the clock tree check within the plan at SS and FF, and the floorplan check (copies at 0.54, 0.54 and 0.53 against 0.55, every unit in its slice).

Worst paths
-----------

The worst path of each of signoff's setup and hold reports, both modes at every corner, as ``tools/worst_paths.py`` prints it from run 14's ``timing`` folder. Shift mode's setup is against its 100 MHz clock. The ``regfile`` group holds the register file's read, bypass and write-back paths, and its worst setup is +213.8 ps at SS. Run 12's hold pass left the same two worst paths (setup at SS from ``pld_valid``, hold at FF into ``u_decoder/cfg_coef[8]``), and ``clean_run.rst`` prints them in full.

=====  ======  =====  ==========  =======  =============================================================  =============================================================
mode   corner  check  slack (ps)  group    startpoint                                                     endpoint
=====  ======  =====  ==========  =======  =============================================================  =============================================================
func   SS      setup  +15.1       clk      ``pld_valid``                                                  ``u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_``
func   SS      hold   +21.8       clk      ``lanes[0].u_lane/writeback[4][5]$_DFF_P_``                    ``lanes[0].u_lane/writeback[5][5]$_DFF_P_``
func   TT      setup  +110.0      clk      ``pld_valid``                                                  ``u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_``
func   TT      hold   +15.9       regfile  ``u_regfile/copies[2].u_copy/g_entry[30].stored[20]$_DFF_P_``  ``u_regfile/copies[2].u_copy/g_entry[32].stored[13]$_DFF_P_``
func   FF      setup  +163.5      clk      ``pld_valid``                                                  ``u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_``
func   FF      hold   +9.9        clk      ``u_decoder/u_buffer/out_data[8]$_DFFE_PP_``                   ``u_decoder/cfg_coef[8]$_DFF_P_``
shift  SS      setup  +7546.1     clk      ``pld_valid``                                                  ``u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_``
shift  SS      hold   +21.8       clk      ``lanes[0].u_lane/writeback[4][5]$_DFF_P_``                    ``lanes[0].u_lane/writeback[5][5]$_DFF_P_``
shift  TT      setup  +7641.0     clk      ``pld_valid``                                                  ``u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_``
shift  TT      hold   +15.9       clk      ``lanes[2].u_lane/addend_b[4][9]$_DFF_P_``                     ``lanes[2].u_lane/m1_a[27]$_DFF_P_``
shift  FF      setup  +7694.5     clk      ``pld_valid``                                                  ``u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_``
shift  FF      hold   +9.9        clk      ``u_decoder/u_buffer/out_data[8]$_DFFE_PP_``                   ``u_decoder/cfg_coef[8]$_DFF_P_``
=====  ======  =====  ==========  =======  =============================================================  =============================================================

Views
-----

Output tables moved from ``write_timing_model``'s values to the block's own: late by at most +4.2 ps at SS and +3.5 ps at FF (``swp_data[13]``, rise). The early clock-to-output is shorter than the late one by up to 20.8 ps at SS and 11.1 ps at FF (``rec_ready``, rise).

The read-back rejected its three bad inputs (``views_pin_removed``, ``views_arc_scaled`` and the new ``views_early_late``, the slow late model read for hold as well, which missed all 140 outputs' early slack by 13.9 to 20.5 ps). On the release views, all 204 inputs' setup and hold, all 140 outputs' late and early slack and the clock insertion agreed with the block to 0.0 ps as printed at SS and FF.

Against release 1.1
-------------------

The layout, the sign-off figures and the own checks' figures are release 1.1's (``release_1_1.rst``). The pin, insertion and input tables of the integration notes are unchanged; the clock-to-output ranges now run from the early model's earliest value to the late model's latest, read at the load plus the pin's capacitance.

The layout picture ``layout.png`` is run 13's final database, which run 14 rebuilt unchanged.
