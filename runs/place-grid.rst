Power grid and bump pitch
=========================

The grid has M1 and M2 rails, M5 and M6 straps over cells and macros, M7
straps that join M6 to the M8 and M9 mesh, and the macros' M4 supply pins
joined to M5. The block is fed at points on its M9 straps that stand for the
chip's bumps. Each bump is a 16 um pad, and it feeds the grid at every M9
strap of its net under the pad, so a bump gives one or two points.

Bump array
----------

The bumps stand in a checkerboard of VDD and VSS at a 30 um pitch. Over the
central band, which holds the head tables, the queues and most of the flops,
the rows are 20 um apart. ``flow/bumps.tcl`` writes the points from the routed
DEF as ``power_sources.toml`` in the results folder, ready to be pasted into
the ``[power]`` table of the sign-off configuration, and one source file a
net for the router's grid analysis.

Drop estimates
--------------

The first grid had M5 straps at 5.4 um and bumps at 40 um with 20 um rows
over the central band. The router's own grid analysis was run on the routed
layout at the slow corner (0.63 V), with the specification's macro powers
(3 mW a node memory, 1 mW a head table, 1.5 mW a queue) and default switching
activity on the cells, 163 mW in all on the first grid. These figures are
estimates, since sign-off computes the drop at the typical corner with the
workload's activity.

The worst drops did not sit under the central band, whose 20 um rows held it
to about 12 mV. They sat in the lane bands, between bump rows, and on the M1
rails of dense logic in the lane columns::

    Worstcase IR drop: 2.69e-02 V
    Percentage drop  : 4.26 %
    _111914_,VDD,M1,6.6960,129.8700,0.603132

A uniform 20 um bump array over the old grid still left 3.23% on VDD, so the
bumps alone could not bring the drop under 3%. The rest lay in the rails
between M5 straps. The M5 straps were doubled to a 2.7 um pitch, which takes
about 7% more of the M5 tracks, and the lane-band pitch was tightened to
30 um.

==========================  ================  ================
Figure                      5.4 um M5, 40 um  2.7 um M5, 30 um
==========================  ================  ================
VDD worst drop              4.26%             2.61%
VSS worst drop              3.98%             2.68%
Bumps, VDD and VSS          30 and 30         48 and 47
Feed points, VDD and VSS    52 and 60         76 and 84
Final setup slack (ps)      +12.9             +9.3
==========================  ================  ================

The second column is the final layout, after the hold, scan and slew changes
of the routing record, at 183 mW. On the layouts of that series the worst drop
moved between 2.4% and 2.8%, and sat at the west edge of lane 0's column,
just above the central band, where the lane's logic is densest. This leaves
little margin under the specification's 3%. A 20 um array over the whole block
gave 2.42% and 2.45% on one of them, and is the next step if sign-off, with
the workload's activity, finds the drop over the limit.

Not checked
-----------

The drop has not yet been measured by sign-off, with the workload's activity
and these sources. The cut pitches of the V6 and V8 arrays follow the known
spacing rules of the kit and have not been through the sign-off DRC deck.
