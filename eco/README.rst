Halted-series ECO revision
==========================

The halted-series revision is built from the frozen base sources and the
patches in this folder, so that ``make`` still rebuilds the base revision
unchanged. ``make eco-source`` copies ``rtl/``, ``model/``, ``tb/`` and
``design.json`` into ``build/eco/src``, applies every ``*.patch`` here with
``patch -p1`` and writes the copy's design file, whose sources point into the
copy and whose bench runs are the lines of ``bench_runs.txt``. A patch that
does not apply stops the target.

=================== ======================================================
File                Contents
=================== ======================================================
``rtl.patch``       The dropped leg, the sticky flag and its clear, and
                    the ``CONFIG`` capability bit
``model.patch``     The reference model of the ECO revision
``tb.patch``        The ECO bench runs
``bench_runs.txt``  The plusargs of each bench run of the revision
=================== ======================================================

The patches are written by ``make eco-patches`` from the edited copy. To
change one, run ``make eco-source``, edit the files in ``build/eco/src`` and
run ``make eco-patches``. A new ``make eco-source`` overwrites the copy, so
write the patches before you run it again.

``make eco-sim``, ``make eco-synth`` and ``make eco-equiv`` run the bench,
synthesis and the equivalence check on the copy. The layout edit is
``flow/eco_halted.tcl``, which ``make eco-layout`` applies to the routed base
by connecting the base's spare cells, in the metal and via layers alone, and
``make eco-trial`` maps it onto the spares of the base after its clock tree,
before the base is routed. The revision's sign-off
configurations are ``signoff/eco/margilan_sxe.toml`` for the 1.4 GHz grade and
``signoff/eco/margilan_sxe_1500.toml`` for the 1.5 GHz grade, both on
``signoff/eco/revision.toml``. The behaviour is specified
in the margilan-sxe Specification, section Halted-series ECO revision.
