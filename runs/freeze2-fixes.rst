Fixes after run freeze2
=======================

Four experiments took the misses of run ``freeze2`` apart on its own databases, each in a folder
of its own, before the next full run. Each fix below is committed with the figures given here.

Register names (run synthfix)
-----------------------------

The rtl check compares the routed netlist with the RTL register by register, and starts both
from matching states. Synthesis of freeze2 left 22 flops without a name and recoded five state
registers. 18 of the unnamed flops were second copies of read-address registers, which the
``memory`` pass merged into read ports and ``memory_map`` rebuilt, and four belonged to the
recoded ``u_coder.emit_n_group``. The rtl check started these from unrelated values, and most of
the design diverged within 20,000 cycles. Synthesis now runs with ``-nofsm -nordff``.

The rtl check was run alone on the synthesized netlists (``signoff run --only rtl`` with a
scratch configuration whose database is ``1_synth.odb``):

=====================  ==================  =======================  =========  ===========
Synthesis              Outputs differing   Next states differing    Cells      Area (µm²)
=====================  ==================  =======================  =========  ===========
freeze2                138 of 172          13,248 of 24,292         70,612     17,571.6
synthfix               0 of 172            0 (24,599 proved, 8 on   70,271     17,530.3
                                           random runs)
=====================  ==================  =======================  =========  ===========

The check passed in 38 minutes. The routed netlist of this synthesis is judged in the next full
run.

Power grid (run pdnfix)
-----------------------

The freeze2 grid joined M5 to the M8 straps by via stacks, whose M6 pads took the 1.6 µm width of
the strap (140 M6.W.2 and 21 V7.M7.EN.1 markers), and fed each SRAM only along the M6 straps
(5.11% drop at the west descriptor SRAM). The grid now has M7 straps (0.544 µm, a pair every
21.6 µm) in the core and over each SRAM (a pair every 5.4 µm), M8 straps every 10.8 µm, and every
via joins two adjacent layers.

=======================================  ==============  ==============
Figure                                   freeze2 grid    new grid
=======================================  ==============  ==============
M6.W.2, V7.M7.EN.1 markers (placed)      119, 15         0, 0
Static drop, sign-off ir (VDD, VSS)      5.11%, 3.92%    0.95%, 0.79%
M7 tracks taken                          0               8.5%
Global route overflow (freeze2 8_cts)    0               0
=======================================  ==============  ==============

The DRC figures come from the sign-off's drc check on a GDS of freeze2's detailed placement with
each grid. The drop comes from the sign-off's ir check on freeze2's routed database with the new
grid put in after routing, so its signal wires cross the new straps and the database is good for
the drop alone. The new grid adds about 5,700 V6.M7.AUX.2 markers, which the sign-off does not
judge because stock blocks break that rule too.

Clock tree (run ctsfix)
-----------------------

The own clock tree report extracted the routed wires but never read them back, so the figures of
freeze2 left out every wire delay. With the SPEF read, freeze2's insertion is 459.5 ps on
clk_core (limit 350 ps) and up to 522.3 ps on the divided clocks (limit 420 ps), and the skew
160.8 ps. The report, the routed run-table lines and the hand-off Liberty now read the SPEF.

The clock pin slew came from SRAM clock pins hung on leaves up to 125 µm away, wide leaves, the
ICGx1 cluster gates and a free root that the tree builder skipped. The reworked tree uses ICGx4
cluster gates, a BUFx16f free root, sink clusters of 12 within 30 µm, a buffer beside each SRAM
clock pin, delay buffers ahead of early groups and leaves, and splits leaves over 50 ps. All
figures below are at ``8_cts`` of freeze2's placement with estimated wires:

===========================================  ======================  ======================
Figure                                       freeze2 tree            reworked tree
===========================================  ======================  ======================
Clock pins over 60 ps at TT (worst)          173 (248.2 ps)          0 (49.3 ps)
Skew at SS: core, div2, div4, fh (ps)        163.3, 133.8, 159.4,    136.5, 47.4, 149.1,
                                             125.5                   62.1
Insertion at SS: core, div2, div4 (ps)       478.9, 528.7, 536.6     450.6, 429.4, 516.7
Worst family pair, SS and FF (ps)            118.0, 110.9            62.7, 46.2
clk_core port registers, spread (ps)         103.5                   34.2
Setup, hold after the stage (ps)             +12.9, +5.9             +14.7, +9.7
===========================================  ======================  ======================

Skew, insertion and the pairs still miss. The insertion is built from about 80 ps of trunk,
delay buffers that match the register trees to the unit-gate trees, unit ICGx1 gates of 40 to
100 ps and the balance to the slowest tree, so it needs a change of the tree's structure.

Hold and shift constraints (on freeze2)
---------------------------------------

The worst hold miss of freeze2 in func ends on an SI pin at both TT and FF, and the sign-off
times SI paths in both modes. The flow held ``scan_en`` at 0 while it repaired hold, so it never
saw these paths. Both hold
repairs after global routing now lift that case analysis. The shift misses of up to -266.5 ps ran
from hclk registers into clk_core synchronizers through D pins, which carry no data while the
chains shift. The shift SDC now bounds the paths between clk_core and clk_fh or hclk as func
does. On freeze2's routed database the sign-off then gave:

=====================  ==========================  ==========================
Check                  Before                      After
=====================  ==========================  ==========================
hold shift SS          -266.5 ps                   met
hold shift TT, FF      -224.8, -205.6 ps           -0.4, -11.4 ps (as func)
crossings              11 of 11                    11 of 11
exceptions             pass                        pass (after four exceptions
                                                   between clk_fh and hclk, which
                                                   match no path, were dropped)
constrained, sdc       pass                        pass
=====================  ==========================  ==========================

A post-route hold ECO (``repair_timing -hold`` on the routed database, incremental global and
detailed routing) was tried on a copy of freeze2's routed database and is not part of the flow.
Its detailed routing took over 19 GB and was stopped by the out-of-memory killer while three
other runs shared the machine, and its hold repair had timed the wires without reading them
back, so its figures do not count.
