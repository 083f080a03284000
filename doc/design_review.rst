Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each worked concrete cases through it and reported only faults that it could show. The plan was changed after the first review (address folded into each tuple, header beats, output buffers driven by ready, no bypass multiplexer, challenges cleared by reset), and the changed plan was reviewed again in the same way. Each finding below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench tests are named as the testbench prints them (``TEST name``) inside its runs (``+test=run``).

First review
------------

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
DR-1   The lane's x11, reduction and accumulate took about   high      x11 and its reduction in A1, the            ``lane_recurrence_throughput`` in
       1,200 ps at SS in one stage, against about 770 ps.              accumulate loop alone in A2. Operand read   ``+test=workload``; the schedule checker's
                                                                       to write-back is exactly 8 stages.          recurrence check; placed timing at SS.
DR-2   CFG after OPEN waited at the head of the stream       high      Page states idle, open and closing. Every   ``records_meet_idle``,
       with CLOSE behind it and the slice hung. A CFG                  record waits in closing. CFG or OPEN while  ``records_meet_open``,
       during the sweep rewrote the powers of γ.                       open and ACCESS or CLOSE while idle are     ``records_meet_closing``,
                                                                       consumed and flagged.                       ``cfg_open_after_close``; page protocol
                                                                                                                   model.
DR-3   A synchronous reset two edges behind ``rst_n`` left   high      Handshake flops take the port reset from    ``reset_edges_idle``,
       ``rec_ready`` high while the core was in reset, so              the second stage until one cycle after      ``access_first_cycle_after_reset``,
       a word was taken and lost.                                      the core, which takes a third stage.        ``reset_random_start`` in ``+test=reset``.
DR-4   Load and sweep shared Q, so the load's factors        medium    Q is multiplied into W and set to one at    ``page_without_access`` and the R = W
       ended up in the read set.                                       the end of the load, and into R at close.   check on every product page.
DR-5   The record right after OPEN was taken before OPEN     medium    The record after OPEN or CLOSE is held      ``open_then_access_2047``,
       had acted, so an access could read word 2,047                   until the command has acted.                ``close_then_cfg_open``; page protocol
       before it was loaded.                                                                                       model.
DR-6   Load words carry no address, so a reset of the        medium    First and last marks on every page, and     ``reset_mid_load``, ``reset_mid_sweep``,
       block alone in mid-load shifted every later page.               (second review) a header beat with the      ``reset_mid_product``.
                                                                       page number.
DR-7   The SRAM view charges 1.345 pJ on every edge, so      medium    One clock gate per bank, enabled by its     Sign-off power on the workload.
       ungated banks draw about 24 mW.                                 chip enable.
DR-8   The unit table summed to 47,500 cells, and two        medium    Lane estimate 8,000 cells. LANES is 3 or    First synthesis cell count in the run
       lanes cannot hold the rates.                                    4, two lanes are excluded.                  table; workload figures.
DR-9   The register file's density cap was above the         medium    Control logic moved into the rows over      Placed utilization by region in the first
       density of its own region.                                      the banks, file cap about 50%.              placement record.
DR-10  Seven wrap terms were counted. Only six have          low       Six terms, and the schedule generator       Schedule checker; ``+test=kat``.
       i + j ≥ 4.                                                      checks the x11 flags.
DR-11  γ powers stored at the 2^32 scale land in plain       low       β and products at 2^32, γ powers at         Schedule simulation in the generator;
       form after MontMul.                                             2^64.                                       ``+test=kat``.
DR-12  Lane 2 is about 150 um of route from the far file     low       Its read wire budgeted at 200 ps, read      Register file group worst slack at every
       entries.                                                        multiplexers at the file's east edge.       placement and at sign-off.
=====  ====================================================  ========  ==========================================  ==========================================

