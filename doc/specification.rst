==========================
margilan-sxe Specification
==========================

margilan-sxe is the underlying-to-series expansion engine of the options feed
handler. It takes decoded underlying and strategy messages from the feed
decoder and expands each one into a derived event for every series or leg on
the message's list. Eight lanes walk linked lists held in SRAM at one node per
cycle, scale the message price for each node, and pass the events through an
8x8 crossbar into eight destination queues. The queues drain over credit-based
ports to the pricing cluster. An AHB-Lite slave on the fabric clock loads the
tables and reads status. The chip carries four identical slices of the block,
one per feed partition.

The block is built in ASAP7 as one flat level named ``margilan_sxe``, with
about 82,000 standard cells and 24 SRAM macros, and runs its core at 1.4 GHz
or, in the faster speed grade, at 1.5 GHz.
The lane's critical loop is local to its node memory, so nothing is gained by
hardening the lane as a separate level. What you see at the ports, the data
formats and the register map are given in the margilan-sxe Interface
Specification.


Operation
=========

A message names its list by a lane number and an index into that lane's head
table. The ingress checks the message, reads the head entry and dispatches the
message with the list head, length and price scale to the lane. The lane walks
the list at one node per cycle. For each node it multiplies the message price
by the multiplier that the node's code selects, rounds and saturates the
result, and sends an event to the crossbar. The crossbar routes the event to
the node's destination queue, and the queue sends it on the destination port
once the pricing cluster has returned a credit. Underlying and strategy
messages are expanded the same way.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Instances
     - Contents
   * - ``sxe_ingress``
     - 1
     - Input register and skid buffer, sequence check, lane decode, the eight
       head tables, dispatch to the lanes under message credits
   * - ``sxe_lane``
     - ``LANES``
     - Message FIFO, walk controller, node memory, multiplier table (16
       entries of 16 bits in flops), scaler, event link, lane counters
   * - ``sxe_scaler``
     - 1 per lane
     - Three-stage signed 32x16 multiply with rounding and saturation
   * - ``sxe_crossbar``
     - 1
     - An input FIFO per lane, and a round-robin arbiter and output register
       per destination
   * - ``sxe_dest_queue``
     - 8
     - Queue memory, two-entry output stage, output register, credit counter
   * - ``sxe_host_ahb``
     - 1
     - AHB-Lite slave in the fabric domain
   * - ``sxe_host_bridge``
     - 1
     - Four-phase handshake between the clocks, with held address, write data
       and read data
   * - ``sxe_host_regs``
     - 1
     - Table writes, control and status in the core domain
   * - ``margilan_sxe``
     - top
     - Unit instances, ``dst_link_up``, scan ports

The memories, clock gates and synchronizers sit behind wrappers:
``sxe_node_ram``, ``sxe_head_ram`` and ``sxe_queue_ram`` for the macros,
``sxe_clock_gate`` for the integrated clock-gating cell, ``sxe_sync`` for a
two-flop synchronizer and ``sxe_reset_sync`` for the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - Node memory, 2048 x 39
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 8
     - 27,096
   * - Head table, 256 x 32
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
     - 2,809
   * - Destination queue, 64 x 64
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - 1,873
   * - Total
     -
     -
     - 24
     - 31,778

The kit's behavioural models of some macros have wrong ports or none, so
each wrapper's memory has a separate simulation model. A model returns X on
its read data after a clock edge with the enable low, and the register file
returns X for a read of the address written in the same cycle. The design
depends on neither. Each wrapper clocks its memory through its own clock gates
(see Clock gating), so a memory sees no edge in a cycle without an access.

Lane count
----------

``LANES`` defaults to 8 and can be set from 4 to 8. It is set after the first
synthesis to come nearest the 82,000-cell estimate. A lane with its share of
the crossbar is about 9,000 cells, and four lanes give about 45,000. A ninth
lane is not offered, because nine lanes cannot each send one event per cycle
into eight destinations (at most 8/9 of full rate) and a fifth lane column does
not fit a band of the floorplan. The crossbar has ``LANES`` inputs and always
eight outputs. The floorplan below is drawn for eight lanes. Any other count
needs its outline and bands derived again and reviewed before the outline is
frozen.


Pipeline and latency
====================

Latency is counted from the rising edge of ``core_clk`` that accepts a message
(``in_valid`` and ``in_ready`` both high) to the edge that launches its first
event on ``dst_valid``. It is measured on an idle block, with all FIFOs and
queues empty, a credit held for the destination and no host write in progress.
The specification's limit is 14 cycles. The pipeline below uses 11, which
leaves 3 for transport registers that placement may call for.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - Message captured in the input register
   * - 1
     - Lane decoded, dispatch credit taken, head-table address sampled
   * - 2
     - Head entry and message registered for the lane
   * - 3
     - List staged beside the walk controller, bypassing the message FIFO when
       it is empty
   * - 4
     - Node memory samples the head address
   * - 5
     - Node word and its multiplier (16:1 select by code) registered
   * - 6, 7
     - Two multiplier stages
   * - 8
     - Shift, round and saturate, event registered in the lane
   * - 9
     - Event written into the crossbar input FIFO, bypassing it when empty
   * - 10
     - Arbitration, crossbar output register
   * - 11
     - Queue output register, bypassing an empty queue, drives ``dst_valid``
       and ``dst_data``

Transfers between floorplan regions are registered at both ends. A
transport register added by placement goes on the dispatch link (edges 2 to
3), the event link (edges 8 to 9) or the crossbar output (edges 10 to 11), and
each one adds a cycle to the latency. The workload prints the latency of its
first message as ``FIGURE latency_cycles N``, and N must not exceed 14. On an
idle block the latency is the same for every lane and destination, 11 cycles
in this revision, and the bench checks it for each destination.

Walk loop
---------

The walk is the one single-cycle SRAM loop in the block. The next pointer,
which sits in the node word's top bits, goes from ``rd_out`` through an
address mux back to ``addr_in`` of the same memory. The mux selects the next
pointer, the staged head of the next list, a held address, or the address of a
host write. Its selects come only from registers, so the loop contains one mux
level. The next list's head is staged while the current list is walked, so
lists follow each other without a bubble.

In each cycle in which the walk does not issue a read, the held address
register takes the address that the walk meant to issue. That is the next
pointer inside a list and the staged head at a list boundary. The staged list
is kept until its first read issues. This is needed because the memory's read
data is undefined after a cycle with the enable low, and a walk that paused
after a list's last node must not resume from that node's unused next field.
The list length bounds the walk, so a corrupt chain cannot hang a lane.

The pins of the loop lie on the macro's west edge. The next-pointer outputs
``rd_out[38:28]`` are between 49.8 and 67.5 um above the macro's lower edge
and ``addr_in[10:0]`` between 140.6 and 158.4 um, so the loop carries 73 to
109 um of wire along the lane column. Of the 693 ps that the core period
leaves after setup uncertainty, the memory's access time (218 ps) and address
setup (50 ps) take 268 ps, which leaves about 425 ps for the wire, the mux and
its buffers. These memory figures come from a typical-only model and are
estimates.


Flow control and throughput
===========================

Flow control between floorplan regions uses credits, never a combinational
ready. Two credit loops set the FIFO depths. Each loop below is counted in
core cycles from the edge at which a credit is spent to the first edge at
which the same credit can be spent again. Each register that the RTL or
placement adds on the forward link or on the credit return lengthens the loop
by one cycle, and the depths below leave room for that.

Message credits
---------------

The ingress holds ``MSG_FIFO_DEPTH`` = 8 credits per lane, one per entry of the
lane's message FIFO. The lane returns a credit each time a list leaves for the
staged-list register, whether from the FIFO or by bypass.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1
     - Credit spent, head-table address sampled
   * - 2
     - Message registered for the lane
   * - 3
     - List staged or written into the FIFO, credit pulse launched
   * - 4
     - Credit pulse registered at the ingress
   * - 5
     - Credit count updated
   * - 6
     - Same credit spent again

The loop is 5 cycles. A lane needs one message per cycle only when it walks
lists of one node or empty lists, and 5 credits are enough for that. The
depth of 8 leaves 3 cycles for added registers on the dispatch link or the
credit return. The remaining entries absorb bursts of messages for a lane that
is walking a long list. When the lane at the head of the ingress has no credit,
``in_ready`` falls and messages for other lanes wait behind it.

Crossbar credits
----------------

Each lane has a crossbar input FIFO of ``XBAR_FIFO_DEPTH`` = 16 entries. A lane
issues a node read only while the free entries it knows of exceed the events in
flight in its stages. The in-flight count is the sum of the lane's stage
valid bits from the node read to the event register, so a leg dropped between
the node read and the crossbar releases its entry without any credit repair.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 4
     - Node read issued, FIFO entry reserved
   * - 5 to 8
     - Node, two multiplier and event stages
   * - 9
     - Crossbar input FIFO written
   * - 10
     - Event moved to the crossbar output register, credit pulse launched
   * - 11
     - Credit pulse registered at the lane
   * - 12
     - Free-entry count updated
   * - 13
     - Same entry reserved again

The loop is 9 cycles. With the 3 transport registers that the latency limit
allows on the event link it becomes 12. The depth of 16 covers that and leaves
4 more cycles for registers on the credit return, which runs the same distance
as the event link but is not on the latency path. To check the loop on the
RTL, walk a list of 16 or more nodes to an uncontended destination. The lane
must issue a node read at each edge.

