Spare cells and the metal-only ECO
==================================

These runs put spare-cell groups into the base revision and made the
halted-series ECO again on that base by connecting spares, with no cell
added, removed, resized or moved. Each layout run took the base to GDS on
eight threads in about six minutes, and each ECO run took four minutes on four
threads. Slack is the flow's, at SS for setup and over both corners for hold,
unless a line says sign-off.

Trial mappings
--------------

``make eco-trial`` maps the edit onto the spares of the base after its clock
tree and buffers the edit's long nets on spare buffers, then stops before
routing. The first plan had one group at each of the change's 31 places and
a 40 um grid of groups up each lane column and over the central band, 63
groups in all, with places up to 75 um from a group.

``trial-1`` and ``trial-2`` failed on that plan. In ``trial-1`` repair could
buffer only the nets that the edit made, and six slew misses were left on a
base net that the edit taps::

    spare_g25_bufx2_1/A    320.00  335.88  -15.88 (VIOLATED)
    _071952_/Y             320.00  335.65  -15.65 (VIOLATED)

``_071952_`` is an ``INVxp33`` at (38, 234) um in the central band. In
``trial-2`` repair could buffer every net that the edit touches, with every
cell held, and put a buffer on that net in each of four rounds, but the spare
buffer that took each one stood in the nearest group, 38 um away at the host
registers, and the same six misses stayed. The scatter then became a
farthest-point fill: each new group goes to the place farthest from all
groups until every place is within 25 um of one. ``trial-3`` on that plan
(107 groups) passed with 144 spares and 11 slew buffers, but the farthest
spare was 37.2 um from where the edit wanted it:

=================================  ================  ==================
Gate                               Needed near       Held there
=================================  ================  ==================
``AND4x1``, clear strobe decode    8 at the host     6
``AND5x1``, AHB write decode       3 at the slave    1
``NOR3x1``, AHB write decode       4 at the slave    1
=================================  ================  ==================

The groups at each lane's ``rd_out[0]`` pin were never used, and each lane's
``node_valid`` group gave up both its flops and both its AND2 gates with no
margin. ``trial-4`` doubled ``AND4x1``, ``AND5x1``, ``NOR3x1`` and ``OR2x2``
in every group, gave the lanes' ``node_valid`` flops and the AHB slave two
groups each, and dropped the ``rd_out[0]`` groups: 112 groups, 142 spares,
the farthest 19.5 um away.

Equivalence with spare names
----------------------------

Before any layout with spares existed, a trial netlist was made from the
release 1.0 ECO layout with its 25 new flops renamed to spare names (such as
``spare_g13_sdfhx1_1`` for ``g_lane[3].u_lane.halted$_DFF_P_``) and seven
unused spares added, two tie cells, two spare flops on ungated leaves and
three gates. A base netlist got the same unused spares.

=================================================  ========================  =======
Run on the trial netlists                          Result                    Time
=================================================  ========================  =======
Sign-off ``equiv``, ECO                            PASS, 6 of 6 items        59 s
Sign-off ``equiv``, base                           PASS, 6 of 6 items        49 s
Own equivalence check, ECO, no register map        undecided (exit 2)        759 s
Own equivalence check, ECO, with the map           EQUIVALENT                15 s
Own check, map with two lanes' ``halted`` swapped  undecided (exit 2)        763 s
Own check, map with six faults                     refused before the proof  a few s
Own equivalence check, base, job unchanged         EQUIVALENT                22 s
=================================================  ========================  =======

The sign-off command pairs renamed registers by itself. The project's check
takes the ECO stage's map of used spare flops to registers and renames a copy
of the netlist after it, once every mapped instance is a flop and every
register is in the reference. The excerpts are in the tool log of the
equivalence check under ``tools/logs``.

Layouts
-------

``spares-1`` routed the base with the ``trial-4`` plan. The taps were
balanced at 567 ps, against 527 ps in release 1.0, and the reset path
``core_rst_n`` to ``u_core_reset_sync.release_meta``, whose input delay
follows the mean clock arrival, was left with +0.5 ps. The north columns'
taps had grown most (lane 2 from 494 to 567 ps). The farthest-point fill had
put groups into the empty far ends of the lane columns and the core's
corners, whose flops the tree builder reached with longer branches.
``spares-2`` takes only places that hold cells after global placement:

==============================  ===========  ============  ============  ============
Figure (flow)                   release 1.0  ``spares-1``  ``spares-3``  ``spares-4``
==============================  ===========  ============  ============  ============
Groups, cells                   none         112, 3,360    115, 3,450    115, 3,450
Farthest place from a group                  24.2 um       24.2 um       24.2 um
                                             (core)        (logic)       (logic)
Taps balanced at                527.3 ps     566.6 ps      475.3 ps      507.5 ps
Setup, SS                       +18.4 ps     +0.5 ps       +28.1 ps      +32.9 ps
Hold, both corners              +6.6 ps      not read      +5.6 ps       +5.2 ps
Hold buffers, all repairs       9,730        not read      8,835         8,829
Global route overflow           1 edge       1 edge        1 edge        1 edge
Router violations               0            0             0             0
Cell area at global route       16,426 um2   16,774 um2    16,893 um2    16,793 um2
==============================  ===========  ============  ============  ============

