Release 1.1 run (run 13)
========================

Run 13 built the release 1.1 database in a fresh clone of the repository, beside the project's folder (so that ``lock`` applies), with an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads a stage, from 00:29 to 05:04 (4 hours 34 minutes). It started at commit 0482b38, and the clone moved twice while it ran, each time to a commit that no stage before the ECO reads:

- to 6c97aef during the clock tree stage (00:58), which changes only a comment in the ECO stage;
- to feb395a during detailed routing (01:35), which changes only records, documents and ``signoff/pending`` (emptied).

Every ECO session, the GDS, the views and every check ran at feb395a, so run 13 is what feb395a builds. Then ``signoff run signoff/jambolan_mcc.toml --release`` ran in the same clone with its own output folder, from 04:28 to 05:04, beside the checks of ``make signoff``.

Stages
------

Synthesis to detailed placement took 9 minutes, the tree 7, global route 7 (no overflow), detailed routing 81 minutes to 0 violations (27.8 GB peak; 3 minutes of it held stopped while run 12's hold pass had the memory, and the rest beside run 12's checks and a CI run), finish 4, ECO round 1 46 minutes, round 2 42, the hold pass 40, the GDS 1, and the checks 36 minutes. The finish stage's report equals run 10's line for line, and the ECO logs repeat run 11's rounds and run 12's hold pass figure for figure (297 and 20 hold buffers in the rounds, 3 endpoints and 4 buffers in the hold pass, 33 nets rerouted by it), as runs at a fixed thread count do.

The ECO's per-mode lists of hold endpoints under the 10 ps margin ask for at most 20 paths a path group, so a count of 20 or 40 in them means at least that many (round 1 began with 297 endpoints to repair); in the hold pass the counts (3 before, 1 after) are below that cap.

Verdicts
--------

``make signoff`` gave::

    SIGNOFF PASS jambolan_mcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and exited 0, every own check having passed too. ``--record`` found the figures equal to those already in ``runs/signoff.csv`` (run 12's), so the file did not change. ``signoff run --release`` gave::

    SIGNOFF PASS jambolan_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passed (20 of 20 figures within 2% of ``runs/signoff.csv``). ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` were not applicable to this configuration, as in release 1.0; the kit has no antenna rules.

Figures from signoff's report:

- setup +15.1, +110.0 and +163.5 ps at SS, TT and FF (``pld_valid`` to ``u_stream/u_load_buffer/tail_data[32]``), outputs +96.3 ps at SS; shift mode +7.5 ns at SS;
- hold +21.8, +15.9 and +9.9 ps at SS, TT and FF, the last at ``u_decoder/cfg_coef[8]``, in both modes;
- slew and load: 0 pins over, worst slew 301.8 ps at SS against 320 ps;
- clock pin slew 25.3 ps at TT against 60 ps; port skew 21.1, 17.8 and 16.9 ps at SS, TT and FF against 46.9 ps;
- power 56.02 mW at TT on the workload (100% of pins annotated); static IR drop 0.96% on VDD and 1.14% on VSS;
- routing 0 violations, 0 shorts, 0 opens; deck: no marker beyond a stock block's rules (66 of the die's 329 windows judged); LVS clean;
- 76,355 cells (22.8% SLVT), 11,093.6 um2 of cells, 703,677 um of wire.

Own checks, each after its bad input failed as it must: the four-state reset check, the scan shift through all eight chains (1,195 to 1,197 flops), the SLVT share (22.76%), the register file group (setup +213.8 ps at SS; hold +25.4 ps at SS and +9.3 ps at FF), the views' read-back (inputs and insertion within 0.1 ps, late clock-to-output within 1.8 ps at SS and 1.7 ps at FF), the floorplan check (copies at 0.54, 0.54 and 0.53 against 0.55, every unit in its slice) and the clock tree check (SS: 460.2 to 512.1 ps, mean 482.6 ps, skew 51.9 ps, port registers within -20.8 ps of the mean; FF: 284.4 to 318.7 ps, skew 34.4 ps, port registers within +17.2 ps).

Against release 1.0
-------------------

=================================  ====================  ====================
figure                             release 1.0 (run 9)   release 1.1 (run 13)
=================================  ====================  ====================
signoff run                        PASS                  PASS
own checks                         2 missed              all passed
setup WNS at SS                    +15.0 ps              +15.1 ps
hold WNS at FF                     +0.6 ps               +9.9 ps
register file group, SS setup      +167.5 ps             +213.8 ps
clock skew, all registers, SS      76.3 ps               51.9 ps
port register offset, SS           +30.7 ps (miss)       -20.8 ps
largest copy slice                 0.5504 (miss)         0.54
port skew (signoff, SS)            31.0 ps               21.1 ps
static IR drop, VDD and VSS        1.08%, 0.85%          0.96%, 1.14%
power (workload, TT)               55.8 mW               56.0 mW
=================================  ====================  ====================

The pins keep their edges, layers and order. The copies' slices are 2% wider than in release 1.0, and the product stream pins (``prd_*``) moved 0.192 um west with their unit's region; the other pins did not move. The clock insertion in the models is 14 ps (SS) and 10 ps (FF) earlier at the first register and 38 ps and 34 ps earlier at the last.

The layout picture ``layout.png`` is run 13's final database.
