Runs
====

Each row is one run of the flow on the whole design at 938 ps. Slacks are at SS 0.63 V 100 C with 5% derates and 28 ps of setup uncertainty, on placement parasitics, with an ideal clock up to placement and a propagated one after the tree. The SRAM arcs rest on a typical-only view with a 10% derate, so every SRAM path figure is an estimate. Hold before the clock tree is not a result and is given only for completeness. Run 4's hold is at SS and FF in one session. Run 5's overflow is from a global route of three congestion iterations without repair, and its figures are after the clock tree with scan chains reordered. Runs 6 to 8 give signoff's timing on extracted parasitics (hold at FF), the global route's overflow and signoff's routing markers in the DRC column; the deck found 2,311 more in run 6, 2,079 in two rules in run 7, 18,900 in run 8 and none in run 9. The register file figures of runs 7 to 11 are the own script's. Runs 10 to 13 list signoff's worst hold over SS and FF (FF in each). Run 10's stages ran 6e9f464's scripts up to detailed placement and 2dc178a's after it, which differ only in the ECO stage; run 11 took run 10's stages up to the finish stage, since its commit differs from 2dc178a only in the ECO stage, and run 12 took run 11's two ECO rounds and added the hold pass. Runs 13 and 14 built everything from an empty build folder, and run 14 repeated run 13 exactly, with new timing models; run 13's commit is the one at which every ECO session and check ran (it started at 0482b38 and moved to feb395a during detailed routing, through commits that no earlier stage reads). Run 9's commit is the one its checks ran at; its stages ran the scripts of d878119 and, from the finish stage on, cad5ac6. Run 8's database had lost the router's patches in its ECO stage, which its routing and deck markers show (fixed in cad5ac6).

===  ==========  ====================  ===========  ==========  ===============  ======  ========  ======  ======  ========  ========  =====  ======
run  commit      stage reached         WNS (ps)     TNS (ps)    regfile WNS      hold    overflow  DRC     cells   area um2  util      SLVT   power
===  ==========  ====================  ===========  ==========  ===============  ======  ========  ======  ======  ========  ========  =====  ======
1    8c33bf2     global placement      -6,128       -24.7e6     -5,363           -13.5   none      none    60,848  8,348     56.2%     20.4%  —
2    d032568     detailed placement    -163.8       -686.5      +89.9            -14.6   none      none    61,784  8,507     56.8%     20.2%  —
3    5740e24     detailed placement    +1.8         0           +1.8             -15.5   none      none    61,613  8,405     56.4%     23.4%  —
4    5740e24     clock tree (trial)    -4.6         -4.7        -4.6             -4.5    none      none    67,349  8,979     58.7%     21.6%  —
5    e533a0c     global route (trial)  -3.0         -11.5       +16.0            -1.2    34,823    none    74,896  10,776    59.0%     21.4%  —
6    141a13e     signoff, routed       -291.0       -26,210     -291.0           -57.0   196       8,312   75,386  10,785    58.9%     21.2%  —
7    739c5a6     signoff, routed, ECO  -3.7         -3.7        +172.5           -7.4    0         0       76,320  11,077    60.0%     22.7%  —
8    1fe52ae     signoff, routed, ECO  +8.7         0           +167.3           +4.6    0         39,181  76,603  11,107    60.1%     22.6%  —
9    b2a4945     release, signoff      +15.0        0           +167.5           +0.6    0         0       76,491  11,099    60.1%     22.7%  55.8
10   2dc178a     clean, signoff, ECO   +11.8        0           +233.8           +8.9    0         0       76,316  11,086    60.0%     22.7%  —
11   a65de49     clean, signoff, ECO   +15.0        0           +213.7           -8.3    0         0       76,351  11,093    60.0%     22.8%  —
12   0482b38     signoff, hold pass    +15.1        0           +213.8           +9.9    0         0       76,355  11,094    60.0%     22.8%  —
13   feb395a     release 1.1, signoff  +15.1        0           +213.8           +9.9    0         0       76,355  11,094    60.0%     22.8%  56.02
14   8dc02bb     release 1.2, signoff  +15.1        0           +213.8           +9.9    0         0       76,355  11,094    60.0%     22.8%  56.02
15a  0dbca21     clock tree (trial)    -15.6        -147.8      +232.8           -4.0    none      none    —       —         —         —      —
15b  0dbca21     clock tree (trial)    +5.0         0           +248.4           -9.1    none      none    75,434  10,942    59.6%     22.9%  —
15   1bdcf59     signoff, routed, ECO  +18.2        0           +100.3           +10.1   0         0       76,646  11,035    59.8%     13.5%  45.18
16   599fbf2     ECO electrical pass   +17.8        0           +100.3           +10.1   0         —       75,950  —         —         —      —
17   0ca9a96     signoff, restart      +18.0        0           +100.3           +9.8    0         0       76,651  11,035    59.8%     13.5%  45.18
18   0ca9a96     release 1.3, signoff  +18.0        0           +100.3           +9.8    0         0       76,651  11,035    59.8%     13.5%  45.18
===  ==========  ====================  ===========  ==========  ===============  ======  ========  ======  ======  ========  ========  =====  ======

Runs 1 and 2 used flow scripts that were not yet committed, so their commit column names the RTL they placed. Trials 15a and 15b ran the clock tree stage alone on run 14's placement, with the release 1.2 RTL: 15a with a padding script that was not committed, 15b with the one of 1bdcf59. Run 15 built everything from an empty build folder at 1bdcf59, and sign-off failed on slew at seven pins (``electrical``). Runs 16 and 17 restarted run 15's ``make signoff`` from the hold pass, at 599fbf2 and 0ca9a96, on run 15's stages up to the ECO's second round. Run 16's electrical pass stopped on its own check, so its figures are the flow's. Run 18, the release 1.3 run, built everything from an empty build folder at 0ca9a96 and repeated run 17's sign-off figures and layout exactly. The power column is signoff's, at TT on the workload, where a run measured it. Cells and area are standard cells without the eight macros, after placement and repair. Utilization counts cells, taps and macros over the core. The first synthesis gave 60,389 cells with the macros at three lanes, and runs 1 to 4 had a die of 436.00 x 62.10 um (27,076 um2) with a 434.92 x 57.78 um core. With one register file copy per lane (run 5 on) synthesis gives 69,275 cells, and the die is 460.78 x 65.34 um (30,107 um2) with a 458.62 x 61.02 um core.

Records: run 1 in ``place_1.rst``, run 2 in ``place_2.rst``, run 3 in ``placement_met.rst``, run 4 in ``cts_trial.rst``, run 5 in ``regfile_copies.rst``, run 6 in ``first_route.rst``, run 7 in ``fenced_route.rst``, run 8 in ``leaf_route.rst``, run 9 (the release run, built from an empty build folder in a fresh clone) in ``release.rst``, runs 10 to 12 (``make signoff`` from a clean checkout, runs 11 and 12 on earlier runs' stages) in ``clean_run.rst``, run 13 (release 1.1) in ``release_1_1.rst``, run 14 (release 1.2) in ``release_1_2.rst``, runs 15 to 18 (release 1.3) in ``release_1_3.rst``, and release 1.2's power by unit and kind in ``power_1_2.rst``. Run 1's timing is not meaningful: its detailed placement never finished, and its global placement figures came from a view in which ``scan_en`` was one long buffer chain. The layout picture ``layout.png`` is run 18's final database (release 1.3), with cells coloured by unit and fill, decap and tap cells left out. Run 7's synthesis gave 68,458 cells with the macros (signoff's count; 68,466 in the synthesis report).
