Release sign-off run with the lanes in their columns
====================================================

``make signoff SIGNOFF_FLAGS="-j 3 --record"`` ran in a fresh clone of commit
e91a027 with an empty build folder and an empty HOME. It synthesized the RTL
with the AHB slave's write-data register, built the base layout with the
lanes fenced in their columns, LVT clock cells and the pins placed from the
floorplan, built the halted-series ECO on that routed base, and ran the whole
sign-off on both revisions. Sign-off of the base took 73 minutes on three
cores. The run wrote the base's rows of ``runs/signoff.csv``. It was stopped
after the ECO revision's sign-off had failed, before the own checks. The clone lay outside the folder that holds
the locked files, so the lock check had nothing to compare there; it passed
in the working checkout of the same commit.

Base revision
-------------

The verdict::

    PASS  slack        36 of 36 items passed, 1896 s
    PASS  clocks       16 of 16 items passed, 3175 s
    PASS  ir           2 of 2 items passed, 2453 s
    PASS  drc          3 of 3 items passed, 4364 s
    PASS  mutants      2 of 2 items passed, 4381 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS margilan_sxe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          ``signoff-3``   ``signoff-5``
==============================  ==============  ==============
Commit                          fe679e6         e91a027
Lane logic in own column        3 to 58%        99.0 to 99.9%
Clock cells                     RVT, SLVT       LVT
Setup slack, func SS            +7.7 ps         +19.7 ps
Hold slack, FF                  +7.4 ps         +5.6 ps
Setup slack, shift SS           +32.0 ps        +26.4 ps
Clock skew, port skew           39.0, 9.6 ps    44.8, 20.7 ps
Core clock latency, SS          489 ps          497 ps
Clock-pin slew, TT              25.7 ps         25.0 ps
Static drop, VDD and VSS        2.68%, 2.55%    2.66%, 2.55%
Power, TT workload              195.2 mW        197.9 mW
Placed cells, cell area         87,024,         90,567,
                                15,995 um2      16,426 um2
Die area                        79,427 um2      79,427 um2
Router violations, DRC          0, 0            0, 0
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%
==============================  ==============  ==============

The worst setup path at SS is still an ingress input, ``in_data[117]`` to
``u_ingress.skid_q[118]``, now at +19.7 ps. Its parts and the changes that
doubled the margin are in ``runs/lane-columns.rst``. The worst hold path at FF
is a lane's node write data into its memory (+5.6 ps), and the shift mode's
worst setup path is ``core_rst_n`` to its synchronizer (+26.4 ps). The port
skew at SS rose to 20.7 ps against a limit of 35.7 ps, from
``u_ingress.input_q[112]``, which the central tap clocks 20.7 ps before the
mean. The 24 memories' figures rest on their typical-only timing views and
stated power, and are estimates. The DRC deck ran on 167 of the die's 833
windows, as sign-off draws them, and 170,689 markers of the 14 rules that
stock blocks also break were not judged.

The own checks ran on the same base layout in the working checkout of commit
510442c and passed: the floorplan check (99.0 to 99.9% of each lane's cells in
its column), the SLVT share (12.3% of 90,567 cells), the four-state reset
check, scan shift through all 16 chains, the clock latency record and eqcheck
of the routed netlist.

ECO revision
------------

In the same run the ECO revision's sign-off failed on slew and port buffers
(``runs/eco-stage.rst``)::

    FAIL  electrical   10 of 13 items passed, 1740 s
    PASS  frozen       7 of 7 items passed, 219 s

The stage was mended at commit 510442c. ``eco-signoff-1`` then ran
``signoff run signoff/margilan_sxe_eco.toml -j 4 --record`` in the working
checkout of that commit, on the same base layout and the ECO layout that
``make eco-layout`` built on it, and wrote the ECO revision's rows of
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 1541 s
    PASS  slack        36 of 36 items passed, 1550 s
    PASS  clocks       16 of 16 items passed, 2560 s
    PASS  drc          3 of 3 items passed, 4283 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS margilan_sxe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks of the ECO revision (floorplan, 12.3% SLVT of 90,708 cells,
the four-state reset check on the patched RTL and the netlist, scan shift
through all 16 chains, the clock latency record) and the equivalence of the
ECO netlist to the patched RTL passed in the same checkout.

==============================  ==============  ================
Figure                          Base            ECO revision
                                ``signoff-5``   ``eco-signoff-1``
==============================  ==============  ================
Setup slack, func SS            +19.7 ps        +19.0 ps
Hold slack, FF                  +5.6 ps         +5.5 ps
Setup slack, shift SS           +26.4 ps        +25.9 ps
Clock skew, port skew           44.8, 20.7 ps   44.6, 20.5 ps
Static drop, VDD and VSS        2.66%, 2.55%    2.66%, 2.55%
Power, TT workload              197.9 mW        198.0 mW
Placed cells                    90,567          90,708
Cells added, moved, removed,    none            141, 0, 0, 0
resized against the base
Nets rerouted                   none            329
Legs walked per lane cycle      not measured    0.9977
with 23% of legs halted
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%
==============================  ==============  ================

The worst setup path of both is ``in_data[117]`` to ``u_ingress.skid_q[118]``.
Each revision's surviving mutants change only a reset that another register's
reset already covers (``retire_pulse``) and the load condition of
``node_write_address``, whose source holds still around the strobe. Neither
run was made under the release bars, and ``eco-signoff-1`` did not start from
a fresh clone.
