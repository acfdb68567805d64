======================================
margilan-sxe Interface Specification
======================================

margilan-sxe receives decoded messages from the feed decoder on a 128-bit
valid/ready link and sends derived events to the pricing cluster on eight
64-bit destination ports that run on credits. Both links are on the core clock.
The host loads the tables and reads status over an AHB-Lite slave on the fabric
clock. This document gives what you see at these ports and registers, and it is
written so that a testbench can be built from it. Structure, pipeline, clocks
and floorplan are covered by the margilan-sxe Specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.4 GHz or 1.5 GHz by speed grade
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of the clock gates, 0 in operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chains 0 to 14 core and 15 fabric
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - core
     - Message valid
   * - ``in_ready``
     - out
     - 1
     - core
     - Message ready, driven from a flop
   * - ``in_data``
     - in
     - 128
     - core
     - Message
   * - ``dst_valid``
     - out
     - 8
     - core
     - Event valid, bit d for destination d, from flops
   * - ``dst_data``
     - out
     - 512
     - core
     - Events, destination d on bits 64d+63 to 64d, from flops
   * - ``dst_credit``
     - in
     - 8
     - core
     - Credit return, bit d for destination d, one credit per cycle
   * - ``dst_link_up``
     - out
     - 1
     - core
     - High while the core domain is out of reset, from a flop
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
   * - ``ahb_haddr``
     - in
     - 17
     - fabric
     - Byte address
   * - ``ahb_htrans``
     - in
     - 1
     - fabric
     - HTRANS[1], 1 for NONSEQ or SEQ and 0 for IDLE or BUSY
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size, only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Bus HREADY
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 for OKAY, 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data

There are no other ports. Every input bit is used, ``scan_in`` only after scan
insertion. After the minimum reset the control outputs are defined:
``in_ready``, ``dst_valid`` and ``dst_link_up`` are 0, ``ahb_hreadyout`` is 1,
``ahb_hresp`` is 0 and ``scan_out`` is 0. ``dst_data`` carries meaning only
while its ``dst_valid`` bit is high, and ``ahb_hrdata`` only in the cycle that
ends a read with OKAY.


Data formats
============

Bit positions are fixed. Signed fields are two's complement.

Message
-------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 2'b01 underlying, 2'b10 strategy, 2'b00 and 2'b11 malformed
   * - 125:120
     - reserved
     - Must be zero, otherwise the message is malformed
   * - 119:116
     - lane
     - 0 to 15, a value at or above ``LANES`` makes the message malformed
   * - 115:108
     - index
     - Head-table index within the lane
   * - 107:96
     - tag
     - Copied into each event of the message
   * - 95:64
     - price
     - Signed 32 bits
   * - 63:0
     - sequence
     - Feed sequence number, checked for gaps

Head entry
----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 31:21
     - head
     - Node index of the list's first node
   * - 20:9
     - length
     - Number of nodes, 0 to 4095, 0 for an empty list
   * - 8:5
     - reserved
     - Stored and ignored
   * - 4:0
     - scale
     - Price scale s, 0 to 31

Node word
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 38:28
     - next
     - Node index of the next node
   * - 27:12
     - series
     - Series ID
   * - 11:9
     - destination
     - Destination port, 0 to 7
   * - 8:5
     - ratio
     - Leg ratio, signed 4 bits, copied into the event
   * - 4:1
     - code
     - Selects one of the lane's 16 multipliers
   * - 0
     - reserved
     - Halted-series bit, ignored in the base revision

A multiplier is a signed 16-bit value.

Event
-----

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - series
     - From the node word
   * - 47:16
     - price
     - Scaled price, signed 32 bits
   * - 15:12
     - ratio
     - From the node word
   * - 11:0
     - tag
     - From the message

Scaled price
------------

The scaled price of an event is computed from the message price, the
multiplier that the node's code selects in its lane, and the scale s of the
list's head entry.

#. Form the exact signed 48-bit product P = price x multiplier.
#. If s = 0, R = P. If s > 0, R = floor((P + 2^(s-1)) / 2^s). This adds half an
   output LSB and shifts right arithmetically, so halves round toward plus
   infinity for negative values too.
#. Saturate R to the range -2^31 to 2^31 - 1. Saturation follows rounding.

