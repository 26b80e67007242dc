Clock power and clk_fh skew for release 1.2
============================================

Release 1.1 (run ``signoff6``) spends 10.5 mW in the clock group at full load, against 5.6 mW for
the tree of ``signoff2``, and its idle power is 13.1% of full load. The aims of release 1.2 are a
clock group of at most 8.4 mW at full load, idle power at most 12% of full load, and clk_fh skew
at most 60 ps at SS (74.0 ps in ``signoff6``), with every clock tree limit still met at SS and FF
on the routed wires and setup at func SS at least +25 ps.

The trials below start from the placement of the release candidates ``signoff8`` to ``signoff10``
(commits a8214a6 onwards, the same placement in each) and build only the tree, ``8_cts``. Two
kinds of figure are given. The clock power with clock activity alone comes from
``scripts/clock_power.tcl`` without a workload: each clock toggles at its own rate and every
clock gate is open. The full-load and idle figures come from the idle power script
(``scripts/idle_power.sh``) run on the tree's database, with the workload of the testbench on
its netlist, and from ``scripts/clock_power.tcl`` on that script's activity. All of them are at
TT on placement estimates with the clock on M5, before hold repair and routing, so they compare
trees. The release run gives the routed figures. Tree figures are from
``scripts/clock_tree_report.tcl`` at SS on the same estimates.

Where the power goes
--------------------

A cell's segment is set by its place in the tree, and its power is its internal power and the
switching power of the net it drives, so the register clock pins count in their driver's
segment. The first table is the tree of ``signoff6`` as ``signoff8`` built it, under the
workload.

.. list-table:: Clock power of the ``signoff6`` tree at ``8_cts`` of ``signoff8``, TT (mW)
   :header-rows: 1

   * - Segment
     - Cells
     - Full load
     - Idle
   * - Trunk and cluster gates
     - 2
     - 0.027
     - 0.027
   * - H-tree levels
     - 87
     - 0.737
     - 0.265
   * - Grouped levels above the leaves
     - 125
     - 0.908
     - 0.154
   * - Unit gate copies
     - 3,164
     - 1.026
     - 0.138
   * - Balance cells
     - 2,916
     - 2.684
     - 0.035
   * - Leaf buffers and register clock pins
     - 589
     - 3.262
     - 0.279
   * - SRAM clock buffers
     - 14
     - 0.212
     - 0.001
   * - clk_fh and hclk trees
     - 319
     - 0.490
     - 0.469
   * - Clock group
     -
     - 9.347
     - 1.367

The standard cells took 15.029 mW at full load and 1.891 mW at idle (12.6%) on these estimates.
At full load the balance cells take 29% of the clock group, and with the unit gate copies 40%,
although neither drives a register. 2,024 of the balance cells stand one each ahead of a
clk_div4 unit gate copy: before the balance the family sinks spread from 248.5 to 346.5 ps, so
nearly every copy of 16 registers was padded to the latest sink. At idle every cluster gate is
closed, and half of the idle clock power is the tree of the 99 free clk_core registers (its
H-tree, grouped levels and leaves), the rest the clk_fh and hclk trees and the leakage of the
copies.

Trials at the tree
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clocks only (mW)
     - Full load, idle (mW)
     - Balance cells
     - Insertion core/div2/div4 (ps)
     - Worst pair (ps)
     - Setup (ps)
   * - base
     - tree of ``signoff6``
     - 14.149
     - 9.347, 1.367 (12.6%)
     - 2,916
     - 349.3/350.3/351.5
     - 19.6
     - +11.1
   * - cp1
     - HB1xp67 cells in the floor passes of the balance
     - not read
     - not run
     - not read
     - stopped
     - \-
     - \-
   * - cp2
     - unit gate copies sized by load (ICGx1 to x4)
     - 14.268
     - not run
     - 3,121
     - 354.0 on clk_core
     - \-
     - +16.2
   * - cp3
     - groups of 32 registers within 60 µm
     - 10.345
     - not run
     - 1,927
     - 357.3/357.6/358.5
     - 27.4
     - +14.6
   * - cp4
     - balance 15 ps below the latest sink
     - 12.134
     - not run
     - 612
     - 337.5/334.6/344.1
     - 23.9
     - +12.3
   * - cp5
     - cp3 and cp4 (tree of ``signoff9``)
     - 9.364
     - 6.639, 1.230 (14.2%)
     - 802
     - 342.2/339.5/350.9
     - 23.3
     - +10.3
   * - cp6
     - cp5, free registers on a grouped tree of the family's cells
     - not read
     - 6.464, 1.055 (13.0%)
     - 813
     - 342.2/339.4/350.9
     - 21.9
     - +10.7
   * - cp7
     - cp6 with BUFx4f, BUFx6f and BUFx8 cells in the free tree
     - not read
     - 6.139, 0.729 (10.6%)
     - 815
     - 342.2/339.4/350.9
     - 21.9
     - +12.8
   * - cp8
     - cp4 with the free tree of cp7 in BUFx6f, BUFx12f and BUFx16f cells (tree of ``signoff12``)
     - not read
     - 7.731, 0.943 (10.9%)
     - not read
     - 337.5/334.7/344.1
     - 19.0
     - +11.7

