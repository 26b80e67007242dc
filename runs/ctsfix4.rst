Run ctsfix4: copied unit gates, own trees and branch balance
=============================================================

Run ``signoff2`` misses every clock tree target of the core family (``signoff2.rst``). The runs
below took its placed database (``7_detail_place.odb`` of run ``signoff``, which is the same
placement) through ``make cts`` with new options of ``flow/cts.tcl``, two at a time at two
threads each, and were judged at the tree on estimated wires (clock wires on M5) with
``scripts/clock_tree_report.tcl`` at SS and FF. The options are off by default, so the flow still
builds the tree of run ``signoff2``; a run of the default at two threads (``ctsdefault``) gave
that run's ``8_cts`` figures exactly.

What sets the insertion
-----------------------

The latest clk_div4 register of the run ``signoff`` tree (report of ``u_mapper``'s interleaver at
SS, capture side) reached the cluster gate output at 107 ps (port 20 ps, two trunk buffers 50 ps,
ICGx4 37 ps), then passed eight buffers below the gate (227 ps: six levels of the tree builder's
H-tree, each driving two loads, a wire buffer and a leaf), and its unit gate (44 ps). Most unit
gates clock registers spread over the core: 254 of the 370 gates have a clock net over 80 µm in
half-perimeter, for instance 21 output FIFO gates of 135 registers over 20 × 190 µm and 210 REG
map row gates of about 53 registers. The delay steps that followed added one buffer per early
group and round against a mean that rose each round, and the root balance then raised every tree
to the slowest one.

Options
-------

- ``GATE_GROUP_SIZE=16``: each unit gate is copied for each group of at most 16 of its registers
  within 40 µm (``flow/clock_gates.tcl``), as ICGx4 LVT, placed at the group's centre. A copy has
  the gate's inputs, so each register keeps its enable. 367 gates became 3,706 (3,339 copies).
- ``GATE_TREES=0``: the gates drive their groups directly, without a tree of their own.
- ``OWN_TREE``: the trees of the free registers and of the three cluster gates (and with 2 those
  of clk_fh and hclk) are built by ``flow/clock_tree_build.tcl``: grouped levels from the sinks up
  (16 loads within 40 µm under a BUFx12f, then 6 within 80 µm under a BUFx16f, and so on), or with
  ``HTREE_LEVELS`` an H-tree over the core whose taps take the grouped levels.
- ``BALANCE=tree``: ``flow/clock_balance.tcl`` walks each tree from its port and delays a branch
  at its input by the latest arrival of the family clocks less the latest arrival below it, less
  what was added above, in BUFx12 steps of 19 ps; registers are not delayed one by one, SRAM clock
  pins are. A second pass fills what the first left against the same target.
- ``CLUSTER_GATE``, ``TRUNK_CELL``: the cluster gates as ICGx4 SLVT, the trunk buffers as BUFx16f.

Results at the tree
-------------------

Insertion is the script's figure: the late arrival with the SDC's 5% late derate on cell delays.
Area is the standard-cell area of the flow's run table after the stage.

==========  ===================================  ===================  ===============  =========  =============
Run         Tree                                 Insertion at SS,     Skew at SS       Worst      Area (µm²),
                                                 core / div2 / div4   core / div2 /    pair SS /  setup / hold
                                                 (ps)                 div4 / fh (ps)   FF (ps)    (ps)
==========  ===================================  ===================  ===============  =========  =============
signoff2    flow default                         460.2 / 472.5 /      116.5 / 84.5 /   77.7 /     14,737,
                                                 500.3                123.9 / 81.2     51.1       +13.4 / +8.8
clone16d    copies, tree builder, old balance    446.1 / 439.5 /      140.9 / < 80 /   79.3 /     15,047,
                                                 440.1                87.0 / < 80      56.1       +10.4 / +9.4
clone16t    as clone16d, clusters of 24 within   421.4 / 424.5 /      145.7 / 82.0 /   126.5 /    15,300,
            60 µm, BUFx16f tree buffers          443.1                102.9 / < 80     not run    +9.9 / +5.4
clone16b    copies, own grouped trees, branch    436.2 / 435.4 /      < 80 / < 80 /    26.0 /     15,493,
            balance                              436.9                < 80 / 82.6      29.3       +10.6 / +9.3
