Release 1.2
===========

Release 1.2 is the base revision and the metal-only halted-series ECO
revision of release 1.1, closed at two speed grades of the core clock, 1.4 GHz
(714 ps) and 1.5 GHz (666 ps), with one layout of each revision signed off at
both (specification, Speed grades). It is built by commit eb2a674, whose
layouts are those of commit 7f5f548 (``grade-6`` and its ECO) and of the
record runs ``record-3``. The pins, outline, memories, spare plan and the
function of both revisions are those of release 1.1, and the locked bench is
the one released with it.

The release run ``release-1.2`` cloned commit eb2a674 into a fresh folder
beside the locked limits, with an empty build folder and an empty HOME, and
ran::

    make signoff SIGNOFF_FLAGS="-j 4 --release" SIGNOFF_JOBS=2

It synthesized both RTL revisions at 666 ps, built the base layout with its
spares to GDS, made the ECO on the routed base by connecting spares, and ran
the whole sign-off of the four configurations under the release bars, two at a
time with four jobs each: ``margilan_sxe`` and ``margilan_sxe-eco`` at 1.4 GHz,
``margilan_sxe_1500`` and ``margilan_sxe_1500-eco`` at 1.5 GHz. Then it ran the
own checks of both layouts and the equivalence of both routed netlists.
Every step passed and the make ended with exit 0, 3 h 48 min after the start.
Synthesis, both layouts and the ECO took the first 10 minutes on eight
threads. The four sign-off runs took 91, 108, 93 and 107 minutes, two at a
time, on a machine that also ran CI and the ``release-1.1-1500`` runs beside
them, and the own checks and both equivalences followed in 7 minutes.
``make handoff`` then built both revisions' views in the same clone. The
commits after eb2a674 add only this record, the README, the run table and the
integration notes' figures.

The record that the runs compare with was renewed by ``record-3`` on commit
7f5f548, with the same layouts (``runs/speed-grade-1500.rst``).

Verdicts
--------

Each run's groups, in the order they ended, with the seconds from its start
(excerpts of the four logs)::

    margilan_sxe (1.4 GHz base)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2504 s
    PASS  bench        16 of 16 items passed, 2914 s
    PASS  clocks       16 of 16 items passed, 3784 s
    PASS  mutants      2 of 2 items passed, 5374 s
    PASS  drc          3 of 3 items passed, 5472 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS margilan_sxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    margilan_sxe-eco (1.4 GHz ECO)
    PASS  frozen       7 of 7 items passed, 361 s
    PASS  slack        36 of 36 items passed, 2874 s
    PASS  mutants      2 of 2 items passed, 6463 s
    PASS  drc          3 of 3 items passed, 6465 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS margilan_sxe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    margilan_sxe_1500 (1.5 GHz base)
    PASS  slack        36 of 36 items passed, 1522 s
    PASS  clocks       16 of 16 items passed, 2908 s
    PASS  ir           2 of 2 items passed, 3313 s
    PASS  drc          3 of 3 items passed, 5602 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS margilan_sxe_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    margilan_sxe_1500-eco (1.5 GHz ECO)
    PASS  frozen       7 of 7 items passed, 361 s
    PASS  drc          3 of 3 items passed, 6414 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS margilan_sxe_1500-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every lock group read 3 of 3 items: no locked file missing or changed among
14, no pending row off the locked list, and the ``limits`` item, which binds
the locked limits named by the configuration's file stem. Every run was made
with ``--release``, so nothing was open. The figures of each
run equal those of ``record-3`` to the last digit:

======================  =============  ================  =================  =====================
Figure                  margilan_sxe   margilan_sxe-eco  margilan_sxe_1500  margilan_sxe_1500-eco
======================  =============  ================  =================  =====================
Setup, ``func`` SS      +61.5 ps       +62.3 ps          +13.5 ps           +14.3 ps
Setup, ``shift`` SS     +75.0 ps       +76.1 ps          +75.0 ps           +76.1 ps
Hold, FF                +4.2 ps        +1.7 ps           +4.2 ps            +1.7 ps
Drop, VDD and VSS       2.68%, 2.56%   2.68%, 2.56%      2.86%, 2.74%       2.86%, 2.74%
Power, TT workload      199.5 mW       199.5 mW          213.1 mW           213.1 mW
ECO cells changed       none           0, 148 spares     none               0, 148 spares
======================  =============  ================  =================  =====================

