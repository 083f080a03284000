Jambolan-MCC integration notes
==============================

Jambolan-MCC is an ASAP7 hard macro of 460.782 x 65.340 um that checks the memory consistency of one page stream. The accelerator places 32 of them, one per stream, each in a strip between its trace generator (north) and its page-staging buffer (south). One clock, ``clk``, runs the block at 938 ps. This note is for the engineer who places and connects the slices. What the ports do is specified in the interface note, and the block's own floorplan and clocking in the plan.

Figures below are from release 1.3, whose database run 18 built with one ``make signoff`` from an empty build folder. ``signoff run`` passes on it, and so does every check of the project's own (see Open items for the margins left). Release 1.3 lowers the workload power from 56.0 to 45.2 mW, with the ports, budgets and outline of release 1.2.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/flow/views``, and ``make check-views`` reads them back (see Read-back check). None of them is kept in the repository.

==============================  ==============================================================================
file                            contents
==============================  ==============================================================================
jambolan_mcc.gds                layout merged with the cell layouts; the eight ``fakeram_256x64`` banks are
                                empty cells, since the kit has no layout for them
jambolan_mcc.lef                abstract: outline, pins with layer and position, obstructions on M1 to M8,
                                VDD and VSS on the M9 straps
jambolan_mcc_slow.lib           late timing model at SS (0.63 V, 100 C), routed database with extracted
                                parasitics, for setup
jambolan_mcc_slow_early.lib     early timing model at SS: each output's clock-to-output from the early
                                paths, for hold
jambolan_mcc_fast.lib           late timing model at FF, from the same database and SPEF, for setup
jambolan_mcc_fast_early.lib     early timing model at FF, for hold
jambolan_mcc.v                  functional netlist, without fill, decap and tap cells
jambolan_mcc_physical.v         netlist with every instance and the supply connections
jambolan_mcc.spef               extracted parasitics; the kit has one set of extraction rules, so one SPEF
                                serves both corners
jambolan_mcc_func.sdc           functional mode as the flow last read it on the final database, with the
                                mean clock arrival resolved to a register pin
jambolan_mcc_shift.sdc          scan shift mode, written the same way
==============================  ==============================================================================

Each corner's models are written in sessions with that corner alone loaded, because a session with both corners gives the fast model the slow clock-to-output. The models are written from the functional SDC without its ``set_driving_cell``, since ``write_timing_model`` would otherwise count the BUFx4 driver into every arc, and the parent adds its own driver again. In the models ``scan_en`` and ``test_mode`` are free, as in the flow, so the scan ports have arcs too. The models list the signal pins only, as the functional netlist does.

``write_timing_model`` gives each output a single clock-to-output, taken from the late paths. A second session at each corner times the block afresh and moves each output's delay tables by a constant for each transition, so that at the SDC's load plus the pin's capacitance in the model (the block's own wire to the pin, which the parent's timer adds to its load) they give the block's late arrival in the late model and its early arrival in the early model. The transition tables, the input arcs and the clock arcs are ``write_timing_model``'s and the same in both. The parent reads the late model for setup and the early one for hold at each corner: in OpenSTA ``read_liberty -max`` and ``read_liberty -min``, or the minimum and maximum library settings of another timer. Read alone, the late model takes both roles, and its outputs' hold slack is then too large by the gap given under Port budgets.

Outline and pins
----------------

The die is 460.782 x 65.340 um, and the core inside it runs from (1.080, 2.160) to (459.702, 63.180) um. The long edges face north and south. The eight banks stand flush with the south core edge between x = 1.08 and 191.00 um, 42 um tall.

Every signal pin is a minimum pin at the die edge, 0.024 um wide and 0.084 um deep, on M5 on the north and south edges and on M4 on the west edge. Pins of a group are packed at 0.096 um, in index order, with the valid and ready pins at the low end. The east edge has no pins. The positions below are pin centres read from the release database's abstract by ``tools/view_tables.py``, which also gives the timing tables below from its models. The north and south groups are placed inside the floorplan's unit regions, so a floorplan change can move them.

