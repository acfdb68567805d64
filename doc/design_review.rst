============================
margilan-sxe Design Review
============================

Before design work started, the specification was reviewed against the
requirements by reviewers who had no part in writing it. They worked concrete
cases through it step by step and recomputed its budgets, and reported only
faults that they could show. The specification was then fixed. A second review
of the port behaviour, the resets and the arithmetic followed and settled six
further cases. The tables below keep the results. A run named ``test=NAME`` is
a run of the top-level testbench.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A walk that pauses right after a list's last node (no crossbar credit,
       or a host write takes the cycle) resumes from the held pointer, which
       holds that node's unused next field. The next list is walked from a
       wrong node for its whole length.
     - serious
     - The held address register takes the address that the walk meant to
       issue, which is the staged head at a list boundary. The staged list is
       kept until its first read issues.
     - ``test=walk_pause``, with a credit pause and a host node write forced
       at every position of lists of length 1, 2 and 3
   * - R2
     - Credits returned while the core domain is in reset, or during its
       synchronizer delay, are lost. The counters restart at zero, so a
       destination can stop for good, with all lanes behind it.
     - serious
     - Output ``dst_link_up``, high while the core domain is out of reset.
       The pricing cluster returns credits only while it is high and clears
       its count when it falls.
     - ``test=core_reset``, with a core reset alone in mid-traffic and credits
       returned in the first cycle after ``dst_link_up`` rises
   * - R3
     - A core reset alone drops a posted node write already answered OKAY,
       clears a staged upper node part so that the commit writes zeros into
       the next pointer, or tears read data while its acknowledge is being
       synchronized.
     - serious
     - Only the handshake flops of the bridge are reset. The held address and
       data, ``NODE_HI`` and the read data carry no reset, and a transfer in
       flight completes after the reset. A new access during the reset gets
       ERROR.
     - ``test=reset_host``, with a core reset in each cycle of a write and
       of a read handshake, table contents and read data checked
   * - R4
     - A message dispatched before its list's head is rewritten still holds
       the old head and can wait behind a withheld credit. Old nodes reused
       for another list are walked with the first message's price and tag.
     - serious
     - Per-lane ``RETIRED`` count in status, and the node reuse rule of the
       interface specification.
     - ``test=list_reuse``, which rewrites a list while a message for it
       waits and reuses the nodes once the rule allows
   * - R5
     - With synchronous resets, flops behind a clock gate whose enable is 0
       are never clocked during reset and keep random values (queue pointers,
       counters).
     - serious
     - A gate in front of flops that reset includes the domain's synchronized
       reset in its enable. The minimum reset length allows for the gate.
     - Gate-level simulation from random start states in sign-off, and the
       four-state reset check
   * - R6
     - Nine lanes cannot each send one event per cycle into eight
       destinations (at most 8/9), and a fifth lane column does not fit a
       band.
     - serious
     - ``LANES`` is limited to 4 to 8. Any count other than 8 gets its outline
       and bands derived again and reviewed before the outline is frozen.
     - First synthesis cell count and the ``LANES`` choice, in the run table
   * - R7
     - With random destinations, head-of-line blocking at each lane's single
       FIFO limits an 8x8 input-queued crossbar to about 0.62 of full rate,
       about 4.9 events per cycle. A workload that never makes two lanes meet
       at a destination would not show this.
     - serious
     - Traffic spread across destinations is defined as no two lanes
       targeting one destination in the same cycle, and the workload is built
       that way. A second run measures the random rate, which the interface
       specification states.
     - ``test=workload`` (events per lane per cycle) and ``test=random_dest``
       (printed rate)
   * - R8
     - The 3:1 outline at 60% utilization is only just tall enough for two
       node-memory bands and the central band. A smaller synthesized area
       makes it too short.
     - serious
     - The outline's height has a floor set by the macro stack. If the area
       comes out smaller, the central band gives up height first.
     - Floorplan check of outline, aspect and utilization, and the first
       placement
   * - R9
     - With the message FIFO in the central band, two crossings from the walk
       controller, lists of one or two nodes leave a bubble between lists.
     - minor
     - The message FIFO sits in the lane column beside the walk controller.
     - ``test=walk_pause``, which checks the issue rate of each lane on lists
       of length 1, 2 and 3
   * - R10
     - After a credit gap, the queue must read the entry being written in the
       same cycle, which the register file leaves undefined.
     - minor
     - Two-entry output stage. The queue's memory model returns X for a read
       of the address being written.
     - ``test=credit_gaps``, with gaps at every queue depth, and the model's
       X check
   * - R11
     - In the halted-series revision, a halted last leg takes a last-leg flag
       with it, and a fully halted list emits nothing that closes it.
     - minor
     - The event carries no last-leg flag. A fully halted message emits no
       event and still counts as retired.
     - ``test=halt_lists`` on the ECO revision, with a reserved bit at each
       position of lists of one to three legs, the last leg included, and on
       every leg, with the retired count read after a fully halted message
   * - R12
     - The first message after a core reset counts as a sequence gap.
     - minor
     - The first message after a core reset sets the expected number.
     - ``test=core_reset``, a core reset followed by messages, gap count
       checked
   * - R13
     - A lane number at or above ``LANES`` finds no message FIFO, and the
       dispatcher waits for it forever.
     - minor
     - Such messages are dropped and counted as malformed. The lane field is
       4 bits wide.
     - ``test=registers``, with each lane number from 0 to 15
   * - R14
     - The central band carries about 1.8 W/mm2. Fed at one point per bump at
       a 50 um bump pitch, its drop reaches the whole 3% budget.
     - minor
     - Each bump is modelled as feed points along its pad's width, and bumps
       sit over the central band.
     - Sign-off IR drop. The first whole run measured 3.39% at the queue
       memories, a miss that led to M7 straps over the macros and a centred
       bump array (``runs/signoff-1.rst``)
   * - R15
     - A flat level of 82,000 cells was estimated at about 140 minutes to
       GDS, from OpenROAD's run time.
     - not a fault
     - None needed. The router in use took about three minutes for 80,000
       cells on the build machine.
     - A CI run from a clean clone, flow to GDS included, took 18 minutes

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Applied to all gates, the R5 fix opens the gates of unreset storage
       during a core reset. The multiplier tables, ``NODE_HI`` and the held
       read data then capture whatever is on their inputs.
     - serious
     - A gate in front of unreset storage opens only for its write
       enable, which is forced low during the domain's reset. No gate serves
       both kinds of storage.
     - ``test=core_reset``, with multipliers, ``NODE_HI`` and a read in
       flight checked across the reset
   * - C2
     - After a core reset the pricing cluster returns its whole pool,
       although events sent before the reset still fill part of its buffer.
       The block can then send more events than the cluster has room for.
     - serious
     - After ``dst_link_up`` rises the cluster returns one credit per free
       entry. An entry that still holds an old event returns its credit when
       it empties.
     - ``test=core_reset``, with a cluster model that holds events through
       the reset
   * - C3
     - The points at which a message counts as dispatched and as retired were
       not fixed, nor how the counts compare across the 32-bit wrap. A message
       that reads the old head before it is counted escapes the count that
       the host reads, and its old nodes are reused under it.
     - serious
     - A message counts as dispatched when it reads its head entry and as
       retired when its last node read issues, or when its empty list is
       taken. Messages retire in dispatch order. Nodes are free once
       RETIRED - D, as a signed 32-bit difference, is zero or more.
     - ``test=list_reuse``, which waits on the signed difference with
       counts far from the wrap. No bench run takes the counts across the
       wrap, since that needs 2\ :sup:`32` messages on one lane
   * - C4
     - An address phase in the first cycles after ``fabric_rst_n`` rises
       arrives while the slave's synchronized reset is still asserted. The
       slave ignores it and the master sees OKAY for a write that is never
       carried out.
     - serious
     - A small front end outside the synchronized reset answers such an
       address phase with the two-cycle ERROR.
     - ``test=reset_host``, with an access in each of the first cycles
       after the reset ends
   * - C5
     - The rounding of the scaled price was not fixed. Halves of negative
       products round differently under truncation, rounding away from zero
       and rounding up, so the model and the RTL can disagree on any event
       with an odd product.
     - minor
     - Add 2^(s-1), shift right arithmetically, then saturate. Halves round
       toward plus infinity.
     - ``test=scaler``, with the worked examples of the interface
       specification and random prices, multipliers and scales
   * - C6
     - ``in_ready`` rises as soon as the core domain leaves reset, before the
       host has loaded tables that carry no reset. The first messages walk
       unknown lists.
     - serious
     - ``CTRL.INGRESS_ENABLE``, cleared by a core reset, holds ``in_ready``
       low until the host sets it.
     - ``test=core_reset``, with messages offered before and after the
       bit is set and cleared