At 1.5 GHz the worst setup path is the ingress path ``in_data[126]`` to
``u_ingress.input_q[120]``, as at 1.4 GHz. Hold at FF is the same at both
grades, since the hold uncertainty is the same: +4.2 ps in the base, and
+1.7 ps in the ECO revision on the scan path between the two spare flops that
lane 3's ``halted`` and ``halted_clear`` took (``spare_g09_sdfhx1_1`` to
``spare_g09_sdfhx1_0``), which a metal-only change cannot pad. The ECO's goals
read ``eco_cells_added_or_moved 0 (at most 300)`` and ``eco_cells_changed 0 (at
most 0)`` at both grades, and its ``[frozen]`` items, ``base_layers`` among
them, each read ``0 changes``. Antenna is not applicable, because the kit has
no antenna rules.

The surviving mutants are those of releases 1.0 and 1.1 in both revisions: a
lost reset of lane 2's retire strobe (``rtl/sxe_lane.sv`` line 441 in the
base), which the lane's synchronized reset already covers, and, among the
control mutants, an inverted load condition of lane 1's held node write
address (line 56 in the base), whose source holds still around the strobe. No mutant
survives that did not survive in release 1.1.

Baseline and final classes at 666 ps
------------------------------------

The flow's timing of the routed layouts at SS with their extracted parasitics
(``make timing-classes``), release 1.1 (``grade-base``) against release 1.2
(``grade-6``), as in ``runs/speed-grade-1500.rst``: endpoints below 0 and
below +30 ps, and the parts of each class's worst path in ps (launching and
capturing clock arrival, the port's budget or the launching register's
clock-to-output, hold buffers, wire, the rest of the logic, setup time).
Classes with no endpoint below +30 ps in either layout are left out.

=========  ==========  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====
Layout     Class       Fail  Below +30  Worst  Launch  Capture  Budget  Hold  Wire  Logic  Setup
=========  ==========  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====
1.1        ingress     13    40         -14.4  509     431      321     20    7     209    24
1.1        credit      0     3          +3.3   509     434      366     116   5     62     17
1.1        reset       0     1          +15.5  509     0        7       0     25    81     30
1.1        scaler      30    368        -11.9  511     434      57      0     8     534    24
1.1        lane        0     33         +0.9   503     432      76      0     4     517    24
1.1        crossbar    0     75         +2.5   500     356      64      0     5     428    41
1.1        queue       0     20         +2.8   492     425      79      47    3     468    18
1.2        ingress     0     3          +17.2  429     366      321     56    9     160    19
1.2        credit      0     1          +28.6  429     371      358     130   2     51     18
1.2        scan input  0     1          +27.9  429     374      323     201   1     23     15
1.2        crossbar    0     1          +29.8  446     366      61      0     5     459    31
=========  ==========  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====

The margin came from three levers. Synthesis at the grade's period took the
scaler out of the table with no RTL change. The shorter core tree brought the
mean arrival at SS from 476 to 419 ps and the ingress launch and capture 15 ps
closer (``runs/clock-tree-1500.rst``). The scan enable feed and the hold pad
of 8 ps after global routing cleared the slew misses and the hold miss at a
node memory's address pin. The hold buffer recovery (``runs/hold-recovery.rst``)
is not part of the release layout. No RTL change was made, so the locked bench
and the 11-cycle idle latency hold unchanged.

Before and after
----------------

Release 1.1 was signed off at 1.4 GHz only. Its columns at 1.5 GHz are the
run ``release-1.1-1500``: the sign-off command's timing, clock, power and drop
groups (``--only``) on the release 1.1 layouts, rebuilt from the tag
``release-1.1`` (commit 523f8e6) with the same tool versions (8,829 hold buffers, as released),
with the 1.5 GHz limits and the functional constraints at 666 ps. Its two
configurations were release 1.1's own, each with the include changed to the
1.5 GHz limits, the ``func`` mode's SDC changed to a copy of the current
functional constraints read at 666 ps, and the power workload given
``+period_ns=0.666``. They are kept in ``runs/release-1.1-1500/``, whose
guide gives the commands that rebuild the run. No make target rebuilds it.

At 1.4 GHz (714 ps), from ``release-1.1`` and ``release-1.2``:

