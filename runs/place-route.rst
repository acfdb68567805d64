Clock tree, hold and routing
============================

The placed layout of the floorplan record was taken on through the clock
tree, global and detailed routing and the final report, with the slow and fast
corners loaded together. The whole flow, from the synthesized netlist to a
merged GDS, takes three to four minutes on eight threads.

Clock tree
----------

The tree is built for the registers alone and estimated on M5. The memories'
32 clock pins are taken off the clock net first, and each memory then gets a
buffer of the tree's root cell beside its clock pins, fed from the same net as
the nearest ungated register leaf, about 100 um away at most.

==========  =======  ========  ==============  ======  ======================
Clock       Sinks    Buffers   Latency (ps)    Skew    Slew at registers
==========  =======  ========  ==============  ======  ======================
core_clk    25,712   2,509     440 to 465      24.7    38.7 ps at most
fabric_clk  107      25        262 to 264      1.6     25.1 ps at most
==========  =======  ========  ==============  ======  ======================

The memories' clock pins were first hung on the leaf nets themselves. Each
pin loads 25 fF, and one BUFx3 leaf then drove 56.7 fF at a 130 ps edge, which
delayed the registers on it and broke hold on their neighbours. A buffer of
the root cell for each memory keeps the leaves as the tree built them.

Hold
----

With the chains in their stitch order, repair added 16,307 hold buffers, and
68% of them sat on scan inputs::

    11057 SDFH/SI
     1284 SDFH/D
      973 fakeregfile_64x64/wdata_in

The stitch orders flops by place, so neighbours in a chain often hang on
different leaves of the tree. Between them runs a wire with no logic, which
sees the full skew, the derates on the unshared clock path and the 8 ps
uncertainty. The chains are now reordered after the tree
(``flow/scan_reorder.tcl``), keeping each chain's flops together by leaf in
the stitch order, so that only the steps between leaves see skew. Most of the
remaining hold buffers sit on the memories' inputs, which need 50 ps of hold
at every corner and were given room for them in the floorplan.

=============================  ===============  ===============
Figure                         Stitch order     By clock leaf
=============================  ===============  ===============
Hold buffers                   16,307           7,573
of which on scan inputs        11,057           1,974
Standard cells                 111,712          102,907
Cell area (um2)                16,834           16,118
Routed wire length (um)        713,765          770,563
=============================  ===============  ===============

The reordered chains are 8% longer in wire, since each step between leaves
spans a leaf's cluster. Global routing still used 16.5% of the tracks.

The flow's own repair after global routing ends at a hold slack of 0, and
detailed routing then left 0.4 ps at a node memory's ``wd_in[1]``. A second
pass after global routing (``flow/route_repair.tcl``) pads hold to the tree's
5 ps margin again.

Sign-off findings
-----------------

A sign-off run of slack, clocks and electrical rules on the routed layout
passed slack and clocks and failed on slew::

    fail slew/func/SS: 37 pins over; worst rebuffer10789/A 0.3441 ns (at most 0.32)
    fail slew/shift/SS: 37 pins over; worst rebuffer10789/A 0.3441 ns (at most 0.32)

All 37 pins lay on the scan enable tree, where a hold repair with ``scan_en``
free had put chains of small inverters. The functional constraints hold
``scan_en`` at 0, so every later repair took the tree for a constant and left
its slews alone. The tree's slews are now repaired with ``scan_en`` free after
the clock tree and after global routing, with a 10% margin. The next run
passed slew and failed on two ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_data[67], in_data[90]

The buffers that placement puts at the ports had been taken out of two to
seven input paths by the repairs that followed. The setup repair before
legalization now buffers those ports again and marks every port buffer to be
kept (``flow/place_repair.tcl``). The same three checks then passed on the
final layout::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.714 setup_slack_ns=0.013805 hold_slack_ns=0.001937

Result
------

==========================  ==============================================
Figure                      Final layout
==========================  ==============================================
Setup WNS, slow corner      +9.3 ps (a lane's 32-bit status counter)
Setup TNS                   0
Hold WNS                    +2.1 ps (fast corner)
Sign-off slack              +13.8 ps setup, +1.9 ps hold
Hold buffers                6,643
Standard cells              101,584, of which 13.3% SLVT
Cell area                   16,039 um2, 62.4% of the core with the macros
Router DRC violations       0
Global routing              16.5% of tracks, 21 gcell edges one track over
Floorplan check             all items pass on the placed and routed DEF
Drop estimate, VDD and VSS  2.61% and 2.68%
Stage time                  164 s (clock tree 54 s, placement 41 s)
==========================  ==============================================

Not checked
-----------

Sign-off left 1.9 ps of hold, less than the flow's own 2.1 ps, so the hold
margin is thin. Paths into and out of the memories rest on their typical-only
views and are estimates. The DRC deck, LVS, the drop with the workload's
activity and the rest of sign-off have not been run on this layout.
