Release 1.1
===========

Release 1.1 is the base revision with spare-cell groups and the halted-series
ECO revision made on them in metal only, as built by commit 55afa05. The
release run ``release-1.1`` cloned that commit into a fresh folder beside the
locked limits, with an empty build folder and an empty HOME, and ran
``make signoff SIGNOFF_FLAGS="-j 4 --release"``. It synthesized both RTL
revisions, built the base layout with its spares to GDS, made the ECO on the
routed base by connecting spares, ran the whole sign-off of each revision
under the release bars, then the own checks of both layouts and the
equivalence of both routed netlists. Every step passed, and
``make handoff`` built both revisions' views in the same clone. The two
sign-off verdicts came 132 minutes after the start, on four cores. The own
checks and both equivalences followed in 4 minutes, and the make ended with
exit 0. The commits after 55afa05 add only documents and run
records: this record, the README, the integration notes' figures and two
mended tables.

The record that the run compares with was renewed by ``record-2`` on commit
dbf66a2, whose layouts are the same, before the release run
(``runs/spares.rst``).

Verdicts
--------

Base revision, 52 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 910 s
    PASS  clocks       16 of 16 items passed, 1700 s
    PASS  ir           2 of 2 items passed, 2006 s
    PASS  bench        16 of 16 items passed, 2052 s
    PASS  mutants      2 of 2 items passed, 3125 s
    PASS  drc          3 of 3 items passed, 3140 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS margilan_sxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision, 72 minutes::

    PASS  frozen       7 of 7 items passed, 212 s
    PASS  slack        36 of 36 items passed, 1353 s
    PASS  bench        16 of 16 items passed, 2743 s
    PASS  mutants      2 of 2 items passed, 4153 s
    PASS  drc          3 of 3 items passed, 4314 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS margilan_sxe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's goals read ``eco_cells_added_or_moved 0 (at most 300)`` and
``eco_cells_changed 0 (at most 0)``, and the ``[frozen]`` items ports, pins,
pin order, outline, clock tree, placement and ``base_layers`` each read
``0 changes``. Antenna is not applicable, because the kit has no antenna
rules. Rebuilt, levels and faults have nothing listed. The base revision
freezes nothing.

Spares
------