==========  =====  =====  ======================  ===============================
pins        edge   layer  first pin (um)          last pin (um)
==========  =====  =====  ======================  ===============================
rec_valid   north  M5     x = 179.676             
rec_ready   north  M5     x = 179.772             
rec_data    north  M5     [0] at x = 179.868      [127] at x = 192.060
pld_valid   south  M5     x = 173.916             
pld_ready   south  M5     x = 174.012             
pld_data    south  M5     [0] at x = 174.108      [63] at x = 180.156
swp_valid   south  M5     x = 180.252             
swp_ready   south  M5     x = 180.348             
swp_data    south  M5     [0] at x = 180.444      [63] at x = 186.492
prd_valid   south  M5     x = 228.732             
prd_ready   south  M5     x = 228.828             
prd_data    south  M5     [0] at x = 228.924      [63] at x = 234.972
clk         west   M4     y = 45.948              
rst_n       west   M4     y = 46.044              
scan_en     west   M4     y = 46.140              
test_mode   west   M4     y = 46.236              
scan_in     west   M4     [0] at y = 46.332       [7] at y = 47.004
scan_out    west   M4     [0] at y = 47.100       [7] at y = 47.772
==========  =====  =====  ======================  ===============================

Placement rules for the parent:

- The block is placed unrotated, north edge up, so that the record pins face the trace generator and the stream pins face the staging buffer.
- The abstract obstructs M1 to M8 from x = 0 to 459.707 um over the full height. The parent routes no wire on M1 to M8 over the block. M8 carries straps over the banks, so it is obstructed as well.
- M9 holds only the block's supply straps. The parent may use the M9 gaps between them, at the kit's spacing from the straps.
- The west pins are reached from the west, so a slice's west edge cannot abut another slice's east edge. The parent leaves a routing channel west of each slice for its 20 west pins. The east edge has no pins and can abut a neighbour that leaves it free.
- The north and south pins are reached straight from outside the outline. The trace generator and staging buffer pins should line up with the pin ranges above to keep the stream wires short, because the south budgets leave the staging buffer 469 ps.

The north and south groups are dense: 130 record pins in 12.4 um, 132 load and sweep pins in 12.6 um and 66 product pins in 6.2 um. The kit's M5 pitch is 0.048 um and each pin's centre lies on an M5 track, so the pins take every second track and leave one free track between neighbours. The parent reaches them as follows:

- Each pin is entered on M5 from outside the die edge, on the pin's own track, with a wire of the minimum width (0.024 um). The abstract obstructs M1 to M8 up to the edge, so the wire may not be widened, jogged or given a via inside the outline, and the last 0.084 um of the route is the pin shape itself.
- A change of layer takes place outside the outline. Turned onto M6 (horizontal, 0.064 um pitch), a whole group needs one M6 track a wire, which is 8.3 um of height for the record group, so a channel of that depth is left between the edge and the parent's next obstruction. A group that runs straight on M5 to partner pins on the same x range needs no channel.
- The parent's grid leaves M5 and M6 free in front of the pin ranges. An M5 strap there would take pin tracks, and M6 straps would block the turn.
- The free track between two pins can carry a parent wire on M5, at the kit's spacing from both pins, but only outside the outline.

Clock
-----

``clk`` enters on M4 at the west edge. Inside, one tree runs east along the strip on M5 to M7. The models carry the insertion from the clock pin to the register and bank clock pins as min and max clock tree path arcs, which the parent's tree must balance against. OpenROAD's ``clock_tree_synthesis`` reads them as the macro's insertion delay, so it must not be run with ``-no_insertion_delay``.

===========================  ====================  ====================
insertion, rising edge       SS                    FF
===========================  ====================  ====================
earliest register            396.2 ps              245.5 ps
latest register              472.3 ps              302.8 ps
clk pin capacitance          17.0 fF               17.5 fF
===========================  ====================  ====================

These figures are without derates. With the sign-off derates of 5% the own clock check read 462.8 to 523.1 ps at SS (487.4 ps on average, 60.3 ps of skew) and 277.2 to 328.3 ps at FF (298.4 ps on average, 51.1 ps of skew). The port registers lie within 18.7 ps of that mean at SS and 19.1 ps at FF. The block carries that spread inside its own port timing, so the parent balances against the mean insertion and not against the earliest or latest register.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The parent's tree must therefore deliver the block's clock pin earlier than the registers of the trace generator and the staging buffer by the block's mean insertion, so that the block's registers and its partners' registers see the same edge. The input hold requirements in the models (309 to 350 ps after the pin's edge at SS, the worst of each group in the table under Port budgets) show why: a partner register clocked together with the block's pin launches its data well inside that window, and the input fails hold.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes a two-stage synchronizer inside the block, so the parent can drive it from any source without a timing relation to ``clk``. The models carry a setup arc on ``rst_n`` (281 ps at SS, 205 ps at FF) only because the flow bounds the pin to the synchronizer at one period, and the parent can declare the pin asynchronous instead. In test mode (``test_mode`` high) the synchronizer is bypassed and ``rst_n`` acts on the next edge, so the tester drives it in step with ``clk``.

