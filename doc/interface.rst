.. ============================================================================
.. interface.rst: delivery-rate sampler ports and behaviour
.. ============================================================================

=====================================
drs Delivery-Rate Sampler: Interface
=====================================

The sampler ``drs`` has two input streams and one output stream with
valid/ready handshakes, a transmit bus that passes through it, a
synchronous reset and scan ports. Every port is synchronous to the one
clock ``clk``. This document gives what is seen at the ports, fully enough
to predict every bit of every sample. The internal formats and the
pipeline are in *drs Delivery-Rate Sampler: Specification*. They are needed
here only where stated. Release 1.7, the derivative with one 256 x 128
macro in each record bank, has the ports, budgets and behaviour of release
1.6, so every rule given here for release 1.6 holds for it as well.


1. Ports
========

The ports are listed below. Budgets are the functional-mode input and
output delays outside the block, and every port has 4.0 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - 800 ps
     - clock, rising edge (889 ps in release 1.2)
   * - ``rst_n``
     - in
     - 1
     - south
     - 400 ps
     - synchronous reset, active low
   * - ``send_valid``
     - in
     - 1
     - south
     - 400 ps
     - send event offered
   * - ``send_data``
     - in
     - 96
     - south
     - 400 ps
     - send event (section 3)
   * - ``send_ready``
     - out
     - 1
     - south
     - 400 ps
     - send event can be accepted
   * - ``ack_valid``
     - in
     - 1
     - south
     - 445 ps
     - ACK stream item offered
   * - ``ack_data``
     - in
     - 112
     - south
     - 445 ps
     - ACK stream item (section 4)
   * - ``ack_ready``
     - out
     - 1
     - south
     - 445 ps
     - ACK stream item can be accepted
   * - ``sample_valid``
     - out
     - 1
     - north
     - 355 ps
     - rate sample offered
   * - ``sample_data``
     - out
     - 160
     - north
     - 355 ps
     - rate sample (section 5)
   * - ``sample_ready``
     - in
     - 1
     - north
     - 355 ps
     - rate sample can be taken
   * - ``txbus_in``
     - in
     - 528
     - west
     - 400 ps
     - transmit bus from the packet scheduler
   * - ``txbus_out``
     - out
     - 528
     - east
     - 400 ps
     - transmit bus to the crypto engine, ``txbus_in`` two edges later
   * - ``scan_en``
     - in
     - 1
     - south
     - 400 ps
     - scan shift enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - south
     - 400 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - 400 ps
     - scan chain outputs

Every input bit is read by logic, reserved fields included, because they
are format-checked. Every output bit is driven by logic.


2. Handshake
============

A transfer happens at a rising edge of ``clk`` at which valid and ready are
both 1. The sender raises valid without waiting for ready, and holds valid
with stable data until the transfer. Ready depends on internal state only.
``send_ready`` and ``ack_ready`` are driven from registers, with no
combinational path from any input port to any output port.

The sampler raises ``sample_valid`` without waiting for ``sample_ready`` and
holds ``sample_data`` stable until the transfer. ``sample_data`` is
meaningful only while ``sample_valid`` is 1. Samples leave in the order of
their ranges.


3. Send Event
=============

A send event tells the sampler that a packet was sent. Its fields are
listed below (bit 0 is the LSB).

==========  ===============  ==================================================
Bits        Field            Meaning
==========  ===============  ==================================================
7:0         ``conn``         connection, 0 to 255
23:8        ``pn``           packet number, 16 bits
37:24       ``size``         packet size in bytes, 0 to 16,383
57:38       ``send_time``    send time, 20-bit ticks
58          ``app_limited``  the connection was app-limited at send time
59          ``restart``      nothing else of this connection is in flight
95:60       reserved         must be zero
==========  ===============  ==================================================

The transmit scheduler owns the app-limited state and knows when a
connection has nothing in flight, so both arrive as flags.


4. ACK Stream Item
==================

4.1 Common fields
-----------------

An ACK stream item is a range, a loss report or a configuration packet.
Every kind starts with the fields below.

==========  ============  =====================================================
Bits        Field         Meaning
==========  ============  =====================================================
1:0         ``kind``      0 range, 1 loss report, 2 configuration, 3 malformed
9:2         ``conn``      connection, 0 to 255
29:10       ``ack_time``  ack time, 20-bit ticks
==========  ============  =====================================================

