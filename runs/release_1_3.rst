Release 1.3 runs (runs 15 to 18)
================================

Why
---

Release 1.2 drew 56.02 mW at TT on the sustained workload. The breakdown of its power report (``power_1_2.rst``) put 4.63 mW in the clock tree's branch padding, all of it ahead of the clock gates, 3.12 mW in the buffers that carry each lane's accumulator to the 141 entries of the three copies on every valid operation, and the clock and data power of two register groups in every lane that most operations never read. Commits dab7891 and 1bdcf59 act at those causes:

- The tree stage pads each branch with HB1xp67 delay cells. Where the gate's enable has more than 150 ps of setup slack, the padding goes behind the gate with a BUFx4 as its last stage, so it toggles only while the gate is open.
- Each lane's five ``addend_b`` stages load only for a port B operation and its x11 rows only for an x11 operation. A new register, ``result_value``, takes the A2 result only on a write-back or a capture and drives ``wb_data``. Each group has its own clock gate on ``clk``.
- The register file copies' cells are set to LVT after synthesis, and timing repair takes SLVT back only where a path needs it.

Trials
------

Two trials of the tree stage ran on run 14's placement in a scratch folder, with the release 1.2 RTL, before run 15.

- Trial 15a padded the bulk with HB4xp67 (taken as 55 ps a cell) and the rest with HB1xp67. A single HB4xp67 ahead of a lane gate clone gave about 85 ps, because its slow edge also slows the gate, and the lane clones ended 20 to 35 ps past the target (latest branch mean 544.2 ps against 509.8 ps). After the stage's repair, setup was -15.6 ps (TNS -147.8 ps).
- Trial 15b used HB1xp67 alone, with a first pass that stops a cell short of its estimate. It put 198 of 231 branches' padding behind the gate, and the branch means ended at 500.9 to 520.5 ps. After the stage's repair, setup was +5.0 ps against run 14's -3.3 ps at the same stage, hold -9.1 ps against -1.6 ps before the ECO, and the own clock check at SS read a skew of 53.8 ps against run 14's 51.8 ps. 1bdcf59 is that version.

Runs
----

Run 15 built the database in a fresh clone of the repository at 1bdcf59, beside the project's folder (so that ``lock`` applies), with an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads a stage, from 14:30 to 17:31 (3 hours 1 minute). Synthesis took 3 minutes, the stages to detailed placement 5, the tree 7, global route 4 (no overflow), detailed routing 51 to 0 violations, finish 2, ECO round 1 30, round 2 29, the hold pass 26, the GDS 3, and the views and checks, side by side, 21. A CI run of 8f082cd (lowest priority, empty HOME) ran beside detailed routing and passed in 14 minutes 19 seconds.

Run 15's ``signoff run`` gave::

    SIGNOFF FAIL jambolan_mcc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 7 pins over; worst lanes[1].u_lane/u_gate/u_icg/SE 0.3309 ns (at most 0.32), lanes[1].u_lane/u_gate/u_icg_1/SE 0.3297 ns (at most 0.32)

Every own check and the views' read-back passed. The seven pins are six SE pins of lane 1's gate clones on one scan enable net (``net2246``, a BUFx24 with 69 loads) and the D pin of ``u_sequencer/pair_held[33]``. The ECO rounds repair slew 5% under the limit, but on the resizer's estimates, which read these nets far short (run 16 below), and no step after the rounds repairs slew. The flow's own timing read the same slews (330.9 ps at ``lanes[1].u_lane/u_gate/u_icg/SE``), but no step after the second round repaired slew. Commit 599fbf2 adds the electrical pass (``flow/eco_electrical.tcl``) after the hold pass, in the same make step. It repairs the nets over their limits 5% under them, then hold in both modes, reroutes only what it changed, extracts again, and stops the flow if any pin is still over a limit. A trial of the pass on a copy of run 15's database, beside run 16's hold pass, ran out of memory in detailed routing and was not repeated.