Destination queues and credits
------------------------------

Each destination arbiter grants one lane per cycle, round-robin among the
lanes whose FIFO head is for that destination, and only while the queue reports
room for one more event. The room signal is registered. The queue counts the
events it holds plus the event that the arbiter grants in the current cycle,
which enters the queue one cycle later, and reports room while that count is
63 or less, so the one event that the arbiter may grant in the cycle in which
it sees room still fits. A queue holds 64 events in all, counting the two in
its output stage, whether its events arrive on consecutive cycles or with
gaps, so two words of its memory are never used. The output stage keeps the queue memory off the path to the port, and
it also means the queue never reads an entry in the cycle in which that entry
is written.

Each destination sends at most one event per cycle while it holds a credit
from the pricing cluster. Credits are registered on entry, so a credit
sampled at an edge can launch an event two edges later at the earliest. To run a
destination at full rate, the cluster's pool for it must cover the cluster's
turnaround plus these two cycles. The turnaround is the core cycles from the
edge that launches an event to the edge that samples the credit the cluster
returns for it. The credit counter holds up to 127, which limits the pool to
127 per destination. When a queue fills, its arbiter stops granting, the lanes
behind it stop on crossbar credits, and their walks pause. No event is
dropped.

Stall count
-----------

The credits and entries above are checked by an exact count of the events
that a lane passes into a stalled destination. The pricing cluster stops
returning credits and draining, and each lane walks a long list to a
destination that no other lane uses. The lane's ``EVENTS`` count must grow by
exactly the credits that the destination held, plus the 64 events of the
destination queue and the 16 entries of the lane's crossbar FIFO, and then
stay. A crossbar credit or a queue entry that is lost leaves the count short.

The base bench makes this count at the end of ``test=random``, after the run's
random traffic and core resets, for every pair of lane and destination (lane
L to destination L + k, for k from 0 to 7). It then counts again with events
that reach each queue with gaps: each lane sends one-node lists, the lanes in
turn with random gaps, and the credits held plus 84 messages per lane. A
queue that holds back an entry for a grant that is not in flight leaves this
count one short.

Throughput
----------

The ingress link carries one message per cycle, so eight lanes at full rate
need lists of eight or more nodes on average. Traffic is spread across
destinations when no two lanes target one destination in the same cycle. The
sustained workload is built that way, with the pricing cluster returning
credits at full rate. It prints the figures below.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Figure line
     - Definition
     - Goal
   * - ``FIGURE events_per_lane_cycle X``
     - Events at the destination ports, divided by ``LANES`` times the cycles
       from the first to the last event
     - at least 0.99
   * - ``FIGURE latency_cycles N``
     - The latency defined above, for the workload's first message
     - at most 14

With destinations drawn at random, an event waiting at the head of a lane's
FIFO blocks the events behind it, so the block delivers well under eight events
per cycle. That rate is measured separately and stated in the interface
specification.

Host writes take cycles from the traffic. A node write takes one node-memory
cycle from its lane, and the walk resumes from its held address. A head write
takes the head-table port from the dispatcher for one cycle. Each write needs a
full handshake across the bridge, about 6 fabric cycles (15 ns, 21 core
cycles), so a lane that the host loads without pause loses at most one cycle
in 21.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``core_clk``
     - 0.714 ns (1.4 GHz) or 0.666 ns (1.5 GHz), see Speed grades
     - 10 ns
     - 21 ps
     - 8 ps
   * - Fabric
     - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous in ``func``. Only the host path crosses
between them. The bridge carries a request to the core and an acknowledge back,
each through a two-flop synchronizer, and the core's reset state reaches the
fabric side through a third. The held address, write data and read data change only while the
receiving side is not using them, and they are read only after the
synchronized handshake shows them stable, so they cross without
synchronizers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - Rated, asynchronous
     - Operation and scan capture
   * - ``shift``
     - 1
     - Both 10 ns (100 MHz)
     - Scan shift

Each mode has a separate set of constraints. In ``shift`` the tester drives
both clock ports at 100 MHz and ``scan_en`` is held at 1 by case analysis. Capture uses
the functional clocks, so the ``func`` constraints time it.

Resets
------

Each domain has an active-low reset port, ``core_rst_n`` and
``fabric_rst_n``. Each is synchronized in its domain by a two-flop
synchronizer that asserts its reset two cycles after the port falls and
releases it two cycles after the port rises. Both clocks must run while a
reset is asserted. Every flop resets synchronously, because no ASAP7 scan flop
has an asynchronous reset.

A reset clears the control state of its domain only. Storage that holds
data and not control carries no reset, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - State
     - Domain
     - Core reset
     - Fabric reset
   * - Stage valid bits, FIFO and queue pointers, walk state, credit counters,
       status counters, ``CTRL``, the link state behind ``dst_link_up``
     - core
     - cleared
     - kept
   * - Node memories, head tables, multiplier tables, ``NODE_HI``
     - core
     - kept
     - kept
   * - FIFO and queue data entries
     - core
     - kept
     - kept
   * - Bridge acknowledge
     - core
     - cleared
     - kept
   * - Bridge read data held for the fabric side
     - core
     - kept
     - kept
   * - AHB slave state, bridge request
     - fabric
     - kept
     - cleared
   * - Bridge held address and write data
     - fabric
     - kept
     - kept

Because only the handshake flops of the bridge are reset, a posted write or a
read in flight when the core domain resets completes after the reset ends. The
four-phase handshake returns to idle from either side's reset. After a fabric
reset the core side sees the request fall and drops its acknowledge. After a
core reset a request still held by the fabric side is served again, which is
harmless because a repeated table write or status read changes nothing.

No port accepts a transfer while the logic behind it is in reset.
``in_ready``, ``dst_valid`` and ``dst_link_up`` are low and returned credits
are ignored. The host path answers with ERROR. The interface specification
gives the cycle-level rules.

Minimum reset length
--------------------

A reset must last long enough for its synchronizer and clock gates to act,
and for the other domain to see it through the bridge. The fabric side must see
a core reset so that it answers new accesses with ERROR. The core side must see
a fabric reset and drop its acknowledge before the fabric half leaves reset, so
that the first handshake after the reset starts from idle. The table counts each
step in cycles of the clock that performs it. A synchronizer crossing takes at
most 3 cycles of the receiving clock, one to capture and two to settle.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Core reset
     - Fabric reset
   * - Reset synchronizer asserts
     - 2 core
     - 2 fabric
   * - Clock gates open for the reset
     - 1 core
     - 1 fabric
   * - Clearing edge
     - 1 core
     - 1 fabric
   * - Other domain sees the reset (core state copy, or request falls)
     - 3 fabric
     - 3 core
   * - Core drops its acknowledge
     -
     - 1 core
   * - Fabric side sees the acknowledge fall
     -
     - 3 fabric
   * - Total
     - 4 core + 3 fabric
     - 7 fabric + 4 core
   * - At rated clocks
     - 10.4 ns
     - 20.4 ns

The specification's rule covers both resets with one figure. Hold each reset
asserted for at least 32 ``core_clk`` cycles and at least 8 ``fabric_clk``
cycles, whichever is longer in time. At the rated clocks that is 32 core
cycles, or 22.9 ns. The rule covers the longer need, 7 fabric and 4 core
cycles, at any ratio of the clocks. If the 32 core cycles are the longer term,
a core cycle is at least a quarter of a fabric cycle, so 28 of them cover the 7
fabric cycles and 4 remain. If the 8 fabric cycles are the longer term, a
fabric cycle is longer than 4 core cycles, so the eighth covers the core part.
The margin over the core domain's need of 4 cycles leaves room for a registered
reset distribution to the lane columns. The testbench applies resets of this
length.

Clock gating
------------

Clock gates are instances of ``sxe_clock_gate``, a latch-based integrated
clock-gating cell whose test enable is ``scan_en``. The gates follow these
rules.

#. A gate in front of flops that reset has the enable ``own_enable | rst``, so
   the flops behind it are clocked while their domain's reset is asserted.
   Without this, flops behind a closed gate keep random values through the
   reset.
#. A gate in front of unreset storage opens only for that storage's write
   enable, and the write enable is forced low while the domain's reset is
   asserted. A core reset therefore never writes the multiplier tables,
   ``NODE_HI`` or the held read data.
#. A gate serves either flops that reset or unreset storage, never both.
#. Gates that synthesis infers take the flop's whole load condition as their
   enable. That condition contains the synchronous reset, so they meet rule 1.
#. Every memory clock pin has a gate of its own in the memory's wrapper,
   enabled by the access that uses the pin: ``ce_in`` for a head table or a
   node memory, ``wen_in`` for a queue's write clock and ``ren_in`` for its
   read clock. The gate's enable is the memory's own, so a memory sees an edge
   exactly in the cycles in which it is accessed, in reset or out of it. A
   memory with its enable low does nothing, and every memory output is used
   only in the cycle after a read, so the gates change no cycle at the ports.

Scan
----

Full scan is inserted after synthesis. Flops are swapped for SDFH scan flops
after the floorplan and stitched by location after global placement. There are
16 chains, none of which crosses a clock domain, so no lock-up latches are
needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Scan in
     - Scan out
   * - 0 to 14
     - core
     - ``scan_in[14:0]``
     - ``scan_out[14:0]``
   * - 15
     - fabric
     - ``scan_in[15]``
     - ``scan_out[15]``