Cases found by reading the plan
-------------------------------

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
PR-1   After a reset of the block alone the staging buffer   high      Every load, sweep and product page starts   ``reset_open_before_load``,
       still offers the cut page, marked first, and OPEN               with a header beat that carries the page    ``load_wrong_header``; header variant of
       of the next page loads it under the wrong number.               number. The block drops load beats until    the page protocol model.
                                                                       the header of its own page.
PR-2   With ``swp_ready`` and ``prd_ready`` registered at    medium    Both drive a two-entry output buffer at     ``late_ready_consumer``, ``long_stalls``;
       the pin, an output flop cannot know whether its                 their pins directly, budgeted in the        south input timing at sign-off.
       beat was taken, so beats are lost, repeated or                  441 ps inside the south edge.
       withdrawn.
PR-3   A reset during a CFG conversion leaves a half-        medium    Reset clears both challenges. A page        ``reset_during_cfg``,
       written γ power, and the page is fingerprinted                  opened without both is flagged
       with mixed challenges.                                          NO_CHALLENGE and its products are zero.
                                                                                                                   ``reset_after_challenges``.
=====  ====================================================  ========  ==========================================  ==========================================

Second review
-------------

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
SR-1   The plan had no floorplan, no outline derivation      high      Floorplan section with the outline from     Floorplan check in CI; ``signoff run
       and no pin plan.                                                53% at 7:1, macro pairs and pin edges.      --early`` on the placed database.
SR-2   The plan had no clocking or constraint section, no    high      Clocks and constraints section, with the    Register file group report at every
       register file path group and no budget for the                  port budgets inside the block and the       stage; south input timing at sign-off.
       ready fan-out.                                                  ``regfile`` group.
SR-3   The plan had no power grid section.                   high      Power grid section, straps on M8 and M9     Static IR drop at sign-off.
                                                                       and via stacks to the rails.
SR-4   A handshake flop behind a gate that opens only on     medium    Handshake flops are never behind a clock    ``reset_edges_idle``.
       the core reset is cleared one edge late, so a beat              gate.
       can be taken while the core is in reset.
SR-5   The interface said valid is never withdrawn, and      low       The interface states that a reset           ``reset_mid_sweep``, ``reset_mid_product``.
       that a transfer needs the port out of reset, which              withdraws ``swp_valid`` and ``prd_valid``,
       its own reset table contradicts.                                and that a transfer needs the logic
                                                                       behind the port out of reset.
SR-6   Outcomes were missing: a CFG with a bad coefficient   low       The interface settles each: ORDER alone,    ``records_meet_open``, ``load_wrong_header``,
       while open, a load beat with both marks, the                    not a header, zeros, independent streams,   ``long_stalls``.
       product header, the product page before the last                and only stream inputs are registered.
       sweep word, and unregistered test inputs.
SR-7   The SRAM has only a typical view, so its slack and    low       Marked as estimates in the plan and in      Run records.
       power are estimates.                                            every run record.
=====  ====================================================  ========  ==========================================  ==========================================

The second review worked through and found sound: the reduction constant, the Montgomery handling of β, G_k and the products (200 random challenges against direct arithmetic), 58 MontMuls in 60 slots at 3 and 4 lanes, the chain packing on each lane, register file ports, entries and the recurrence, in-place product writes, the reset edge table, the formats and the SRAM power figure.

Register file copies
--------------------

A trial global route of run 3 overflowed by 253,406 inside the single six-port register file, so the plan was changed to one copy of the file per lane, each beside its lane, and the changed plan was reviewed in the same way before the RTL followed it.

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
RC-1   Flat synthesis merges the copies' write decode and    high      Each copy is its own module                 Run 5 synthesis: each copy's module has
       write multiplexers, which compute the same function             (``mcc_regfile_copy``), kept through        1,457 entry flops and 47 clock gates
       of the same wires. About 1,500 shared nets would                synthesis.                                  (9,397 cells).
       then run along the strip between the copies.
