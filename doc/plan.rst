Jambolan-MCC plan
=================

Jambolan-MCC is the memory-consistency checker slice of the prover accelerator, built as an ASAP7 hard macro clocked at 1,066 MHz (938 ps) from the LPDDR5X controller's command clock. This note is the specification of its implementation: units, pipeline, register file, schedules, memories, clocks, floorplan and budgets. What is seen at the ports is in the interface note (doc/interface.rst), which this note does not repeat.

Units
-----

The level is flat, with top module ``jambolan_mcc``. ``LANES`` (3 or 4) sets the number of multiplier lanes. The register file always has 2·LANES read and LANES write ports. The cell counts below are those of release 1.3's netlist (run 15: 68,050 cells with the macros, 14,784 um2), each with its submodules. Synthesis gave 68,466 cells from run 7 to run 14. The first synthesis at three lanes gave 60,389 cells with the macros (13,200 um2), of which 19,363 were the single six-port register file. Run 5, with one copy per lane, gave 69,275 (9,397 cells a copy). The read address registers in the copies and the write selects sent decoded (run 7) brought each copy to 8,849.

The planned size is therefore about 69,000 cells, not the 52,000 first estimated. The difference is the register file: one copy per lane costs about 26,500 cells against 19,000 for the single six-port file, and the lanes came out near 9,900 cells each against the 8,000 estimated. The single file could not be routed in the strip (see Register file), so the copies stay. A fourth lane adds one lane, a fourth register file copy and a fourth write port on every copy, about 20,000 cells, so three lanes come nearer the planned 52,000 and ``LANES`` is set to 3.

===============  =====================================================================  ==============
module           contents                                                               cells
===============  =====================================================================  ==============
mcc_reset        reset synchronizer (``mcc_sync``), core and port reset stages           11
mcc_decoder      record input buffer at the pins, opcode decode, field checks, CFG      1,577
                 coefficient register
mcc_access       page state, SRAM read-modify-write, timestamp compare, load and        3,200
                 sweep word traffic, staging queue of pairs
mcc_banks        eight ``mcc_sram`` banks, shared address and data registers, read      1,088 and
                 multiplexer and read register                                          8 macros
mcc_stream       load stream input and header match, sweep and product output           3,471
                 buffers at the pins, product capture and status
mcc_lane         Montgomery multiply-accumulate lane, eight stages                      9,725 to
                                                                                        9,727 each
mcc_regfile      48 x 31 bits, 2·LANES read, LANES write ports, one copy per lane       26,691
                 (8,897 cells a copy)
mcc_sequencer    modulo-scheduled issue from static tables, staging registers           2,817
mcc_clock_gate   wrapper around the kit's ICG cell                                       1 cell
mcc_sync         two-stage synchronizer                                                  2 flops
mcc_sram         one bank, ``fakeram_256x64`` behind its own clock gate                  macro
===============  =====================================================================  ==============

Resets
------

``rst_n`` goes through the two stages of ``mcc_sync`` (s1, s2). A third flop s3 gives the core reset ``core_rst_n`` and a fourth s4 follows s3. The handshake flops (``rec_ready``, ``pld_ready``, ``swp_valid``, ``prd_valid``) take ``port_rst_n = s2 & s4``, so they fall one edge before the core is reset and rise one edge after it leaves reset. Every other flop with a reset takes ``core_rst_n``. All resets are synchronous, because no ASAP7 scan flop has an asynchronous reset. In test mode both resets are ``rst_n`` itself. A clock gate in front of flops that have a reset is enabled while ``core_rst_n`` is low, so that the reset reaches them. Register file entries, pipeline data and SRAM contents have no reset.

Arithmetic
----------

p = 2^31 - 2^27 + 1 and MontMul(x, y) = x·y·2^-32 mod p for x, y below 2^31, with a result below p. Because p = 15·2^27 + 1, -p^-1 mod 2^32 = 15·2^27 - 1, so both reduction products are shifts and adds and only the 31 x 31 product needs an array.