The core flops are divided evenly among chains 0 to 14. In the RTL the scan
ports are present, ``scan_in`` is unread and ``scan_out`` is tied low.


Floorplan
=========

Outline
-------

The outline is tall, near 3:1, and sits between two neighbouring blocks. It
is set at RTL freeze from the synthesized cell area, scan flops included, plus
the 31,778 um2 of macros at a starting utilization of 60%.

.. math::

   A_{core} = \frac{A_{cells} + 31\,778\ \mu m^2}{0.60}, \qquad
   H = \max\left(\sqrt{3 A_{core}},\ H_{min}\right), \qquad
   W = \max\left(\frac{A_{core}}{H},\ W_{min}\right)

Both sides are rounded up to whole placement rows (0.27 um) and sites
(0.054 um). The planned outline is 156 um wide and 468 um tall (73,008 um2),
which corresponds to 12,027 um2 of cells. Each further 1,000 um2 of cells
adds about 5.3 um of height and 1.8 um of width.

At RTL freeze (commit 349b7d8) synthesis gave 14,159 um2 of cells with every
flop counted as its scan twin. The core is therefore 159.84 um wide and
479.52 um tall (3.00:1), 76,646 um2 at 59.9% utilization, inside a die of
164.16 by 483.84 um, which the specification's limits now bound. The layout
settings hold this outline (``CORE_OUTLINE``), so that a later change of the
netlist cannot move it. The floorplan script still derives the outline from
the netlist and prints it beside the frozen one.

The height must hold the macro stack of two node-memory bands and the central
band, and the width must hold four lane columns, so :math:`H_{min}` and
:math:`W_{min}` are derived from the macros below. If the area comes
out smaller than planned, the central band gives up height first and the aspect
stays near 3:1.

Bands
-----

A node-memory band holds four node memories side by side, each with its lane's
logic column on its west side. The macro is 166.6 um tall. A halo of six rows
(1.62 um) above and below gives 169.8 um, which rounds up to 630 rows, so a
band is 170.1 um tall. Its width is four times the macro's 20.33 um plus a
logic column of about 16 um, 145.3 um, so :math:`W_{min}` is about 146 um.

The central band holds two rows of four head tables on its west side. The head
table is 42.0 um tall, so the two rows and their halos need 90.5 um, which is
the central band's floor. The queues (28.0 um tall) sit in two rows as well
and need less. At the planned outline the central band is 468 - 2 x 170.1 =
127.8 um tall. :math:`H_{min}` is therefore 430.7 um. At 3:1 the width floor
binds first. Below about 6,600 um2 of cells the outline stops shrinking at
about 146 x 438 um, and the utilization falls below 60%.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Region
     - Height
     - Contents
   * - North band
     - 170.1 um
     - Lanes 0 to 3, west to east, each a logic column of about 16 um west of
       its node memory
   * - Central band
     - 127.8 um (planned)
     - The input register and dispatcher in the west, between two rows of
       head tables (lanes 0 to 3 in the north row, 4 to 7 in the south row).
       The crossbar input FIFOs and arbiters, the host slave, bridge and
       status in the middle. The queues in the east in two rows (destinations
       0 to 3 north, 4 to 7 south), with the credit counters and output
       registers
   * - South band
     - 170.1 um
     - Lanes 4 to 7, arranged as in the north band

The macros stay in the library orientation (R0), with all their pins on the
west edge on M4: ``rd_out`` on the lowest 68 um, the write data above it and
the address, enables and clock on the top 26 um. Because the macros are not
flipped, the north band faces the central band with the macro's ``rd_out`` end
and the south band with its address end.

Each lane's cells are held in its column during global placement by a fence
(an exclusive placement region) that the floorplan script draws from the
column's edges. The script finds a lane's registers, clock gates and memory by
their hierarchical names. Synthesis keeps no module names on gates, so a gate
belongs to a lane when every register and macro pin that its output reaches
before the next register belongs to that lane. The crossbar input FIFOs belong
to the crossbar and stay in the central band, and so does a gate that reaches
two lanes or the central logic. The fences are removed before legalization, so
that repair, hold buffers and the clock tree can place cells anywhere, and
legalization moves the lane cells by a few microns at most. The floorplan
check requires at least 90% of each lane's cells inside its column on the
routed layout.

In the south band the message FIFO and walk controller sit at the address end
of the column, next to the central band, and the scaler at the ``rd_out`` end.
In the north band the placer keeps the message FIFO, walk controller and event
stage at the ``rd_out`` end, which faces the central band, and puts the
multiplier table at the address end, with the scaler between them. Both
ends of a north column are about equally far from the next-pointer loop,
which runs from ``rd_out`` to the address pins whatever the order, while the
message link from the dispatcher and the event link to the crossbar both come
from the central band. The north order therefore keeps both links short, and
the multiplier table, which is read only through the node's code field, takes
the far end. No crossbar wire runs more than about 150 um.

The crossbar input FIFOs are the largest group of cells in the central band,
8 x 16 entries of 67 bits (event and destination), 8,576 flops or about
3,100 um2 as scan flops. At the planned outline the central band offers about
15,300 um2 beside its macros.

Channels beside macro pins get placement blockages. Each SRAM input needs room
for about five hold buffers close to its pin.

Spare cells
-----------

The base revision carries groups of spare cells, so that a logic change found
after the base layers are made needs new metal and via masks only. The
halted-series ECO revision is made this way (see Halted-series ECO revision).
A group holds the cells that late changes in this design use, all in LVT,
and one tie cell of each polarity.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs tied
   * - ``SDFHx1``, the design's scan flop
     - 2
     - High (D, SI and SE)
   * - ``INVx2``
     - 4
     - Low
   * - ``BUFx2``, ``BUFx4f``
     - 2, 1
     - Low
   * - ``NAND2x1``, ``AOI21x1``, ``AOI22x1``
     - 1 each
     - Low
   * - ``NOR2x1``, ``NOR3x1``, ``OAI21x1``, ``OAI22x1``
     - 1, 2, 1, 1
     - High
   * - ``AND2x2``, ``AND3x1``, ``AND4x1``
     - 2, 1, 2
     - Low
   * - ``AND5x1``
     - 2
     - High
   * - ``OR2x2``, ``OR3x1``
     - 2, 1
     - High
   * - ``AO22x1``
     - 1
     - Low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

The library has no two-input multiplexer, so ``AO22x1`` with an inverter on
the select stands in for one. A group is 30 cells and 3.43 um2. The inputs
are split between the two tie cells so that each drives about 35 pins.

Groups stand in two kinds of place:

* At the places of the halted-series change, as many as a trial mapping of
  that change needs with margin: two at each lane's ``node_valid`` flop, one
  at each lane's ``stat_rdata[0]`` flop, two at each of ``write_lane[0]`` and
  ``write_ctrl`` of the host registers and the bridge's
  ``core_rdata_held[8]``, and two at the AHB slave's ``state[2]``, 32 groups
  in all.
* Scattered over the rest of the logic. Each further group goes to the place
  that holds cells after global placement, outside the macros and 4 um around
  them, that is farthest from every group so far, until every such place is
  within 25 um (Manhattan distance) of a group. A change anywhere in the logic
  therefore finds a whole group within 25 um.

The scatter takes only places that hold cells. With the whole core outside
the macros as its places, groups in the empty far ends of the lane columns
stretched the columns' clock trees to reach their flops, and the taps were
balanced at 567 ps, against 475 ps with the logic alone (``runs/spares.rst``).
The base layout ``spares-4`` (commit dbf66a2) has 115 groups (32 and 83),
3,450 cells and 394 um2, which is 0.51% of the core's area and 2.4% of its
cell area, and every place of its logic is within 24.2 um of a group. The
base of the 1.5 GHz grade, ``grade-6`` (commit 7f5f548), has 112 groups (32
and 80), 3,360 cells, and every place of its logic within 24.0 um of a group.
The outline stays as frozen.

The trial (``make eco-trial``) maps the halted-series edit onto the spares of
the base after its clock tree, before anything is routed, and buffers the
edit's long nets on spare buffers. On ``spares-4`` it used 142 spares, 132
for the logic and 10 as slew buffers, each within 17.4 um of the point where
the edit wanted its cell. With a single group at each place, an earlier
plan, the host places held six ``AND4x1`` for the eight clear strobes'
decode and one ``AND5x1`` and one ``NOR3x1`` for the AHB slave's decode of
four wide gates, and those gates went to groups 28 to 37 um away. The wider
gates are doubled in every group since, and the AHB slave and the lanes'
``node_valid`` flops have two groups each. The groups that stood at each
lane's ``rd_out[0]`` pin were dropped, because the edit takes nothing there.

Every spare gate has its inputs on its group's tie nets and its output open.
Every spare flop has D, SI and SE on the group's high tie net. The groups at a
place of the change take the clock of the register at that place, traced
through any clock gate to its port, and the scattered groups take
``core_clk``. The two groups at the AHB slave's ``state[2]`` therefore carry
the fabric domain's spare flops, four in all, and every other group carries
two on ``core_clk`` (220 in the base layout ``spares-5``). The flow stops if
either clock has no spare flop.

