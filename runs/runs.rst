Runs
====

Each row is one run that decided something. Slack is at the slow corner
(setup) and over both corners (hold), from the router's extraction unless the
stage says sign-off. Overflow counts global-route tracks over the adjusted
capacity. Up to ``trunk-7`` global routing ended with some edges one track
over the adjusted capacity but none short of physical tracks. From
``route-5`` on it ends with none, except ``cols-8`` and the runs with spares,
with one track over on one edge, which detailed routing cleared. Detailed routing left no violation in any
run. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 14 13 16 9 9 8 12 8 11

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 349b7d8
     - synthesis
     - +7 (estimate)
     - 0
     - not timed
     - none
     - none
     - 12,277
   * - place-1
     - before 24cff63
     - placement
     - -115.5
     - -2,762
     - not timed
     - none
     - none
     - not recorded
   * - place-2
     - before 24cff63
     - placement
     - +11.6
     - 0
     - not timed
     - none
     - none
     - not recorded
   * - route-1
     - before 24cff63
     - GDS
     - +12.9
     - 0
     - not recorded
     - not recorded
     - 0
     - 16,834
   * - route-2
     - before 24cff63
     - GDS
     - +10.2
     - 0
     - +6.4
     - 21 edges
     - 0
     - 16,118
   * - route-3
     - 24cff63
     - GDS
     - +15.6
     - 0
     - +6.9
     - 29 edges
     - 0
     - 16,065
   * - route-4
     - d1ed7d8
     - GDS, drop only
     - +15.5
     - 0
     - +6.6
     - 16 edges
     - 0
     - 16,218
   * - signoff-2
     - d1ed7d8
     - GDS, sign-off PASS
     - +19.7
     - 0
     - +6.3
     - 16 edges
     - 0
     - 15,753
   * - trunk-1
     - before 4f8bf57
     - GDS
     - -96.2
     - -16,619
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - trunk-2
     - before 4f8bf57
     - GDS
     - +10.8
     - 0
     - +7.2
     - 21 edges
     - 0
     - 16,370
   * - trunk-3
     - before 4f8bf57
     - clock tree
     - -339.5 (tree)
     - not recorded
     - +0.8 (tree)
     - none
     - none
     - not recorded
   * - trunk-4
     - before 4f8bf57
     - clock tree
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not recorded
   * - trunk-5
     - before 4f8bf57
     - GDS
     - +7.5
     - 0
     - +7.2
     - 17 edges
     - 0
     - 16,427
   * - trunk-6
     - before 4f8bf57
     - GDS
     - +6.3
     - 0
     - +6.8
     - 8 edges
     - 0
     - 16,425
   * - trunk-7
     - before 4f8bf57
     - GDS
     - +15.7
     - 0
     - +7.8
     - 22 edges
     - 0
     - 16,439
   * - route-5
     - before fe679e6
     - GDS
     - +10.8
     - 0
     - +6.6
     - none
     - 0
     - 16,461
   * - signoff-3
     - fe679e6
     - GDS, sign-off PASS
     - +7.7
     - 0
     - +7.4
     - none
     - 0
     - 15,995
   * - cols-1
     - before 6f6bb31
     - placement
     - +32.5
     - 0
     - -4.5 (placed)
     - not routed
     - not routed
     - not kept
   * - cols-2
     - before 431781a
     - GDS
     - -23.2
     - -132
     - +5.7
     - not read
     - 0
     - 16,875
   * - cols-3
     - before 431781a
     - GDS
     - +23.7
     - 0
     - +1.4
     - not read
     - 0
     - not kept
   * - cols-4
     - before 6f6bb31
     - GDS
     - +8.3
     - 0
     - +1.1
     - not read
     - 0
     - not kept
   * - cols-5
     - before 1bd2ca2
     - GDS
     - +22.2
     - 0
     - +5.3
     - not read
     - 0
     - not kept
   * - cols-6
     - 1bd2ca2
     - GDS
     - +16.4
     - 0
     - +6.1
     - not read
     - 0
     - not kept
   * - cols-7
     - c209d22
     - GDS
     - +20.8
     - 0
     - +2.7
     - not read
     - 0
     - not kept
   * - cols-8
     - 9cfead2
     - GDS
     - +18.4
     - 0
     - +6.6
     - 1 edge
     - 0
     - 16,892
   * - eco-1
     - before b8c883a
     - ECO, no edit
     - +10.8
     - 0
     - not read
     - not read
     - 0
     - as the base
   * - eco-2
     - before 051bb7c
     - ECO
     - not read
     - not read
     - not read
     - not read
     - 0
     - not kept
   * - eco-3
     - 051bb7c, a fault planted
     - ECO, equivalence failed
     - not read
     - not read
     - not read
     - not read
     - 0
     - not kept
   * - eco-4
     - 051bb7c
     - ECO, gate failed
     - -374.5
     - -31,745
     - +2.7
     - not read
     - 0
     - not kept
   * - eco-5
     - 28592a5
     - ECO, frozen, slack and clocks signed off
     - +20.8 (sign-off +20.0)
     - 0
     - +2.7 (sign-off +2.6)
     - not read
     - 0
     - not kept
   * - eco-6
     - 48c2d35
     - ECO, frozen signed off
     - +18.3
     - 0
     - +7.1
     - not read
     - 0
     - 16,911
   * - signoff-5
     - e91a027
     - GDS, sign-off PASS
     - +19.7
     - 0
     - +5.6
     - 1 edge
     - 0
     - 16,426
   * - eco-7
     - 510442c
     - ECO GDS
     - +19.0 (sign-off)
     - 0
     - +5.5 (sign-off)
     - incremental
     - 0
     - 16,446
   * - eco-signoff-1
     - 510442c
     - ECO GDS, sign-off PASS
     - +19.0
     - 0
     - +5.5
     - incremental
     - 0
     - 16,446
   * - release-1.0
     - 6d60e38
     - both GDS, release sign-off PASS
     - +19.7, +19.0
     - 0
     - +5.6, +5.5
     - 1 edge, incremental
     - 0
     - 16,426, 16,446
   * - spares-1
     - before 46e4823
     - GDS
     - +0.5
     - 0
     - not read
     - 1 edge
     - 0
     - 16,774
   * - spares-3
     - ac952c4
     - GDS, sign-off logic PASS
     - +28.1
     - 0
     - +5.6
     - 1 edge
     - 0
     - 16,893
   * - eco-spares-3
     - ac952c4
     - ECO GDS, no cell changed
     - +28.3
     - 0
     - +5.6
     - incremental
     - 0
     - 16,893
   * - record-1
     - ac952c4
     - sign-off, stopped
     - electrical FAIL
     - 0
     - not read
     - 1 edge
     - 0
     - 16,893
   * - spares-4
     - dbf66a2
     - GDS
     - +32.9
     - 0
     - +5.2
     - 1 edge
     - 0
     - 16,793
   * - eco-spares-4
     - dbf66a2
     - ECO GDS, no cell changed
     - +33.0
     - 0
     - +5.2
     - incremental
     - 0
     - 16,793
   * - record-2
     - dbf66a2
     - both GDS, sign-off PASS, record
     - +29.6, +30.2
     - 0
     - +6.6, +6.6
     - 1 edge, incremental
     - 0
     - 16,793, 16,793
   * - release-1.1
     - 55afa05
     - both GDS, release sign-off PASS
     - +29.6, +30.2
     - 0
     - +6.6, +6.6
     - 1 edge, incremental
     - 0
     - 16,793, 16,793
   * - grade-base
     - 523f8e6
     - release 1.1 layout timed at 666 ps
     - -14.4 (flow)
     - -169.8
     - not timed
     - as release-1.1
     - 0
     - 16,793
   * - grade-2
     - 3fc8163
     - GDS, synthesis and layout at 666 ps
     - +16.1 (flow)
     - 0
     - +4.1
     - not recorded
     - 0
     - not recorded
   * - grade-6
     - 7f5f548
     - both GDS at 666 ps
     - +17.2 (flow)
     - 0
     - +3.8, +2.1
     - 2 edges, 0 short
     - 0
     - 16,963, 16,963
   * - record-3
     - 7f5f548
     - sign-off of both revisions at both grades, SIGNOFF PASS
     - +13.5, +14.3 at 666 ps
     - 0
     - +4.2, +1.7
     - as grade-6
     - 0
     - 16,963, 16,963
   * - release-1.1-1500
     - 523f8e6
     - sign-off timing, clocks, power and drop of release 1.1 at 666 ps
     - -18.4, -17.8 at 666 ps
     - -160.7, -151.3
     - +6.6, +6.6
     - as release-1.1
     - not run
     - 16,793, 16,793
   * - release-1.2
     - eb2a674
     - both GDS at both grades, release sign-off PASS, hand-off
     - +61.5, +62.3; +13.5, +14.3 at 666 ps
     - 0
     - +4.2, +1.7
     - as grade-6
     - 0
     - 16,963, 16,963
   * - base12w
     - eb2a674
     - release 1.2's layouts, power and drop in the traffic window
     - as release-1.2
     - 0
     - as release-1.2
     - as grade-6
     - not run
     - 16,963, 16,963
   * - exp-I
     - 2d0f1a4
     - base GDS, sign-off slack, clocks and power at 666 ps
     - +54.9 at 666 ps
     - 0
     - +4.7
     - not recorded
     - not run
     - not recorded
   * - mem-1
     - 7fdf3cb on its own branch
     - base GDS, sign-off slack, clocks, electrical and power at 666 ps
     - +24.4 at 666 ps
     - 0
     - +2.7
     - not recorded
     - not run
     - not recorded
   * - hold-6, vt-5
     - c2fc877 (release 1.2's tree)
     - base GDS, sign-off slack and power at 666 ps
     - +29.3, +18.9 at 666 ps
     - 0
     - +4.2, +3.1
     - not recorded
     - not run
     - not recorded
   * - tm, rec4
     - fd349fa
     - both GDS, sign-off slack, power, drop, routing and record at 666 ps
     - +28.8, +27.9 at 666 ps
     - 0
     - +4.9, -4.7
     - not recorded
     - not run
     - 16,617, 16,617
   * - queue-1
     - 0437f76
     - both GDS, flow gate at 714 and 666 ps
     - +25.5, +17.5 at 666 ps
     - 0
     - +2.4, -1.8 then +2.4
     - 1 track on 1 edge
     - 0
     - not recorded
   * - rec5
     - 0437f76 (queue-1's layouts)
     - sign-off slack, power, size, placement, routing, exceptions and record
     - +32.4, +31.9 at 666 ps
     - 0
     - +4.4, +4.4
     - not recorded
     - not run
     - 16,727, 16,727
   * - release-1.3
     - f29cd75
     - both GDS from a fresh clone, whole sign-off of both revisions at both grades, own checks, hand-off
     - +32.4, +31.9 at 666 ps
     - 0
     - +4.4, +4.4
     - 1 track on 1 edge
     - 0
     - 16,727, 16,727

The records give the cause and fix of each step.

================  ================================================================
Run               Record
================  ================================================================
synth-1           ``runs/synthesis.rst``: cell count, LANES kept at 8
place-1, -2       ``runs/place-floorplan.rst``: outline, scan, setup repair
                  before legalization
route-1, -2       ``runs/place-route.rst``: clock tree, scan reorder by clock
                  leaf, hold buffers halved
route-3           ``runs/signoff-1.rst``: scan_out gating, the reorder fault that
                  equivalence found, and the first whole sign-off run
route-4           ``runs/signoff-1.rst``: M7 over the macros and the centred
                  bumps, judged by the drop checks alone
signoff-2         ``runs/signoff-2.rst``: the release run from a fresh clone,
                  SIGNOFF PASS and the own checks
trunk-1 to 7      ``runs/clock-trunk.rst``: the hand-built core clock trunk,
                  gated trees first, tap balance and sizing
route-5           ``runs/global-route.rst``: less of M6 reserved, global routing
                  with no overflow
signoff-3         ``runs/signoff-3.rst``: the release run with the clock trunk,
                  SIGNOFF PASS and the own checks
cols-1 to 8       ``runs/lane-columns.rst``: lanes fenced in their columns, every
                  clock cell LVT, the ingress setup path, pins placed from the
                  floorplan
eco-1 to 6        ``runs/eco-stage.rst``: the halted-series ECO on the routed
                  base, kept off the base's timing paths, and its free sites
signoff-5         ``runs/signoff-5.rst``: the release run of both revisions, base
                  SIGNOFF PASS, ECO failed on slew and port buffers
eco-7             ``runs/eco-stage.rst``: repair of the edit's own nets, port
                  logic behind the port buffers
eco-signoff-1     ``runs/signoff-5.rst``: the ECO revision's sign-off run,
                  SIGNOFF PASS
release-1.0       ``runs/release-1.0.rst``: the release run of both revisions
                  under the release bars, SIGNOFF PASS, own checks and hand-off
eco-bench-1       ``runs/release-1.0.rst``: the ECO bench's latency and
                  stall-count checks after the release, the queue depth
base-bench-1,     ``runs/release-1.0.rst``: the stall count in both benches
eco-bench-2
trial-1 to 4      ``runs/spares.rst``: the halted-series edit mapped onto three
                  spare plans of the base before routing
spares-1 to 4     ``runs/spares.rst``: the base with spare groups, the scatter
                  kept to the logic, tie net names, the scan enable's trunk
eco-spares-1,     ``runs/spares.rst``: the ECO in metal only, no cell added,
3 and 4           removed, resized or moved
record-1, -2      ``runs/spares.rst``: the sign-off runs that renew the record
release-1.1       ``runs/release-1.1.rst``: the release run of both revisions with
                  spares, SIGNOFF PASS under the release bars, and hand-off
spares-5,         the specification's Spare cells: four fabric spare flops, the
eco-spares-5      spare listing in the connection rule, the map check
grade-base to     ``runs/speed-grade-1500.rst``: the release 1.1 layout at 666 ps
6                 by class, synthesis and layout at 666 ps, the scan enable feed,
                  the hold pad after global routing
tree-0 to 14      ``runs/clock-tree-1500.rst``: the shorter core tree, from 516 to
                  420 ps at SS
hold-1 to 5       ``runs/hold-recovery.rst``: hold buffers removed or downsized
                  after routing, the margin and the refused removals
record-3          ``runs/speed-grade-1500.rst``: the four whole sign-off runs of
                  ``grade-6``, SIGNOFF PASS, and the renewed record
release-1.1-1500  ``runs/release-1.2.rst``: the release 1.1 layouts timed,
                  powered and dropped at 666 ps by sign-off's groups, with
                  its configurations in ``runs/release-1.1-1500/``
release-1.2       ``runs/release-1.2.rst``: the release run of both revisions at
                  both grades under the release bars, SIGNOFF PASS, own checks and
                  hand-off
base12w           ``runs/power-recovery.rst``: the power baseline of release 1.2
                  in the traffic window of each grade
exp-A to K        ``runs/clock-tree-power.rst``: the clock tree's cells for power
mem-base, mem-1   ``runs/memory-clocks.rst``: a clock gate on each memory clock pin
hold-6, vt-1      ``runs/recovery-after-routing.rst``: hold, Vt and size recovery
to 5              after routing with the ECO guard
tm, rec4          ``runs/power-recovery.rst``: the release 1.3 candidate, its
                  record and the remade ECO's hold miss
queue-1, rec5     ``runs/queue-room.rst``: the queue's 64th entry, the drop at the
                  slow corner, the flow gate's listed slack and the ECO's scan
                  hold buffers, laid out again, and their record
release-1.3       ``runs/release-1.3.rst``: the release run of both revisions at
                  both grades under the release bars, SIGNOFF PASS, own checks and
                  hand-off
================  ================================================================

Releases
--------

Each release's tag stands on a commit that adds only documents to the commit
that its release run built. Where a checkout carries no tags, you find a
release by its commit:

===========  =============  ====================
Tag          Commit         Release run's commit
===========  =============  ====================
release-1.0  42a183f        6d60e38
release-1.1  523f8e6        55afa05
release-1.2  850079c        eb2a674
release-1.3  24a57d0        f29cd75
===========  =============  ====================
