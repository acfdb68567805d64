Release 1.1 at 1.5 GHz
======================

These are the sign-off configurations of the run ``release-1.1-1500``, which
timed, powered and dropped the release 1.1 layouts at the 1.5 GHz grade
(``runs/release-1.2.rst``, Before and after). They belong to no release, no make
target reads them, and they apply only to a checkout of commit 523f8e6 (tag
``release-1.1``). Paths below this folder are those of that checkout.

=======================================  ============================================================
File                                     Change from release 1.1's own file
=======================================  ============================================================
``signoff/margilan_sxe_1500.toml``       ``signoff/margilan_sxe.toml`` with the include of the locked
                                         1.5 GHz limits, ``constraints/r11_func_1500.sdc`` as the
                                         ``func`` mode's constraints, and ``power.workload`` set to
                                         ``test=workload +period_ns=0.666``
``signoff/eco/margilan_sxe_1500.toml``   ``signoff/margilan_sxe_eco.toml`` with the same include and
                                         constraints, the name ``margilan_sxe_1500-eco``, and
                                         ``power.workload`` set to
                                         ``test=workload,halted_series +period_ns=0.666``
``constraints/r11_func_1500.sdc``        new: sets the core period to 666 ps and reads
                                         ``constraints/r11_func.sdc``
=======================================  ============================================================

``constraints/r11_func.sdc`` is not kept here, because it is commit eb2a674's
``constraints/margilan_sxe_func.sdc`` byte for byte. That file takes the core
period from the file that reads it and otherwise equals release 1.1's
functional constraints, which write 714 ps into the clock and into three
``set_max_delay`` bounds. The locked limits ``signoff/margilan_sxe_1500.limits.toml``
are not in commit 523f8e6 and are copied unchanged from a current checkout.
The ECO configuration keeps release 1.1's comment that its name binds the
locked limits of ``margilan_sxe``, which no longer holds for this copy. The
lock group was not run.

Rebuilding the comparison
-------------------------

Take a fresh clone of the repository, with ``CHECKOUT`` standing for a
current checkout, and run::

    git checkout 523f8e6
    cp CHECKOUT/signoff/margilan_sxe_1500.limits.toml signoff/
    cp CHECKOUT/runs/release-1.1-1500/signoff/margilan_sxe_1500.toml signoff/
    mkdir -p signoff/eco
    cp CHECKOUT/runs/release-1.1-1500/signoff/eco/margilan_sxe_1500.toml signoff/eco/
    cp CHECKOUT/runs/release-1.1-1500/constraints/r11_func_1500.sdc constraints/
    git -C CHECKOUT show eb2a674:constraints/margilan_sxe_func.sdc > constraints/r11_func.sdc
    make layout eco-layout eco-synth
    signoff run signoff/margilan_sxe_1500.toml --only slack,clocks,power,ir -j 2 \
      --out build/signoff/r11_1500
    signoff run signoff/eco/margilan_sxe_1500.toml --only slack,clocks,power,ir -j 2 \
      --out build/signoff/r11_1500_eco

``make`` builds release 1.1's synthesis, base layout, ECO layout and ECO
netlist at 714 ps, as released, in about 7 minutes. The run kept the
release's thread counts (``LAYOUT_THREADS`` 8, ``ECO_LAYOUT_THREADS`` 4),
which enter the layout's content stamp. Other counts were not tried. With the
tool versions of ``tools/README.rst`` the run judged a base ``final.def`` of
sha256 ``cdfe12274dac85db...`` with 8,829 hold buffers and an ECO
``final.def`` of sha256 ``66717fc2bf052d37...``, so a rebuild can be compared
with those. The sign-off job count of the run was not recorded. Each sign-off
run took about 33 minutes and ended ``SIGNOFF FAIL``, on setup alone::

    FAIL  slack        35 of 36 items passed, 1129 s
            fail setup/func/SS: -0.018432 ns (at least 0), in_data[122] to u_ingress.input_q[121]$_DFFE_PP_/D; 27 of 54125 endpoints miss, by 0.1607 ns in all
    PASS  power        4 of 4 items passed, 1328 s
    PASS  ir           2 of 2 items passed, 1754 s
    PASS  clocks       16 of 16 items passed, 2022 s

The ECO revision failed the same way, by -17.8 ps on 27 of 54,175
endpoints. The figures of both runs are in ``runs/release-1.2.rst``.
