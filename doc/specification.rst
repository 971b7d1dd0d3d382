.. ============================================================================
.. specification.rst: delivery-rate sampler specification
.. ============================================================================

=========================================
drs Delivery-Rate Sampler: Specification
=========================================

The delivery-rate sampler ``drs`` keeps one record for every packet in
flight on up to 256 QUIC connections of one 200G port of the SmartNIC. The
transmit scheduler appends a record with each send event. The ACK parser
passes decoded ACK ranges, and for each range the sampler reads the range's
records, reduces them and emits one bandwidth sample to the
congestion-control engine, which does the divide. A 528-bit transmit bus
from the packet scheduler to the crypto engine crosses the block through
exactly two register stages.

The block is one flat level in ASAP7 with one clock ``clk`` of 800 ps
(1.25 GHz) from release 1.3, 18 SRAM macros and about 50,000 standard cells. The bit-level
behaviour at the ports is given in the interface document (*drs
Delivery-Rate Sampler: Interface*). The main figures are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Clock                                   ``clk``, 800 ps (1.25 GHz), one domain
Connections                             256
Record slots                            2,048 (8 banks of 256 rows)
Reduction lanes ``LANES``               8 planned, 4 to 8 legal
Retire rate                             ``LANES`` records per cycle
ACK-to-sample latency                   10 cycles at ``LANES`` = 8, limit 12
Output queue                            16 samples
Pending-write queue                     8 records
Visibility bound                        48 cycles
Minimum reset length                    4 cycles
SRAM macros                             16 x ``fakeram_256x64``, 2 x ``fakeram_256x128``
Standard cells                          about 50,000 (estimate)
Core                                    268.272 x 131.76 um from release 1.4 (section 11.1)
Power                                   at most 90.1 mW at TT (section 9.1)
Spare cells                             88 clusters of 15 from release 1.5 (section 18)
======================================  ==========================================


1. Function
===========

1.1 Normal operation
--------------------

Three kinds of work share the block. A send event from the transmit
scheduler carries a connection, a packet number, a size, a send time and two
flags. The sampler takes a snapshot of the connection's state word, packs it
with the send time and size into a record, protects the record with a
SEC-DED code and writes it to the slot of that packet number in the
connection's segment of the record store.

An ACK range from the ACK parser names a connection, a first packet number
and a count of 1 to 2,048 records. The sampler reads the slot of every
packet number in the range, corrects single-bit errors, and checks that each
record carries the tag of the expected packet number. Records that pass are
retired. Their sizes are summed, and the newest retired record is kept. The
connection's state word is then updated once for the whole range, and one
sample is queued for the congestion-control engine. The sample carries the
delivered-bytes delta and the interval, from which the engine computes the
delivery rate, with the application-limited mark, a round-start flag, a
loss-round flag and counts of what the walk found.

The ACK stream also carries loss reports from the loss detector beside the
ACK parser, which add to the connection's lost-packet count, and
configuration packets, which open, move and close a connection's segment and
arm error injection. Every item of both input ports enters one slot stream,
in the order in which the ports accepted them, so every item sees the effect
of every item ahead of it.

Times are 20-bit ticks of the outside time base that arrives with each send
event and ACK item, so the sampler owns no time counter. All time and byte
arithmetic is modulo the width of its field.

1.2 Size parameter
------------------

The size parameter is ``LANES``, the number of reduction lanes. It is 8 by
default and legal from 4 to 8, and the retire rate equals ``LANES`` records
per cycle. ``LANES`` is fixed from the first synthesis: it is set within its
range to bring the cell count nearest 50,000. The throughput goal then
follows ``LANES`` (section 6).

1.3 Units
---------

The units, their modules and their planned sizes at ``LANES`` = 8 are
listed below. All cell counts are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 24 46 12

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Range walker
     - ``drs_range_walker``
     - arbitrates items, scrub slots and write slots into the slot stream,
       turns a range into walk cycles with bank rows and lane masks, and
       holds the barrier and its drain
     - 3,500
   * - Configuration decoder
     - ``drs_config_decoder``
     - format checks, configuration opcodes, scrub sequence, injection arm
     - 1,200
   * - Segment table
     - ``drs_segment_table``
     - 256 entries of 13 bits in flops, one read port
     - 6,800
   * - Bank arbiter and append path
     - ``drs_bank_arbiter``, ``drs_append``
     - walk reads, scrub and append writes to the 8 banks, SEC-DED encode,
       the 8-entry pending-write queue
     - 5,000
   * - ECC and read rotator
     - ``drs_ecc_decode``, ``drs_read_rotator``
     - per-bank syndrome, correction, rotation into range order, lane masks
     - 15,000
   * - Reduction
     - ``drs_reduction``
     - sums sizes, counts outcomes, selects the newest retired record,
       carries all of it across walk cycles
     - 3,500
   * - Sample arithmetic
     - ``drs_sample_arith``, ``drs_conn_state``
     - accumulator with bypass, round and loss decisions, deltas and
       interval, the 1R1W connection-state store
     - 5,000
   * - Output queue
     - ``drs_sample_queue``
     - 16 samples with credits
     - 4,500
   * - Transmit bus stages
     - ``drs_through_bus``
     - two 528-bit register stages
     - 1,600
   * - Wrappers
     - ``drs_sram_256x64``, ``drs_sram_256x128``, ``drs_clock_gate``
     - SRAM and clock-gate wrappers
     - small

Flip-flops number about 13,000 (estimate). They include 1,056 in the
transmit bus, 3,328 in the segment table (256 x 13), 2,560 in the output
queue (16 x 160), 1,088 in the bank read registers (8 x 136, a 128-bit row
and its 8-bit syndrome) and 256 in the location table. Port buffers, repair,
hold buffers at the SRAM inputs, scan and the clock tree bring the total to
about 50,000 cells (estimate).


2. Record Store and Formats
===========================

2.1 Slot mapping and segment table
----------------------------------

The record store holds 2,048 slots in 8 banks of 256 rows. Slot ``s`` lives
in bank ``s mod 8``, row ``s div 8``. A bank is two ``fakeram_256x64``
macros: the low macro holds row bits [63:0] and the high macro bits
[127:64].

Each connection owns a segment of the store, held in a segment table of 256
entries in flops. An entry is 13 bits: a valid bit, a base of 8 bits in
units of 8 slots (so the base is a row number) and a size code ``z`` of 4
bits. The segment holds ``8 << z`` slots (8 to 2,048), and the base must be
a multiple of ``1 << z``. Packet number ``pn`` maps to

    slot(pn) = base * 8 + (pn mod (8 << z))

Because a segment starts on a row boundary and holds whole rows,
consecutive packet numbers land in consecutive banks, also where the
mapping wraps inside the segment. ``LANES`` consecutive records therefore
sit in ``LANES`` different banks, and one walk cycle reads them all.

2.2 Record word
---------------

A record is 114 bits of data and a 6-bit tag, 120 data bits in all. The
record word ``d[119:0]`` is laid out as follows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
19:0       send time
33:20      size in bytes (0 to 16,383)
59:34      delivered snapshot (bytes, modulo 2^26)
79:60      delivered-time snapshot
99:80      first-sent-time snapshot
112:100    lost snapshot (packets, modulo 2^13)
113        app-limited
118:114    tag packet-number bits, ``pn[z+7:z+3]``
119        tag valid
=========  ===========================================================

The tag holds the five packet-number bits above the segment index, so a
record of packet ``pn`` and one of ``pn + 2^(z+8)`` share a slot and differ
in their tag only across a full wrap of the tag. While one packet is in
flight at most 4,094 other records of its connection can be delivered
(2,047 sent before it and 2,047 after), and 4,094 x 16,383 bytes is below
2^26, so the 26-bit delivered delta never wraps within one sample. The
round-start decision of section 4.2 rests on the same bound.

The scrub record is the all-zero data word, so its tag valid bit is clear.
It is encoded like any record, which gives the row ``{8'hFF, 120'h0}``.

2.3 SEC-DED code
----------------

The 120 data bits are protected by an extended Hamming code (128,120),
which fills the 128 bits of a bank row exactly. Data bit ``i`` (0 to 119)
sits at Hamming position ``h(i)``, the (i+1)-th integer from 3 upward that
is not a power of two. So ``h(0)`` = 3, ``h(1)`` = 5, ``h(2)`` = 6,
``h(3)`` = 7, ``h(4)`` = 9 and ``h(119)`` = 127. Check bits 0 to 6 take the
positions 1, 2, 4 to 64, and check bit 7 takes position 0.

Check bit ``k`` (0 to 6) is the XOR of every ``d[i]`` for which bit ``k`` of
``h(i)`` is set. Check bit 7 is the XOR of all 120 data bits and check bits
0 to 6. The check bits are stored inverted, so the stored row is
``{~check[7:0], d[119:0]}``. Inverting them makes the all-zero and all-one
rows uncorrectable, so a row that was never written cleanly cannot decode
as a record.

A row is decoded as follows:

1. The received checks are ``c' = ~row[127:120]``.
2. The syndrome ``s`` is the check computed from the received data, bits
   6 to 0, XOR ``c'[6:0]``.
3. The parity ``p`` is the XOR of all 120 received data bits and all 8 bits
   of ``c'``.
4. With ``s`` = 0 and ``p`` = 0 the row is clean.
5. With ``p`` = 1 there is a single error, which is corrected. With ``s`` =
   0 the overall check bit 7 was wrong, with ``s`` a power of two that check
   bit was wrong, and otherwise the data bit at Hamming position ``s`` is
   flipped back.
6. With ``s`` not 0 and ``p`` = 0 the row is uncorrectable.

Every one of the 128 positions is used, so every single error is
correctable and every double error is detected.

2.4 Connection-state word
-------------------------

Each connection has one 128-bit state word in the connection-state store.
Its fields are listed below.

=========  =========================  ===========================================
Bits       Field                      Meaning
=========  =========================  ===========================================
25:0       ``delivered``              bytes delivered, modulo 2^26
45:26      ``delivered_time``         ack time of the last retiring range
65:46      ``first_sent_time``        send time of the newest retired record
78:66      ``lost``                   packets declared lost, modulo 2^13
104:79     ``next_round_delivered``   delivered mark that ends the round
117:105    ``round_lost``             ``lost`` at the start of the round
118        ``loss_in_round``          a loss was reported in this round
119        ``open``                   set by open, cleared by close
127:120    ``round_count``            rounds started, modulo 256
=========  =========================  ===========================================

State words are not reset. A word is written in full by the open of its
connection, and it is read only while the connection's segment is valid.
The segment valid bit decides whether a connection is open. The ``open``
bit only follows it.


3. Segments: Open, Move and Close
=================================

A configuration packet on the ACK stream opens, moves or closes one
connection's segment. Open and move are barriers in the slot stream. Close
is not.

An open or a move runs in four steps:

1. Barrier. The item holds the slot stream. No later item of either port
   enters it until the barrier is done. The port buffers still take up to
   two items each meanwhile, and then their ready falls.
