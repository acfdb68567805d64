Floorplan, scan and first placement
===================================

The first layout of the full eight-lane netlist (68,791 cells, 25,819
registers) was taken through the floorplan, scan insertion and placement at
the slow corner, with the functional constraints, their 5% derates and the
setup uncertainty in force.

Outline
-------

The floorplan script sizes the core from the netlist, counting every flop at
the area of its scan twin, and prints the result::

    Outline: cells 14159 um2 (25819 flops as scan flops), macros 31777 um2
    Outline: core 159.840 x 479.520 um (3.00:1), utilization 59.9%
    Outline: lane bands 167.6 um each, central band 144.3 um (at least 134.7)

The central band must stack the head tables three to a column, which sets the
macro stack at 470 um. The 3:1 outline at 60% is taller than that, so the
central band keeps 142.4 um between the keep-outs and no fallback was needed.

============================  ==========================================
Item                          Value
============================  ==========================================
Die                           164.16 x 483.84 um
Core                          159.84 x 479.52 um, 2.16 um margin
Lane columns                  19.63 um west of each node memory
Head tables                   three columns of 3, 3 and 2, west
Queues                        two columns of 4, east of a 16 um strip
Left for the crossbar         22.0 um between the two groups
Keep-out                      1 um around every macro
Hold room, node memory        1.03 x 94.6 um soft blockage, 52 inputs
Hold room, head table         1.03 x 25.2 um soft blockage, 42 inputs
Hold room, queue              4.32 x 20.2 um soft blockage, 142 inputs
Pins                          130 west, 529 east, 127 south
============================  ==========================================

Scan
----

All 25,819 flops were swapped for SDFH cells. Synthesis had tied the test
enable of its 733 inferred clock gates low, which would stop the chains
behind them in shift, so the swap moves every gate's test enable onto
``scan_en``. The stitch cut the core flops into 15 strips by x and runs each
chain up the west half of its strip and back down the east half, so that both
ends lie at the south edge beside their pins.

=========  ===========  ==============  ==============================
Chains     Clock        Flops           End
=========  ===========  ==============  ==============================
0 to 14    core_clk     1,714 or 1,715  inverter on chains 7 and 14
15         fabric_clk   107             inverter
=========  ===========  ==============  ==============================

An SDFH gives only QN, so each flop inverts the shifted bit, and a chain of
odd length ends on an inverter to return ``scan_in``'s polarity at
``scan_out``. Four first synchronizer stages were found, and none ends a
chain. ``scan_en`` drives 16 chain buffers and 1,085 leaf buffers of at most
24 flops.

Placed timing
-------------

The stock placement repairs only slew and capacitance before legalization.
The first placement missed setup::

    detailed place report_tns    tns max -2762.09
    detailed place report_wns    wns max -115.51

    Startpoint: g_lane[1].u_lane.walk_busy$_DFFE_PP_
    Endpoint: g_lane[1].u_lane.walk_left[11]$_DFFE_PP_
      114.55  114.55 ^ .../walk_busy$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                         slew 143.00, 3 loads, 10.90 fF
                -115.51   slack (VIOLATED)

The worst path was no long wire. The walk controller's busy flag leaves an
SDFHx1, the scan twin of the DFFHQNx1 that synthesis chose, and its 143 ps
edge ran through ten gates that were sized before the wires were known. Setup repair now runs on placement parasitics before
legalization (``flow/place_repair.tcl``), with ideal clocks and no hold
repair, which waits for the tree.

====================  ============  ============
Figure                Before        After
====================  ============  ============
Setup WNS (ps)        -115.5        +14.3
Setup TNS (ps)        -2,762        0
Utilization           61.4%         61.1%
====================  ============  ============

After the repair the worst placed paths are the scaler's partial products in
the lanes, from ``node_multiplier`` and ``node_price`` into ``product_high``
and ``product_low`` (+13.6 to +14.8 ps). The worst core-domain path between
regions is the bridge's held address into the status decode, with 85 ps to
spare.

The host's write data is the one path across the floorplan that came close.
It leaves ``u_host_regs.write_data`` in the central band and reaches every
lane's ``node_write_data`` and ``mult_write_data`` register beside the node
memory's upper pins, up to 250 um away, in one cycle. In one run it placed at
-35.8 ps through fourteen buffers and inverters before the clock tree's repair
closed it. Because the bridge allows one write every few cycles, a transport
register in each band, or a two-cycle path with its reason written down, would
take this path out of the critical set.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed DEF and the flow's settings
to the plan. On the first placed layout it failed::

    FAIL  macros         24 macros, 4 turned, loose, off the M4 tracks or outside:
    {g_dest\[1\].u_dest_queue.u_queue_ram.u_regfile} {g_dest\[2\].u_dest_queue...

The same four queues then stopped global routing, with no access point for
their 832 pins. The queues were stacked at a row step of 30.16 um, their
height plus the 2.16 um gap, which is no multiple of the 0.048 um M4 pitch,
so every second queue had its pins between tracks. The stack step is now
rounded up to the 2.16 um grid (32.4 um for a queue), the check passes on
every item, and routing found every pin.

Not checked here
----------------

An early sign-off run on a placement of this series, before the port buffers
were kept, passed its five checks (lock, taps, constrained, exceptions and
sdc). It has not been repeated on the final placement.
