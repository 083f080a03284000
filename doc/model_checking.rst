Model checking
==============

The ordering rules of Jambolan-MCC are checked with two small Murphi models before the RTL of the access path is written. The access pipeline model (``model/murphi/access_pipeline.m``) follows the ACCESS read-modify-write cycle by cycle. The page protocol model (``model/murphi/page_protocol.m``) follows records, page states and the three south streams one message at a time. Both are checked with Rumur (Debian package ``rumur``, v2025.02.02). ``make model`` generates, compiles and runs them with two threads and a 300 s limit each, and it fails on any error, deadlock or time-out. It is run outside CI.

Access pipeline
---------------

The model has one rule per clock edge. It contains the record buffer at the pins, the access unit's four steps, the bank port with its macro output and read register, the staging queue of pairs and the sequencer's pops. The page is open and every record is an ACCESS to it.

- The record buffer has two entries. ``rec_ready`` is a flop, set when fewer than two entries will be full after the edge.
- An access loads the bank address register with its read. The macro output is valid in the next cycle and the read register in the cycle after that. The access then puts its write on the bank address register and pushes its pair.
- The next access loads its read in the cycle of the previous write, so its read reaches the macro one edge after that write. There is no forwarding.
- The macro output and the read register are undefined in every other cycle, so a read of either at the wrong time is an error.
- The sequencer pops the head pair in any cycle, which covers every interval.

We check four properties.

==========  ==========================================================================
property    check
==========  ==========================================================================
ownership   at most one access is between its read and its write
data        the read register at compare holds the word that the previous access to
            that address wrote in arrival order, or the loaded word
order       pairs reach the sequencer in arrival order, each once
deadlock    from every state the pipeline can drain (a liveness property)
==========  ==========================================================================

The model uses two addresses, a one-bit value and a one-bit timestamp. That is the smallest size at which two accesses meet on one address while a third uses another, and at which the second write can be told apart from the first. The staging queue is cut to two entries. Because a record is taken only when its pair is sure of a queue entry, the depth changes only when that stall happens, and two entries already give an empty, a full and a simultaneous push and pop. Tags for the order check are renumbered from the oldest access at every pop, so no rotating counter enters the state.

The model leaves out the timestamp compare and the violation count, ACCESS to another page, load and sweep words on the bank port, reset, and the sequencer's fixed interval. The trace generator's data is chosen at the transfer, which covers every value that it could hold, because the block samples ``rec_data`` only then.

Page protocol
-------------

The model has one rule per message. It contains the record buffer, the page control with its page states and phases, the two challenge-set bits, the SRAM, the sequencer's one-shot commands and pair queue, the load stream from the staging buffer, the sweep and product streams with their consumers, and a reset of the block alone. Every record kind is generated in every state: CFG_BETA, CFG_GAMMA, a CFG with a coefficient not below p, OPEN and ACCESS to either page, CLOSE and a reserved opcode.

A record is decoded only when the command before it has acted. Its outcome is compared with the outcome that the table in the interface note (Jambolan-MCC interface, Records that meet) gives when every command acts at once, in arrival order. That reference also keeps the challenge-set bits, so NO_CHALLENGE is checked for every OPEN. The consumers check the page number in every header against the words that follow it. SRAM words carry the page whose load wrote them and are undefined after a reset. Any message that a state does not expect is an error: a decode in closing, a command to a busy sequencer, a full pair queue, an overwritten output buffer, or a beat out of order at a consumer.

We check:

- the outcome of each record in each state, including the record held after OPEN, CLOSE and CFG
- that no load word is stored under another page number, and no sweep word is sent under one
- that the sweep and product pages are complete unless a reset cut them
- that the challenge-set bits are clear after a reset until a new CFG has been converted
- that every page can close under any back-pressure once resets stop (a liveness property)

The page has two words, which form one pair, and there are two page numbers, so a load header can match or not. The record buffer and the pair queue have two entries, enough for a command and the record right behind it. Up to two resets are allowed in one trace, so that a reset can land in a page that an earlier reset cut short. The product page is cut to its header, one product beat and the status beat.