.. list-table::
   :header-rows: 1

   * - Price
     - Multiplier
     - s
     - P
     - Scaled price
   * - 3
     - 1
     - 1
     - 3
     - 2
   * - -3
     - 1
     - 1
     - -3
     - -1
   * - -5
     - 1
     - 1
     - -5
     - -2
   * - -1
     - 1
     - 1
     - -1
     - 0
   * - 1000
     - -3
     - 4
     - -3000
     - -187
   * - 1000
     - 3
     - 4
     - 3000
     - 188
   * - 123456789
     - -20000
     - 16
     - -2469135780000
     - -37676022
   * - 2147483647
     - 32767
     - 0
     - 70366596661249
     - 2147483647 (saturated)
   * - -2147483648
     - 32767
     - 0
     - -70366596694016
     - -2147483648 (saturated)
   * - -2147483648
     - -32768
     - 31
     - 2^46
     - 32768
   * - 1431655765
     - 3
     - 1
     - 2^32 - 1
     - 2147483647 (rounding reaches 2^31, then saturates)


Ingress
=======

A message is accepted at a rising edge of ``core_clk`` at which ``in_valid``
and ``in_ready`` are both high. ``in_data`` is sampled only at that edge.
``in_ready`` is low in these cases:

* the core domain is in reset, or ``dst_link_up`` has not yet risen after it,
* ``CTRL.INGRESS_ENABLE`` is 0, as it is after a core reset,
* the ingress is backed up because the lane of the waiting message has no room.

The host loads the tables and then sets ``INGRESS_ENABLE``. No message is
accepted before that, which keeps traffic off tables that hold unknown values
after power-up.

Sequence check
--------------

Every accepted message is checked in acceptance order, malformed ones
included. The first message accepted after a core reset sets the expected
number and counts no gap. After that, a message whose sequence number differs
from the previous message's number plus 1 (modulo 2^64) adds one to
``SEQ_GAPS``. The expectation is always the latest number plus 1. For example,
the numbers 5, 6, 8, 9, 9, 3 count three gaps, and 2^64 - 1 followed by 0 counts
none.

Malformed messages
------------------

A message is malformed if its kind is 2'b00 or 2'b11, its reserved bits are
not zero, or its lane is at or above ``LANES``. It is dropped, reads no head
entry, is not counted as dispatched and emits no event. ``MALFORMED`` goes up by
one per message, however many of these conditions hold.

Dispatch
--------

A good message reads its head entry, HEAD[lane][index], and counts as
dispatched for its lane (``DISPATCHED[lane]`` goes up by one) at that read. It
then joins the lane's message FIFO. A lane takes its messages in acceptance
order. When every message is for one lane and that lane walks a long list, the
block takes 12 of the lane's messages, the one being walked included, and
``in_ready`` falls at the edge that accepts the twelfth.


Expansion
=========

The lane walks the message's list. It reads length nodes, starting at the head
entry's node and following each node's next pointer. For each node it sends one
event to the node's destination, with the node's series and ratio, the scaled
price and the message's tag. The walk reads length nodes whatever the pointers
hold, so a chain that loops back is walked around again. A list never leaves
its lane's node memory.

An empty list emits nothing. When the walk controller takes it,
``EMPTY[lane]`` and ``RETIRED[lane]`` each go up by one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Goes up by one when
   * - ``DISPATCHED[lane]``
     - A good message for the lane reads its head entry. On an idle block it
       counts at the second edge after the edge that accepts the message
   * - ``RETIRED[lane]``
     - The last node read of a message has issued, or an empty list is taken.
       A message counts four edges before the event of its last node counts
       in ``EVENTS``, and an empty list at the edge at which ``EMPTY`` counts
       it. Messages of a lane retire in dispatch order
   * - ``EVENTS[lane]``
     - The lane sends an event to the crossbar, two edges before the earliest
       edge at which the event can launch on ``dst_valid``
   * - ``EMPTY[lane]``
     - An empty list is taken, at the later of the third edge after it counts
       in ``DISPATCHED`` and the edge after the message ahead of it in the lane
       counts in ``RETIRED``
   * - ``MALFORMED``
     - A malformed message is dropped. It counts at the edge at which a good
       message in its place, for a lane that takes it at once, would count in
       ``DISPATCHED``
   * - ``SEQ_GAPS``
     - The sequence check finds a gap. It counts one edge after the message
       with the gap counts in ``DISPATCHED`` or ``MALFORMED``

