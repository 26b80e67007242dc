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

Views of run signoff22-rel17
----------------------------

The views below were built from the routed database of the ECO of release 1.7 in run
``signoff22-rel17``, from the release run ``signoff22`` (``make signoff`` of commit f282ca3 from a
clean clone, twelve threads), in its run folder in the tree of release 1.7, with ``make
rel17_views REL17_RUN=signoff22 THREADS=1``, which runs ``make -j3 views views_check`` there with
the run's ``final.odb`` and ``final.gds`` marked up to date under the tree's real path. It ran up
to three sessions at a time and took about 4 min (its files were written from 08:31 to 08:35),
after the sign-off of the run, and ``views_check`` passed at every corner. The figures come from
``scripts/view_figures.py`` on the run folder. Against the views of release 1.6 (run
``signoff21``, described in this file at tag ``v1.6``), ``scripts/view_figures.py`` printed the
same pins, straps, arcs, clock tree paths and ``views_check`` figures, the SPEF holds the two nets
that the ECO adds, and only the file sizes below differ. The views of release 1.5 (run
``signoff17``), release 1.2 (run ``signoff12``) and release 1.1 (run ``signoff6``) are described
at tags ``v1.5``, ``v1.2`` and ``v1.1``.

The TT column of the clock tree figures in the integration notes came from
``scripts/clock_tree_report.tcl`` with ``CORNER=TT``, run once on the ``final.odb`` of run
``signoff21``, which met every limit at TT (``clk_core`` 263.2 ps, worst pair 31.2 ps). The ECO
touches no clock net, and its SS and FF reports on the database of ``signoff22-rel17`` equal
those of ``signoff21`` but for the path of the database.

======================  =============  ====================================================
View                    Size (bytes)   Run ``signoff22-rel17``
======================  =============  ====================================================
``crg.gds``             168,658,994    copy of ``final.gds``
``crg.lef``             79,260         154.224 × 246.780 µm, 500 signal pins (west and
                                       east on M4, south and north on M5), ``clk_core``
                                       at the middle of the east edge, VDD and VSS as
                                       7 straps each on M9, obstruction on M1 to M9;
                                       byte for byte that of runs ``signoff17`` and
                                       ``signoff21``
``crg.v``               12,441,160     83,956 instances; fill and ``TAPCELL_ASAP7_75t_L``
                                       left out
``crg_lvs.v``           42,837,435     429,539 fill and 7,017 tap cells included
``crg_SS.lib``          355,250        259 setup, 253 hold, 175 clock-to-output and 7
                                       combinational arcs, and a min and max clock tree
                                       path on each of ``clk_core``, ``clk_fh``, ``hclk``
``crg_TT.lib``          354,606        the same arcs at 0.70 V, 25 °C
``crg_FF.lib``          354,304        the same arcs at 0.77 V, 0 °C
``crg_<corner>.spef``   197,897,112    84,570 nets. The three files differ only in their
                                       header, because ASAP7 has one set of extraction
                                       rules.
``crg_func.sdc``        225,157        5 clocks, 984 port delay lines, 8 max delays and
                                       1 min delay, 5 hold false paths, 8 derates, 2 case
                                       analyses
``crg_shift.sdc``       220,552        3 clocks at 10 ns, 984 port delay lines, 5 max
                                       delays, 3 hold false paths
======================  =============  ====================================================

The combinational arcs run from the raw resets to the readies, to ``out_tvalid``, and to
``ahb_hreadyout`` and ``ahb_hresp``. The min delay of 0 and a max delay of 1,000 ps hold the raw
``hresetn`` path into the AHB slave's ``taken``, ``state``, ``ready_out`` and ``response_error``
registers to its 1 ns window. The models carry
VDD and VSS as plain input pins without arcs, because ``write_timing_model`` writes every port of
the database. Leave them unconnected in a signal netlist. The clock tree paths of the models of
run ``signoff22-rel17`` (rising edge, ps), which count from the clock port without a driving cell:

==========  ===============  ===============  ===============
Clock       SS min / max     TT min / max     FF min / max
==========  ===============  ===============  ===============
clk_core    245.2 / 301.4    185.8 / 238.9    152.7 / 206.1
clk_fh      173.4 / 212.6    136.5 / 176.6    115.2 / 159.4
hclk        54.1 / 80.6      43.0 / 62.9      37.2 / 53.8
==========  ===============  ===============  ===============

``views_check`` links a wrapper of the netlist's ports to each model alone, checks every port bit
for name and direction, and times the model with the three port clocks and no external delay.
On the models of run ``signoff22-rel17`` it found 500 of 500 port bits at every corner and gave:

==========  ==================  ==================  ==================
Clock       SS setup / hold     TT setup / hold     FF setup / hold
==========  ==================  ==================  ==================
clk_core    138 ends, 517.2 /   138 ends, 619.3 /   138 ends, 676.9 /
            102.9 ps            84.4 ps             72.7 ps
clk_fh      203 ends, 1,871.4   203 ends, 2,091.5   203 ends, 2,209.4
            / 70.0 ps           / 68.7 ps           / 61.7 ps
hclk        62 ends, 3,361.1 /  62 ends, 3,548.4 /  62 ends, 3,655.7 /
            74.7 ps             54.3 ps             39.4 ps
==========  ==================  ==================  ==================

``hclk`` has fewer ends than AHB ports, because the unread address, transfer and write data bits
and the constant read data bits have no arc. The check was seen to fail on a bad input once, on
the models of run ``signoff4``: with ``out_tvalid`` renamed in a copy of that run's
``crg_SS.lib``, given to the check in ``VIEW_LIBERTY`` with a run folder of its own, it reported
499 of 500 port bits matched and an unknown model pin, and exited 1. ``flow/views.tcl`` has not
changed since, and that test was not repeated on later runs. ``scripts/view_figures.py`` was seen
to exit 1 on a copy of the views of run ``r15a`` with one clock tree path renamed in
``crg_TT.lib``.

Not checked in this build: LVS of ``crg_lvs.v`` against ``crg.gds`` outside the sign-off, a read
of the hand-off SDC by the sign-off, and any use of the models in a chip. Every arc that ends at
or starts from an SRAM rests on the platform's typical-only SRAM Liberty, at every corner, and is
an estimate.
