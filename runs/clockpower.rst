Clock power and clk_fh skew for release 1.2
============================================

Release 1.1 (run ``signoff6``) spends 10.5 mW in the clock group at full load, against 5.6 mW for
the tree of ``signoff2``, and its idle power is 13.1% of full load. The aims of release 1.2 are a
clock group of at most 8.4 mW at full load, idle power at most 12% of full load, and clk_fh skew
at most 60 ps at SS (74.0 ps in ``signoff6``), with every clock tree limit still met at SS and FF
on the routed wires and setup at func SS at least +25 ps.

The trials below start from the placement of the release candidate run ``signoff7`` (commit
074ec9f, whose tree is that of ``signoff6``) and build only the tree, ``8_cts``. Their power
comes from ``scripts/clock_power.tcl`` without a workload: each clock toggles at its own rate,
every clock gate is open, the wires are placement estimates with the clock on M5, and the
corner is TT. These figures compare trees. They are larger than the full-load figure of the
idle power script, where most gates are closed part of the time, and only the routed run with
the workload gives the release figure. Tree figures are from ``scripts/clock_tree_report.tcl``
at SS on the estimated wires of the tree.

Where the power goes
--------------------

A cell's segment is set by its place in the tree, and its power is its internal power and the
switching power of the net it drives, so the register clock pins count in their driver's
segment.

.. list-table:: Clock power of the ``signoff6`` tree at ``8_cts`` of ``signoff7``, clock activity, TT
   :header-rows: 1

   * - Segment
     - Cells
     - Power (mW)
   * - Leaf buffers and register clock pins
     - 589
     - 4.634
   * - Balance cells
     - 2,916
     - 4.227
   * - Unit gate copies
     - 3,164
     - 2.365
   * - Grouped levels above the leaves
     -
     - 1.295
   * - H-tree levels
     -
     - 0.865
   * - SRAM clock buffers
     -
     - 0.223
   * - clk_fh and hclk trees
     -
     - 0.52
   * - Total
     -
     - 14.149

The balance cells and the unit gate copies together take 47% of the clock power, and neither
drives a register. 2,024 of the balance cells stand one each ahead of a clk_div4 unit gate copy:
before the balance the family sinks spread from 248.5 to 346.5 ps, so nearly every copy of
16 registers was padded to the latest sink. Larger groups need fewer copies, and a balance
target below the latest sink needs fewer cells.

Trials at the tree
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock power (mW)
     - Balance cells
     - Insertion core/div2/div4 (ps)
     - Worst pair (ps)
     - Setup (ps)
   * - base
     - tree of ``signoff6``
     - 14.149
     - 2,916
     - 349.3/350.3/351.5
     - 19.6
     - +11.1
   * - cp1
     - HB1xp67 cells in the floor passes of the balance
     - not read
     - not read
     - stopped
     - \-
     - \-
   * - cp2
     - unit gate copies sized by load (ICGx1 to x4)
     - 14.268
     - 3,121
     - 354.0 on clk_core
     - \-
     - +16.2
   * - cp3
     - groups of 32 registers within 60 µm
     - 10.345
     - 1,927
     - 357.3/357.6/358.5
     - 27.4
     - +14.6
   * - cp4
     - balance 15 ps below the latest sink
     - 12.134
     - 612
     - 337.5/334.6/344.1
     - 23.9
     - +12.3

cp1 put HB1xp67 delay cells in the floor passes to pad with fewer, slower cells. The floor
passes overshot the family's latest sink to 462.2 ps against a target of 346.5 ps, and the run
was stopped. The cause was not found, and the option stays off.

cp2 gave each unit gate copy the smallest ICG that keeps its output slew near 45 ps (419 ICGx1,
1,301 ICGx2, 1,192 ICGx3). The ICG's internal energy changes little with its size, the smaller
copies ran later, and the balance added 205 cells. Power rose by 0.8% and clk_core insertion
missed 350 ps, so the option stays off.

cp3 copied each unit gate per 32 registers within 60 µm. The copies fell from 3,164 to 1,845,
the balance cells to 1,927, and the clock power by 26.9%. The longer copy-to-register wires put
the latest sink 8 ps later, over the 350 ps limit at the tree.

cp4 aimed the balance 15 ps below the latest sink. The balance cells fell to 612 and the power by
14.2%, and the latest sinks came earlier by 7 to 16 ps because fewer balance cells were legalized
onto the latest branches, most likely. Skew rose by 2 to 4 ps and stays far inside its limits.

The two changes act on different segments, so the flow now takes both (commit 2b5865d): cp5 is
cp3 with the offset of cp4. Its tree trial did not finish before the machine was replaced, so
the release run ``signoff9`` is its first full test. Run ``signoff8`` builds the same commit
without them (commit a8214a6).

clk_fh skew on the routed wires
-------------------------------

In ``signoff6`` the clk_fh sinks spread 27.2 ps at the tree and 74.0 ps on the routed wires. The
branch balance pads every clk_fh branch to the latest branch of the tree, and that branch has
the long second-level wire, which routes faster than its estimate. Its sinks arrive early on
the routed wires while the padded branches stay late. The routed ECO's SS session now removes
the balance cell nearest to each clk_fh register that arrives more than 52 ps after the earliest
one (``trim_skew`` in ``flow/clock_trim.tcl``), leaving 8 ps of the aim to the second route.

On the routed database of ``signoff7`` (run ``fh1``, the SS session alone) the clk_fh sinks went
from 224.6 to 290.7 ps (66.1 ps) to 224.6 to 273.4 ps (48.8 ps) after 22 balance cells were
removed, on the wires left in place, with setup at SS unchanged at +20.2 ps and hold at
+12.5 ps. The FF session and the second route were not run in ``fh1``.