2. Drain. Every append ahead of the barrier leaves the pipeline and the
   pending-write queue, so each earlier record is in its bank. During the
   drain the walker issues a write slot in every cycle that the queue holds
   a record.
3. Scrub. The segment entry is loaded with ``{0, base, z}``, and scrub slots
   run back to back, one per row from ``base`` to ``base + (1 << z) - 1``,
   each writing the scrub record into that row of all 8 banks at once.
4. The segment valid bit is set. An open also writes the connection's state
   word (the interface document, section 8.4, gives its value). A move leaves
   the state word as it is.

The drain takes at most 40 cycles. The last earlier append is issued at most
one cycle before the barrier and reaches the queue 8 cycles after its
issue. The queue holds at most 8 records, which leave one per cycle and
reach their banks 2 cycles after their write slots are issued. That gives
about 20 cycles (estimate), and the bound leaves the rest for the latency
reserve. The
scrub takes ``1 << z`` slots, 256 for a segment of 2,048 slots, so an open
holds the stream for at most about 300 cycles, or 0.27 us.

The barrier settles two hazards. A send event for the connection that is
accepted after the open waits in its port register instead of finding the
segment invalid and being dropped, so no send event is lost to an open in
progress. And no append that was issued before the scrub can land in the
freshly scrubbed rows, so no record of the previous owner of those slots
survives into the new segment.

Close clears the segment valid bit and the ``open`` bit of the state word.
It needs no scrub and no barrier, because nothing is read from a segment
that is not valid, and every later open or move scrubs what it takes. A
close of a closed connection has no effect. A move of a connection whose
segment is not valid is malformed and dropped.

Segments of different connections must not overlap. This is the rule of the
software that configures the block. A scrub overwrites whatever rows it
covers, and the records carry no connection number, so an overlap lets one
connection retire another's records.


4. Pipeline
===========

4.1 Stages
----------

The slot stream carries one slot per cycle: an item from a port, a walk
cycle of a range, a scrub slot or a write slot. Each input port has a
two-entry port buffer loaded by the accepting edge, so that ready comes from
a register. An arbiter moves one item per cycle from the port buffers into
the slot register S0 in acceptance order (a 3-bit stamp keeps the age), and
items accepted at the same edge go ACK item first. Scrub and write slots are
inserted by the walker and never change the order of port items. Each later
stage is registered on the following edge. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Place
   * - P
     - port buffers of ``send_data`` and ``ack_data``, segment lookup for
       both buffer heads
     - south pins
   * - S0
     - arbitration into the slot register, credit taken by a range
     - controller
   * - S1
     - type decode, format check, first slot and walk count
     - controller
   * - S2
     - bank rows and lane masks, macro inputs registered
     - fans out to all banks
   * - S3
     - macro read and SEC-DED syndrome into the bank read registers
     - middle band, between each bank's channel and the center
   * - S4
     - correction, rotation into range order, masking of lanes outside the
       range
     - middle band, center
   * - S5
     - reduction 8 to 4
     - middle band, center
   * - S6
     - reduction 4 to 1, carry across walk cycles; connection-state word
       into the read register, with the word of the slot two ahead
     - middle band to controller
   * - S7
     - bypass of the slot ahead, accumulate, round and loss decisions,
       state write
     - connection-state channel
   * - S8
     - deltas and interval, record encode into the pending-write queue
     - controller
   * - S9
     - output queue entry, shown on ``sample_valid``
     - north pins

4.2 Walk and reduction
----------------------

A range of ``n`` records takes ``ceil(n / LANES)`` walk cycles, each reading
up to ``LANES`` consecutive slots, one per bank. S4 rotates the bank outputs
into range order and masks the lanes outside the range. S5 and S6 reduce the
lanes to one partial result: the byte sum, the counts of retired,
mismatched, corrected and uncorrectable slots, and the newest retired record
with its position in the range.

A range is atomic. S6 carries the partial result across the range's walk
cycles, so the newest retired record, the counts and the flags of an early
walk cycle survive a later one that retires nothing. S7 makes one state
update for the whole range on its last walk cycle. A range that is split
into cycles gives the same sample and the same state as the same records in
one cycle.

The round-start decision compares ``P.delivered``, the delivered snapshot
of the newest retired record, with the mark ``next_round_delivered`` as it
stood before the range. Both are measured back from ``delivered``, also
taken before the range, and a round starts when the snapshot lies no
farther back than the mark, that is, when it is at or past the mark:

    (delivered - P.delivered) mod 2^26 <= (delivered - next_round_delivered) mod 2^26

Both distances stay below 2^26. The first is bounded as in section 2.2. The
second is bounded because only records that were in flight when the mark
was set, at most 2,047, can be delivered without moving it. The mark can
lie up to almost 2^26 bytes ahead of the snapshot, so a difference of the
two alone cannot tell which is ahead. The new mark is set once, to the
delivered count after the range.

4.3 Connection-state store and bypass
-------------------------------------

The connection-state store is one 1R1W store of 256 words of 128 bits,
built from two ``fakeram_256x128`` copies and a location table of 256 bits
in flops. A read goes to the copy that the table names for its connection.
A write goes to the copy that the read at the same edge does not use (copy 0
when there is no read), and the written connection's entry is set to that
copy. A read of a connection at the edge on which that connection is written
returns the old word.

Each slot reads the state word once and writes it once, which the store
allows every cycle. From release 1.3 the read is set up from the S5 slot
register, the macros are read on the edge that moves the slot into S5, and
the word is registered into the S6 read register. S7 starts from that
register, so the macro's clock-to-data is no longer on the S7 path. The
write is made from S7 as before.

A read therefore misses the writes of the two slots ahead of it, and the
whole 128-bit word is bypassed in two levels, whatever the type of either
slot.

=========  ===================================  =============================
Distance   Where the word comes from            Mux
=========  ===================================  =============================
1 slot     S7 register of the slot ahead        in S7, first priority
2 slots    S7 register of the slot two ahead,   into the S6 read register
           written on the edge of the read
3 or more  the copy that the location table     none
           names, written before the read
=========  ===================================  =============================

Both selects are registered one stage early, from a compare of the
connection numbers of the two slots and the write flag of the slot ahead.
The read and the write on one edge belong to slots two apart, so the location
table's rule stands unchanged. Back-to-back ranges on one connection, and a
send event right behind a range, stall nothing and see the updated word.

Every state update is decided in S7 and written with the word, including
the round-start and loss-round decisions and their marks. The accumulator
loop (register, bypass, 26-bit add, register) closes in one cycle. The
round-start compare of section 4.2 is taken from three 26-bit carry chains
side by side, from the bypassed word and the newest record: ``delivered``
below the mark, ``delivered`` below ``P.delivered``, and ``P.delivered`` at
or past the mark. When only one of the first two is set, the distance on
that side wraps and is the longer, so a round starts if the one set is
``delivered`` below the mark. When both or neither are set, the third
decides. The compare is therefore as shallow as one subtraction in the
accumulator's cycle.

4.4 Zero interval (release 1.1)
-------------------------------

From release 1.1 on, a valid sample whose two elapsed times are both 0
carries an interval of 1 (*drs Delivery-Rate Sampler: Interface*, section 5).
The test is made in S8 beside the two subtractions: the four 20-bit time
operands in the S7 registers are compared for equality in pairs, the result
is ANDed with ``s7_retire``, and the flag is ORed into bit 0 of the interval
alone. The subtractions, the unsigned comparison and interval bits 1 to 19
keep their depth, so the worst S8 path (``s7_word`` to ``sample_word[47]``)
is not lengthened. The change was first made as ECO 1 on the routed layout
of release 1.0, whose patches stay in the commit of release 1.1
(``72a9d6c``). From release 1.2 on the test stands in the RTL itself, and
release 1.0 rebuilds from its own commit.

4.5 Uncorrectable rows as losses (release 1.6)
----------------------------------------------

From release 1.6 on, a range on a valid segment adds its uncorrectable
figure ``U`` (slot reads, at most 15) to the connection's ``lost`` and sets
``loss_in_round``, ahead of its retired records (*drs Delivery-Rate Sampler:
Interface*, section 8.2). The update is made in S7 from the bypassed state
word and the reduction's uncorrectable count. The slot of a range's last
walk cycle on a valid segment already reads and writes the word, so no read
or write enable changes.

The loss-report adder serves both kinds of slot. On a range slot its operand
carries the info field's dropped-item count, which must not reach ``lost``,
so the operand is replaced there rather than widened. ``U`` leaves the
reduction about 150 um west of the adder, later than the bypassed word's
first bits, so the operand and the range flag are registered one stage
ahead, at the S5/S6 edge, from the count that the reduction's output
register takes at that edge (its input ``next_uncorrectable``). The range
flag there is the S5 sample flag and segment valid flag. The changed terms
are listed below.

=======================  ==============================  ==============================
Term                     Release 1.5                     Release 1.6
=======================  ==============================  ==============================
Adder operand            info field of S6, every slot    register loaded at S5: ``U``
                                                         in bits 3:0 and zeros above on
                                                         a range slot, else the info
                                                         field
Range flag               none                            register loaded at S5 from the
                                                         sample and segment valid flags
``lost`` of the word     adder output on a loss report   adder output on a loss report
                                                         or a range slot
``loss_in_round``        loss report with a count        also a range slot with ``U``
                         other than 0                    other than 0
S7 loss-round flag       ``loss_in_round`` of the state  also set by a range slot with
                                                         ``U`` other than 0
``round_lost`` at a      ``lost`` of the state           new ``lost`` (adder output)
round start
=======================  ==============================  ==============================

The new registers are on the ungated clock, as the S5 and S6 registers
are, and add no stage or slot, so the latency of section 5 and the retire
rate of section 6 are those of release 1.5. The changed bits end at the S7
registers (``s7_word`` bits 66 to 78 and 105 to 118, and
``s7_loss_round``) and, with no register between, at ``wd_in`` of both
connection-state macros. Both bypass levels carry the whole word, so a slot
one or two behind the range sees the new ``lost``.

The sources of release 1.6 are those of release 1.5 with the patches in
``eco/eco2/``, of which ``rtl.patch`` holds the rule. The patch follows the
gates of the spare-cell change that first delivered the rule on the routed
release 1.5 layout (section 18), so some operand bits are held inverted,
and both forms give the rule at every output. Every file outside the patch
is shared, so a fix to release 1.5's RTL, such as the round-start compare
of section 4.2 in ``drs_sample_arith``, holds for release 1.6 as well.
Release 1.6 is laid out by the flow on these sources, with the settings,
floorplan, outline, pins and abstract of release 1.5 and a spare-cell kit
of its own.


5. Latency
==========

The latency of a range is counted from the edge that accepts it to the first
edge at which ``sample_valid`` shows its sample, with ``sample_ready`` high
and no other traffic. At accepting edge ``a`` the range is loaded into the
port register. It enters S0 at ``a+1``, and each stage adds one edge, so S9
shows the sample after edge ``a+10``. A range of ``n`` records ends its walk
``ceil(n / LANES) - 1`` cycles later, so the latency is
``9 + ceil(n / LANES)`` cycles.