Run 16 restarted run 15's ``make signoff`` in the same clone after a pull to 599fbf2, from 17:38 to 18:31. Make found only the final ECO step out of date, so it took run 15's stages up to the ECO's second round and ran the hold pass again, which gave run 15's figures, and then the electrical pass. That pass stopped the flow on its own end check: the slews at the six SE pins had not moved (340.6 ps at FF before and after). It had found 8 items over, but the resizer saw only two of them on its estimates, inserted 4 buffers in 3 nets, and left the scan enable net as it was. Read on its estimates after global routing the net gave 260 ps at ``lanes[1].u_lane/u_gate/u_icg/SE``, and after placement 85 ps, against 340 ps extracted.

Commit 0ca9a96 therefore has the pass put a repeater on each net that the extracted timing finds over a limit, a BUFx12 halfway from the driver to the centre of the farther half of the net's loads, ahead of the resizer. A dry run of that step on run 15's database, stopped ahead of detailed routing, placed the same two repeaters as run 17. Run 17 restarted the same way at 0ca9a96, from 18:39 to 19:49 (1 hour 10 minutes): the hold pass 23 minutes, the electrical pass 24, the GDS 2 and the checks 21. The pass put a repeater on ``net2246`` for 35 of its 69 loads and one on ``pair_data[33]`` for its one load, the resizer added 3 buffers in 2 nets, no hold needed repair, and 187 nets were rerouted. After extraction no pin was over a limit. Nothing that the earlier stages read differs between 1bdcf59 and 0ca9a96, so a ``make signoff`` of 0ca9a96 from an empty folder would build run 15's stages again. Run 18 below is that run.

``signoff run signoff/jambolan_mcc.toml --release`` ran in the same clone with its own output folder from 19:52 to 20:14, after run 17's ``--record`` had written its figures to ``runs/signoff.csv``. A CI run of dce1b24 (lowest priority, empty HOME) ran beside run 17's hold pass and passed in 12 minutes 39 seconds.

Run 18 is the release run. It built everything in a fresh clone at 0ca9a96, beside the project's folder, with an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads a stage, from 02:42 to 06:38 on the next day (3 hours 56 minutes). Synthesis took 3 minutes, the stages to detailed placement 5, the tree 6, global route 5 (no overflow), detailed routing 56 to 0 violations, finish 3, ECO round 1 34, round 2 34, the hold pass 34, the electrical pass 30, the GDS under 1, and the views and checks, side by side, 26. A CI run of f617b8a (lowest priority, empty HOME) ran beside synthesis to the clock tree and passed in 16 minutes 42 seconds. The stage times are longer than run 15's on a machine of the same kind; the stage figures are not.

Run 18 repeated run 17's results exactly. The ``runs/signoff.csv`` that its ``--record`` wrote is byte for byte the one that run 17's wrote. The layout picture drawn from its final database is byte for byte ``layout.png``. ``tools/worst_paths.py`` on its ``timing`` folder prints the table under Worst paths unchanged, and ``tools/power_breakdown.py`` on its report prints every row of the tables under Power unchanged. Its flow's stage figures are those of the table below, its sign-off figures and own checks those under Verdicts, and its scan chains are 1,207, 1,208, 1,208, 1,208, 1,209, 1,208, 1,208 and 1,208 flops (9,664 in all), with chains 0 and 4 inverting.

The flow's own figures by stage, run 14 against runs 15, 17 and 18 (slow corner, placement parasitics up to global route and extracted ones after):

===================  =====================================  =====================================
stage                run 14: setup, regfile, hold (ps)      runs 15 to 18: setup, regfile, hold
===================  =====================================  =====================================
detailed placement   +10.6, +258.8, -12.1                   +5.1, +233.9, -12.9
clock tree           -3.3, +248.4, -1.6                     +9.7, +150.3, -4.5
global route         -45.4, +248.0, -3.5                    -7.2, +127.0, -10.4
finish               +125.1, +456.3, -58.5                  +132.1, +418.3, -72.2
ECO round 1          -16.2, +213.7, -10.9                   +18.1, +100.3, -6.8
ECO round 2          +15.6, +213.7, -8.3                    +17.8, +100.3, -6.8
hold pass            +15.5, +213.8, +9.9                    +17.8, +100.3, +10.1
electrical pass      none                                   +17.8, +100.3, +9.8
===================  =====================================  =====================================

