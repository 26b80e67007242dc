Run ctsfix3: clock tree changes judged at the tree
===================================================

Run ``ctsfix3`` took run ``signoff``'s placed database (``7_detail_place.odb``) through
``make cts`` with changes to ``flow/cts.tcl`` and ``flow/clock_cluster.tcl``, to find out whether
the tree can reach its insertion, skew and pair targets without a new structure. It was judged
at the tree on estimated wires with ``scripts/clock_tree_report.tcl`` at SS and FF, and was not
routed. The changes were not kept, and the flow still builds the tree of run ``signoff``.

Where the insertion goes
------------------------

On run ``signoff``'s tree at SS, the path from the port to the output of a cluster gate takes
121 to 127 ps: the port (22 ps), two wire buffers (57 ps) and the ICGx4 LVT gate. The latest
clk_div4 sink (``u_mapper.g_map[0].u_map.rows[85][2]``, 500 ps) then passes five stages to its
unit gate (about 160 ps) and the ICGx1 gate (30 ps). Below the gate come the root, a leaf trim
buffer, the second level and a chain of three buffers that ``repair_clock_nets`` added on a long
leaf net (83 ps). Each REG map row gate clocks about 53 registers spread over 60 × 100 to
60 × 160 µm, and the tree builder leaves leaf nets of that length. The earliest sinks are the
window SRAMs' read clocks, about 80 ps early, because the trim steps look only at pins named
``CLK`` and never delay an SRAM. The worst pair ends on the clk_div2 SRAM ``g_macro[2]``, whose
buffer stands 45 µm from its leaf.

Changes tried
-------------

- Cluster gates and the 367 unit gates as ICGx4 SLVT (an ICGx4 SLVT has the clock-pin load of an
  ICGx1 and drives 20 fF in 40 ps against 116 ps).
- ``BUFx12f`` and ``BUFx16f`` in the tree, 5 to 7 ps faster a stage than ``BUFx12``, with a
  ``BUFx24`` free root.
- Every leaf net over 40 µm split in two before the long-wire repair, with a copy of its driver.
- Delay buffers ahead of an SRAM that runs more than 15 ps early.

Results
-------

=====================================  ==============  ==============
At the tree, SS unless noted           run signoff     ctsfix3
=====================================  ==============  ==============
clk_core insertion / skew (ps)         460.2 / 116.5   443.5 / 61.4
clk_div2 insertion / skew (ps)         472.5 / 84.5    457.2 / 70.3
clk_div4 insertion / skew (ps)         500.3 / 123.9   477.8 / 116.1
clk_fh skew (ps)                       81.2            78.0
skew at FF, core / div2 / div4 (ps)    77.3 / 52.7     47.0 / 56.4
                                       / 73.9          / 73.3
worst pair, SS / FF (ps)               77.7 / 51.1     67.4 / 53.1
clock pin slew, TT / SS (ps)           49.6 / 53.4     53.4 / 55.7
setup / hold WNS (ps)                  13.4 / 8.8      15.3 / 4.0
standard-cell area (µm²)               14,737          15,250
=====================================  ==============  ==============

Faster cells and the leaf split took only 15 to 25 ps off the insertion, and the limits of
350 ps and 420 ps stay out of reach. Two variants failed: a buffer at the middle of the trunk made
the port to cluster path slower (79.6 to 88.1 ps), because the port's own driver then sees the long
wire, and a leaf split at 60 µm in place of 40 µm left the TT clock slew at 59.1 ps on estimated
wires, which routing raised by about 15 ps in run ``signoff``. Moving a late SRAM's buffer one
level up stopped OpenROAD with EST-0104 and was not run.

What follows
------------

The depth below the REG map row gates sets the insertion. A gate that drives one local cluster of
its row, cloned where the row spreads, would remove the long leaf nets and the chains below them,
and balancing only the crossing registers instead of whole trees would remove most of the root
delays. Both change the netlist or the balancing structure and were not tried.