RC-2   The read address registers sit in the sequencer at    high      None yet. The placer puts each address      Register file group slack in every run
       the west end, so lane 2's address crosses about                 register by its loads. If the group         record: +64.2 ps at placement in run 5.
       150 um to copy 2, about 190 ps that the budget                  misses, each copy gets its own address
       leaves out.                                                     register loaded a cycle early.
RC-3   The outline in the plan came from the planned         medium    The core is sized by the flow from the      Floorplan check in CI; run 5 core
       52,000 cells, which gives 67% utilization with the              synthesized netlist at 53%, and the plan    458.6 x 61.0 um.
       copies, and the east part is denser than the west,              quotes that run's figures.
       not sparser.
RC-4   The four-lane figures leave out a fourth copy and a   low       Restated as about 20,000 cells.             None needed, ``LANES`` stays 3.
       fourth write port on every copy.
RC-5   After reset the copies can differ in entries not      low       The plan says the copies agree on every     ``reset_after_challenges``.
       written since, so a claim that they never differ                entry written since reset, and that an
       is false.                                                       unwritten entry is read only on a page
                                                                       opened without both challenges.
RC-6   The ``regfile`` group's endpoints were not listed,    low       The plan lists them, including the clock    Register file slack script.
       and the clock gates' enable check is the tightest               gates' enables.
       write check.
=====  ====================================================  ========  ==========================================  ==========================================

