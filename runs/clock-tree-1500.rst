Core clock tree at 1.5 GHz
==========================

At 666 ps the core clock's insertion delay is about 77% of the period, and a
port path is derated over all of it on both sides. These runs rebuilt the core
tree for less insertion delay without losing setup or hold. Every run took the
netlist synthesized at 666 ps and was laid out on three threads. ``tree-0`` is
the tree of commit d2c3f57, laid out to GDS. ``tree-1`` to ``tree-11`` and
``tree-13`` rebuilt only the tree, from ``tree-0``'s placement, and some of them
were routed. ``tree-12`` and ``tree-14`` are whole layouts to GDS, and
``tree-14`` is the one that is kept. Register arrivals come from
``make clock-latency`` and the setup slack at 666 ps from
``make timing-classes``, both on the router's extraction.

The tree before
---------------

In ``tree-0`` five BUFx16f cells 52 um apart carried the clock from the pin to
the hub, which left the hub at 171 ps by the estimate after the tree. The hub
fed the central tap and two headers, and each header fed four branch buffers.
The central tap clocked 12,940 registers, and its tree was 8 to 10 stages
deep. Two lane trees were also deeper than the rest, since the tree builder
made them wait for a later tree to spare hold buffers (up to 56 ps). The
balance then padded every other tap up to the latest::

    Clock balance: clock_tap_central        12940 registers, mean  458.3 ps, 3 delays, now  515.2 ps
    Clock balance: clock_branch_lane2        1624 registers, mean  515.2 ps, 0 delays, now  515.2 ps
    Clock balance: clock_branch_lane0        1625 registers, mean  429.3 ps, 5 delays, now  516.9 ps
    Clock balance: 29 delay buffers, taps aimed at 515.2 ps

The routed trunk lay on M7 already. Its non-default rule gained nothing, since
the router writes every wide clock wire as taper at the least width, because
the vias below it cannot be as wide on this kit.

Changes
-------

The estimate after the tree is the latest tap's mean arrival at SS that the
balance aims at. A run that was routed also gives the routed mean of all
registers.

.. list-table::
   :header-rows: 1
   :widths: 10 54 13 23

   * - Run
     - Change from the run before
     - Estimate
     - Routed
   * - ``tree-0``
     - the tree of d2c3f57
     - 515.2 ps
     - 516.2 ps
   * - ``tree-1``
     - three BUFx24 trunk cells 110 um apart, four central taps, branch
       buffers at their columns' mean
     - 482.7 ps
     - not routed
   * - ``tree-2``
     - branch buffers back at the columns' feet, two trunk cells 130 um apart
     - 441.5 ps
     - not routed
   * - ``tree-3``
     - tree builder's cluster size 64 and diameter 80 um
     - 436.3 ps
     - not routed
   * - ``tree-4``
     - headers fed from the trunk's end instead of the hub, delays taken out
       where they overshoot
     - 400.1 ps
     - 415.5 ps, hold -0.5 ps
   * - ``tree-5``
     - branch buffers at their columns' mean again
     - 401.1 ps
     - not routed
   * - ``tree-6``
     - from ``tree-4``: the trunk's end beside the hub, one buffer at the pin
     - 409.0 ps
     - 427.3 ps
   * - ``tree-7``
     - a third trunk buffer halfway
     - 419.7 ps
     - 429.8 ps
   * - ``tree-8``
     - from ``tree-6``: clock gates moved to their registers
     - 408.7 ps
     - 429.2 ps
   * - ``tree-9``
     - a clock-pin slew aim of 42 ps instead of 33 ps
     - 407.1 ps
     - not routed
   * - ``tree-10``
     - from ``tree-8``: six central taps instead of four
     - 394.7 ps
     - 416.7 ps
   * - ``tree-11``
     - each lane column split into two taps
     - 416.3 ps
     - not routed
   * - ``tree-12``
     - ``tree-10`` without the cluster settings of ``tree-3``, laid out to GDS
     - 425.7 ps
     - not read
   * - ``tree-13``
     - latest tap built again, from ``tree-12``'s placement
     - 399.1 ps
     - not routed
   * - ``tree-14``
     - ``tree-13`` laid out to GDS
     - 399.1 ps
     - 420.4 ps