4.2 Range (kind 0)
------------------

A range acknowledges ``count`` consecutive packet numbers from ``first``,
modulo 2^16. The count field holds the count minus one, so a range holds 1
to 2,048 records and is never empty. Its fields are listed below.

==========  ===============  ==================================================
Bits        Field            Meaning
==========  ===============  ==================================================
45:30       ``first``        first packet number
56:46       ``count_m1``     count minus 1 (count 1 to 2,048)
111:57      reserved         must be zero
==========  ===============  ==================================================

4.3 Loss report (kind 1)
------------------------

A loss report comes from the loss detector beside the ACK parser. It gives
the number of packets of the connection newly declared lost. Its fields
are listed below.

==========  ===============  ==================================================
Bits        Field            Meaning
==========  ===============  ==================================================
42:30       ``lost``         packets newly declared lost, 0 to 8,191
111:43      reserved         must be zero
==========  ===============  ==================================================

4.4 Configuration (kind 2)
--------------------------

A configuration packet carries an opcode in bits 33:30. Opcodes 4 to 15 are
malformed. The fields of each opcode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Opcode
     - Bits
     - Field
     - Meaning
   * - 0 open, 1 move
     - 41:34
     - ``base``
     - segment base in units of 8 slots, 0 to 255
   * -
     - 45:42
     - ``z``
     - size code, segment of ``8 << z`` slots, 0 to 8 (9 to 15 malformed)
   * -
     - 111:46
     - reserved
     - must be zero
   * - 2 close
     - 111:34
     - reserved
     - must be zero
   * - 3 inject
     - 40:34
     - ``bit_a``
     - position A in the stored 128-bit row, 0 to 127
   * -
     - 47:41
     - ``bit_b``
     - position B in the stored 128-bit row, 0 to 127
   * -
     - 48
     - ``flip_a``
     - flip bit A
   * -
     - 49
     - ``flip_b``
     - flip bit B
   * -
     - 111:50
     - reserved
     - must be zero

The base of an open or a move must be aligned to the segment size:
``base mod (1 << z)`` must be 0. An aligned segment always ends inside the
store. Close and inject ignore ``ack_time``, and inject also ignores
``conn``.

4.5 Malformed items
-------------------

An ACK item is malformed when any of the following holds:

* a reserved bit of its kind or opcode is not zero
* ``kind`` is 3
* a configuration opcode is 4 to 15
* an open or move has ``z`` above 8 or a base that is not aligned
* a move names a connection whose segment is not valid

A send event is malformed when any of bits 95:60 is not zero. A malformed
item of either port is dropped and counted in ``dropped``. It has no other
effect, and a malformed range produces no sample.


5. Rate Sample
==============

The sampler emits one sample for every range that is not malformed. Its
fields are listed below. ``P`` is the newest retired record of the range
and ``C`` the connection's state, both as defined in section 7.

==========  ==================  ===============================================
Bits        Field               Value
==========  ==================  ===============================================
7:0         ``conn``            the range's connection
15:8        ``sequence``        samples emitted since reset, mod 256
16          ``valid``           segment valid and at least one record retired
17          ``app_limited``     ``P.app_limited``
18          ``round_start``     a round started with this range
19          ``loss_round``      the round that ended saw a loss
45:20       ``delivered``       ``C.delivered`` after the range minus
                                ``P.delivered``, mod 2^26
65:46       ``interval``        the larger of ``send_elapsed`` and
                                ``ack_elapsed``, unsigned 20-bit compare,
                                with the one exception below
85:66       ``ack_elapsed``     ``ack_time - P.delivered_time``, mod 2^20
98:86       ``lost``            ``C.lost - P.lost``, mod 2^13
111:99      ``round_lost``      packets lost in the round that ended, else 0
119:112     ``round_count``     ``C.round_count`` after the range, 0 if the
                                segment is not valid
131:120     ``retired``         records retired by this range, 0 to 2,048
143:132     ``mismatched``      slots that decoded but failed the tag check
147:144     ``corrected``       slots with a corrected single-bit error,
                                saturating at 15
151:148     ``uncorrectable``   slots with an uncorrectable error,
                                saturating at 15
159:152     ``dropped``         items dropped since reset and ahead of this
                                range, mod 256
==========  ==================  ===============================================