This review found sound: both fixed latencies with copies (a lane's write lands in every copy at the end of W, and any lane reads it from its own copy in the next cycle), two lanes writing different entries with a third reading one of them a cycle later, the constant entry, scan and the entries' clock gates, the write-back budget at SS to the farthest copy (about +190 ps at the data pins and +90 ps at the enables, estimated), the east-west demand without merged logic (about 280 nets), the power of the added flops and buses (well under 1 mW, estimated) and the requirement's wording of the file. It also noted a risk it could not show: an entry that a lane never reads keeps flops in that lane's copy that no test can observe, so mutants there would survive.

Read addresses and write selects
--------------------------------

Run 6 missed setup at SS by 291 ps from the sequencer's read address register to lane 2's operand register, and its worst write paths decoded a 6-bit address from the far lane inside every copy before the entries' clock gate enables. The plan was changed to put each lane's read address registers in its copy and to send each lane's write port as a decoded select from its W registers, and the changed plan was reviewed in the same way before the RTL followed it. The review found no fault in the two fixed latencies.

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
RC-7   The wire from the sequencer to copy 2 now ends on     medium    The plan states that the group holds        Register file slack script on run 7's
       copy 2's address registers, and a group defined                 every path to the copies' registers, that   final database: +172.5 ps at SS, the
       by paths from those registers would no longer                   ``rd_load`` is a hold multiplexer and not   worst path now inside copy 2 and
       report it. Had ``rd_load`` been a clock gate, the               a clock gate, and that both come from the   lane 2.
       issue cycle would lose about 115 ps more.                       sequencer's registers.
RC-8   The count of wires along the strip left out the       low       The plan counts 416 wires at the busiest    Run 7 global route: no overflow.
       ``iss_*`` buses and ``wb_tag``, and the selects                 cut against 2,224 east-west tracks on M4
       add 122, so 416 cross between copy 0 and lane 0.                and M6. Sending a 7-bit address to a
                                                                       register in every copy would save wires
                                                                       but not the decode ahead of the gates.
RC-9   The write budget row still said 250 ps of logic       low       Row updated: about 100 ps of logic and      ``regfile`` group slack at the clock
       and 200 um, while lane 2 to copy 0 is about                     up to 260 um, about +340 ps estimated at    gates' enables in the run 7 record.
       255 um.                                                         the farthest enable.
RC-10  ``wb_select`` is all zero without a write-back only   low       The plan states all three: it loads every   Reset tests in ``+test=reset``; the
       if it reloads every cycle, has no enable and is                 cycle, has no enable, and the core reset    four-state reset simulation.
       cleared by reset. A gated select would rewrite an               clears it.
       entry with the chain's next partial sum.
RC-11  The cell counts predate the change, and the sum       low       Counts restated from the synthesis of the   Run 7 synthesis in the run table.
       60,389 - 19,363 + 28,191 gives 69,217, not 69,275.              changed RTL.
=====  ====================================================  ========  ==========================================  ==========================================

This review found sound: the 8-cycle operand read to write-back and the next-cycle read of a written entry (lane 2's address registers load at the same edge as every copy takes the write), two lanes writing different entries while a third reads one of them, writes to entry 47 or above (an all-zero select, dropped in every copy), an idle lane's address registers, the copies' agreement including writes during reset, scan of the added flops, and the clock power of the 120 added flops (about 0.2 mW, estimated). It did not check hold on the shorter select paths at FF.

Clock tree figures and grid rules
---------------------------------

Run 7's tree missed the planned 300 ps of insertion and 30 ps of skew by structure, and its deck found the grid's via arrays against two rules. The plan was changed to a mean insertion of at most 550 ps at SS, 30 ps for the port registers and 100 ps across all registers, with two more clock tree steps (stray registers to a nearer leaf, leaf buffers to their registers), a cut pitch of 0.114 um in the rail stacks and six rows of cuts in the arrays over the banks. The changed plan was reviewed in the same way, with the requirements and the plan alone.

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
RC-12  Port budgets count from the mean arrival at all       high      Every port register must lie within 30 ps   Own clock check, which now measures the
       registers, but 30 ps among the port registers does              of the mean of all registers, as signoff    offset from the mean. Run 8: +30.7 ps
       not bound their distance from that mean. A port                 measures it (limit 46.9 ps there).          at SS, 0.7 ps over and open; +25.1 ps
       cluster on the early bank leaves could sit 55 ps                                                            at FF.
       off it and still meet the plan.
RC-13  A parent that balances to the 550 ps cap while the    high      The plan and the integration notes say      Insertion table in the integration notes,
       mean is 485 ps loses 65 ps on every input, and no               that the parent balances against the        from the release models: 409.7 to 497.0 ps
       figure is given at FF.                                          models' insertion at each corner.           at SS, 262.3 to 326.8 ps at FF.
RC-14  "The nearest leaf of the same tree" could belong to   medium    The plan states it: a register moves only   The clock stage names a tree by the net
       another clock gate, whose enable the register would             to a leaf under the same gate (or clone)    above the builder's buffers, a gate's or
       then take.                                                      or the same ungated root.                   clone's output or the ungated root.
RC-15  V8 needs 97 nm with 40 nm cuts, not 114 nm, and one   low       None for the pitch: 0.114 um is the pitch   Run 8 deck: no V8 or M6 marker. The rail stacks have
       pitch for the whole stack was taken to cost the                 the bank arrays already used without a      1 x 2 cuts a layer before and after.
       lower cuts a third of their count.                              marker. The stack keeps two cuts a layer,
                                                                       so no cut is lost.
RC-16  Six rows of cuts were derived at 0.114 um, where      low       The arrays over the banks keep a 0.078 um   Run 8 deck and the grid probe: M6 pads of
       they span 624 nm; at the arrays' own 0.078 um eight             pitch, so six rows give 444 nm pads. The    444 nm; IR drop 1.08% VDD, 0.85% VSS
       rows fit in 600 nm.                                             plan states the pitch and the pad height.   (run 8).
=====  ====================================================  ========  ==========================================  ==========================================

The review also worked, and found to hold with margin or as risks that the timing checks cover: the inside port budgets with 5% OCV on a 550 ps tree (south keeps about 367 ps at signoff's limits), a register-to-register path across the full 100 ps of skew (the read address issue path would miss by about 11 ps if its launch were the earliest register and its capture the latest, while in the tree it is the other way round), hold across 100 ps on shift hops and flop-to-flop paths, which the flow repairs and signoff checks at SS and FF, the entries' clock gates about 115 ps ahead of their flops (about 290 ps of margin at the enable), and the drop through six-row arrays at a bank's 2.4 mA (under 1 mV). It noted that the trial's tails left about 30 ps under the insertion cap and 10 ps under the skew cap before routing.

Power recovery
--------------

Release 1.2's power report put 4.63 mW in the clock tree's branch padding, 3.12 mW in the buffers that fan the lanes' write data out to the copies, and loads on every lane cycle into registers that most operations never read. The plan was changed so that three register groups of each lane load only for an operation that uses them, each behind its own clock gate, the branch padding became HB1xp67 delay cells, behind the gate where its enable has the slack, and the register file copies start as LVT. The changed plan and lane RTL were reviewed in the same way, with the requirements, the plan and the interface note alone.

=====  ====================================================  ========  ==========================================  ==========================================
id     failing case                                          severity  fix                                         covered by
=====  ====================================================  ========  ==========================================  ==========================================
RC-17  The 150 ps rule for padding behind a gate is not      medium    None in this release. The slack is read     The tree stage's repair and report in run
       tied to the padding. The slack is read before any               before padding, at the tree stage, and the  15: setup +9.7 ps after it, the
       branch is padded, and an enable launched from                   stage's setup repair then runs on the       ``regfile`` group at +150.3 ps.
       registers behind the same gate, or an entry gate's              padded tree. The write budget row now       Sign-off setup and the ``regfile`` group
       enable from a padded lane, loses that padding.                  counts the padding. Padding behind the      in run 17 (+18.0 ps and +100.3 ps
       With LVT copies and six HB1xp67 and a BUFx4 behind              lane gate clones saves nothing, since they  at SS). A bound of slack less padding is
       an entry gate, the enable could end near -10 ps.                are open 99.9% of the cycles, and costs a   listed as open.
                                                                       BUFx4 a clone.
RC-18  No port shows the new enables, so a mutant that       medium    None in this release: the testbench is      signoff's mutant draw on the changed RTL:
       loads a held group on more cycles (``result_load``              locked, so no assertion on the hold rules   30 of 30 and 20 of 20 caught, one more
       as ``valid[A2]`` or 1, ``uses_b`` as ``code != 0``,             could be added to it. Such mutants change   in the new enables set aside as changing
       ``times11_load`` without a term) passes every test.             no output, and signoff sets them aside.     only unused reads. Run 15's activity: the
                                                                                                                   result gate of lane 0 opened on 25% of
                                                                                                                   the edges, as ``wb_en``, its x11 gate on
                                                                                                                   20% and each ``addend_b`` gate on 5%.
RC-19  Each ``addend_b`` stage is on a gate of its own,      low       None: one gate for all five stages would    Sign-off hold at FF in run 17
       so 372 flop-to-flop paths now cross between gated               be open whenever any stage takes a port B   (+9.8 ps) and the hold buffers of the
       branches and need hold buffers at FF.                           operation, about five times as often.       tree stage (2,532, against 2,028 in
                                                                       Hold is repaired like any other path.       run 14).
RC-20  The clone count, chain lengths and gate count were    low       Restated from run 15: 13 gates and 65       Run 15's tree stage and stitch logs; the
       stale, and the plan named addend code 3, which the              clones, chains of 1,207 to 1,209 flops,     floorplan check's chain spread.
       interface does not define.                                      seven gates a lane. The plan names port B
                                                                       (code 2) alone.
=====  ====================================================  ========  ==========================================  ==========================================

The review also worked, and found sound: the stage alignment of every held register against its enable, a capture that is not a write-back, a write-back and a capture of one operation, an x11 operation right after a bubble, a reset in the middle of a chain (the write in flight lands once, with the value the accumulator would have given), all-ones, random and unknown starts in gate-level simulation, the lane gate's own enable, scan shift through the seven new gates a lane, the padding's delay at FF, and the hold and SLVT share with LVT copies.