- β and the products R, W and Q are kept in Montgomery form (x·2^32 mod p).
- The powers of γ are kept one scale higher, G_k = γ^k·2^64 mod p (k = 1, 2, 3), so that MontMul(G_k, x) of a plain record field x is already in Montgomery form.
- A plain field x enters Montgomery form as MontMul(x, C) with the constant C = 2^64 mod p = 0x45DD_DDE3.
- One in Montgomery form is MontMul(C, 1) and zero is MontMul(C, 0).
- A product leaves as MontMul(P_i, 1), which is canonical and plain.

A tuple (a, v_lo, v_hi, t) becomes the four coefficients of d = β - f as four chains, one per coefficient i:

    d_0 = β_0 - MontMul(C, a) - MontMul(G1_0, v_lo) - MontMul(G2_0, v_hi) - MontMul(G3_0, t)
    d_i = β_i - MontMul(G1_i, v_lo) - MontMul(G2_i, v_hi) - MontMul(G3_i, t)      (i = 1, 2, 3)

That is 13 MontMuls a tuple. The address is folded into the d_0 chain of each tuple, which costs one more MontMul an access than a shared term but needs no register file entry and no extra dependency.

A product step P ← P·d is the schoolbook 4 x 4 product with x^4 = 11. Coefficient k is the chain over i + j ≡ k (mod 4) of MontMul(P_i, d_j), and each of its terms with i + j ≥ 4 is multiplied by 11 in the lane. The chains for coefficients 0 to 3 hold 3, 2, 1 and 0 such terms, six in all. A step is 16 MontMuls.

===================================  ========  ===============
work                                 MontMuls  slots at 3 lanes
===================================  ========  ===============
one access (two tuples, two steps)   58        60 in 20 cycles
two load or sweep words              58        60 in 20 cycles
===================================  ========  ===============

Both kinds of work therefore use one schedule, a *pair iteration*: two tuples folded into two accumulators X0 and X1, every 60/LANES cycles.

=========  ==================  =====  =====
mode       tuple 0 / tuple 1   X0     X1
=========  ==================  =====  =====
ACCESS     old / new           R      W
LOAD       word 2k / 2k + 1    W      Q
SWEEP      word 2k / 2k + 1    R      Q
=========  ==================  =====  =====

A step's four chains close about 16 cycles after the step begins, which fits one step per accumulator per iteration. In a load or sweep the second word of each pair goes to the partial product Q, so each accumulator still sees one step an iteration. At the end of the load Q is multiplied into W and set back to one. At the end of the sweep it is multiplied into R.

Lane pipeline
-------------

