Clean-checkout runs (runs 10 to 12)
===================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the repository beside the project's folder (so that ``lock`` applies), with an empty build folder, 8 threads for every stage.

Run 10
------

Run 10 started at commit 6e9f464 (18:52), which changed two things after run 9's two own-check misses:

- ``regfile_fill`` from 0.48 to 0.47, so that each register file copy's slice is 2% wider (run 9 ended with copy 1 at 0.5504 against the floorplan check's 0.55);
- the ECO's LATE LEAVES step (``flow/eco_clock.tcl``): a leaf more than 25 ps after the mean clock arrival at SS, on the extracted parasitics, has its driver sized from BUFx12 to BUFx16f.

During detailed placement (19:00) the clone moved to commit 2dc178a, which changes only the ECO stage: it reads the extracted parasitics before the constraints. The SDC takes the register nearest the mean clock arrival as the port budgets' reference, from whatever timing the session holds; run 9's ECO read the SDC on a tree without wires, took a register 290.5 ps late at FF where sign-off (one corner a session) took one at 276.7 ps, and so saw 14.4 ps of hold at ``rec_data[52]`` where sign-off found 0.6 ps. No stage before the ECO reads that file, so run 10 is what 2dc178a builds.

Stages: synthesis to detailed placement 8 minutes, tree 5, global route 5 (no overflow), detailed route 59 minutes to 0 violations (27.7 GB peak), finish 2, ECO rounds 33 and 33 minutes (30.1 GB peak), GDS and the checks 31 minutes; 3 hours 2 minutes in all.

=================================  ==================  ==================
figure (own stage reports, SS)     run 9 (release)     run 10
=================================  ==================  ==================
placement setup WNS                +15.7 ps            +10.6 ps
tree setup WNS, hold WNS           +8.5, -2.5 ps       -3.3, -1.6 ps
global route setup WNS, TNS        -65.3, -1,437 ps    -45.4, -485 ps
ECO round 1 before: setup, hold    (not comparable:    -9.7, -13.9 ps
                                   other reference)
ECO round 1 after                  --                  -9.9, -9.6 ps
ECO round 2 after                  --                  +11.9, +8.9 ps
=================================  ==================  ==================

Round 1 sized 3 tree buffers (stream capture and sequencer staging leaves up to +27.3 ps), repaired 34 slew nets with 52 buffers, set up to +4.0 ps with 3 resizes and a clone, and added 328 hold buffers; its reroute of 2,687 nets (753 changed) took setup back to -9.9 ps at ``pld_valid``, through a hold buffer on that input's fanout. Round 2 sized nothing more, resized 3 cells for setup (+11.9 ps) and added 8 hold buffers, and rerouted 88 nets.

``signoff run`` gave::

    SIGNOFF FAIL jambolan_mcc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- electrical: one pin over the slew limit at SS, ``u_sequencer/pair_held[19]/D`` at 320.1 ps against 320 ps (func and shift), at the end of a 105 um net from an AO21x1 in the access unit. The ECO repaired slew to the limit exactly on the parasitics it read, and the reroute after it moved the neighbours' coupling. Fix (commit ebb961a): ``repair_design -slew_margin 5 -cap_margin 5`` in the ECO.
