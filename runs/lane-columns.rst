Lane columns, clock flavour and port setup
==========================================

Up to ``signoff-3`` the placer left the outer half of every lane column empty
and put most lane logic in the central band (``runs/place-layout.png``). The
floorplan check measured on that placement how many of each lane's cells lay
in the lane's own column::

    FAIL  lane_columns   cells of each lane inside its column, at least 90.0%:
          0 3.0%, 1 23.0%, 2 5.0%, 3 57.0%, 4 24.0%, 5 36.0%, 6 5.7%, 7 57.5%

These runs fence each lane in its column, build every clock cell in one
flavour, and read the ingress setup path that was worst in ``signoff-3``.
Each run took the layout to GDS on six or eight threads in five to seven
minutes. Slack is the flow's, at SS for setup and over both corners for hold,
unless a line says sign-off.

Fences
------

``cols-1`` added the fences to the floorplan stage. Synthesis keeps module
paths only on registers, instantiated clock gates and macros, so a gate goes
with the registers that its output reaches before the next register: to a lane
if they all belong to it, and to the central band otherwise. Each lane got
about 4,800 cells and 930 um2, a third of its column. The run tried an
exclusive and an inclusive region, both removed before legalization:

==============================  ==========  ==========  ==========
Figure after placement          no fences   exclusive   inclusive
==============================  ==========  ==========  ==========
Cells in own column             3-58%       99.8%       99.7-99.8%
Setup before repair             -31.1 ps    -104.3 ps   -146.8 ps
Setup after repair              +11.6 ps    +32.5 ps    +30.2 ps
Largest legalization move       12.2 um     10.9 um     11.3 um
==============================  ==========  ==========  ==========

The placer honours both kinds alike, and the exclusive one stayed. Both runs
stopped after the tree, where the scan reorder could not trace chain 6 to its
``scan_out`` gate: the chain's last flop drives the message bus to all eight
lanes, which repair now buffered with inverter pairs. The reorder follows
inverter pairs since then.

``cols-2`` built the tree with an LVT trunk and an LVT buffer list, with the
RVT libraries still loaded. Setup ended at -23.2 ps on ``core_rst_n`` to its
synchronizer. That path is bounded to 714 ps from the port, but its input
delay counts from the mean clock arrival, which rose to 602 ps with the late
taps, so the bound left 112 ps. The tap balance aimed at 553 ps. The bound is
tighter than meant and not looser, so it was left as it is.

``cols-3`` left RVT out of the layout libraries, so that hold repair takes LVT
buffers. Setup ended at +23.7 ps with hold at +1.4 ps, and the taps aimed at
510 ps. Repair had merged some scan enable leaves into 66 loads, so the
leaves are now kept from repair.

``cols-4`` took the AHB slave's new write-data register and showed a path from
lane 3's node memory to its ``node_multiplier`` flops clocked from the central
tap. Inferred clock gates carry no module path, so the fences had left them in
the central band, and each lane's gated registers hung on a gate there. From
``cols-5`` on, a gate or clock gate without a path goes with the registers that
it reaches, 96 clock gates went to each lane, and each lane's tap clocks all
its 1,607 registers. In ``cols-5`` chain 15 ended on a synchronizer's first
stage: the stitch had taken ``dst_link_up``, an output port on the way, as
the source of ``u_ack_alive_sync.meta[0]``. Only input ports end that trace
now.

In the north band the placer keeps the message FIFO, walk controller and event
stage at the ``rd_out`` end of the column, which faces the central band, and
puts the multiplier table at the address end. The mean heights above the
memory's foot in ``cols-1`` were 56 um (walk controller), 57 um (FIFO), 102 um
(scaler) and 154 um (multiplier table) in lane 0. In the south band the walk
controller sits at 135 um, next to the address pins and the central band,
and the scaler at 65 um, next to ``rd_out``. The specification's Bands
section gives the reason for the north order.

Clock cells
-----------

With the tree builder's own choice the tap trees were SLVT under an RVT trunk
and RVT delay buffers. ``cols-6`` showed that an LVT buffer list was not
enough: the tree builder still built the 1,027 trees behind the clock gates
with 2,558 SLVT buffers, and repair swapped cells of any flavour. ``cols-7``
swaps those buffers to their LVT twins before the tap balance and keeps every
tree cell from repair, so all 3,756 clock buffers are LVT.