==============================  ==============  ==============  ==============  ==============
Figure                          1.1 base        1.2 base        1.1 ECO         1.2 ECO
==============================  ==============  ==============  ==============  ==============
Setup slack, ``func`` SS        +29.6 ps        +61.5 ps        +30.2 ps        +62.3 ps
Setup slack, ``shift`` SS       +54.9 ps        +75.0 ps        +55.0 ps        +76.1 ps
Hold slack, FF                  +6.6 ps         +4.2 ps         +6.6 ps         +1.7 ps
Core clock insertion, SS        476 ps          419 ps          476 ps          419 ps
Clock skew, port skew           48.8, 20.2 ps   35.0, 15.2 ps   48.8, 20.2 ps   35.1, 15.1 ps
Hold buffers                    8,829           8,535           8,829           8,535
Drop, VDD and VSS               2.66%, 2.55%    2.68%, 2.56%    2.66%, 2.55%    2.68%, 2.56%
Power, TT workload              197.8 mW        199.5 mW        197.8 mW        199.5 mW
Synthesized, placed cells       68,969, 93,153  71,446, 95,256  68,948, 93,153  71,454, 95,256
Cell area                       16,793 um2      16,963 um2      16,793 um2      16,963 um2
SLVT share                      13.9%           17.1%           13.9%           17.1%
Lane cells in own column        99.0 to 99.7%   98.9 to 99.9%   99.0 to 99.7%   98.9 to 99.9%
Spare cells, unused             3,450           3,360           3,309           3,212
ECO cells changed, spares used  none            none            0, 141          0, 148
==============================  ==============  ==============  ==============  ==============

At 1.5 GHz (666 ps), from ``release-1.1-1500`` and ``release-1.2``. Release
1.1 misses the grade in both revisions, the base by 18.4 ps of setup in
``func`` at SS on 27 of 54,125 endpoints (-160.7 ps in all) and the ECO
revision by 17.8 ps on 27 of 54,175 (-151.3 ps), each on the ingress path
``in_data[122]`` to ``u_ingress.input_q[121]``. The sign-off timing reads
4 ps worse than the flow's -14.4 ps of ``grade-base``. Every other item of the
groups that the runs made passed, the port skew of 20.2 ps against the
grade's limit of 33.3 ps among them.

==============================  ==============  ==============  ==============  ==============
Figure                          1.1 base        1.2 base        1.1 ECO         1.2 ECO
==============================  ==============  ==============  ==============  ==============
Verdict                         setup missed    SIGNOFF PASS    setup missed    SIGNOFF PASS
Setup slack, ``func`` SS        -18.4 ps        +13.5 ps        -17.8 ps        +14.3 ps
Setup slack, ``shift`` SS       +54.9 ps        +75.0 ps        +55.0 ps        +76.1 ps
Hold slack, FF                  +6.6 ps         +4.2 ps         +6.6 ps         +1.7 ps
Core clock insertion, SS        476 ps          419 ps          476 ps          419 ps
Clock skew, port skew           48.8, 20.2 ps   35.0, 15.2 ps   48.8, 20.2 ps   35.1, 15.1 ps
Drop, VDD and VSS               2.85%, 2.73%    2.86%, 2.74%    2.85%, 2.73%    2.86%, 2.74%
Power, TT workload at 666 ps    211.3 mW        213.1 mW        211.3 mW        213.1 mW
==============================  ==============  ==============  ==============  ==============

The port skew limit is 33.3 ps at 1.5 GHz against 35.7 ps at 1.4 GHz. The
hold buffers, cells, area, SLVT share, lane shares and spares are those of the
1.4 GHz table, since each revision has one layout for both grades. The
release 1.1 figures of the first table are those of ``runs/release-1.1.rst``;
its synthesized cell counts are the sign-off record of release 1.1.

Hold, the shift mode, the clock tree and every figure of the layout are the
same at both grades, since only the core period differs between them. Setup
gained 32 ps at 1.4 GHz against release 1.1, mostly from the shorter tree,
which the port budgets and the reset bounds count, and from synthesis at the
tighter period. Power at 1.5 GHz is that of the workload run at 666 ps. Paths
that touch the memories rest on their typical-only timing views, and power and
drop on their stated power, so those figures are estimates.

Own checks and hand-off
-----------------------

