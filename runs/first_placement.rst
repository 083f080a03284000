First placements (runs 1 and 2)
===============================

Run 1 took the first full synthesis through global placement with timing-driven and routability-driven placement. The flow's own report gave a worst setup slack of -6,128 ps and a register file group slack of -5,363 ps. The resizer's log showed the worst endpoints on scan enable pins::

    0* | ... | -6085.292 | ... | 6375 | lanes\[2\].u_lane/m3_product\[52\]$_DFF_P
    final | ... | -2348.059 | ... | 6120 | lanes\[2\].u_lane/m2_rows\[78\]$_DFF_P_/SE

The flow's timing view leaves ``scan_en`` free, so that shift paths get hold repair, and the 6,531 scan enable pins hung on one unbuffered net in that view. An STA of the same database with the functional SDC, where ``scan_en`` is held by case analysis, gave +15.1 ps on the worst path (the register file read from ``u_sequencer/rd_addr[18]`` to ``lanes[1].u_lane/m1_b[3]``). The -6 ns figure therefore came from the flow's view of the scan enable net and not from the logic. Global placement took about 30 minutes in the timing- and routability-driven mode.

Run 2 went on to detailed placement with repair. The worst paths were the SRAM reads into the bank read register::

    u_banks/read_word[33]$_DFF_P_/D   854.61  1018.40  -163.79 (VIOLATED)
    u_banks/read_word[51]$_DFF_P_/D   858.18   988.71  -130.53 (VIOLATED)
    ...
    ^ u_banks/u_bank_0/u_ram/rd_out[33] (fakeram_256x64)     239.8
    ^ u_banks/_1354_/A (NAND2x2_ASAP7_75t_SL)        wire   475.3

The bank multiplexer gates had been placed 200 to 350 um east of the banks, so each macro output crossed most of the strip. The register file group held at +89.9 ps.

Run 3 placed without the timing- and routability-driven modes and repaired after legalization, which left the bank multiplexer in the bank band (see ``placement_met.rst``).

=====================  ========  ========
figure                 run 1     run 2
=====================  ========  ========
WNS (ps)               -6,128    -163.8
TNS (ps)               -24.7e6   -686.5
regfile WNS (ps)       -5,363    +89.9
utilization            56.2%     56.8%
=====================  ========  ========