================================  ==============  ==============
Figure                            ``signoff-3``   ``cols-7``
================================  ==============  ==============
Clock cells                       RVT trunk,      LVT
                                  SLVT trees
SLVT share                        19.0%           15.2%
Core registers, SS                508-550 ps      529-566 ps
Core registers, TT                not read        396-429 ps
Core registers, FF                294-325 ps      318-351 ps
Core port registers, SS mean      524 ps          542-548 ps
Core port registers, FF mean      305 ps          327-330 ps
Host registers, SS mean           215 ps          199 ps
Taps aimed at                     522 ps          543 ps
Hold buffers                      7,461 (RVT)     8,653 (LVT)
================================  ==============  ==============

The register arrivals come from ``make clock-latency``. The insertion delay
rose by about 20 ps at SS and 25 ps at FF, since an LVT buffer is slower than
an SLVT one and each lane tap now drives a tree over the whole column. No
sign-off run was made of these layouts. The next one, ``signoff-5`` on commit
e91a027 with the lanes fenced and LVT clock cells, gave 44.8 ps of skew,
20.7 ps of port skew and 497 ps of core clock latency at SS
(``runs/signoff-5.rst``).

The ingress setup path
----------------------

In ``signoff-3`` the worst setup path was ``in_data[118]`` to
``u_ingress.input_q[122]`` at +7.7 ps. On that layout, rebuilt at the start
of these runs, the flow's final report at SS and a timing run at FF with the
flow's extraction split it as follows:

================================  ==========  ==========
Part                              SS          FF (hold)
================================  ==========  ==========
Input budget                      320.0 ps    0 ps
Port buffer                       29.4 ps     12.1 ps
Five hold buffers (RVT)           163.9 ps    65.1 ps
Logic (NOR2, NOR2, AO32)          77.0 ps     32.5 ps
Wires                             about 2 ps  about 1 ps
Reference clock arrival           518.8 ps    264.8 ps
Capturing clock arrival           about 455   309.7 ps
Slack                             +7.7 ps     +54.9 ps
                                  (sign-off)
================================  ==========  ==========

The reference is the register nearest the mean clock arrival, here in lane 0,
and the capturing register hangs on a clock gate of the central tap. No clock
reconvergence credit applies between a port's reference pin and the
capturing register, so each path is derated by 5% over its whole latency,
early on one side and late on the other. The hold buffers took 164 ps of the
path at SS, yet the path had 54.9 ps of hold slack at FF. Repair placed them
after the tree, with placement-stage parasitics, when the input registers'
clock looked about 40 ps later than the reference at FF (12 ps of hold slack
in the same state of ``cols-3``). The RVT buffers cost 1.93 ps at SS for each
picosecond of hold at FF.

Three changes act on this path: hold buffers are LVT (1.78 ps at SS for a
picosecond at FF), every clock cell is LVT, so that the taps stay balanced at
FF as at SS, and the lanes' registers no longer share the central tap's gates.
In ``cols-7`` the worst port path is ``in_data[122]`` to
``u_ingress.input_q[117]`` at +15.0 ps (flow extraction), with three hold
buffers of 80.6 ps and a deeper logic cone of 157 ps. The scalers' first
stages follow at +21 ps. In ``signoff-5`` (``runs/signoff-5.rst``) the worst
setup path at SS was ``in_data[117]`` to ``u_ingress.skid_q[118]`` at
+19.7 ps.

Pins
----

The pin placer had placed the pins by the cell placement within the edges and
spans that the pin script gave, so the layout of ``cols-7`` moved 784 of the
786 pins against ``signoff-3``, and the hand-off failed against the team's pin
order. ``cols-8`` places every pin from the floorplan alone, in bit order
(specification, Pins). Its timing stayed where ``cols-7`` was, +18.4 ps setup
and +6.6 ps hold, with the worst port path ``in_data[117]`` to the ingress
registers at +18.4 ps. Global routing ended with one M6 track over on one
edge in the central band, next to the queues, and detailed routing left no
violation. The placed layout is ``runs/place-columns.png``.

Not done
--------

The hold buffers are still placed from placement-stage estimates, so some
port paths keep more hold delay than sign-off needs at FF. Removing the excess
after routing would need a recovery step that the flow does not have.
