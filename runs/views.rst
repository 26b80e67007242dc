Hand-off views
==============

``make views RUN=<run>`` writes the views of a routed run into ``build/flow/<run>/views`` from the
run's ``final.odb`` and ``final.gds``. Each corner's Liberty and SPEF come from an OpenROAD session
that loads that corner alone, and each mode's SDC from a session of its own at SS.
``make views_check RUN=<run>`` then reads each Liberty model back in OpenSTA against the netlist.

=====================  ==========================================================================
File                   Contents
=====================  ==========================================================================
``crg.gds``            the run's ``final.gds``: the routed layout with the standard-cell layouts
                       merged. The SRAM cells are empty, because the platform ships no layout
                       for them.
``crg.lef``            abstract of ``write_abstract_lef -bloat_occupied_layers``: outline, every
                       signal pin with its layer and edge, the VDD and VSS straps on M9, and an
                       obstruction over the whole outline on every layer the block draws on
                       (M1 to M9 and the threshold implants)
``crg.v``              netlist of every cell with a signal pin, without fill and tap cells
``crg_lvs.v``          netlist with VDD and VSS ports and pins, fill and tap cells included, for
                       LVS against ``crg.gds``
``crg_<corner>.lib``   timing model of the ``func`` mode at SS, TT and FF
                       (``write_timing_model``), with propagated clocks on extracted wires.
                       It is written from a copy of ``constraints/func.sdc`` without
                       ``set_driving_cell``, made at build time as ``timing_model.sdc`` in the
                       run folder, because the model would otherwise count the port drivers
                       into every arc, the clock ports' included.
``crg_<corner>.spef``  the routed wires extracted with the platform's rules
``crg_func.sdc``,      each mode's constraints as the timer holds them after the tree, at SS on
``crg_shift.sdc``      the SS wires (``write_sdc``). Clocks are propagated, and the port budgets
                       name the register that the constraints picked as nearest the mean clock
                       arrival, so the files need neither the sign-off command's SDC procedures
                       nor the source constraints.
=====================  ==========================================================================

Test build from run signoff3's database
---------------------------------------

The views were built as a test from run ``signoff3``'s routed database, not from a release run.
``final.odb``, ``final.gds``, ``1_2_yosys.v`` and the scan chain and clock tree reports of that
run were copied into ``build/flow/viewtest``, and
``make views RUN=viewtest THREADS=2 -o <final.odb> -o <final.gds>`` built every view in
9 min 21 s, one session at a time. ``make views_check RUN=viewtest`` then passed at every
corner. A second build with the final scripts, views and check together, took 9 min 4 s and gave
the same sizes and figures. The TT column of the clock tree figures in the integration notes
came from ``scripts/clock_tree_report.tcl`` with ``CORNER=TT`` on the same copy, which met every
limit at TT (``clk_core`` 312.6 ps, worst pair 35.4 ps).

======================  =============  ====================================================
View                    Size (bytes)   From the test build
======================  =============  ====================================================
``crg.gds``             156,039,554    copy of ``final.gds``
``crg.lef``             79,251         154.224 × 246.780 µm, 500 signal pins (west and
                                       east on M4, south and north on M5), VDD and VSS as
                                       7 straps each on M9, obstruction on M1 to M9
``crg.v``               11,590,669     fill (six masters) and ``TAPCELL_ASAP7_75t_L`` left
                                       out
``crg_lvs.v``           40,979,376     410,510 fill and 7,017 tap cells included
``crg_SS.lib``          353,557        258 setup, 251 hold, 174 clock-to-output and 7
                                       combinational arcs, and a min and max clock tree
                                       path on each of ``clk_core``, ``clk_fh``, ``hclk``
``crg_TT.lib``          352,780        the same arcs at 0.70 V, 25 °C
``crg_FF.lib``          352,590        the same arcs at 0.77 V, 0 °C
``crg_<corner>.spef``   182,315,904    92,076 nets. The three files differ only in their
                                       date line, because ASAP7 has one set of extraction
                                       rules.
``crg_func.sdc``        223,949        5 clocks, 984 port delay lines, 7 max delays, 3 hold
                                       false paths, 8 derates, 2 case analyses
``crg_shift.sdc``       225,870        3 clocks at 10 ns, 984 port delay lines, 5 max delays
======================  =============  ====================================================

The combinational arcs run from the raw resets to the readies, to ``out_tvalid``, and to
``ahb_hreadyout`` and ``ahb_hresp``. The models carry VDD and VSS as plain input pins without
arcs, because ``write_timing_model`` writes every port of the database. Leave them unconnected in a
signal netlist. The clock tree paths of the models (rising edge, ps), which count from the clock
port without a driving cell:

==========  ===============  ===============  ===============
Clock       SS min / max     TT min / max     FF min / max
==========  ===============  ===============  ===============
clk_core    304.7 / 364.1    241.0 / 286.6    207.0 / 244.2
clk_fh      153.4 / 219.3    119.6 / 165.0    101.7 / 134.7
hclk        72.7 / 82.9      56.5 / 63.7      48.1 / 53.6
==========  ===============  ===============  ===============

``views_check`` links a wrapper of the netlist's ports to each model alone, checks every port bit
for name and direction, and times the model with the three port clocks and no external delay:

==========  ==================  ==================  ==================
Clock       SS setup / hold     TT setup / hold     FF setup / hold
==========  ==================  ==================  ==================
clk_core    138 ends, 507.0 /   138 ends, 583.2 /   138 ends, 619.8 /
            125.6 ps            87.5 ps             62.8 ps
clk_fh      203 ends, 1,519.6   203 ends, 1,830.0   203 ends, 2,002.1
            / 82.4 ps           / 60.1 ps           / 42.2 ps
hclk        62 ends, 3,372.6 /  62 ends, 3,559.3 /  62 ends, 3,665.2 /
            53.4 ps             37.2 ps             24.8 ps
==========  ==================  ==================  ==================

``hclk`` has fewer ends than AHB ports, because the unread address, transfer and write data bits
and the constant read data bits have no arc. The check was seen to fail once on a bad input: with
``out_tvalid`` renamed in a copy of ``crg_SS.lib``, given to the check in ``VIEW_LIBERTY``, it
reported 499 of 500 port bits matched and an unknown model pin, and exited 1.

Not checked in this build: LVS of ``crg_lvs.v`` against ``crg.gds``, a read of the hand-off SDC by
the sign-off, and any use of the models in a chip. Every arc that ends at or starts from an SRAM
rests on the platform's typical-only SRAM Liberty, at every corner, and is an estimate.