Four fabric spare flops are enough for the fabric logic, which is the AHB
slave and the fabric side of the bridge, 141 flops in all. A late change
there, such as a further response state or one more registered decode, needs
one or two flops, and added flops join chain 15 in pairs to keep its parity
(see Clock leaves and scan), so four allow for two such changes. They are the
flops of the two groups that the plan already puts at the AHB slave, so they
cost no cell.

A spare flop is a sink of its clock from the placement on, so the tree
builder gives it a leaf of its region's tap like any register (see Clock
plan): the ungated leaf of its lane column's tap or of the central tap, and
for a fabric spare flop an ungated leaf of the fabric tree beside the AHB
slave. In ``spares-5`` the flops of one fabric group hang on
``clknet_leaf_4_fabric_clk``, which also clocks the AHB slave's ``state``
register, and those of the other on ``clknet_leaf_3_fabric_clk``, which
clocks the fabric reset synchronizer. In ``grade-6`` they hang on
``clknet_leaf_4_fabric_clk`` and ``clknet_leaf_5_fabric_clk``, and the 220
core spare flops on 103 leaves. The tree builder names the leaves, so
another layout can give them other names, and the flow's spare count names
the fabric leaves after the tree is built. A spare flop never joins a clock
gate's leaf, and using it later changes no clock net. A spare flop with its
clock tied would be an unconstrained endpoint in the base and a new clock
sink when it is used.

