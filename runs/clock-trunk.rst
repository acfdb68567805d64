Core clock trunk
================

Until ``4f8bf57`` the tree builder built one tree for every core register from
the south-edge pin. These runs replaced it with the trunk of the clock plan: a
chain of placed buffers from the pin up lane 6's south column to a hub in the
central band, a tap for the central band, and a branch buffer at the foot of
each lane column, with the tree builder building only below the taps. Each
run took the layout from the same netlist to GDS on eight threads in about
five minutes, except ``trunk-3``, which was stopped after the tree.

One pass with every gated net listed
------------------------------------

``trunk-1`` gave the tree builder the nine tap nets and the 1,025 nets behind
the clock gates in one list. It built a tree on each, but balanced none
against another, so a gated register's latency was its tap's tree to the gate
plus the gate's own tree. The flow's clock skew report read 294 ps::

    661.32 source latency u_host_regs.write_lane[0]$_DFF_P_/CLK ^
   -359.91 target latency clockgate$_49/CLK ^
    293.79 setup skew

and setup missed by 96 ps after repair.

Gated trees first, then the taps
--------------------------------

``trunk-2`` built the gated trees in a first pass and then the taps' trees,
which see the delay behind each gate and start it early by as much. Each tap's
tree then came out balanced within 8 to 23 ps, and setup met by 10.8 ps. The
taps themselves did not agree. Their mean arrivals at the registers ranged
from 441 ps (lane 4, 1,357 pins) to 522 ps (lane 2, 2,344 pins), and the
register arrivals at SS spread by 116 ps, against 68 ps with the single tree.

``trunk-3`` tried the taps alone, without the first pass. The tree builder
then counts the registers behind each gate but builds nothing behind it, and
repair later buffers those nets for slew only. The balance step measured
central registers at 856 ps on the unbuilt gated nets and delayed every other
tap to match, after which hold repair added 18,727 buffers and setup missed by
339 ps. The run went no further than the tree, and the first pass stays.

``trunk-4`` listed only the hub's net, to have the tree builder balance all
taps as one tree. It keeps buffers that the flow holds fixed and builds
nothing below them, so it added no buffer, and latency ranged from 138 ps to
2.4 ns. The taps' trees stay separate, and the balance step evens them out.

Balance and sizing
------------------

``trunk-5`` added the balance step after the tree. It puts ``BUFx4f`` delay
buffers ahead of each tap buffer except the latest's, one at a time, until the
tap's mean arrival is within half a buffer (about 23 ps) of the latest.
``trunk-6`` also sizes the last delay buffer from ``BUFx2`` to ``BUFx6f`` for
the closest mean::

    Clock balance: clock_tap_central     15096 registers, mean 460.3 ps, 3 delays, now 530.0 ps
    Clock balance: clock_branch_lane2     2344 registers, mean 521.7 ps, 0 delays, now 521.7 ps
    Clock balance: clock_branch_lane4     1357 registers, mean 440.9 ps, 3 delays, now 519.5 ps
    Clock balance: 18 delay buffers, taps aimed at 521.7 ps

The worst setup path was then the scaler's first partial-product stage in
lane 0 at +6.3 ps, as it was with the single tree. ``trunk-7`` gave repair
after the tree a setup margin of 10 ps, which left the flow's slack at
+15.7 ps for 14 um2 more cell area.

Results
-------

Register arrivals come from ``make clock-latency`` on the routed layout, and
the hold buffers are those that repair added after the tree.

=======================  ==========  ==========  ==========  ==========
Figure                   single      ``trunk-2`` ``trunk-6`` ``trunk-7``
                         tree
=======================  ==========  ==========  ==========  ==========
Setup slack, flow        +15.5 ps    +10.8 ps    +6.3 ps     +15.7 ps
Hold slack, flow         +6.6 ps     +7.2 ps     +6.8 ps     +7.8 ps
Hold buffers             6,444       5,236       5,472       5,498
Register arrivals, SS    425-493 ps  439-555 ps  507-551 ps  508-550 ps
Register arrivals, FF    239-273 ps  not read    296-326 ps  294-325 ps
Core port registers      438-460 ps  not read    518-536 ps  518-535 ps
from their mean, SS      12.5 ps     not read    8.9 ps      9.2 ps
Cell area                16,219 um2  16,370 um2  16,425 um2  16,439 um2
=======================  ==========  ==========  ==========  ==========

The single tree is ``route-4`` built again at commit 2e8eb06. Sign-off's
slack, electrical and clocks checks on ``trunk-7`` passed, against the single
tree in ``signoff-2``:

=========================  ==============  ==============
Sign-off figure            ``signoff-2``   ``trunk-7``
=========================  ==============  ==============
Setup slack, func SS       +19.7 ps        +14.0 ps
Hold slack, func FF        +6.3 ps         +7.6 ps
Clock skew                 61.0 ps         39.8 ps
Port skew                  16.5 ps         10.0 ps
Clock latency, SS          417 ps          491 ps
=========================  ==============  ==============

The worst setup path at SS is now an input, ``in_data[124]`` to
``u_ingress.input_q[123]``, which carries three hold buffers (100 ps) that
its input's zero minimum delay calls for. The next are the scalers' first
partial-product stages at +19.2 ps. The largest clock-pin slew at TT is
25.7 ps, against the limit of 60 ps.

The trunk adds about 80 ps of insertion delay, because every tap now waits
for the latest. Port budgets count from the mean arrival, so this costs no
port timing. The placer does not keep a lane's logic in its own column (lane
0's flops are mostly in the central band, and lane 1's in lane 0's column), so
paths between neighbouring columns share only the trunk above the hub, and
the 5% derate on the rest of both branches is paid on each such path.
