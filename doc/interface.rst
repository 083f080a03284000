Jambolan-MCC interface
======================

Jambolan-MCC checks one 2,048-word page of a traced memory. It takes one record per memory operation from the trace generator, keeps the page in eight SRAM banks, flags every access whose stored timestamp is not below the new one, and folds every read tuple and write tuple into two running products over the quartic extension of BabyBear. The page is loaded from the page-staging buffer at OPEN and streamed back to it at CLOSE, followed by the two products and a status beat.

This note gives what can be seen at the ports. It is complete enough to build a checking testbench or a reference model from it.

Ports
-----

Every stream input is registered at its pin and every output comes straight from a flip-flop, except ``swp_ready`` and ``prd_ready``. Those two drive the enables of a two-entry output buffer at their own pins, because a registered ready would arrive one cycle after the transfer it controls.

============  =====  ===  ==============================================================================================================
port          width  dir  use
============  =====  ===  ==============================================================================================================
clk           1      in   clock, 1,066 MHz in normal operation. It may stop in either phase, and the block holds its state meanwhile.
rst_n         1      in   reset, active low, asynchronous at the pin
rec_valid     1      in   record stream, north edge
rec_ready     1      out
rec_data      128    in
pld_valid     1      in   page load stream, south edge
pld_ready     1      out
pld_data      64     in
swp_valid     1      out  sweep stream, south edge
swp_ready     1      in
swp_data      64     out
prd_valid     1      out  product stream, south edge
prd_ready     1      in
prd_data      64     out
scan_en       1      in   scan shift enable, west edge
test_mode     1      in   scan test mode, held low in normal operation
scan_in       8      in   scan chain inputs
scan_out      8      out  scan chain outputs
============  =====  ===  ==============================================================================================================

Every stream is valid/ready. A beat is transferred on a rising edge of ``clk`` at which both valid and ready are high. A source never withdraws valid or changes its data before the transfer. The block's own outputs keep this rule, except that a reset of the block withdraws ``swp_valid`` and ``prd_valid`` (see Reset), and the block expects it of its partners. The block never waits for ready before raising valid, and the partners must not wait for valid before raising ready.

Arithmetic
----------

All arithmetic is in F = GF(p)[x]/(x^4 - 11) with p = 2^31 - 2^27 + 1 = 0x7800_0001. An element is four coefficients (c0, c1, c2, c3), each in 0 to p - 1. The challenges β and γ are elements of F. A tuple (a, v_lo, v_hi, t) is fingerprinted as

    f = a + γ·v_lo + γ²·v_hi + γ³·t

where a, v_lo, v_hi and t are taken as elements of GF(p) (constant polynomials). The block keeps a read-set product R and a write-set product W, each starting at 1 when a page opens, and multiplies β - f into one of them for every folded tuple. Products leave in canonical form, each coefficient below p. The order in which factors are multiplied does not change the result.

Record stream
-------------

``rec_data[127:124]`` holds the opcode. Bits that a record does not use are ignored.

=======  ===========  ==================================================================
opcode   record       fields
=======  ===========  ==================================================================
0x1      ACCESS       address a [29:0], v_lo [45:30], v_hi [61:46], timestamp t [91:62]
0x2      OPEN         page number [29:11]
0x3      CLOSE        none
0x4      CFG_BETA     coefficients β0 [30:0], β1 [61:31], β2 [92:62], β3 [123:93]
0x5      CFG_GAMMA    coefficients γ0 [30:0], γ1 [61:31], γ2 [92:62], γ3 [123:93]
other    reserved     none
=======  ===========  ==================================================================

The word index of an access is a[10:0] and its page is a[29:11]. The fingerprint uses the whole 30-bit address.

Load and sweep streams
----------------------

A page on the load or the sweep stream is one header beat followed by 2,048 data words in address order, word 0 first.

========  =============================================
bits      data word
========  =============================================
[15:0]    v_lo
[31:16]   v_hi
[61:32]   timestamp t
[62]      first mark, 0
[63]      last mark, 1 on word 2,047 and 0 elsewhere
========  =============================================