At ``LANES`` = 8 a range of up to 8 records takes 10 cycles from any bank.
The specification's limit is 12, and the two cycles in reserve are held for
wire to the farthest bank (section 11.6). At ``LANES`` below 8 an 8-record
range takes two walk cycles, which spends one reserve cycle. The
congestion-control loop is timed on the limit, and the testbench measures
the worst case over every bank.


6. Throughput and Credits
=========================

6.1 Retire rate
---------------

Back-to-back ranges of ``LANES`` records enter the stream one per cycle, so
the block retires ``LANES`` records per cycle, 9.0 G records/s at
``LANES`` = 8. The goal is ``LANES - 0.1`` records per cycle (7.9 at
``LANES`` = 8) over the append-free window of the sustained workload, where
the 0.1 covers the start and end of the window.

Send events take walk cycles from the ranges at the cost given in
section 7. At 200G, 64-byte frames arrive at 297.6 M/s, which is 0.238 send
events per cycle at 800 ps (0.265 at 889 ps). At that rate the cost of
section 7 leaves the ranges 76.2% of the cycles, or about 6.1 records per
cycle at ``LANES`` = 8, against at most 0.24 records per cycle (0.26 at
889 ps) that the same traffic acknowledges.

6.2 Output queue and credits
----------------------------

The output queue holds 16 samples, and its entries are counted by credits.
A range takes a credit when it enters S0 and the credit returns when its
sample leaves the queue. Only ranges take credits. A malformed range takes
no credit. Configuration packets, loss reports, send events, scrub slots and
write slots take none. Since no range enters the pipeline without a place in
the queue, ``sample_ready`` low never stalls the pipeline. It only stops new
ranges at S0.

A credit is out of use for ``L + 2`` cycles, where ``L`` is the latency:
``L`` to the sample, one edge for it to leave the queue, and one edge for
the counter to see it again. That is 12 cycles at ``L`` = 10 and 14 with the
full reserve at ``L`` = 12. Back-to-back ranges sustain ``min(1, 16 / (L +
2))`` per cycle, so with ``sample_ready`` high they never wait for a credit
while ``L`` stays at or below 14. A 12-entry queue would give 12/14 of the
rate at ``L`` = 12, or 6.9 records per cycle. The 16 entries leave two of
margin at the limit and cost 2,560 flops.


7. Pending-Write Queue and Visibility
=====================================

An append reads its connection's snapshot in S7, in order behind every item
ahead of it, and S8 encodes the record into an 8-entry queue of pending
writes. The queue is written to the banks in order:

* Any slot that leaves the target bank of the oldest pending record idle
  writes that record. An append slot, an idle slot and a walk cycle of fewer
  than 8 records do so.
* When the queue is full, or its oldest record has waited 16 cycles, the
  walker inserts a write slot ahead of the next walk cycle or item.

No append is ever lost or reordered, and two appends to one slot leave the
later one.

A send event takes a slot of the stream of its own, in which no walk cycle
runs, because it reads and writes its connection's state word and the
connection-state store gives one read and one write per cycle (section
4.3). That slot writes the oldest pending record into its bank. The send
event's own record enters the queue 6 cycles after the send event leaves
S1. Against back-to-back walks of 8 lanes no bank is idle, so the record
waits out the age limit of 16 cycles. The walker then inserts a write slot,
which holds the walk for one cycle, 22 cycles after the send event left
S1. When the next send event's slot comes first, that slot writes the
record instead. With back-to-back ranges of 8 records and a send event on
another connection paired with every k-th range, a send event therefore
costs exactly one walk cycle for k of 1 to 21 and exactly two for k of 22
and more.

The figures measured by ``make send-rate`` (case ``send_rate``) on that
traffic are listed below. The RTL of releases 1.5 and 1.7 gives the same
figures.

====  =====================  =================  ==========================
k     Send events per cycle  Records per cycle  Walk cycles per send event
====  =====================  =================  ==========================
none  0                      8.000              n/a
64    0.015                  7.758              2
22    0.042                  7.333              2
16    0.059                  7.529              1
3     0.250                  6.000              1
1     0.500                  4.000              1
====  =====================  =================  ==========================

The requirements of the block ask that each append take one bank cycle
from the walk, one bank access of the eight of a walk cycle, which would
leave about ``8 - a`` records per cycle at ``a`` send events per cycle
(7.75 at 0.25 against the 6.000 measured). That requirement is not met and
stays open. Meeting it would need a send event and a walk cycle in one
slot, and so a second state read and write per cycle.

An item is issued when it moves from S0 into S1. With no earlier item
holding the stream (a range that is still walking, a barrier, a range that
waits for a credit or an inserted write slot) this happens two edges after
its acceptance. A range finds a record once the record has reached its
bank. The record is in its bank at most about 27 cycles after its send
event was issued: 8 cycles to the queue, at most 16 cycles of waiting, one
cycle for the walker to insert the write slot and 2 cycles for it to reach
the bank. A range reads its banks 2 cycles after it is issued. Both figures
are estimates. The bound is set at 48 cycles, and a range issued 48 or more
cycles after the send event was issued always finds the record. With no
earlier item holding the stream, the bound is also 48 cycles between the
two acceptances. A range issued earlier reads either the record or what the
slot held before, and may see a tag mismatch. The ACK parser acknowledges
each packet number at most once for each send event, and retiring a record
does not clear its slot.


8. Reset
========

8.1 Reset tree
--------------

``rst_n`` is synchronous to ``clk`` and active low. It comes from the chip's
reset controller on ``clk``. It is captured by one port register next to its
pin (``reset_port <= !rst_n``) and distributed through a registered tree of
two stages (``reset_tree[0] <= reset_port``, ``reset_tree[1] <=
reset_tree[0]``). Stage 1 may be duplicated for fanout. Every reset register
uses the last stage as its synchronous reset. Only ``reset_port`` is a port
register, so only it must sit near the mean clock arrival. A synchronous
reset also suits the ASAP7 scan flops, which have no asynchronous reset.

A reset clears the following and nothing else:

* every valid bit and handshake register
* the segment table's valid bits, so every segment becomes invalid
* the location table of the connection-state store
* the pending-write queue, the barrier and the injection arm
* the ``sequence`` and ``dropped`` counters
* the credit counter, which is loaded with 16

Data registers, the macros and the connection-state words are not reset.
The two transmit bus stages are never reset, so the bus keeps its two-cycle
delay through a reset of the sampler.

8.2 Reset of the clock domain
-----------------------------

The block has one clock domain, and a reset of it resets the whole sampler
apart from the transmit bus. There is no crossing between clocks. Let
``rst_n`` be sampled low first at edge ``t`` and high again first at edge
``u``. Then ``reset_port`` is set from ``t`` to ``u``, ``reset_tree[0]``
from ``t+1`` to ``u+1`` and ``reset_tree[1]`` from ``t+2`` to ``u+2``, and
every reset register is cleared at each edge from ``t+3`` to ``u+2``.

No port accepts a transfer while the logic behind it is in reset.
``send_ready`` and ``ack_ready`` are low while any reset stage is set and in
the first cycle after, so no transfer happens at edges ``t+1`` to ``u+3``
and the first transfer can be accepted at ``u+4``. An item accepted at edge
``t`` is discarded. Earlier ranges whose samples have not left the queue by
edge ``t+3`` are lost with their samples. ``sample_valid`` is low after edge
``t+3``, the edge after the reset reaches the queue, until new samples
arrive. After a reset every
segment is invalid, so connections must be opened, and scrubbed, again.
Records from before the reset are never retired.

8.3 Minimum length
------------------

The minimum reset is 4 cycles of ``rst_n`` low. It is enough for the
following reasons:

* Every reset register is cleared at every edge from ``t+3`` to ``u+2``,
  which is at least 4 edges. One is enough for the logic, because all reset
  registers take the same tree stage and are cleared together.
* No multi-cycle operation keeps state outside the reset registers. A walk,
  a drain, a scrub and the pending writes are all held in valid bits,
  counters and the barrier, which the first clearing edge ends.
* Both ready outputs are low from ``t+1`` to ``u+3``, so nothing enters a
  pipeline that is being cleared. The first item at ``u+4`` finds every
  stage empty, 16 credits and every segment invalid.
* The item accepted at edge ``t`` may reach S1 by ``t+2``. Anything that it
  sets by then (a segment, the barrier, a counter, the injection arm) is
  cleared at ``t+3``, and what it writes into a macro is never read, because
  every segment is scrubbed before it becomes valid again.

The transmit bus needs no reset length, because it is not reset.


9. Clocking and Modes
=====================

There is one clock, ``clk``, at 1.25 GHz (800 ps), entering on the south
edge. Setup uncertainty is 30 ps and hold uncertainty 10 ps. Timing closes
at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also closes at
FF. Budgets are measured from the mean clock arrival at the registers.
Minimum input and output delays are 0 ps. The external driver is
``BUFx2_ASAP7_75t_R`` and the external load is 5 fF on every port.

The block has two modes. In ``func`` the clock runs at 800 ps. In ``shift``
the same port ``clk`` runs at 100 MHz, and every port has a 4.0 ns budget.
Hold closes at FF in both. The sign-off mode files hold ``scan_en`` at 0 in
``func`` and leave it free in ``shift``, where shift and capture both run
on the 100 MHz clock and ``scan_en`` changes between them. Its paths to
every scan select and gate test enable are therefore signed off in one
10 ns cycle against its 4.0 ns budget, setup at SS and hold at FF, together
with the scan and functional paths. The flow's own constraints also leave
``scan_en`` free, because a clock gate whose test enable is held at 1 passes
no edge in the flow's timer, and shift paths through gated registers would
then get no hold repair. Its setup is timed there with the 4.0 ns input
delay and a multicycle of 12 cycles of ``clk`` (9.6 ns, inside one shift
period), with the hold check left on the launching edge and the minimum
delay at 0. Timed at the 400 ps functional budget instead, it
reached 12,637 scan-enable pins and 77 gate test enables that sign-off never
times in ``func``, and the flow's repair spent its effort there.

9.1 Speed grades
----------------

Release 1.3 is the 1.25 GHz grade. Release 1.2 stays the 1.125 GHz grade and
is rebuilt from its own sources. Both have the same function, outline,
pins, abstract and supply. Release 1.4 keeps the 1.25 GHz grade and the
function of release 1.3 in the smaller outline of section 11.1, with the
pin sides and pin order of release 1.0. The port budgets are the neighbours' own logic
and wire and stay the same in picoseconds, so less of the cycle is left
inside the block at 800 ps.

The power target of 85 mW at 889 ps carries over without relaxing it. The
sign-off power adds the stated macro figures (39.0 mW) whatever the clock,
so only the other 46.0 mW scales with the clock:

   P <= 39.0 + 46.0 x 889 / 800 = 90.1 mW

