The 1.5 GHz speed grade
=======================

The 1.5 GHz grade closes the block at a core period of 666 ps with the port
budgets of the 1.4 GHz grade, so every core path has 48 ps less than at
714 ps. These runs start from the routed layout of release 1.1, sort its
misses at 666 ps by class, and then close the grade step by step. Each figure
here is the flow's own timing of the routed layout at SS with its extracted
parasitics (``make timing-classes``), which read 4 ps better than sign-off on
the release 1.1 layout (+33.6 against +29.6 ps at 714 ps).

Baseline: release 1.1 at 666 ps
-------------------------------

``grade-base`` timed the routed base of release 1.1 (commit 523f8e6) with the
1.5 GHz constraints. Setup missed by 14.4 ps, with a TNS of -169.8 ps over 43
endpoints. The table gives each class's endpoints below 0 and below +30 ps,
and the parts of its worst path in ps: the launching and capturing clock
arrivals (a port launches at the registers' mean arrival, derated late), the
port's budget, the hold buffers, the wire and the rest of the logic, and the
register's setup time.

========  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====
Class     Fail  Below +30  Worst  Launch  Capture  Budget  Hold  Wire  Logic  Setup
========  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====
ingress   13    40         -14.4  509     431      321     20    7     209    24
credit    0     3          +3.3   509     434      366     116   5     62     17
reset     0     1          +15.5  509     0        7       0     25    81     30
scaler    30    368        -11.9  511     434      57      0     8     534    24
lane      0     33         +0.9   503     432      76      0     4     517    24
crossbar  0     75         +2.5   500     356      64      0     5     428    41
queue     0     20         +2.8   492     425      79      47    3     468    18
========  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====

For a register-to-register path the budget column is the launching
register's clock-to-output. The shift mode is not in the table: its clocks
are the same 10 ns in both grades, and release 1.1 met it by 54.9 ps at
sign-off.

Two classes fail. The scaler's multiplier stages take 534 ps of logic in a
netlist that synthesis mapped for 714 ps, so they call for synthesis at the
grade's period before any change to the RTL. The ingress paths lose 78 ps
between the launching and capturing clocks, which is the 5% derate on each
side of the 476 ps insertion delay plus the ingress registers' place in the
tree, and up to 97 ps more in hold buffers, which are sized at the fast corner
and paid at the slow one. They call for less insertion delay and for fewer
hold buffers on the port paths. The credit and scan input ports show the same
pattern with 116 to 217 ps of hold buffers.

Layout at 666 ps
----------------

``grade-1`` laid out the release 1.1 netlist (mapped for 714 ps) with the
1.5 GHz constraints, so placement, the tree and every repair aim at 666 ps.
``grade-2`` also synthesized at 666 ps. Both ran the release 1.1 flow on seven
threads, from the layout scripts of commit 3fc8163.

======================  ==========  =========  ========
Figure                  grade-base  grade-1    grade-2
======================  ==========  =========  ========
Synthesis period        714 ps      714 ps     666 ps
Layout period           714 ps      666 ps     666 ps
Setup at 666 ps, SS     -14.4 ps    +11.1 ps   +16.1 ps
TNS at 666 ps           -169.8 ps   0          0
Endpoints below +30 ps  540         175        17
Setup at 714 ps, SS     +33.6 ps    +59.1 ps   +64.1 ps
Hold, both corners      not timed   not timed  +4.1 ps
Synthesized cells       68,993      68,993     71,470
Placed cells            93,153      96,270     96,193
Hold buffers            8,829       9,041      8,194
SLVT cells              12,493      17,654     13,231
Core insertion, SS      476 ps      not timed  479 ps
======================  ==========  =========  ========

With synthesis at 666 ps the scaler left the table: synthesis maps its
partial products for the tighter clock, with 2,477 more cells, and the
repairs leave fewer SLVT cells and fewer hold buffers than with the netlist
of 714 ps. In ``grade-2`` the worst endpoints are the scan inputs of lane 7's
multiplier table in the functional mode (+16.1 ps, with 189 ps of hold
buffers on a 23 ps path), then the destination queues and crossbar (+21 to
+23 ps) and the ingress (+23.3 ps, 105 ps of hold buffers). The scaler's
worst path has more than 30 ps.

No RTL change was needed: no class is limited by its logic depth once
synthesis is given the grade's period.

First sign-off at 666 ps
------------------------

``grade-3`` is the layout of ``grade-2`` built again from commit b11afa8 on
eight threads in a clean clone, with its ECO revision. The flow's figures
equal those of ``grade-2``. Its whole sign-off run with the 1.5 GHz
configuration passed every timing check: setup +21.3 ps in ``func`` at SS,
hold +7.0 ps at FF in both modes, setup +91.3 ps in ``shift``, clock skew
48.7 ps, port skew 17.8 ps and a mean core clock arrival of 448 ps at SS.
Bench, coverage, mutants, gate-level simulation, equivalence, DRC and LVS
passed too. It failed three checks::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 10 pins over; worst scan_out_gate_2/B 0.4074 ns (at most 0.32), rebuffer2233/A 0.3948 ns (at most 0.32)
    ERROR ir           0 of 1 items passed
    FAIL  power        3 of 4 items passed
            fail period/core_clk: the workload test=workload runs core_clk at 0.714 ns, and the mode func signs it off at 0.666 ns; pass the bench that period in power.workload
    SIGNOFF FAIL margilan_sxe_1500 (not signed off): 25 passed; failed: power, ir, electrical, record

The slew misses are all on the last net of the scan enable trunk, whose one
repeater drove the 16 chain branches, a gate-strip buffer and a scan output
gate over most of the block's height: 327 to 340 ps at the chain branches. The
trunk's repeaters are now ``BUFx8``, and the branch loads are fed in runs of at
most 100 um in y, each from a buffer at its centre (commit d238add). The
power check needs the workload at the grade's period, so the 1.5 GHz
configurations pass ``+period_ns=0.666`` to it, and the drop follows from that
power. The record check had no rows for the new configuration.

The ECO on this base used 148 spares and changed no cell. Its stage timed the
routed edit at 666 ps with +34.8 ps of setup and +6.4 ps of hold through the
least of its new cells, against the -9 ps that the release 1.1 edit would
have had, and ``make eco-trial`` gave +15.9 ps and +1.4 ps by placement
estimate before routing, as the base did (+15.9 and +5.9 ps). The flow gate
passed the base and ECO layouts at both periods, the own checks passed, and
both routed netlists were proved equivalent to their RTL.

Fabric spares, the scan enable feed and the shorter tree
--------------------------------------------------------

``grade-4`` (commit d238add) added the fabric spare flops of the spare plan
and the scan enable feed buffers. The flow's setup at 666 ps read +18.1 ps and
the ECO on it changed no cell. Its whole sign-off run of the ECO revision with
the 1.5 GHz configuration passed slack and electrical, so the feed buffers
cleared the slew misses. Its taps came out further apart than in ``grade-3``:
lane 2's tree was the latest at 507 ps, and the balance padded the other
eight taps up to it with 28 delay buffers::

    Clock balance: clock_tap_central        12943 registers, mean  438.1 ps, 4 delays, now  509.2 ps
    Clock balance: clock_branch_lane2        1624 registers, mean  507.1 ps, 0 delays, now  507.1 ps
    Clock balance: 28 delay buffers, taps aimed at 507.1 ps

``grade-5`` (commit 2d16c69) has the shorter core tree of the specification's
Clock plan (``runs/clock-tree-1500.rst``): two trunk buffers from the pin to
the point where the taps part, six taps in the central band, and taps that the
balance may build again before it pads them. Setup at 666 ps read +17.1 ps,
now limited by the ingress, whose launch and capture arrivals came 15 ps
closer (skew -63 against -78 ps). Hold at 714 ps read -0.3 ps over both
corners in the flow gate, at a node memory's address pin, whose clock came
42 ps after its register's::

    256.05  clock network delay (propagated)   g_lane[0].u_lane.node_write_address[10]$_DFFE_PP_/CLK
    298.12  clock network delay (propagated)   g_lane[0].u_lane.u_node_ram.u_ram/clk
     -0.28  slack (VIOLATED)

The ECO stage also stopped on it (FLW-0965), because timing repair had left
lane 4's chain from ``node_valid`` to the next flop behind a design inverter
and a repair inverter that also feed logic.

``grade-6`` (commit 7f5f548) pads hold to 8 ps after global routing instead of
5 ps, and the ECO stage follows a chain through an even number of inverters
and feeds the next flop's scan input itself where a cell on the way drives
logic. Both gates passed at both periods, and the ECO used 148 spares and
changed no cell.

=====================  ========  ========  ========
Figure                 grade-4   grade-5   grade-6
=====================  ========  ========  ========
Setup at 666 ps, SS    +18.1 ps  +17.1 ps  +17.2 ps
Worst class            scaler    ingress   ingress
Setup at 714 ps, gate  +66.1 ps  +64.8 ps  +65.1 ps
Hold, gate             +4.8 ps   -0.3 ps   +3.8 ps
Hold, ECO gate         +4.8 ps   not run   +2.1 ps
Taps aimed at, SS      507.1 ps  405.7 ps  405.7 ps
Delay buffers          28        23        23
Hold buffers           9,224     8,545     8,535
SLVT cells             16,113    15,697    15,697
Placed cells           96,373    95,266    95,256
=====================  ========  ========  ========

Final classes and sign-off
--------------------------

The layout ``grade-6`` at 666 ps against the baseline, in the same form as
the first table (endpoints below 0 and below +30 ps, and the parts of each
class's worst path):

================  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====
Class             Fail  Below +30  Worst  Launch  Capture  Budget  Hold  Wire  Logic  Setup
================  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====
ingress           0     3          +17.2  429     366      321     56    9     160    19
credit            0     1          +28.6  429     371      358     130   2     51     18
lane, scan input  0     1          +27.9  429     374      323     201   1     23     15
crossbar          0     1          +29.8  446     366      61      0     5     459    31
================  ====  =========  =====  ======  =======  ======  ====  ====  =====  =====

Six endpoints are within 30 ps, against 540 in ``grade-base``. The scaler,
lane, queue and reset classes have more than 30 ps. The ingress now limits
the block. Its worst path decodes the message kind, the reserved field and
the lane number from ``in_data`` ahead of the input register (160 ps of logic)
and carries a hold buffer of 56 ps. The hold buffer recovery, or a decode
moved behind the input register, would be the next step for it.

``record-3`` is the four whole sign-off runs on ``grade-6`` and its ECO, in a
clean clone of commit 7f5f548, each with ``--record`` and four jobs, two at a
time. Every one gave SIGNOFF PASS:

===========================  =============  ================  =================  =====================
Figure                       margilan_sxe   margilan_sxe-eco  margilan_sxe_1500  margilan_sxe_1500-eco
===========================  =============  ================  =================  =====================
Core period                  714 ps         714 ps            666 ps             666 ps
Setup, ``func`` SS           +61.5 ps       +62.3 ps          +13.5 ps           +14.3 ps
Hold, FF                     +4.2 ps        +1.7 ps           +4.2 ps            +1.7 ps
Setup, ``shift`` SS          +75.0 ps       +76.1 ps          +75.0 ps           +76.1 ps
Clock skew, port skew        35.0, 15.2 ps  35.1, 15.1 ps     35.0, 15.2 ps      35.1, 15.1 ps
Mean core clock arrival, SS  419 ps         419 ps            419 ps             419 ps
Drop, VDD and VSS            2.68%, 2.56%   2.68%, 2.56%      2.86%, 2.74%       2.86%, 2.74%
Power, TT workload           199.5 mW       199.5 mW          213.1 mW           213.1 mW
ECO cells changed            none           0, 148 spares     none               0, 148 spares
Run time                     60 min         68 min            60 min             70 min
===========================  =============  ================  =================  =====================

The worst setup path at 666 ps in sign-off is the ingress path of the flow's
table, ``in_data[126]`` to ``u_ingress.input_q[120]``, at +13.5 ps, 3.7 ps
below the flow's figure. Hold at FF in the ECO revision is its least margin,
+1.7 ps, on the scan path between the two spare flops that lane 3's
``halted`` and ``halted_clear`` took (``spare_g09_sdfhx1_1`` to
``spare_g09_sdfhx1_0``), which a metal-only change cannot pad. The base has
+4.2 ps.