htree4s     copies, H-tree of 4 levels with a    403.2 / 407.9 /      28.5 / 32.7 /    24.8 /     15,455,
            second grouped level, branch         407.8                49.9 / 37.5      21.8       +11.6 / +9.2
            balance, SLVT cluster gates and
            BUFx16f trunk
==========  ===================================  ===================  ===============  =========  =============

The first row gives run ``signoff``'s tree at ``8_cts`` from ``ctsfix3.rst``, which run
``signoff2`` repeated. In run ``htree4s`` every figure at FF is within its limit (insertion 275.7,
280.9 and 274.9 ps), and at SS only clk_core insertion misses (403.2 against 350 ps); the divided
clocks meet 420 ps. Without the derate, the latest family sink before the balance arrives at
370.8 ps in that run.

Runs that were worse and not carried on: gate trees below each copy (``clone16``, 17,807 µm²),
the own trees with the old delay steps (``clone16o``: 3,500 delay buffers, mean 385 ps), groups
of 24 within 50 µm (``clone24f``, latest 408 ps before the balance against 405), repair_clock_nets
run again on the own trees (``tree_g``, 512 ps: it added stages on some branches only), H-trees of
5 and 6 levels without the second level (415 and 412 ps, up to 29 loads on one tap), and unit
gates hung on the second level in place of first-level buffers (``htree4g``, ``htree5g``, 479
and 431 ps). All latest arrivals are before the balance, at SS.

Where htree4s spends its insertion
----------------------------------

The latest clk_div4 sink of ``htree4s`` (a REG map row register, capture side, early delays)
reaches the cluster gate output at 101 ps, passes the root buffer and four H levels (129 ps),
the second and first grouped levels (61 ps) and its copied unit gate (35 ps). The trunk and the
two gate stages take 136 ps of the 350 ps, so the tree below the cluster has about 210 ps for
200 µm of wire, and at 20 to 35 ps a stage that leaves little room. The next steps with the most
in them: a trunk and root on wider wires, fewer but stronger top levels, and copies sized to
their load so that the first level can be left out under the unit gates.

Routed run htree4s
------------------

Run ``htree4s`` went on through global route, hold repair, detailed route, the repair on the
routed block and the final stage (``make final RUN=htree4s``, the stages after the tree at four
and eight threads), with no GDS. Its figures against run ``signoff2``:

===================================  ======================  ======================
Figure                               signoff2                htree4s
===================================  ======================  ======================
Skew at SS, core/div2/div4/fh (ps)   125.6/78.9/141.6/81.1   35.5/42.6/56.2/38.8
Skew at FF, core/div2/div4/fh (ps)   85.3/57.7/82.6/56.3     31.8/34.5/46.3/30.7
Insertion SS, core/div2/div4 (ps)    455.6/450.5/503.7       398.3/407.8/403.1
Insertion FF, core/div2/div4 (ps)    297.5/295.0/316.4       275.3/282.8/278.7
Worst pair, SS / FF (ps)             75.7 / 51.7             31.7 / 27.0
Clock pin slew over 60 ps at TT      21 pins (65.5 ps)       none
Setup, func SS, routed (ps)          +9.3                    -5.2 (1 endpoint)
Hold, FF, routed (ps)                +4.4                    +5.0
Signal slew (electrical)             pass                    3,256 pins over at SS
Standard-cell area (µm²)             15,914                  16,152
Router markers                       0                       0
===================================  ======================  ======================

The clock figures are those of ``scripts/clock_tree_report.tcl`` on the extracted routed wires
(``make clock_tree_report RUN=htree4s``); only clk_core insertion at SS misses. The last five
rows come from ``signoff run signoff/crg.toml --only equiv,clocks,electrical,slack -D
run=htree4s`` with its own output folder, which is not a sign-off of record. In it clocks passed
every item and failed only on the pending row for clock pin slew, which would then have to go;
equiv passed once the run folder held the synthesized netlist (a copy of run ``signoff2``'s,
which is the same synthesis), so the copied gates are equivalent to the synthesized netlist with
scan_en at 0. Slack missed setup at SS by 5.2 ps on one endpoint, a ``clk_core`` path from
``u_mapper.u_window_read.data_read[1]`` through a select of 88 loads to
``u_mapper.u_merge.merge_data[127]``; the launch register's branch runs 20 ps later than the
capture register's at the early corner, and the flow repairs no setup after routing.
Electrical failed on the copies' SE pins (3.7 ns): the copies load the test-enable nets, which the
functional mode holds by case analysis, so no repair saw them. ``flow/cts.tcl`` now repairs
those nets with the case analysis lifted after copying (run ``htree4t``, below).

