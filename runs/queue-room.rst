Queue room, drop at the slow corner and the flow gate's listed slack
====================================================================

Three faults were mended together and laid out once, as release 1.3.

A destination queue held 63 events, not 64, when its events arrived with
gaps. ``sxe_dest_queue`` registered ``room`` as ``occupancy_next <= 62``, which
always kept two entries for grants in flight. When the crossbar granted
nothing for the destination in the cycle in which ``room`` was registered, a
queue of 63 events reported no room although one more fitted, and while the
destination was stalled ``room`` never rose again. The crossbar now brings
its grant of the current cycle to each queue (``out_granted``), and the queue
registers ``room`` as its occupancy plus that grant at most 63. No event was
ever lost, doubled or reordered, but the stall count that guards the credit
loops came out one short.

The locked bench counts again with gaps at the end of ``test=random`` and,
through the ECO bench, of ``test=halt_lists`` and ``test=halt_random``. On the
old queue it failed (``sim-old``, commit aa8374a with the locked bench)::

    random: lane 0 passed 155 events with gaps into stalled destination 0, expected 156 (76 credits held, 64 queue entries, 16 crossbar FIFO entries)
    random: lane 1 passed 138 events with gaps into stalled destination 1, expected 139 (59 credits held, 64 queue entries, 16 crossbar FIFO entries)
    ...
    7 errors, 0 assertion failures
    BENCH FAIL

Seven of the eight lanes came out one short in ``+test=random +seed=1``. On
the mended queue (commit 09eae20) the 12 base runs and the 12 ECO runs of the
bench passed, and sign-off's ``bench``, ``coverage`` and ``mutants`` groups
passed with the same two surviving mutants as release 1.2. The random
destination rate stayed at 4.246 events per cycle.

The locked limits of both grades now set ``[power] corner = "SS"``, so power
and the static drop are computed at the slow corner of the targets (SS,
0.63 V, 100 C) and the drop is held to 3% of 0.63 V, 18.9 mV. Before, the
drop check took the typical corner and allowed 21.0 mV. On the new layouts
the release run ``release-1.3`` read 1.31% on VDD (8.2 mV) and 0.87% on VSS at
1.4 GHz, and 1.41% (8.9 mV) and 0.92% at 1.5 GHz. Where the worst points
now lie was not read.

The flow gate decided a listed slack item by ``(slack >= 0) != listed``, so a
listed hold miss passed at any slack on any path. A slack row must now name
its path as ``from START to END`` and its miss as ``by N ps``. The gate fails
when the worst path's start or end pin does not begin with the names in the
row, when the slack is worse than -N, or when the row gives neither. On the
base layout of ``queue-1`` timed at a 620 ps period (worst setup -20.5 ps,
from ``in_data[127]`` to ``u_ingress.input_q[123]``), with
``flow_setup_slack_1500`` listed::

    no path or figure in the row     FAIL  ... gives no path (from START to END) or no figure (by N ps)
    from u_nowhere to u_nothing      FAIL  ... not the path of flow_setup_slack_1500 (from u_nowhere to u_nothing)
    the right path, by 10 ps         FAIL  ... worse than the 10 ps that flow_setup_slack_1500 gives
    the right path, by 20.5 ps       pass  ... open as flow_setup_slack_1500 (by 20.5 ps)

Layout
------

``queue-1`` is the base laid out again with the flow as it stands (commit
09eae20), with the release 1.3 candidate's clock tree cells and memory clock
gates, and the halted-series ECO made on its spares in metal only. The flow
gate read:

==========================  ==============  ==============
Flow gate, both corners     Base            ECO
==========================  ==============  ==============
Setup at 714 ps             +73.5 ps        +65.5 ps
Setup at 666 ps             +25.5 ps        +17.5 ps
Hold                        +2.4 ps         -1.8 ps, then +2.4 ps
==========================  ==============  ==============

The ECO first missed hold at FF by 1.8 ps on lane 3's new scan hop from
``spare_g09_sdfhx1_1`` (``halted_clear``, leaf 42 of the lane 3 branch) to
``spare_g09_sdfhx1_0`` (``halted``, leaf 41). The two flops stand side by
side, so the hop's wire is short, and the second leaf's clock arrives later.
The gate named the path and failed on it, although a row for the earlier
miss on ``spare_g28_sdfhx1_1`` was still listed. The same cause had given the
4.7 ps miss into ``spare_g28_sdfhx1_1`` on the candidate's layout.

The ECO stage now times both corners on the extracted wires after routing,
puts the nearest unused spare buffer in front of the SI pin of every edited
scan hop that holds by less than 5 ps, and routes those nets again (commit
0437f76). On ``queue-1`` two hops took one: lane 3's (-1.8 ps) and the hop
from ``spare_g28_sdfhx1_0`` into ``u_host_regs.write_mult`` (-1.5 ps). The ECO
then held by 2.4 ps, as the base does, with 141 spares used (25 flops, 107
gates, 7 slew buffers and 2 scan hold buffers) and no cell added, removed,
resized or moved. Its routed netlist was proved equal to the patched RTL.
The open list is empty again.
