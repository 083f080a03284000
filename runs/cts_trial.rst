Clock tree trial (run 4)
========================

Run 4 took the placed database of run 3 through the committed clock tree stage (``flow/cts.tcl``) once, to see what the tree does to the register file group before any routing. It took 14 minutes on 8 threads. Figures are at SS with placement parasitics and propagated clocks, and hold is at both corners in one session.

Before repair the tree cost the register file read about 80 ps::

       0* | ... |  -81.727 | -1274.9 | -3294.4 | 104 | lanes\[2\].u_lane/m1_b\[21\]$_DFF_P_/D
    final | ... |    0.122 |     0.0 |     0.0 |   0 | lanes\[0\].u_lane/m1_b\[7\]$_DFF_P_/D

The worst paths ran from the sequencer's read address registers to lane 2, the lane farthest from the file. Setup repair closed them by 217 resizes, about half of them to a faster flavour. Hold repair found 2,405 endpoints, most of them scan inputs (``SI``) between neighbouring flops of a chain, and inserted 4,210 hold buffers (+2.1% area). The flow leaves ``scan_en`` free, so shift paths get hold repair, as planned.

The skew report is led by one outlier::

     494.16 source latency u_reset/stage3$_DFF_P_/CLK ^
    -207.08 target latency lanes[1].u_lane/u_gate/u_icg/CLK ^
    --------------
     308.44 setup skew

Most registers see about 230 ps of insertion, near the planned 300 ps, but the reset stage flops see 494 ps. This has not been traced yet. It does not limit setup now, since those flops drive the reset fan-out with a full period, but it is the first thing to read in the next tree run. The stage also reports ``u_reset/u_sync/stage1`` as unconstrained once the constraints are read again after the tree, which the placement stage did not. ``signoff`` checks that endpoint itself in a whole run.

=======================  ========  ========
figure                   run 3     run 4
=======================  ========  ========
setup WNS (ps)           +1.8      -4.6
register file WNS (ps)   +1.8      -4.6
TNS (ps)                 0         -4.7
hold WNS (ps)            -15.5     -4.5
cells                    61,613    67,349
utilization              56.4%     58.7%
SLVT share               23.4%     21.6%
=======================  ========  ========

Not run: detailed routing and extraction. A full global route of run 3 (M2 to M7, 0.25 adjustment) ran 88.5 minutes and ended with 253,406 overflow. The first pass overflowed by 72,293 at a 0.25 adjustment and by 19,625 at 0.10. Every overflow lies between x = 250 and 350 um, in the register file's slice, and most of the nets involved are inside ``u_regfile``. The east-west layers carry the load (M2 74%, M4 60%, M6 49% against M5 12% and M7 0.2%), because with signals stopping at M7 only M2, M4 and M6 run along the strip. With global-route parasitics the register file read is -1,006 ps. This needs a change to the register file's structure or to the east-west traffic across it, not a flow setting, and no detailed route should start before it.

In this run the register clock arrivals at SS were 418 to 555 ps against the 300 ps planned. Balancing put about 200 ps of delay buffers at the root of the ungated register tree, which is why the reset flops arrive at 494 ps. The 308 ps in the skew report is measured against clock-gate clock pins, not between registers.
