Release sign-off run
====================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a fresh clone of
commit d1ed7d8 with an empty build folder and an empty HOME. It synthesized
the RTL, built the layout to GDS and ran the whole sign-off in both modes at
the SS, TT and FF corners, and then the project's own checks. The sign-off
part took 60 minutes on four cores, and it wrote ``runs/signoff.csv``.

The run gave the verdict that signs the block off::

    PASS  slack        36 of 36 items passed, 1030 s
    PASS  clocks       16 of 16 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 2209 s
            note: static, with ideal supplies: VDD at the 95 points of power.sources; VSS at the 114 points of power.sources
    PASS  mutants      2 of 2 items passed, 3360 s
    PASS  drc          3 of 3 items passed, 3600 s
    SIGNOFF PASS margilan_sxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          ``signoff-1``   ``signoff-2``
==============================  ==============  ==============
Setup slack, func SS            +14.1 ps        +19.7 ps
Hold slack, func FF             +6.8 ps         +6.3 ps
Setup slack, shift SS           +65.5 ps        +76.4 ps
Clock skew, port skew           81.9, 24.6 ps   61.0, 16.5 ps
Core clock latency, SS          417 ps          417 ps
Static drop, VDD                3.39%           2.67%
Power, TT workload              192.1 mW        191.3 mW
Placed cells, cell area         86,289          87,825, 15,753 um2
Utilization                     62.4%           62.6%
Router violations, DRC          0, 0            0, 0
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%
==============================  ==============  ==============

Two notes stand. The memories have typical-only timing views and a stated
power, so every path and drop that touches them is an estimate. The DRC deck
ran on 167 of the die's 833 windows, as sign-off draws them, and 173,140
markers of the 15 rules that stock blocks also break were not judged.

Hold at FF is the smallest margin, +6.3 ps, from
``u_crossbar.g_lane[0].u_fifo.head_dest_q[7]`` to ``head_dest_q[5]`` of the
same FIFO.