Here ``send_elapsed`` is ``P.send_time - P.first_sent_time``, mod 2^20. When
``valid`` is 0, bits 17 to 111 are all zero. The congestion-control engine
takes the rate as ``delivered / interval``.

Both elapsed times are 0 when ``P.send_time`` equals ``P.first_sent_time``
and ``ack_time`` equals ``P.delivered_time``, mod 2^20. From release 1.1 on,
a sample with ``valid`` 1 and both elapsed times 0 carries ``interval`` 1, so
that the engine never divides by 0. Release 1.0 emits ``interval`` 0 in that
case. Every other field of such a sample, every sample in which either
elapsed time is not 0 and every sample with ``valid`` 0 are the same in both
releases.

From release 1.6 on, the uncorrectable rows that a range reads count as lost
packets of its connection (section 8.2). ``C.lost`` and ``C.loss_in_round``
then also follow the ``uncorrectable`` figures of the connection's ranges,
so ``lost``, ``round_lost`` and ``loss_round`` count them too, with the
formulas of the table above. Release 1.5 counts only loss reports there.
Every sample of a connection none of whose ranges read an uncorrectable row
is the same in both releases.


6. Order of Items
=================

Every item of both input ports enters one slot stream, in a single total
order, and acts on the sampler's state in that order. The order is the
order of acceptance. Items accepted at the same edge go ACK item first, then
send event. Slots that the sampler inserts itself (scrub and write slots)
never change the order of port items.

Every item therefore sees the effect of every item ahead of it, whatever its
port, connection or kind, and the bypass inside the block makes this hold
also for items on one connection in consecutive cycles. The one exception
is the visibility of a new record to a range that follows its send event
closely (section 11.4).


7. State Seen by the Items
==========================

The procedures of section 8 act on the state below. Its bit layouts inside
the block do not show at the ports.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - State
     - Width
     - Meaning
   * - segment ``valid``, ``base``, ``z``
     - 1, 8, 4
     - one entry per connection, every ``valid`` bit clear after reset
   * - ``C.delivered``
     - 26
     - bytes delivered
   * - ``C.delivered_time``
     - 20
     - ack time of the last range that retired a record
   * - ``C.first_sent_time``
     - 20
     - send time of the newest retired record
   * - ``C.lost``
     - 13
     - packets declared lost, and from release 1.6 on also uncorrectable
       slot reads of ranges
   * - ``C.next_round_delivered``
     - 26
     - delivered mark at which the next round starts
   * - ``C.round_lost``
     - 13
     - ``C.lost`` at the start of the round
   * - ``C.loss_in_round``
     - 1
     - a loss was reported in the round, or from release 1.6 on a range of
       the round read an uncorrectable row
   * - ``C.open``
     - 1
     - set by open, cleared by close
   * - ``C.round_count``
     - 8
     - rounds started
   * - slot 0 to 2,047
     - record
     - the record or scrub record last written to the slot
   * - ``sequence``
     - 8
     - ranges that were not malformed since reset
   * - ``dropped``
     - 8
     - items dropped since reset
   * - injection arm
     - 1 + 16
     - armed flag, ``bit_a``, ``bit_b``, ``flip_a``, ``flip_b``

A record holds ``send_time`` (20 bits), ``size`` (14), ``delivered`` (26),
``delivered_time`` (20), ``first_sent_time`` (20), ``lost`` (13),
``app_limited`` (1), a tag of 5 packet-number bits and a tag valid bit. The
scrub record has every field zero, so its tag valid bit is clear.

The slot of packet number ``pn`` in a segment is

    slot(pn) = base * 8 + (pn mod (8 << z))

and the tag of ``pn`` is ``pn[z+7:z+3]``, the five bits above the segment
index. All arithmetic on a field is modulo 2 to the power of its width.


8. Item Procedures
==================

8.1 Send event
--------------

A send event is handled as follows:

1. If bits 95:60 are not all zero, ``dropped`` is incremented and nothing
   else happens.
2. If the segment of ``conn`` is not valid, ``dropped`` is incremented and
   nothing else happens.
3. If ``restart`` is 1, ``C.delivered_time`` and ``C.first_sent_time`` are
   both set to ``send_time``.
4. The record ``{send_time, size, C.delivered, C.delivered_time,
   C.first_sent_time, C.lost, app_limited}`` is formed, with tag valid 1 and
   the tag of ``pn``. The values of ``C`` are those after step 3.