The minimum reset is 8 cycles of a running ``clk``: ``rst_n`` must be sampled low on 8 consecutive rising edges. With e1 the first edge at which ``rst_n`` is sampled low and r1 the first at which it is sampled high again:

- the last transfer that the block takes is at e3, and ``rec_ready``, ``pld_ready``, ``swp_valid`` and ``prd_valid`` are low after e3;
- the core is cleared at e4;
- the core leaves reset from r4, ``rec_ready`` rises after r5, and the first transfer is at r6.

Each slice can be reset alone. It then forgets its open page, both challenges and every count, and its partners must send both challenges again before the next OPEN. A sweep or product page that the reset cut short is not finished, so the staging buffer must accept a page that stops early and start again at the next header.

Port budgets
------------

Every stream input is registered at its pin and every output comes straight from a flip-flop, except ``swp_ready`` and ``prd_ready``, which drive the enables of a two-entry output buffer at their pins. The stream budgets are those of the specification. The scan pins have none there, and the project gives them 20% of the period in functional timing. Every budget comes with 28 ps of setup and 8 ps of hold uncertainty and counts from the mean clock arrival at the block's registers:

=====================  ==================  ==============  =============  =============================
pins                   partner             outside (ps)    inside (ps)    notes
=====================  ==================  ==============  =============  =============================
rec_*                  trace generator     375             535            in and out
pld_*, swp_*, prd_*    staging buffer      469             441            includes the ready fan-out
scan_*, test_mode      scan controller     188             722            functional timing only
(shift mode)           tester              2,000           7,972          10 ns period
=====================  ==================  ==============  =============  =============================

The parent meets the outside share, the block the inside share. External drivers are taken as ``BUFx4_ASAP7_75t_L``, and loads as 10 fF on the north edge and the scan outputs and 15 fF on the south edge. ``scan_en`` and ``test_mode`` must be static in functional operation: their fan-out trees need 3.3 ns at SS (setup arcs of 3,202 ps at SS and 2,494 ps at FF), which the shift period allows.

The models give the block's side relative to the edge at its clock pin. In release 1.3:

======================  =============================  =============================
pins                    SS: setup, hold, clk to out    FF: setup, hold, clk to out
======================  =============================  =============================
rec_valid               -148, 331                      -112, 209
rec_ready               588 to 621                     347 to 361
rec_data                -117, 342                      -96, 213
pld_valid               -116, 316                      -57, 180
pld_ready               653 to 686                     397 to 417
pld_data                -107, 340                      -71, 214
swp_valid               625 to 653                     365 to 380
swp_ready               -83, 335                       -40, 214
swp_data                612 to 785                     359 to 442
prd_valid               679 to 729                     397 to 410
prd_ready               -156, 309                      -101, 199
prd_data                588 to 765                     342 to 429
rst_n                   setup 281                      setup 205
scan_en                 setup 3202                     setup 2494
test_mode               setup 298                      setup 215
scan_in                 -250, 350                      -174, 210
scan_out                542 to 621                     327 to 364
======================  =============================  =============================

