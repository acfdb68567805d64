Halted-series ECO stage
=======================

The ECO revision is built by ``make eco-layout`` from the base revision's
routed database. The stage reads ``6_final.odb``, measures the free sites
around the places of the change, runs ``flow/eco_halted.tcl``, places only the
new cells with every base cell locked, reroutes the touched nets
incrementally, fills the rows again and writes the ECO revision's views
through the flow's own final report and GDS merge. On four threads the stage
and its views take under a minute. The runs below took it from an empty edit
to the edit that the equivalence check, the flow's gates, the own checks and
the sign-off command's ``frozen`` check accept.

Empty edit
----------

``eco-1`` ran the stage with no edit on the base of ``signoff-3``. The ECO
revision's DEF, netlist and parasitics came out byte for byte equal to the
base's, and a layout comparison found the two GDS files equal in content
(only the time stamps of their cells differ). Detailed routing found nothing
to do and left no violation.

Edit on the earlier base
------------------------

``eco-2`` applied the halted-series edit to the same base, which was routed
before the AHB write data change of commit 14a448d. It added 134 cells, moved
none, and the router cleared its violations in four passes (50, 9, 4, 0).
Legalization moved no new cell more than 2.4 um. The equivalence check proved
the netlist equal to the RTL of commit 14a448d's parent with ``eco/rtl.patch``
applied, in 16 s.

``eco-3`` repeated the run with one fault planted in a copy of the edit: the
flag was read at ``stat_select`` 7 instead of 3. The check failed. It ended
without a proof after 845 s on four threads, against 16 s for the correct
edit, because it found no relation between the registers, and its diagnosis
did not point at the faulty bit. The tool's own lines of this run and of the
passing one are kept in ``tools/logs/eco-equivalence.txt``.

Edit on the base with lane fences
---------------------------------

``eco-4`` ran the same edit on the base of ``cols-7`` (commit c209d22),
which fences each lane's logic in its column. It added 135 cells and routed
clean, but the flow's gate failed on setup::

    FAIL  slack_max      worst max slack -374.5 ps over both corners

