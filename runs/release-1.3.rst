Release 1.3
===========

Release 1.3 is the base revision and the metal-only halted-series ECO
revision, each with one layout signed off at both speed grades, 1.4 GHz
(714 ps) and 1.5 GHz (666 ps). It is built by commit f29cd75, whose layouts
are those of ``queue-1`` (``runs/queue-room.rst``) and whose record was
renewed by ``rec5`` on them. Against release 1.2 it brings the destination
queue's 64th entry with events that arrive with gaps, the locked bench that
counts them, power and the static drop judged at the slow corner, the clock
tree built from smaller cells and a clock gate on every memory clock pin (the
release 1.3 candidate of ``runs/power-recovery.rst``), and the ECO's scan hold
buffers. The pins, outline, memories and spare plan are those of release 1.2.

The release run ``release-1.3`` cloned commit f29cd75 into a fresh folder
beside the locked limits, with an empty build folder and an empty HOME, and
ran::

    make signoff SIGNOFF_FLAGS="-j 4 --release" SIGNOFF_JOBS=2

It synthesized both RTL revisions at 666 ps, built the base layout with its
spares to GDS, made the ECO on the routed base by connecting spares, and ran
the whole sign-off of the four configurations under the release bars, two at a
time with four jobs each. Then it ran the own checks of both layouts and the
equivalence of both routed netlists. Every step passed and the make ended with exit 0, 4 h 10 min after the start.
Synthesis, both layouts and the ECO took the first 10 minutes on eight
threads. The four sign-off runs took 101, 114, 108 and 119 minutes, two at a
time, and the own checks and both equivalences followed in 9 minutes.
``make handoff`` ran in the same clone beside the last two sign-off runs, once
both layouts stood, and passed on both revisions in 4 minutes. The release
run's own ``make handoff`` after the sign-off runs passed again.

Its synthesized netlist, both routed DEFs and both routed netlists are equal,
byte for byte, to those of ``queue-1``, which the same commit's flow built
in the development folder. Commit 24a57d0 adds this record and the documents
to f29cd75. Commit 7c334c3 then folds the ECO stage's two routing steps into
one procedure and takes its final timing from the last hold check. Its ECO
layout, netlist, used spares and timing report are byte for byte those of the
release.

Verdicts
--------

Each run's groups, in the order they ended, with the seconds from its start
(excerpts of the four logs)::

    margilan_sxe (1.4 GHz base)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2007 s
    PASS  power        4 of 4 items passed, 2318 s
    PASS  ir           2 of 2 items passed, 3384 s
    PASS  mutants      2 of 2 items passed, 5826 s
    PASS  drc          3 of 3 items passed, 6037 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS margilan_sxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    margilan_sxe-eco (1.4 GHz ECO)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 518 s
    PASS  slack        36 of 36 items passed, 1903 s
    PASS  power        4 of 4 items passed, 3184 s
    PASS  ir           2 of 2 items passed, 4478 s
    PASS  mutants      2 of 2 items passed, 6477 s
    PASS  drc          3 of 3 items passed, 6864 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS margilan_sxe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    margilan_sxe_1500 (1.5 GHz base)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1892 s
    PASS  power        4 of 4 items passed, 3173 s
    PASS  ir           2 of 2 items passed, 3730 s
    PASS  mutants      2 of 2 items passed, 6136 s
    PASS  drc          3 of 3 items passed, 6485 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS margilan_sxe_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    margilan_sxe_1500-eco (1.5 GHz ECO)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 494 s
    PASS  slack        36 of 36 items passed, 2638 s
    PASS  power        4 of 4 items passed, 4433 s
    PASS  ir           2 of 2 items passed, 5032 s
    PASS  mutants      2 of 2 items passed, 6786 s
    PASS  drc          3 of 3 items passed, 7154 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS margilan_sxe_1500-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every lock group read 3 of 3 items: no locked file missing or changed among
14, no pending row off the locked list, and the ``limits`` item, which binds
the locked limits named by the configuration's file stem. The open list
``tb/pending`` is empty, and every run was made with ``--release``.

Before and after
----------------

