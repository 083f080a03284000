Power of release 1.2 (baseline)
===============================

Release 1.2 (run 14, flow of 8dc02bb) draws 56.02 mW at TT on the testbench's sustained workload, as signoff's power report gives it: 13.32 mW in the macros (12 mW of it the 1.5 mW a bank that signoff adds), 11.73 mW in the clock network, 23.45 mW combinational and 7.52 mW sequential. We read it apart with ``tools/power_breakdown.py``, which sums the report's ``power/instances.tsv`` by unit and kind and checks its totals against the report's figures. Its tables for run 14's sign-off folder are below, as the tool printed them.

What the tables and the same report show:

- The branch padding of the clock tree stage draws 4.63 mW, of which 4.43 mW are the 602 BUFx12 ``clock_pad`` cells and the rest the ECO's ``clock_eco_pad`` cells. Every one of them stands ahead of its gate, so it toggles on every edge. 381 of the 602 stand ahead of the 141 register file entry gates, whose clocks run only on a write to their entry (entry 5 of copy 0 saw one write in the workload).
- The register file copies draw 9.42 mW, and 6.46 mW of that is in buffers. Traced to their roots on the final database, 3.12 mW of the buffers (2,988 cells) fan out the lanes' write data to the 141 entries and 2.34 mW (987 cells) fan out the copies' read addresses. The write data is the accumulator itself, which changes on every valid operation, while a write-back comes in 25% of the cycles (``wb_en`` in the activity).
- The lanes draw 21.7 mW with their gated clock trees, 7.25 mW of it in the three multiplier trees. The lane clock gates were open on 99.9% of the edges and a lane's ``valid`` bits were set on 99.7% of them, so gating whole stages by ``valid`` saves almost nothing on this workload. Within an operation, 16 of the PAIR table's 116 operations use ``addend_b`` and 24 use the x11 rows, yet both load every cycle: ``addend_b`` is 155 flops a lane and the x11 rows feed two 32-bit adders.
- SLVT cells in the copies drew 6.2 mW, mostly synthesis fan-out buffers, with the ``regfile`` group at +213.8 ps of setup slack. An SLVT BUFx2 or BUFx3 takes 15 to 20% more internal energy a transition than its LVT twin at TT. Leakage is 1.31 mW in all, 1.03 mW of it in the banks, so threshold voltage matters through the dynamic energy and not through leakage.

These are the causes that the release 1.3 changes address (``release_1_3.rst``). The read address trees and the multiplier trees are left as they are, since every read and every multiply on this workload is used.

Tables
------

.. table:: Workload power by unit and kind at TT (mW). Columns ahead of leakage are dynamic power. Register clock pins are an estimate. For each flop cell, the flops whose output never toggles and whose clock pin sees at least 90% of the clock's transitions give a median internal energy per clock transition, and each flop is charged that energy times its own clock pin density, up to its internal power. The flops column holds the rest. Macros include the 1.5 mW that signoff adds for each SRAM.

   ====================  ======  ============  ==============  ===========  ===================  =====  =====  =======  ======  ===========  ============  ===========  =============  =====
   unit                  cells   tree buffers  branch padding  clock gates  register clock pins  flops  logic  buffers  macros  LVT leakage  SLVT leakage  RVT leakage  macro leakage  total
   ====================  ======  ============  ==============  ===========  ===================  =====  =====  =======  ======  ===========  ============  ===========  =============  =====
   lane 0                10316   1.23          0.00            0.03         1.21                 0.66   3.68   0.76     0.00    0.01         0.03          0.00         0.00           7.61
   lane 1                10361   1.24          0.00            0.03         1.21                 0.56   3.06   0.74     0.00    0.01         0.03          0.00         0.00           6.88
   lane 2                10378   1.23          0.00            0.03         1.21                 0.65   3.25   0.81     0.00    0.01         0.03          0.00         0.00           7.22
   register file copy 0  9101    0.04          0.00            0.02         0.05                 0.05   0.92   2.21     0.00    0.01         0.02          0.00         0.00           3.32
   register file copy 1  9084    0.04          0.00            0.02         0.05                 0.05   0.78   1.91     0.00    0.01         0.02          0.00         0.00           2.88
   register file copy 2  9119    0.04          0.00            0.02         0.05                 0.05   0.88   2.15     0.00    0.01         0.02          0.00         0.00           3.22
   register file shared  279     0.00          0.00            0.00         0.00                 0.00   0.00   0.15     0.00    0.00         0.00          0.00         0.00           0.15
   banks                 1623    0.02          0.00            0.01         0.03                 0.01   0.02   0.05     12.29   0.00         0.00          0.00         1.03           13.46
   stream                3611    0.00          0.00            0.00         0.64                 0.01   0.02   0.17     0.00    0.00         0.01          0.00         0.00           0.87
   sequencer             2868    0.01          0.00            0.00         0.34                 0.10   0.36   0.19     0.00    0.00         0.01          0.00         0.00           1.02
   decoder               1823    0.00          0.00            0.00         0.34                 0.00   0.01   0.01     0.00    0.00         0.01          0.00         0.00           0.37
   access                3402    0.01          0.00            0.01         0.20                 0.02   0.06   0.03     0.00    0.00         0.00          0.00         0.00           0.34
   reset                 11      0.00          0.00            0.00         0.01                 0.00   0.00   0.00     0.00    0.00         0.00          0.00         0.00           0.01
   top level             2656    0.00          0.00            0.00         0.00                 0.00   0.00   0.98     0.00    0.01         0.00          0.00         0.00           0.98
   clock trunk           1731    3.04          4.63            0.00         0.00                 0.00   0.00   0.00     0.00    0.00         0.00          0.00         0.00           7.68
   physical cells        103794  0.00          0.00            0.00         0.00                 0.00   0.00   0.00     0.00    0.00         0.00          0.00         0.00           0.00
   total                 180157  6.91          4.63            0.17         5.34                 2.15   13.03  10.19    12.29   0.09         0.18          0.00         1.03           56.02
   ====================  ======  ============  ==============  ===========  ===================  =====  =====  =======  ======  ===========  ============  ===========  =============  =====