The base row's clock-only figure was read on the tree of ``signoff7``, the same commit's flow on the
same placement, whose run was cut off when the machine was replaced. The full-load and idle
columns give the clock group, with the idle share of the standard cells in parentheses. The
balance cells are those of the clk_core family.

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

cp5 takes both, since they act on different segments. The clock group at full load fell by 29%
(9.347 to 6.639 mW), and every tree figure passed at SS. Idle power fell by only 0.14 mW, since
the cut trees are stopped at idle, so the idle share rose from 12.6% to 14.2%, against the 12%
aim and near the 15% limit.

cp6 and cp7 act on the idle share. The free registers hung on a full H-tree of 31 BUFx16f cells
with 26 BUFx12f leaves of about four registers each. cp6 built them a grouped tree of the
family's cells instead, which removed the H-tree's idle power but added grouped levels. cp7
gave that tree 20 BUFx4f leaves of up to 12 registers, four BUFx6f and one BUFx8, whose slew at
the register clock pins stays under 14 ps at TT, and the balance delays the whole tree at its
root. The idle clock power fell from 1.230 to 0.729 mW, and the idle share to 10.6%. The flow
takes cp7 (commit a6c7cb3), and ``signoff10`` is its release run. ``signoff9`` (commit 2b5865d)
built cp5 to the end, and ``signoff8`` (commit a8214a6, the tree of ``signoff6``) was stopped in
its routed ECO to give ``signoff10`` its memory.

Routed runs
-----------

``signoff9`` built cp5 to the end. On its routed wires the clock group took 7.687 mW at full
load, and idle power was 1.958 mW against 13.374 mW (14.6%), so routing added 16% to the tree's
clock power in both windows. Every clock tree figure passed at SS and FF (clk_core insertion
342.7 ps at SS, worst pair 26.5 ps at SS and 17.2 ps at FF, clk_fh skew 38.8 ps at SS), but the
sign-off failed its clock pin slew at TT::

    slew/func/TT  105.36 ps (at most 60), u_mapper.u_window_read.data_fifo[4][23]$_DFF_P_/CLK; 1513 of 21566 pins over

Every pin over the limit hangs on an ICGx4 copy that drives 32 registers. On the extracted TT
wires those copies give 40.3 ps at the median pin and 75 to 105 ps at the worst, even where the
group spans only 25 by 22 µm, so the number of pins, not the span, sets the slew. The placement
estimate had given 30 ps. The copies of 16 registers of ``signoff6`` gave 51.6 ps, so an ICGx4
copy can take about 16 register clock pins under the 60 ps limit, and the flow went back to that
group size (commit ae7f1a4, trial cp8). The larger gates of the library (ICGx5, ICGx8DC) were
not tried.

cp8 keeps the balance offset and the free tree. At the tree it draws 7.731 mW at full load,
16% above cp5, and with the 16% that routing added in ``signoff9`` the clock group would come
to about 9.0 mW, over the 8.4 mW aim.

The release run ``signoff12`` built cp8 to the end and passed the sign-off. On its routed wires
the clock group takes 8.890 mW at full load and idle power is 1.644 of 14.603 mW (11.3%), from
``scripts/clock_power.tcl`` on the idle power script's activity and the typical-corner SPEF
(``make clock_power RUN=signoff12``):

.. list-table:: Clock power of ``signoff12`` by segment, routed, TT (mW)
   :header-rows: 1

   * - Segment
     - Cells
     - Full load
     - Idle
   * - Trunk and cluster gates
     - 2
     - 0.046
     - 0.046
   * - H-tree levels
     - 66
     - 0.659
     - 0.007
   * - Grouped levels above the leaves
     - 124
     - 1.105
     - 0.168
   * - Unit gate copies
     - 3,164
     - 1.229
     - 0.138
   * - Balance cells
     - 619
     - 0.813
     - 0.043
   * - Leaf buffers and register clock pins
     - 583
     - 4.270
     - 0.175
   * - SRAM clock buffers
     - 14
     - 0.215
     - 0.001
   * - clk_fh and hclk trees
     - 273
     - 0.554
     - 0.526
   * - Clock group
     -
     - 8.890
     - 1.103

The balance cells fell from 2,916 to 619, and their full-load power from 2.684 mW at the tree of
``signoff6`` to 0.813 mW on these routed wires. The free registers' H-tree no longer runs at
idle. The leaves and the unit
gate copies, set by the copies of 16 registers, are now 62% of the clock group at full load, and
the aim of 8.4 mW was missed (release record, Aims).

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