=====  ===========================================================================
stage  work
=====  ===========================================================================
R      register file read (each copy's own read address register drives its read ports)
M1     31 x 31 partial products, reduced to four rows by 4:2 compressors
M2     last 4:2 row and the 62-bit prefix add
M3     Montgomery quotient and fold, in the subtractive form with p^-1 = 17·2^27 + 1
M4     add p when the fold is negative, start of x11 (x + 2x + 8x and the quotient
       estimate from x[30:27])
A1     end of x11 and its reduction mod p, negation for a subtract, choice of the
       addend other than the accumulator
A2     accumulate: the addend plus the product, mod p (the accumulator loop alone)
W      the write-back value register drives the lane's write port
=====  ===========================================================================

An operation issued in cycle c is in W in cycle c + 7, and the entry's flops take the result at the end of that cycle. Any port reads the new value in cycle c + 8, so no bypass multiplexer is needed and operand read to write-back is exactly 8 cycles. The accumulator loop is inside A2, so a chain of four operations issues in four consecutive cycles on one lane. An entry read as addend uses the lane's second read port, so it is only allowed when operand B comes from the staging registers.

Most stage registers load on every cycle of the lane's clock, and its gate is open while any operation is in flight, which was 99.7% of the workload's cycles in run 14. Three groups of registers load only when an operation uses them, behind clock gates of their own on ``clk`` (seven a lane: one for each ``addend_b`` stage, one for the x11 rows, one for the write-back value). In run 14 the lanes drew 18.0 mW and the write data fan-out into the copies 3.1 mW of the 56.02 mW at TT on the workload.

- The five stages of ``addend_b`` load only for an operation whose addend is port B (code 2), which is 16 of the PAIR table's 116 operations. Otherwise each stage holds its last value. ``a2_base`` passes that value on, and A2 ignores it because the addend is then zero or the accumulator.
- The x11 rows into A1 (``a1_times_sum``, ``a1_times_carry``, ``a1_offset_low`` and ``a1_offset_high``) load only for an operation with x11 set, which is 24 of the 116. The two A1 adders then keep their inputs, and A1 takes ``a1_value`` for every other operation.
- The write-back value (``result_value``) takes the A2 result on the edge on which the accumulator takes it, but only when the operation writes back or is captured (25% of the workload's cycles). The 31 data bits into every entry of the three copies therefore hold between write-backs. It loads on the same edge as ``wb_select`` and the capture flag, with the value that the accumulator takes, so the copies and the product engine see what they saw from the accumulator before.

Each of these registers is read only for an operation that loaded it, in the cycle in which that operation is in the next stage. In a bubble the stale value reaches A2, whose result is then not taken, since the accumulator, ``result_value``, ``wb_select`` and the capture flag all load only for a valid operation.

Register file
-------------

=========  ==========================================================
entries    contents
=========  ==========================================================
0 to 3     β0 to β3, Montgomery form
4 to 7     G1 coefficients 0 to 3
8 to 11    G2
12 to 15   G3
16 to 19   R
20 to 23   W
24 to 27   Q
28 to 46   temporaries, allocated by the schedule generator
47         C = 2^64 mod p, read only, no flops
=========  ==========================================================

The file is built as one copy per lane (``copies[l].u_copy``, module ``mcc_regfile_copy``), and each copy sits beside its lane. A copy holds entries 0 to 46 with their own clock gates and the constant, takes all LANES write ports, and serves only its own lane's two read ports. A write-back lands in every copy at the same clock edge, so any port reads the new value in the next cycle, exactly as from a single file. The copies therefore agree on every entry written since reset. An entry not written since reset is read only on a page opened without both challenges, whose products are zeros. Two ports never write one entry in the same cycle.

Each copy holds its lane's two read address registers, and the sequencer keeps none. They load at the issue edge, the same edge and the same value as the sequencer's issue register did, from the sequencer's next read addresses (``rd_addr_next``) when the lane issues (``rd_load``). The load is a hold multiplexer on each flop, not a clock gate, and ``rd_addr_next`` and ``rd_load`` come from the sequencer's registers through the schedule lookup and the remap only. The wire from the sequencer at the west end of the east part to the farthest copy is therefore crossed in the issue cycle, which has the schedule lookup and the mode remap only, and the R cycle starts at a register inside the copy. Run 6 had the registers in the sequencer and missed setup by 291 ps from lane 2's read address to its operand register.

Each lane sends its write port as a one-hot select of 47 bits (``wb_select``, one per writable entry, all zero without a write-back) and the 31 data bits, both from its W registers. The lane decodes the select from the A2 stage's write-back address, so the W cycle carries no decoder. The select flops load every cycle of the lane's clock, have no enable of their own and are cleared by the core reset like ``wb_en``, so a write in flight when reset asserts lands once, identically in every copy, and nothing is written from the second reset edge on. An address above 46 selects nothing. In every copy an entry's clock gate is enabled by the OR of the LANES select bits for that entry, and its data input is the AND-OR of the write data with the same bits. In run 6 the worst write paths decoded a 6-bit address from the far lane in every copy and ended on the entries' clock gate enables, whose clock arrives about 115 ps ahead of the flops' clock.

The file was first built as one six-port array in a single slice of the strip. Every entry bit then fans out to six read multiplexers, whose outputs run to lanes on both sides, and with signals ending at M7 only M2, M4 and M6 run east-west. Its trial global route on run 3's placement ended with 253,406 overflows, all inside that slice, and a register file read of -1,006 ps on global-route parasitics. The copies cost 2 x 47 x 31 = 2,914 more flops and their write multiplexers (about 2,900 um2 of cells at 53%), but each lane's operand buses stay inside its own slice. Along the strip run the write-back buses (31 data and 47 select bits a lane), the read addresses (12 bits and a load a lane), each lane's ``iss_*`` bus (48 bits) and ``wb_tag``. The busiest cut, between copy 0 and lane 0, carries about 416 wires (294 before the selects were sent decoded), against 2,224 east-west tracks on M4 and M6 over the 61 um core.

Schedules
---------

The sequencer issues from static modulo schedules. Each kind of work has a table, for each lane count, that gives each lane's operation in each cycle of the interval together with the iteration (stage) it belongs to. The PAIR table spans two intervals, and its temporaries alternate between entries 28 to 35 and 36 to 43 by iteration parity. CFG_GAMMA keeps Gm in entries 44 to 46 and 28, so every writable entry is used. All staging reads fall in the first interval, so the sequencer holds one pair at a time. A command wins over a pair offered in the same idle cycle, pairs start only at interval boundaries, and ``idle`` rises in the cycle after the last write-back. The captures at CLOSE_END are not issued in tag order, so the product engine places them by tag. The tables are written by a committed generator, which also checks read and write ports, register file entries and their lifetimes across overlapping iterations, the 8-cycle recurrence, that no coefficient of R, W or Q is overwritten before the last read of its old value, and that the x11 flags fall exactly on the terms with i + j ≥ 4.

=========  ===========================================================  ================
kind       work                                                         interval
=========  ===========================================================  ================
PAIR       two tuples and two steps (ACCESS, LOAD, SWEEP)               60/LANES cycles
CFG_BETA   β_i = MontMul(β_i, C)                                        one shot
CFG_GAMMA  Gm = MontMul(γ, C), G1 = MontMul(Gm, C), G2 = Gm·G1,         one shot
           G3 = Gm·G2 (Gm in temporaries)
OPEN       R, W and Q set to one                                        one shot
LOAD_END   W ← W·Q, then Q set to one                                   one shot
CLOSE_END  R ← R·Q, then MontMul(R_i, 1) and MontMul(W_i, 1) captured   one shot
           by the product engine, tags 0 to 7
=========  ===========================================================  ================

Staging
-------

Operand B of an operation comes from the register file or from the sequencer's staging registers. The staging registers hold the current iterations' pairs and the CFG coefficients.

====  ====================================
code  operand B
====  ====================================
0     register file, the lane's port B
1     a0
2     lo0
3     hi0
4     t0
5     a1
6     lo1
7     hi1
8     t1
9     constant 0
10    constant 1
11    CFG coefficient 0
12    CFG coefficient 1
13    CFG coefficient 2
14    CFG coefficient 3
====  ====================================

Internal interfaces
-------------------

The pair queue in ``mcc_access`` feeds the sequencer. A pair is 154 bits:

==========  ==============================================================
bits        field
==========  ==============================================================
[29:0]      a0, the address of tuple 0. a1 is a0 in ACCESS and a0 | 1 in
            LOAD and SWEEP
[45:30]     lo0
[61:46]     hi0
[91:62]     t0
[107:92]    lo1
[123:108]   hi1
[153:124]   t1
==========  ==============================================================

``mcc_sequencer`` ports toward the control side:

==============  =====  ===  ==============================================================
port            width  dir  use
==============  =====  ===  ==============================================================
cmd_valid       1      in   one-shot command
cmd_kind        3      in   0 CFG_BETA, 1 CFG_GAMMA, 2 OPEN, 3 LOAD_END, 4 CLOSE_END
cmd_ready       1      out  high only while idle, a command is taken on valid and ready
pair_mode       2      in   0 none, 1 LOAD, 2 ACCESS, 3 SWEEP; changed only while idle
pair_valid      1      in   head of the pair queue
pair_data       154    in
pair_ready      1      out  pops the queue when an iteration starts
idle            1      out  registered, no command or iteration in flight
cfg_coef        124    in   CFG coefficients, stable while a CFG command runs
==============  =====  ===  ==============================================================

``mcc_sequencer`` ports toward the register file and lanes (arrays indexed by lane l; read ports 2l and 2l + 1 belong to lane l). All but ``rd_addr_next`` and ``rd_load`` are driven from the sequencer's issue register.

==============  =================  ===  ======================================================
port            width              dir  use
==============  =================  ===  ======================================================
rd_addr_next    [2·LANES][6]       out  next read addresses, from the issue logic
rd_load         [LANES]            out  the lane issues, so its copy loads its read addresses
iss_valid       [LANES]            out  an operation is in R
iss_b_stage     [LANES]            out  operand B from iss_value, not from port B
iss_value       [LANES][31]        out  staging value for operand B
iss_addend      [LANES][2]         out  0 zero, 1 lane accumulator, 2 port B
iss_sub         [LANES]            out  subtract the product from the addend
iss_x11         [LANES]            out  multiply the product by 11 first
iss_wb          [LANES]            out  write the result back
iss_wb_addr     [LANES][6]         out  entry to write
iss_tag         [LANES][4]         out  bit 3: capture the result, bits 2:0: its index
==============  =================  ===  ======================================================

``mcc_regfile``: ``rd_addr_next [2·LANES][6]`` and ``rd_load [LANES]`` in, ``rd_data [2·LANES][31]`` out (combinational from the copies' address registers), ``wr_select [LANES][47]`` and ``wr_data [LANES][31]`` in. Copy l takes ``rd_addr_next[2l]``, ``rd_addr_next[2l + 1]`` and ``rd_load[l]``, drives ``rd_data[2l]`` and ``rd_data[2l + 1]``, and takes every write port.

``mcc_lane``: the ``iss_*`` signals of its lane and ``rd_a``, ``rd_b`` (its two read ports) in; ``wb_select [47]``, ``wb_data [31]`` and ``wb_tag [4]`` out, from its W stage. ``wb_select`` and ``wb_data`` drive the lane's write port, and ``wb_tag`` with ``wb_data`` the product capture in ``mcc_stream``.

Every unit has ``clk``, ``core_rst_n`` and ``scan_en`` (the clock gates' test enable). Units with handshake flops at the pins also have ``port_rst_n``.

Memories
--------

Eight ``fakeram_256x64`` macros (16.72 x 42 um, single port, pins on the left edge on M4, 218 ps clock to output, typical view only) hold the page. Bank = word index [10:8], row = [7:0]. A stored word is v_lo [15:0], v_hi [31:16], t [61:32] and zeros in [63:62]. The bank row shares one registered address, write-data and enable bus, and one read register after the bank multiplexer, so a read takes two cycles from the address register. Each bank has its own clock gate, enabled by its chip enable, because the Liberty view charges 1.345 pJ on every clock edge whether or not the bank is enabled. The macro's output is unknown after a cycle without chip enable, so the read register loads only in the cycle after a read. Accesses are serialized, one read-modify-write at a time, so a later access to the same address always reads what the earlier one wrote.

The SRAM has only a typical timing view and a typical energy figure. Every SRAM path slack, the SRAM share of power and the IR drop that rests on it are therefore estimates, and the sign-off corners apply a 10% derate to the macros.

Floorplan
---------

The outline is a strip about 7:1 with its long edges north and south, between the trace generator to the north and the page-staging buffer to the south. The flow sized it from the synthesized netlist, before the scan swap, so that standard cells and macros fill 53% of the core. With the register file copies that was 14,832 um2 of cells and macros, a core of 27,985 um2, and 458.6 x 61.0 um (run 5). RTL freeze was declared with the first routed pass (run 6), and the outline is now fixed: a die of 460.782 x 65.340 um (30,107.5 um2, 7.05:1) around a core of 458.622 x 61.020 um (27,985 um2), which the run 6 netlist filled to 53.0% at the start and the release netlist fills to 52.9% (14,802 um2 of cells and macros in run 14). After freeze an RTL change needs a reason from a report, a review or a failing test, given in its commit. A lane count of 4 adds about 20,000 cells and would raise the utilization to about 64% in an outline sized for 3, so LANES is settled at the first synthesis, before the outline freezes.

============  ==================================================================================
x range       contents
============  ==================================================================================
west part     the eight banks as four mirrored pairs, upright (42 um tall), flush with the south
              core edge, pins facing a 14 um channel inside each pair; the decoder under the record
              pins in the rows above the macros; the access, bank bus and load and sweep logic in
              those rows and the channels
east part     the sequencer at the west end, then for each lane in turn its
              register file copy and the lane itself, lane 0 first
============  ==================================================================================

Each macro pair takes 2 x 16.72 + 14 = 47.4 um, so the bank row is about 190 um long and leaves about 19 um of rows above the macros at a 61 um core height. Standard cells in that band and in the channels carry the control side, which is small (about 9,300 cells), so most of the band is left to the bank bus wiring, and the east part holds the compute core at about 51%. Each unit of the east part is fenced into its own slice (an exclusive region with the unit's cells as its group), west to east in the order above. Each register file copy's slice is sized so that the copy's synthesized cells fill 47% of it, under the 50% cap, and the sequencer and lanes share the rest by area (about 56% each). The clock tree, timing repair and the ECO's hold buffers add about 7 points: at 48% (run 9) copy 1 ended at 0.5504 against the floorplan check's 0.55. The placer spreads every region at its own utilization, so the control side spreads over the band and the channels at about 21%, and the bank bus and read multiplexer stay next to the macro pins without crowding them. In run 6 the units were only seeded in their slices: lane 1 split in two, copy 2 slid under copy 1, and the overlap at about 67% held all of the global-route overflow and 95% of the router's markers. The fences hold during global placement only and are removed before legalization, because the detailed placer packs a fence's cells anew (in run 7 that moved cells 5.9 um on average and doubled the wire length). Legalization then moves each cell to a nearby site, and repair places its repeaters along the buses between slices. The placer counts every partial blockage of the core against every fence, so the core has no partial blockages.

==========  ======  =============================================================
pins        edge    placement
==========  ======  =============================================================
rec_*       north   over the decoder, in the west part
pld_*       south   under the east end of the bank row
swp_*       south   under the banks, next to the load pins
prd_*       south   under lane 0's register file copy, next to the sequencer
clk, rst_n  west    above the west bank (y = 46 to 48 um)
scan_*,     west    beside the clock
test_mode
==========  ======  =============================================================

Each group begins at its west end with its valid and ready pins, followed by its data pins in index order, at 0.096 um.

Clocks and constraints
----------------------

One clock, ``clk``, enters on the west edge. The tree runs east along the strip on M5 to M7, with a double-spacing rule on the trunk ahead of the clock gates. It was first planned for about 300 ps of insertion and 30 ps of skew at the slow corner. Left to itself, the tree builder put the 168 clock gates on one tree and the ungated registers on another, and padded the ungated tree with ten delay buffers (249 ps) to meet the three lane gates, each of which clocked 865 registers through five levels of its own (run 6: 461 to 593 ps at SS before routing, 132 ps of skew). The clock tree stage therefore works in six steps:

- every clock gate with more than 64 registers is cloned, and each clone takes one compact group of them (13 gates and 65 clones in run 15), so that no gated branch is much deeper than a register file entry's
- the builder builds the tree, and its delay buffers are taken out again
- each bank clock pin, the only load of its bank's gate, gets a buffer beside it
- a register more than 30 um from its leaf buffer moves to the nearest leaf under the same clock gate (or the same ungated root), if that leaf is less than half as far (10 registers in run 15; on run 7's placement 13, among them a sweep output register 86 um from its leaf)
- a leaf buffer more than 5 um from the centre of its registers moves there (185 leaves in run 15; in run 7 one leaf of the bank read registers sat two banks away from them, and their clock pins saw 93 ps of slew at TT)
- each branch (one gate's registers, or the ungated registers) is padded with HB1xp67 delay cells, by measured timing, up to the latest branch's mean arrival: behind the gate, with a BUFx4 as the last stage, where the gate's enable has more than 150 ps of setup slack, and ahead of the gate or the ungated root otherwise

Padding behind a gate toggles only while the gate is open. Release 1.2 padded with 602 BUFx12 ahead of the gates, which drew 4.43 mW at TT on the workload, and 381 of them stood ahead of register file entry gates that open only on a write to their entry. A padded gate's clock pin then arrives ahead of its registers by the padding, which the enable path pays for, hence the slack condition. HB4xp67 was tried as a coarser step and gave about 85 ps ahead of a lane gate instead of 55 ps, since its slow edge slows the gate too, so only the small cell is used. On run 14's placement the stage put 198 of 231 branches' padding behind the gate and ended with branch means of 500.9 to 520.5 ps at SS. In run 15 it put 211 of 255 branches' padding behind the gate, with 210 BUFx4 and 458 HB1xp67 in all, and the branch means ended at 498.3 to 533.5 ps. The latest is a lane 2 clone 25.6 ps past the target, because an HB1xp67 ahead of a gate gives more than its 20 ps step, since it also slows the gate.

A balanced tree makes every register wait for the latest gated branch, and at SS the port driver, the port net's buffer, the root buffer, seven to ten buffer levels along the strip, a gate and two local levels already add up to about 500 ps (run 7: 445 to 524 ps after routing, mean 484.5 ps). The 300 ps first planned is therefore out of reach with this structure, and the plan is now a mean insertion of at most 550 ps at SS. Every port register must arrive within 30 ps of the mean arrival at all registers, since the port budgets count from that mean (signoff allows 5% of the period, 46.9 ps). The parent balances its tree against the mean insertion that the timing models give at each corner, not against the 550 ps cap. Across all registers the plan is now 100 ps: the spread left lies between the builder's leaf clusters, and its tails are the read address registers of copies 1 and 2, whose leaves hang 150 um east of their level's buffer and arrive about 40 ps after the rest, and the bank read registers nearest the gate, about 25 ps before it (trial on run 7's placement: 482 to 572 ps before routing). The own clock check holds these three figures at SS, and the skew and the port registers' offset at FF. The tree stage balances on placement parasitics, which read long tree nets short: in run 9 it estimated the latest port register 17.3 ps after the mean, and extraction found 30.7 ps. The ECO stage therefore reads each leaf's arrival on the extracted parasitics and sizes up the buffer that drives any leaf more than 25 ps after the mean, from BUFx12 to BUFx16f (7 ps earlier on run 9's database for the stream unit's leaves), and puts one delay buffer ahead of any leaf more than 25 ps before it (about 22 ps later: run 10's leaves nearest the ungated root, at x = 200 to 220 um, came 41.4 ps early). The port budgets' reference is the register nearest that mean at every corner loaded, found from the timing that the session holds when it reads the SDC; the ECO stage reads the extracted parasitics first, so that it takes the register that sign-off takes (run 9's ECO read the SDC without them, took a register 14 ps late at FF, and left 0.6 ps of hold at ``rec_data[52]`` that it saw as 14.4 ps). Most of the skew lies between the branches of different gates, which is why the scan chains are ordered by clock leaf.

============  ========  ==========================================================
mode          period    settings
============  ========  ==========================================================
func          938 ps    ``scan_en`` and ``test_mode`` low by case analysis
shift         10 ns     ``scan_en`` and ``test_mode`` high by case analysis
============  ========  ==========================================================

Both modes use 28 ps setup and 8 ps hold uncertainty and 5% early and late derates on cells and nets, and 10% on the SRAMs. Port delays count from the mean clock arrival at the registers. External drivers are ``BUFx4_ASAP7_75t_L`` and loads are 10 fF north and 15 fF south.

=====================  ==================  =======================================
path                   budget inside (ps)  note
=====================  ==================  =======================================
record input to flop   535                 938 - 375 - 28
flop to record output  535
south input to flop    441                 938 - 469 - 28, includes the ready fan-out
flop to south output   441
register file read     about 450 logic     address register to lane operand register,
                       and 100 wire        all inside the lane's own slice
read address issue     about 600 logic     schedule lookup and remap to the copies'
                       and 150 wire        address registers, up to 300 um
register file write    about 100 logic     select and data registers to the entries'
                       and 250 wire        clock gates and inputs in every copy, up to
                                           260 um, with the gates clocked about 115 ps
                                           ahead of the flops, more by the padding
                                           behind the gate
SRAM read              240 + 150 wire      clock to output (derated) and the bank mux
=====================  ==================  =======================================

The register file's read and write-back paths form their own path group (``regfile``), with no multicycle or false path, and its worst slack is reported at every stage. The group holds every path from and to the copies' registers (the read address registers and the entries) and every path to the entries' clock gates' enables, which is the tightest write check. The issue paths from the sequencer to the read address registers are therefore in the group too. ``rst_n`` has no port budget because it is asynchronous at the pin. It is bounded by a maximum delay to the synchronizer's first stage and has no hold check. LVT cells come first and SLVT cells are allowed on at most 35% of the cells. The register file copies' cells are set to LVT after synthesis, and timing repair takes SLVT back only where a path needs it. In run 14 the copies' SLVT cells, mostly synthesis fan-out buffers, drew 6.2 mW of the copies' 9.4 mW at TT, an SLVT buffer takes 15 to 20% more energy a transition than its LVT twin, and the ``regfile`` group had 213.8 ps of setup slack at SS.

Hold is repaired with a margin of 10 ps, for the flat timing of the parent, at both corners in each mode, on the extracted parasitics of the routed database. The ECO stage runs two repair rounds (clock leaves, slew and load, setup, hold) and then a hold-only pass, each in a session of its own, and each reroutes only the nets of the cells that it adds, resizes or moves. A round's repairs read new nets on estimates and its reroute comes after them, so the last step must repair hold alone and change as few nets as it can: in run 11 the last round's reroute moved an inverter ahead of ``u_decoder/cfg_coef[8]`` from +26.8 ps to -8.3 ps of hold at FF, after that round's hold repair had run. An electrical pass follows the hold pass. In run 15 the scan enable net of lane 1's gate clones, a BUFx24 with 69 loads, read 331 ps at their SE pins against 320 ps after the hold pass, and sign-off failed on it. The resizer times changed nets on estimates, which read that net at 260 ps after global routing and 85 ps after placement, so its slew repair in the rounds never saw it. The pass therefore puts a repeater on each net that the extracted timing finds over a slew or load limit, halfway from the driver to the centre of the farther half of the net's loads, runs the resizer's own slew and load repair and then hold in both modes, reroutes only what it changes, extracts again and stops the flow if any pin is still over a limit.

Power
-----

Release 1.3 holds the power on the sustained workload to at most 50.0 mW at TT, as signoff measures it from the bench's activity on the final netlist, with 1.5 mW for each bank. Release 1.2 drew 56.02 mW and release 1.3 draws 45.18 mW (run 17). We read signoff's report apart by unit and kind with ``tools/power_breakdown.py`` (``make power-breakdown``), and each measure acts where that breakdown put the power:

- branch padding of the clock tree behind the gates, in small delay cells (Clocks and constraints), 4.63 to 0.24 mW
- the lanes' held registers and the write-back value register (Lane pipeline), with the lanes at 21.71 to 18.27 mW, the copies' buffers at 6.27 to 4.19 mW and the top level's at 0.98 to 0.44 mW
- LVT cells in the register file copies (Clocks and constraints)

Of the 45.18 mW, 12.29 mW is the banks' fixed share and their own Liberty power, 8.99 mW the lanes' logic, 5.88 mW the clock tree's buffers and 4.59 mW the registers' clock pins (an estimate). The multipliers and the read address trees switch with every operation that the workload issues, so they were left as they are.

Power grid
----------

The standard-cell rows have M1 and M2 rails. Over the rows the grid straps are on M9 only, and via stacks join them to the rails, so that M1 to M7 stay free for signals. An M8 strap there would cover the rails beneath it and cut them off. The macros' M4 supply pins are joined by a macro grid of M5 straps (0.12 um at a 5.4 um pitch) and M8 straps (1.6 um), over the banks alone. The block's supply pins are its M9 straps. The via arrays keep the deck's cut and width rules: the stack from the rails to M9 keeps two cuts a layer at a pitch of 0.114 um, the pitch of the banks' M8 to M9 arrays, since V8 needs 97 nm with 40 nm cuts and 57 nm between them (at 0.078 um run 7 had 2,077 V8 spacing markers). The arrays from M5 to M8 over the banks take six rows of cuts at 0.078 um, so that their M6 pads are 444 nm tall, within M6's 640 nm width (run 7: 1.5 um pads with 20 rows, M6.W.2). The static drop must stay within 3% of the supply on each rail, counting the Liberty power of the workload and 1.5 mW for every SRAM.

Scan
----

Every flop becomes an ``SDFH`` scan flop after synthesis. The flops are stitched by location into 8 chains of 1,207 to 1,209 flops between ``scan_in[7:0]`` and ``scan_out[7:0]``, with ``scan_en`` as the shift enable. No chain starts or ends on a synchronizer's first stage. Once the clock tree is built, each chain is reordered so that flops on one clock leaf net are neighbours, and a shift hop crosses the skew between two branches only where the chain moves to the next leaf. The chain keeps its flops, and the first stage of a synchronizer stays directly in front of its second stage. In test mode the reset synchronizer is bypassed and every clock gate is forced open by ``scan_en``. The 4 handshake flops are never behind a clock gate, so that the port reset clears them on the edge it is sampled.
