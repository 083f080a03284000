Placement within the period (run 3)
===================================

Run 3 is the flow of commit 5740e24 through detailed placement. Global placement now runs in plain wirelength mode from start positions that seed each unit in its region, the bank channels carry a 40% density cap in place of soft blockages, and timing is repaired once after it, on the stitched database. The whole flow from synthesis to detailed placement took about 6 minutes on 8 threads, against about 30 minutes for global placement alone in run 1.

At SS with an ideal clock and placement parasitics, every path group meets the period::

    max_delay/setup group regfile
    lanes[1].u_lane/m1_b[28]$_DFF_P_/D    886.61  884.85    1.76 (MET)
    lanes[0].u_lane/m1_b[23]$_DFF_P_/D    886.69  883.75    2.93 (MET)

    max_delay/setup group clk
    lanes[0].u_lane/wb_data[18]$_DFFE_PP_/D   881.58  853.98   27.60 (MET)

The register file read is the worst path, from the sequencer's read address register through the address buffers and the 48:1 read multiplexer to the lane's operand register, with no margin left for the clock tree. The next worst group is the lanes' accumulate loop (A2) at +27.6 ps.

The picture (``layout.png``) shows the banks as four mirrored pairs at the west end with the bank logic (yellow) in the channels. The register file (purple) sits in the middle of the east part with lane 1 (green) around it and lane 2 (magenta) east of it. The sequencer (cyan) and part of lane 0 (blue) were placed over the banks rather than at the west end of the east part, as the plan has it. The SRAM read paths met, since the bank multiplexer stayed in the bank band.

======================  ========  ========
figure                  run 2     run 3
======================  ========  ========
WNS (ps)                -163.8    +1.8
TNS (ps)                -686.5    0
regfile WNS (ps)        +89.9     +1.8
A2 loop slack (ps)      -8.1      +27.6
utilization             56.8%     56.4%
SLVT share              20.2%     23.4%
======================  ========  ========

Not run: clock tree, routing, extraction, hold at FF, power and IR drop. Placement timing with an ideal clock leaves out clock skew, which the tree adds. The own checks (scan shift through all eight chains, SLVT share, register file slack) ran on the stitched database of an earlier placement (chains of 816 and 817 flops, SLVT 20.2%).
