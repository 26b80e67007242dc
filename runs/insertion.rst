clk_core insertion
==================

The clk_core family (clk_core, clk_div2, clk_div4) missed its 350 ps insertion limit on every
routed run up to ``signoff4``, whose clock tree report on the extracted wires read 405.5 ps on
clk_core at SS (clk_div2 403.3, clk_div4 401.1 ps). Runs ``x1`` and ``quad`` had not closed it
(``ctsfix4.rst``, ``closure.rst``). The runs below start from the placement of ``signoff4``
(``7_detail_place.odb``) and run ``flow/cts.tcl`` with the options of ``flow/route.mk`` plus
the change named, at four threads, each from a copy of the flow taken when it started.
Figures are those of ``scripts/clock_tree_report.tcl`` at SS on estimated wires, unless a row
says otherwise.

Cause
-----

The branch balance brings every branch to the latest sink of the family. In ``signoff4`` it
rounded each lack to 20 ps steps, while a BUFx2 LVT balance cell delayed 20 to 30 ps at its
real load, so the first pass took the family from 288.1 to 387.1 ps up to 411.9 ps, 24.8 ps
over its own target::

    clock balance: clk_core clk_div2 clk_div4, 20499 sinks from 288.1 to 387.1 ps, target 387.1 ps
    clock balance: clk_core clk_div2 clk_div4, 20499 sinks from 345.7 to 411.9 ps, target 387.1 ps

Under the balance, the structure itself put most sinks at 330 to 360 ps. The latest clk_div4
path of ``signoff4`` on the routed wires passed 13 cells; without its two balance cells it took
348.4 ps: 75.6 ps to the cluster gate (the port and two BUFx16f trunk buffers over 123 µm from
the south pin), 23.1 ps in the gate, 159.3 ps through the root buffer and four H-tree levels to
the grouped buffer, 49.6 ps through the grouped buffer and the leaf to the unit gate copy,
38.9 ps in the LVT copy and 1.9 ps to the register.

Runs
----

==========  ===========================================================  =========  =====================
Run         Change                                                       Target     core / div2 / div4
==========  ===========================================================  =========  =====================
``e1``      SLVT unit gate copies, balance passes that stop short        378.5 ps   396.4 / 385.5 / 401.1
``e2``      as ``e1``, unit gate copies hung on the grouped level        466.1 ps   stopped at the balance
``e3``      as ``e2``, clk_core pin at the middle of the west edge       434.2 ps   stopped at the balance
``e4``      as ``e1``, clk_core pin at the middle of the west edge       346.5 ps   358.7 / 353.1 / 363.8
``e5``      as ``e4``, balance after legalization and the leaf splits    346.8 ps   349.8 / 351.0 / 351.0
==========  ===========================================================  =========  =====================

The target is the latest sink of the family before the balance, and the last column the
clock tree report at the end of the stage. SLVT copies took 8.6 ps off the latest sink (``e1``).
Hanging the copies on the grouped level in place of their leaf buffers gave the taps of the REG
map regions up to three times the loads and put the latest sink at 466.1 ps (``e2``), so it was
dropped. The pin at the middle of the die edge, moved in the placed database for ``e3`` to
``e5``, took 32 ps off (``e1`` to ``e4``).

In ``e1`` and ``e4`` the balance held its target (378.8 ps against 378.5 in ``e1``), but the
report at the end of the stage read 22 and 17 ps more. The balance ran before the tree was
legalized and its overloaded leaves split, and after it a balance cell moved off its pin
(38.0 ps for one BUFx2 on 6.1 fF in ``e4``) and split leaves changed their loads. In ``e5`` the
balance runs on the legalized and split tree, with at most one cell for each whole 30 ps of lack
and a last pass that adds one cell where 22 ps or more is lacking. Its stage ended with setup
+12.2 ps and hold +9.4 ps at SS, 14,564 µm² of cells, skew 36.2, 28.3 and 35.2 ps on the three
clocks, and a worst pair of 26.4 ps. At global route ``e5`` read 343.7, 345.0 and 345.6 ps
(setup +10.1 ps). Its detailed route (seven threads, 39 minutes, no router marker, setup
+34.7 ps and hold +14.1 ps at SS before the routed repair) gave on the extracted wires:

=====================  ===================  ===================
Figure                 SS                   FF
=====================  ===================  ===================
Insertion core/div2/4  338.9/350.1/343.3    222.3/225.3/232.3
Skew core/div2/div4    43.7/41.4/41.2       30.8/25.6/33.4
Worst pair             44.7 ps              32.2 ps
=====================  ===================  ===================

The routed clk_core insertion is 11.1 ps under its limit and 10.8 ps under the tree's estimate.
The worst pair, from the phase counter ``u_clock_reset.phase[1]`` on the ungated clk_core tree
to the clk_div2 register ``u_mapper.u_store.read_macro[2]``, is over 40 ps before the clock
trim of the routed repair, which acts on pairs over 34 ps.

The pin
-------

The middle of the west edge is about 80 µm from the cluster, and the middle of the east edge
about 74 µm. The changed clocking and floorplan sections, with the pin on the west edge, were
read against the requirements for failing cases (C1 to C14 of the design review). The west edge
abuts the fronthaul unpacker, which runs on clk_fh, so the pin went to the middle of the east
edge, between the two halves of the output stream. The iFFT beyond that edge runs on clk_core.
The floorplan check fails on the south pin of ``signoff4``::

    check: FAIL clk_core is on the bottom edge, not the right edge

Run ``signoff5``, ``make signoff`` of commit 72d93c7 from a clean clone, carries the east pin,
the SLVT copies and the balance of ``e5``. Its figures are in ``signoff5.rst``.

Not done
--------

Run ``e5`` (west pin) was taken to the detailed route and the slow session of the routed
repair only; it has no sign-off. No
crosstalk analysis is made on the clock nets (design review C5), and no shielding or spacing
rule is applied to them.