The worst path was a base path, from ``write_lane[0]`` through its decode into
the ingress::

     9   42.4  457.8  227.2  781.4 ^ u_host_regs.write_lane[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     9   45.3  465.6  283.2 1064.5 v _071945_/Y (INVx1_ASAP7_75t_SL)
                             -374.5   slack (VIOLATED)

The edit had put the clear strobe of each lane beside that lane's ``node_we``
flop, all over the die, and each strobe decoded its lane from the nearest net
that carried ``write_lane``. Eight long wires then hung on the base's
``write_lane`` nets.

``eco-5`` keeps the strobes with ``write_ctrl``, in pairs on the leaves of
``write_node``, ``write_head``, ``write_mult`` and ``write_node_hi``, and
decodes the lane from two inverters per ``write_lane`` bit of the edit's own,
so each base net gains one short load. The stage now times the base and the
ECO on extracted wires before and after the edit and writes both to
``eco_timing.txt``:

========  ====================  ========  ========
Corner    Figure                Base      ``eco-5``
========  ====================  ========  ========
slow      worst setup slack     +20.8 ps  +20.8 ps
slow      setup TNS             0         0
slow      worst hold slack      +21.5 ps  +21.5 ps
fast      worst setup slack     +180.7    +180.8
fast      worst hold slack      +2.7 ps   +2.7 ps
========  ====================  ========  ========

The least setup slack through a new cell is +39.4 ps at the slow corner, on
``CONFIG`` bit 8 into ``core_rdata_held[8]``, and the least hold slack +10.4
ps at the fast corner. The stage's report finds no hold path through the lane
status decode, whose loads are the ``write_lane`` flops on the write gate's
clock, and leaves those cells to the sign-off command's timing.

``eco-5`` added 133 cells (25 flops, 30 inverters, 78 gates), removed, resized
and moved none, and the router cleared its violations in four passes (73, 14,
7, 0). The flow's gate passed, the netlist proved equal to the patched RTL in
18 s, and ``make eco-own-checks`` passed: floorplan and scan check, 15.1% SLVT
of 89,369 cells, the four-state reset check on the patched RTL and the
netlist from four starts each, the scan shift through all 16 chains, and the
clock latency record.

The sign-off command's ``frozen`` check counted the same changes against the
base DEF, and its ``slack`` and ``clocks`` checks timed the ECO layout in both
modes at every corner::

    PASS  frozen       7 of 7 items passed, 158 s
            note: clock_tree: frozen.except allows 25 changes
    PASS  slack        36 of 36 items passed, 850 s
    PASS  clocks       16 of 16 items passed, 2096 s
    figures: period_ns=0.714 setup_slack_ns=0.019958 hold_slack_ns=0.002559

with ``cells_added=133``, ``cells_removed=0``, ``cells_resized=0``,
``cells_moved=0`` and ``nets_rerouted=318``. Setup slack is +20.0 ps at SS and
hold slack +2.6 ps at FF, both in ``func``; ``shift`` has 7.2 ns of setup
slack. Paths through the memories rest on their typical-only timing views, so
these figures are estimates.

Rerun on a new base
-------------------

``eco-6`` ran the same stage and edit, unchanged, on the base of ``cols-8``
(commit 9cfead2), which places the pins anew. The stage found every object
again by name:

========  ====================  ========  ========
Corner    Figure                Base      ``eco-6``
========  ====================  ========  ========
slow      worst setup slack     +18.4 ps  +18.3 ps
slow      setup TNS             0         0
slow      worst hold slack      +20.8 ps  +20.8 ps
fast      worst setup slack     +173.7    +173.7
fast      worst hold slack      +6.6 ps   +7.1 ps
========  ====================  ========  ========

It added 132 cells (25 flops, 29 inverters, 78 gates) and moved none: 10 in
each lane, 43 in the host registers and the bridge's read data (9 of them
flops and one the scan inverter after ``write_flags``) and 9 at the AHB
slave's ``state[2]``. The router cleared its violations in five passes, and
the least slacks through a new cell were +83.0 ps of setup (``CONFIG`` bit 8)
and +7.5 ps of hold (the lane 7 flag). The flow's gate, the equivalence check
(18 s), the own checks (12.3% SLVT of 90,699 cells) and the ``frozen`` check
passed, the last with ``cells_added=132`` and ``nets_rerouted=313``. The ECO
GDS keeps its vias, since the flow merges it from the variant's own folder:
each via and metal layer holds the base's shapes and a few hundred more, and
the merge gave only the base's warnings. The sign-off ``slack`` and ``clocks``
checks were not repeated on ``eco-6``.

Slew and port buffers
---------------------

The release run ``signoff-5`` built ``eco-6`` again from a fresh clone and
ran the whole sign-off on it. Every check passed but one::

    FAIL  electrical   10 of 13 items passed, 1740 s
        fail slew/func/SS: 12 pins over; worst eco_lane3_halted_clear/B 0.4272 ns (at most 0.32),
             u_host_regs.write_ctrl$_DFFE_PP_/SI 0.405 ns (at most 0.32)
        fail port_buffers: 18 ports meet logic with no buffer or pad between: ahb_haddr[0],
             ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[13] and 13 more

The clear strobes run from the host registers in the central band up each
lane column, over 100 um with one small driver each, and the stage did no
repair of its own. The AHB slave's new decode took the address from the port
nets, ahead of the ports' buffers. ``eco-7`` (commit 510442c) repairs slew on
the nets that the edit made, with every base cell and net held meanwhile, and
takes a port's signal from behind its buffer. Repair found six nets over and
put nine buffers on them, which stand on their nets' way and are counted with
the edit. The stage then added 141 cells and moved, resized and removed none.
Sign-off's ``electrical``, ``slack``, ``clocks`` and ``frozen`` checks then
passed, with setup at +19.0 ps and hold at +5.5 ps, and the whole sign-off
run of the ECO revision followed (``runs/signoff-5.rst``).

