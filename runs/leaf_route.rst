Grid rules, clock leaves and ECO rounds (run 8)
===============================================

Run 8 ran the stage scripts of commit 1fe52ae (grid, clock tree and ECO changes) with the clock check of d878119, from the floorplan on, on run 7's synthesized netlist (same RTL). It takes on run 7's open classes at their causes: the grid's via arrays against the deck, one clock leaf far from its registers, and an ECO that rerouted every wire. Figures are at SS 0.63 V 100 C with 5% derates and 28 ps of setup uncertainty unless a corner is named.

Grid
----

The rail stacks from M2 to M9 took one cut pitch, 0.078 um, which suits V6 but leaves 38 nm between V8 cuts against 57 nm. The stack now uses 0.114 um, the pitch of the banks' M8 to M9 arrays, with two cuts a layer as before. The M5 to M8 arrays over the banks had 20 rows under each 1.6 um M8 strap, which left 1,536 nm tall M6 pads where M6 may be 640 nm across, and now take six rows. A probe of the grid stage's database before and after:

=================================  ==================  ==================
via arrays                         run 7               run 8
=================================  ==================  ==================
V8 in the rail stacks (8,042)      1 x 2, 38 nm apart  1 x 2, 74 nm apart
M5 to M8 over the banks (189)      20 rows, M6 1.5 um  6 rows, M6 444 nm
=================================  ==================  ==================

Placement is unchanged by the grid (the same 13 strays and 232 leaves below), and the first global route had no overflow, as in run 7.

Clock tree
----------

Run 7's nine worst clock pins shared one leaf, whose buffer the builder had put at its branch point two banks from its registers. On run 7's placement, 232 leaf buffers lay more than 5 um from their registers' centre, and 13 registers hung on a leaf 32 to 86 um away, among them a sweep output register on a leaf of the load buffer and two read address registers of copy 1 on a leaf of copy 2's. The stage now moves each such register to the nearest leaf under the same gate or root, if that leaf is less than half as far, and then each leaf buffer to its registers' centre, before the branches are padded. A trial that also put repeaters on clock wires over 60 um (``repair_clock_nets``) raised the latest branch from 509 to 559 ps, the pad buffers from 595 to 893 and the hold buffers from 2,168 to 2,379, and was dropped.

==============================  ==================  ==================
own clock check, 4_cts          run 7               run 8
==============================  ==================  ==================
SS, all registers               474 to 562 ps       482 to 572 ps
SS skew, all registers          87.8 ps             89.6 ps
SS mean insertion               503.9 ps            513.9 ps
SS port registers, spread       47.6 ps             29.6 ps
SS port register off the mean   not measured        +17.3 ps
FF skew, all registers          72.1 ps             74.5 ps
FF port registers, spread       37.5 ps             24.7 ps
worst clock pin slew, TT        64 ps               24 ps
==============================  ==================  ==================

Slew at TT is on placement parasitics. The stage's report after hold repair: WNS +8.5 ps, register file group +205.5 ps, hold -2.5 ps, 75,358 cells. The skew left across all registers is set by two tails: copy 1's and copy 2's read address registers, whose leaves hang 150 um east of their level's buffer and arrive about 40 ps after the rest, and the bank read registers nearest their gate, about 25 ps early.

Routing
-------

Global route had no overflow (M2 48%, M3 45%, M4 38%). On global-route parasitics 34 endpoints missed by up to 43.6 ps before repair, and after repair and the second global route WNS was -65.3 ps (TNS -1.44 ns), register file group +208.0 ps, hold -4.7 ps. The router ran to zero violations in eight iterations and 51 minutes on 8 threads (28.0 GB peak)::

    [INFO DRT-0199]   Number of violations = 31878.
    [INFO DRT-0199]   Number of violations = 6876.
    [INFO DRT-0199]   Number of violations = 6275.
    [INFO DRT-0199]   Number of violations = 325.
    [INFO DRT-0199]   Number of violations = 15.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 701186 um.
    Total number of vias = 948745.

ECO
---

