==========================
margilan-sxe Integration
==========================

This note is for you if you place margilan-sxe in the feed-handler chip. The
block ships in two revisions, the base revision and the halted-series ECO
revision, with the same outline, pins, port budgets and power grid, so the
chip's floorplan takes either one unchanged. The note covers what the chip
must provide at the block's edges and what the hand-off views of each revision
contain. The ports, registers and word formats are specified in the
margilan-sxe Interface Specification, and the internal design in the
margilan-sxe Specification.

Revisions
=========

The base revision emits every leg of a list. The ECO revision drops a leg
whose node word has bit 0 set, and is built by a script on the routed base
database that connects spare cells in the metal and via layers alone, with
every cell, the clock tree and every port left in place. The two revisions
share their base layers.
Software tells the two apart by ``CONFIG.HALTED_SERIES``. The differences are
listed below, and the Interface Specification gives their full behaviour in
its section Halted-series ECO revision.

=============================  ========================  ==========================
Item                           Base revision             ECO revision
=============================  ========================  ==========================
Ports and pin order            As listed below           The same
Node word bit 0                Stored and ignored        Set: the leg is dropped,
                                                         and the walk goes on at
                                                         one node per cycle
``CONFIG`` bit 8               0                         1 (``HALTED_SERIES``)
``LANE_FLAGS[lane]`` bit 0     Reads 0, a write gets     ``HALTED``, set by a
                               ERROR                     dropped leg, cleared by
                                                         writing 1 or by a core
                                                         reset
``EVENTS[lane]``               Counts every leg          Leaves out dropped legs
Latency to the first event     11 cycles                 11 + k cycles when the
                                                         first k legs are dropped
Sign-off                       Passed at both grades     Passed at both grades
                               in the release run        in the release run
                               ``release-1.3``           ``release-1.3``
Spare cells                    3,390, listed in the      3,249 left unused, listed
                               hand-off                  in the hand-off
Hand-off views                 Built, see Hand-off       Built, see Hand-off
                               views                     views
=============================  ========================  ==========================

With no node bit set, the two revisions send the same events, and both are
held to the same clock and port budgets.

Placement in the chip
=====================

The chip carries four slices, one per feed partition. Each slice is the same
hard block, ``margilan_sxe``, 164.16 um wide and 483.84 um tall, which sits
between the feed decoder on its west side and the pricing cluster on its east
side.

============================  ================================================
Edge                          Ports
============================  ================================================
West, central band            ``in_valid``, ``in_ready``, ``in_data[127:0]``
East, central band            ``dst_valid[7:0]``, ``dst_data[511:0]``,
                              ``dst_credit[7:0]``, ``dst_link_up``
South                         AHB-Lite, ``core_clk``, ``fabric_clk``,
                              ``core_rst_n``, ``fabric_rst_n``, ``scan_en``,
                              ``scan_in[15:0]``, ``scan_out[15:0]``
============================  ================================================

The west and east pins are on M4 and the south pins on M5. The north edge has
no pins. The pins of one destination stand together on consecutive positions,
``dst_valid[d]`` and ``dst_credit[d]`` first and then ``dst_data`` from bit
64d up to bit 64d+63, so the pricing cluster's bus for destination d can be
routed straight across. From the south, the east edge holds destinations 3,
7, 2, 6, 1, 5, 0 and 4, the order of their queues from the south, and then
``dst_link_up``. Every pin stands at a position that the floorplan alone
fixes, so the positions do not change when the block is laid out again. The position of every pin
is in the Pin order section. The top-level flow must keep this order.

Signals use M1 to M7 inside the block. M8 and M9 carry the power mesh, which
the chip feeds from bumps over the block. The abstract obstructs every layer
from M1 to M9 over the whole outline, so no chip wire can cross the block.

Clocks and resets
=================

``core_clk`` runs at 1.4 GHz, or at 1.5 GHz in a part of the faster speed
grade, and ``fabric_clk`` at up to 400 MHz, with no phase relation between
them. Both grades keep the same port budgets and the same cycles at every
port (specification, Speed grades). Both enter at the south edge, ``core_clk`` under
the south column of lane 6. In scan shift the tester drives both at 100 MHz
with ``scan_en`` high.

The block's own clock trees delay each clock from its pin to the registers.
Balance the chip's clock tree to the mean arrival at the port registers, which
the hand-off timing views include. The table gives the mean arrivals at the
port registers of each interface on the base layout of release 1.3, from
``make clock-latency`` read with sign-off's own extraction of that layout in
the record run ``rec5`` (the layout of ``queue-1``, which the release run
built again byte for byte). Each register's arrival is taken midway between
its early and its late arrival, as sign-off takes it.

