Recovery after routing
======================

``make layout LAYOUT_RECOVERY="hold vt"`` recovers power after detailed
routing, in three steps (specification, Recovery after routing under Clock
plan): the ECO's trial
mapping names the paths that must stay as they are, the hold recovery removes
or downsizes hold buffers, and the Vt and size recovery returns SLVT cells to
LVT and downsizes oversized cells. The final report, parasitics and GDS are
made from the last step's layout. Every run below starts from the base rebuilt
from this checkout's netlist, which is release 1.2's (8,535 hold buffers, the
release 1.2 clock tree), on four threads. Sign-off's figures come from its
``slack`` and ``power`` groups alone, with the power in the traffic window.

Result
------

=======================================  ==============  ==============  ==============
Figure                                   Release 1.2     ``hold-6``      ``vt-5``
=======================================  ==============  ==============  ==============
Hold buffers                             8,535           6,779           6,779
SLVT share (``scripts/vt_share.tcl``)    17.1%           17.4%           9.0%
Sign-off setup at SS, 666 ps             +13.5 ps        +29.3 ps        +18.9 ps
Sign-off setup at SS, 714 ps             +61.5 ps        +77.3 ps        +66.9 ps
Sign-off hold at FF                      +4.2 ps         +4.2 ps         +3.1 ps
Standard-cell power in the window        67.74 mW        67.21 mW        66.42 mW
Leakage, all cells                       3.388 mW        3.386 mW        3.324 mW
Leakage, standard cells                                  0.292 mW        0.230 mW
Flow setup at SS, ``func``, 666 ps                       +29.2 ps        +16.0 ps
Flow hold at FF, TT and SS                               +3.8, +10.5,    +3.9, +10.1,
                                                         +20.7 ps        +20.3 ps
=======================================  ==============  ==============  ==============

Standard-cell power is sign-off's total less its macro power, in the
traffic window at 666 ps. The leakage of all cells is sign-off's figure, which
includes the memories' 3.09 mW, and the standard cells' own is summed from
its ``power/instances.tsv``. Release 1.2's power is its layout measured with
the same configuration in the same window, and its timing is the release
run's. Sign-off's hold is the same in ``func`` and ``shift`` in every run.
Every hold buffer is LVT. The hold recovery saved 0.52 mW of standard-cell
power (0.8%), nearly all combinational, and the Vt and size recovery 0.79 mW
more (1.2%), of which 0.06 mW is leakage. These two levers give 1.9% of the
10% that the plan asks of the standard cells.

Hold recovery in the base flow
------------------------------

``hold-6`` is the hold recovery of ``runs/hold-recovery.rst`` as a stage of
``make layout``, on ``5_route.odb``, with the layout extracted by the stage
itself. It removed 1,756 buffers and downsized 709 (707 BUFx4 and 2 HB2xp67),
and put 244 back on the extracted wires in the FF pass, none in the TT and SS
passes, in 14 minutes::

    Pass 1 at ff: 1756 removed and 709 downsized after the pass, 244 put back, margin 11 ps
      kept, ECO guard: 1412
      kept, held load: 111
      kept, needed in func_ff, free_ff, shift_ff: 4182
      kept, port: 119

===========  ===============  ===============
Master       Before           After
===========  ===============  ===============
BUFx2 LVT    6,041            5,447
BUFx4 LVT    2,442            1,292
HB1xp67 LVT  37               27
HB2xp67 LVT  15               13
===========  ===============  ===============

Hold repair chose no SLVT buffer here, in the base or in a test on the placed
base with a hold margin of 30 ps, where it added 21,818 buffers, all BUFx2 and
BUFx4 in LVT. The stage counts the hold buffers by flavour and stops on an
SLVT one.

Vt and size recovery
--------------------

Five runs on the layout of ``hold-6`` decided the stage.

``vt-1`` judged setup in ``func`` and ``shift`` at SS and checked slews only
on the cells that it downsized. It stopped on its own electrical check,
because a swapped cell left a slew miss::

    load_slew21579/A                      320.00  320.12   -0.12 (VIOLATED)

Every change now keeps its nets' slews under 90% of the limit or under where
they stood, and the extracted check gives back any changed cell whose nets
break the limit. ``vt-2`` passed its own checks, but the hold scenarios found
329 slew misses at SS with ``scan_en`` free, none before: the stage had
downsized the scan enable tree's buffers (129 BUFx12f to BUFx2 among them),
whose nets are constant in ``func`` and ``shift``. Every pass now times all
three scenarios. ``vt-2`` also left 234 hold endpoints at FF under 11 ps and
under where they stood, down to +8.8 ps, with no changed cell on their worst
paths.

