Hold buffer recovery
====================

The routed base at 666 ps carried 8,194 hold buffers. Hold repair sizes them
after the clock tree and after global routing, on estimated wires, and every
one of them also sits on a setup path. ``make hold-recovery`` removes or
downsizes the buffers that the routed layout does not need, under the rule and
margin of the specification (Clock plan, Hold buffer recovery). The runs below
were made on a copy of the base layout of commit d2c3f57, routed with the 1.5
GHz constraints (``6_final.spef`` sha1 a46b7b85), on two threads. Unless a line
says sign-off, each slack comes from ``make hold-scenarios``, which times the
layout in one session for each mode and corner, reads the constraints anew on
that layout and uses the flow's own extraction.

Result
------

``hold-5`` is the recovery at the committed margin of 11 ps, with the script of
commit f5f7efe. ``hold-4`` ran at 6 ps with the same script before three of its
comments were edited.

=================================  ===============  ===============  ===============
Figure                             Base             ``hold-4``       ``hold-5``
=================================  ===============  ===============  ===============
Margin                                              6 ps             11 ps
Hold buffers                       8,194            4,347            6,103
BUFx2 (LVT and SLVT)               5,543            3,567            5,175
BUFx4                              2,599            747              882
HB1xp67 and HB2xp67                37 and 15        32 and 1         40 and 6
Removed, downsized, put back                        3,847, 933, 261  2,091, 1,123, 284
Hold, FF (every mode)              +5.5 ps          +5.5 ps          +6.2 ps
Hold, TT and SS                    +13.6, +21.7     +8.9, +9.9       +13.7, +18.1
Setup, ``func`` at SS              +16.1 ps         +21.7 ps         +21.5 ps
Sign-off hold, FF                  +7.0 ps          +1.3 ps          +5.8 ps
Sign-off hold, TT and SS           +13.3, +21.7     +8.4, +12.5      +13.4, +18.9
Sign-off setup                     +21.3 ps         +26.7 ps         +26.8 ps
Slew misses, ``scan_en`` free, SS  10               9                9
Router violations                                   0                0
=================================  ===============  ===============  ===============

Sign-off's figures for the two recoveries come from its slack check alone, in
both modes at every corner. For ``hold-5``::

    PASS  slack        36 of 36 items passed, 896 s
    figures: period_ns=0.666 setup_slack_ns=0.026794 hold_slack_ns=0.005827

Its worst hold path is the scan path into ``g_lane[7].u_lane.stat_rdata[15]``
that limited ``hold-4`` (below). The base's sign-off figures come from the 1.5
GHz sign-off run (``margilan_sxe_1500``) started at 18:06 on the same layout.
Slew misses are 0 in ``func`` and ``shift`` in every run, and 2 at TT and 1 at
FF with ``scan_en`` free. ``hold-5`` took 18 minutes, 15.4 of them in the FF
pass, against 10.5 and 8.4 for ``hold-4``, since more buffers were tried
smaller.

Downsizing took 1,114 BUFx4 to BUFx2 and 9 HB2xp67 to HB1xp67 in ``hold-5``. No
buffer ended as BUFx3, since wherever BUFx3 met the rule BUFx2 met it too. The
FF pass kept 4,479 buffers that all three modes need at FF, 95 that feed a cell
that the flow holds fixed, 88 at a port and 34 on paths already under the
margin. The TT and SS passes put nothing back in either run. In ``hold-5``, 54
endpoints at FF (18 in each mode) ended under 11 ps with no changed buffer or
net on their paths, by up to 1.0 ps against the base
(``u_ingress.input_q[110]``, +9.6 to +8.6 ps), because the register that the
port budgets count from moved with the wires. They are listed in the stage's
summary.

The setup gain shows on the port paths, which paid the hold buffers at SS. From
``make timing-classes`` at 666 ps, with the worst path of each class and the
hold buffer delay on it:

=================  ===================  ===================  ===================
Paths from         Base                 ``hold-4``           ``hold-5``
=================  ===================  ===================  ===================
``in_data``        +23.3 ps (105 ps)    +45.3 ps (none)      +39.9 ps (29 ps)
``dst_credit``     +28.3 ps (98 ps)     +51.0 ps (none)      +49.1 ps (60 ps)
``scan_in``        +16.1 ps (189 ps)    +63.3 ps (146 ps)    +67.5 ps (144 ps)
=================  ===================  ===================  ===================

The block's worst setup path is now inside it, ``g_dest[0].u_dest_queue``'s
``credits_q[1]`` to ``memory_count_q[6]`` at +21.5 ps, with the crossbar's
gates at +22.7 ps. The block gains 5.4 ps while its port paths gain 17 to 51
ps.

The margin
----------