Later changes
=============

Any later change to the architecture gets the same review before it is built,
by reviewers who had no part in it, and its findings are added to these
tables.

Halted-series ECO
-----------------

The ECO revision's plan was reviewed against the requirements in the same way
before its RTL patch was written. The fixes below are in the specification's
section on the ECO revision and in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The host sets bit 0 of a node that six queued messages will walk. The
       RTL drops the leg only for reads after the write lands, while the
       model expands each message at acceptance, expects six events and
       reports a node that changes its walk while in use. Lifting a halt
       fails the other way.
     - serious
     - A node write that changes only bit 0 is allowed on a node in use and
       applies to reads after it reaches the core. A message dispatched
       before then may emit or drop the leg, and the model holds such a leg
       as optional. Every message accepted after a host read that follows
       the write walks the node with its new bit.
     - ``test=halt_traffic``, which sets and lifts bit 0 on nodes of lists in
       traffic, with the events checked against the model's optional legs
   * - E2
     - With one leg in 24 halted, events per lane cycle fall to about 0.95
       for a correct ECO. With none halted, an ECO that loses a walk cycle
       per dropped leg also passes. The latency of a message with leading
       dropped legs was not stated.
     - serious
     - The sustained workload with no bit set keeps the locked figures. A
       second workload with about one leg in four halted reports legs walked
       (events plus dropped legs) per lane cycle, with a goal of at least
       0.99. The latency is 11 + k cycles for k leading dropped legs, and a
       fully halted message has no first event.
     - ``test=workload`` (locked figures), ``test=halted_rate`` (legs
       walked per lane cycle), ``test=halt_lists`` (latency with 0 to 7
       leading dropped legs)
   * - E3
     - If only a core reset clears the sticky flag, a stale halt bit left on
       a node after the halt is lifted can't be seen, and a second halt can't
       be confirmed.
     - serious
     - ``LANE_FLAGS.HALTED`` is write-one-to-clear. A leg dropped in the cycle
       of the clear wins. Clear-on-read was not taken because no register
       clears on read and a repeated read must be harmless.
     - ``test=halt_flags``: set, read, clear and set again, a clear swept
       across the last dropped leg of a walk and one made during a run of
       dropped legs, and both resets
   * - E4
     - The scan flops give only QN and each chain's end inverter follows its
       length's parity, so one inserted flop inverts its chain. The new flop
       is reset, so it can't share a gate with unreset storage, and a leaf
       behind a gate that is closed when the leg is dropped never clocks the
       set.
     - serious
     - Added flops are stitched in pairs, and a flop without a partner gets
       an inverter after its QN. The lane's flops join the ungated leaf that
       clocks its ``node_valid`` flop, and the host flops the ungated leaf of
       ``write_ctrl``.
     - Scan shift simulation and the chain check on the ECO netlist, with
       the equivalence of that netlist to the patched RTL. Both run on the
       ECO layout, which is built separately
   * - E5
     - Software can't tell the revisions apart, since ``LANE_FLAGS`` reads 0
       on both until a halted leg is walked.
     - minor
     - ``CONFIG.HALTED_SERIES`` (bit 8) reads 1 in the ECO revision and 0 in
       the base revision.
     - Every bench run of either revision reads ``CONFIG`` and checks the bit
   * - E6
     - The base model compares bit 0 when a node in use is rewritten, though
       the base revision ignores the bit, so a base run that rewrites only
       bit 0 on a live node fails.
     - minor
     - The model ignores bit 0 of a node in use unless it models the ECO
       revision.
     - ``test=walk_pause`` of the base bench, which rewrites only bit 0 of
       nodes in use
   * - E7
     - Free sites beside each lane's node stage and the status read path are
       promised, but no script reserves them.
     - minor
     - The specification names the places and the cells that need room. The
       free sites are measured there on the routed base database before the
       ECO relies on them.
     - The ECO layout's placement report and its count of added and moved
       cells

