Release sign-off run with the clock trunk
=========================================

``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran in a fresh clone of commit
fe679e6 with an empty build folder and an empty HOME. It synthesized the RTL,
built the layout with the hand-built clock trunk and the M6 routing reserve
to GDS, ran the whole sign-off in both modes at the SS, TT and FF corners,
and then the project's own checks and equivalence of the routed netlist. The
whole run took 55 minutes, with sign-off on four cores, and it wrote
``runs/signoff.csv``. Commit 0d690e9, which only moved shared geometry and
helper procs of the layout scripts, rebuilds the same layout DEF for DEF.

The verdict::

    PASS  slack        36 of 36 items passed, 686 s
    PASS  clocks       16 of 16 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 2163 s
    PASS  mutants      2 of 2 items passed, 2934 s
    PASS  drc          3 of 3 items passed, 2952 s
    SIGNOFF PASS margilan_sxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks all passed: the floorplan check, the SLVT share (19.0% of
87,024 cells), the four-state reset check, scan shift through all 16 chains,
the clock latency record and eqcheck of the routed netlist.

==============================  ==============  ==============
Figure                          ``signoff-2``   ``signoff-3``
==============================  ==============  ==============
Commit                          d1ed7d8         fe679e6
Core clock tree                 single tree     trunk and taps
Setup slack, func SS            +19.7 ps        +7.7 ps
Hold slack, FF                  +6.3 ps         +7.4 ps
Setup slack, shift SS           +76.4 ps        +32.0 ps
Clock skew, port skew           61.0, 16.5 ps   39.0, 9.6 ps
Core clock latency, SS          417 ps          489 ps
Clock-pin slew, TT              not recorded    25.7 ps
Global-route overflow           16 edges        none
Static drop, VDD and VSS        2.67%, 2.54%    2.68%, 2.55%
Power, TT workload              191.3 mW        195.2 mW
Placed cells, cell area         87,825,         87,024,
                                15,753 um2      15,995 um2
SLVT share                      13.8%           19.0%
Router violations, DRC          0, 0            0, 0
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%
==============================  ==============  ==============

The worst setup path at SS is an ingress input, ``in_data[118]`` to
``u_ingress.input_q[122]``, at +7.7 ps. Its input arrives 320 ps after the
mean clock arrival, and its zero minimum input delay calls for hold buffers
on the same path, so the two budgets of that port meet there. The scalers'
first partial-product stages follow at about +19 ps. The shift mode's worst
path is now ``core_rst_n`` to the first stage of its synchronizer, at
+32.0 ps, a path that both modes bound alike.

The trunk's taps were balanced as in ``trunk-7``::

    Clock balance: clock_tap_central        15096 registers, mean  460.3 ps, 3 delays, now  530.0 ps
    Clock balance: clock_branch_lane4        1357 registers, mean  440.9 ps, 3 delays, now  519.5 ps
    Clock balance: 18 delay buffers, taps aimed at 521.7 ps

``make clock-latency`` gave, at the port registers of each interface (ps):

=====  ==============  ===========  ======  ======  ======  =============
Corner Interface       Clock        Pins    Least   Mean    From mean
=====  ==============  ===========  ======  ======  ======  =============
SS     ingress         core_clk     253     515.7   524.3   8.5
SS     credits         core_clk     8       521.4   527.1   7.1
SS     destinations    core_clk     520     518.2   523.7   8.7
SS     host            fabric_clk   86      208.5   215.0   6.4
TT     ingress         core_clk     253     378.5   384.2   5.6
TT     destinations    core_clk     520     378.6   382.8   7.8
TT     host            fabric_clk   86      158.1   164.2   6.1
FF     ingress         core_clk     253     301.2   305.7   4.6
FF     destinations    core_clk     520     300.3   304.5   6.8
FF     host            fabric_clk   86      130.9   136.8   6.0
=====  ==============  ===========  ======  ======  ======  =============

Over all 25,720 core registers the arrivals at SS span 505.4 to 548.9 ps, and
the 24 memories are clocked 32.6 ps after the registers on average (555.8 ps),
through their own buffers. The figures that touch the memories rest on their
typical-only timing views and stated power, and are estimates. The DRC deck
ran on 167 of the die's 833 windows, as sign-off draws them, and 168,252
markers of the 14 rules that stock blocks also break were not judged.

The setup margin at SS is smaller than with the single tree (+7.7 ps against
+19.7 ps). The taps share only the trunk above the hub, so paths between
regions carry the 5% derate on both branches, and the input paths above now
bind. Every check passes, and the margin is listed among the weaknesses.