5. The record is written to ``slot(pn)``, replacing what the slot held.
6. If an injection is armed, its flips are applied to this record's stored
   row and the arm is cleared (section 10).

A send event produces no sample and changes no other state.

8.2 Range
---------

A range is handled as follows:

1. If bits 111:57 are not all zero, ``dropped`` is incremented and nothing
   else happens. No sample is produced.
2. The sample's ``sequence`` is the ``sequence`` counter, which is then
   incremented. The sample's ``dropped`` is the ``dropped`` counter.
3. If the segment of ``conn`` is not valid, no slot is read and ``C`` is
   not changed. The sample has ``valid`` 0, ``round_count`` 0 and
   ``retired``, ``mismatched``, ``corrected`` and ``uncorrectable`` all 0.
   Stop here.
4. For each ``j`` from 0 to ``count - 1``, in that order, packet number
   ``pn = (first + j) mod 2^16`` is checked. Its slot is read and its row
   decoded (section 9). A corrected row adds one to ``corrected``. An
   uncorrectable row adds one to ``uncorrectable``. A row that decodes,
   clean or corrected, adds one to ``mismatched`` when its tag valid bit is
   0 or its tag differs from the tag of ``pn``, and is retired otherwise.
5. If no record was retired, ``C`` is not changed. The sample has ``valid``
   0, ``round_count`` equal to ``C.round_count``, ``retired`` 0 and the
   counts of step 4. Stop here.
6. ``P`` is the retired record with the highest ``j``. ``S`` is the sum of
   the sizes of all retired records.
7. ``C.delivered`` is increased by ``S``. ``C.delivered_time`` is set to
   ``ack_time``. ``C.first_sent_time`` is set to ``P.send_time``.
8. Let ``D`` be ``C.delivered`` as it was before step 7. A round starts
   when ``(D - P.delivered) mod 2^26`` is at most ``(D -
   C.next_round_delivered) mod 2^26``, that is, when ``P.delivered`` is at
   or past the mark. Both distances are below 2^26 (*drs Delivery-Rate
   Sampler: Specification*, section 4.2).
9. If a round starts, the sample's ``round_lost`` is ``C.lost -
   C.round_lost`` and its ``loss_round`` is ``C.loss_in_round``, both taken
   before this step changes them. Then ``C.next_round_delivered`` is set to
   ``C.delivered`` (after step 7), ``C.round_count`` is incremented,
   ``C.round_lost`` is set to ``C.lost`` and ``C.loss_in_round`` is cleared.
   If no round starts, ``round_start``, ``loss_round`` and ``round_lost``
   are 0.
10. The sample has ``valid`` 1 and the fields of section 5, computed from
    ``P`` and from ``C`` after steps 7 and 9.

On a valid segment ``retired + mismatched + uncorrectable`` equals
``count``, with ``uncorrectable`` counted before it saturates. A range is
one update of ``C``, however many cycles its walk takes.

Release 1.6 adds one step between steps 4 and 5, on a valid segment only.
If ``uncorrectable`` is not 0, ``C.lost`` is increased by ``uncorrectable``
and ``C.loss_in_round`` is set, exactly as a loss report of that many
packets directly ahead of the range would do (section 8.3). Every later step
reads ``C`` as this step leaves it: the sample's ``lost`` in step 10, and in
step 9 its ``round_lost`` and ``loss_round`` and the new ``C.round_lost``. A
range that retires nothing still makes the change, and its sample is the
one of step 5, with ``valid`` 0 and bits 17 to 111 zero. A range on a
segment that is not valid stops at step 3 and changes nothing.

The figure added is the sample's ``uncorrectable``, so it counts slot reads,
not packets, and it saturates at 15:

* a range longer than its segment that reads one uncorrectable row twice
  adds 2
* a late range that reads the uncorrectable row of a reused slot adds 1, and
  the range of the packet that wrote the row adds 1 again when it reads it
* a range that reads 20 uncorrectable rows adds 15

An exact count of packets would need the range's count at the state update
and a 12-bit subtractor. The rule was first delivered as a metal-only change
of the release 1.5 layout, which could not build that logic from its spare
cells, so the rule counts slot reads.

8.3 Loss report
---------------

A loss report is handled as follows:

1. If bits 111:43 are not all zero, ``dropped`` is incremented and nothing
   else happens.