The header beat has the first mark set, the last mark clear, the page number in bits [18:0] and zeros in [61:19]. The block sends zeros there and ignores those bits on input. On input, a beat is a header only when its first mark is set and its last mark is clear. The fingerprinted address of word i of page n is n·2,048 + i.

``swp_data`` carries no beat while ``swp_valid`` is low, but it is not free to change during a load. From the transfer of an OPEN until the last word of its load has been taken, ``swp_data`` changes only on an edge at which a sweep beat is taken, because the block reads no bank word in that time.

Product stream
--------------

Each closed page gives six beats on the product stream: the header beat with the page number (laid out as on the sweep stream), the read-set product R in two beats, the write-set product W in two beats, and the status beat.

====  ===================  ================  ========  =======
beat  contents             bits [61:31]      [62]      [63]
====  ===================  ================  ========  =======
0     header, page number  zero              1         0
1     R c0 [30:0]          R c1              0         0
2     R c2 [30:0]          R c3              0         0
3     W c0 [30:0]          W c1              0         0
4     W c2 [30:0]          W c3              0         0
5     status               status            0         1
====  ===================  ================  ========  =======

=========  ======================================================================
status     meaning
=========  ======================================================================
[15:0]     timestamp violations, saturating at 65,535
[26:16]    word index of the first violating access, zero when there is none
[38:27]    rejected records, saturating at 4,095
[50:39]    dropped load beats, saturating at 4,095
[51]       ORDER: CFG_BETA, CFG_GAMMA or OPEN while a page is open
[52]       IDLE: ACCESS or CLOSE with no page open
[53]       PAGE: ACCESS to another page than the open one
[54]       OPCODE: reserved opcode
[55]       FIELD: a CFG coefficient not below p
[56]       LOAD_LAST: last mark missing on word 2,047 or present on another word
[57]       LOAD_FIRST: first mark on a data word of the load
[58]       NO_CHALLENGE: the page was opened without both challenges set
[61:59]    LANES, the number of multiplier lanes (3 or 4)
=========  ======================================================================

The counts and flags cover everything from the previous status beat, or from reset, up to this one. They are cleared when the status beat is sent. A rejected record is one that sets ORDER, IDLE, PAGE, OPCODE or FIELD. When NO_CHALLENGE is set, beats 1 to 4 carry zeros.

Normal operation
----------------

The block has three page states: idle, open and closing. It leaves reset idle, with neither challenge set.

- **CFG_BETA, CFG_GAMMA in idle.** The challenge is taken and converted. Records that follow wait until the conversion is done. Up to two of them can be taken into the record buffer meanwhile. A challenge stays set until the next reset, and a new CFG of the same kind replaces it.
- **OPEN n in idle.** R and W are set to 1, and the block waits on the load stream for a header beat with page number n. Every beat before it is dropped and counted. The next 2,048 beats are the page's words. Each is stored and the tuple (n·2,048 + i, v_lo, v_hi, t) is folded into W. The block then moves to open. No record is taken from the OPEN until the load has been folded, so the record after OPEN always sees the loaded page.
- **ACCESS in open, to the open page.** The stored word (v_old, t_old) is read. The access is a violation when t_old ≥ t. The new value and timestamp are then stored, whether or not there was a violation. The tuple (a, v_old, t_old) is folded into R and (a, v, t) into W.
- **CLOSE in open.** The block finishes the accesses in flight and moves to closing. It sends the header with the page number on the sweep stream, then reads the 2,048 words in order, sends each one and folds (n·2,048 + i, v_lo, v_hi, t) into R. It then sends the six product beats and returns to idle when the status beat has been taken. The two streams are independent, so the product page can be offered while up to two sweep words still wait for ``swp_ready``.

Throughput
----------

With three lanes (LANES = 3) the block sustains one ACCESS every 20 cycles and one swept or loaded word every 10 cycles, when its partners never hold back. With four lanes it sustains one ACCESS every 15 cycles and two words every 15 cycles. The bench measures both intervals as the mean number of cycles between transfers over a long run of back-to-back accesses, and over the words of one sweep.