When the block is idle, the sum of ``EVENTS`` over the lanes equals the events
that have left on the destination ports since the last core reset.

Events of one lane to one destination leave in walk order, so the messages of
a lane keep their order at each destination. Events of different lanes at one
destination are interleaved round-robin, and their relative order is free. The
specification gives the latency from acceptance to the first event.


Destination ports
=================

``dst_valid[d]`` high for one cycle sends one event on ``dst_data[64d+63:64d]``.
A destination sends at most one event per cycle and only while it holds a
credit.

Each destination has a credit counter of 7 bits (0 to 127), which is zero after
a core reset. ``dst_credit[d]`` high for one cycle returns one credit, and
high in consecutive cycles returns one credit per cycle. The counter follows
these rules:

* a credit sampled while ``dst_link_up`` is low is ignored,
* a credit that arrives while the counter is 127 is dropped and sets
  ``CREDIT_ERR[d]``, which stays set until a core reset (if an event leaves
  in the same cycle, either outcome is allowed),
* a credit returned and an event sent in the same cycle cancel.

``dst_link_up`` is high while the core domain is out of reset. It falls within
3 ``core_clk`` cycles after ``core_rst_n`` falls, and it rises a fixed number
of ``core_clk`` cycles, at most 8, after ``core_rst_n`` rises.

The pricing cluster must keep to this credit rule. It returns credits only
while ``dst_link_up`` is high and clears its count of credits held by the
block when ``dst_link_up`` falls. After ``dst_link_up`` rises, it returns one
credit for each free entry of its buffer. An entry that still holds an event
sent before the reset returns its credit only when it empties. Its pool per
destination must not exceed 127.

You can check the block against this rule at the ports. After each rise of
``dst_link_up``, the events sent on destination d never exceed the credits
returned on d while ``dst_link_up`` was high since that rise. Credits returned
before a fall are void after it, whether or not they were counted.


Host interface
==============

The slave follows AHB-Lite with 32-bit word accesses only.

* An address phase is taken at a ``fabric_clk`` edge at which ``ahb_hsel``,
  ``ahb_htrans`` and ``ahb_hready`` are high.
* OKAY ends a data phase with ``ahb_hreadyout`` high and ``ahb_hresp`` low.
  Wait states hold ``ahb_hreadyout`` low with ``ahb_hresp`` low.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every cycle that is not a
  data phase of this slave.
* ERROR takes two cycles, first ``ahb_hreadyout`` low with ``ahb_hresp`` high,
  then ``ahb_hreadyout`` high with ``ahb_hresp`` high.
* Writes are posted into a one-entry buffer. ``ahb_hwdata`` is sampled in the
  first cycle of the data phase. A write gets OKAY after three wait states, or
  later if the buffer is still busy then. The buffer is free at most 7
  ``fabric_clk`` cycles plus 10 ``core_clk`` cycles after the OKAY of a write,
  and at most 2 ``fabric_clk`` cycles plus 4 ``core_clk`` cycles after the OKAY
  of a read. A write whose address phase comes after that gets exactly three
  wait states. The wait states let a fabric reset stop a write whose data the
  master drove while going into reset (see Resets).
* A read inserts wait states until its data has returned across the bridge.
* Accesses are carried out in bus order. A read is answered only after all
  earlier writes have been carried out in the core domain.
* No register clears on read, and reading a register changes nothing.

An access gets ERROR in these cases:

* ``ahb_hsize`` is not 3'b010, or ``ahb_haddr[1:0]`` is not zero,
* the address is not in the register map, which includes the addresses of
  lanes at or above ``LANES``,
* a read of a write-only address, or a write of a read-only register,
* the core domain is in reset as the fabric side sees it (see Resets),
* the address phase falls while the slave itself is in reset (see Resets).

Register map
------------