Three changes carry most of the gain. The central band's registers went to six
taps of equal pin count, whose trees are 5 to 7 stages deep instead of 8 to
10. The way from the pin to a tap dropped from seven or eight buffers to four.
The trunk kept one buffer at each end, since a BUFx24 costs about 30 ps at SS
while 255 um of M7 cost 110 ps with or without a buffer halfway (``tree-7``:
143 ps to the trunk's end, against 140 ps). The lane headers were fed from the
trunk's end, beside the hub, which took one stage off the way to every lane
column.

``tree-4`` still parted the taps halfway up the trunk, so the hub and the north
header sat behind 110 and 180 um of wire, and the south header behind 40 um. Wire does not speed up at FF as
cells do, and after routing a lane 5 register missed hold by 0.5 ps into a
crossbar register of the central band. ``tree-6`` moved the parting point to
the trunk's end, which cost 9 ps at SS in the estimate but left the tap means
within 8 ps of each other at FF.

Moving each clock gate to the middle of its registers (``tree-8``) took 523
tree buffers and 449 hold buffers out but did not move the latest tap. In
``tree-12`` the tree builder made one central tap wait 43 ps for a later tree,
so the balance aimed at 425.7 ps while the next tap stood at 399.1 ps. The
balance now builds the latest tap's tree again while it is more than 15 ps
behind the next::

    Clock balance: clock_tap_central2 built again, mean 416.9 ps, next 395.5 ps, now 349.3 ps
    Clock balance: 17 delay buffers, taps aimed at 399.1 ps

Four tries gained nothing and were dropped: branch buffers at their columns'
mean (the header's longer wire cost what the tree's first hop saved), a third
trunk buffer, the tree builder's cluster size and diameter, and a slew aim of
42 ps at the registers, set for that run alone. Splitting each lane column into
two taps made the latest of 22 taps later than the latest of 14, since the
trees of alike taps differ by up to 40 ps.

Results
-------

The setup and hold slack of the flow are those of its final report, on its
own extraction, and the hold buffers are those that repair added after the
tree and after global routing.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``tree-0``
     - ``tree-14``
   * - Register arrivals at SS, mean and range
     - 516.2 ps, 497.2 to 540.8 ps
     - 420.4 ps, 405.7 to 437.1 ps
   * - Register arrivals at FF, mean and range
     - 313.9 ps, 298.7 to 340.2 ps
     - 273.4 ps, 261.1 to 287.1 ps
   * - Tap means at SS, range
     - 510.3 to 527.7 ps
     - 413.2 to 423.0 ps
   * - Tap means at FF, range
     - 309.7 to 329.0 ps
     - 268.9 to 280.3 ps
   * - Setup slack at 666 ps, timing classes
     - +1.5 ps
     - +35.6 ps
   * - Setup slack, flow
     - +3.3 ps
     - +35.6 ps
   * - Hold slack, flow
     - +2.8 ps
     - +1.2 ps
   * - Hold buffers
     - 8,732
     - 7,857
   * - Tree and trunk buffers, delay buffers
     - 3,712 and 29
     - 3,731 and 17
   * - Cell area
     - 17,444 um2
     - 17,470 um2

Sign-off's clocks check at 666 ps (``signoff run signoff/margilan_sxe_1500.toml
--only clocks`` on ``tree-14``) passed all 16 items::

    PASS  clocks       16 of 16 items passed, 1777 s

On its own extraction, sign-off gives a mean core clock arrival of 403.8 ps at SS
(476 ps on the release 1.1 layout), 33.1 ps of clock skew, 12.0 ps of port
skew and a largest clock-pin slew of 21.8 ps at TT, against the limit of 60 ps.