2. If the segment of ``conn`` is not valid, ``dropped`` is incremented and
   nothing else happens.
3. ``C.lost`` is increased by ``lost``. If ``lost`` is not 0,
   ``C.loss_in_round`` is set.

A loss report produces no sample.

8.4 Configuration
-----------------

A configuration packet is first format-checked (section 4.5). A malformed
one increments ``dropped`` and has no other effect. The opcodes act as
follows:

1. Open. The barrier holds every later item (section 11.2). The segment of
   ``conn`` is set to ``{valid 0, base, z}``. Every slot from ``base * 8``
   to ``base * 8 + (8 << z) - 1`` is set to the scrub record. The segment
   becomes valid. ``C`` is set to ``delivered`` 0, ``delivered_time`` and
   ``first_sent_time`` both ``ack_time``, ``lost`` 0,
   ``next_round_delivered`` 0, ``round_lost`` 0, ``loss_in_round`` 0,
   ``open`` 1 and ``round_count`` 0. An open of an open connection does the
   same, and the records of its old segment are lost.
2. Move. Only a connection whose segment is valid can be moved. The barrier
   holds every later item, the segment is set to ``{valid 0, base, z}``,
   its slots are set to the scrub record, and the segment becomes valid.
   ``C`` is not changed, and the records of the old segment are lost.
3. Close. The segment's valid bit and ``C.open`` are cleared. Nothing is
   scrubbed and there is no barrier. A close of a closed connection has no
   effect and is not counted.
4. Inject. The injection arm is loaded with ``bit_a``, ``bit_b``,
   ``flip_a`` and ``flip_b`` and set, replacing any arm that is still set.

A configuration packet produces no sample.

8.5 Worked example
------------------

The example below starts after reset. Items are far enough apart for
every record to be visible.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Step
     - Item
     - Effect
   * - 1
     - open ``conn`` 5, ``base`` 0, ``z`` 0, ``ack_time`` 100
     - ``C.delivered_time`` and ``C.first_sent_time`` are 100, the rest 0
       apart from ``open``
   * - 2
     - send ``conn`` 5, ``pn`` 0, ``size`` 1000, ``send_time`` 110,
       ``restart`` 1
     - both times set to 110, record {110, 1000, 0, 110, 110, 0, 0} in slot 0
   * - 3
     - send ``conn`` 5, ``pn`` 1, ``size`` 500, ``send_time`` 120,
       ``restart`` 0
     - record {120, 500, 0, 110, 110, 0, 0} in slot 1
   * - 4
     - range ``conn`` 5, ``first`` 0, count 2, ``ack_time`` 200
     - both records retired, ``P`` is the record of ``pn`` 1

At step 4 ``C.delivered`` becomes 1,500 and ``C.first_sent_time`` 120. The
mark is 0 and ``P.delivered`` is 0, so a round starts, the mark becomes
1,500 and ``C.round_count`` 1. The sample has ``conn`` 5, ``sequence`` 0,
``valid`` 1, ``round_start`` 1, ``delivered`` 1,500, ``send_elapsed`` 10,
``ack_elapsed`` 90, ``interval`` 90, ``round_count`` 1, ``retired`` 2 and
every other field 0. As a hex word it is
``000000000201000000000168001680005dc50005``.

If step 4 is instead a range of count 1 on ``pn`` 0 with ``ack_time`` 110,
``P`` is the record of ``pn`` 0 and both elapsed times are 0. From release
1.1 on the sample has ``conn`` 5, ``sequence`` 0, ``valid`` 1,
``round_start`` 1, ``delivered`` 1,000, ``interval`` 1, ``round_count`` 1,
``retired`` 1 and every other field 0, which is
``000000000101000000000000000040003e850005``. Release 1.0 emits the same
word with ``interval`` 0 (``000000000101000000000000000000003e850005``).

If an inject with ``bit_a`` 3, ``bit_b`` 4 and both flips set comes between
steps 2 and 3, the row of ``pn`` 1 is uncorrectable at step 4, and only the
record of ``pn`` 0 is retired. Release 1.5 gives ``conn`` 5, ``valid`` 1,
``round_start`` 1, ``delivered`` 1,000, ``ack_elapsed`` 90, ``interval`` 90,
``round_count`` 1, ``retired`` 1, ``uncorrectable`` 1 and every other field
0, which is ``001000000101000000000168001680003e850005``. From release 1.6
on, ``C.lost`` is 1 before the round decision, so the sample also has
``loss_round`` 1, ``lost`` 1 and ``round_lost`` 1, which is
``001000000101000800400168001680003e8d0005``.


