==========================
margilan-sxe Integration
==========================

This note is for you if you place margilan-sxe in the feed-handler chip. It
covers what the chip must provide at the block's edges and what the hand-off
views contain. The ports, registers and word formats are specified in the
margilan-sxe Interface Specification, and the internal design in the
margilan-sxe Specification.

Placement in the chip
=====================

The chip carries four slices, one per feed partition. Each slice is the same
hard block, ``margilan_sxe``, a tall outline of about 3:1 that sits between the
feed decoder on its west side and the pricing cluster on its east side.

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

The pins of one destination stand together, in bit order, so the pricing
cluster's bus for destination d can be routed straight across. Signals use M1
to M7 inside the block. M8 and M9 carry the power mesh, and the chip feeds it
from bumps over the block. The pin order that the team placed is the one in
the hand-off LEF and must not be changed by the top-level flow.

Clocks and resets
=================

``core_clk`` runs at 1.4 GHz and ``fabric_clk`` at up to 400 MHz, with no
phase relation between them. Both enter at the south edge, ``core_clk`` under
the south column of lane 6. In scan shift the tester drives both at 100 MHz
with ``scan_en`` high.

The block's own clock trees delay each clock from its pin to the registers.
Balance the chip's clock tree to the mean arrival at the port registers, which
the hand-off timing views include. The figures below are the mean arrivals
at the ingress and host port registers in the release run ``signoff-3``, from
``make clock-latency``.

==============  ===========  ===========  ===========
Clock           SS           TT           FF
==============  ===========  ===========  ===========
``core_clk``    524 ps       384 ps       305 ps
``fabric_clk``  215 ps       164 ps       137 ps
==============  ===========  ===========  ===========

Each reset is active low, asynchronous at the port and synchronized inside the
block. Hold each reset low for at least 32 ``core_clk`` cycles and 8
``fabric_clk`` cycles, whichever is longer. Either reset may be applied alone.
Tables, multipliers and ``NODE_HI`` keep their contents through a core reset,
and are not initialized by any reset.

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

The block was closed with these budgets at the slow corner (SS, 0.63 V,
100 C), counted from the mean clock arrival at the port registers.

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

Power
=====

The block is fed from bump points on its M9 straps, over a VDD and VSS
checkerboard at a 30 um pitch, and at 20 um rows over the central band where
the head tables, queues and most flops sit. The static drop was planned
within 3% per rail with 3 mW per node memory, 1 mW per head table and 1.5 mW
per queue. Because the drops of the chip's grid and the block's grid add, the
chip must hold its own share of the drop budget at these points.

Hand-off views
==============

``make handoff`` writes the views of the routed block to ``build/handoff/``.
The fakeregfile macro has no layout in the PDK, so the GDS holds the
queue memories as empty cells that the chip's GDS merge must fill.

Test
====

There are 16 scan chains, chains 0 to 14 on ``core_clk`` and chain 15 on
``fabric_clk``. Scan flops have no asynchronous reset. Hold ``scan_en`` low in
functional operation. The chain lists are written with the layout as
``scan_chains.txt``.