Run ``htree4t`` is ``htree4s`` again with that repair, at eight threads, judged at the tree with
the case analysis on ``scan_en`` and ``test_mode`` lifted: the worst SE pin slew at SS fell from
1,922.6 to 314.0 ps (limit 320 ps) and ``report_check_types -max_slew`` lists no violator, against
3,046 report lines for ``htree4s``. Its clock figures match ``htree4s`` (mean insertion 384 to
392 ps), setup +10.9 ps and hold +10.0 ps after the stage, 15,478 µm². It was not routed; the
314 ps leaves 6 ps to the limit on estimated wires.

What follows
------------

Before these options become the flow's default, a full ``make signoff`` has to judge them, with
the setup miss above repaired (a setup repair on the routed block, or the launch branch of
``u_mapper.u_window_read`` moved up in the balance). clk_core insertion still needs about 50 ps:
the trunk, the two gate stages and the top of the H-tree are where it can come from.

Clock tree power and the balance cell (runs htree4p, x1)
--------------------------------------------------------

``scripts/idle_power.sh`` on the routed database of run ``htree4s`` gave 9.2% (2.310 against
25.033 mW), against 14.5% (1.599 against 11.058 mW) in run ``signoff2``: the ratio passed
because full load had more than doubled. The clock group took 19.6 mW at full load, against
5.6 mW in run ``signoff2``. Summed per cell with OpenSTA's instance power on the same SAIF and
extracted wires (TT), the 3,185 BUFx12 SLVT balance cells drew 11.5 mW, the 691 BUFx12f tree
cells of the first level 4.9 mW, the 246 BUFx16f tree cells 2.4 mW and the 3,339 copied gates
0.8 mW. A balance cell drives one clock input beside it, where a BUFx2 LVT delays about as much
at SS (20.6 against 21.3 ps in Liberty at 10 ps input slew and a light load) for an eighth of the
internal energy of a transition (0.18 against 1.49 at TT).

``flow/clock_balance.tcl`` now balances with BUFx2 LVT cells in 20 ps steps, and ``flow/route.mk``
sets the options of run ``htree4s`` by default. Run ``htree4p`` is ``make cts`` of this flow on
the placement of run ``htree4s``, at eight threads, judged at the tree like the runs above:

==============================  =========================  =========================
Figure                          SS                         FF
==============================  =========================  =========================
Skew core/div2/div4/fh/h (ps)   33.8/38.8/60.5/47.2/6.2    23.4/23.6/35.6/21.1/3.1
Insertion core/div2/div4 (ps)   405.1/411.8/411.9          266.0/265.9/269.2
Worst pair (ps)                 32.4                       17.9
==============================  =========================  =========================

Only clk_core insertion misses (405.1 against 350 ps). The balance added 3,446 BUFx2 cells in
its two passes (3,185 BUFx12 in ``htree4s``), setup after the stage is +13.6 ps and hold
+8.6 ps, and the standard-cell area 15,047 against 15,455 µm². The worst clock pin slew at TT on estimated wires is 48.2 ps
(limit 60).

Run ``x1`` tried to take a stage off the top: ICGx8DC SLVT cluster gates driving the first
H level without the root buffer (``HTREE_NO_TOP``, not committed). The latest family sink before
the balance moved from 389.3 to 389.8 ps, because the gate's 5.9 fF clock pin slowed the trunk by
what the buffer had cost, and the run was stopped at the balance. Most of the insertion is in the
distribution itself: in ``htree4s`` the root buffer and four H levels take 142 ps for about
150 µm from the centre to a tap, a stage of 25 to 39 ps for each split, so a spine with fewer
and longer stages is where the next 50 ps can come from; it was not tried.