Setup and hold are the worst over each group in ps (a negative setup lets the data arrive after the pin's edge). Clock-to-output runs over the group from the earliest value of the early model to the latest of the late model, at 10 fF (north, scan) or 15 fF (south) plus the pin's capacitance in the model. Note that the models are written without derates, so the parent's own derates act on them. An output's early clock-to-output is shorter than its late one by up to 26.9 ps at SS and 13.0 ps at FF (``rec_ready``), which is what a parent that read the late model alone would take as hold margin that the block does not have.

Power
-----

The supply pins are VDD and VSS, each 46 straps of 1.6 um on M9, 10 um apart across the whole block: VSS with its left edge at x = 4.28 + 10k um and VDD at x = 6.28 + 10k um (k = 0 to 45), from about y = 2.1 to 63.2 um. Inside, the rows have M1 and M2 rails joined to the M9 straps by via stacks, and the banks' M4 supply bars are picked up by M5 straps and carried up by M8 straps. The parent feeds every strap, by running its own M9 straps at the same positions and widths over the block or by joining each strap at its north and south ends.

===================================  =========================================
figure                               value
===================================  =========================================
supply                               0.63 V at SS, 0.77 V at FF
power at the sustained workload      45.2 mW at TT
SRAM share in that figure            1.5 mW for each bank, 12 mW in all
static IR drop inside the block      1.17% on VDD, 0.89% on VSS
===================================  =========================================

Power comes from the workload's activity on the final netlist, with the SRAMs at 1.5 mW each, so the SRAM share and the drop that rests on it are estimates. The drop is static, with every M9 pin shape of a rail taken as an ideal supply. The static drop limit is 3% per rail for the block and the parent together, since their drops add, so the parent's share is 1.83% on VDD and 2.11% on VSS.

Scan
----

Every flop is a scan flop (``SDFH``), stitched into eight chains between ``scan_in[k]`` and ``scan_out[k]``, all on the west edge. Chain k takes the k-th of eight horizontal bands of equal flop count, from the south. It runs east along the lower half of its band and back west along the upper half. After the clock tree each chain is reordered so that flops on one clock leaf are neighbours, and it keeps its flops. A synchronizer's first stage always sits directly in front of its second stage.

========  =====  =====  =====  =====  =====  =====  =====  =====  =======
chain     0      1      2      3      4      5      6      7      all
========  =====  =====  =====  =====  =====  =====  =====  =====  =======
flops     1,207  1,208  1,208  1,208  1,209  1,208  1,208  1,208  9,664
inverts   yes    no     no     no     yes    no     no     no
========  =====  =====  =====  =====  =====  =====  =====  =====  =======

The lengths and polarities are those of the final netlist, as the stitch and the scan shift simulation read them. ``SDFH`` has only an inverted output, so each chain's polarity depends on its flops and inverters: a chain that inverts gives at ``scan_out`` the complement of the bit shifted in at ``scan_in``. The scan shift simulation passed every chain on the final netlist.

The shift protocol at 100 MHz:

- ``test_mode`` is held high, which bypasses the reset synchronizer.
- ``scan_en`` is held high through the whole load and unload, which opens every clock gate.
- ``rst_n`` is held high while shifting.
- ``clk`` runs at 10 ns, and the tester's input and output delays are 2 ns on every pin.
- A load or unload takes at least 1,209 shift cycles, the length of the longest chain.
- After shifting, a functional reset with ``test_mode`` low (at least 8 cycles) is needed before normal operation.

If the parent concatenates the chains of several slices, each hop from one slice's ``scan_out`` to the next slice's ``scan_in`` is timed with the models, the early one for hold.

SRAM model
----------

The banks are ``fakeram_256x64`` macros, which have a single typical Liberty view and a typical energy of 1.345 pJ on every clock edge. Both models, at SS and FF, are built with that same typical view. Sign-off adds a 10% derate on the macros, but the models are written without derates. No port path passes through a bank, since every port is registered, so the arcs at the pins do not rest on the SRAM view. The block's own closure on paths into and out of the banks, its power, and the IR drop that rests on that power are estimates. The kit has no layout of the banks, so the GDS holds them as empty cells and the bank areas are not covered by DRC or LVS at any level.

Read-back check
---------------

``make check-views`` reads the abstract into a fresh database with the kit's technology LEF and compares its outline, pin count, every pin's layer and position, and the supply pins with the block's. It holds both netlists to the database's instance count. It then times each corner's models around one instance in a small wrapper netlist in OpenSTA, the late model read with ``-max`` and the early one with ``-min``, with the clock, uncertainty, port delays and loads of the functional SDC. It compares setup and hold slack at every input, late and early slack at every output, and the clock insertion with the block's own timing at the same corner, from the final database with its SPEF. Every signal port is compared but ``clk``, ``rst_n`` (bounded in the flow by a path delay alone) and ``scan_en`` and ``test_mode`` (free in the models, without hold checks): 204 inputs and 140 outputs. Drivers and derates stay out on both sides. The tolerance is 10 ps.

On the release 1.3 views (run 18) every compared slack and the insertion agreed with the block's own to 0.0 ps as printed at both corners. The check rejects an abstract without ``pld_data[17]``, a slow model whose setup at ``rec_data[0]`` is 1.5 times too large, and the slow late model read for hold as well, as release 1.1's models were made to be read (all 140 outputs then miss their early slack, by 18.8 to 26.7 ps on the release 1.3 views).

Open items
----------

``signoff run`` gives SIGNOFF PASS on the release database, with setup and hold met in both modes at SS, TT and FF, the deck and LVS clean within the kit's limits, and the drop within 3%, and every check of the project's own passes: the clock tree within the plan at SS and FF, every register file copy's slice at most 0.54 against 0.55, the register file group's slack, the SLVT share, the scan shift through all eight chains, the reset check and this read-back. Nothing is left open in the block's sign-off.

Margins that the parent should know: hold at FF passes by 9.8 ps at ``u_decoder/cfg_coef[26]`` (inside the block), at TT by 13.1 ps and at SS by 13.2 ps. A parent that times the block flat, with its netlist and SPEF, reads these paths itself and has only that margin for any difference between its timing and the block's. The SRAM paths, power and IR drop rest on a typical-only view and are estimates. The deck judged 66 of the die's 329 windows.