Records that meet
-----------------

The block never reorders records. Each is consumed, or acted on, in arrival order.

==========  ============================  ====================================  ===================================
record      idle                          open                                  closing
==========  ============================  ====================================  ===================================
CFG_*       taken and converted           consumed, ORDER                       held until idle, then taken
OPEN        starts the load               consumed, ORDER                       held until idle, then taken
ACCESS      consumed, IDLE                applied (another page: consumed,      held until idle, then IDLE
                                          PAGE)
CLOSE       consumed, IDLE                starts the sweep                      held until idle, then IDLE
reserved    consumed, OPCODE              consumed, OPCODE                      held until idle, then OPCODE
==========  ============================  ====================================  ===================================

A consumed record changes neither the SRAMs, nor the products, nor the challenges. A CFG record with any coefficient not below p is consumed with FIELD and leaves the challenge as it was. The page state is judged first, so a CFG record while a page is open sets ORDER alone, whatever its coefficients. An OPEN in idle with either challenge not set still loads the page and runs normally, with NO_CHALLENGE and zero products.

Further cases:

- **Two accesses to one address.** They are applied in arrival order. The second reads the value and timestamp that the first wrote, including the violation compare.
- **The record right after OPEN or CLOSE.** It is held at the record port until the command has acted, that is until the load has been folded or the page has been closed and its product beats sent.
- **Back-pressure.** Any stream may be held by its consumer for any number of cycles. While the product stream is held, the block stays in closing and holds every record.
- **A header on the load stream with another page number.** It is dropped and counted, and the block keeps waiting. The block waits on the load stream for as long as it takes.
- **Marks inside a load page.** The 2,048 beats after the matching header are taken as words whatever their marks. A first mark on any of them sets LOAD_FIRST. A last mark on any word but 2,047, or none on word 2,047, sets LOAD_LAST.
- **Load beats outside a load.** ``pld_ready`` is low except while the block waits for a header or takes words after OPEN.
- **The violation compare** uses the full 30-bit timestamps as unsigned numbers.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer. A third stage gives the core its synchronous reset, and a fourth releases the stream handshakes one cycle after the core. In scan test mode (``test_mode`` high) the synchronizer is bypassed and ``rst_n`` acts on the next edge. With e1 and r1 the edges defined below, the ready and valid outputs are then low after e1, a transfer at e1 is discarded, the core is cleared at e1 and leaves reset at r1, and the first transfer is at r2.

Let e1 be the first rising edge at which ``rst_n`` is sampled low.

==========================================  =======================================
event                                       edge
==========================================  =======================================
last transfer that the block can take       e3
``rec_ready``, ``pld_ready``,               low after e3
``swp_valid``, ``prd_valid``
core state cleared                          e4
==========================================  =======================================

Let r1 be the first rising edge at which ``rst_n`` is sampled high after a reset.

==========================================  =======================================
event                                       edge
==========================================  =======================================
core leaves reset                           updates from r4
``rec_ready`` rises                         after r5
first transfer                              r6
==========================================  =======================================

The minimum reset is 8 cycles of ``clk``: ``rst_n`` must be sampled low on 8 consecutive rising edges. A transfer completes only on an edge at which the logic behind the port is out of reset, so the last one is at e3 and the first at r6. ``swp_valid`` and ``prd_valid`` fall after e3 whether or not their beat was taken, and a beat that was not taken is never sent.

A reset of the block alone (the partners not reset) discards the open page, the accesses in flight, a half-sent sweep or product page, both challenges, and every count and flag. The SRAM contents are kept but are never read before the next load overwrites them. After the reset the block is idle with no challenge set. The partners must send both challenges again before the next OPEN, or the page is flagged NO_CHALLENGE. A load page that was cut short is dropped beat by beat until the header of the next OPEN's page arrives. A sweep or product page that was cut short is not finished. The next one starts with its own header, whose page number tells the staging buffer which page it belongs to. Because the two south output streams are independent, a reset can also cut the last sweep words of a page whose product page was already sent complete, and the staging buffer must accept that.