``vt-3`` recorded the hold endpoints within 5 ps of the margin at FF and TT
before any change, and left alone every cell on the nets of their worst paths
(6,917 cells). It still left 258 such endpoints, such as a head table's write
data::

    base      write_data[5] -> rebuffer3398 (10.0 fF) -> rebuffer3408 -> wd_in[5]   +12.9 ps
    vt-3      write_data[5] -> rebuffer3398 (8.0 fF)  -> rebuffer3408 -> wd_in[5]    +7.7 ps

No cell of that path or on its nets changed. Its net is one of about 13,000
that the global router took up around the 7,633 nets of the downsized cells
(``GRT-0752``, 20,648 nets routed again), so its wire changed. The stage lists
such endpoints and stops only on a miss. Sign-off read setup +15.5 ps and hold
+3.3 ps at FF on ``vt-3``, where the worst hold path (``fifo_entry[2][70]``
of lane 4, +9.6 ps in the flow and 11.0 before) was one of them.

The ECO made on ``vt-3`` (``eco-spares-6``) read +9.7 ps of setup at sign-off,
under the release bar, on the reset port's path::

    base (vt-3)   reference g_lane[5].u_lane.u_scaler.round_1[20]  447.0 ps   +18.7 ps
    ECO           reference u_crossbar.g_lane[0]...data_q[47]       456.0 ps    +9.7 ps

The path runs from ``core_rst_n`` to ``u_core_reset_sync.release_meta`` under
its ``set_max_delay``, and its budget counts from the register nearest the
mean clock arrival, which the ECO's wires moved to a register 9 ps later. The
flow read the same path at +34.0 ps on ``vt-3`` and so had swapped cells on it
down from +29.3 ps at sign-off in ``hold-6``. Port paths now keep 40 ps in the
flow. ``vt-4`` kept them at 26 ps and changed nothing there, because the flow
read them all above that. ``vt-5`` keeps them at 40 ps and leaves the 8 cells
of the port paths within 45 ps.

``vt-5`` took 17 minutes. Its first pass tried 42,180 cells with 16 ps of
setup or more, and left the ECO guard's 3,624 cells, 40,035 that it must not
change, 6,917 on hold paths and 8 on port paths::

    Pass 1 at ss (setup, margin 16 ps): 7543 swapped to LVT and 3808 downsized after the pass, 2238 put back
    Pass 2 at ff (hold, margin 11 ps): 7541 swapped to LVT and 3805 downsized after the pass, 5 put back
    Pass 3 at tt (hold, margin 11 ps): 7541 swapped to LVT and 3805 downsized after the pass, 0 put back