The spares are made at the end of the placement repair, ahead of
legalization. The scan chains were stitched after the first global placement,
so no chain takes a spare, and no chain changes length or parity. The fabric
spare flops stay off chain 15 in the same way. A change that uses one joins
it to chain 15 beside a fabric register, and takes it also where that
register sits behind a clock gate, as most fabric registers do. Spare gates,
tie cells and tie nets get ``dont_touch`` when they are made, so no repair
buffers, resizes or removes them. Spare flops stay free until the tree is
built, since the tree builder stops on a ``dont_touch`` flop, and are held
from then on. The flow lists every spare (``spares.txt`` in the layout's
results, with each flop's clock) and counts them after placement, before and
after the clock tree, before and after global routing and on the routed
layout. It stops if a spare is lost, resized, swapped or used, or if a spare
flop's leaf does not reach its clock's port through buffers alone.

An unused spare is a cell of the spare listing whose connections show it
unused. It is a standard cell other than a tie cell whose every signal input
except its clock is on a net that a tie cell drives and no port shares, and
whose outputs drive nothing. A spare tie cell is a listed tie cell that drives
only unused spares. The listing keeps design cells out, so a design cell that
a change cuts loose, with its inputs tied and its output open, stays design
logic. The connections decide the rest. A spare that a change uses keeps its
name and its line in the listing but fails the connection test, so it is
design logic from then on, and no spare is found by its name alone. Every
script reads the base's listing from ``SPARE_LISTING``, which make sets to the
base layout's ``spares.txt`` for the checks of both revisions, and stops if it
finds no listing or a listed cell that the layout lacks. The flow's count, the
ECO stage, the floorplan check (lane shares and scan chains), the SLVT share
and the scan-chain listing all use this rule, in the layout scripts' procedure
and in one Python function for the netlist scripts. The own checks treat the
spares as follows.

* The SLVT share of a layout counts unused spares and spare tie cells apart
  and leaves them out. A used spare counts as a design cell.
* The floorplan check leaves unused spares out of the lane shares and the scan
  checks and says how many. The lane shares label a used spare flop by its
  place, the lane column that holds it or else the central band, because the
  lane cone labels a register by the module path in its name, which a spare
  lacks. A used spare gate takes the lane of its cone like any gate. A used
  spare flop must be on a chain, with its scan enable on the tree.
* The scan shift check takes no unused spare flop into a chain, and a used one
  must be on a chain like any other flop.
* The four-state reset check needs nothing for spares. An unused spare drives
  no port, and a used spare is checked like any other design cell.
* The equivalence checks compare the routed netlist, spares included. An
  unused spare flop is a register that nothing reads, and both checks pass it
  with no setting. In the ECO revision the sign-off command pairs the used
  spare flops with the patched RTL's registers by itself. The project's check
  takes the map of used spare flops to registers that the ECO stage writes
  and checks it against the spares before anything is proved. Every mapped
  instance must be a spare flop of the base layout by the rule above that the
  ECO layout uses, every used spare flop must be mapped, and the module of
  each register must own a named cell (a register, clock gate or memory) that
  the flop's data input comes from or its output reaches through gates,
  buffers and other spares. The check then makes sure that every mapped
  instance is a flop and every register is in the RTL. A map that swaps two
  lanes' ``halted`` flops or lacks an entry fails there within seconds, where
  the proof would only end undecided. A swap of two registers of one module,
  such as ``halt_clear[0]`` and ``halt_clear[1]``, passes the map check and is
  left to the proof.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span
   * - West
     - Ingress
     - 130
     - M4
     - Central band
   * - East
     - Destinations, credits, ``dst_link_up``
     - 529
     - M4
     - Central band
   * - South
     - AHB-Lite
     - 90
     - M5
     - Any
   * - South
     - Clocks, resets, scan
     - 37
     - M5
     - Any

Every pin is placed by the pin script at a position that follows from the
floorplan alone, so that a new placement moves no pin and the team's pin
order (``doc/pin_order.rst``) stays valid from one layout to the next:

* The ingress pins are spread evenly over the central band of the west edge,
  from south to north in the order ``in_valid``, ``in_ready``,
  ``in_data[0]`` to ``in_data[127]``.
* The east edge holds ``dst_link_up`` at the north end of the central band,
  then each destination's ``dst_valid``, ``dst_credit`` and 64 data bits in
  bit order, destination by destination in the order of their queues from
  north to south, spread evenly over the band.
* The core clock sits under lane 6's column, where the trunk climbs.
* The host bus, ``fabric_clk``, ``fabric_rst_n``, the fabric scan chain's
  ends, ``core_rst_n`` and ``scan_en`` sit at the south-west corner, four M5
  tracks apart.
* Each core scan chain's ``scan_in`` and ``scan_out`` sit a quarter and three
  quarters of the way along its fifteenth of the south edge, since the stitch
  numbers the chains west to east.

The ingress and destination pins lie within the central band, next to the
registers that serve them, so nearly every core port register hangs on the
central tap of the clock tree. The east edge is the densest. Its 529 pins in
the 144.4 um of the central band are 0.27 um apart, more than five M4 tracks.
The north edge has no pins.

Routing layers
--------------

Signals route on M1 to M7. M8 and M9 carry power only. The macros obstruct M1
to M4, so M5 to M7 run over them. A lane column carries about 250 signals
between its lane and the central band: the message link (73), the event link
(68), the two credit returns, the host's node and multiplier writes (72) and
the status select and read data (35). At the lane pitch of 36.3 um the
vertical layers M5 and M7 offer about 1,320 tracks, so these signals use under
a fifth of them before the power straps take their share.

Global routing reserves a quarter of each layer for the detailed router, but
only 5% of M6, whose power straps already take their share of its tracks as
blockages. With the full reserve, the gcells at the edges of the queue
memories ended one track over capacity on M6.


Power grid and bumps
====================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Role
   * - M1, M2
     - Rails along the placement rows
   * - M5, M6
     - Straps over the cells and the macros. The macros' M4 supply pins join
       the M5 straps that cross them
   * - M8, M9
     - Mesh that carries the current from the bumps

The specification's limit on static drop is 3% per rail, 18.9 mV at the slow
corner's 0.63 V. The analysis takes 3 mW per node memory, 1 mW per head table
and 1.5 mW per queue, 44 mW of macros in total. The central band is the
densest region, with 20 mW of head tables and queues and most of the flops.
At an estimated 1.8 W/mm2 over its 0.020 mm2 it draws about 36 mW.

The grid is fed at points on the M9 straps that stand for the chip's bump
array. The block assumes VDD and VSS bumps in a checkerboard at a 30 um
pitch, with rows 20 um apart over the central band and pads 16 um wide. The
columns are centred on the core, at x = 7 to 157 um, so that the queues along
the east edge and the ingress along the west edge each have a column over
them. Each bump is modelled as feed points on each M9 strap of its net that
passes under its pad, not as a single point, which gives 95 VDD and 114 VSS
points. By estimate, one point per bump at a 50 um pitch would use the whole
3% budget in the central band. Sign-off computes the drop at the slow corner
(SS, 0.63 V, 100 C), with the workload's activity and the memories' stated
power drawn at 0.63 V. The bump pitch and pad width are the
block's assumptions and must be confirmed with chip integration.

Over the macros the grid carries its own M7 straps, joined to M6 below and
M8 above, so that a memory's current rises to the mesh over the memory itself.


Clock plan
==========

``core_clk`` enters on the south edge under the south lane column nearest the
middle of the block (lane 6's). A buffer at the pin drives the trunk, about
255 um of wire on M7 up that column, to a second buffer beside the hub in the
centre of the central band. That buffer is the trunk's end, where the taps
part. It drives the hub and two headers at the inner edges of the lane bands.
The hub drives the six taps of the central band, and each header drives one
branch buffer at the foot of every lane column in its band. Each branch buffer
is the tap of its column. The trunk, hub and headers are BUFx24 cells, and the
taps are BUFx12f. The flow keeps every cell of the trunk where it is placed.
The trunk's nets ask for double width and spacing, but the router draws them
at the least width, because the vias below such a wire cannot be as wide on
ASAP7. The trunk is therefore a single-width M7 and M6 wire.

Each clock pin joins the tap of the region it is placed in. Pins in a lane
band join the tap of the column that ends at the next memory to their east,
which is the column of the lane whose memory that is. Since each lane's logic
is held in its column (see Bands), a column's tap clocks its own lane's
registers. The central band's pins are split into six taps of equal pin
count, first into three parts from west to east and then each part into its
south and north halves. Each central tap is placed at the mean position of its
pins. Together they clock the ingress, crossbar, queues and host logic.

Before the tree is built, each clock gate is moved to the mean position of the
registers behind it. The placer puts a gate by its enable logic, up to 75 um
from its registers, and the tree behind such a gate needed three levels. The
tree builder then builds a tree below each tap. The trees behind the clock
gates are built first, so that each tap's tree starts a gate early by the
delay behind it, and gated and free registers of a tap arrive together.

The tree cells are chosen for power, since the tree above the gates toggles in
every cycle and drew a fifth of the standard-cell power in traffic with the
branch cell at its leaves. The trees are built from buffers up to BUFx8. Sink
clusters of at most 24 pins within 60 um are driven by BUFx6f at a slew aim of
45 ps at SS, against sign-off's limit of 60 ps at TT. The trees behind the
gates are built from BUFx3 to BUFx6f with a BUFx6f root and are then held as
built, because the taps' tree builder would otherwise size every buffer behind
a gate up to BUFx12f to start the gate late. The taps' trees start the gates
early by the slower gated branches instead (``runs/clock-tree-power.rst``).

The taps differ in their number of pins and in their way from the trunk's
end, so their mean arrivals spread by up to 70 ps. The tree builder can also
make one tree wait for another to spare hold buffers (one tap by 43 ps). The
taps are therefore balanced in two steps. While the latest tap's mean arrival
is more than 15 ps behind the next, its tree is built again. Then each tap
except the latest gets delay buffers ahead of its tap buffer, and the last of
them is sized, until its mean arrival at its registers is within a few
picoseconds of the latest tap's. A delay that would leave a tap further from
the latest is taken out again.

Every clock cell is an LVT cell: the trunk, hub, headers, taps, delay
buffers and the trees that the tree builder adds, which are given an LVT
buffer list. The clock gates are LVT too, since synthesis maps them so. Cells
of one flavour scale alike from SS to FF, so the balance that is made at SS
holds at the other corners. With the tree builder's own choice, the tap trees
came out in SLVT under an RVT trunk and RVT delay buffers, and the SLVT share
of the block rose from 13.8% to 19.0%. Hold buffers are LVT as well, because
the layout libraries leave out RVT: at the fast corner an LVT buffer gives a
picosecond of hold for 1.78 ps of delay at SS, against 1.93 ps for an RVT one,
and ports pay that delay at SS on their setup paths. The taps part only at the
trunk's end, so the trunk's long wire is shared by every register, and wire,
which does not speed up at FF as cells do, adds no skew between the taps.

The SRAM clock pins are taken off the clock net before the tree is built,
together with their clock gates, and hung afterwards on a buffer of their own
beside their pins, fed from the same net as the nearest ungated register leaf.
Each gate stands just west of its memory's buffer, so it drives only the
buffer's input and the buffer drives the 25 fF pin. A queue's write and read
clocks have a gate and a buffer each. The gate adds about 30 ps at SS, so its
clock is taken from one or two levels higher in the leaf's tree, whichever
brings the memory nearest the arrival that its buffer alone would give. Each
memory thus sees about the registers' latency without loading their leaf.

``fabric_clk`` also enters on the south edge and feeds a small tree of its own
at the host logic. Both trees also carry the scan shift clocks.

Insertion delay
---------------

The insertion delay of ``core_clk`` is the sum of the stages from the pin to
the registers. The table gives the arrival at each stage at SS, with the 5%
late derate, on the routed layout of run ``tree-14``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Stage
     - Cell
     - Arrival at SS
   * - Port and the trunk buffer at the pin
     - BUFx24
     - 33 ps
   * - 255 um of trunk to the trunk's end
     - BUFx24
     - 143 ps
   * - Header of a lane band, or the hub
     - BUFx24
     - 192 ps, 185 ps
   * - Tap, before the balance
     - BUFx12f
     - 215 to 225 ps
   * - Tree below the tap, six or seven stages
     - tree cells, clock gate
     - 420 ps (mean of all registers)

The insertion delay is thus set by three parts. The trunk costs 110 ps for
255 um of single-width M7 with one buffer at each end, and a third buffer
halfway made it no faster. The two stages from the trunk's end to the taps
cost about 75 ps. The trees below the taps cost 190 to 200 ps, six or seven
stages of about 30 ps each, counting the root buffer that the tree builder
puts behind each tap, the clock gate and one or two levels behind the gate.
Every tree level saved lowers the insertion delay by about 30 ps.

A port path is derated over the whole insertion delay on both sides, 5% early
and 5% late, which is 42 ps at 420 ps. A path between two taps is derated over
the branches after the trunk's end, about 280 ps on each side. The insertion
delay and skew at the port registers of each interface and below each tap are
measured on the routed layout at each corner by ``make clock-latency``, and the
run record *Core clock tree at 1.5 GHz* lists them before and after this tree.

Recovery after routing
----------------------

Detailed routing can be followed by three steps of ``make layout``, and the
final report, parasitics and GDS are then made from the layout that the last
one leaves (``6_final.*``, copied to ``build/flow/results/final.*``). First
the ECO's trial mapping names the paths that the recoveries leave alone, then
hold buffers are recovered, and then SLVT and oversized cells.
``LAYOUT_RECOVERY`` names the recoveries that run (``hold vt`` for both), and
``make hold-recovery`` and ``make vt-recovery`` run one of them alone on the
results of the stage before it. The layout of release 1.3 runs none of them.
They were measured on release 1.2's clock tree only, at commit c2fc877, and
the ECO remade on the recovered base kept +12.7 ps of setup at 666 ps, close
to the release bar (run records *Recovery after routing* and *Power
recovery*).

Hold buffer recovery
~~~~~~~~~~~~~~~~~~~~

Hold repair adds its buffers after the clock tree and again after global
routing, on estimated wires, so part of their delay is not needed once the
layout is routed. Every hold buffer also lies on a setup path, and a port path
pays for it at SS. After detailed routing, ``flow/hold_recovery.tcl`` removes
a hold buffer, by moving its loads to its input net, or downsizes it (BUFx4 to
BUFx3 or BUFx2, HB2xp67 to HB1xp67) only where every hold check through it
keeps a margin of 11 ps in each of these scenarios:

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Corners
   * - ``func``
     - the 1.5 GHz functional constraints, ``scan_en`` held at 0
     - SS, TT and FF
   * - ``func`` with ``scan_en`` free
     - the same, with the case analysis on ``scan_en`` removed
     - SS, TT and FF
   * - ``shift``
     - the shift constraints, ``scan_en`` held at 1
     - SS, TT and FF

Every scenario is timed on the routed layout's extracted parasitics. SS and FF
use the slow and fast Liberty of the layout (the flow's ``CORNERS``), and TT
uses the platform's typical Liberty (``TC_NLDM_LIB_FILES``). The memories have
a typical view only, which every corner uses with the constraints' 10%
derate, so hold at the memory pins is an estimate. Hold does not depend on the
core period, so the 1.4 GHz constraints give the same hold checks. The
recovery runs before the Vt and size recovery, because a swap changes the
delays that it has judged.

Every hold buffer is LVT or one of the kit's hold cells (HB1xp67, HB2xp67) in
LVT. Hold repair picks these itself: with a 30 ps margin on the placed base it
added 21,818 buffers, all of them BUFx2 and BUFx4 in LVT, with the SLVT buffers
free to use. The recovery only downsizes within LVT, and it stops if the
routed layout carries an SLVT hold buffer, so a change in the repair's choice
is seen.

The margin is the flow's hold repair margin (``HOLD_SLACK_MARGIN``, 5 ps) plus
6 ps for the difference between the flow's hold figures and sign-off's.
Sign-off extracts the layout again and reads the clock tree's wires
differently, so two registers on different taps can see a few picoseconds more
skew there. On the 1.5 GHz base recovered with a 6 ps margin it read hold up to
5.4 ps below the flow, on a scan path from a crossbar FIFO into lane 7 (+6.7 ps
in the flow, +1.3 ps at sign-off), and the 6 ps rounds that up. The larger pad
after global routing (``ROUTE_HOLD_MARGIN``) allows for detailed routing, which
is done by the time the recovery runs. A buffer is kept when its driver's hold
slack would fall below the margin, or below where it stood, and when the
driver's setup slack would fall below the flow's setup margin
(``SETUP_SLACK_MARGIN``, 10 ps). A downsized buffer must also keep the setup
slack through it. Buffers at a port, buffers that feed a cell the flow holds
fixed and buffers that the ECO guard names are kept.

The port budgets count from the register nearest the mean clock arrival at each
corner, so the recovery times one corner at a time, FF first. The FF pass
judges each buffer in turn with the timer's estimate, those on the worst setup
paths first, and then routes the touched nets again and extracts the layout.
Every endpoint that falls below the margin, or further below it than before,
gets back the removed buffers on its worst path, and the route and check are
repeated until no buffer is put back. The TT and SS passes repeat the check on
the extracted layout and only put buffers back. An endpoint under the margin
whose path holds no changed buffer or net has only been moved by the wires
beside it, so it is listed, and the stage stops on a router violation, an
unrouted net or a hold miss. The counts and the slack of every scenario before
and after are in the run records *Hold buffer recovery* and *Recovery after
routing*.

Vt and size recovery
~~~~~~~~~~~~~~~~~~~~

After the hold recovery, ``flow/vt_size_recovery.tcl`` returns SLVT cells to
their LVT twins and gives oversized cells a weaker size of their own kind, no
wider than the cell, where every setup path through the cell keeps 16 ps at SS
in each of the hold recovery's three scenarios, at the 1.5 GHz period of 666
ps. The margin is the release bar of +10 ps at 666 ps at sign-off plus the
same 6 ps for the difference between the flow's extraction and sign-off's as
in the hold margin. ``scan_en`` is free in one of the scenarios, because the
scan enable tree's slews and paths show only there. LVT and SLVT stay the only
flavours. Only combinational logic off the clock network is changed, so
registers, clock gates, hold buffers, spares, cells that the flow holds fixed
and cells that the ECO guard names keep their masters. A changed cell keeps
its output nets' slews 10% under the Liberty limit of 320 ps, or under where
they stood. The cells with the most setup slack are taken first.

Paths from input ports and to output ports keep 40 ps instead. Their budgets
count from the register nearest the mean clock arrival, and that register is
picked again by every timing run, among registers whose late arrivals differ
by several picoseconds. On the reset port's path (``core_rst_n`` to
``u_core_reset_sync.release_meta``) the flow read +34.0 ps where sign-off read
+18.7 ps on the same layout, and sign-off read +9.7 ps on the ECO made from it,
whose wires moved the pick again (runs ``vt-3`` and ``eco-spares-6``).

An LVT twin has the same footprint and pins as its SLVT cell, and only the
threshold implant differs, so a swap leaves every wire valid. A weaker cell
keeps its origin and its nets are routed again incrementally, as in the hold
recovery, and the freed sites are filled at the end. Both changes lower the
input capacitance that the cell's drivers see, which can only speed up their
other paths, so setup needs no check at the drivers. Hold can lose a little
there instead. Before any change, a pass at FF and one at TT record every hold
endpoint within 5 ps of the hold margin and the nets of its worst path, and no
cell on those nets is changed. After the changes the SS pass checks every
setup endpoint on the extracted wires, and the FF and TT passes every hold
endpoint. An endpoint under its margin, or under where it stood, gets back the
original master of every changed cell on its worst path or loading a net of
that path, and the route and check repeat until none is given back. An
endpoint whose path holds no changed cell has been moved by wires that the
router took up around the changed nets. It is listed, and only a miss stops
the stage. The share of SLVT cells (``scripts/vt_share.tcl``) and the cells
swapped and downsized are in the run record *Recovery after routing*.

ECO guard
~~~~~~~~~

The metal-only ECO puts a spare gate in front of existing D pins and splits
scan hops onto spare flops, and it can neither resize nor add a cell, so a
recovery that spent the slack of those paths would need a new base. The ECO's
trial mapping (``make eco-trial``) therefore runs the edit through
``scripts/eco_guard_list.tcl``, which lists in ``eco_guard.txt`` every input
pin of a base cell that the edit moves to another net, every scan hop that new
flops split (by its two ends) and every base output that a new gate reads. The
base flow runs this mapping on the layout after its clock tree. Both
recoveries read the listing and leave alone every cell in the fan-in of each
listed pin, of each split hop's far end and of each read output, back to the
registers, ports and memories that start it, those registers included. A
listing that moves no D pin or splits no hop stops the trial.

``make eco-trial-timing`` maps the edit again on the routed base before the
recoveries (``5_route.odb``) and on the recovered one (``6_final.odb``), and
times the edit's endpoints (the listed pins and the new flops' D and SI) on
the global router's estimate after the edit: setup at SS in ``func`` at 666
ps and hold at FF in ``func`` and ``shift``. The ECO is then remade on the
recovered base in metal only (``make eco-layout``).

Halted-series ECO provisions
============================

The base revision emits every leg. A later revision, built as an ECO on the
routed base database, drops a leg whose reserved node bit (bit 0) is set from
the lane's emit valid and crossbar request, and sets a sticky per-lane status
bit in ``LANE_FLAGS``. The base revision provides for it as follows.

* The reserved bit's ``rd_out[0]`` pin is left unconnected. It is the lowest
  output pin of the macro, beside the node stage.
* The node stage's valid bit is a single flop that the ECO gates with that pin.
  Crossbar credits follow the stage valid bits, so a dropped leg frees its FIFO
  entry and the walk keeps its full rate.
* The status read path has a reserved bit per lane that reads 0.
* The event carries no last-leg flag, so dropping the last leg of a list needs
  no repair. A message whose legs are all dropped emits no event and is still
  counted as retired.
* The base carries spare-cell groups at each lane's node stage and status
  read path, at the host registers, the bridge and the AHB slave, and
  scattered over the core, as given in Spare cells under Floorplan. The ECO
  connects spares in the metal and via layers and adds no cell.

The cells that the ECO needs are counted in Cell count, in the next section,
which specifies the revision itself. Its flops are spare flops, which sit on
ungated clock leaves from the base's clock tree on, and it joins them to the
scan chains in metal.


Halted-series ECO revision
==========================

Both revisions ship. The ECO revision is the base revision with the
halted-series function added by a script on the routed base database, which
connects spare cells of the base in the metal and via layers alone, and it is
proved equivalent to the base RTL with the ECO's RTL patch applied. Software
tells the revisions apart by ``CONFIG.HALTED_SERIES``, which reads 1 in the ECO
revision and 0 in the base revision. The margilan-sxe Interface Specification
gives the register and port behaviour of both. Where the flag's clear places
its cells is an open item of this revision, as given in Spares used.

Dropped legs
------------

In the ECO revision, bit 0 of the node word marks a halted series. When the
walk reads a node whose bit 0 is set, the leg is dropped. The node stage's
valid bit stays low for that read, so the leg makes no event, no crossbar
request and no count in ``EVENTS``. The walk does not change. It still reads
the node, follows its next pointer and counts the node against the list
length, at one node per cycle. The crossbar FIFO entry that the read reserved
is released in the next cycle, because the in-flight count is the sum of the
stage valid bits, so a dropped leg costs the walk no cycle.

The counters keep their meaning. A message retires when its last node read
issues, whether or not that leg or any other is dropped, so a message whose
legs are all dropped is counted in ``RETIRED`` and not in ``EMPTY``, which
counts lists of length 0 only. The event carries no last-leg flag, so a
dropped last leg needs nothing else.

Latency and figures
-------------------

A message whose first k legs are dropped launches its first event 11 + k
cycles after it is accepted on an idle block. A message whose legs are all
dropped has no first event and no latency. With four or more leading halted
legs the first event leaves after more than 14 cycles.

The limit of 14 cycles is read as a limit on the pipeline's depth. It is
measured as in the base revision, on the sustained workload with no bit set,
as the locked figure is. For a message with k leading halted legs, the latency
less k must be at most 14, and that is what is checked. This reading is an
interpretation of the specification's latency limit, because the limit does
not say how dropped legs count.

The sustained workload with no bit set must give the same figures as in the
base revision. A second workload, in which about one leg in four is halted and
no list starts or ends on a halted leg, measures the walk rate. Dropped legs
leave no event, so its events per lane cycle fall with the halted share and
have no goal. A walk that lost a cycle for each dropped leg would still pass
the first workload, and the second one shows it.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Figure line
     - Definition
     - Goal
   * - ``FIGURE events_per_lane_cycle X``
     - As in the base revision, on the sustained workload with no bit set
     - at least 0.99
   * - ``FIGURE latency_cycles N``
     - As in the base revision, on the same workload
     - at most 14
   * - ``FIGURE legs_walked_per_lane_cycle X``
     - Events plus dropped legs, divided by ``LANES`` times the cycles from the
       first to the last event, on the halted-leg workload
     - at least 0.99

Halting and lifting in traffic
------------------------------

The host may rewrite bit 0 of a node that messages in flight will walk. A node
write that changes only bit 0 is allowed on a node in use. It applies to the
node reads that follow the write's arrival in the core. A message dispatched
before then may emit or drop that leg, and either outcome is correct. Every
message accepted after the response to a host read that follows the write on
the bus walks the node with its new bit 0. A write that changes other fields of
a node in use follows the list rewrite rule of the interface specification, as
in the base revision.

Sticky flag
-----------

``LANE_FLAGS.HALTED`` is set by the clock edge at which the lane drops a leg,
the edge that would have registered the leg in the node stage. It stays set
until you write 1 to it (write-one-to-clear) or the core domain resets. If a
leg is dropped in the cycle in which a clear takes effect, the flag stays set.
A fabric reset leaves the flag as it is. Because the clear needs no core
reset, you can confirm one halt after another without stopping traffic.

To confirm that a halt has been lifted everywhere, clear bit 0 of the halted
nodes, read ``DISPATCHED[lane]`` as D, wait until ``RETIRED[lane]`` has reached
that value (RETIRED - D >= 0, in signed 32-bit arithmetic), clear the flag, and
then send traffic over the lists. The flag then reads 0 unless a node that
the traffic walked still has bit 0 set. The wait keeps a message that still
walks an old halt from setting the flag after the clear.

Logic added
-----------

The ECO adds the registers below and a few gates. Every added flop is in the
core domain and is cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Module
     - Register
     - Next value
   * - ``sxe_lane``
     - ``halted``
     - ``halt_drop | (halted & ~halted_clear)``, 0 in reset, where
       ``halt_drop = read_valid & read_word[0]``
   * - ``sxe_lane``
     - ``halted_clear``
     - ``halt_clear`` of its lane, the clear strobe registered at the lane, 0
       in reset
   * - ``sxe_host_regs``
     - ``write_flags``
     - Loaded with the other staged write targets, 1 for a write of
       ``LANE_FLAGS``, 0 in reset
   * - ``sxe_host_regs``
     - ``halt_clear[lane]``
     - ``(state == S_STROBE) & write_flags & (write_lane == lane) &
       write_data[0]``, 0 in reset

The existing logic changes in these places.

* In ``sxe_lane`` the node stage's valid bit takes ``read_valid &
  ~read_word[0]`` instead of ``read_valid``. ``read_word[0]`` is the node
  memory's ``rd_out[0]``.
* In ``sxe_lane`` the status word for ``LANE_FLAGS`` carries ``halted`` in
  bit 0.
* In ``sxe_host_regs`` a ``LANE_FLAGS`` write takes its lane from address bits
  5:3, and ``CONFIG`` reads bit 8 as 1.
* In ``sxe_host_ahb`` a write of ``LANE_FLAGS`` is answered OKAY.

Clock leaves and scan
---------------------

None of the added flops has a load enable, apart from ``write_flags``, which
gets its load condition as a mux on its D input, as ``write_ctrl`` has. Each
added flop is a spare flop of the base, which sits on an ungated leaf of the
core clock from the base's clock tree on (see Spare cells). The ECO takes for
each flop the nearest unused spare flop whose leaf reaches, through buffers
alone, the clock port of the register beside which it belongs, which may sit
behind a clock gate, and stops if there is none. No clock net changes.

* ``halted`` and ``halted_clear`` of a lane take spare flops of the groups at
  that lane's ``node_valid`` flop, on a leaf of that lane column's tap. The
  leaf has no gate, so it is clocked in every cycle in which a leg can be
  dropped and in every cycle of a core reset (item E4 of the design review).
* ``write_flags`` and ``halt_clear[7:0]`` take spare flops of the groups at
  ``sxe_host_regs``, on ungated leaves of the central band's taps.

The table gives the leaves as built in the ECO layout of release 1.3 (run
``release-1.3``), as the ECO layout stage prints them in its log, one line
for each flop that it takes (``6_0_eco.log``). The ECO keeps
the same leaves at both speed grades, since both sign off one layout.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Register of the patched RTL
     - Spare flop
     - Leaf
   * - ``u_host_regs.write_flags$_DFFE_PP_``
     - ``spare_g26_sdfhx1_1``
     - ``clknet_leaf_36_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[0]$_DFF_P_``
     - ``spare_g28_sdfhx1_1``
     - ``clknet_leaf_36_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[1]$_DFF_P_``
     - ``spare_g27_sdfhx1_1``
     - ``clknet_leaf_33_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[2]$_DFF_P_``
     - ``spare_g26_sdfhx1_0``
     - ``clknet_leaf_36_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[3]$_DFF_P_``
     - ``spare_g28_sdfhx1_0``
     - ``clknet_leaf_36_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[4]$_DFF_P_``
     - ``spare_g27_sdfhx1_0``
     - ``clknet_leaf_33_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[5]$_DFF_P_``
     - ``spare_g29_sdfhx1_1``
     - ``clknet_leaf_33_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[6]$_DFF_P_``
     - ``spare_g29_sdfhx1_0``
     - ``clknet_leaf_33_clock_tap_central0_net``
   * - ``u_host_regs.halt_clear[7]$_DFF_P_``
     - ``spare_g24_sdfhx1_0``
     - ``clknet_leaf_35_clock_tap_central0_net``
   * - ``g_lane[0].u_lane.halted_clear$_DFF_P_``
     - ``spare_g00_sdfhx1_1``
     - ``clknet_leaf_41_clock_branch_lane0_net``
   * - ``g_lane[0].u_lane.halted$_DFF_P_``
     - ``spare_g00_sdfhx1_0``
     - ``clknet_leaf_41_clock_branch_lane0_net``
   * - ``g_lane[1].u_lane.halted_clear$_DFF_P_``
     - ``spare_g03_sdfhx1_1``
     - ``clknet_leaf_49_clock_branch_lane1_net``
   * - ``g_lane[1].u_lane.halted$_DFF_P_``
     - ``spare_g03_sdfhx1_0``
     - ``clknet_leaf_49_clock_branch_lane1_net``
   * - ``g_lane[2].u_lane.halted_clear$_DFF_P_``
     - ``spare_g06_sdfhx1_1``
     - ``clknet_leaf_47_clock_branch_lane2_net``
   * - ``g_lane[2].u_lane.halted$_DFF_P_``
     - ``spare_g06_sdfhx1_0``
     - ``clknet_leaf_47_clock_branch_lane2_net``
   * - ``g_lane[3].u_lane.halted_clear$_DFF_P_``
     - ``spare_g09_sdfhx1_1``
     - ``clknet_leaf_42_clock_branch_lane3_net``
   * - ``g_lane[3].u_lane.halted$_DFF_P_``
     - ``spare_g09_sdfhx1_0``
     - ``clknet_leaf_41_clock_branch_lane3_net``
   * - ``g_lane[4].u_lane.halted_clear$_DFF_P_``
     - ``spare_g12_sdfhx1_1``
     - ``clknet_leaf_24_clock_branch_lane4_net``
   * - ``g_lane[4].u_lane.halted$_DFF_P_``
     - ``spare_g13_sdfhx1_1``
     - ``clknet_leaf_24_clock_branch_lane4_net``
   * - ``g_lane[5].u_lane.halted_clear$_DFF_P_``
     - ``spare_g15_sdfhx1_1``
     - ``clknet_leaf_39_clock_branch_lane5_net``
   * - ``g_lane[5].u_lane.halted$_DFF_P_``
     - ``spare_g15_sdfhx1_0``
     - ``clknet_leaf_39_clock_branch_lane5_net``
   * - ``g_lane[6].u_lane.halted_clear$_DFF_P_``
     - ``spare_g18_sdfhx1_1``
     - ``clknet_leaf_58_clock_branch_lane6_net``
   * - ``g_lane[6].u_lane.halted$_DFF_P_``
     - ``spare_g18_sdfhx1_0``
     - ``clknet_leaf_58_clock_branch_lane6_net``
   * - ``g_lane[7].u_lane.halted_clear$_DFF_P_``
     - ``spare_g21_sdfhx1_1``
     - ``clknet_leaf_70_clock_branch_lane7_net``
   * - ``g_lane[7].u_lane.halted$_DFF_P_``
     - ``spare_g22_sdfhx1_1``
     - ``clknet_leaf_70_clock_branch_lane7_net``

No added flop joins a gate that serves unreset storage. The added flops are
joined to core chains 0 to 14 in metal, after the register beside which each
belongs, and the chain listing of the ECO layout gives their places. The scan
flop gives only QN, so each flop inverts the chain, and each chain's end
inverter follows its length's parity. To keep each chain's parity, the added
flops are joined in pairs, the two of a pair next to each other in one chain,
and a flop left without a partner gets a spare inverter between its QN and
the next scan input. The two flops of a lane form a natural pair.

A hop of an edited chain is short, and where its two flops sit on leaves
whose arrivals differ by more than the hop's delay it can miss hold at FF.
After routing, the ECO stage times both corners on the extracted wires and
puts the nearest unused spare buffer in front of the SI pin of each edited
hop that holds by less than the flow's hold margin of 5 ps, and routes those
nets again. Any other hold miss stops the stage. In release 1.3 two hops take
a buffer: lane 3's pair (``spare_g09_sdfhx1_1`` to ``spare_g09_sdfhx1_0``,
-1.8 ps before) and the hop from the last strobe flop after
``u_host_regs.write_head`` into ``u_host_regs.write_mult`` (-1.5 ps before).