The base carries 115 groups of 30 cells, 3,450 cells and 394 um2 (0.51% of
the core's area). Every place of its logic is within 24.2 um of a group. The
ECO used 141 of them and left 3,309:

========  ======  ======  ======  ======  ======  =====  =====  ======  ======  =====  ======  ===
Used in   AND2x2  AND3x1  AND4x1  AND5x1  AO22x1  BUFx2  INVx2  NOR2x1  NOR3x1  OR2x2  SDFHx1  all
========  ======  ======  ======  ======  ======  =====  =====  ======  ======  =====  ======  ===
central   2       2       8       7       4       8      13     2       4       1      9       60
lanes     16                      8       8       1      16     8               8      16      81
========  ======  ======  ======  ======  ======  =====  =====  ======  ======  =====  ======  ===

Each lane column used 10 spares (lane 6 one more, a slew buffer), and each
still holds 214 to 270 unused spares, 14 to 18 of them flops. The central
band holds 1,144 unused spares in 43 groups, 30 of them untouched.
``runs/spares.rst`` gives the figures region by region.

Before and after
----------------

==============================  ==============  ==============  ==============  ==============
Figure                          1.0 base        1.1 base        1.0 ECO         1.1 ECO
==============================  ==============  ==============  ==============  ==============
Setup slack, func SS            +19.7 ps        +29.6 ps        +19.0 ps        +30.2 ps
Hold slack, FF                  +5.6 ps         +6.6 ps         +5.5 ps         +6.6 ps
Setup slack, shift SS           +26.4 ps        +54.9 ps        +25.9 ps        +55.0 ps
Clock skew, port skew           44.8, 20.7 ps   48.8, 20.2 ps   44.6, 20.5 ps   48.8, 20.2 ps
Core clock latency, SS          497 ps          476 ps          497 ps          476 ps
Drop, VDD and VSS               2.66%, 2.55%    2.66%, 2.55%    2.66%, 2.55%    2.66%, 2.55%
Power, TT workload              197.9 mW        197.8 mW        198.0 mW        197.8 mW
Placed cells                    90,567          93,153          90,708          93,153
Cell area                       16,426 um2      16,793 um2      16,446 um2      16,793 um2
Spare cells                     none            3,450           none            3,309 unused
Cells added, removed, resized,  none            none            141, 0, 0, 0    0, 0, 0, 0
moved against the base
Nets rerouted by the ECO        none            none            329             353
SLVT share                      12.3%           13.9%           12.3%           13.9%
Lane cells in own column        98.9 to 99.7%   99.0 to 99.7%   98.8 to 99.7%   99.0 to 99.7%
Router violations, DRC          0, 0            0, 0            0, 0            0, 0
Events per lane cycle, latency  0.9977, 11      0.9977, 11      0.9977, 11      0.9977, 11
Legs walked per lane cycle      not measured    not measured    0.9977          0.9977
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%    96.7%, 95.0%    96.7%, 95.0%
Die area                        79,427 um2      79,427 um2      79,427 um2      79,427 um2
==============================  ==============  ==============  ==============  ==============

The 1.1 figures equal those of ``record-2``, and the sign-off command's record
check held each main figure within 2% of ``runs/signoff.csv``. The SLVT share
leaves the unused spares out. Setup gained about 10 ps and the shift mode
28 ps, mostly because the tree's latency fell by 21 ps at SS (the taps were
balanced at 508 ps against 527 ps), which the port budgets and the reset
bounds count. Paths that touch the memories rest on their typical-only timing
views, and power and drop on their stated power, so those figures are
estimates.

Own checks and hand-off
-----------------------

The own checks of the release run passed on both layouts, as they had in
``record-2`` and in CI on the same layouts: the floorplan check (lanes 99.0 to
99.7% in their columns, pins, layers, 16 scan chains and the scan enable
tree, with 3,220 and 3,079 unused spares left out), the SLVT share (13.9% of
89,703 and of 89,844 design cells), the four-state reset check on the RTL and
the routed netlist from four start states, scan shift through every chain,
and the clock latency record. Equivalence of each routed netlist to its RTL
ended ``EQUIVALENT (exit 0)``, the ECO's with the map of its 25 used spare
flops to the patched RTL's registers applied. CI (``bash .ci/run`` in a fresh
clone of commit 4d10f82, which adds only run records to 55afa05, with an
empty HOME) passed its eight steps in 21 minutes beside the release run.

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
and the listing of unused spares for each revision, 3,450 spares for the base
and 3,309 for the ECO revision. Both abstracts give the committed pin order
(786 signal pins, 130 west, 529 east and 127 south), which is that of release
1.0, and a copy with ``dst_data[0]`` moved by 1 um failed the check, as it
must. The clock-to-output of ``dst_valid[0]`` in the views:

========  ========  ========  ========
Corner    1.0 base  1.1 base  1.1 ECO
========  ========  ========  ========
SS        626.7 ps  591.2 ps  591.3 ps
TT        458.1 ps  433.8 ps  433.9 ps
FF        363.7 ps  346.2 ps  346.2 ps
========  ========  ========  ========

The outputs leave about 21 ps earlier, as the core clock's latency fell.

Not checked or still open
-------------------------

- Review item F1 of the ECO's second review is open. The write-one-to-clear
  path stands partly in ``sxe_host_regs`` and in the AHB slave's decode,
  which the specification reads as part of the status read path. That reading
  awaits the acceptance of the requirements' owner.
- Every spare flop is on ``core_clk``, so a change of the fabric logic that
  needs a flop finds none on its own clock.
- A wrong register map fails the project's equivalence check only as an
  undecided proof after about 760 s.
- The surviving mutants of both revisions are those of release 1.0.