``hold-4`` kept 6 ps in the flow's timing, the flow's 5 ps repair margin and 1
ps for the difference to sign-off, which had been 0.1 to 0.2 ps on the layouts
of the 1.4 GHz grade. Its sign-off run passed slack, but read +1.3 ps of hold
at FF::

    PASS  slack        36 of 36 items passed, 830 s
    figures: period_ns=0.666 setup_slack_ns=0.02667 hold_slack_ns=0.001333

The worst path is a scan path from ``u_crossbar.g_lane[7].u_fifo``'s
``g_slot[7].data_q[21]`` to ``g_lane[7].u_lane.stat_rdata[15]`` through one
hold buffer, +6.7 ps in the flow. Its data arrives within 0.5 ps in both, but
sign-off puts the capturing register's clock 6.1 ps later and the launching
one's 1.7 ps later. Other endpoints were up to 4.4 ps below the flow at
sign-off, for example the scan input of ``g_lane[6].u_lane.retire_pulse`` (+6.2
ps in the flow, +1.8 ps at sign-off) and ``wdata_in[6]`` of ``g_dest[7]``'s
queue memory (+6.0 and +2.2 ps). On the base, a node memory's ``wd_in[4]`` read
+9.3 ps in the flow and +7.0 ps at sign-off. The difference lies in the clock
tree's wires between taps and was there before the recovery, which only moved
more paths near the margin. The margin is therefore 5 ps and 6 ps for a
difference of up to 5.4 ps, 11 ps in all. At that margin ``hold-5`` read +5.8
ps of hold at sign-off, against +7.0 ps for the base, and sign-off's setup
slack rose from +21.3 to +26.8 ps.

Cause and fix of the earlier runs
---------------------------------

``hold-1`` judged each removal with the timer's estimate alone and routed once.
The estimate keeps the old wire of the input net, with the stretch to the
removed buffer, so the driver looked slower than it is once that wire is gone.
The extracted layout had +0.4 ps of hold at FF and 133 endpoints under 6 ps,
for example a node memory's write data::

    base      hold15043 (26.2) hold15044 (13.9) INVx1   wd_in[7]   +32.3 ps
    hold-1    removed          removed          INVx1   wd_in[7]    +0.4 ps

The estimate had put that path at +8.6 ps. The script now routes and extracts
the touched nets and puts back the removed buffers on every path that falls
under the margin, until none does.

``hold-2`` timed all nine scenarios in one session. Its check passed, but the
one-session timing of the result read +4.8 ps with 61 endpoints under 6 ps, 54
of them from ``in_data`` and 5 from ``scan_in``. The port budgets count from
the register nearest the mean clock arrival. With every corner in one session
that register is chosen over all corners, and sign-off chooses it at each
corner alone, so the ports moved by about 1 ps. The recovery now runs one pass
for each corner.

``hold-3`` still left 53 endpoints under 6 ps at FF (+4.9 ps). The script had
read the constraints once, on the base, and the register nearest the mean moved
when the wires changed, so the reference arrival of ``in_data[28]`` went from
253.6 to 252.5 ps. The script now reads the constraints again after every
extraction, and ``hold-4`` agrees with the one-session timing.

Scenarios that kept the buffers
-------------------------------

Every buffer that the FF pass kept was needed in all three modes at FF at once,
and no buffer was needed at TT or SS alone. The modes agree because the scan
flop's Liberty has a hold check on SI with no condition, so ``func`` times the
scan input too, with ``scan_en`` held at 0. To see that the check refuses what
a scenario needs, the recovery was run at 6 ps with one scenario only.

``hold-func-ff`` judged only ``func`` at FF. It removed 3,860 and downsized
938, and all nine scenarios still held (+5.5 ps at FF, +8.9 at TT, +9.9 at SS),
so on this layout the ``shift`` and ``scan_en`` free scenarios add no hold path
that ``func`` at FF does not time.

``hold-func-ss`` judged only ``func`` at SS, where hold has the most room. It
left 769 of the 8,194 buffers, and the other corners then failed in every
mode::

    mode   corner     hold    < 0    < 6    setup  buffers
    func   ff      -30.7   1192   2286    148.0      769
    shift  ff      -30.7   1192   2286    339.9      769
    func   tt      -15.6    458    975    116.7      769
    func   ss        6.1      0      0     21.6      769

The FF pass of ``hold-4`` refused those removals and kept the 2,964 buffers
that the three modes need at FF. Setup at SS came out at +21.6 ps with 769
buffers, +21.7 ps with 4,347 and +21.5 ps with 6,103, because the worst paths
no longer carry hold buffers.

Not checked
-----------

The memories have typical views only, so every hold figure at a memory pin is
an estimate. With ``scan_en`` free, the scan enable tree has 10 slew misses at
SS in the base and 9 after either recovery, in a mode that sign-off does not
judge. The recovered layouts have been through sign-off's slack check only, not
its electrical, clock or equivalence checks, the flow's gate or the project's
own checks, and the ECO revision has not been made on them. The base has since
changed (a shorter core clock tree and an 8 ps pad after global routing), so
the counts above hold for the layout of commit d2c3f57 only.