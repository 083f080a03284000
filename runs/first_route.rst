First routed pass (run 6)
=========================

Run 6 took the register file copies through every stage to GDS for the first time, with the rows above the banks capped at 45%. It ran the stage scripts of commit 141a13e, with the fill cell list of commit e6f6742 (fill of both flavours) for the last stage. The fixes that it called for (commits e6f6742 and 4b46296) were not in it. Nothing was tuned for timing on the way, as planned for a first pass.

Placement and tree
------------------

The cap kept copy 0 out of the band over the banks, and placement met the period with an ideal clock (WNS +1.8 ps, register file group +30.3 ps, 70,500 cells, 57.0%). The clock tree stage, with the scan chains reordered by leaf (1,473 leaf changes), ended at -2.7 ps setup and -1.6 ps on the register file group. Hold repair stopped with 242 endpoints left and a worst of -40.9 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The registers' clock arrivals at SS spread from 461 to 593 ps, and the port registers' from 513 to 562 ps (own clock check, placement parasitics). The clock rule was kept on the 15 trunk nets ahead of the clock gates and taken off the 320 nets inside the gated trees.

Global route
------------

With the default 50 congestion iterations global routing took 50 minutes and left 721 overflows, all between x = 340 and 380 um, where copy 2 and lane 1 share the rows at about 67% density. Ten iterations took 10 minutes and left 196 in the same place, so the flow now stops there and leaves them to the detailed router.

On global-route parasitics the design is far from the period::

    setup_slack_clk_ps -213.0
    setup_slack_regfile_ps -200.9
    setup_tns_ps -18637.6
    hold_wns_ps -51.7

The worst register file paths are write enables. Lane 0's write address register drives a decoder in copy 2, about 150 um east, whose AND-OR ends on an entry's clock gate enable. That check is made at the gate's own clock pin, which the tree clocks about 115 ps before the registers so that the gated flops line up with the rest, and the gate wants 57 ps of setup. With placement parasitics the same path had +45 ps. Repair on global-route parasitics (400 endpoints) had not finished its first pass after 40 minutes and was stopped, so the flow now repairs timing only on the routed database.

The fix that follows is in the RTL. Each lane should send its write-back address already decoded, as one select line per entry, from its W stage register. The long wire then feeds only the OR of three selects at each gate, and the 47 decoders in every copy go away.

Detailed route
--------------

The router's first iteration took 21 minutes on 8 threads and left 58,206 violations, and the next ones came down slowly (22,623, then 22,817). To reach a GDS and a whole sign-off run in this pass, the flow stops after iteration 3, with 8,351 violations::

    [INFO DRT-0199]   Number of violations = 8351.
    Total wire length = 869934 um.
    Total number of vias = 1116309.

95% of the markers lie between x = 320 and 400 um, the rows that copy 2 and lane 1 share at about 67% density, mostly on M2 to M4 (3,786 end-of-line keep-outs, 2,122 shorts, 988 spacing). The same rows held all of the global-route overflow. Fill, extraction and the GDS followed, and the final database has 74,686 cells (10,754 um2, 58.9%, 21.4% SLVT).

Whole sign-off run
------------------

``signoff run signoff/jambolan_mcc.toml`` ran whole on this database in 21 minutes, and gave SIGNOFF FAIL: 10 checks passed, and 12 are open with every miss in the pending list (the other eight failures were pending rows with nothing left under them, since removed). Its misses fall into five classes, each with one cause:

- Scan ports. The chain reorder had moved each ``scan_out`` pin onto the new tail's net and left the port's output buffer driving the old port net, so each ``scan_out`` has two drivers, one of them through a loop. Because the port and the old net share a name, the final netlist also ties the buffer's output to the new tail's net, so equivalence found 14 registers and 16 bank inputs that differ from the synthesized netlist, and the workload fails on the final netlist, which leaves power and IR drop unmeasured. The reorder also took away the ``scan_in`` buffers. The scan shift simulation cannot build for the same reason. Fixed in the next commit, which keeps both port buffers.
- Shift hops. The reordered chains were not repaired for slew, so 941 scan inputs are over the slew limit at SS (worst 711 ps against 320 ps), and 169 hold misses at FF (worst -57 ps) are shift hops as well. The clock tree stage now runs a design repair right after the reorder.
- Register file read. Setup at SS is -291 ps, from the sequencer's read address register at the west end to lane 2's operand register, about 250 um east (361 endpoints miss, TNS -26.2 ns). This is case RC-2 of the design review, now shown by a routed run: each copy needs its own read address register, loaded one cycle early.
- Routing. The router's unfinished markers show as shorts in LVS (306, some between supply nets) and in the routing check. More iterations, and a lower density in the copy 2 and lane 1 rows, are the fix.
- Clock tree. The registers' clock arrivals at SS spread from 474 to 668 ps after routing (own clock check), against the 30 ps planned.

==================================  ==============================  ==============================
figure                              global route (10 iterations)    signoff, extracted
==================================  ==============================  ==============================
setup WNS at SS                     -213.0 ps                       -291.0 ps (TT +22.8, FF +74.0)
register file group at SS           -200.9 ps                       -291.0 ps (own script)
hold WNS                            -51.7 ps (both corners)         -47.4 ps SS, -57.0 ps FF
overflow or router markers          196 overflows                   8,312 router markers
deck DRC markers                    not run                         2,311
cells, utilization                  74,686, 58.9%                   75,386 placed, 58.9%
SLVT share                          21.4%                           21.2% (own script)
clock latency, skew (signoff)       not run                         505 ps, 183 ps
port skew (signoff)                 not run                         38 ps
wire length                         not run                         869,934 um, 13,367 um on M7
==================================  ==============================  ==============================

Not run or not measured: power and IR drop (the workload fails on the final netlist), the scan shift simulation (the netlist cannot be built), the ECO stage and the hand-off views. The SRAM paths rest on a typical-only view and are estimates. The own checks ran on the final database: the four-state reset check and the floorplan check passed, the SLVT share passed (21.2%), and the register file slack and clock tree checks failed with the figures above; each one's bad input failed as it must, except that the scan shift's bad input could not be built either.