9. Read Outcomes and Status Fields
==================================

A row read from a valid segment always holds a scrub record or an appended
record, possibly with injected flips, because every segment is scrubbed
before it becomes valid. The code is the SEC-DED (128,120) code of the
specification, section 2.3. A read has one of three outcomes:

* clean, when the row is as it was written
* corrected, when exactly one bit of the row differs from what was written
  (the record is then used as written)
* uncorrectable, when two bits differ

The per-sample status fields and the counters are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Rule
   * - ``sequence``
     - number of ranges that were not malformed, accepted since reset and
       ahead of this one, mod 256, so the first sample after reset has 0
   * - ``dropped``
     - number of items dropped since reset and ahead of this range in the
       slot stream, mod 256: malformed items of either port, send events and
       loss reports on a connection whose segment is not valid
   * - ``retired``
     - slots of the range whose record decoded and passed the tag check
   * - ``mismatched``
     - slots that decoded, clean or corrected, but whose tag valid bit is 0
       or whose tag differs from the tag of the packet number, not
       saturating
   * - ``corrected``
     - slots with a corrected single-bit error, whether then retired or
       mismatched, saturating at 15
   * - ``uncorrectable``
     - slots with an uncorrectable error, neither retired nor mismatched,
       saturating at 15, and from release 1.6 on added to ``C.lost``
       (section 8.2)

A range on a segment that is not valid is not counted in ``dropped``. It
produces a sample with ``valid`` 0 and all counts 0.


10. Error Injection
===================

An inject packet arms a one-shot error. The next appended record in slot
order, on any connection, is stored with bit ``bit_a`` of its 128-bit row
inverted if ``flip_a`` is 1, and with bit ``bit_b`` inverted if ``flip_b``
is 1. The inverted bits form a set, so when both flips are set and
``bit_a`` equals ``bit_b`` that one bit is inverted once. The arm is then cleared,
also when neither flip bit is set. A send event that
is dropped appends nothing and leaves the arm set. A reset clears the arm.

The outcome at a later read does not depend on the row layout:

* one inverted bit gives a corrected read, and the record is retired or
  mismatched as written
* two inverted bits give an uncorrectable read
* no inverted bit gives a clean read

Positions 0 to 119 are data bits and 120 to 127 the inverted check bits, as
given in the specification, section 2.3.


11. Flow Control
================

11.1 Ready
----------

Each input port has a port buffer of two entries, and the slot stream takes
one item per cycle in acceptance order. Both entries are loaded from the pins,
so that ready can come straight from a register without losing a cycle per
item. A port's ready is high when its buffer can take an item. It is low in
the following cases:

* during a reset and in the first cycle after it (section 13)
* when both entries of its buffer hold items that cannot enter the stream
  yet, because an earlier item still holds it (a range that is still
  walking, a barrier, a range that waits for a credit, an inserted write
  slot, or an older item of the other port)

Ready is low in no other cycle. After a reset both ready outputs are
high at edge ``u+4``. With ``sample_ready`` high and no send events,
back-to-back ranges of ``LANES`` records or fewer are accepted at
consecutive edges. Because the ACK buffer can hold two ranges that found no
credit, at most 18 ranges are accepted and not yet delivered as samples.

11.2 Barrier
------------

Open and move are barriers. No item accepted after one, on either port,
enters the slot stream until the barrier is done. The port buffers still
take up to two items each meanwhile. The barrier first drains every earlier append into its bank,
which takes at most 40 cycles, then scrubs the segment in ``1 << z`` cycles
(256 for 2,048 slots), and then sets the segment valid. A send event
accepted after an open therefore finds the segment valid, and no earlier
append lands in the scrubbed segment. Close and inject are not barriers.

11.3 Credits and the output queue
---------------------------------

The output queue holds 16 samples. A range takes a credit when it enters
the slot register and gives it back when its sample leaves the queue. Other
items take none. A malformed range takes no credit. A range that finds no
credit waits in the ACK port register, and every item accepted after it, on
either port, waits behind it. ``sample_ready`` low never stalls the
pipeline and no sample is ever lost. Configuration packets and loss reports
are accepted while the queue is full, as long as no range waits ahead of
them.

