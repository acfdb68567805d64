Power recovery
==============

Release 1.2 draws 199.5 mW at 1.4 GHz and 213.1 mW at 1.5 GHz at TT, averaged
over the whole workload run. Most of that run loads tables and reads status,
and traffic takes about 3,000 of its 12,527 cycles, so power is now taken over
the traffic window of each grade, from the first accepted message to one
period past the last destination event (6,001 to 8,155 ns at 0.714 ns, 5,991
to 7,959 ns at 0.666 ns). ``make power-window`` checks the window of each
configuration against a new run of the bench, and the whole run stays the
light-load figure (``make power-whole``). The goal is on the standard cells,
sign-off's total less its macro power, because the memory models charge a flat
1.345 pJ on every edge of every clock pin and are placeholders.

Baseline
--------

``base12w`` is release 1.2's layouts timed by sign-off's power and drop groups
in the window. The whole-run figures are the release run's own. The tables
come from ``scripts/power_breakdown.py`` on both, and the memory counts from
``make memory-accesses``. The ECO revision's figures are within 0.01 mW of the
base's, since its workload halts no leg.

===================================  ===========  ===========  ===========  ===========
Base revision, mW                    1.4 GHz,     1.4 GHz,     1.5 GHz,     1.5 GHz,
                                     window       whole run    window       whole run
===================================  ===========  ===========  ===========  ===========
Total                                230.86       199.52       247.67       213.11
Macros (model)                       167.95       167.73       179.93       179.69
Standard cells                       62.91        31.79        67.74        33.42
Internal, standard cells             38.77        20.69        41.69        21.79
Switching, standard cells            23.84        10.77        25.75        11.30
Leakage, standard cells              0.29         0.33         0.30         0.33
Clock group                          21.34        16.25        22.88        17.30
Sequential group                     21.63        9.94         23.28        10.40
Combinational group                  19.95        5.61         21.57        5.72
Static drop, worse rail              2.78%        2.68%        2.98%        2.86%
===================================  ===========  ===========  ===========  ===========

===================================  ===========  ===========
Standard cells by unit, mW           1.4 GHz,     1.5 GHz,
                                     window       window
===================================  ===========  ===========
Walk, 8 lanes                        7.59         8.18
Scaler, 8 lanes                      15.28        16.35
Crossbar                             9.76         10.65
Queue logic, 8 queues                4.78         5.18
Ingress                              1.73         1.88
Host                                 0.09         0.09
Clock tree above the gates           12.76        13.68
Memory clock buffers                 0.93         1.00
Clock gates                          1.28         1.38
Clock trees behind the gates         6.33         6.80
Hold buffers                         1.95         2.09
Spares                               0.39         0.42
===================================  ===========  ===========

About 18 mW of the logic, mostly in the scalers and the crossbar, are cells
without a hierarchical name, which the script gives to the unit of most of
their loads, so the split between logic units is an estimate. Standard-cell
leakage in the window at 1.4 GHz is 0.143 mW in LVT and 0.151 mW in SLVT, with
no RVT cell. 22,970 of 25,861 flops (88.8%) are behind 1,027 clock gates (292
from the RTL, 735 inferred), and the gates' mean enable duty is 0.193 in the
window and 0.059 over the whole run, each gate's duty being its output clock's
toggle rate over its input clock's in the activity that sign-off used. The
8,535 hold buffers are all LVT (6,041 BUFx2, 2,442 BUFx4, 52 HB cells), and
the tree has 4,667 cells, most of them BUFx12f (493 above the gates, 2,360
behind them).

The windowed drop at 1.5 GHz, 2.98%, is within the limit of 3% by 0.02
points, so release 1.2 meets the drop limit in traffic too, barely.

Memories
~~~~~~~~

In the window the head tables are read 1,600 times, the node memories 23,968
times (23,472 at 1.5 GHz), and the queue memories never, since every queue
keeps a credit. With each memory clock pin behind a gate enabled by its own
access, the model's clock charge in the window falls as below (edges times two
times 1.345 pJ, since the model charges each rise and each fall). These are
estimates against the placeholder models.

=====================  ================  ================
Memory clock charge    1.4 GHz, mW       1.5 GHz, mW
=====================  ================  ================
Head tables            30.14 to 2.00     32.31 to 2.19
Node memories          30.14 to 29.93    32.31 to 32.08
Queue memories         60.28 to 0        64.63 to 0
All memories           120.57 to 31.93   129.25 to 34.27
=====================  ================  ================

Levers, each alone
------------------

Each lever was measured on its own against the baseline, at 1.5 GHz in the
traffic window unless named otherwise.

==========================================  ============  =========  ========  ==========
Run and lever                               Standard      Change     Setup at  Hold at FF
                                            cells (mW)               666 ps
==========================================  ============  =========  ========  ==========
``base12w``, release 1.2                    67.74                    +13.5 ps  +4.2 ps
``exp-I``, clock tree cells                 62.21         -8.2%      +54.9 ps  +4.7 ps
``mem-1``, memory clock gates               67.0          -1.1%      +24.4 ps  +2.7 ps
``hold-6``, hold buffer recovery            67.21         -0.8%      +29.3 ps  +4.2 ps
``vt-5``, hold, then Vt and size recovery   66.42         -1.9%      +18.9 ps  +3.1 ps
==========================================  ============  =========  ========  ==========