=====================  ==============  ==========  ==========  ==========
Port registers         Clock           SS          TT          FF
=====================  ==============  ==========  ==========  ==========
Ingress (253)          ``core_clk``    400.2 ps    310.1 ps    257.9 ps
Credits (8)            ``core_clk``    403.1 ps    311.5 ps    258.3 ps
``dst_link_up`` (1)    ``core_clk``    398.0 ps    308.3 ps    256.1 ps
Destinations (520)     ``core_clk``    405.9 ps    312.9 ps    259.4 ps
Host (88)              ``fabric_clk``  163.7 ps    122.7 ps    99.3 ps
=====================  ==============  ==========  ==========  ==========

The ECO revision's arrivals are within 0.3 ps of these at every interface and
corner, since the ECO leaves the clock tree as it is and its 25 flops are
spare flops that were sinks of the tree already. Each port register lies
within 19.3 ps of its interface's mean at SS, and sign-off's port skew, taken
against the mean arrival of all the clock's registers (402.4 ps at SS), is
22.8 ps against its limit of 35.7 ps at 1.4 GHz and 33.3 ps at 1.5 GHz
(``release-1.3``). The arrivals follow the layout, so balance the chip to the
figures of the layout that you take. ``make clock-latency`` reads the flow's
own extraction, on which the arrivals at SS come out within 4 ps of the table.

Each reset is active low, asynchronous at the port and synchronized inside the
block. Hold each reset low for at least 32 ``core_clk`` cycles and 8
``fabric_clk`` cycles, whichever is longer. Either reset may be applied alone.
Tables, multipliers and ``NODE_HI`` keep their contents through a core reset,
and are not initialized by any reset. In the ECO revision a core reset also
clears ``LANE_FLAGS``.

Connections to the neighbours
=============================

The feed decoder drives ``in_valid`` and ``in_data`` from flops and must hold
a message until ``in_ready`` is seen high at a ``core_clk`` edge. ``in_ready``
stays low until software sets ``CTRL.INGRESS_ENABLE``, which it does after it
has loaded the tables.

The pricing cluster returns one credit per cycle and destination on
``dst_credit``, only while ``dst_link_up`` is high. After every rise of
``dst_link_up`` it returns one credit for each free entry of its buffer for
that destination, and an entry that still holds an event returns its credit
when it empties. When ``dst_link_up`` falls it clears its own credit count.
The block counts at most 127 credits per destination.

The AHB-Lite slave needs only the signals listed in the interface document.
Connect ``HTRANS[1]`` to ``ahb_htrans``, since the slave treats IDLE and BUSY
alike. It supports word accesses only.

Timing budgets
==============

The base revision was closed with these budgets at the slow corner (SS,
0.63 V, 100 C), counted from the mean clock arrival at the port registers.
The ECO revision is signed off against the same budgets.

==================================  ===========================================
Interface                           Budget outside the block
==================================  ===========================================
``in_valid``, ``in_data``           320 ps input delay
``dst_credit``                      355 ps input delay
``dst_*`` outputs, ``in_ready``     285 ps output delay
AHB-Lite                            1.25 ns input and output delay
Inputs                              driven by ``BUFx4_ASAP7_75t_L``
Outputs                             4 fF load
==================================  ===========================================

Power and bumps
===============

The block's grid is fed from bump points on its M9 straps. The block was
analysed with the bumps below, which are its own assumption and must be
confirmed against the chip's bump map.

================================  ============================================
Item                              Assumed
================================  ============================================
Pattern                           VDD and VSS in a checkerboard
Pitch over the lane bands         30 um in both directions
Row pitch over the central band   20 um
Columns                           Centred on the core, at x = 7 to 157 um
Pad width                         16 um, each pad feeding every M9 strap of
                                  its net under it
Feed points                       95 on VDD and 114 on VSS
================================  ============================================

The static drop was planned within 3% per rail with 3 mW per node memory,
1 mW per head table and 1.5 mW per queue. Sign-off computes it at the slow
corner (SS, 0.63 V, 100 C), where 3% is 18.9 mV, and the release run
``release-1.3`` measured 1.31% on VDD (8.2 mV) and 0.87% on VSS at 1.4 GHz,
and 1.41% (8.9 mV) and 0.92% at 1.5 GHz, where the memories' stated power
scales with the access rate. Because the drops of the chip's grid and the block's
grid add, the chip must hold its own share of the drop budget at these
points. The ECO revision adds no cell and leaves the grid as it is.

Hand-off views
==============

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/base`` from the base layout and ``build/handoff/eco`` from the
ECO layout, which it brings up to date first with ``make eco-layout``.
``make handoff-base`` writes the base revision alone. Build the base layout
with ``make layout`` before you run either, because the hand-off never starts
it and stops when a routed result is missing. Each folder holds the files
below.

================================  ============================================
File                              Contents
================================  ============================================
``margilan_sxe.gds``              Layout of the routed block
``margilan_sxe.lef``              Abstract with the pins, supply straps and
                                  obstructions
``margilan_sxe_SS.lib``,          Timing views of the functional mode at each
``_TT.lib``, ``_FF.lib``          corner
``margilan_sxe.v``                Routed netlist, ports in RTL order
``margilan_sxe.spef``             Parasitics of the routed block
``margilan_sxe.sdc``              Constraints the routed block was closed with,
                                  those of the 1.5 GHz grade