Free sites
----------

No script reserves sites for the ECO, so the stage counts, before it changes
anything, the sites under filler and decap cells in a 10 um square around
each place of the change. On the base of ``eco-6``:

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 18 16

   * - Place
     - x, y (um)
     - Sites
     - Free
     - Widest
   * - lane 0 ``node_valid``
     - 14, 340
     - 6845
     - 61.5%
     - 103
   * - lane 1 ``node_valid``
     - 55, 334
     - 6845
     - 60.8%
     - 109
   * - lane 2 ``node_valid``
     - 92, 335
     - 6845
     - 61.1%
     - 100
   * - lane 3 ``node_valid``
     - 131, 335
     - 6845
     - 63.1%
     - 177
   * - lane 4 ``node_valid``
     - 16, 139
     - 6660
     - 63.2%
     - 138
   * - lane 5 ``node_valid``
     - 55, 140
     - 6808
     - 62.5%
     - 133
   * - lane 6 ``node_valid``
     - 96, 121
     - 6216
     - 65.6%
     - 166
   * - lane 7 ``node_valid``
     - 135, 126
     - 6808
     - 63.1%
     - 96
   * - lanes 0 to 3 ``rd_out[0]``
     - 22 to 141, 313
     - 4182
     - 55.6 to 76.0%
     - 87 to 104
   * - lanes 4 to 7 ``rd_out[0]``
     - 22 to 141, 2
     - 1314
     - 65.4 to 69.3%
     - 71
   * - lanes 0 to 7 ``stat_rdata[0]``
     - 13 to 124, 149 to 340
     - 4107 to 6845
     - 60.1 to 68.2%
     - 105 to 185
   * - host ``write_lane[0]``
     - 15, 215
     - 4997
     - 56.5%
     - 127
   * - host ``write_ctrl``
     - 13, 219
     - 6020
     - 55.3%
     - 136
   * - bridge ``core_rdata_held[8]``
     - 17, 217
     - 3677
     - 37.4%
     - 87
   * - AHB slave ``state[2]``
     - 8, 175
     - 6845
     - 52.2%
     - 80

Widest is the longest run of free sites in one row of the square. The
squares at the south ``rd_out[0]`` pins are cut by the core's edge. On the
base of ``eco-2``, where the lanes were not fenced, the squares held 30 to 97%
free sites. Every new cell of ``eco-5`` and ``eco-6`` landed inside one of
these squares, and legalization moved none more than 3.3 um.

Checks of the stage
-------------------

The stage stops on a router violation, on an unrouted net, on more cells added
or moved than ``ECO_CELL_LIMIT`` (300) and on a new cell outside every
square. The last two were seen to fail on the ``eco-5`` edit with tightened
settings::

    [ERROR FLW-0972] ECO: 133 cells added or moved, over 100
    [ERROR FLW-0973] ECO: 22 new cells outside the 2 um window of every anchor

The stop on a router violation has not been seen to act, since every run
ended with none.

What failed or was not run
--------------------------

* No stand-in edit was run between the empty edit and the halted-series
  edit, because the RTL patch was there before the stage.
* The planted fault of ``eco-3`` ended as no proof, not as a difference. It
  fails the check, but the report does not point at the faulty bit, and it
  took 14 minutes.
* The first try of ``eco-4`` started from a base whose inputs had changed, so
  ``make eco-layout`` rebuilt synthesis and the base layout first, as it must.
  That base stopped in the clock tree step (FLW-0940, chain 6 with no
  traceable end at ``scan_out[6]``). The base of ``eco-4`` and ``eco-5`` came
  from a later base run.
* The whole sign-off run of the ECO revision was not run here.