Release 1.2's figures are those of its release run ``release-1.2``. Its power
and drop were computed at TT over the whole workload run, and release 1.3's
are at SS over the traffic window of each grade, as the locked limits now
set, so those two rows do not compare across the releases. In the same window
at TT, the layout of the release 1.3 candidate drew about 10% less
standard-cell power than release 1.2 (``runs/power-recovery.rst``).

At 1.4 GHz:

==============================  ================  ================  ================  ================
Figure                          1.2 base          1.3 base          1.2 ECO           1.3 ECO
==============================  ================  ================  ================  ================
Verdict                         SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Setup slack, ``func`` SS        +61.5 ps          +80.4 ps          +62.3 ps          +79.9 ps
Setup slack, ``shift`` SS       +75.0 ps          +112.2 ps         +76.1 ps          +111.7 ps
Hold slack, FF                  +4.2 ps           +4.4 ps           +1.7 ps           +4.4 ps
Clock skew, port skew           35.0, 15.2 ps     43.9, 22.8 ps     35.1, 15.1 ps     43.9, 22.8 ps
Drop, VDD and VSS               2.68%, 2.56% TT   1.31%, 0.87% SS   2.68%, 2.56% TT   1.31%, 0.87% SS
Power                           199.5 mW TT       129.2 mW SS       199.5 mW TT       129.2 mW SS
Synthesized, placed cells       71,446, 95,256    71,763, 95,502    71,454, 95,256    71,523, 95,502
Cell area                       16,963 um2        16,727 um2        16,963 um2        16,727 um2
==============================  ================  ================  ================  ================

At 1.5 GHz:

==============================  ================  ================  ================  ================
Figure                          1.2 base          1.3 base          1.2 ECO           1.3 ECO
==============================  ================  ================  ================  ================
Verdict                         SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Setup slack, ``func`` SS        +13.5 ps          +32.4 ps          +14.3 ps          +31.9 ps
Setup slack, ``shift`` SS       +75.0 ps          +112.2 ps         +76.1 ps          +111.7 ps
Hold slack, FF                  +4.2 ps           +4.4 ps           +1.7 ps           +4.4 ps
Clock skew, port skew           35.0, 15.2 ps     43.9, 22.8 ps     35.1, 15.1 ps     43.9, 22.8 ps
Drop, VDD and VSS               2.86%, 2.74% TT   1.41%, 0.92% SS   2.86%, 2.74% TT   1.41%, 0.92% SS
Power                           213.1 mW TT       138.6 mW SS       213.1 mW TT       138.6 mW SS
Synthesized, placed cells       71,446, 95,256    71,763, 95,502    71,454, 95,256    71,523, 95,502
Cell area                       16,963 um2        16,727 um2        16,963 um2        16,727 um2
==============================  ================  ================  ================  ================

The worst hold path of both revisions is at FF, +4.4 ps. The ECO's two scan
hold buffers keep its new scan hops above the base's worst hold. The drop at
SS is 1.41% on VDD (8.9 mV) and 0.92% on VSS at 1.5 GHz, against the limit of
3% of 0.63 V (18.9 mV), and 1.31% (8.2 mV) and 0.87% at 1.4 GHz. The surviving mutants are those of release 1.2 in both
revisions: a lost reset of lane 2's retire strobe (``rtl/sxe_lane.sv`` line
442), which the lane's synchronized reset already covers, and an inverted
load condition of lane 1's held node write address (line 56), whose source
holds still around the strobe.

Own checks and hand-off
-----------------------

The own checks passed on both layouts: the floorplan checks (each lane's cells
98.8 to 99.8% inside its column in both revisions), the SLVT share (15.8% of
92,112 cells in the base and of 92,253 in the ECO layout, spares left out),
the four-state reset check of the RTL and the netlist from an unknown and
three random starts, the scan shift of all 16 chains, and the clock latency
record. Both routed netlists were proved equivalent to their RTL, the ECO's
with its 25 used spare flops mapped to their registers. ``make handoff``
wrote the views of both revisions, and its pin order check rejected a copy
with ``dst_valid[0]`` moved, as it must.
