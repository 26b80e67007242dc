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

Views of run signoff6
---------------------

The views below were built from the routed database of run ``signoff6`` (commit 1fe1e8d), the
release run of release 1.1, in its own run folder, with
``make -j3 views views_check RUN=signoff6 THREADS=2 -o <final.odb> -o <final.gds>`` and absolute
paths for the two ``-o`` arguments. It ran up to three sessions at a time and took 2 min 42 s,
and ``views_check`` passed at every corner. By the times of its files (16:10:01 to 16:12:43) the
build overlapped the last step of the run's ``make signoff``, the idle power script, whose log
was last written at 16:13:24, so the time was taken with another job running. The routed database had
been finished since 15:14.

The TT column of the clock tree figures in the integration notes came from
``scripts/clock_tree_report.tcl`` with ``CORNER=TT``, run once on run ``signoff6``'s
``final.odb``, which met every limit at TT (``clk_core`` 264.5 ps, worst pair 24.1 ps).

======================  =============  ====================================================
View                    Size (bytes)   Run ``signoff6``
======================  =============  ====================================================
``crg.gds``             158,495,198    copy of ``final.gds``
``crg.lef``             79,260         154.224 × 246.780 µm, 500 signal pins (west and
                                       east on M4, south and north on M5), ``clk_core``
                                       at the middle of the east edge, VDD and VSS as
                                       7 straps each on M9, obstruction on M1 to M9
``crg.v``               13,118,499     fill (six masters) and ``TAPCELL_ASAP7_75t_L`` left
                                       out
``crg_lvs.v``           42,866,838     414,954 fill and 7,017 tap cells included
``crg_SS.lib``          353,840        258 setup, 251 hold, 174 clock-to-output and 7
                                       combinational arcs, and a min and max clock tree
                                       path on each of ``clk_core``, ``clk_fh``, ``hclk``
``crg_TT.lib``          353,074        the same arcs at 0.70 V, 25 °C
``crg_FF.lib``          352,660        the same arcs at 0.77 V, 0 °C
``crg_<corner>.spef``   179,665,431    94,529 nets. The three files differ only in their
                                       date line, because ASAP7 has one set of extraction
                                       rules.
``crg_func.sdc``        225,017        5 clocks, 984 port delay lines, 7 max delays, 3 hold
                                       false paths, 8 derates, 2 case analyses
``crg_shift.sdc``       226,286        3 clocks at 10 ns, 984 port delay lines, 5 max delays
======================  =============  ====================================================

The combinational arcs run from the raw resets to the readies, to ``out_tvalid``, and to
``ahb_hreadyout`` and ``ahb_hresp``. The models carry VDD and VSS as plain input pins without
arcs, because ``write_timing_model`` writes every port of the database. Leave them unconnected in a
signal netlist. The clock tree paths of the models of run ``signoff6`` (rising edge, ps), which
count from the clock port without a driving cell:

==========  ===============  ===============  ===============
Clock       SS min / max     TT min / max     FF min / max
==========  ===============  ===============  ===============
clk_core    248.6 / 305.1    196.7 / 240.0    169.8 / 206.5
clk_fh      172.6 / 252.0    140.8 / 189.9    123.8 / 155.0
hclk        53.7 / 77.3      42.7 / 60.5      37.0 / 51.8
==========  ===============  ===============  ===============

``views_check`` links a wrapper of the netlist's ports to each model alone, checks every port bit
for name and direction, and times the model with the three port clocks and no external delay.
On the models of run ``signoff6`` it found 500 of 500 port bits at every corner and gave:

==========  ==================  ==================  ==================
Clock       SS setup / hold     TT setup / hold     FF setup / hold
==========  ==================  ==================  ==================
clk_core    138 ends, 528.2 /   138 ends, 634.1 /   138 ends, 694.0 /
            132.2 ps            91.4 ps             65.9 ps
clk_fh      203 ends, 1,677.4   203 ends, 1,930.4   203 ends, 2,067.5
            / 75.1 ps           / 53.6 ps           / 37.7 ps
hclk        62 ends, 3,429.4 /  62 ends, 3,591.9 /  62 ends, 3,685.6 /
            72.3 ps             52.7 ps             38.3 ps
==========  ==================  ==================  ==================

``hclk`` has fewer ends than AHB ports, because the unread address, transfer and write data bits
and the constant read data bits have no arc. The check was seen to fail on a bad input once, on
the models of run ``signoff4``: with ``out_tvalid`` renamed in a copy of that run's
``crg_SS.lib``, given to the check in ``VIEW_LIBERTY`` with a run folder of its own, it reported
499 of 500 port bits matched and an unknown model pin, and exited 1. ``flow/views.tcl`` has not
changed since, and that test was not repeated on run ``signoff6``.

Not checked in this build: LVS of ``crg_lvs.v`` against ``crg.gds``, a read of the hand-off SDC by
the sign-off, and any use of the models in a chip. Every arc that ends at or starts from an SRAM
rests on the platform's typical-only SRAM Liberty, at every corner, and is an estimate.
