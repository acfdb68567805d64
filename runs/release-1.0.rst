Release 1.0
===========

Release 1.0 is the base revision and the halted-series ECO revision as built
by commit 6d60e38. The release run ``release-1.0`` cloned that commit into a
fresh folder beside the locked limits, with an empty build folder, and ran
``make signoff SIGNOFF_FLAGS="-j 4 --release"``. It synthesized both RTL
revisions, built the base layout to GDS, made the ECO on the routed base by
the scripted stage, ran the whole sign-off of each revision under the release
bars, then the own checks of both layouts and the equivalence of both routed
netlists. Every step passed, and ``make handoff`` then built both revisions'
views in the same clone. The release commit adds only this record, the README
and the design review's row C3 to commit 6d60e38.

The first start of the run gave ``--record`` as well. The sign-off command
refuses that pair, since a release compares its figures with the record
(``SIGNOFF ERROR: CI and releases compare figures with the record``). That
start was stopped after it had built both layouts, and the run was started
again without ``--record``. The stages are keyed by the content of their
inputs, so the second start reused the layouts and went straight to sign-off.
The whole second start took 129 minutes on four cores.

Verdicts
--------

Base revision, 60 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 2088 s
    PASS  slack        36 of 36 items passed, 1285 s
    PASS  clocks       16 of 16 items passed, 2056 s
    PASS  ir           2 of 2 items passed, 1779 s
    PASS  mutants      2 of 2 items passed, 3548 s
    PASS  drc          3 of 3 items passed, 3578 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS margilan_sxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision, 64 minutes::

    PASS  frozen       7 of 7 items passed, 245 s
            note: clock_tree: frozen.except allows 25 changes
    PASS  slack        36 of 36 items passed, 887 s
    PASS  bench        16 of 16 items passed, 2536 s
    PASS  mutants      2 of 2 items passed, 3711 s
    PASS  drc          3 of 3 items passed, 3816 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS margilan_sxe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's goal on cells added and moved reads
``eco_cells_added_or_moved  141 (at most 300)``, and the ``[frozen]`` items
ports, pins, pin order, outline, clock tree and placement each read
``0 changes``. Antenna is not applicable, because the kit has no antenna
rules. Rebuilt, levels and faults have nothing listed. The base revision
freezes nothing.

Before and after
----------------

==============================  ==============  ================
Figure                          Base            ECO revision
==============================  ==============  ================
Setup slack, func SS            +19.7 ps        +19.0 ps
Hold slack, FF                  +5.6 ps         +5.5 ps
Setup slack, shift SS           +26.4 ps        +25.9 ps
Clock skew, port skew           44.8, 20.7 ps   44.6, 20.5 ps
Core clock latency, SS          497 ps          497 ps
Clock-pin slew, TT              25.0 ps         25.0 ps
Static drop, VDD and VSS        2.66%, 2.55%    2.66%, 2.55%
Power, TT workload              197.9 mW        198.0 mW
Synthesized cells               68,969          68,948
Placed cells, cell area         90,567,         90,708,
                                16,426 um2      16,446 um2
Die area                        79,427 um2      79,427 um2
Cells added, moved, removed,    none            141, 0, 0, 0
resized against the base
Nets rerouted                   none            329
Events per lane cycle           0.9977          0.9977
Legs walked per lane cycle      not measured    0.9977
with halted legs
Latency to first event          11 cycles       11 cycles
Router violations, DRC          0, 0            0, 0
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%
Lines and branches covered      100%, 100%      100%, 100%
SLVT share                      12.3%           12.3%
Lane cells in own column        98.9 to 99.7%   98.8 to 99.7%
==============================  ==============  ================

The figures equal those of ``signoff-5`` and ``eco-signoff-1``, and the
sign-off command's record check held each main figure within 2% of
``runs/signoff.csv``. The worst setup path of both revisions is
``in_data[117]`` to ``u_ingress.skid_q[118]``, and the worst hold path is
``g_lane[4].u_lane.node_write_data[14]`` into its node memory. Paths that touch
the memories rest on their typical-only timing views, and power and drop on
their stated power, so those figures are estimates. The DRC deck ran on 167
of the die's 833 windows, as sign-off draws them, and the markers of the 14
rules that stock blocks also break were not judged.

Own checks and hand-off
-----------------------

The own checks passed on both layouts: the floorplan check (lanes, pins,
layers, 16 scan chains, scan enable), the SLVT share (12.3% of 90,567 and of
90,708 cells), the four-state reset check on the RTL and the routed netlist
from four start states, scan shift through every chain, and the clock
latency record. Equivalence of each routed netlist to its RTL ended
``EQUIVALENT (exit 0)``.

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC for each revision in 1.6 minutes. Both abstracts give the committed pin
order (786 signal pins, 130 west, 529 east and 127 south), and a copy with
``dst_data[0]`` moved by 1 um failed the check, as it must. The clock-to-output
of ``dst_valid[0]`` in the views:

========  ========  ========
Corner    Base      ECO
========  ========  ========
SS        626.7 ps  626.7 ps
TT        458.1 ps  458.2 ps
FF        363.7 ps  363.8 ps
========  ========  ========

Not checked or still open
-------------------------

- Review item F1 of the ECO's second review is open. The write-one-to-clear
  path puts 38 cells in ``sxe_host_regs`` and 9 in the AHB slave's decode,
  which the specification reads as part of the status read path. That reading
  awaits the acceptance of the requirements' owner.
- The surviving mutants of both revisions are a reset of ``retire_pulse``
  that the lane's synchronized reset already covers, and the load condition of
  ``node_write_address``.
- The run's shell kept its HOME. CI runs with an empty HOME.

After the release
-----------------

Commit 3ba84df extends the ECO bench. ``test=halt_lists`` checks the latency
rule exactly for 0 to 7 leading halted legs of a list of eight on every lane.
It and ``test=halt_random`` also stall each destination and count the events
that each lane passes into it, which must equal the credits held, the queue's
entries and the crossbar FIFO's 16. Against the RTL the count first came out
two short of the 66 queue entries that the specification gave. The queue
holds 64 events in all, 62 in its memory and 2 in its output stage, and no
requirement sets the depth, so the specification was corrected to 64 and the
bench expects that.

Commit 136a907 moves the count into the base bench, at the end of
``test=random`` for all eight offsets between lane and destination, and the
ECO bench calls the same task. In scratch copies of the RTL, a crossbar credit
lost once and a queue that holds 63 events each left the count one short, and
the base bench had passed both before. In the ECO bench, a credit lost once
after a dropped leg did the same.

The runs ``base-bench-1`` (base) and ``eco-bench-2`` (ECO) ran ``signoff run ...
--only lock,design,bench,coverage,mutants`` at commits d2e8ea3 and 136a907,
which hold the same sources. Both passed::

    base-bench-1 PASS  bench 16 of 16, coverage 3 of 3, mutants 2 of 2
    eco-bench-2  PASS  bench 16 of 16, coverage 3 of 3, mutants 2 of 2

Lines and branches stay at 100% in both, mutants at 96.7% and 95.0% with the
same two survivors, and the longest bench run takes 46,014 cycles in the base
and 108,935 in the ECO revision. An earlier run of the ECO configuration,
``eco-bench-1`` at commit 3ba84df, passed the same way. The other checks of the
release were not run again, since the RTL and the layouts did not change.