The own checks of the release run passed on both layouts: the floorplan check
(outline 3.00:1, utilization 64.2%, lanes 98.9 to 99.9% in their columns in
both revisions, pins, layers, 16 scan chains and the scan enable tree, with
3,136 and 2,988 unused spares and 224 spare tie cells left out, and in the ECO
revision its 25 used spare flops placed by their columns), the SLVT share
(17.1% of 91,896 and of 92,044 design cells, at most 28%), the four-state
reset check on the RTL and the routed netlist from four start states, scan
shift through every chain (15 chains of 1,714 or 1,715 flops on ``core_clk``
and one of 141 on ``fabric_clk`` in the base), and the clock latency record.
Before the ECO's proof, the map check found each of the 25 mapped flops among
the base's 224 spare flops, used in the ECO layout, and every used spare flop
mapped. Equivalence of each routed netlist to its RTL ended ``EQUIVALENT (exit
0)``, in 34 and 37 s. CI (``bash .ci/run`` in a fresh clone of eb2a674 beside
the locked limits, with an empty HOME) passed its eight steps in 41 minutes
beside the release run.

Clock insertion delay and skew at SS from the clock latency record
(``make clock-latency``), in ps, of the base (the ECO adds no clock sink):

==================  =====  =====  =====  ======
Group               Min    Mean   Max    Spread
==================  =====  =====  =====  ======
ingress registers   421.2  427.2  430.5  9.3
destination ports   416.9  429.9  448.3  31.4
all registers       413.6  429.7  449.8  36.2
all memories        432.8  447.7  473.4  40.6
==================  =====  =====  =====  ======

The eight lane taps' means lie between 420.7 and 434.9 ps and the six
central taps' between 426.5 and 437.7 ps.

These are late arrivals on the flow's own extraction, as the record took them
then, and they stand about 10 ps above sign-off's mean arrival of 419.3 ps.
Sign-off takes that mean over all 25,940 core registers, each midway between
its early and its late arrival, on its own extraction, and holds only the port
skew of its 797 port registers to it. The record now takes the midway arrival
too. Run again on the release layout with ``make clock-latency``, with
``LAYOUT_WORK`` set to a folder that links the layout's DEF and either
extraction as ``6_final.def`` and ``6_final.spef``, it gives at SS (ps):

==================  ========  ============  ==================  ========
Registers           Released  Midway, flow  Midway, sign-off's  Sign-off
==================  ========  ============  ==================  ========
Ingress (253)       427.2     398.0         415.8
Destinations (520)  429.9     400.6         418.5
Core (25,940)       429.7     400.1         419.3               419.3
Fabric (145)        213.0     198.1         207.6               207.5
==================  ========  ============  ==================  ========

The late derate added 29.6 ps, and the flow's extraction took 19.2 ps off.
Most of the latter lies in the trunk stage from ``clock_trunk_0`` to
``clock_trunk_1``, 111.0 ps against 129.5 ps of late delay, whose wire the
flow's extraction gives 34.5 fF against sign-off's 37.9 fF at the same
3.46 kohm. On sign-off's extraction the corrected record gives sign-off's core
means at every corner (419.3, 329.8 and 277.9 ps at SS, TT and FF), and the
ECO layout's arrivals lie within 0.3 ps of the base's. The integration notes
give the corrected figures.

``make handoff`` in the same clone wrote GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, the functional constraints of each grade
(``margilan_sxe_func_1400.sdc`` and ``margilan_sxe_func_1500.sdc``), the shift
constraints and the listing of unused spares for each revision, 3,360 spare
cells for the base and 3,212 for the ECO revision. Each corner's Liberty view
was written in a session of its own. Both abstracts give the committed pin
order (786 signal pins, 130 west, 529 east and 127 south), which is that of
releases 1.0 and 1.1, and a copy with ``dst_data[0]`` moved by 1 um failed the
check, as it must. The clock-to-output of ``dst_valid[0]`` in the views:

========  ========  ========  ========
Corner    1.1 base  1.2 base  1.2 ECO
========  ========  ========  ========
SS        591.2 ps  535.5 ps  535.6 ps
TT        433.8 ps  403.7 ps  403.7 ps
FF        346.2 ps  327.7 ps  327.8 ps
========  ========  ========  ========

The outputs leave about 56 ps earlier at SS, as the core clock's insertion
delay fell by 57 ps.

Not checked or still open
-------------------------

- The hold buffer recovery was measured on an earlier layout of the grade and
  is not part of this release (``runs/hold-recovery.rst``).
- Hold at FF is +1.7 ps in the ECO revision and +4.2 ps in the base, and the
  static drop at 1.5 GHz is 2.86% against the limit of 3%.
- Review item F1 of the ECO's second review is open, as in release 1.1.
