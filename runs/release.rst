Release run (run 9)
===================

Run 9 built the release database in a fresh clone of the repository with an empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record`` on it. It ran in three steps, because the flow changed while it ran:

- ``make eco views`` at commit d878119, from synthesis through detailed routing (13:52 to 16:03, with detailed routing held stopped for 47 minutes while run 8's ECO had the memory).
- The clone moved to commit cad5ac6, which changes only the ECO stage (one session a round, database written before extraction) and the GDS step (explicitly extended points as segments of their own), after run 8 had shown both faults. ``make eco views`` then went on from the finish stage (16:03 to 17:16), since no input of an earlier stage had changed.
- The clone moved to commit b2a4945, which changes only records, documents and the pending list, and ``make signoff SIGNOFF_ARGS=--record`` found the database and views current and ran the checks (17:16 to 17:42, 25 minutes).

The stage figures repeat run 8's exactly up to the first ECO round (8 threads throughout), for example 749 changed nets and 2,531 rerouted in round 1 and the same report after it. Round 2 started from a database that kept its patches and read the SPEF back in a new session, so it saw 23 hold endpoints where run 8 saw 200, added 27 buffers and rerouted 214 nets (486, 66, 18, 5, 5, 0 violations in 20 minutes). The stream step found no explicitly extended point to split in this DEF.

Verdict
-------

``signoff run`` gave::

    SIGNOFF PASS jambolan_mcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which sits outside the project's folder and so has no locked files beside it; ``signoff run --only lock`` in the project's own checkout passed (2 of 2) at the same commit. The deck judged 66 of the die's 329 windows, with no marker beyond a stock block's rules (29,954 markers in 19 rules that stock blocks break too).

=================================  ==================  ==================
figure                             run 8               run 9 (release)
=================================  ==================  ==================
setup WNS at SS, TT, FF            +8.7, +116.1,       +15.0, +133.3,
                                   +168.2 ps           +180.4 ps
hold WNS at SS, TT, FF             +24.4, +15.1,       +15.7, +9.8,
                                   +4.6 ps             +0.6 ps
register file group (own script)   +167.3 ps SS        +167.5 ps SS
routing markers                    39,181              0
deck markers (judged rules)        18,900              0
gds/wires                          8 missing           0
clock pin slew at TT               22.2 ps             22.2 ps
port skew (signoff, SS)            31.0 ps             31.0 ps
power (workload, TT)               55.8 mW             55.8 mW
static IR drop                     1.08%, 0.85%        1.08%, 0.85%
cells, utilization                 76,603, 60.1%       76,491, 60.1%
wire length                        702,360 um          701,761 um
=================================  ==================  ==================

Hold at FF passes by 0.6 ps, on ``rec_data[52]`` into the decoder's input buffer, so the block's own hold margin at that pin is small. The margin that the flow repairs to (10 ps on the parasitics it reads) shrank to this after the round's reroute.

Own checks
----------

``make signoff`` ended with an error, because two own checks failed:

- passed: the four-state reset check, the scan shift simulation through all eight chains (1,195 to 1,197 flops, chains 0 and 4 inverting, no bit wrong), the SLVT share (22.7%), the register file slack (setup +167.5 ps at SS, hold +27.9 ps at SS and +9.0 ps at FF), and the views' read-back (within 10 ps at SS and FF), each after its bad input failed as it must
- failed: the floorplan check, on the density of register file copy 1's slice, which the ECO's hold buffers took just past the check's 0.55 for a copy after the tree (the 50% cap plus 0.05); it prints 0.55 against 0.55, and copies 0 and 2 are at 0.55 and 0.54. Every unit is in its slice and every other item passes
- failed: the clock tree check at SS, where one port register (``u_stream/pin_count[3]``) arrives 30.7 ps after the mean of all registers against the plan's 30 ps. Insertion is 472.8 to 549.1 ps (mean 500.9 ps, skew 76.3 ps) against 550 ps and 100 ps, and FF is within the plan (skew 59.2 ps, offset 25.2 ps). signoff's own port skew check passed with 31.0 ps against 46.9 ps.

The block is therefore not signed off by the project's rule, which asks for SIGNOFF PASS and every own check. Each of the two misses has one attempt behind it (run 8's clock steps, and the register file fill of run 7), and neither was read further in this session.

``signoff run --release`` on the same database and commit, with its release bars, gave::

    SIGNOFF PASS jambolan_mcc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing this time (the run's figures within 2% of ``runs/signoff.csv``, which the first run had written). signoff does not run the project's own checks, so the two misses above stand.