``spares-2`` is ``spares-3`` with the tie nets named as the tie cells, and
``spares-4`` adds the scan enable's trunk of repeaters (below).

The sign-off command's logic group failed on ``spares-2`` before it judged
anything: the netlist writer gave each tie cell and its net the same name,
which Verilog does not allow::

    ERROR: Cannot add cell `\spare_g00_tie_high' because a signal with the
    same name was already created

``spares-3`` names the tie nets ``spare_gNN_tie_high_net`` and ``_low_net``
and is otherwise the same layout. On it, at commit ac952c4, before anything
was built on it:

* the sign-off command's ``lock``, ``size``, ``equiv``, ``rtl``, ``structure``
  and ``crossings`` passed,
* the floorplan check passed and left out 3,220 unused spares and 230 spare
  tie cells, with every lane's cells 99.0 to 99.8% inside its column,
* the SLVT share was 9.2% of 90,064 design cells,
* the four-state reset check passed from the unknown start and three random
  starts, the scan shift passed all 16 chains (230 unused spare flops on no
  chain), and the equivalence of the routed netlist to the RTL passed,
* the flow gate passed with +29.0 ps of setup and +5.6 ps of hold, and the
  early sign-off run passed on the placed layout.

The connection rule, seen to fail
---------------------------------

A scratch copy of the placed base had the output of one listed spare,
``spare_g01_invx2_0``, moved onto a design load with its inputs still tied.
The flow's spare count stopped on it, and the netlist scripts' rule called
the cell used::

    [ERROR FLW-0980] Spares after scratch output: 2 faults, such as
    {spare_g01_tie_low is no longer unused} {spare_g01_invx2_0 is no longer unused}
    classify: spare_g01_invx2_0 INVx2_ASAP7_75t_L used (design logic)

On the unchanged copy the same count passed with all 1,638 spares unused.
A copy in which a spare flop's D was on a design net, SI and SE still tied,
failed the floorplan check's chain and scan-enable items and the scan-chain
listing (``not on a chain: spare_g01_sdfhx1_0``).

The scan enable's slew
----------------------

The first record run, ``record-1`` (``make signoff SIGNOFF_FLAGS="-j 4
--record"`` on ``spares-3`` and ``eco-spares-3``), failed the base's
electrical check after 14 minutes::

    FAIL  electrical   11 of 13 items passed, 858 s
            fail slew/func/SS: 3 pins over; worst scan_out_gate_15/B 0.3446 ns (at most 0.32),
            load_slew21078/A 0.3446 ns (at most 0.32)

The net is ``scan_en`` behind its port buffer. The port sits on the south
edge, and its ``BUFx2`` drove about 180 um of wire to the first loads in the
central band, a repair buffer and the fabric chain's ``scan_out`` gate.
Release 1.0 had the same net and passed by a small margin. Repair after
global routing had judged the net on estimated wires with a 10% margin, and
the routed wire came out longer. The scan enable tree now starts with a trunk
of repeaters (``BUFx4``, held like the leaves) every 60 um or less from the
port to its branch loads, five over 279 um in ``spares-4``. A layout of that
commit built on six threads passed sign-off's electrical check (13 of 13
items), and ``record-1`` was stopped. Its other checks had passed up to then:
``lock``, ``size``, ``placement``, ``structure``, ``design``, ``grid``,
``lvs``, ``crossings``, ``parasitics``, ``corners``, ``slack``, ``power``,
``rtl``, ``macros``, ``equiv`` and ``ir``.

The metal-only ECO
------------------

``eco-spares-4`` made the edit on ``spares-4``::

    ECO: 132 spares used, 331 nets touched
    ECO: repair round 1 put 9 buffers on spares
    ECO: 9 slew buffers on spares, 0 slew and 0 capacitance misses by estimate (base 0 and 0)
    ECO: 0 router violations
    ECO: cells against the base: added 0, removed 0, resized 0, moved 0
    ECO timing slow: worst setup 33.0 ps (base 32.9), TNS 0.0 (base 0.0), worst hold 21.4 ps (base 21.4)
    ECO timing fast: worst setup 174.8 ps (base 174.8), TNS 0.0 (base 0.0), worst hold 5.2 ps (base 5.2)

On ``eco-spares-3``, the same edit on ``spares-3``, the sign-off command's
``frozen`` check passed all seven kept items, ``base_layers`` among them, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` of 0
and ``nets_rerouted`` of 354. Its ``equiv``, ``structure`` and ``crossings``
passed with the used spare flops under their spare names. The project's
equivalence check proved that ECO netlist equal to the patched RTL with the
stage's register map in 13 s, and the revision's own checks and flow gate
passed. ``eco-spares-1``, on ``spares-1``, had also used 141 spares and
changed no cell.