The ``regfile`` group lost 113 ps of setup slack. Its worst path at the end is a read, from copy 2's read address register ``rd_addr[6]`` to lane 2's ``m1_b[15]``, at +100.3 ps, through the copy's read multiplexer, which is LVT now where synthesis had put SLVT. The padding behind the entry gates also takes slack from the enable paths, since the gates' clock pins now arrive ahead of their registers by it (RC-17). Timing repair takes SLVT back only where a path misses, so the group keeps the rest as margin. We did not split the loss between the two causes.

Synthesis gave 68,050 cells with the macros (run 14: 68,458), and the floorplan stage set 8,559 SLVT cells in the copies to LVT. The tree stage split 13 gates into 65 clones and put 211 of 255 branches' padding behind the gate (210 BUFx4 and 458 HB1xp67). Its branch means ended at 498.3 to 533.5 ps at SS: one lane 2 clone ended 25.6 ps past the target, since its HB1xp67 ahead of the gate gave more than the 20 ps step.

Verdicts
--------

Runs 17 and 18 each gave, from ``make signoff``::

    SIGNOFF PASS jambolan_mcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and exited 0, with ``run: passed``, ``own: passed`` and ``views: passed``. ``--record`` wrote the 18 figures to ``runs/signoff.csv`` (power 45.18 mW against 56.02, setup +18.0 ps, hold +9.8 ps, 68,042 synthesized cells, 715,025 um of wire). ``signoff run --release`` after each, in the same clone with its own output folder, gave::

    SIGNOFF PASS jambolan_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passed (20 of 20 items). Run 18's ``--release`` ran from 06:43 to 07:08.

The figures below are run 18's, and run 17's were the same.

Sign-off read setup +18.0 ps at SS, +111.1 ps at TT and +163.3 ps at FF, and hold +13.2, +13.1 and +9.8 ps. Port skew was 17.4 ps at SS (limit 46.9), the clock pin slew 28.0 ps at TT (limit 60), the IR drop 1.17% on VDD and 0.89% on VSS, and the deck found no marker beyond a stock block's rules on the 66 windows it judged. Coverage was 99.5% of lines and 97.3% of branches, and mutants 30 of 30 and 20 of 20 in control logic, with one control mutant in the new enables (``code != ADDEND_ACC`` in lane 1's ``g_addend_b[3].load``) set aside by signoff as changing only unused reads.

Own checks, each after its bad input failed as it must: the four-state reset check (XCHECK PASS), the scan shift through all eight chains (1,207 to 1,209 flops, 0 wrong bits), the SLVT share (13.5%, 10,376 of 76,651 cells), the register file group (setup +100.3 ps at SS; hold +13.2 ps at SS and +8.9 ps at FF), the clock tree check at SS (mean 487.4 ps, 462.8 to 523.1 ps, skew 60.3 ps, port registers within 18.7 ps of the mean) and at FF (mean 298.4 ps, skew 51.1 ps, 19.1 ps), and the floorplan check (copies at 0.53, 0.54 and 0.52 against 0.55, every unit in its slice). The views' read-back rejected its three bad inputs and agreed with the block to 0.0 ps as printed at SS and FF on all 204 inputs and 140 outputs, early and late.

What was not run: a test that the held registers stay quiet (RC-18).

Power
-----