- everything else passed, ``lock`` included: setup +11.8, +108.1 and +159.5 ps at SS, TT and FF (all at ``pld_valid``), hold +22.4, +15.9 and +8.9 ps (FF at ``u_decoder/cfg_coef[7]``, against run 9's +0.6 ps), clock pin slew 25.3 ps at TT, port skew 37.3 ps at SS against 46.9 ps, static IR drop 0.96% on VDD and 1.14% on VSS, 55.81 mW at TT on the workload, 0 routing violations, no deck marker beyond a stock block's rules (66 of the die's 329 windows judged; 29,837 markers in 18 rules that stock blocks break too), LVS clean.

Own checks: the reset check, the scan shift through all eight chains, the SLVT share (22.7%: 17,356 of 76,316 cells), the register file slack (setup +233.8 ps at SS, hold +25.5 ps at SS and +9.3 ps at FF) and the views' read-back passed, each after its bad input failed as it must. The floorplan check passed: copies 0, 1 and 2 at 0.54, 0.54 and 0.53 against 0.55, lanes at 0.60 to 0.61 against 0.70. The clock tree check failed at SS on the early side: ``u_stream/u_product_buffer/out_data[25]`` arrived 41.4 ps before the mean of 482.4 ps (all registers 440.8 to 514.5 ps, skew 73.8 ps), with the leaves nearest the ungated registers' root (sequencer, copy 0's read address, the product buffer, x = 200 to 220 um) all about 41 ps early. The late side held: the latest port register was 17.1 ps after the mean (run 9: 30.7 ps). FF was within the plan (offset -25.8 ps, skew 47.8 ps). Fix (commit a65de49): the ECO puts one branch padding buffer ahead of each leaf more than 25 ps before the mean, which on run 10's final database took 29 leaves and moved ``out_data[25]`` from 441.0 to 463.3 ps before rerouting.

Run 11
------

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` at commit a65de49 in a second fresh clone. Commits ebb961a and a65de49 change only the ECO stage (``flow/eco.tcl``, ``flow/eco_clock.tcl``) and documents, so every stage before it is what run 10 built: its stage outputs up to the finish stage were copied into the new build folder and touched in stage order, and ``make`` started at the first ECO round (21:45 with ebb961a alone; stopped at 21:58 once run 10's clock check had failed, and started again at 22:04 with a65de49). The two ECO rounds took 32 and 34 minutes (29.5 GB peak), and the GDS and checks followed.

Round 1 sized 3 tree buffers and padded 29 early leaves, repaired 48 slew nets with 67 buffers (48, against run 10's 34, from the 5% margin), and added 297 hold buffers; its reroute of 3,034 nets (783 changed) left setup at -16.2 ps and hold at -10.9 ps. Round 2 found no leaf outside 25 ps, resized 3 cells for setup (+10.8 ps), repaired 6 slew nets with 10 buffers and added 20 hold buffers, and rerouted 272 nets (57 changed). Its own report after the reroute read setup +15.6 ps and hold -8.3 ps.

The hold miss is the reroute's: ``u_decoder/u_buffer/out_data[8]`` to ``u_decoder/cfg_coef[8]`` through one inverter, launched from an ungated leaf at 264.8 ps and captured behind the decoder's configuration clock gate at 312.6 ps (FF). After round 1 the inverter took 35.6 ps, its wire to the pin 5.6 ps, and the path held by +26.8 ps. After round 2 they took 10.6 and 0.6 ps and the path missed by 8.3 ps, so round 2 changed that inverter's output net; which of its slew repair, hold buffers or reroute did so was not traced. Round 2's repairs all run before its reroute, with new nets on wire-load estimates (EST-0027), so none of them could see the result. Nothing in the ECO stage checks hold after the last reroute.

``signoff run`` gave::

    SIGNOFF FAIL jambolan_mcc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: hold at FF in both modes, the one endpoint above, -8.3 ps (1 of 19,712 endpoints). The same path is the worst at SS (+10.6 ps) and TT (+2.2 ps).
- everything else passed, ``lock`` and ``electrical`` included (worst slew at SS now under the limit): setup +15.0, +110.3 and +163.1 ps at SS, TT and FF (``pld_valid``), clock pin slew 25.3 ps at TT, port skew 21.0 ps at SS against 46.9 ps (run 10: 37.3 ps), static IR drop 0.96% on VDD and 1.14% on VSS, 56.02 mW at TT on the workload, 0 routing violations, no deck marker beyond a stock block's rules (66 windows judged; 29,822 markers in 18 stock rules), LVS clean.

Own checks, all passed, each after its bad input failed as it must: the reset check, the scan shift through all eight chains, the SLVT share (22.8%: 17,380 of 76,351 cells), the register file slack (setup +213.7 ps at SS, hold +25.4 ps at SS and +9.3 ps at FF), the views' read-back (within 10 ps at SS and FF), the floorplan check (copies at 0.54, 0.54 and 0.53 against 0.55, lanes at 0.60 to 0.61 and the sequencer at 0.63 against 0.70, every unit in its slice), and the clock tree check: at SS 460.1 to 511.9 ps (mean 482.3 ps, skew 51.9 ps against 100 ps) with the port registers within -20.7 ps of the mean against 30 ps, at FF 284.2 to 318.5 ps (skew 34.4 ps) with the port registers within +17.2 ps.

=================================  ==================  ==================  ==================
figure                             run 9 (release)     run 10              run 11
=================================  ==================  ==================  ==================
signoff verdict                    PASS                FAIL (slew 0.1 ps)  FAIL (hold 8.3 ps)
setup WNS at SS                    +15.0 ps            +11.8 ps            +15.0 ps
hold WNS at FF                     +0.6 ps             +8.9 ps             -8.3 ps
register file group, SS setup      +167.5 ps           +233.8 ps           +213.7 ps
clock skew, all registers, SS      76.3 ps             73.8 ps             51.9 ps
port register offset, SS           +30.7 ps (miss)     -41.4 ps (miss)     -20.7 ps
largest copy slice                 0.5504 (miss)       0.54                0.54
=================================  ==================  ==================  ==================

After run 11
------------

The one miss left has one cause: the last ECO round changes nets after its hold repair and nothing repairs what the reroute does. The round's repairs read wire-load estimates for every net that they create, and its reroute also redoes clock nets of the cells it touches. The fix to try first is a last, hold-only pass after the final reroute and extraction (repair_timing -hold on the extracted parasitics, with setup held), whose own reroute is only the few nets of its buffers; a round's log would then show hold after its reroute, not before. A trial of that pass on run 11's final database, in a session of its own with the extracted parasitics read before the constraints (not part of the flow, and not routed), found 3 endpoints under the 10 ps margin, mended them with 4 hold buffers (hold +10.0 ps) and left setup at +15.5 ps, with the new nets on wire-load estimates; how much the reroute of those few nets then moves is not known until the pass runs in the flow. Run 11's database is not kept as a release; release 1.0 stays the hand-off.

Run 12
------

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` at commit 0482b38 in run 11's clone and build folder. That commit adds the hold pass (``ECO_ROUND=hold``): the two rounds now write ``7_eco_1`` and ``7_eco_2``, and a third session reads round 2's database and extracted parasitics, lists the endpoints under the 10 ps hold margin per mode and corner, runs only ``repair_timing -hold`` in each mode (setup is kept, as ``repair_timing -hold`` does by default), legalizes with every unchanged cell locked, reroutes the nets of what it added or moved, fills, extracts and lists the endpoints again. The rounds' repairs are those of run 11, so run 11's round 2 database was renamed to ``7_eco_2`` and the stage outputs touched in order; ``make`` then ran the hold pass, the GDS and every check. The hold pass took 36 minutes (00:19 to 00:55), 25 of them in detailed routing (29.3 GB peak), with run 13's tree and global route beside it.

The pass's log::

    eco round hold before: func fast hold endpoints under 10 ps: 3, worst -8.3 ps
      -8.3 ps  u_decoder/cfg_coef[8]$_DFF_P_/D
      +9.1 ps  u_banks/u_bank_3/u_ram/wd_in[7]
      +9.5 ps  u_banks/u_bank_3/u_ram/wd_in[4]
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco round hold: 8 changed nets
    eco round hold: 33 nets to route again
    setup_slack_regfile_ps 213.8
    setup_wns_ps 15.5
    hold_wns_ps 9.9
    eco round hold after: func fast hold endpoints under 10 ps: 1, worst 9.9 ps
      +9.9 ps  u_decoder/cfg_coef[8]$_DFF_P_/D

The flow's shift view read no endpoint under 10 ps before or after, while sign-off's shift mode read run 11's miss at the same endpoint: with ``scan_en`` held at 1 on the clock gates' SE pins OpenSTA passes no clock edge through them, so that view leaves the registers behind the gates untimed. The functional view times those registers' data and scan inputs with ``scan_en`` free, and its repair mended the path. Both facts are now written in the ECO stage (commit 6c97aef).

``signoff run`` gave::

    SIGNOFF FAIL jambolan_mcc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failed items of ``slack`` were the pending rows themselves: "nothing fails under the pending row jambolan_mcc:slack:hold/func/FF: remove the row", and the same for shift. All 36 timing items passed: setup +15.1, +110.0 and +163.5 ps at SS, TT and FF (``pld_valid``), hold +21.8 ps at SS, +15.9 ps at TT and +9.9 ps at FF (``u_decoder/cfg_coef[8]``, now behind two hold buffers), in both modes. Every other check passed as in run 11 (``electrical`` with the worst slew 301.8 ps against 320 ps, port skew 21.1 ps at SS, clock pin slew 25.3 ps at TT, IR drop 0.96% and 1.14%, 56.02 mW, DRC and LVS clean). The pending rows were removed (``signoff/pending`` is empty), and ``runs/signoff.csv`` holds run 12's figures.

Own checks, all passed, each after its bad input failed as it must: reset check, scan shift through all eight chains, SLVT share, register file slack (setup +213.8 ps at SS, hold +25.4 ps at SS and +9.3 ps at FF), views' read-back within 10 ps at SS and FF, floorplan check (copies at 0.54, 0.54 and 0.53), and the clock tree check (SS 460.2 to 512.1 ps, mean 482.6 ps, skew 51.9 ps, port registers within -20.8 ps of the mean; FF skew 34.4 ps, port registers within +17.2 ps).

Worst hold path of run 12 at FF (signoff's ``timing/func/FF/hold.rpt``, clock tree buffers left out, times in ns). The pass put one buffer at each end of the inverter::

    Startpoint: u_decoder/u_buffer/out_data[8]$_DFFE_PP_
    Endpoint: u_decoder/cfg_coef[8]$_DFF_P_
    Path Group: clk
    Path Type: min
                        0.0115    0.0003    0.2651 ^ u_decoder/u_buffer/out_data[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.6570    0.0219    0.0348    0.2998 ^ u_decoder/u_buffer/out_data[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    1.0289    0.0064    0.0132    0.3131 ^ u_decoder/u_buffer/hold4877/Y (BUFx2_ASAP7_75t_L)
         2    1.7891    0.0101    0.0063    0.3193 v u_decoder/u_buffer/_1149_/Y (INVx1_ASAP7_75t_L)
         1    1.5670    0.0069    0.0123    0.3316 v hold4878/Y (BUFx2_ASAP7_75t_L)
                        0.0070    0.0004    0.3320 v u_decoder/cfg_coef[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.3320   data arrival time
         1    3.1893    0.0196    0.0148    0.2678 ^ u_decoder/u_config_gate/u_icg_1/GCLK (ICGx1_ASAP7_75t_L)
                        0.0110    0.0011    0.3140 ^ u_decoder/cfg_coef[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3220   clock uncertainty
                                 -0.0046    0.3173   clock reconvergence pessimism
                                  0.0048    0.3222   library hold time
                                            0.3222   data required time
                                            0.0099   slack (MET)

Worst paths of run 11
---------------------

From signoff's reports (``timing/func/FF/hold.rpt`` and ``timing/func/SS/setup.rpt``), with the clock tree buffers' lines left out; times in ns. Shift mode's worst hold at FF is the same path. Hold at FF, the one miss::

    Startpoint: u_decoder/u_buffer/out_data[8]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_decoder/cfg_coef[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   20.0150    0.0351    0.0232    0.0232 ^ clk (in)
         2   17.6403    0.0105    0.0133    0.0365 ^ wire2415/Y (BUFx12f_ASAP7_75t_SL)
                        0.0117    0.0004    0.2650 ^ u_decoder/u_buffer/out_data[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    3.3583    0.0257    0.0367    0.3017 ^ u_decoder/u_buffer/out_data[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    2.2987    0.0169    0.0106    0.3123 v u_decoder/u_buffer/_1149_/Y (INVx1_ASAP7_75t_L)
                        0.0169    0.0006    0.3129 v u_decoder/cfg_coef[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.3129   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   20.4591    0.0357    0.0263    0.0263 ^ clk (in)
         2   18.2106    0.0107    0.0148    0.0411 ^ wire2415/Y (BUFx12f_ASAP7_75t_SL)
         1    3.1893    0.0196    0.0148    0.2676 ^ u_decoder/u_config_gate/u_icg_1/GCLK (ICGx1_ASAP7_75t_L)
                        0.0110    0.0011    0.3138 ^ u_decoder/cfg_coef[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3218   clock uncertainty
                                 -0.0046    0.3172   clock reconvergence pessimism
                                  0.0040    0.3211   library hold time
                                            0.3211   data required time
    -------------------------------------------------------------------------------------
                                            0.3211   data required time
                                           -0.3129   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0083   slack (VIOLATED)

Setup at SS, the worst path. It passes a hold buffer (``hold4767``, 103 ps) that the ECO put on ``pld_valid`` for the input's hold, whose budget starts at 0 ps after the mean clock arrival::

    Startpoint: pld_valid (input port clocked by clk)
    Endpoint: u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   19.9628    0.0735    0.0407    0.0407 ^ clk (in)
         2   17.7505    0.0249    0.0261    0.0669 ^ wire2415/Y (BUFx12f_ASAP7_75t_SL)
         1    1.3429    0.0200    0.0204    0.4180 ^ lanes[0].u_lane/u_gate/u_icg_7/GCLK (ICGx1_ASAP7_75t_L)
                        0.0152    0.0004    0.4827 ^ lanes[0].u_lane/a1_times_sum[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4690    0.9517 v input external delay
         1    1.9273    0.0151    0.0033    0.9550 v pld_valid (in)
         6   28.8662    0.0305    0.0200    0.9751 v input765/Y (BUFx6f_ASAP7_75t_SL)
         1   15.8090    0.0563    0.1033    1.0783 v u_stream/u_load_buffer/hold4767/Y (BUFx3_ASAP7_75t_SL)
         3    3.7772    0.0420    0.0438    1.1221 ^ u_stream/u_load_buffer/_0648_/Y (NAND2x2_ASAP7_75t_SL)
         6   22.8616    0.0551    0.0349    1.1570 ^ u_stream/u_load_buffer/rebuffer2428/Y (BUFx6f_ASAP7_75t_L)
        10    7.7735    0.0475    0.0749    1.2318 ^ u_stream/u_load_buffer/_0748_/Y (BUFx2_ASAP7_75t_SL)
         1    0.6285    0.0143    0.0276    1.2595 ^ u_stream/u_load_buffer/_0749_/Y (OR3x1_ASAP7_75t_L)
         1    0.7280    0.0099    0.0207    1.2802 ^ u_stream/u_load_buffer/hold2843/Y (BUFx2_ASAP7_75t_L)
         1    0.6330    0.0115    0.0191    1.2993 ^ u_stream/u_load_buffer/_0750_/Y (OA21x2_ASAP7_75t_SL)
                        0.0115    0.0000    1.2993 ^ u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.2993   data arrival time
                                  0.9380    0.9380   clock clk (rise edge)
                                  0.0000    0.9380   clock source latency
         1   19.4660    0.0718    0.0359    0.9739 ^ clk (in)
         2   17.1655    0.0243    0.0235    0.9974 ^ wire2415/Y (BUFx12f_ASAP7_75t_SL)
                        0.0216    0.0005    1.3649 ^ u_stream/u_load_buffer/tail_data[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.3369   clock uncertainty
                                  0.0000    1.3369   clock reconvergence pessimism
                                 -0.0226    1.3143   library setup time
                                            1.3143   data required time
    -------------------------------------------------------------------------------------
                                            1.3143   data required time
                                           -1.2993   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0150   slack (MET)