11.4 Pending writes and visibility
----------------------------------

A send event's record goes through an 8-entry pending-write queue on its
way to its bank. When the queue is full, or its oldest record has waited
16 cycles, the sampler inserts a write slot, which changes no outcome. The
cycles that send events and write slots take from ranges are given in
section 12.

An item is issued when the walker takes it from the slot register. This
happens two edges after its acceptance when no earlier item holds the
stream (section 11.1), and later otherwise. A range always finds the record
of a send event when it is issued 48 or more cycles after the send event
was. With no earlier item holding the stream, 48 cycles between the two
acceptances are therefore enough. A range that is issued earlier reads
either the new record or what the slot held before, and which one is not
specified. What the slot held before is the scrub record, an older record
of the slot, or a record of another connection where segments overlap.

The ACK parser acknowledges each packet number at most once for each send
event. A record is not cleared when it is retired, so a packet number
acknowledged again retires the same record again.


12. Latency and Throughput
==========================

The latency of a range is counted from the edge that accepts it to the first
edge at which ``sample_valid`` shows its sample, with ``sample_ready`` high
and no other traffic. It is ``9 + ceil(n / LANES)`` cycles for a range of
``n`` records, which is 10 cycles at ``LANES`` = 8 for up to 8 records. Up
to two reserve cycles may be added to the pipeline at placement, so a
testbench checks the specification's limit: at most 12 cycles for ranges of
up to 8 records from any bank.

Back-to-back ranges of ``LANES`` records retire ``LANES`` records per cycle.
The goal is ``LANES - 0.1`` records per cycle, measured over a window
without send events. The walk cycles that send events take from the
ranges, and the rates measured with them, are given in *drs Delivery-Rate
Sampler: Specification*, section 7.


13. Reset at the Ports
======================

``rst_n`` is sampled at the rising edge like any input. Let it be sampled
low first at edge ``t`` and high again first at edge ``u``, with ``u - t``
at least 4, the minimum reset length. A shorter reset is not supported. The
ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Behaviour
   * - ``t``
     - an item accepted at this edge is discarded, and a sample may still
       transfer
   * - ``t+1`` to ``u+3``
     - ``send_ready`` and ``ack_ready`` are low, no item is accepted
   * - up to ``t+3``
     - samples of ranges accepted before ``t`` may still transfer
   * - after ``t+3``
     - ``sample_valid`` is low until a range accepted after the reset
       produces a sample
   * - ``u+4``
     - both ready outputs are high and the first item can be accepted

A reset discards every item still in the block and every queued sample. The
samples that leave up to edge ``t+3`` are the first samples, in order, of
the ranges accepted before the reset, and none of the rest will follow.
After a reset ``sequence`` and ``dropped`` are 0, the injection arm is
clear, 16 credits are free and every segment is invalid. Connections must
be opened again, and records from before the reset are never retired. The
state words are not reset, and open writes them in full. A sender may keep
an item offered through the reset. It is then accepted at edge ``u+4`` at
the earliest, as an item after the reset.

``send_ready``, ``ack_ready`` and ``sample_valid`` are known from edge
``t+3`` of the first reset on. ``sample_data`` is not reset.


14. Transmit Bus
================

``txbus_out`` is ``txbus_in`` delayed by exactly two clock edges: the value
that ``txbus_in`` holds at edge ``k`` appears on ``txbus_out`` after edge
``k+1``, for the neighbour to sample at edge ``k+2``. The two stages are
never reset, so the delay stays two cycles during and after a reset of the
sampler, and ``rst_n`` has no effect on the bus. After power-up
``txbus_out`` is unknown until two edges have passed. While ``scan_en`` is 1
the stages are part of the scan chains.


15. Scan Ports
==============

``scan_en`` must be 0 in functional operation. With ``scan_en`` at 1 the
block shifts its 8 chains from ``scan_in`` to ``scan_out`` at up to
100 MHz, and ``scan_en`` also enables every clock gate. Scan insertion after
synthesis connects ``scan_in`` to the chains and drives ``scan_out`` from
them. Before that, ``scan_out`` is tied low.


16. Requests that Meet
======================

