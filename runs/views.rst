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

Views of run signoff12
----------------------

The views below were built from the routed database of run ``signoff12`` (commit ae7f1a4), the
release run of release 1.2, in its own run folder, with
``make -j3 views views_check RUN=signoff12 THREADS=2 -o <final.odb> -o <final.gds>`` and absolute
paths for the two ``-o`` arguments. It ran up to three sessions at a time and took about 4 min
(its files were written from 04:11:00 to 04:13:42), beside the own scripts of the run's
``make signoff``, and ``views_check`` passed at every corner. The views of release 1.1 (run
``signoff6``) are described in this file at tag ``v1.1``.

The TT column of the clock tree figures in the integration notes came from
``scripts/clock_tree_report.tcl`` with ``CORNER=TT``, run once on run ``signoff12``'s
``final.odb``, which met every limit at TT (``clk_core`` 259.1 ps, worst pair 29.0 ps).

======================  =============  ====================================================
View                    Size (bytes)   Run ``signoff12``
======================  =============  ====================================================
``crg.gds``             162,269,640    copy of ``final.gds``
``crg.lef``             79,260         154.224 × 246.780 µm, 500 signal pins (west and
                                       east on M4, south and north on M5), ``clk_core``
                                       at the middle of the east edge, VDD and VSS as
                                       7 straps each on M9, obstruction on M1 to M9
``crg.v``               12,024,079     fill (six masters) and ``TAPCELL_ASAP7_75t_L`` left
                                       out
``crg_lvs.v``           43,259,278     444,286 fill and 7,017 tap cells included
``crg_SS.lib``          353,356        258 setup, 251 hold, 174 clock-to-output and 7
                                       combinational arcs, and a min and max clock tree
                                       path on each of ``clk_core``, ``clk_fh``, ``hclk``
``crg_TT.lib``          352,773        the same arcs at 0.70 V, 25 °C
``crg_FF.lib``          352,514        the same arcs at 0.77 V, 0 °C
``crg_<corner>.spef``   187,494,804    81,516 nets. The three files differ only in their
                                       header, because ASAP7 has one set of extraction
                                       rules.
``crg_func.sdc``        227,937        5 clocks, 984 port delay lines, 7 max delays, 3 hold
                                       false paths, 8 derates, 2 case analyses
``crg_shift.sdc``       226,176        3 clocks at 10 ns, 984 port delay lines, 5 max delays
======================  =============  ====================================================

The combinational arcs run from the raw resets to the readies, to ``out_tvalid``, and to
``ahb_hreadyout`` and ``ahb_hresp``. The models carry VDD and VSS as plain input pins without
arcs, because ``write_timing_model`` writes every port of the database. Leave them unconnected in a
signal netlist. The clock tree paths of the models of run ``signoff12`` (rising edge, ps), which
count from the clock port without a driving cell:

==========  ===============  ===============  ===============
Clock       SS min / max     TT min / max     FF min / max
==========  ===============  ===============  ===============
clk_core    225.7 / 298.6    178.9 / 234.8    153.0 / 204.3
clk_fh      147.3 / 203.3    116.7 / 161.1    99.0 / 140.5
hclk        53.6 / 77.3      42.6 / 60.5      37.0 / 51.8
==========  ===============  ===============  ===============

``views_check`` links a wrapper of the netlist's ports to each model alone, checks every port bit
for name and direction, and times the model with the three port clocks and no external delay.
On the models of run ``signoff12`` it found 500 of 500 port bits at every corner and gave:

==========  ==================  ==================  ==================
Clock       SS setup / hold     TT setup / hold     FF setup / hold
==========  ==================  ==================  ==================
clk_core    138 ends, 522.6 /   138 ends, 628.6 /   138 ends, 691.7 /
            102.9 ps            82.8 ps             72.6 ps
clk_fh      203 ends, 1,668.1   203 ends, 1,929.5   203 ends, 2,077.3
            / 83.9 ps           / 66.8 ps           / 52.3 ps
hclk        62 ends, 3,424.8 /  62 ends, 3,591.0 /  62 ends, 3,686.2 /
            78.5 ps             56.5 ps             40.0 ps
==========  ==================  ==================  ==================

``hclk`` has fewer ends than AHB ports, because the unread address, transfer and write data bits
and the constant read data bits have no arc. The check was seen to fail on a bad input once, on
the models of run ``signoff4``: with ``out_tvalid`` renamed in a copy of that run's
``crg_SS.lib``, given to the check in ``VIEW_LIBERTY`` with a run folder of its own, it reported
499 of 500 port bits matched and an unknown model pin, and exited 1. ``flow/views.tcl`` has not
changed since, and that test was not repeated on runs ``signoff6`` or ``signoff12``.

Not checked in this build: LVS of ``crg_lvs.v`` against ``crg.gds``, a read of the hand-off SDC by
the sign-off, and any use of the models in a chip. Every arc that ends at or starts from an SRAM
rests on the platform's typical-only SRAM Liberty, at every corner, and is an estimate.