on the same sustained workload at TT.


10. Memories
============

The memories use the kit's ``fakeram_256x64`` (16.72 x 42.0 um) and
``fakeram_256x128`` (16.72 x 84.0 um). Their pins are ``clk``, ``ce_in``,
``we_in``, ``addr_in[7:0]``, ``wd_in[W-1:0]`` and ``rd_out[W-1:0]``, all on
the left edge on M4, and their supply pins are M4 straps across the macro.
A read returns its data one edge after the address is taken. Each macro is
instantiated behind a wrapper (``drs_sram_256x64``, ``drs_sram_256x128``)
with its own simulation model, because the kit's model ORs a write into the
array. The wrappers assert that no macro sees a read and a write in one
cycle. The memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Store
     - Macros
     - Organization
   * - Record banks
     - 16 x ``fakeram_256x64``
     - 8 banks of two macros, 128 bits x 256 rows each, slot ``s`` in bank
       ``s mod 8`` at row ``s div 8``
   * - Connection state
     - 2 x ``fakeram_256x128``
     - one 1R1W store of 256 x 128 bits from two copies and a 256-bit
       location table

The macro area is 16 x 702.2 + 2 x 1,404.5 = 14,045 um2.


11. Floorplan
=============

11.1 Outline
------------

The outline is 2:1 with the long side east-west. Releases 1.0 to 1.3 used
the outline fixed at RTL freeze, sized at 52% starting utilization over the
whole core from the first synthesis: (7,670 + 14,045) / 0.52 = 41,759 um2
of core. Release 1.4 recovers area with a smaller outline whose size is set
by the column budget (section 11.2) and by the horizontal tracks over the
macro rows and in the middle band (section 11.3), not by the cell area.
Both outlines are listed below.

=========================  ======================  ======================
Outline                    Releases 1.0 to 1.3     Release 1.4
=========================  ======================  ======================
Core                       288.576 x 144.72 um     268.272 x 131.76 um
Core area                  41,763 um2              35,348 um2
Die                        292.896 x 149.04 um     272.592 x 136.08 um
Die area                   43,653 um2              37,094 um2
Aspect ratio of the die    1.965                   2.003
Core filled, cells and     53.9%                   63.8%
macros after placement
Core to die margin         2.16 um on each side    2.16 um on each side
=========================  ======================  ======================

The limit on the die is 37,100 um2, 15% below the earlier die. The core
width is a whole number of 0.054 um sites (4,968), and the core height a
multiple of 2.16 um (61 times), which lies on both the 0.27 um row grid and
the 0.048 um M4 grid, so the north bank row sits flush with the core edge.
Cells fill about 40% of the core outside the macros, so cell density over
the whole core does not limit the shrink. The width, the controller region
and the routing do.

After the freeze an RTL change needs a reason from a report, a review
finding or a failing test. Release 1.4 has the RTL of release 1.3, and
release 1.5 that of release 1.4.

11.2 Column budget
------------------

The columns from west to east are listed below with the need that sets
each width. They fill the core width to within 0.55 um, so no width is
carried over from the earlier outline without its own reason.

==========================  ==========  ===============================================
Column                      Width (um)  Need
==========================  ==========  ===============================================
West strip                  12.0        bus stage 1, 528 flops of about 190 um2 (13% of
                                        the strip) beside the 528 ``txbus_in`` pins, and
                                        one M9 and M7 strap pair; 1.08 um of it is the
                                        macro halo
Bank columns 0 to 3         180.24      four banks of two 16.72 um macros facing a 10 um
                                        channel, 2.16 um apart
Output column               16.0        the output queue under the ``sample_`` pins, and
                                        the bank commands and read data at the field's
                                        east edge
Connection-state pair       47.44       two 16.72 um macros facing a 14 um channel that
                                        holds the accumulator loop
Left over                   0.55        room between the pair and the east strip
East strip                  12.0        bus stage 2 beside the 528 ``txbus_out`` pins and
                                        one strap pair
==========================  ==========  ===============================================

A bank channel carries the 139 signal pins of each facing macro, 0.288 um
apart along 42 um on M4, vertically to the channel's mouth, so 278 nets run
in it, and the bank's read registers stand at the mouth. The 10 um channel
has 277 tracks on M3, 208 on M5 and 156 on M7, 641 vertical tracks for 278
nets before the supply straps, so its width is kept. The strips could be
narrowed, since a bus stage fills only 13% of one, but the outline gains
nothing from it while the controller region stays below 60%
(section 11.4). The floorplan script fails if the pair would reach into the
east strip.

11.3 Track supply and demand
----------------------------

Two macro rows of 42 um leave a middle band of 47.76 um (61 um in the
earlier outline). The macro obstruction covers M1 to M4, so over a macro row
only M5 to M7 route, and M6 is the one horizontal layer there. The 528-bit
bus crosses the field on M6 in two halves of 264 bits, one over each row.
The middle band carries the 1,024 read bits of the sixteen macros to the
rotator and the reduction on M4 and M6, and the bank commands back west.
The horizontal tracks are listed below against the demand that was planned
before the trial, with the share that the global route of run r16 gave
(wire demand of the router's guides over the track length, supply straps
not taken off, run r16 against the release 1.3 layout).

====================  =====  ===========  =========================  ==============  ==============
Place                 Layer  Tracks       Planned demand             Release 1.3     Release 1.4
====================  =====  ===========  =========================  ==============  ==============
Over a bank row       M6     656          264 bus bits, 40%          43.5% / 49.6%   51.5% / 56.2%
Middle band           M2     1,061        cell pins and short nets   17.6%           29.4%
Middle band           M4     995          1,024 read bits on M4 and  34.5%           55.1%
Middle band           M6     746          M6, 59% if each crossed    28.1%           45.2%
                                          the whole band
Bank channels         M4     208 a bank   the macro pin escapes      20.8%           22.9%
====================  =====  ===========  =========================  ==============  ==============

The two shares of a bank row are the north and the south row. The vertical
layers stay below 40% in every region. The global route of the release
layout has no overflow at the layer reserves that the routing script sets,
none of them lowered, and every bank channel stays below 30% on every
layer. The first trial overflowed by 5 tracks on M2 and M4 until those two
reserves were lowered by 0.05.

11.4 Regions
------------

The floorplan check measures the cell area in each region against the area
that the macros leave free, after detailed placement, and no region may
exceed 65%. Before the trial each unit was given a region, and its share
was estimated from the cell area by unit of the release 1.3 layout, as
listed below. The segment table stands in the east half of the middle band,
next to the walker and the configuration decoder, and not in the
controller, which lost the 20.9 um east of the pair. The output queue
stands in the output column and above the pair, under the ``sample_`` pins.

====================  ==========  ==========================================  =========  ==========
Region                Free um2    Units planned in it                         Planned    Placed
====================  ==========  ==========================================  =========  ==========
Middle band           9,183       segment table (2,309 um2), bank arbiter     about 60%  55.6%
                                  and append path, ECC and rotator,
                                  reduction
Controller            7,205       output queue, sample arithmetic, port       about 41%  41.8%
                                  buffers, walker, bus stage 2
Output column         2,109       output queue (part of the controller)       about 45%  51.6%
Bank field, each row  2,458       bus stage 1 and repeaters in the channels   about 8%   5.9%, 6.1%
====================  ==========  ==========================================  =========  ==========

The placed shares are those of the floorplan check on the release layout
(run r16). The first trial (run r15) gave 56.4%, 42.0%, 52.1%, 6.0% and
6.2%. No unit is fenced: the placer put all of the segment table in the
middle band between x = 99 and 174 um, and the output queue in the output
column and above the pair.


11.5 Bank field
---------------

The record banks form a field in the west part of the core. Four banks form
a north row flush with the north edge, and four form a south row flush with
the south edge. A bank's two macros face each other across a 10 um pin
channel, the low half mirrored (MY) and the high half R0, so every macro pin
opens onto a channel and each channel opens onto the middle band. A bank is
therefore 43.44 um wide, and a row of four with 2.16 um gaps is 180.24 um.
The two rows of 42 um and a middle band of 47.76 um fill the 131.76 um
height. Macros are R0 or MY only. Strips 12 um wide are left along the west
and east edges of the core. The order of the banks within the field changes
neither function nor latency. The floorplan script fixes it and the
floorplan note records it.

The banks return 1,024 bits of row data per cycle (8 x 128), which must
meet at the rotator. The bank read registers and syndrome logic split the
macro read (S3) from the wire to the rotator (S4), so the macro read and the
wire to the rotator each get a cycle. The rotator and reduction sit at the
middle band's center, so no lane travels more than about 90 um to the
rotator (estimate). The read registers are not fenced. The placer puts
those of banks 1 and 5 at their channel mouths, draws those of banks 0 and
4 about 30 um east toward the rotator, and those of banks 2, 3, 6 and 7 25
to 64 um west of their channels (final layout of release 1.0, run r08). In
the release 1.4 layout (run r16) the ECC and rotator cells lie between
x = 23 and 84 um and the segment table between x = 99 and 174 um (10th to
90th percentile of their cells).

11.6 Controller
---------------

The controller occupies the east part of the core, 76 um wide (96 um
before release 1.4). The connection-state pair stands in it, 84 um tall and
17.5 um below the north edge, its two macros facing a 14 um channel that
holds the accumulator loop. The output queue lies in the output column
between the field and the pair and above the pair, under the sample pins.
The port registers, arbiter, walker, configuration decoder and append path
lie in the south-east corner, next to the ACK and send pins. The segment
table stands at the east end of the middle band, next to the walker.

Bank commands flow west from the controller across the field, and bank data
returns east. The reduced record travels about 120 um east to the
accumulator. The farthest bank is about 300 um of wire from the walker
(estimate), which S2 covers in one cycle. If placement shows otherwise, one
reserve cycle adds a bank-command register at the field.

11.7 Pin edges
--------------

The pins are placed by edge as listed below. Pitches assume the pins spread
evenly along the stated span.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - Edge
     - Ports
     - Pins
     - Span and pitch
   * - South
     - ``clk``, ``rst_n``, ``send_*``, ``ack_*``, ``scan_*``
     - 231
     - east of the south bank row, 200.6 to 266.3 um, 0.286 um on M5 and M7
   * - North
     - ``sample_*``
     - 162
     - over the output column and the pair, 194.7 to 266.2 um, 0.444 um on
       M5 and M7
   * - West
     - ``txbus_in``
     - 528
     - 2.3 to 133.8 um, 0.25 um on M4 and M6
   * - East
     - ``txbus_out``
     - 528
     - 2.3 to 133.8 um, 0.25 um on M4 and M6

The pin sides and the order of the pins along each side are those of
release 1.0, and only the positions changed with the outline. The west and
east pitch is about five M4 tracks (48 nm) per pin, so the bus
pins fit with room to spare.

11.8 Transmit bus route
-----------------------