Halted-series ECO, second review
--------------------------------

Once the ECO's patches and bench were written, its specification was reviewed
a second time against the requirements' ECO section, in the same way. The
fixes are in the specification's sections Halted-series ECO provisions and
Halted-series ECO revision, and in the interface specification's section
Halted-series ECO revision. F1 is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The ECO limits allow cells only in the lane logic beside the node
       memories and in the status read path. The flag's write-one-to-clear
       puts 38 cells in ``sxe_host_regs`` in the central band (nine flops,
       ``write_flags`` and ``halt_clear[7:0]``, and the lane decode), and two
       gates in the write decode of ``sxe_host_ahb``, which answer a
       ``LANE_FLAGS`` write with OKAY.
     - high
     - The write-one-to-clear stays, because E3 needs a clear without a core
       reset and no register clears on read. The specification reads
       ``sxe_host_regs``, which carries the status read path from the lanes
       to the bus, and the AHB slave's response decode for that register as
       part of the status read path, and gives the cells and their place.
       Open: interpretation to be accepted by the owner of the requirements.
     - Not covered by a test, because it is a reading of the limits. The ECO
       layout stage lists each new cell with its place and stops on one
       outside the measured squares
   * - F2
     - No room is set aside in the central band for the cells of F1.
     - medium
     - The ECO layout stage measures the free sites beside the cells of
       ``sxe_host_regs``, the bridge and the AHB slave on the routed base
       before it changes anything. The figures are recorded in ``runs/``
       with their run.
     - Not covered by a test, because it is a layout figure. The ECO layout
       stage's free-site report gives it
   * - F3
     - A clear is posted, so a leg dropped after the clear's address phase
       and before a following read's address phase can be cleared before the
       read. The interface said that such a leg is seen.
     - medium
     - The interface gives the exception: such a leg may or may not be
       seen. A read of the flag returns 1 if the flag was already set, and
       otherwise 0 or 1. The model's ``flag_unsure`` leaves such a read
       unchecked.
     - ``test=halt_flags``, which sweeps a drop across a clear and checks
       that the outcomes go from 0 to 1 once, and ``test=halt_random``, with
       clears and flag reads in traffic
   * - F4
     - A message accepted after a host read's address phase but before its
       response can be dispatched before the node write ahead of the read
       reaches the core. The rule said that it walks the new bit 0.
     - low
     - Both documents say "accepted after the response to a host read that
       follows the write on the bus".
     - ``test=halt_traffic``, which sends six messages after the response
       to a read that follows the halt write and checks their legs exactly
   * - F5
     - "Wait until RETIRED has passed that value" reads as RETIRED greater
       than D, and says nothing of the 32-bit wrap.
     - low
     - Both documents say "has reached that value (RETIRED - D >= 0, in
       signed 32-bit arithmetic)", as in the list rewrite rule.
     - Not covered by a test. ``test=halt_traffic`` clears the flags only at
       idle, where the wait is already met. ``test=list_reuse`` uses the
       signed comparison, but far from the wrap, and is not among the ECO
       revision's bench runs
   * - F6
     - With k leading halted legs the latency is 11 + k cycles, over the
       14-cycle limit when k is 4 or more.
     - low
     - The 14-cycle limit is read as a limit on the pipeline's depth,
       measured on the sustained workload with no bit set, as the locked
       figure is. With halted legs, the latency less k must be at most 14.
       The specification marks this as an interpretation.
     - ``test=workload`` (11 cycles with no bit set) and
       ``test=halt_lists``, which checks 11 + k exactly on every lane for k
       from 0 to 7 leading halted legs of a list of eight, and that a message
       of eight halted legs sends nothing
   * - F7
     - The provisions estimate about 60 cells and the revision's Cell count
       about 120.
     - low
     - The provisions point to Cell count instead of giving a figure.
     - Not covered by a test, because it is a change of the text
   * - F8
     - The limit of 300 cells added or moved has no rule for counting a
       moved cell.
     - low
     - Added and moved cells are counted as the sign-off command's
       ``[frozen]`` check counts them against the routed base layout, and
       the limit applies to ``cells_added`` plus ``cells_moved``. The
       layout's figure is recorded in ``runs/`` with its run.
     - Not covered by a bench run. The ``[frozen]`` figures of the ECO
       revision's sign-off and the ECO layout stage's own count, which
       stops above 300
   * - F9
     - The ECO register table gives ``CONFIG``'s reset value as ``LANES``,
       although bit 8 reads 1 in the ECO revision.
     - low
     - ``LANES | 0x100`` (0x108 with 8 lanes).
     - Every ECO bench run reads ``CONFIG`` and checks bit 8 and the unused
       bits, and ``test=reset_host`` compares ``CONFIG`` across resets
   * - F10
     - The ECO changes the architecture beyond the requirements' ECO change.
       It adds clear strobes from the host registers to the lanes, makes
       ``LANE_FLAGS`` writable and adds ``CONFIG`` bit 8.
     - low
     - None beyond F1. The clear path is the fix of E3 and the capability
       bit the fix of E5. F1 covers where their cells stand.
     - ``test=halt_flags`` for the clear, and every bench run of either
       revision for ``CONFIG`` bit 8