``margilan_sxe_func_1400.sdc``,   Functional constraints of each speed grade
``_func_1500.sdc``                and the shift constraints, as the routed
``margilan_sxe_shift.sdc``        block reads them
``margilan_sxe_pin_order.rst``    Pin order of this revision's abstract
``margilan_sxe_spares.txt``       The spare cells that the revision leaves
                                  unused, one line each: instance, cell,
                                  group, place of the group, its point in um,
                                  clock (flops only) and region
================================  ============================================

Both revisions carry groups of spare cells for changes in metal alone, as
given in Spare cells under Floorplan in the margilan-sxe Specification. The
spare listing names the unused ones. Keep them in the chip's database: they
are held with ``dont_touch``, and a chip-level repair must not remove them
as dead logic. An unused spare is known by its connections, each input but
the clock on its group's tie net and no load on its output, so a spare that
a later change uses drops out of the listing when the listing is written
again.

Each timing view is written in a session with only its own corner loaded, from
the functional constraints without their driving cells, so the view does not
count the clock port's driver into its arcs. Set your own drivers at the top.
Only the functional mode is modelled, with ``scan_en`` held at 0. The views
use the one extraction in the SPEF at every corner. The SDC names internal
clock pins as references for the port delays, so it serves flat timing with
the netlist and the SPEF, not the timing views. The same holds for the
constraints of each grade, which differ only in the core period and the
bounds that follow it. The timing views model arcs, which don't depend on
the period, so one set serves both grades.

The fakeregfile macro has no layout in the PDK, so the GDS holds the queue
memories as empty cells that the chip's GDS merge must fill.

Before it passes a revision, ``make handoff`` checks that:

* every cell type with signal pins in the layout has a timing model at each
  corner,
* the abstract has the same 786 signal pins as the routed DEF, each on the
  same edge,
* the timing views of all three corners have exactly the abstract's port bits
  and link inside a wrapper,
* the SS view's clock-to-output is slower than the FF view's,
* the abstract's pin order equals the committed pin order table, pin by pin,
* the same comparison rejects a copy of the abstract in which ``dst_data[0]``
  is moved by 1 um.

``make handoff`` in the clone of the release run ``release-1.3`` passed on
both revisions, with these clock-to-output delays of ``dst_valid[0]``.

=========  ================  ================
Corner     Base revision     ECO revision
=========  ================  ================
SS         573.4 ps          573.4 ps
TT         427.5 ps          427.6 ps
FF         342.9 ps          343.0 ps
=========  ================  ================

The pin script places every pin at a position that follows from the
floorplan alone (see the specification's Pins section). Up to commit c209d22
the pin placer chose positions from the cell placement, and the layout with
the lanes in their columns moved 784 of the 786 pins. The table below was
generated again from the base layout of commit 9cfead2, the first with the
fixed pin positions.

Before the ECO layout existed, its hand-off was tried on a copy of the base
layout. The checks passed there, and failed as they must once the abstract
had ``in_valid`` moved by 0.5 um.

Estimates
=========

The memories have a typical timing view only, which the flow and sign-off use
at SS and FF as well, and a stated power instead of a characterized one.
Every figure that rests on them is an estimate. In the release run
``release-1.3`` these are:

* setup and hold slack on paths into and out of the memories,
* the memories' clock arrival, 421.5 ps on average at SS against 402.4 ps for
  the core registers (``make clock-latency`` on sign-off's extraction in
  ``rec5``),
* the static drop, 1.31% on VDD (8.2 mV) and 0.87% on VSS at 1.4 GHz, and
  1.41% (8.9 mV) and 0.92% at 1.5 GHz,
* the power of the workload's traffic window at SS, 129.2 mW with 79.3 mW of
  it in the macros at 1.4 GHz, and 138.6 mW with 84.9 mW in the macros at
  1.5 GHz.

The hand-off timing views do not rest on the memories' views. The session that
writes each of them counts the port paths into or out of a memory, and
``make handoff-base`` found none at SS, TT and FF.

Test
====

There are 16 scan chains, chains 0 to 14 on ``core_clk`` and chain 15 on
``fabric_clk``. Scan flops have no asynchronous reset. Hold ``scan_en`` low in
functional operation. The chain lists are written with the layout as
``scan_chains.txt``. The ECO revision's flops are spare flops of the base,
joined to the core chains in pairs in metal, so each chain keeps its length's
parity. Unused spare flops are on no chain, with D, SI and SE tied.

Pin order
=========

The table lists every signal pin of the base revision's abstract with its
edge, its place along that edge and its layer. Positions are the pin's centre
in um from the block's south-west corner, measured along the edge, and order
counts from the south on the west and east edges and from the west on the
south edge. The table is generated by ``scripts/pin_order.py`` from the base
revision's abstract (``make handoff-pin-order``) and is not edited by hand.
``make handoff`` holds the abstract of each revision to it, so the ECO
revision's pins are checked against the same table.

.. include:: pin_order.rst