In ``tree-0`` the worst setup endpoint at 666 ps was ``scan_in[8]`` into a
lane 6 multiplier entry at +1.5 ps, with 212 ps of hold buffers, followed by
the core reset synchronizer, the ingress skid register and the scaler. In ``tree-14`` no endpoint comes
within 20 ps of its limit. ``tree-14`` holds the lanes in their columns (98.9%
to 99.9% of each lane's cells), passes the floorplan check and routes without
violations.

The worst hold path in both layouts runs from a lane register into its node
memory, +2.8 ps in ``tree-0`` and +1.2 ps in ``tree-14``. The hold repair after
global routing pads it to its 5 ps margin, and detailed routing takes the
rest, so it moves by a few picoseconds from run to run (+1.5 to +4.1 ps in
``tree-6`` to ``tree-10``).

The table gives each tap's mean arrival and, in brackets, the spread of its
registers' arrivals, in ps. ``tree-0`` had one central tap, and ``tree-14`` has
six.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Tap
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - lane 0
     - 517.5 (26.0)
     - 413.2 (20.3)
     - 389.6 (19.9)
     - 324.3 (16.0)
     - 317.4 (16.5)
     - 272.7 (14.8)
   * - lane 1
     - 527.7 (23.1)
     - 414.2 (21.2)
     - 400.4 (17.1)
     - 324.6 (19.3)
     - 329.0 (17.7)
     - 272.6 (20.2)
   * - lane 2
     - 511.8 (22.2)
     - 422.3 (22.1)
     - 384.3 (16.3)
     - 330.2 (18.0)
     - 313.0 (14.3)
     - 276.9 (16.8)
   * - lane 3
     - 513.5 (22.1)
     - 420.1 (20.4)
     - 388.1 (16.8)
     - 329.3 (15.4)
     - 317.5 (14.8)
     - 276.6 (13.6)
   * - lane 4
     - 510.3 (24.6)
     - 422.5 (14.9)
     - 386.5 (18.1)
     - 332.6 (11.4)
     - 316.6 (16.9)
     - 280.3 (10.6)
   * - lane 5
     - 513.2 (20.9)
     - 419.6 (18.7)
     - 387.5 (12.9)
     - 328.4 (13.8)
     - 316.3 (12.4)
     - 275.3 (12.3)
   * - lane 6
     - 516.3 (19.4)
     - 423.0 (17.7)
     - 389.5 (13.2)
     - 331.4 (13.3)
     - 317.9 (12.1)
     - 278.2 (12.2)
   * - lane 7
     - 518.0 (16.3)
     - 418.9 (20.6)
     - 389.9 (13.5)
     - 328.7 (15.8)
     - 317.6 (13.4)
     - 276.1 (13.6)
   * - central
     - 516.4 (33.3)
     -
     - 384.3 (23.9)
     -
     - 309.7 (20.4)
     -
   * - central 0
     -
     - 421.9 (18.7)
     -
     - 326.4 (13.6)
     -
     - 271.5 (11.4)
   * - central 1
     -
     - 419.2 (7.9)
     -
     - 324.4 (4.2)
     -
     - 269.2 (3.8)
   * - central 2
     -
     - 420.3 (19.0)
     -
     - 324.2 (12.6)
     -
     - 268.9 (11.1)
   * - central 3
     -
     - 422.5 (23.9)
     -
     - 326.4 (17.7)
     -
     - 270.9 (14.8)
   * - central 4
     -
     - 422.4 (29.7)
     -
     - 327.1 (23.3)
     -
     - 272.1 (21.5)
   * - central 5
     -
     - 420.9 (18.1)
     -
     - 325.1 (12.1)
     -
     - 270.0 (11.0)
   * - all registers
     - 516.2 (43.6)
     - 420.4 (31.4)
     - 386.9 (38.7)
     - 327.3 (26.8)
     - 313.9 (41.5)
     - 273.4 (26.1)
   * - ingress ports
     - 505.5 (13.5)
     - 418.3 (11.6)
     - 377.3 (11.7)
     - 323.7 (7.0)
     - 304.5 (10.9)
     - 268.8 (4.4)
   * - destination ports
     - 516.9 (20.1)
     - 421.0 (18.4)
     - 384.4 (16.8)
     - 325.4 (12.3)
     - 309.4 (14.1)
     - 270.1 (9.4)
   * - memories
     - 532.2 (27.1)
     - 435.9 (26.3)
     - 398.3 (24.9)
     - 338.9 (16.8)
     - 322.6 (25.7)
     - 282.5 (16.1)

What was not reached
--------------------

The insertion delay fell by 96 ps at SS, to 420 ps, short of the 350 ps that
was aimed at. What is left is set by the stages that the specification's clock
plan derives: 110 ps of trunk wire, two parting stages and trees of six or
seven stages below the taps. A lower figure needs shallower trees than the tree
builder makes with its LVT list, or a shorter way from the pin, which is fixed
with the pin order.

The trees of alike taps still differ by up to 40 ps, and the latest sets the
insertion delay for all. Rebuilding the latest tap helps only where the tree
builder made it wait, and the rebuilt tree is not compared with the old one.

Only the clock trunk's scripts changed. The halted-series revision, the
1.4 GHz gate on this layout and sign-off groups other than ``clocks`` were not
run on ``tree-14``, and ``tree-0`` was not run through sign-off. The hold slack
of ``tree-14`` after routing is 1.6 ps below ``tree-0``'s, on the same kind of
path, though met.