Spare cells and the metal-only ECO
----------------------------------

After release 1.0 the plan for spare cells in the base and for the
halted-series change in metal only was reviewed against the requirements, the
released scripts and the sign-off command's rules in the same way, before the
scripts were written. The fixes are in the specification's sections Spare
cells under Floorplan and Halted-series ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Spares made before the scan chains are stitched are taken into chains
       by their place, which changes chain lengths and parity, and a spare
       flop under ``dont_touch`` before the clock tree stops the tree builder.
     - serious
     - Spares are made after the stitch, at the end of the placement repair.
       Spare gates, tie cells and tie nets are held from creation, spare flops
       only once the tree is built. The flow counts the spares after each
       stage and stops if one is lost, resized, swapped or used.
     - The spare count in every layout run after placement, before and after
       the tree, before and after global routing and on the routed layout,
       and the scan shift check through every chain of the base with spares
   * - S2
     - A script that finds spares by name drops the used spares after the
       metal-only ECO, since a used spare keeps its name, so the SLVT share,
       the lane shares, the scan check and the cell count stop seeing live
       logic.
     - serious
     - An unused spare is defined by its connections (inputs on tie nets, no
       load on its output) in every script, in one procedure for the layout
       scripts and one function for the netlist scripts. Used spares keep
       their names and count as design logic.
     - The connection rule seen to fail on a spare whose output drives a
       design net (``runs/spares.rst``), and the own checks on the ECO
       revision
   * - S3
     - The nine slew buffers of the released ECO stand on the clear strobes'
       routes, where no spare would be, so the ECO adds a cell and a goal of
       zero changed cells fails, while the plan allowed such a cell to be
       counted.
     - serious
     - The groups are sized and placed from a full mapping of the edit, its
       slew buffers and wide gates included, tried on the placed base before
       routing, with a scatter that puts a group within 25 um of every place
       of the logic. The zero-change goal stays, and an added cell stops the
       ECO stage for a new spare plan.
     - ``make eco-trial`` on the base after its clock tree, and the ECO
       revision's ``[frozen]`` figures and its goal ``eco_cells_changed``
   * - S4
     - The plan's own metal-only check (equal instances and equal non-metal
       layers of the GDS) copies the sign-off command's ``base_layers`` item,
       and its layer boundary was unsettled, since the router's lowest layer
       is M2 and signals may use M1.
     - serious
     - ``base_layers`` joins the ``[frozen]`` keep list of the ECO revision,
       and no own copy is written. The ECO stage's own count of changed cells
       only stops the stage early.
     - The ECO revision's ``frozen`` check
   * - S5
     - A spare flop with its clock tied is an unconstrained endpoint in the
       base, which the flow gate and sign-off fail, and once used it is a new
       clock sink, which the ``clock_tree`` item of the ``[frozen]`` check
       counts.
     - serious
     - Every spare flop sits on an ungated leaf of its region's clock from
       the clock tree on, with D, scan input and scan enable tied.
     - The flow gate and sign-off of the base with spares, and the ECO
       revision's ``clock_tree`` item