The first bus stage stands in the west strip next to the ``txbus_in`` pins
and the second in the east strip next to the ``txbus_out`` pins. Both are
port registers, which keeps the 400 ps port budgets easy. A stage of 528
scan flops is about 190 um2 in a strip of 1,439 um2.

The wires between the stages, about 255 um, cross the core on M6 in two
halves of 264 bits, one over each row of macros, since the macros block only
M1 to M4. At the 64 nm M6 pitch a half takes about 17 um of the 42 um height
of its row. The wires continue through the controller with repeaters there.
This keeps the bus out of the middle band, where bank data runs east on M4
and M6.


12. Clock Tree
==============

The clock enters on the south edge. The tree is built for the registers
and the clock gates, and the macros are hung on it after it is built,
because a separate macro tree arrives early and costs hold buffers at every
macro input. Each connection-state macro gets a clock buffer of its own,
fed from the nearest leaf net that no gate precedes or from one or two
levels above it. Each record bank's two macros sit behind the bank's clock
gate, one clock buffer per macro. The gate is placed between the two macro
clock pins in the bank's channel, and its clock pin is the tap point, fed
from the nearest ungated leaf or up to three levels above it so that the
macros behind the gate and its buffers arrive at the register mean. Gate,
buffers and feed are chosen by the stage for the two 25 fF pins and their
wire, within the sign-off clock slew limit.

From release 1.5 the feeds of the macro taps, of the clock gates and of
the ungated leaves are chosen again after the tree and after the routed
tree repair, on the spread of register arrivals (section 18.6).

Port registers sit at four edges: the two bus stages about 265 um apart, the
south port registers and the north queue head. The tree must bring all of
them within the sign-off port skew bound of the mean arrival. The reset
port register is one of the south port registers. The reset tree's
registers are not port registers.


13. Power Grid and IR Drop
==========================

Signal routing uses M1 to M7. The supply grid is built from the layers
listed below. The block's supply pins are its M9 straps, and each macro's
M4 supply pins are reached by M5 straps over the macro.

=====  ==================================================  ========================
Layer  Straps                                              Share of the layer
=====  ==================================================  ========================
M1/M2  cell rails on every row                             rails only
M5     0.12 um, 5.4 um pitch per net; 2.16 um over macros  10%
M6     0.288 um, 8.64 um pitch per net, whole core width   8.5%
M7     0.544 um VDD/VSS pairs, 16.96 um pitch              6.4%
M8     1.6 um pairs, 12 um pitch                           power only
M9     1.6 um pairs, 16.96 um pitch, one pair per strip    power only (block pins)
=====  ==================================================  ========================

The M9 and M7 pairs are the block's supply pins and their drops, 16 of
each net. The first VDD strap is centered 4.86 um from the west core edge,
in the west strip. For the last pair to stand in the east strip (258.4 to
270.4 um) the pitch ``p`` must satisfy 251.4 <= 15 p <= 258.2 um, so
16.76 <= p <= 17.21 um, and it must be a multiple of both the M7 (0.064 um)
and the M9 (0.08 um) track pitch, that is of 0.32 um. The only such pitch
is 16.96 um (53 x 0.32 um). The earlier outline used 18.56 um, which on the
narrower core would give 15 straps a net and leave the east strip without a
pair. The hand-off check takes the outline and the count of 16 straps a net
from the floorplan plan.

The static drop limit is 3% per rail, 21 mV at the typical 0.7 V. This is
the block's own share, and the drop in the chip grid above its M9 pins is
budgeted at the chip level. For the analysis the macros draw 2.0 mW per
``fakeram_256x64`` and 3.5 mW per ``fakeram_256x128``, 39 mW together. The
plan estimated about 75 mW in all. The sustained workload on the final
netlist gives 126.8 mW in release 1.0 (run r08) and 86.0 mW in release 1.4
(run r16), because the macros' own Liberty power comes on top of the stated
figures (estimate, since the macro views are typical only). The
integration notes split it by group.

The drop is set by the lowest layers. A strap of width ``w`` that collects
``i`` per um over a span ``L`` between feeds drops ``i L^2 R / 8``. Under a
macro (10.4 uA/um2) the M5 straps give 0.8 mV, the M6 straps over an 18.56
um span 5.1 mV, the M7 pairs 2.6 mV, and the vias and upper layers about 3.5
mV, about 12 mV in all. In the west strip beside the macro rows, where the
cell density is twice the average, the sum is 13 to 14 mV. Release 1.3
measured 15.9 mV (2.27%) on VDD. The same power on 15% less area was
estimated at about 2.7% before the trial. The sign-off IR check, on the
activity of the sustained workload, measures 19.4 mV (2.78%) on the first
trial layout (run r15), and 19.1 mV (2.72%) on VDD and 15.1 mV (2.16%) on
VSS on the release layout (run r16), the VDD peak at the macro clock
buffer beside bank 4. Release 1.5 measures 15.5 mV (2.21%) on VDD and
13.4 mV (1.92%) on VSS (run r19). Its first layout with the kit read
24.8 mV (3.54%) on VSS at a leaf clock buffer that the tree had placed at
the foot of bank 0's channel, where a spare cluster had cut the channel's
keep-out, so the kit stays out of the channels (section 18.2).


14. Cell Libraries and Vt
=========================

SLVT cells are at most 32% of all cells, about 16,000 at 50,000 cells. S1,
S4 and S7 use LVT cells where they need them. SLVT is kept for the last few
paths, because the SEC-DED decoders alone are about a fifth of the cells
(estimate).


15. Scan and Clock Gating
=========================

Full scan uses 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. They
are stitched by location after placement, and ordered again along the clock
tree once it is built, so that neighbours in a chain share a leaf clock net
and their scan paths need no hold repair. The transmit bus registers are in
the chains. At about 13,000 flops a chain is about 1,625 flops long, and a
load at 100 MHz takes about 16 us (estimate). In the RTL ``scan_out`` is
tied low. Scan insertion after synthesis connects ``scan_in`` and drives
``scan_out`` from the chains.

``scan_en`` reaches every scan flop (12,765 in release 1.5 of run r19) and
77 gate test enables through a tree of its own, built after the first
placement. The signal is static within each mode: it is held at 0 through
``func`` and changes only between shift and capture, and its 4.0 ns budget
leaves about 6 ns for
a tree whose insertion is below 0.7 ns. Only the library's slew limit of
320 ps binds. A scan pin is 1.0 fF, so a leaf of 40 pins with about 10 fF
of wire is about 50 fF, which a ``BUFx4f`` drives at about 110 ps at SS, a
third of the limit. The tree is listed below. The loads of each level are
cut along the longer side of their box into as few groups as the fanout
allows, each of about the same size. Until release 1.3 the loads were
halved until a group fitted, which left 12.5 pins a leaf and built 1,161
buffers on four levels.

=====  ===========  ==============  ========  ================================
Level  Buffer       Loads at most   Buffers   Loads
=====  ===========  ==============  ========  ================================
1      ``BUFx4f``   40              322       about 40 scan pins and wire
2      ``BUFx8``    16              21        15 or 16 leaf buffers
3      ``BUFx16f``  24              1         the 21 level-2 buffers, at the pin
=====  ===========  ==============  ========  ================================

The tree's nets are held through the later repairs and its buffers may only
be resized, because setup repair rebuilt the leaves from inverter pairs on
paths that had about 5 ns of slack.

Clock gates (``ICGx*_ASAP7_75t_*``) are instantiated behind the wrapper
``drs_clock_gate``. ``scan_en`` is the test enable of every gate, so every
gate is open in ``shift``. A gate whose registers are cleared by reset has
``reset`` (the last stage of the reset tree) in its enable, so that those
registers see their clearing edges. Every enable is driven from
reset-cleared state, so no enable is unknown after reset.

The gates are listed below. ``b`` is a bank (0 to 7), ``g`` a group of 16
connection numbers (0 to 15, connections 16g to 16g + 15), and ``e`` an
entry of a queue. Release 1.2 added the gates marked 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 30 30 6

   * - Gate
     - Clocked registers
     - Enable
     - Since
   * - ``u_bank_arbiter.gen_bank[b].u_macro_gate``
     - clock pins of the bank's two macros ``u_low`` and ``u_high``
     - the bank's macro enable, the ``ce_in`` of both macros (walk read,
       append write or scrub write)
     - 1.2
   * - ``u_bank_arbiter.gen_bank[b].u_gate``
     - S3 bank read registers ``s3_row``, ``s3_syndrome``, ``s3_parity``
     - ``s2_read[b]``, the bank was read at S2
     - 1.0
   * - ``u_read_lanes.u_lane_gate``
     - S4 lane registers
     - ``s3_walk``
     - 1.0
   * - ``u_reduction.u_pair_gate``
     - S5 pair registers (``pair_bytes`` to ``pair_newest``, ``pair_first``,
       ``pair_sideband``)
     - ``in_valid``, a walk cycle at S4
     - 1.2
   * - ``u_reduction.u_total_gate``
     - S6 range totals (``out_bytes`` to ``out_any``)
     - ``pair_valid``
     - 1.2
   * - ``u_reduction.u_newest_gate``
     - S6 newest record ``out_newest``
     - ``pair_valid`` and a record retired in the cycle
     - 1.2
   * - ``u_sample_arith.u_s7_gate``
     - S7 data registers
     - ``s6_valid``
     - 1.0
   * - ``u_sample_arith.u_s8_gate``
     - S8 sample word
     - ``s7_sample``
     - 1.0
   * - ``u_sample_arith.u_conn_state.gen_location[g].u_gate``
     - location table entries of group ``g``
     - ``reset``, or a state write to a connection of group ``g``
     - 1.2
   * - ``u_segment_table.gen_group[g].u_gate``
     - valid and placement bits of the entries of group ``g``
     - ``reset``, or a segment write (open, move or close) to a connection of
       group ``g``
     - 1.2
   * - ``u_append.gen_entry[e].u_gate``
     - pending-write queue entry ``e``
     - a write to entry ``e``
     - 1.0
   * - ``u_append.u_head_gate``
     - pending-write queue head
     - a head load or clear
     - 1.0
   * - ``u_sample_queue.gen_entry[e].u_gate``
     - output queue entry ``e``
     - a push into entry ``e``
     - 1.0
   * - ``u_sample_queue.u_next_gate``
     - output queue next register
     - ``next_load``
     - 1.0

Outside reset and with ``scan_en`` low, a bank macro has a clock edge in
exactly the cycles in which its ``ce_in`` is high, and every gated register
changes only in cycles in which its gate's enable is high. The
connection-state macros are not gated and have an edge in every cycle. The
registers left on the ungated clock are the transmit bus stages, which take
a new word in every cycle, the port buffers, whose entries sample the pins
in every cycle to keep ``in_valid`` off their load enables, the valid and
control bits of the pipeline, and the output queue head.


16. Timing Budgets
==================

The 800 ps period, less 30 ps of setup uncertainty and the 5% OCV derate,
leaves about 760 ps for a path between registers (estimate, because the OCV
share depends on the clock branches of the built tree). Port paths carry
the full derate, about 44 ps, on their one clocked end.