Addresses are byte addresses. "W" marks a write-only table, "R" a read-only
register. Counters are 32 bits, wrap, are cleared by a core reset and never
clear on read. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 30 18 7 12 33

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00000 + lane x 0x2000 + index x 4
     - NODE[lane][index]
     - W
     - none
     - Writes node word {NODE_HI[6:0], hwdata[31:0]}, index 0 to 2047
   * - 0x10000 + lane x 0x400 + index x 4
     - HEAD[lane][index]
     - W
     - none
     - Head entry, index 0 to 255
   * - 0x12000 + lane x 0x40 + code x 4
     - MULT[lane][code]
     - W
     - none
     - Multiplier in hwdata[15:0], bits 31:16 ignored
   * - 0x13000
     - CTRL
     - RW
     - 0
     - Bit 0 INGRESS_ENABLE
   * - 0x13004
     - NODE_HI
     - RW
     - none
     - Bits 6:0, node word bits 38:32 for NODE writes
   * - 0x13008
     - MALFORMED
     - R
     - 0
     - Malformed messages
   * - 0x1300C
     - SEQ_GAPS
     - R
     - 0
     - Sequence gaps
   * - 0x13010
     - CREDIT_ERR
     - R
     - 0
     - Bits 7:0, bit d set by a credit overflow on destination d
   * - 0x13014
     - CONFIG
     - R
     - ``LANES``
     - Bits 3:0, the lane count
   * - 0x13100 + lane x 0x20
     - DISPATCHED[lane]
     - R
     - 0
     - Messages dispatched to the lane
   * - 0x13104 + lane x 0x20
     - RETIRED[lane]
     - R
     - 0
     - Messages retired by the lane
   * - 0x13108 + lane x 0x20
     - EVENTS[lane]
     - R
     - 0
     - Events sent by the lane
   * - 0x1310C + lane x 0x20
     - EMPTY[lane]
     - R
     - 0
     - Empty lists taken by the lane
   * - 0x13110 + lane x 0x20
     - LANE_FLAGS[lane]
     - R
     - 0
     - Bit 0 HALTED, sticky halted-series flag, 0 in the base revision

"Reset 0" means cleared by a core reset. A fabric reset changes no register.

Loading the tables
------------------

The node memories, head tables, multipliers and ``NODE_HI`` have no reset and
hold unknown values after power-up. Before you set ``INGRESS_ENABLE``, write
all head entries, nodes and multipliers that traffic will reach. The tables are
write-only and cannot be read back.

A node word is 39 bits wide. Write its bits 38:32, the upper seven bits of the
next pointer, to ``NODE_HI``, then write bits 31:0 to NODE[lane][index]. That
write commits all 39 bits at once. ``NODE_HI`` keeps its value, so nodes that
share the same upper bits need it written only once. It is shared by all lanes.

Rewriting a list
----------------

A message that has read its head entry walks the list it found, even if the
head entry is rewritten before the walk starts. To replace a list and reuse its
nodes, follow these steps.

#. Build the new chain in free nodes.
#. Write the new head entry.
#. Read ``DISPATCHED[lane]`` and keep the value as D.
#. Read ``RETIRED[lane]`` until RETIRED - D, taken modulo 2^32 as a signed
   32-bit number, is zero or more.
#. Rewrite the old nodes as you need.

This works because a message counts as dispatched when it reads its head entry,
so each message that read the old head is counted in D. Messages of a lane
retire in dispatch order, and a retired message reads no more nodes. Events of
a retired message that are still in flight carry their node data with them.


Resets
======

The specification's minimum length of each reset is 32 ``core_clk`` cycles
and 8 ``fabric_clk`` cycles, whichever is longer in time. Both clocks must run
during a reset. ``fabric_clk`` may stop outside a reset. The core domain and
its traffic go on, and a host access in progress completes once the clock runs
again.

Core reset
----------

* ``in_ready``, ``dst_valid`` and ``dst_link_up`` fall at the same
  ``core_clk`` edge, within 3 cycles after ``core_rst_n`` falls, and credits
  are ignored from then on. No event is sent while ``dst_link_up`` is low.
* Messages and events inside the block are discarded. For the messages
  accepted before ``in_ready`` fell, the events that have left form, for each
  lane and destination, the first part of the walk order. Each event that
  leaves is correct and leaves only once.
* The counters, ``CTRL``, the credit counters and ``CREDIT_ERR`` are cleared.
  The tables, the multipliers and ``NODE_HI`` keep their values.
