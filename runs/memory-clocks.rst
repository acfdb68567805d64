Memory clock gates
==================

Every memory was clocked by ``core_clk`` without a gate, and the memories'
models charge 1.345 pJ on every edge of every clock pin whatever ``ce_in``
says. Each memory clock pin now has a gate of its own in the memory's wrapper,
enabled by the access that uses the pin, with ``scan_en`` as test enable
(specification, Clock gating, and Clock plan). Two layouts are compared below.
``mem-base`` is release 1.2's layout, built again from commit 30e29eb, whose
RTL, constraints and layout scripts are those of eb2a674 (8,535 hold buffers,
as released). ``mem-1`` is the gated RTL and flow of commit 7fdf3cb. Both were
laid out on four threads, and power is sign-off's at 666 ps over the traffic
window of the 1.5 GHz configuration (5991 to 7959 ns).

Enable paths and balance
------------------------

In ``mem-base`` the node memories' ``ce_in`` had +85.6 ps of setup at 666 ps at
SS, from the crossbar credit compare through ``walk_issue``. A gate's clock
arrives about 65 ps before its memory's pin once the memory's arrival is kept,
so the node memories' gates were expected near +25 ps. That path is not part
of the walk loop (``rd_out`` through the address mux to ``addr_in``), whose
launch and capture are the same pin, so all three kinds were gated in the
first layout. There synthesis saw the gate's earlier check and the enable
paths came out with room to spare::

    node memories   ENA setup +108.9 ps (worst of 8)
    head tables     ENA setup  +59.5 ps
    queue writes    ENA setup +100.0 ps
    queue reads     ENA setup +117.4 ps

No memory stays ungated. Each gate took its clock one or two levels above the
leaf that fed the memory's buffer, and every memory came within -8.3 to
+18.8 ps of the arrival that its buffer alone gave, at placement. Routed, the
memory clock pins see 20.1 to 20.9 ps of slew at SS and the gates' outputs
32.0 to 35.8 ps.

Results
-------

Sign-off's slack, clocks and electrical groups passed on ``mem-1`` at 1.5 GHz,
and its power group passed on both layouts::

    PASS  electrical   13 of 13 items passed, 1196 s
    PASS  slack        36 of 36 items passed, 1200 s
    PASS  clocks       16 of 16 items passed, 3002 s
    figures: period_ns=0.666 setup_slack_ns=0.024397 hold_slack_ns=0.002718

The worst setup path is the ingress path ``in_data[124]`` to
``u_ingress.input_q[122]``, and the worst hold path is a node memory's
``wd_in[11]`` at FF, both estimates where they touch a memory. Setup and hold
of ``mem-base`` are release 1.2's sign-off figures. Arrivals come from
``make clock-latency``.

==================================  ===============  ===============
Figure at 1.5 GHz                   ``mem-base``     ``mem-1``
==================================  ===============  ===============
Memory clock pins behind a gate     0 of 32          32 of 32
Setup, ``func`` at SS               +13.5 ps         +24.4 ps
Hold, FF                            +4.2 ps          +2.7 ps
Clock slew, worst pin at TT                          20.7 ps (at most 60)
Mean arrival at SS, registers       429.7 ps         415.7 ps
Node memories, head tables          444.2, 439.5 ps  436.9, 441.1 ps
Queue write and read clocks         459.4, 459.5 ps  439.4, 439.3 ps
Hold buffers                        8,535            8,438
Spare cells                         3,360 in 112     3,210 in 107
Power in the window                 247.7 mW         151.9 mW
Macros in the window                179.9 mW         84.9 mW
Standard cells in the window        67.7 mW          67.0 mW
Memory clock buffers and gates      1.00 mW          0.35 mW
Leakage in the window               3.39 mW          3.40 mW
Power over the whole run            213.1 mW         90.9 mW
Macros, standard cells (whole run)  179.7, 33.4 mW   58.2, 32.7 mW
==================================  ===============  ===============

The whole-run figures of ``mem-base`` are those of release 1.2; those of
``mem-1`` come from the power group with the window left out. The macro
figures hold 47.3 mW of stated power (3.22, 1.08 and 1.61 mW for each node
memory, head table and queue) that does not follow the clock, so the models'
clock charge fell from 132.7 to 37.6 mW in the window. By kind, in the window:

=================  ==========  ==========  ==================
Memory kind        Before      After       Accessed cycles
=================  ==========  ==========  ==================
Node memories      33.6 mW     33.3 mW     99.2%
Head tables        33.4 mW     3.3 mW      6.9%
Queue memories     65.7 mW     1.0 mW      none
=================  ==========  ==========  ==================

The share of cycles with an access is read from the models' charge, since each
access costs the same. The queues bypass their memories while they hold a
credit, and the workload never runs out of credit. The node memories' gates
save almost nothing in the window and cost 0.03 mW more there (0.31 against
0.28 mW with their buffers), but save 25.2 mW of the models' charge over the
whole run. In the window the standard cells fell by 0.73 mW (1.1%), of which
0.65 mW is the memory clock buffers, which now switch only with an access.
This change alone leaves the standard cells well short of the goal of 10%
below release 1.2 in the window.

The halted-series ECO still maps onto the gated base in metal only:
``make eco-layout`` added, removed, resized and moved no cell and used 146
spares (148 on release 1.2), with setup +23.2 ps at SS and hold +2.1 ps at FF by
the flow's extraction at 666 ps.

Not run
-------

The 1.4 GHz grade, the power grid and static drop, the rest of sign-off and
the ECO revision's sign-off were not run on ``mem-1``. Setup and hold figures
of ``mem-base`` were not measured again. The spare groups fell from 112 to 107,
because the spare plan follows the placement, which moved with the new netlist.