The 1.5 GHz speed grade
-----------------------

After release 1.1 the plan for a 1.5 GHz speed grade was reviewed against the
requirements, the released scripts and the sign-off command's rules in the
same way, before the work started. The plan and the grade's limits were
corrected as below. The fixes are in the specification's section Speed grades.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - ``make signoff`` running all four configurations under the release
       bars fails as a whole while the 1.5 GHz grade is open, so the 1.4 GHz
       grade could no longer be released. Four whole runs also take about
       250 minutes.
     - serious
     - ``make signoff`` runs the configurations of the grades that a release
       names (``SIGNOFF_GRADES``, the stems of their limits). The 1.5 GHz
       grade joins once it passes, and runs apart until then.
     - The release run of each release, with the grades that it names
   * - G2
     - The lock binds a configuration's include only where its name or file
       stem equals a locked limits file's. An ECO configuration named
       ``margilan_sxe_1500-eco`` in ``margilan_sxe_1500_eco.toml`` would pass
       the lock while including the 1.4 GHz limits, and the released ECO
       configuration had the same gap, while its comment said that the
       variant's name bound the lock.
     - serious
     - Every configuration stands in a file whose stem names its grade's
       limits: ``signoff/margilan_sxe.toml`` and
       ``signoff/margilan_sxe_1500.toml`` for the base,
       ``signoff/eco/margilan_sxe.toml`` and
       ``signoff/eco/margilan_sxe_1500.toml`` for the ECO revision. The
       comment now says that the file's stem binds it.
     - The lock group of each run shows the ``limits`` item. An ECO
       configuration of the 1.5 GHz grade that included the 1.4 GHz limits
       failed it: ``1 locked limits files of this name are not included``
   * - G3
     - CI's flow gate timed the routed layout at 714 ps only, so a negative
       slack at 666 ps that the open list doesn't name would land unseen.
     - serious
     - The gate times the routed base and ECO layouts with the constraints of
       each grade and reads the project's one open list, ``tb/pending``. A
       miss passes only while its row (``flow_setup_slack_1500`` and the like)
       stands there, and a row under which nothing fails fails the gate.
     - CI's flow gate on the routed base and ECO layouts at 714 and 666 ps
   * - G4
     - The draft scaled the core-clocked port budgets with the period (299,
       332 and 266 ps). They are the neighbours' own delays, which don't
       shrink when the die is clocked faster, so the block could close with up
       to 23 ps less than the neighbours take.
     - serious
     - The grade keeps 320, 355 and 285 ps. Every core path, the port paths
       included, loses 48 ps at 666 ps.
     - The port budgets of the 1.5 GHz configurations, read by the ``sdc``
       check
   * - G5
     - A hold-buffer recovery judged in ``func`` at FF alone would strip
       buffers that the ``shift`` mode's hold paths need, since the flow
       repairs hold again with scan enable free. FF hold is +6.6 ps and the
       memory inputs need about 50 ps.
     - serious
     - A hold buffer is removed or downsized only where every hold check
       through it, in both modes and with scan enable free, at every corner
       with routed parasitics, keeps a stated margin (11 ps), before any Vt
       swap (specification, Hold buffer recovery under Clock plan).
     - Sign-off hold in both modes at SS, TT and FF on the recovered layout
       ``hold-5`` (+5.8 ps at FF). A recovery judged in ``func`` at SS alone
       left hold at -30.7 ps at FF in every mode (``runs/hold-recovery.rst``)