Spares used
-----------

The ECO's cells are spares of the base, taken in these places.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Cells, per lane or in all
   * - Beside each lane's ``node_valid`` flop
     - Two flops and about six gates for the valid gate and the flag's set
       and clear, per lane
   * - Beside each lane's ``stat_rdata[0]`` flop
     - Two gates for the flag's bit in the status word, per lane
   * - Central band, at ``sxe_host_regs``
     - Nine flops (``write_flags`` and ``halt_clear[7:0]``) and about thirty
       gates for the clear strobes, the lane decode and ``CONFIG`` bit 8
   * - Central band, at ``sxe_host_ahb``
     - The write decode that answers a ``LANE_FLAGS`` write with OKAY, two
       gates in synthesis and nine cells in the layout edit, which decodes
       the address from the port buffers' outputs

The specification's ECO limits allow new cells only in the lane logic beside
the node memories and in the status read path. The last two rows are in the
central band, and this revision reads them as part of the status read path.
``sxe_host_regs`` carries the status read path from the lanes to the bus, and
the cells in ``sxe_host_ahb`` decode the response to that same register. The
slew buffers stand on the edit's own nets between these places.
The write-one-to-clear that needs these cells is kept, because the flag must
be cleared without a core reset (item E3 in the Halted-series ECO section of
the design review). Clear-on-read was not taken, because no register clears
on read.
This reading is an interpretation of the ECO limits that the owner of the
requirements must accept. Until it is accepted, it is an open item of the ECO
revision.