The SLVT cells fell from 15,697 to 8,156 of 90,140 (17.4% to 9.0%). Most
swaps were inverters, AO22x1, full adders and AO32x1 (1,284 INVx1, 493
INVx2, 492 AO22x1, 402 FAx1, 369 AO32x1). Most downsizes were inverters and
buffers (1,323 INVx2 to INVx1, 526 BUFx3 to BUFx2, 326 INVx3 to INVx1, 163
BUFx4 to BUFx2, 119 BUFx12f to BUFx2). 279 hold endpoints at FF ended under
11 ps and under where they stood with no changed cell on their paths, by up
to 5.6 ps (a queue memory's ``wdata_in[24]``, +13.2 to +7.6 ps), as in
``vt-3``. Sign-off read setup +18.9 ps at 666 ps (lane 1's scaler,
``node_multiplier[5]`` to ``product_high[31]``), the reset port's path at
+30.7 ps, and hold +3.1 ps at FF on lane 4's ``fifo_entry[2][70]``, 0.9 ps
below ``hold-6`` for the wires moved around it.

ECO guard and the trial mapping
-------------------------------

The trial's report (``eco_trial.txt``) names each spare and its role, and the
moved pins and split hops show only in its log. The trial now runs the edit
through ``scripts/eco_guard_list.tcl``, which lists them in ``eco_guard.txt``
from the netlist before and after the edit: 34 moved pins (21 D pins of
``node_valid``, ``stat_rdata[0]``, ``write_lane``, ``core_rdata_held[8]`` and
the AHB slave's ``state[2]``, and 13 SI pins), 13 split hops and 161 base
outputs that new gates read. Their fan-in holds 3,632 cells. Both recoveries
write the guarded cells with their masters and places before any change and
stop if one differs at the end. Neither found one.

``make eco-trial-timing`` mapped the edit on the routed base before the
recoveries and on ``vt-5`` and timed its 83 endpoints on the global router's
estimate:

=====================================  ===============  ===============
Worst slack of the edit's endpoints    ``5_route``      ``vt-5``
=====================================  ===============  ===============
Setup at SS, ``func``, 666 ps          +41.4 ps         +39.1 ps
Hold at FF, ``func``                   +0.7 ps          +0.7 ps
Hold at FF, ``shift``                  +0.7 ps          +0.7 ps
=====================================  ===============  ===============

The worst setup endpoint is ``core_rdata_held[8]``'s D pin, and the worst hold
endpoint the SI pin of ``spare_g09_sdfhx1_0``, on the scan hop between
spare_g09's two flops. Endpoint by endpoint the setup slack moved by -11.8 to
+13.1 ps (mean +1.2 ps) and the hold slack by -2.6 to +4.9 ps (mean +0.1 ps).
The largest moves are on scan inputs timed in ``func``, which have over 300 ps,
and on paths through the estimate's own new routes.

The ECO was remade on each recovered base in metal only. On ``vt-5``
(``eco-spares-7``) it used 148 spares and added, removed, resized and moved
no cell, and sign-off's frozen check passed with ``base_layers``::

    PASS  frozen       7 of 7 items passed, 212 s
    PASS  slack        36 of 36 items passed, 1090 s
    figures: period_ns=0.666 setup_slack_ns=0.012652 hold_slack_ns=0.001802 eco_cells_added_or_moved=0 eco_cells_changed=0

Its goals group failed only on the bench and area figures, which come from
groups that the run left out. Setup is +12.7 ps at 666 ps, on lane 4's scaler
(``product_low[4]`` to ``sum[20]``), a base path that the ECO's routing moved
from above +20 ps, where the flow read +16.0 ps on the base and +11.7 ps
after the ECO. Hold is +1.8 ps at FF on the hop between spare_g09's two flops
in both modes, against +1.7 ps in release 1.2. On ``vt-3`` (``eco-spares-6``)
the same hop read +2.0 ps. The hop is a bare wire from ``halted_clear``'s QN to
``halted``'s SI, two spare flops on one leaf, so neither recovery can give it
more: its hold is the clock skew between the two flops and the wire's delay,
which only the clock tree or a buffer that the ECO may not add would change.

Checks of the stages
--------------------

Each check that the stages add was seen to fail once on a bad input: the hold
recovery on a copy of the base with one hold buffer swapped to SLVT
(``FLW-0997 Hold: 1 hold buffers are SLVT, such as hold15165``), the trial with
an edit that changes nothing (``FLW-0986``), the guard's check against a
listing with one master changed (``FLW-0984 ... 1 of 3632 guarded cells
changed``), and the Vt stage's electrical check in ``vt-1`` (``FLW-0955``).

Not checked
-----------

The runs above ran the stages one at a time, by ``make eco-guard``, ``make
hold-recovery``, ``make vt-recovery`` and ``make layout-finish``. A whole
``make layout LAYOUT_THREADS=4`` on commit 1b63d37 then rebuilt the base from
the synthesized netlist in 33 minutes, 28 of them after detailed routing, and
gave the layout of ``vt-5`` again, with equal components and nets. ``make
eco-layout`` on it gave the ECO of ``eco-spares-7`` again. The recovered
layouts went through
sign-off's ``slack`` and ``power`` groups only, and the ECO through ``frozen``,
``goals`` and ``slack`` at 1.5 GHz only. Their electrical, clock, drop,
equivalence and own checks, and the ECO at 1.4 GHz, have not been run. Every
figure at a memory pin is an estimate, since the memories have typical views
only. The layouts carry release 1.2's clock tree. With the three steps,
``make layout`` takes about 28 minutes more on four threads. The release 1.3
candidate leaves them out (``LAYOUT_RECOVERY`` empty), so CI's flow gate and
the candidate's layout don't run them, and neither recovery has been run on
the candidate's clock tree and memory clock gates (``runs/power-recovery.rst``).