The ECO stage now repairs in rounds, each rerouting only the nets of new, resized or moved cells and every net of the cells on them, clock nets included, with the router retried after DRT-1231 on the nets of the pin it names. Two trials on run 7's database first showed the need for the wider list: with only the changed nets, and then with every net of their cells but the clock, the router stopped on DRT-1231 at the scan enable pin of the same register file flop; with that flop's clock net added it went on. In run 8 neither round needed a retry. Setup is repaired to a margin of 10 ps, because new nets have no extracted parasitics until they are routed (in the trial of a second round on run 7, routing the new nets cost the port path 7.5 ps).

=====================  ==================  ==================  ==================
stage report (SS)      before              after round 1       after round 2
=====================  ==================  ==================  ==================
setup WNS              -40.7 ps            +15.8 ps            +9.4 ps
register file group    +167.5 ps           +167.3 ps           +167.3 ps
hold WNS               -8.8 ps             -1.5 ps             +4.5 ps
changed nets           none                749 (2,531 routed)  279 (555 routed)
router iterations      none                7, 24 min           6, 21 min
cells                  75,378              75,763              75,903
=====================  ==================  ==================  ==================

Round 1 found 33 slew misses (54 buffers), 38 setup endpoints (the sweep output registers behind ``swp_ready``, left at -8.2 ps on the parasitics it read) and 267 hold endpoints in the functional and 37 in the shift constraints (330 buffers). Round 2 found one slew miss, no setup endpoint and 200 hold endpoints (139 buffers). The router peaked at 31.8 GB.

Both rounds shared one OpenROAD session, and each extracted parasitics for the next, which drops the router's patches from the database. The saved database had none, and signoff's routing check found 22,721 M2 minimum-area markers among others, with deck markers of the same kind around copy 1. The stage now runs each round in a session of its own and writes the database before it extracts (commit cad5ac6), as the finish stage always did.

Sign-off
--------

``signoff run`` (at ``-j 4``, beside another routing job) and the own checks on run 8's database gave SIGNOFF FAIL, with 22 checks passed. Timing, clocks and electrical pass at every corner and in both modes, and their pending rows from run 7 were left behind:

==============================  ==================  ==================
figure                          run 7               run 8
==============================  ==================  ==================
setup WNS at SS, TT, FF         -3.7, +94.7,        +8.7, +116.1,
                                +143.5 ps           +168.2 ps
hold WNS at SS, FF              -1.2, -7.4 ps       +24.4, +4.6 ps
slew misses at SS               20                  0
clock pin slew at TT            93.4 ps (10 over)   22.2 ps
port skew (signoff, SS)         32.8 ps             31.0 ps
clock latency, skew (signoff)   455 ps, 74 ps       470 ps, 75 ps
deck markers (judged rules)     2,079 in 2 rules    V8 and M6 none
power (workload, TT)            55.4 mW             55.8 mW
static IR drop                  1.13%, 1.03%        1.08%, 0.85%
==============================  ==================  ==================

The grid rules of run 7 are gone from the deck. What failed is the lost patches: routing (22,721 M2 minimum-area markers, corner spacing on M2 to M6), the deck (16,744 V1 enclosure markers and corner spacing on M2 and M3, 18,900 in 66 windows), and gds/wires in lvs, with 8 slivers of 6 nm on M2 that the GDS lacks. The slivers are not the patches. The ECO's router ends some paths in a 3 nm step with an extension of 0, OpenROAD extends the segment before it by half the width, and KLayout's DEF reader draws the path as one polyline and leaves those 6 nm out. The stream step now gives each such point a segment of its own (308 in run 8), and a GDS streamed that way has the database's shapes at all five places read back.

Own checks: the scan shift simulation through all eight chains (no bit wrong, chains 0 and 4 inverting), the SLVT share (22.6%), the register file slack (setup +167.3 ps at SS, hold +27.9 ps at SS and +9.0 ps at FF) passed, each after its bad input failed as it must. The clock tree check passed at FF and failed at SS by 0.7 ps: 472.8 to 549.3 ps (mean 500.9 ps, skew 76.5 ps), with one port register, ``u_stream/pin_count[3]``, 30.7 ps after the mean against 30 ps. The views' read-back passed within 10 ps at SS and FF. The floorplan check and the four-state reset check were not run on this database.