Signoff's power report gives 45.18 mW at TT on the workload, against release 1.2's 56.02 mW: the clock network 6.34 mW (11.73), sequential 6.36 (7.52), combinational 19.16 (23.45) and the macros 13.32 (13.32, 12 mW of it the banks' fixed share). ``tools/power_breakdown.py`` reads it apart as below. Its register clock pin figure is an estimate, and for SDFHx1 SLVT and SDFHx2 LVT flops, of which no flop had a quiet output, it takes the SDFHx1 LVT energy.

=============================  =============  =============  ======
figure (mW)                    release 1.2    release 1.3    change
=============================  =============  =============  ======
total                          56.02          45.18          -10.84
branch padding                 4.63           0.24           -4.39
tree buffers                   6.91           5.88           -1.03
clock gates                    0.17           0.20           +0.03
register clock pins            5.34           4.59           -0.75
flops, the rest                2.15           1.75           -0.40
logic                          13.03          11.92          -1.11
buffers                        10.19          7.06           -3.13
macros with their fixed share  12.29          12.29          0.00
leakage                        1.31           1.25           -0.06
lanes 0 to 2                   21.71          18.27          -3.44
register file copies           9.57           7.24           -2.33
clock trunk                    7.68           3.28           -4.40
top level                      0.98           0.44           -0.54
=============================  =============  =============  ======

- The padding is where the tree stage change acts. 458 HB1xp67 and 210 BUFx4 draw 0.24 mW where 602 BUFx12 drew 4.43 mW, and the trunk's buffers, which drove the BUFx12 inputs, fell from 3.04 to 3.03 mW.
- In the lanes, the register clock pins fell by 0.75 mW (1.21 to 0.94-0.97 mW a lane) with ``addend_b`` and the x11 rows gated, and the tree buffers by 1.03 mW. In lane 0's activity the result gate opened on 25% of the edges, the x11 gate on 20% and each ``addend_b`` gate on 5%.
- The copies' buffers fell from 6.27 to 4.19 mW and the top level's from 0.98 to 0.44 mW, most of it the write data trees and their repeaters along the strip, which now switch only on a write-back or a capture. Part of it is the copies' LVT cells, which we did not separate.
- The macros did not change, so 12.29 of the 45.18 mW stay fixed. The largest part left that the block can act on is the logic (11.92 mW, 8.99 of it in the three lanes) and the tree buffers (5.88 mW).

The full tables for run 18 follow, as the tool printed them; run 17 gave the same.

.. table:: Workload power by unit and kind at TT (mW). Columns ahead of leakage are dynamic power. Register clock pins are an estimate. For each flop cell, the flops whose output never toggles and whose clock pin sees at least 90% of the clock's transitions give a median internal energy per clock transition, and each flop is charged that energy times its own clock pin density, up to its internal power. The flops column holds the rest. Macros include the 1.5 mW that signoff adds for each SRAM. Energy taken from another flop cell: SDFHx1_ASAP7_75t_SL from SDFHx1_ASAP7_75t_L, SDFHx2_ASAP7_75t_L from SDFHx1_ASAP7_75t_L.

   ====================  ======  ============  ==============  ===========  ===================  =====  =====  =======  ======  ===========  ============  ===========  =============  =====
   unit                  cells   tree buffers  branch padding  clock gates  register clock pins  flops  logic  buffers  macros  LVT leakage  SLVT leakage  RVT leakage  macro leakage  total
   ====================  ======  ============  ==============  ===========  ===================  =====  =====  =======  ======  ===========  ============  ===========  =============  =====
   lane 0                10193   0.88          0.00            0.03         0.94                 0.50   3.32   0.67     0.00    0.01         0.03          0.00         0.00           6.37
   lane 1                10212   0.90          0.00            0.04         0.97                 0.46   2.77   0.65     0.00    0.01         0.03          0.00         0.00           5.82
   lane 2                10228   0.91          0.00            0.04         0.97                 0.51   2.90   0.72     0.00    0.01         0.03          0.00         0.00           6.08
   register file copy 0  9198    0.04          0.00            0.02         0.05                 0.05   0.89   1.64     0.00    0.01         0.00          0.00         0.00           2.70
   register file copy 1  9132    0.04          0.00            0.02         0.05                 0.05   0.75   1.25     0.00    0.01         0.00          0.00         0.00           2.17
   register file copy 2  9182    0.04          0.00            0.02         0.05                 0.05   0.84   1.30     0.00    0.01         0.00          0.00         0.00           2.31
   register file shared  224     0.00          0.00            0.00         0.00                 0.00   0.00   0.06     0.00    0.00         0.00          0.00         0.00           0.06
   banks                 1678    0.02          0.00            0.01         0.03                 0.01   0.02   0.05     12.29   0.00         0.00          0.00         1.03           13.46
   stream                3601    0.00          0.00            0.00         0.64                 0.01   0.02   0.06     0.00    0.00         0.01          0.00         0.00           0.76
   sequencer             2865    0.01          0.00            0.00         0.34                 0.10   0.36   0.18     0.00    0.00         0.01          0.00         0.00           1.01
   decoder               1761    0.00          0.00            0.00         0.34                 0.00   0.01   0.01     0.00    0.00         0.01          0.00         0.00           0.37
   access                3428    0.01          0.00            0.01         0.20                 0.02   0.05   0.03     0.00    0.00         0.00          0.00         0.00           0.34
   reset                 11      0.00          0.00            0.00         0.01                 0.00   0.00   0.00     0.00    0.00         0.00          0.00         0.00           0.01
   top level             3218    0.00          0.00            0.00         0.00                 0.00   0.00   0.44     0.00    0.01         0.00          0.00         0.00           0.44
   clock trunk           1728    3.03          0.24            0.00         0.00                 0.00   0.00   0.00     0.00    0.00         0.00          0.00         0.00           3.28
   physical cells        104207  0.00          0.00            0.00         0.00                 0.00   0.00   0.00     0.00    0.00         0.00          0.00         0.00           0.00
   total                 180866  5.88          0.24            0.20         4.59                 1.75   11.92  7.06     12.29   0.10         0.12          0.00         1.03           45.18
   ====================  ======  ============  ==============  ===========  ===================  =====  =====  =======  ======  ===========  ============  ===========  =============  =====

.. table:: Workload power by kind (mW).

   ===================  =====  ======
   kind                 power  share
   ===================  =====  ======
   tree buffers         5.88   13.0%
   branch padding       0.24   0.5%
   clock gates          0.20   0.4%
   register clock pins  4.59   10.2%
   flops                1.75   3.9%
   logic                11.92  26.4%
   buffers              7.06   15.6%
   macros               12.29  27.2%
   LVT leakage          0.10   0.2%
   SLVT leakage         0.12   0.3%
   RVT leakage          0.00   0.0%
   macro leakage        1.03   2.3%
   total                45.18  100.0%
   ===================  =====  ======

.. table:: Totals against signoff's figures (mW).

   ======================  =======  =========  ==========  ========================================
   figure                  signoff  breakdown  difference  counted
   ======================  =======  =========  ==========  ========================================
   clock_power_mw          6.34     6.34       +0.00       clock cells with their leakage
   sequential_power_mw     6.36     6.36       +0.00       flops with their leakage
   combinational_power_mw  19.16    19.16      +0.00       logic and buffers with their leakage
   macro_power_mw          13.32    13.32      +0.00       SRAMs with their leakage and fixed power
   internal_power_mw       17.85    17.85      +0.00       instances only
   switching_power_mw      14.09    14.09      +0.00       instances only
   leakage_power_mw        1.25     1.25       +0.00       instances only
   power_mw                45.18    45.18      +0.00       every instance and the fixed SRAM power
   ======================  =======  =========  ==========  ========================================

.. table:: Clock network by unit (mW), with the estimate of register clock pins beside it.

   ====================  =====  ============  ==============  ===========  =======  =======  ===================
   unit                  cells  tree buffers  branch padding  clock gates  leakage  network  register clock pins
   ====================  =====  ============  ==============  ===========  =======  =======  ===================
   lane 0                144    0.88          0.00            0.03         0.00     0.91     0.94
   lane 1                144    0.90          0.00            0.04         0.00     0.94     0.97
   lane 2                144    0.91          0.00            0.04         0.00     0.95     0.97
   register file copy 0  282    0.04          0.00            0.02         0.00     0.07     0.05
   register file copy 1  282    0.04          0.00            0.02         0.00     0.06     0.05
   register file copy 2  282    0.04          0.00            0.02         0.00     0.06     0.05
   banks                 38     0.02          0.00            0.01         0.00     0.02     0.03
   stream                48     0.00          0.00            0.00         0.00     0.00     0.64
   sequencer             24     0.01          0.00            0.00         0.00     0.01     0.34
   decoder               20     0.00          0.00            0.00         0.00     0.00     0.34
   access                96     0.01          0.00            0.01         0.00     0.02     0.20
   reset                 0      0.00          0.00            0.00         0.00     0.00     0.01
   clock trunk           1728   3.03          0.24            0.00         0.01     3.28     0.00
   total                 3232   5.88          0.24            0.20         0.01     6.34     4.59
   ====================  =====  ============  ==============  ===========  =======  =======  ===================

Worst paths
-----------

The worst path of each of signoff's setup and hold reports, both modes at every corner, as ``tools/worst_paths.py`` prints it from run 18's ``timing`` folder, the same as from run 17's. Shift mode's setup is against its 100 MHz clock.

=====  ======  =====  ==========  =======  ============================================================  ============================================================
mode   corner  check  slack (ps)  group    startpoint                                                    endpoint
=====  ======  =====  ==========  =======  ============================================================  ============================================================
func   SS      setup  +18.0       clk      ``swp_ready``                                                 ``u_stream/u_sweep_buffer/out_data[40]$_DFFE_PP_``
func   SS      hold   +13.2       regfile  ``u_regfile/copies[1].u_copy/g_entry[13].stored[4]$_DFF_P_``  ``u_regfile/copies[1].u_copy/g_entry[10].stored[4]$_DFF_P_``
func   TT      setup  +111.1      clk      ``swp_ready``                                                 ``u_stream/u_sweep_buffer/out_data[38]$_DFFE_PP_``
func   TT      hold   +13.1       clk      ``u_access/entries[2].entry[1]$_DFF_P_``                      ``u_access/sweep_index[6]$_DFFE_PP_``
func   FF      setup  +163.3      clk      ``swp_ready``                                                 ``u_stream/u_sweep_buffer/out_data[38]$_DFFE_PP_``
func   FF      hold   +9.8        clk      ``u_decoder/u_buffer/out_data[26]$_DFFE_PP_``                 ``u_decoder/cfg_coef[26]$_DFF_P_``
shift  SS      setup  +7549.0     clk      ``swp_ready``                                                 ``u_stream/u_sweep_buffer/out_data[40]$_DFFE_PP_``
shift  SS      hold   +13.2       clk      ``u_regfile/copies[1].u_copy/g_entry[13].stored[4]$_DFF_P_``  ``u_regfile/copies[1].u_copy/g_entry[10].stored[4]$_DFF_P_``
shift  TT      setup  +7642.1     clk      ``swp_ready``                                                 ``u_stream/u_sweep_buffer/out_data[38]$_DFFE_PP_``
shift  TT      hold   +13.1       clk      ``u_access/entries[2].entry[1]$_DFF_P_``                      ``u_access/sweep_index[6]$_DFFE_PP_``
shift  FF      setup  +7694.3     clk      ``swp_ready``                                                 ``u_stream/u_sweep_buffer/out_data[38]$_DFFE_PP_``
shift  FF      hold   +9.8        clk      ``u_decoder/u_buffer/out_data[26]$_DFFE_PP_``                 ``u_decoder/cfg_coef[26]$_DFF_P_``
=====  ======  =====  ==========  =======  ============================================================  ============================================================