* The first message after the reset starts the sequence check afresh.
* ``dst_link_up`` rises at most 8 ``core_clk`` cycles after ``core_rst_n``
  rises. ``in_ready`` stays low until the host sets ``INGRESS_ENABLE`` again.

The fabric side sees the core's state through a two-flop synchronizer on
``fabric_clk``. This copy follows ``dst_link_up``. An address phase taken while
the copy is low gets ERROR. Counted in ``fabric_clk`` rising edges after a
change of ``dst_link_up``, an address phase at the first two edges still sees
the old state, one at the third edge may see either, and one at the fourth or
later sees the new state. An address phase in the first fabric cycle after
``core_rst_n`` rises gets ERROR.

An access taken before the fabric side sees the reset completes after the
reset ends. A posted write is then carried out, so a ``CTRL`` write in flight
takes effect after the reset. A read waits and returns the register's value
after the reset.

Fabric reset
------------

* The slave and the fabric half of the bridge return to idle. The core domain,
  its registers and the tables are unaffected, and traffic goes on.
* While the slave is in reset, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0,
  except that an address phase taken during the reset gets the two-cycle ERROR.
* The slave's synchronized reset ends two edges after ``fabric_rst_n`` rises.
  An address phase at either of the first two ``fabric_clk`` edges that sample
  ``fabric_rst_n`` high gets ERROR. From the third edge on, accesses are served
  normally.
* An address phase at either of the first two edges that sample
  ``fabric_rst_n`` low is abandoned. A write taken there is not carried out,
  and the response to either kind of access is free.
* A transfer in progress when ``fabric_rst_n`` falls is abandoned. A write
  that had not finished, whether it was in its data phase, held for a busy
  buffer or posted with its handshake under way, is carried out once or not at
  all, and which one is free. If it is carried out, it writes the value that
  ``ahb_hwdata`` showed in the first cycle of its data phase. A value that the
  master drives on ``ahb_hwdata`` after the reset falls is never written,
  although the slave's own synchronized reset asserts only two edges later.
  Repeat the last write after a fabric reset.

When both resets are asserted together, each of these rules applies, and an
access in the first cycle after both end gets ERROR.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Host node write and a walk reading the same node in the same cycle
     - The walk reads either the whole old or the whole new 39-bit word. The
       order is free
   * - Host node write and a walk of the same lane
     - The write takes one node-memory cycle. The walk pauses for that cycle
       and resumes where it stopped, with no event lost or repeated
   * - Host head write and a message reading the same entry
     - The message gets either the whole old or the whole new entry. The order
       is free. The dispatcher loses one cycle
   * - Host multiplier write and a node stage using that entry
     - The event uses either the old or the new multiplier. The order is free
   * - Head rewrite and messages already dispatched
     - They walk the old list. Reuse its nodes only as given in Rewriting a
       list
   * - ``NODE_HI`` write and a NODE write
     - Carried out in bus order
   * - Clearing ``INGRESS_ENABLE`` during traffic
     - ``in_ready`` falls one cycle after the write takes effect in the core,
       before a read that follows the write on the bus is answered. Messages
       accepted until then are expanded in full
   * - Events of several lanes for one destination
     - One event is granted per cycle. While several lanes wait, each is
       granted once before any is granted again. Which lane goes first is
       free, and the order within a lane is kept
   * - A message whose lane has no room
     - ``in_ready`` falls. Messages for other lanes wait behind it
   * - Credit return and event on one destination, or a credit at a full
       counter or with the link down
     - As given in Destination ports
   * - Queue read of the entry being written
     - Never happens. New events go to the two-entry output stage while the
       queue memory is nearly empty. The memory model returns X for such a
       read, so a fault would show as X on ``dst_data``
   * - Status read and a counter that is counting
     - The read returns the whole 32-bit value of one cycle between the
       address phase and the response
   * - Host access during or just after a reset
     - As given in Resets


Throughput at the ports
=======================

With traffic spread across destinations, the block sustains one event per
lane per cycle, as the specification states. With a random destination for
each node, an event waiting at the head of a lane's crossbar FIFO blocks the
events behind it.