The binding paths are listed below with their placed slack at 800 ps (SS,
scan flops, clock gates, OCV and uncertainty, ideal clock, run r13 on the
release 1.3 RTL). Paths through a macro rest on its typical-only view,
derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Path
     - Placed slack
     - Worst endpoint
   * - P: 256-entry segment lookup of the buffer heads
     - +33.9 ps
     - ``send_head_entry``
   * - S1: slot arithmetic from the registered entry
     - +107.5 ps
     - ``s1_next_row``
   * - S2: bank commands to the farthest bank
     - +98.4 ps
     - bank 0 ``addr_in``
   * - S3: macro clock to data (218 ps + 10%) and syndrome
     - +56.5 ps
     - ``s3_syndrome``
   * - S4: correction, up to 90 um of wire, 8-to-1 rotation, mask
     - +84.1 ps
     - ``s4_retired``
   * - S5 and S6: reduction
     - +97.1 ps
     - ``pair_bytes``
   * - S6: connection-state macro to the read register
     - +381.7 ps
     - ``s6_read_word``
   * - S7: bypass, 26-bit add, mark select, macro write setup
     - +100.3 ps
     - ``wd_in``
   * - Accumulator loop: register, bypass, 26-bit add, register
     - +114.2 ps
     - ``s7_word``

In the release 1.4 layout (run r16) the placed slack is at least +46.4 ps
at every stage, the worst at S8 sample assembly, and the P lookup reads
+55.4 ps.

The port budgets stay the same in picoseconds at 800 ps and leave the
following time inside the block, after 30 ps of uncertainty and about 40 ps
of OCV.

============================================  =========  =================
Port path                                     Outside    Inside (estimate)
============================================  =========  =================
``ack_data`` to port register                 445 ps     285 ps
``send_data`` and ``rst_n`` to port register  400 ps     330 ps
``txbus_in`` to bus stage 1                   400 ps     330 ps
Bus stage 2 to ``txbus_out``                  400 ps     330 ps
Queue head to ``sample_data``                 355 ps     375 ps
============================================  =========  =================

``send_ready`` and ``ack_ready`` take the budget of their own interface and
``sample_ready`` that of the samples, because they travel the same wires to
the same neighbour.

Long paths found at placement are fixed in the RTL by moving logic between
stages within the two-cycle latency reserve. The accumulator loop is the
exception: its bypass, add and write must close in one cycle for the bypass
to hold. Release 1.3 closes at 800 ps without a reserve cycle, so the
latency stays 10 cycles from every bank.


17. Sign-off Names and Figures
==============================

The sign-off configuration ``signoff/drs.toml`` includes the limits in
``signoff/drs.limits.toml``, which are locked and never edited. The names that the limits use are the level ``drs``, the
clock ``clk``, the modes ``func`` and ``shift``, and the port prefixes
``send_``, ``ack_``, ``sample_``, ``txbus_`` and ``scan_``.

The testbench prints two figures:

* ``FIGURE records_per_cycle X``, over the append-free window of
  back-to-back ranges of ``LANES`` records in the sustained workload, with
  the goal ``X >= 7.9`` at ``LANES`` = 8
* ``FIGURE ack_to_sample_cycles N``, the worst uncontended latency over all
  banks for ranges of up to 8 records, with the goal ``N <= 12``

The ``+test=latency`` run fails, naming the start bank and its latency, when
any start bank's worst latency exceeds 12 cycles (``+latency_bound=N`` sets
another bound), and the ``+test=workload`` run fails when ``X`` falls below
``LANES - 0.1`` (``+throughput_bound=X`` sets another). Sign-off never passes
these plusargs, so it always checks the limits above. The make target
``bench-bounds-self-test`` sets each bound below the measured figure and shows
both runs failing.


18. Spare Cells and Base Margins
================================

Release 1.5 is the base layout of ``drs`` whose base layers the chip's
next tape-out freezes ahead of its metal layers. A functional change found
after the freeze is made in the metal layers alone, by wiring spare cells
that the base already holds. The base therefore carries a kit of spare
cells and keeps the timing and clock margins that such a change uses up.
It has the outline, pins, supply straps and abstract of release 1.4 and the
800 ps grade, and the function of release 1.4 apart from the round-start
compare of section 4.2. The flow places the kit in every layout that it
makes, so releases 1.6 and 1.7 carry kits of their own.

Release 1.6 (ECO 2, section 4.5) is laid out by the flow on its patched
sources, in release 1.5's floorplan and abstract, so the frozen base and the
metal-only goals do not apply to it. The metal-only form of the change,
which wires spare cells on the routed release 1.5 layout, stays in the tree
in ``flow/eco2_patch.py``, ``flow/eco_spares.tcl`` and
``eco/eco2/patch.txt``. It is not part of the build, and it builds at
commit ``35ad927``.

18.1 Kit
--------

The kit is a physical provision of the layout, like the taps and the fill.
It is not in the RTL or the synthesized netlist. The layout stage
``6_spare_cells`` creates it after global placement, and the cell-area
report (``make cell-classes``) counts it as a class of its own. Each
cluster holds the cells listed below, named ``spare_<cluster>_<role>``.

=========================  ======  ==============================================
Cell                       Count   Use in a change
=========================  ======  ==============================================
``INVx2``                  2       polarity, small delay
``BUFx4``                  2       drive, hold delay, isolation of a leaf
``NAND2x1``, ``NOR2x1``    2 each  any two-input function with the inverters
``AOI22x1``, ``OAI22x1``   1 each  two-level select and merge
``XOR2x2``, ``XNOR2x2``    1 each  compare and parity
``AO22x1``                 1       2:1 select with an inverter
``SDFHx1``                 1       one new register
``TIELOx1``                1       drives every spare input of the cluster
=========================  ======  ==============================================

The mix follows the cells of ECO 1 (release 1.1), which needed 120 logic
cells, 43 of them inverters, 20 XOR and XNOR gates and the rest AND, OR and
AO reductions, with a buffer beside each of its 81 leaf registers. Counted
in the kit's own gates, where a four-input OR takes three two-input gates,
that change is about 250 gates and lies beyond any metal-only change
(section 18.3). The kit is sized for a change of about 13 gates and one
register within one cluster. All cells are RVT, the threshold that the
repairs use most (2,155 of 4,471 repair buffers and 2,585 of 2,601 hold
buffers in release 1.4's layout), at sizes that drive 20 um of wire and a
few pins. The XOR and XNOR cells are the x2 sizes, which are narrower than
the x1 sizes in this library. A cluster takes 6.75 um of row, laid as two
rows of 3.73 um, and 1.82 um2.

Every input of a spare gate, and the data input of the spare flop, is tied
low by the cluster's tie cell, and every gate output is left open, so each
output is at a constant and a change cuts an input from the tie net and
wires it to its own net. The gates and the tie cell are ``dont_touch`` and
placed as ``FIRM``, so that no repair uses, resizes or moves them. The flop
is not ``dont_touch``: its clock comes from the ungated tree, its scan
enable from the scan-enable tree, and its scan input and output join the
chains, which are stitched by location after the kit exists and so stay
balanced. Every spare flop is tested in scan shift.

18.2 Grid
---------

The clusters stand on a lattice over the field between the two bus strips,
x from 13.08 to 258.432 um over the core height of 131.76 um. At a pitch
of at most 17 um that is 15 columns of 16.36 um and 8 lines of 16.47 um. A
register inside a lattice cell then lies at most 16.36 / 2 + 16.47 / 2 =
16.4 um from the cell's centre, which leaves 3.6 um under the reach of
20 um for the move of the lattice point to a legal place and for
legalization. Each point moves to the nearest span of two adjacent rows
that is clear of taps, end caps and the partial keep-outs of the bank pin
channels. A point whose nearest span lies outside its own lattice cell
stands over a macro and is dropped. The channels hold no registers, and
their logic is reached from the channel mouths in the middle band.

Each strip gets six clusters, 21.96 um apart, so a bus register lies at
most 10.98 um along and 6 um across from one. A last pass adds a cluster at
the nearest legal span to any register that lies farther than 18 um from
every cluster after global placement. Registers that global placement left
deep in a bank channel (22 in the release layout) have no legal span
within 18 um and are listed in the stage log. Detailed placement moves them
out of the channels, and the routed layout is judged by ``make
spare-report``.

Of the 120 lattice points, 68 keep a cluster and 52 stand over macros or
channels. With the 12 strip clusters and 8 added for reach, the kit has 88
clusters, 1,320 cells (2.5% of the design's cells) and 160.4 um2 (1.8% of
the standard-cell area). The count by region and the distance from every
register to its nearest cluster in the release layout (run r19, ``make
spare-report``) are listed below. A cluster counts in the region of its
centre. No register of the release layout stands in a bank field or a bank
channel.

=================  ========  =====  =========  ================  ==============
Region             Clusters  Cells  Registers  Largest distance  Mean distance
=================  ========  =====  =========  ================  ==============
West strip         6         90     528        15.4 um           7.4 um
East strip         6         90     528        16.1 um           10.1 um
Middle band        51        765    6,805      17.0 um           7.8 um
Controller         11        165    2,082      15.9 um           7.4 um
Output column      9         135    1,940      16.1 um           7.3 um
Connection-state   5         75     882        13.3 um           6.8 um
channel
All                88        1,320  12,765     17.0 um           7.7 um
=================  ========  =====  =========  ================  ==============

Of the middle band's clusters 44 stand on the lattice and 7 were added for
reach, and one of the output column's was added for reach.

18.3 Capacity
-------------

The capacity of the kit is counted in its own gates. A cluster holds 13
gates (the inverters, buffers, NAND, NOR, AOI, OAI, XOR, XNOR and AO cells)
and one flop, and a change is counted in the same gates: a four-input AND
or OR is three gates, a 2:1 multiplexer an AO22 and an inverter, and a
buffer is needed wherever a new branch would load a register's output
beyond the cost of section 18.4. The gates that a change near a register
can use are those of the clusters within 40 um of it.

The capacity by region in the release layout (run r19) is listed below: for
the registers of each region, the least and the median number of kit gates
(and clusters) within 40 um.

=================================  =========  ============  ============
Region                             Registers  Least         Median
=================================  =========  ============  ============
West strip                         528        26 (2)        26 (2)
East strip                         528        39 (3)        52 (4)
Middle band                        6,805      91 (7)        156 (12)
Controller                         2,082      52 (4)        104 (8)
Output column                      1,940      39 (3)        117 (9)
Connection-state channel           882        65 (5)        104 (8)
=================================  =========  ============  ============

A change near a register in the middle band can use about 150 gates, one
near the controller about 100, and one at a strip's end 26, with one new
register per cluster. ECO 1, at about 250 gates, is beyond the kit
everywhere.

18.4 Cost of a change
---------------------

A metal change adds wire to every net that it touches. The costs at the
kit's reach of 20 um are derived from the SS Liberty of the kit by
``scripts/metal_change_cost.py`` (run by ``make spare-report``) and listed
below.

===============================  ==========================================  =======
Change                           Load and delay at SS                        Cost
===============================  ==========================================  =======
Tap on a register output         3.97 fF on SDFHx1 QN (20 um of wire at      +28.3 ps
                                 0.173 fF/um and a BUFx4 input): 100.3 to
                                 128.6 ps, slew 47 to 100 ps
Join on a register's data net    7.84 fF on an x1 driver (40 um of wire to   +57.6 ps
                                 the cluster and back and a NAND2x1 input):
                                 36.3 to 86.6 ps, and 7.2 ps of wire