The model leaves out cycle timing, the reset stages, the product and status contents, the counts, and malformed marks on load words. A load word never carries a first mark in the model, so it cannot pass for a header. The order of records in the buffer holds by construction here and is checked in the access pipeline model.

Results
-------

=====================================  ===========  =========  ============================================
run                                    states       time       result
=====================================  ===========  =========  ============================================
access pipeline                        346,912      56 s       no error, liveness holds
page protocol                          2,574,936    21 s       no error, liveness holds
access pipeline, ``EARLY_READ``        ~225,000     3 s        data error, as expected
page protocol, ``MATCH_HEADER`` off    < 10,000     below 1 s  wrong page number, as expected
=====================================  ===========  =========  ============================================

The two variants are built by ``make model`` from the committed models with one constant changed, and the run fails unless each reports its expected error. Their state counts vary a little between runs because the search uses two threads.

What the models found
---------------------

The first version of the page protocol model asked that the sweep stream be idle outside closing, and it failed. With the sweep stream held, word 2,047 can still wait in the sweep output buffer when the status beat is taken and the block returns to idle. The specification (Jambolan-MCC interface, Normal operation) makes the two streams independent and ends closing when the status beat has been taken, so the model now follows that rule. Every other check holds with it. The next OPEN loads while the old word waits, and the next sweep header follows it. Note that a reset in that window leaves a complete product page for a sweep page that was cut, which the staging buffer must accept.

With ``EARLY_READ`` set, the next read may start while the previous access waits for its read data. The model then finds two accesses to one address on consecutive records (t = 1, then t = 0, over a loaded t = 0). The second access reads the word from before the first write, so it compares against the wrong timestamp and folds a wrong read tuple. With a second timestamp above the loaded one and below the first, the violation would be missed.

With ``MATCH_HEADER`` off, an OPEN of page 1 takes the header of page 0, which the staging buffer offers first, and stores page 0's words as page 1.

Decisions
---------

- An access is taken from the record buffer only when its pair has a free entry in the staging queue. A full queue therefore stalls records, never an access between its read and its write.
- The model lets an access start its read in the write cycle of the one before, four cycles apart, which is the closest that serialization allows. A later start changes nothing that the model checks.
- A challenge-set bit is set when its conversion finishes, not when the CFG is taken. The record behind a CFG is held until then, so an OPEN right behind both CFGs sees both bits set.
- A CFG received while a page is open sets ORDER alone, even with a coefficient not below p, as the reference model does.
- An ACCESS in open waits while the pair queue is full. It is not dropped.
- A command goes to the sequencer only when no command or pair is in flight. CLOSE waits for every access pair before the sweep header, LOAD_END waits for the last load pair, and CLOSE_END waits for the last sweep pair.
- After a reset the SRAM is treated as unreadable until the next load has written it.

Cases for the testbench
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - expected
   * - two ACCESS records to one address back to back, the second with a timestamp above the loaded one and below the first's
     - the second is a violation, and R takes the first access's value and timestamp
   * - OPEN n while the load stream first offers a whole page with another number
     - that page is dropped (2,049 beats counted), then page n is loaded
   * - CLOSE with ``swp_ready`` low on word 2,047 and ``prd_ready`` high, then OPEN at once
     - the product page completes and the OPEN starts its load while word 2,047 waits, and the next sweep header comes after word 2,047
   * - the same, with a reset while word 2,047 waits
     - the product page is complete, the sweep page is cut, and the next sweep page starts with its header
   * - CFG_BETA, CFG_GAMMA and OPEN back to back
     - the page is not flagged NO_CHALLENGE
   * - both CFGs, a reset, then OPEN
     - the page is flagged NO_CHALLENGE
   * - reset in mid-load, then OPEN of the same page
     - the rest of the cut page is dropped, and the next matching header starts the load