The bench run ``+test=random_dest`` in the release run ``signoff-5`` measured
4.246 events per cycle with eight lanes, about 0.53 of the full rate of 8. The
figure belongs to this traffic: lists of 1 to 24 nodes over 24-node chains, a
random destination for each node, and 64 credits per destination that the
cluster returns as soon as each event arrives. Plan on this rate, not on one
event per lane per cycle, for traffic whose legs are not spread across
destinations.


Halted-series ECO revision
==========================

The ECO revision behaves as the base revision except as given here. Read
``CONFIG.HALTED_SERIES`` to tell the revisions apart.

Halted legs
-----------

Bit 0 of the node word marks a halted series. The walk reads such a node as
any other, follows its next pointer and counts it against the list length, but
sends no event for it. The other legs of the message are sent as usual, in
walk order. A message whose legs are all halted sends no event.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - In the ECO revision
   * - ``DISPATCHED[lane]``
     - Unchanged
   * - ``RETIRED[lane]``
     - Unchanged. A message whose legs are all halted retires when its last
       node read issues
   * - ``EVENTS[lane]``
     - Counts the events sent, so a halted leg is not counted
   * - ``EMPTY[lane]``
     - Unchanged. It counts lists of length 0 only

On an idle block, a message whose first k legs are halted launches its first
event 11 + k cycles after it is accepted. The lane walks one node per cycle
whether a leg is halted or not. The events per lane per cycle at the ports
therefore fall with the share of halted legs, while events plus halted legs
per lane per cycle stay at the full rate.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 30 18 7 12 33

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x13014
     - CONFIG
     - R
     - ``LANES | 0x100`` (0x108 with 8 lanes)
     - Bits 3:0, the lane count. Bit 8 HALTED_SERIES, 1 in the ECO revision
       and 0 in the base revision
   * - 0x13110 + lane x 0x20
     - LANE_FLAGS[lane]
     - RW1C
     - 0
     - Bit 0 HALTED. Writing 1 to bit 0 clears it, writing 0 leaves it.
       Bits 31:1 read 0 and ignore writes

``HALTED`` is set by the edge at which the lane drops a halted leg and stays
set until it is cleared by a write of 1 or by a core reset. A fabric reset
leaves it as it is. A write of ``LANE_FLAGS`` is answered OKAY in the ECO
revision and ERROR in the base revision. The other ERROR rules are unchanged.

A clear is a posted write. It takes effect once it has crossed the bridge,
and a read that follows it on the bus returns the value after the clear. A
read of ``LANE_FLAGS`` returns the flag of one cycle between its address phase
and its response, so a leg dropped in that time may or may not be seen. A leg
dropped before the read's address phase is seen, unless a clear of the flag
comes before the read on the bus and the leg dropped after that clear's
address phase. Such a leg may or may not be seen, because the clear takes
effect at a time that the bus does not show.

Changing a halt in traffic
--------------------------

You may rewrite bit 0 of a node while messages that walk it are in flight, to
halt a series or to lift a halt. Keep the other 38 bits of the word as they
are (write ``NODE_HI`` first if it holds another value). Such a write applies
to every node read after it reaches the core. For a message accepted before
the write, the leg may be sent or not, and either outcome is correct. Every
message accepted after the response to a host read that follows the write on
the bus walks the node with its new bit 0. Rewriting other fields of a node
in use still follows Rewriting a list.

To check that no stale halt is left, lift the halts, read
``DISPATCHED[lane]`` as D, wait until ``RETIRED[lane]`` has reached that value
(RETIRED - D >= 0, in signed 32-bit arithmetic), write 1 to
``LANE_FLAGS[lane]`` and let traffic walk the lists. ``HALTED`` then reads 0
unless a walked node still has bit 0 set.

Requests that meet in the ECO revision
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A halted leg dropped in the cycle in which a clear of ``LANE_FLAGS``
       takes effect
     - The flag stays set
   * - Status read of ``LANE_FLAGS`` and a dropped leg
     - The read returns 1 if the flag was already set, as given in Registers,
       and otherwise 0 or 1. The order is free
   * - Node write that changes only bit 0, and messages in flight that walk
       the node
     - As given in Changing a halt in traffic
   * - Clear of ``LANE_FLAGS`` in flight at a core reset
     - Carried out after the reset, on a flag that the reset has cleared
   * - Clear of ``LANE_FLAGS`` cut by a fabric reset
     - Carried out once or not at all, as for any posted write. Repeat it