The ECO layout stage gives each cell of the edit the nearest unused spare of
its master to the place where the edit wants it, and stops if none is left.
The edit's long nets are then buffered for slew. Repair places a buffer where
it wants one, the nearest unused spare buffer takes its pins, and the repair's
cell is deleted, until repair adds none. The stage stops if an input of a used
spare is left open or tied, if placement estimates find a slew or capacitance
miss that the base does not have, on a router violation, and on any cell
added, removed, resized or moved, fillers included. It lists each used spare
with its role and the nearest place of the change (``eco_cells.txt``), and
maps each used spare flop to the register of the patched RTL that it stands
for (``eco_register_map.txt``). ``runs/`` records which spares of each type
the change used, where, and what is left in each region.

Cell count
----------

``make eco-count`` synthesizes both revisions with every module kept apart
and compares them module by module. The run at commit e89d5ce gave the figures
below. Synthesis draws a changed module's cells anew, and some of its
neighbours' with it (``sxe_ingress`` and ``sxe_scaler`` have no change of
their own), so for the lane the count is taken from the lane's cone in the
flat ECO netlist of ``make eco-synth`` instead. There the lane's new logic is
two flops, an AO33 and an inverter for the flag, a NOR2 for the clear strobe,
an inverter on ``rd_out[0]`` with the node stage's AND2 replaced by an AND3,
and two or three cells in the status bit's mux.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Module
     - Flops added
     - Cell change by synthesis
     - Cells counted
   * - ``sxe_lane``, per lane
     - 2
     - -2
     - About 8 added and 2 replaced, 80 for 8 lanes
   * - ``sxe_host_regs``
     - 9
     - +38
     - 38
   * - ``sxe_host_ahb``
     - 0
     - +2
     - 2
   * - Total
     - 25
     -
     - About 120, with one scan inverter