.. table:: Workload power by kind (mW).

   ===================  =====  ======
   kind                 power  share
   ===================  =====  ======
   tree buffers         6.91   12.3%
   branch padding       4.63   8.3%
   clock gates          0.17   0.3%
   register clock pins  5.34   9.5%
   flops                2.15   3.8%
   logic                13.03  23.3%
   buffers              10.19  18.2%
   macros               12.29  21.9%
   LVT leakage          0.09   0.2%
   SLVT leakage         0.18   0.3%
   RVT leakage          0.00   0.0%
   macro leakage        1.03   1.8%
   total                56.02  100.0%
   ===================  =====  ======

.. table:: Totals against signoff's figures (mW).

   ======================  =======  =========  ==========  ========================================
   figure                  signoff  breakdown  difference  counted
   ======================  =======  =========  ==========  ========================================
   clock_power_mw          11.73    11.73      +0.00       clock cells with their leakage
   sequential_power_mw     7.52     7.52       +0.00       flops with their leakage
   combinational_power_mw  23.45    23.45      +0.00       logic and buffers with their leakage
   macro_power_mw          13.32    13.32      +0.00       SRAMs with their leakage and fixed power
   internal_power_mw       24.93    24.93      +0.00       instances only
   switching_power_mw      17.78    17.78      +0.00       instances only
   leakage_power_mw        1.31     1.31       +0.00       instances only
   power_mw                56.02    56.02      +0.00       every instance and the fixed SRAM power
   ======================  =======  =========  ==========  ========================================

.. table:: Clock network by unit (mW), with the estimate of register clock pins beside it.

   ====================  =====  ============  ==============  ===========  =======  =======  ===================
   unit                  cells  tree buffers  branch padding  clock gates  leakage  network  register clock pins
   ====================  =====  ============  ==============  ===========  =======  =======  ===================
   lane 0                136    1.23          0.00            0.03         0.00     1.26     1.21
   lane 1                136    1.24          0.00            0.03         0.00     1.27     1.21
   lane 2                136    1.23          0.00            0.03         0.00     1.26     1.21
   register file copy 0  282    0.04          0.00            0.02         0.00     0.07     0.05
   register file copy 1  282    0.04          0.00            0.02         0.00     0.07     0.05
   register file copy 2  282    0.04          0.00            0.02         0.00     0.06     0.05
   banks                 38     0.02          0.00            0.01         0.00     0.02     0.03
   stream                48     0.00          0.00            0.00         0.00     0.00     0.64
   sequencer             24     0.01          0.00            0.00         0.00     0.01     0.34
   decoder               20     0.00          0.00            0.00         0.00     0.00     0.34
   access                96     0.01          0.00            0.01         0.00     0.02     0.20
   reset                 0      0.00          0.00            0.00         0.00     0.00     0.01
   clock trunk           1731   3.04          4.63            0.00         0.01     7.68     0.00
   total                 3211   6.91          4.63            0.17         0.02     11.73    5.34
   ====================  =====  ============  ==============  ===========  =======  =======  ===================