The outcome wherever two requests meet on one address or resource is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Back-to-back ranges on one connection
     - The second sees ``C`` after the first, with no stall. Each range is
       one update, so a round starts at most once per range and the mark
       moves once.
   * - Send event right behind a range of its connection
     - The record's snapshot holds ``C`` after the range.
   * - Range right behind a send event of its connection
     - Visibility rule of section 11.4. The range reads the new record or
       the slot's previous content.
   * - Send event and ACK item accepted at the same edge
     - The ACK item is ahead in slot order.
   * - Loss report and range of one connection in either order
     - Each sees the other's effect when it is ahead in acceptance order.
   * - Configuration against ranges in flight
     - Ranges accepted before the configuration packet use the segment and
       ``C`` as they were, including their slots before any scrub. Ranges
       accepted after it see the new segment and ``C``. After a close they
       produce a sample with ``valid`` 0 and counts 0.
   * - Open or move and send events of the connection
     - A send event accepted before the open or move acts on the old
       segment (dropped if it is not valid). One accepted after it waits
       for the barrier and is appended to the new segment.
   * - Open or move over slots with pending appends
     - Every earlier append reaches its bank before the scrub, so none
       survives in the scrubbed slots.
   * - Inject against appends
     - The first append after the inject in slot order takes the flips. A
       second inject before that append replaces the first.
   * - Two appends to one slot
     - The later one in slot order is kept.
   * - Packet number acknowledged twice for one send event
     - The record is retired again. The ACK parser must acknowledge a
       packet number at most once for each send event.
   * - A range longer than ``LANES`` records
     - Later items wait while it walks. Its result is the same as for a
       one-cycle walk.
   * - Full output queue
     - The next range waits for a credit in the ACK port register, and
       every later item of both ports waits behind it. Nothing is lost.
   * - Full pending-write queue
     - A write slot is inserted ahead of later items (section 11.4).
       Nothing is lost or reordered.
   * - Range that reaches a slot before its record is written
     - It reads the slot's previous content and classifies it by the rules
       of section 8.2. Which of the two contents it reads inside the
       48-cycle window is not specified.
   * - Overlapping segments of two connections
     - Not allowed by the software. Each slot keeps the last record or
       scrub written to it in slot order, and a range retires any record
       whose tag matches, whichever connection wrote it.
   * - Reset in mid-transfer
     - Section 13. An item accepted at edge ``t`` is discarded and the
       samples that leave form a prefix. The transmit bus keeps its two
       cycles.
   * - Reset during a barrier
     - The barrier and the segment are cleared. The scrub may be partly
       done, which no later read can see because the next open scrubs
       again.


17. Test Vectors
================

The reference model (``model/drs_model.py``) follows sections 6 to 13. Its
generator (``model/gen_cases.py``) writes the vectors under
``tests/cases/`` for the testbench.

A stimulus file ``NAME.stim`` holds one hex word per line for
``$readmemh``, 136 bits (34 hex digits) each. The word's fields are listed
below.

==========  ============  =====================================================
Bits        Field         Meaning
==========  ============  =====================================================
135:132     command       see below
131:112     argument      per command
111:0       payload       per command
==========  ============  =====================================================

The commands are listed below.

=======  ============================================================================
Command  Meaning
=======  ============================================================================
0        end
1        send event, ``payload[95:0]`` is ``send_data``, argument is the idle
         cycles (valid low) before it is presented
2        ACK item, payload is ``ack_data``, argument is the idle cycles before it
3        reset, once the previous item is accepted, ``rst_n`` low for argument
         cycles (at least 4)
4        drain, wait until every expected sample so far has arrived, then argument
         idle cycles
=======  ============================================================================

Items are presented one at a time in file order, each on its own port, and
the next one only after the previous one is accepted, so acceptance order
is file order. The generator leaves at least 48 cycles between a send event
and any range that covers its packet number, counting each item as at least
one cycle plus its idle argument, unless a case tests early ACKs on purpose
and knows the outcome.

An expectation file ``NAME.exp`` holds one hex word per line, 164 bits (41
hex digits) each: a tag in bits 163:160 and a payload in bits 159:0. The
tags are listed below.

===  ==========================================================================
Tag  Meaning
===  ==========================================================================
0    end
1    expected ``sample_data``, in order
2    reset boundary: the samples that arrive before the reset must be a prefix
     of the tag-1 words since the last boundary, and samples after it are
     checked from the next word on
===  ==========================================================================
