Placement 2: bank read multiplexer pushed east
===============================================

With the fixes of placement 1, global placement (still timing-driven) took about 10 minutes and detailed placement with repair about 2. Setup missed on the bank read path only:

.. code-block:: text

   u_banks/read_word[33]$_DFF_P_/D   854.61 1018.40 -163.79 (VIOLATED)

     0.0    0.0 ^ u_banks/u_bank_0/u_ram/clk (fakeram_256x64)
   239.8  239.8 ^ u_banks/u_bank_0/u_ram/rd_out[33] (fakeram_256x64)
   496.3  736.1 v u_banks/_1354_/Y (NAND2x2_ASAP7_75t_SL)

The first gate of the multiplexer sat at x = 408 um, 400 um east of bank 0, and the wire to it took 496 ps. About 400 of the 1,240 cells of ``u_banks`` had moved to x = 200 to 400 um, near the south edge. They connect only to the banks and to each other. The cause was the soft blockages in the bank channels: the only free rows at the height of the bank pins were east of bank 7, so the density force pushed the multiplexer there.

The channels now get a 40% density cap for global placement instead of a soft blockage, so the bank bus and read multiplexer sit next to the pins, and the channel mouths stay open. The placer was also run without timing-driven mode: it took 33 s against about 10 minutes and, after repair, gave the better slack (placement 3), so the flow uses it.

==================  ===========  ===========
figure              placement 2  placement 3
==================  ===========  ===========
WNS (ps)            -163.8       +1.8
TNS (ps)            -686.5       0
register file (ps)  +89.9        +1.8
hold (ps, ideal)    -14.6        -15.5
cells               61,784       61,613
cell area (um2)     8,507        8,405
global placement    10 min       0.5 min
==================  ===========  ===========
