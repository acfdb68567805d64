Clock tree power
================

Release 1.2's core clock tree drew 22.9 mW of the 67.7 mW of standard-cell
power in the 1.5 GHz traffic window (``base12w``, the release 1.2 layout
timed with ``power.from_ns`` and ``power.to_ns``). The tree above the gates
toggles in every cycle and took 13.7 mW. The trees behind the 1,027 clock
gates took 6.8 mW, since the workload keeps a fifth of the gates enabled in
traffic.

Cause
-----

Two settings made the tree larger than its loads need.

* The sink clusters were driven by the branch cell, BUFx12f, at the
  libraries' slew of 33 ps, so a leaf drove about nine pins, and the taps'
  tree builder sized leaves on long wires up to BUFx16f.
* The trees behind the gates were built with BUFx12f roots and leaves, and the
  taps' tree builder, which balances each gated branch against the rest of its
  tap, sized every buffer behind a gate up to BUFx12f in SLVT to start the
  gates late. A probe of the clock stage showed BUFx4f behind every gate after
  the gated trees were built and BUFx12f after the taps' trees, whatever the
  gated trees' cell list or root cell.

Fix
---

``flow/clock_trunk.tcl`` takes its cells from the clock tree settings of
``flow/config.mk``. The trees are built from buffers up to BUFx8, sink
clusters are driven by BUFx6f at a slew aim of 45 ps (sign-off allows 60 ps at
TT), and the trees behind the gates are built with BUFx6f and then marked so
that the taps' tree builder keeps them. The taps' tree builder then starts
the gates early by the slower gated branches instead.

Runs
----

Each variant is the whole layout of the same netlist, timed by sign-off's
power group at 666 ps in the traffic window (5,991 to 7,959 ns). Setup and hold
are sign-off's slack group at SS and FF. WNS is the layout's own report at
666 ps.

.. list-table::
   :header-rows: 1
   :widths: 13 37 10 10 10 10 10

   * - Run
     - Tree settings
     - Standard cells (mW)
     - Above the gates (mW)
     - Behind the gates (mW)
     - Hold buffers
     - Setup (ps)
   * - ``base12w``
     - release 1.2: BUFx12f leaves, 33 ps, BUFx2 to BUFx16f
     - 67.74
     - 13.68
     - 6.83
     - 8,535
     - +13.5 (sign-off)
   * - ``exp-A``
     - BUFx6f leaves, 45 ps
     - 67.96
     - 12.80
     - 7.73
     - 8,292
     - +21.4 (WNS)
   * - ``exp-G``
     - exp-A, clusters of 24 within 60 um, trees behind the gates kept as
       built from BUFx3 to BUFx6f
     - 63.24
     - 11.00
     - 4.54
     - 8,351
     - +35.3 (sign-off)
   * - ``exp-H``
     - exp-G, root buffer behind a gate taken out where it drives buffers
       alone (301 gates)
     - 62.48
     - 11.61
     - 4.02
     - 11,298
     - +8.9 (WNS)
   * - ``exp-I``
     - exp-G, tree cells up to BUFx8
     - 62.21
     - 9.69
     - 4.53
     - 8,759
     - +54.9 (sign-off)
   * - ``exp-J``
     - exp-I at 55 ps, clusters of 32
     - 62.56
     - 10.26
     - 4.50
     - 8,293
     - +16.9 (WNS)
   * - ``exp-K``
     - exp-I, the 735 inferred gates that drive one buffer taken down to
       ICGx1
     - 61.68
     - 9.67
     - 4.53
     - 8,473
     - +12.4 (WNS)

``exp-I`` is taken (commit a6801d1). Against release 1.2 in the same window
it takes 5.5 mW (8.2%) off the standard cells and adds 41 ps of setup at
666 ps. Hold at FF is +4.7 ps in both modes. The mean core clock arrival at
SS is 409 ps against 419 ps.

``exp-H`` and ``exp-K`` were left out. Taking the roots out made the gated
branches faster, so 2,500 more hold buffers were added and the layout lost
15 ps of WNS. The smaller gates saved 0.1 mW and cost 11 ps of WNS, since the
gate's own delay moves the enable paths.

The standard-cell figures come from ``scripts/power_breakdown.py`` and the
instances of each run. A tap's leaves still drive eight pins on average at
BUFx6f, and the slew aim, not the cluster size, bounds them (``exp-J``).