The ECO therefore needs well under half of the 300 cells that the
specification allows. The limit applies to the layout, not to these figures.
The layout edit is made on spares in the metal and via layers alone. The ECO
layout of release 1.3 (run ``release-1.3``) used 141 spares, 132 for the
logic, 7 as slew buffers and 2 as scan hold buffers, and added, removed,
resized and moved no cell, as the stage's list of used spares
(``eco_cells.txt``) gives them. Changed cells are
counted as the sign-off command's ``[frozen]`` check counts them against the
routed base layout, fillers included. The limit of 300 applies to the sum of
its figures ``cells_added`` and ``cells_moved``, and the revision's own goal
holds the sum of ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0. ``base_layers`` in the ``[frozen]`` check holds every
cell and filler to its place in the base. An added cell stops the ECO layout
stage, and the spare plan is then corrected and the base rebuilt. An earlier
layout edit (commit 510442c, release 1.0) added 141 cells on a base without
spares (``runs/eco-stage.rst``).

Bench runs
----------

The ECO revision's bench is the base bench with the ECO's patches applied. It
runs with ``+halted_series``, which makes the model drop halted legs and
expects ``CONFIG.HALTED_SERIES`` to read 1. Its runs are listed in
``eco/bench_runs.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``test=workload``
     - The sustained workload with no bit set, for the locked figures
   * - ``test=halted_rate``
     - The halted-leg workload and its ``legs_walked_per_lane_cycle``
   * - ``test=halt_lists``
     - A halted bit at each position of lists of 1, 2 and 3 nodes and on
       every leg, latency with 0 to 7 leading halted legs of 8 on every lane,
       no event from a message of 4 or 8 halted legs, one node read per cycle
       on bursts with dropped legs, dropped legs under credit pauses and host
       node writes, and the stall count with each lane on its own destination
   * - ``test=halt_flags``
     - Set, read, clear and set again per lane, writes of 0, a clear during a
       run of dropped legs, a drop swept across a clear, both resets and an
       access of the wrong size
   * - ``test=halt_traffic``
     - Halts set and lifted on nodes in use, with six messages waiting on the
       node, checked against the model's optional legs
   * - ``test=halt_random``
     - A long random run with drops, halts changed in traffic, flag clears and
       a core reset, then a drain in which every destination spends exactly
       the credits it holds and every lane walks at one node per cycle, and
       the stall count for every pair of lane and destination
   * - Base runs
     - ``random_dest``, ``walk_pause``, ``core_reset``, ``reset_host``,
       ``registers`` and ``scaler`` on the ECO revision

The stall count in ``test=halt_lists`` and ``test=halt_random`` is the base
bench's, as given in Stall count under Flow control and throughput.

The stall count showed that a queue admits 64 events in all, 62 in its
memory and 2 in its output stage, where this specification had given 64 in
memory and 2 more in the stage. No requirement sets the depth, and the RTL of
release 1.0 holds 64, so the section Destination queues and credits now gives
64 in all. The stall count checks that figure in both revisions.

The other base runs (``held_write_reset``, ``list_reuse``, ``credit_gaps``
and ``random``) also pass on the ECO revision with ``make eco-sim
ECO_SIM_RUNS=...``, but the bench check takes at most twelve runs. With the
configuration of commit 1e1be56, the sign-off checks gave these results.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``lock``, ``design``, ``bench``
     - Pass. 0.9977 events per lane cycle and 11 cycles of latency with no bit
       set, 0.9977 legs walked per lane cycle with 23.3% of the legs halted
       (0.7648 events per lane cycle)
   * - ``coverage``
     - 100% of 601 lines and of 251 branches
   * - ``mutants``
     - 29 of 30 and 19 of 20 caught. The survivors are a lost reset of the
       retire strobe, which every other reset hides, and an inverted load
       condition of the held node write address, whose source holds still
       around the strobe


Port timing and sign-off
========================

Timing is checked at SS, 0.63 V, 100 C with on-chip variation, and hold also at
FF, in both modes. The port budgets below apply in ``func``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - Ingress (``in_valid``, ``in_data``)
     - 320 ps input delay
   * - Credit returns (``dst_credit``)
     - 355 ps input delay
   * - Destination ports and ``dst_link_up``
     - 285 ps output delay
   * - AHB-Lite
     - 1.25 ns input and output delay

Min delays at the ports are 0. ``in_ready`` leaves a register and takes the
destination ports' output delay. Inputs are driven by ``BUFx4_ASAP7_75t_L``
and outputs load 4 fF. SLVT cells may make up at most 28% of the cells, and LVT
cells are not restricted.

Speed grades
============

The block is closed at two speed grades of the core clock. One layout of each
revision is signed off at both, so a part can be tested and sold at either.
Only the core period differs between the grades. The port budgets are the
neighbours' own delays, which don't shrink when the die is clocked faster, so
both grades keep them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 GHz grade
     - 1.5 GHz grade
   * - ``core_clk`` period in ``func``
     - 714 ps
     - 666 ps
   * - Core setup and hold uncertainty
     - 21 and 8 ps
     - 21 and 8 ps
   * - ``fabric_clk`` period in ``func``, uncertainty
     - 2.5 ns, 75 and 8 ps
     - 2.5 ns, 75 and 8 ps
   * - Scan shift period, both clocks
     - 10 ns
     - 10 ns
   * - Ingress and credit input delay
     - 320 and 355 ps
     - 320 and 355 ps
   * - Destination output delay (``dst_*``, ``in_ready``)
     - 285 ps
     - 285 ps
   * - AHB-Lite input and output delay
     - 1.25 ns
     - 1.25 ns
   * - Power taken for the drop analysis (node memory, head table, queue)
     - 3.0, 1.0 and 1.5 mW
     - 3.22, 1.08 and 1.61 mW
   * - Static drop per rail
     - at most 3%
     - at most 3%
   * - Die area
     - at most 79,430 um2
     - at most 79,430 um2
   * - Events per lane per cycle, latency to the first event
     - at least 0.99, at most 14 cycles
     - at least 0.99, at most 14 cycles

The memories' stated power scales with their access rate, so the 1.5 GHz
grade takes 714/666 of it, rounded up. Every cycle at the ports is the same in
both grades: the testbench, its 11-cycle idle latency and the behaviour at
every port are those of the 1.4 GHz grade, so a 1.5 GHz part can stand in for
a 1.4 GHz part without any change around it.

The 1.5 GHz constraints (``constraints/margilan_sxe_func_1500.sdc``) set the
core period and read the 1.4 GHz constraints, so every other figure is stated
once. The crossing and reset bounds follow the core period. Synthesis and the
layout are closed at 666 ps, and the same layout is judged at both periods.

A part is binned by running its at-speed tests with ``core_clk`` at 666 ps.
A part that passes is a 1.5 GHz part, and one that fails there but passes at
714 ps is a 1.4 GHz part. ``fabric_clk`` and the scan shift clock are the same
in both bins.