===============================  ==========================================  =======

The clock slew at the register is taken as 50 ps, the data slew as 40 ps
and the register's own load as 2 fF. A register whose output paths have
less setup slack than the tap cost, or whose data input has less than the
join cost, is outside the kit's reach for such a change unless a closer
spare serves or the change itself gives the time back.

18.5 Reach table
----------------

The registers whose output paths have less setup slack than the tap cost,
or whose data input has less than the join cost, are listed below by unit,
with the distance to their nearest cluster. The slack is sign-off's at SS
in ``func`` on the release layout (run r19, ``make register-slack`` and
``make spare-report``). The full list is written to
``build/reports/spare_reach.tsv``.

====================  =========  ==========  ==========  ================  ==============
Unit                  Registers  Below tap   Below join  Largest distance  Mean distance
====================  =========  ==========  ==========  ================  ==============
``u_range_walker``    760        0           274         15.9 um           7.7 um
``u_through_bus``     1,056      0           152         14.5 um           8.3 um
``u_read_lanes``      1,095      0           46          15.0 um           9.7 um
``u_sample_arith``    1,030      0           20          10.7 um           7.7 um
``u_sample_queue``    2,579      0           8           14.9 um           9.5 um
``u_bank_arbiter``    1,032      0           7           9.5 um            5.5 um
``u_append``          1,186      0           1           8.2 um            8.2 um
Other units           4,027      0           0
All                   12,765     0           508         15.9 um           8.1 um
====================  =========  ==========  ==========  ================  ==============

No register lacks the slack for a tap, so any register's output can feed
new logic from a cluster. The 508 registers short of a join are mostly port
registers (the ACK port's input registers in the range walker and the first
bus stage, whose paths keep about 285 and 330 ps inside the block) and the
S4 lane registers. The cost falls with the distance: at 8 um, about their
mean distance, a join costs 25.2 ps and at 16 um 46.3 ps
(``metal_change_cost.py --reach``). The list is long only for the range
walker, whose registers already stand within 15.9 um of a cluster, so no
cluster was added for it. A change that must join the data input of one of
these registers is outside the kit's reach unless it gives the time back
elsewhere on the path.

18.6 Margins of the base
------------------------

Once the base is frozen, a setup or hold repair can use spare cells alone,
so the base keeps the margins listed below under the sign-off bounds.

====================================  ==========  ===================  ===================
Margin                                Bound       Release 1.4 (r16)    Release 1.5 (r19)
====================================  ==========  ===================  ===================
Setup at SS, ``func``                 >= +15 ps   +16.6 ps             +19.8 ps
Hold at FF, ``func`` and ``shift``    >= +10 ps   +7.8 ps              +13.7 ps
Macro clock pins from the             within      -32.9 to +6.2 ps     -15.8 to +10.7 ps
register mean, SS                     30 ps
Register spread at SS                 <= 35 ps    39.3 ps              33.0 ps
====================================  ==========  ===================  ===================

The setup margin covers about 10 um of new wire on a register's output (a
tap of 8 um costs 14.7 ps). The hold margin covers the chip's flat timing
(5 ps) and the shorter wires of a metal change. The routed repair aims
at 14 ps of hold: the flow read 2.4 ps more than sign-off in release 1.4
(10.2 against 7.8 ps) and 3.1 ps more in the first layout with the kit, so
a target of at least 13.1 ps keeps 10 ps at sign-off. The release layout's
flow read +14.2 ps.

The clock figures rest on a step of the flow that moves whole groups of
clock pins (a gated branch, an ungated leaf, a macro tap) onto the ungated
net nearby that brings them nearest the register mean
(``flow/clock_even.tcl``). It runs after the tree on placement wires, and
again after the routed tree repair on extracted wires, where only the
moved nets are routed again and one more routed hold repair follows. Its
target is the spread of register arrivals itself, with a band of 14 ps
either side of the mean for registers and 12 ps for macros, and a round
that widens the spread or puts a macro farther out is taken back. The
figures before and after each run of the step are listed below.

=================================  ==================  ==================
Clock figure at SS                 Before              After
=================================  ==================  ==================
Register spread, after the tree    43.3 ps             35.0 ps
(placement wires)
Macros from the mean, after the    within 11.9 ps      within 12.2 ps
tree
Register spread, after the routed  36.4 ps             33.0 ps
tree repair (extracted wires)
Macros from the mean, after the    within 15.8 ps      within 15.8 ps
routed tree repair
=================================  ==================  ==================

Hold buffers are placed before the tree is final. Where the moved feeds
left a chain with more hold slack at FF than it needs while setup at SS was
short (the bus inputs, by 60 ps in the first layout with the kit), a step
after the last routed repair takes out one buffer a chain, the slowest
whose delay the path can lose while keeping the hold margin and 3 ps.


19. Release 1.7: Derivative with 256 x 128 Record Banks
=======================================================

Release 1.7 is a derivative of ``drs`` for a chip whose memory compiler
offers the 256 x 128 macro. Each record bank is one ``fakeram_256x128`` in
place of a pair of ``fakeram_256x64``, so the block holds ten macros of one
type instead of eighteen of two. The derivative has the function of
release 1.6, with the rule of section 4.5 written plainly in its RTL, and it
is a new layout in every layer. Its top module is ``drs``, with the clock,
the modes and the ports of release 1.6. The outline (core 268.272 x
131.76 um, die 37,094 um2), the pin sides, order and positions, and the
supply straps are those of release 1.5, so a chip can take either block
into one slot. Both abstracts carry the cell name ``drs``, and a chip takes
one of them, not both. Releases 1.5 and 1.6 keep their own sources and
flows, and the build still makes them.

19.1 Level and sources
----------------------

The derivative is the level ``drs_wide``, signed off by
``signoff/drs_wide.toml`` against its own locked limits,
``signoff/drs_wide.limits.toml``. They are the limits of ``drs`` with the
power figure of the one macro type that the level holds (3.5 mW for each
``fakeram_256x128``), since sign-off takes a macro figure only for a macro
of the layout, and they stand alone because included files add up. Its own
design description, ``wide/design.json``, lists the base's files with four
of them replaced by copies of the same modules: ``wide/rtl/drs.sv``,
``wide/rtl/drs_bank_arbiter.sv``, ``wide/rtl/drs_reduction.sv`` and
``wide/rtl/drs_sample_arith.sv``. Neither a parameter nor a define in the
base's files can select the derivative. The locked testbench instantiates
``drs`` with no parameter override, and the ECO 2 RTL patch rewrites the
lines of ``drs_sample_arith`` that the plain rule changes, so an edit there
would stop the patch from applying. The derivative changes no file of the
base's RTL, testbench checkers or ECO patches. Flow scripts that the levels
share take the macros from the level's own floorplan plan, and the
derivative runs its own copy of the gating checker, which names the macros
of a bank. An edit to a shared script reruns the stages of releases 1.5 and
1.6, so the release run compares the SHA-256 of their netlists and layouts
with those of the last run that signed them off.

19.2 Memories
-------------

Every macro of the derivative is a ``fakeram_256x128`` (16.72 x 84.0 um)
behind the wrapper ``drs_sram_256x128``. The macros are listed below.

==================  ======  ==========================================  ===============================================
Store               Macros  Organization                                Macro instance
==================  ======  ==========================================  ===============================================
Record banks        8       one macro a bank, slot ``s`` in bank        ``u_bank_arbiter.gen_bank[b].u_sram.u_macro``
                            ``s mod 8`` at row ``s div 8``
Connection state    2       unchanged (section 4.3)                     ``u_sample_arith.u_conn_state.u_copy0.u_macro``,
                                                                        ``u_copy1.u_macro``
==================  ======  ==========================================  ===============================================

The ten macros cover 10 x 1,404.5 = 14,045 um2, the area of the eighteen
of release 1.5, because the kit's 256 x 128 macro is the 256 x 64 macro
at twice the height. The macro's signal pins lie on its left edge on M4,
0.288 um apart, and their centers above the macro's bottom edge, from the kit's
LEF, are listed below. Macros are R0 or MY only, so this order holds in
every placement.

=================================  ======  ================
Pins                               Count   Height (um)
=================================  ======  ================
``rd_out[127:0]``                  128     0.06 to 36.64
``wd_in[127:0]``                   128     39.23 to 75.80
``addr_in[7:0]``                   8       78.40 to 80.41
``we_in``, ``ce_in``, ``clk``      3       83.00 to 83.58
=================================  ======  ================

The kit's Liberty view is typical only. It gives 218 ps from clock to
``rd_out``, 50 ps of setup and of hold on every input, 1.345 pJ on the
clock pin at each edge whether ``ce_in`` is high or not, and 128.9 uW of
leakage. These are the figures of the 256 x 64 view, so the stage budgets
through a macro are those of section 16, and they are estimates as well.

19.3 Record bank and sample arithmetic
--------------------------------------

A bank holds one ``drs_sram_256x128`` behind one clock gate
(``u_macro_gate``) and one enable, the macro's ``ce_in``, which is high
for a walk read, an append write or a scrub write. The 128-bit write data
is shared by the eight banks, and the read row is the macro's ``rd_out``,
which feeds the syndrome logic and the S3 read registers. The (128,120)
code and the slot mapping of section 2 are unchanged, and the gating rule
of section 15 holds for each bank. The gate drives the macro's clock pin
through one clock buffer, fed as in section 12.

The rule of section 4.5 is written in ``drs_sample_arith`` in its plain
form, without the inverted operand bits and per-bit selects that release
1.6's patch takes from the spare-cell change (section 18). It keeps the
operand register and the range flag at S5, loaded from the reduction's
``next_uncorrectable``. ``U`` leaves the reduction about 150 um west of the
loss adder, and the spare-cell change needed that register to close the
``wd_in`` pins of the connection-state macros, so it is part of the
derivative from the start. It adds no cycle. Any further stage needs a
reason from the placed timing of the trial.

19.4 Floorplan
--------------

The column budget of section 11.2 is kept. The columns are listed below in
core coordinates, on the site grid of the floorplan script.