* Clock tree (``runs/clock-tree-power.rst``). The tree above the gates fell
  from 13.68 to 9.69 mW and the trees behind the gates from 6.83 to 4.53 mW.
  At 1.4 GHz the same layout draws 57.67 mW against 62.91 mW (-8.3%), with
  +73.6 ps of setup at 714 ps. The insertion delay is 404 ps at SS against
  419 ps, and the clock skew 42.9 ps against 35.0 ps.
* Memory clock gates (``runs/memory-clocks.rst``). All 32 memory clock pins
  are gated, so the macro models' charge in the window fell from 179.9 to
  84.9 mW, an estimate against the placeholder models, and the memory clock
  buffers and their gates draw 0.35 mW against 1.00 mW. The standard cells
  gain little more, since the node memories are read in 99% of traffic
  cycles.
* Hold buffer recovery. The post-route recovery of every mode and corner, at
  an 11 ps margin, removed 1,756 of the 8,535 hold buffers of release 1.2's
  layout and downsized 709, and the setup paths that carried them gained
  16 ps. It left alone 1,412 buffers on the fan-in of the ECO's pins and scan
  hops, as the trial mapping names them.
* Vt and size recovery. After the hold recovery, SLVT cells were returned to
  LVT and oversized cells downsized where every setup path through them
  keeps 16 ps at SS at 666 ps (40 ps on port paths): 7,541 cells swapped and
  3,805 downsized, and the SLVT share fell to 9.0%. It spent 10 ps of setup
  on the base and 1.1 ps of hold at FF, and the ECO made again on that base
  kept +12.7 ps of setup at 666 ps (``runs/recovery-after-routing.rst``).

Combined layout
---------------

``tm`` is the clock tree of ``exp-I`` with the memory clock gates (commit
fd349fa), the candidate for release 1.3. Sign-off's power, drop and slack
groups gave:

=====================================  ==========  ==========  ==========  ==========
Base revision                          1.4 GHz,    1.4 GHz,    1.5 GHz,    1.5 GHz,
                                       release     ``tm``      release     ``tm``
                                       1.2                     1.2
=====================================  ==========  ==========  ==========  ==========
Standard cells in the window (mW)      62.91       56.36       67.74       60.75
Change                                             -10.4%                  -10.3%
Standard-cell leakage (mW)             0.2941      0.2937      0.2946      0.2938
Total in the window (mW)               230.86      135.62      247.67      145.64
Macros in the window, model (mW)       167.95      79.26       179.93      84.89
Static drop, worse rail                2.78%                   2.98%       1.37%
Setup at SS, func                      +61.5 ps                +13.5 ps    +28.8 ps
Hold at FF                             +4.2 ps                 +4.2 ps     +4.9 ps
=====================================  ==========  ==========  ==========  ==========

Both grades meet the goal of 10% less standard-cell power in the window, by
0.4 and 0.3 points, and leakage is lower by 0.1%. The memory clock gates and
the smaller tree leave the worst setup paths at the ports at 666 ps, a credit
return (``dst_credit[2]`` to ``g_dest[2].u_dest_queue.credit_q``, +28.8 ps)
and ``in_valid`` to the ingress clock gates' enables (+33.6 ps), 26 ps below
the tree alone.

The ECO revision made again on ``tm`` misses hold at FF in both modes by
4.7 ps, on the scan hop from ``u_host_regs.write_head`` to the used spare flop
``spare_g28_sdfhx1_1``::

    FAIL  slack        34 of 36 items passed, 1263 s
        fail hold/func/FF: -0.004665 ns (at least 0), u_host_regs.write_head$_DFFE_PP_/QN
        to spare_g28_sdfhx1_1/SI; 1 of 54202 endpoints miss, by 0.004665 ns in all

The hop is a direct wire of 29 ps, and the spare flop's leaf arrives 41 ps
after the host flop's, behind the central tap's delay buffers. On the tree
alone (``exp-I``) the remade ECO kept +4.9 ps at FF, and on release 1.2's base
+1.7 ps. The memory clock gates changed the netlist, so the spare groups
follow a new placement (107 groups instead of 112) and the ECO's scan hops
land on other flops. A metal-only ECO can't add a hold buffer, so the hop needs
an unused spare buffer of its group wired into it, or a scan order that takes
a neighbour on the same leaf. Release 1.3 waits for that fix.

Not in the candidate
--------------------

The hold, Vt and size recoveries are not in ``tm``. They were measured on
release 1.2's tree only, where the remade ECO kept +12.7 ps of setup at
666 ps, 2.7 ps over the release bar, and hold at FF fell from +4.2 to +3.1 ps
through wires rerouted around the downsized cells. The combined layout
already meets the power goal without them. Register clock gating beyond the
synthesis-inferred gates was not tried: the remaining ungated flops with a low
duty in traffic (status read data, ingress counters, the queues' memory
counters) draw about 1 mW in the window at 1.4 GHz, and the status read data
lie in the ECO's edit.

Light-load figures over the whole run and the 1.4 GHz drop of ``tm`` are not
measured yet, nor is the ECO revision's power.