``make layout-picture`` on the ECO layout with the base's spare listing
drew the unused spares of ``eco-spares-4`` in green and the used ones in
yellow, most of them at the host registers on the central band's west side.
Those colours were too close, and the picture now draws unused spares in
blue and used ones in red. ``runs/spares.png`` shows the ECO layout of
``grade-6`` (``runs/speed-grade-1500.rst``) so. The tables are printed by ``scripts/spare_use.py``
from the spare listings of ``spares-4`` and ``eco-spares-4``.

=============  ======  ======  ======  ======  ======  =====  =====  ======  ======  =====  ======  ===
Spares used    AND2x2  AND3x1  AND4x1  AND5x1  AO22x1  BUFx2  INVx2  NOR2x1  NOR3x1  OR2x2  SDFHx1  all
=============  ======  ======  ======  ======  ======  =====  =====  ======  ======  =====  ======  ===
central band   2       2       8       7       4       8      13     2       4       1      9       60
lane 0 column  2                       1       1              2      1               1      2       10
lane 1 column  2                       1       1              2      1               1      2       10
lane 2 column  2                       1       1              2      1               1      2       10
lane 3 column  2                       1       1              2      1               1      2       10
lane 4 column  2                       1       1              2      1               1      2       10
lane 5 column  2                       1       1              2      1               1      2       10
lane 6 column  2                       1       1       1      2      1               1      2       11
lane 7 column  2                       1       1              2      1               1      2       10
all            18      2       8       15      12      9      29     10      4       9      25      141
=============  ======  ======  ======  ======  ======  =====  =====  ======  ======  =====  ======  ===

What is left for a next change:

=============  ======  ================  =====  =====  =========
Region         Groups  Untouched groups  Cells  Flops  Tie cells
=============  ======  ================  =====  =====  =========
central band   43      30                1144   77     86
lane 0 column  10      8                 270    18     20
lane 1 column  9       6                 242    16     18
lane 2 column  8       6                 214    14     16
lane 3 column  8       6                 214    14     16
lane 4 column  10      8                 270    18     20
lane 5 column  9       6                 242    16     18
lane 6 column  9       6                 241    16     18
lane 7 column  9       7                 242    16     18
=============  ======  ================  =====  =====  =========

The record
----------

``record-2`` ran ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` in the working
checkout of commit dbf66a2 on ``spares-4`` and ``eco-spares-4``, and renewed
``runs/signoff.csv``. The base took 52 minutes and the ECO revision 69, on
four cores, with at most 27 GB in use::

    PASS  electrical   13 of 13 items passed, 820 s
    PASS  slack        36 of 36 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 2987 s
    PASS  drc          3 of 3 items passed, 3096 s
    SIGNOFF PASS margilan_sxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  frozen       7 of 7 items passed, 223 s
    PASS  drc          3 of 3 items passed, 4110 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS margilan_sxe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision's goals read ``eco_cells_added_or_moved 0 (at most 300)``
and ``eco_cells_changed 0 (at most 0)``, and each ``[frozen]`` item, ports,
pins, pin order, outline, clock tree, placement and ``base_layers``, reads
``0 changes``. 353 nets were rerouted.

==============================  ==============  ==============  ==============
Figure                          release 1.0     base            ECO revision
                                base            ``record-2``    ``record-2``
==============================  ==============  ==============  ==============
Setup slack, func SS            +19.7 ps        +29.6 ps        +30.2 ps
Hold slack, FF                  +5.6 ps         +6.6 ps         +6.6 ps
Setup slack, shift SS           +26.4 ps        +54.9 ps        +55.0 ps
Clock skew, port skew           44.8, 20.7 ps   48.8, 20.2 ps   48.8, 20.2 ps
Core clock latency, SS          497 ps          476 ps          476 ps
Static drop, VDD and VSS        2.66%, 2.55%    2.66%, 2.55%    2.66%, 2.55%
Power, TT workload              197.9 mW        197.8 mW        197.8 mW
Placed cells, cell area         90,567,         93,153,         93,153,
                                16,426 um2      16,793 um2      16,793 um2
Cells added, removed, resized,  none            none            0, 0, 0, 0
moved against the base
Router violations, DRC          0, 0            0, 0            0, 0
Mutants, control mutants        96.7%, 95.0%    96.7%, 95.0%    96.7%, 95.0%
==============================  ==============  ==============  ==============

The placed cells count the spares, used or not, and the ECO's equal the
base's, since it adds none.

Not checked, and weaknesses
---------------------------

* All 230 spare flops are on ``core_clk``, because no group has a majority of
  ``fabric_clk`` registers within 10 um. A change of the AHB slave's fabric
  logic that needs a flop has none on its own clock.
* A wrong register map fails the project's equivalence check only as an
  undecided proof after about 760 s, without naming the swapped flops. The
  map's own checks do not test that a mapped instance is a spare by the
  connection rule, nor that every used spare flop is in the map.
* Both equivalence checks pass unused spare flops without a note, so neither
  shows that a spare is unused. The spare count of the flow does.
* The rule would take a design cell whose inputs are all tied and whose
  output drives nothing for an unused spare.
* The floorplan check's lane shares label a register by its hierarchical name,
  so a used spare flop counts with the central band. The shares did not move
  in the ECO revision.
