Global routing without overflow
===============================

Every layout up to ``trunk-7`` ended global routing with some gcell edges one
track over the adjusted capacity, 16 to 29 of them. All were on M6, and none
was short of physical tracks, so detailed routing still finished clean. The
layout of commit 17d5e6a ended so::

    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
    M6             1241955        222004           17.88%             1 /  0 / 22

The congestion report placed them at the west and east edges of the queue
memories in the central band, at about x = 113 um and 121 um, each with a
capacity of 5 to 7 tracks. M6 lost 32% of its tracks to the reserve and the
blockages, against 26 to 29% on M2 to M5, because the power grid's M6 straps
already count as blockages and the platform reserves a further 25% of every
layer for the detailed router.

Global routing alone, run again from the same tree, gave:

=================  ================  ===========================
M6 reserve         M6 resources      Edges over at the end
=================  ================  ===========================
25% (platform)     1,241,955         22
15%                1,419,665         4
5%                 1,615,277         0
=================  ================  ===========================

The flow now reserves 5% of M6 in a hook before global routing
(``flow/global_route.tcl``), and keeps the platform's 25% on the other
layers. M6 demand is 15.7% of its resources. The full layout ``route-5``
routed globally with no edge over capacity, also after each incremental
repair, and detailed routing left no violation. The flow's setup slack came
out at +10.8 ps and hold at +6.6 ps, against +15.7 ps and +7.8 ps for
``trunk-7``, from the changed routes of the same netlist.