Power recovery
--------------

After release 1.2 the plan for recovering the block's power at both speed
grades was reviewed against the requirements, the released RTL, scripts and
records, the memories' Liberty and the sign-off command's rules in the same
way, before the work started. The plan was corrected as below. The fixes are
in the specification's sections Clock gating, Clock plan and Power.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 32 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A memory clock gate of the project's own cell, ICGx1, gives about
       190 ps of clock slew into a 25 fF memory pin at TT, can't drive a
       register file's two clock pins (50 fF against its 46 fF limit) and
       adds about 90 ps. The flow hangs each memory clock pin on a buffer of
       its own after the tree, so nothing would buffer behind the gate.
     - serious
     - Each memory clock pin has a gate of its own, the queue's write and
       read clocks apart. The gate stands just west of the memory's own
       buffer and drives only its input, and the buffer drives the pin. The
       gate takes its clock one or two levels higher in the tree, so that the
       memory keeps about the registers' arrival with the gate's delay
       counted.
     - Sign-off's clocks and electrical groups at 1.5 GHz on the gated layout
       (``mem-1``: memory pin slew 20.1 to 20.9 ps at SS, gate outputs 32.0 to
       35.8 ps), and the memory kinds' arrivals in ``make clock-latency``
       (``runs/memory-clocks.rst``)
   * - P2
     - No configuration set a power window, so sign-off averaged the whole
       workload run of 12,527 cycles, of which traffic takes about 3,000. The
       saving of gated memories would come mostly from idle table loading,
       low-duty registers would be picked by their run-long duty, and the
       drop would be read at a power below the sustained one.
     - serious
     - Each configuration sets ``power.from_ns`` and ``power.to_ns`` to the
       traffic window at its grade's period, from the first accepted message
       to one period past the last destination event, derived from a run of
       the bench and written beside the setting. ``make power-window`` checks
       the window against a new run and failed on a window that opens late
       and on one with a long tail. The whole run is reported as the
       light-load figure (``make power-whole``).
     - The baseline runs of release 1.2 in the window (``base12w``: 62.9 and
       67.7 mW of standard-cell power, drop 2.78% and 2.98%), and the power
       and drop groups of every later run
   * - P3
     - The memory models charge a flat 1.345 pJ on every clock edge whatever
       ``ce_in`` says, and a queue bypasses its memory while it holds a
       credit. Gating alone removes about 88 mW at 1.4 GHz in the window, over
       four times a 10% goal on the total, all from the placeholder, while
       the standard cells draw about 63 mW.
     - serious
     - The goal is on standard-cell power in the traffic window (sign-off's
       total less its macro power), at least 10% below release 1.2's at each
       grade. Memory power is reported as an estimate against the model, with
       each memory kind's saving derived from its accesses counted in the
       window (``make memory-accesses``).
     - The power figures by group against the windowed baseline
       (``runs/power-recovery.rst``)
   * - P4
     - Hold, Vt and size recovery on the base can spend the slack that the
       metal-only ECO needs. The edit puts a spare gate in front of existing
       D pins and splits scan hops onto spare flops, and a metal-only change
       can't resize or add a cell, so a miss found when the ECO is remade
       needs a new base.
     - serious
     - The recoveries leave alone the fan-in of every D pin that the edit
       touches and every scan hop that it splits, as the trial mapping names
       them. The trial mapping is timed again on the recovered base (setup at
       666 ps, hold at FF in both modes) before the base is accepted, and the
       ECO is then made again on it, in metal only.
     - The trial mapping's timing on the recovered base, and sign-off of the
       ECO revision at both grades (``runs/power-recovery.rst``)