==========================  ==========  ===================
Column                      Width (um)  x (um)
==========================  ==========  ===================
West strip                  12.0        0 to 11.99
Bank column 0 (banks 0, 1)  43.44       11.99 to 55.44
Bank column 1 (banks 2, 3)  43.44       57.62 to 101.07
Bank column 2 (banks 4, 5)  43.44       103.19 to 146.64
Bank column 3 (banks 6, 7)  43.44       148.82 to 192.27
Output column               16.0        192.27 to 208.28
Connection-state pair       47.44       208.28 to 255.72
Left over                   0.55        255.72 to 256.27
East strip                  12.0        256.27 to 268.27
==========================  ==========  ===================

The eight bank macros form one row flush with the north edge, from y =
47.76 to 131.76 um. The two banks of a column face each other across its
10 um pin channel, the even bank mirrored (MY) on the west and the odd
bank R0 on the east. One logic band, 47.76 um tall, runs along the south
edge, where release 1.5 had its south bank row and the foot of its middle
band. A channel is 84 um tall and the band 47.76 um, as the two rows and
the middle band were, so the free area is unchanged, 9,183 um2 in the band
and 4,915 um2 in the row's strip, channels and gaps. The floorplan check
holds the band, the row, the controller and the output column to 65%.

The read pins of every bank lie in the lowest 36.6 um of its channel, next
to the band. The read registers and syndrome logic stand at the channel
mouths, and the rotator and the reduction at the band's center. Bank
commands run west along the band and up the channels. The farthest macro
pin stays about 300 um of wire from the walker, but every bank now has its
address, enable and clock pins 78 to 84 um up its channel and its
write-data pins 39 to 76 um up, where release 1.5's south row had them at
the band's edge or below it. The S2 paths, the write data and the bank
gate enables of all eight banks are therefore near the worst, and the
trial reports their placed slack by bank. The latency reserve (10 of 12
cycles, section 5) can add a bank-command register at the field where that
slack shows the need.

The reduced record runs from the band's center to the ``wd_in`` pins of the
connection-state pair, which stand 22 to 58 um above the band (y = 69.5 to
106.1 um), about 190 um of wire against about 150 um in release 1.5. The
plain rule puts the loss adder on ``round_lost`` at those pins, the
endpoints that took the spare-cell change of release 1.6 four layouts. The
reduction's last stage and its S6 registers therefore stand at the foot of
the pair's channel, and the trial reports the S5 to S7 endpoints, the
``wd_in`` pins first. The segment table, walker, port buffers, append path
and configuration decoder stay in the south-east.

19.5 Bank channels
------------------

A channel carries both banks' read rows (256 nets), the shared write data
(128) and two sets of address, write enable, enable and clock (22), 406
nets against 278 in release 1.5, and all of them pass its mouth. Over the
10 um between the macros the technology LEF's pitches give 277 tracks on
M3 (0.036 um), 208 on M5 (0.048 um) and 156 on M7 (0.064 um), 641 vertical
tracks. The 1.08 um macro halos keep cells out of the channel's edges but
not wires. The 406 nets need 63% of the tracks before the supply straps,
against 43% in release 1.5, and the share is judged at global route on the
trial.

If the channels overflow there, the fallback is channels of 12 um (770
tracks, 53%) and strips of 8 um, of which a bus stage still fills only
about a fifth. The field then starts 4 um farther west and ends 4 um
farther east, so the output column and the pair move 4 um east, and the
output column keeps its 16 um to stay below the 65% region limit. About
eight ``sample_`` pins then stand over bank 7 and reach the output queue
across it on M5 to M7. The supply straps keep their places, and the static
drop is run again. The trial decides between the two.

19.6 Transmit bus and power grid
--------------------------------

The bus stages stay in their strips. The bus crosses the field on M6 over
the macro row, whose 84 um hold 1,312 M6 tracks for the 528 wires (40%,
the planned share of release 1.5's rows), and continues through the
controller. Its repeaters stand in the bank channels and the controller,
not in the band, where M4 and M6 carry the read data and the commands.

The power grid is that of section 13, with the M8 and M9 mesh, the M9 and
M7 supply pins at 16.96 um, and M5 straps over each macro to its M4 supply
pins. For the static drop each ``fakeram_256x128`` draws 3.5 mW, 35 mW for
the ten macros against 39 mW. The record banks draw 28 mW in one row where
release 1.5 drew 32 mW in two, so the power per macro area falls by 12.5%
(2.49 against 2.85 uW/um2), but all of it now lies in the north 84 um of
the field. The drop is checked on the trial layout against 3% per rail.

19.7 Power estimate
-------------------

Release 1.6 draws 86.6 mW at TT on the sustained workload (run r23), and
the macro views charge about 11.4 mW of it to the record banks' clock
pins. Release 1.2's 10.3 mW at 889 ps (*drs Delivery-Rate Sampler:
Integration*, section 8.3) scales to 11.4 mW at 800 ps, and 1.345 pJ an
edge in the 21.4% of cycles in which the workload enables a bank gives
16 x 0.214 x 2 x 1.345 pJ x 1.25 GHz = 11.5 mW. The derivative makes the
same accesses to half as many bank macros. The changes against release 1.6
are listed below.

=========================================================  ==========
Item                                                       Power (mW)
=========================================================  ==========
Release 1.6, run r23                                       86.6
Stated macro figures, 10 x 3.5 for 16 x 2.0 + 2 x 3.5      -4.0
Record-bank clock pins, half of 11.4                       -5.7
Leakage of eight macros at 0.129                           -1.0
Release 1.7 (estimate)                                     75.9
=========================================================  ==========

The views' own figure gives nearly the same result. The sixteen 256 x 64
macros drew 13.9 mW in release 1.4 (run r16), clock pins, enables and
leakage together, and half of that in place of the last two items gives
75.6 mW. About 76 mW is expected against the goal of at most 80.0 mW. The
figures rest on the typical-only macro views and are estimates.

19.8 Targets
------------

The targets of the derivative are listed below. All but the power goal are
targets of release 1.5, and the port budgets of section 16 hold as well.

========================================  ============================================
Target                                    Bound
========================================  ============================================
Clock period, ``func``                    800 ps at SS, 5% OCV, 30 ps uncertainty
Setup slack at SS, ``func``               at least +15 ps
Hold slack at FF, ``func`` and ``shift``  at least +10 ps
Power at TT, sustained workload           at most 80.0 mW
Static IR drop                            at most 3% per rail
SLVT cells                                at most 32%
ACK-to-sample latency                     at most 12 cycles from every bank
Retire rate                               at least 7.9 records per cycle
Bank macro clock pins                     within 30 ps of the register mean at SS
                                          and FF
Register spread at SS                     at most 35 ps
Region share after placement              at most 65%
Die area                                  37,094 to 37,095 um2
Spare-cell kit                            laid out afresh (section 18.2), every
                                          register within 20 um of a cluster
Scan                                      eight chains
========================================  ============================================

19.9 Verification
-----------------

The level runs the locked testbench and cases, with ``ecc`` and
``random`` pointed at the release 1.6 cases ``ecc_eco2`` and
``random_eco2``, and the seven directed cases of release 1.5 (the five
bypass cases, ``segment_edge`` and ``round_mark``). Mutants and coverage
run on its RTL, equivalence on its netlists, the netlist bench on both
netlists and its own gating checker on every run. Scan shift runs through
every chain, and the four-state reset check on its netlist. Seven RTL
copies (``wide/copies.txt``) must each change their file and fail a case.
Five are the ECO 2 copies of release 1.6, written again against the plain
rule because those edit text that only the ECO patch contains, and each
must fail ``ecc_eco2``. The sixth writes a bank row's high 64 bits from its
low half and must fail ``latency``. The seventh takes the round start from
the plain difference from the mark, the compare that section 4.2 rules
out, and must fail ``round_mark``.

The copies of the top, the reduction and the sample arithmetic are proved
equal to release 1.6's patched RTL at their outputs. The patch differs
from the plain rule only on states that the design never reaches (a range
slot flag set beside another kind, and the operand register's inverted
bits), so the sample arithmetic is proved by induction with invariants
that exclude those states and are proved themselves: the range-slot flag
equals the S6 sample and segment flags, a sample slot is a range at S5 and
S6, and the patch's operand register holds the plain operand with bits 0,
2, 4 to 7 and 12 inverted. Every S5 and S6 register loads on every edge, so
each side meets them from its second clock edge after power-up. The
connection-state store is compared at its pins.

19.10 Results
-------------

The trial and the release layout are recorded in run r25 and the release
in run r26. The channels carried a tenth to a sixth of their vertical
tracks at global route, so the 12 um fallback was not taken, and no bank
needed the latency reserve: the latency stays 10 cycles from every bank.
The bank row stands beside the bus strips along 84 um, and the placer keeps
other cells out of a strip's stage region, so the clock leaves of the strip
registers first stood below the row, up to 80 um from them. The inner
2.16 um of each strip is therefore left outside the stage regions for
those leaves (``flow/floorplan.py``). The derivative's own settings
(``flow/settings_wide.tcl``) take sink clusters of 50 um and routed repair
margins of 20 ps for setup and hold. The read registers packed
the top rows of the logic band under the bank row to full density, and
global routing overflowed M2 at the channel mouths, so the floorplan holds
the top 5.4 um of the band to 70% cell density during global placement.
The routed repair also keeps a margin of 20% on the slew limit, because the
transmit-bus repeaters over the bank row drive spans of 180 um and
sign-off's extraction reads their far inputs 14 to 17% slower than the
flow's. The tree's level-5 buffer of the west strip stands mid-strip and
feeds level-6 buffers up to 50 um away, so the clock feeds also move the
inputs of buffers that drive leaf buffers. The bank clock pins stand at the
top of the channels, inside the channel keep-outs, which the legalizer
treats as full, so the clock-tree step opens each keep-out for 2.16 um
around the pins, and each bank's gate and macro buffer stand beside the
pin. The register spread at SS is 24.4 ps and the macros lie within -12.0
and +14.6 ps of the register mean at SS and FF (run r30).

The level is judged against its own limits (``signoff/drs_wide.limits.toml``),
the limits of ``drs`` with the power figure of the one macro type that it
holds, 3.5 mW for each ``fakeram_256x128``. Its power and drop are sign-off's
own (run r27, on the run r26 layout). Until that run, the level included the
limits of ``drs``, whose figure for the 256 x 64 macro stopped sign-off's
power and drop checks, and run r25 took the project's own figures from the
instance power instead (73.7 mW, and 2.39% and 2.31%). The measured figures
are listed below.

========================================  ==============================
Figure                                    Release 1.7 (runs r25 and r27)
========================================  ==============================
Setup slack at SS, ``func``               +23.4 ps
Hold slack at FF, ``func`` and ``shift``  +15.2 ps
Power at TT (estimate)                    73.7 mW
Static drop, VDD and VSS                  2.15% and 2.20%
Register spread at SS                     24.6 ps
Bank macro clock pins from the mean       -4.7 to +18.6 ps at SS
SLVT cells                                6.57%
Region share, worst (logic band)          56.4%
Latency, retire rate                      10 cycles, 8.0 records a cycle
========================================  ==============================
