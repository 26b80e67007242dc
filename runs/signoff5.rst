Runs signoff5 and signoff5t
===========================

Run ``signoff5`` is ``make signoff`` of commit 72d93c7 from a clean clone, at eight threads: the
clk_core pin at the middle of the east edge, SLVT unit gate copies, and the branch balance on
the legalized tree without overshoot (``insertion.rst``). It took 3 h 10 min. Run ``signoff5t``
is the routed database of ``signoff5`` (``10_detail_route.odb``) taken through the routed repair
of commit 1ef417f, which adds the insertion trim, then ``final`` and the GDS, at six threads, and
judged by ``signoff run signoff/crg.toml -D run=signoff5t --record`` and the own scripts, each
started by hand in that order. Commit 1ef417f changes nothing upstream of the routed repair, so
a ``make signoff`` of it repeats ``signoff5`` up to the detailed route; it was not run.

Results
-------

=================================  =====================  =====================
Figure                             ``signoff5``           ``signoff5t``
=================================  =====================  =====================
Sign-off                           FAIL (slack,           FAIL (electrical)
                                   electrical)
Setup, func SS                     -3.5 ps (6 output      +6.7 ps
                                   ports)
Hold, both modes, SS / FF          -0.9 / +0.5 ps         +0.4 / +0.7 ps
Signal slew at SS / FF             38 / 75 pins over,     12 / 75 pins over,
                                   328.7 / 362.6 ps       322.2 / 354.0 ps
clk_core insertion, SS             353.9 ps, **miss**     343.9 ps
clk_div2 / clk_div4 insertion, SS  345.3 / 349.4 ps       344.9 / 349.4 ps
Insertion at FF, core/div2/div4    235.0/230.4/231.7 ps   227.7/230.0/231.7 ps
Skew at SS, core/div2/div4         50.9/39.8/42.9 ps      41.6/41.6/42.7 ps
Worst pair, SS / FF                31.9 / 20.1 ps         29.9 / 18.9 ps
Scan shift, four-state             PASS, PASS             PASS, PASS
SLVT share, outline                10.1%, PASS            10.1%, PASS
Idle power against full load       13.1% (2.095 against   13.1% (2.097 against
                                   16.010 mW)             15.979 mW)
=================================  =====================  =====================

Flow of ``signoff5`` at SS (the flow's own figures, from ``reports/run_table.txt``)::

    8_cts            SS  setup WNS     11.4 ps  TNS        0.0 ps  hold WNS     9.2 ps
    10_detail_route  SS  setup WNS      5.4 ps  TNS        0.0 ps  hold WNS     7.7 ps  DRC 0
    10_1_eco_design  SS  setup WNS     21.4 ps  TNS        0.0 ps  hold WNS     7.7 ps
    final            SS  setup WNS     -0.5 ps  TNS       -0.5 ps  hold WNS     6.0 ps

clk_core insertion
------------------

At the tree ``signoff5`` read 349.7 ps on clk_core and 350.0 ps on both divided clocks on
estimated wires, against 405 to 412 ps for the tree of ``signoff4``. On the routed wires of
its detailed route clk_core reached 355.2 ps. The latest sinks were output FIFO registers
behind one balance cell (30.2 ps) that the balance had set on estimated wires; without it
their path took 325.0 ps. 278 clk_core sinks were over 344 ps, every one behind a balance cell.
The insertion trim of ``signoff5t`` removed 25 balance cells in two rounds::

    clock trim: insertion round 0, 280 registers over their target, at most 11.2 ps, 12 balance cells to remove
    clock trim: insertion round 1, 95 registers over their target, at most 5.6 ps, 13 balance cells to remove
    clock trim: insertion round 2, 0 registers over their target, at most 0.0 ps, 0 balance cells to remove

and the clock tree report of ``signoff5t`` meets every figure at SS and FF.

The new misses
--------------

Setup at SS and the slew misses come from one net. The output stream's slot select,
``u_mapper.u_out_fifo.slot_read``, reaches the output multiplexer of all 136 east pins through
a BUFx10 and a BUFx24 (``place7382``) that drives 118 loads and 98.1 fF. The far loads see
328.7 ps of slew at SS, and a NAND2 behind it takes 169 ps, so the path to ``out_tdata[78]``
misses by 3.5 ps::

     8   19.7628    0.0307    0.0430    0.4378 v place7383/Y (BUFx10_ASAP7_75t_L)
   118   98.0872    0.0265    0.0697    0.5075 v place7382/Y (BUFx24_ASAP7_75t_L)
     1    0.5812    0.0931    0.1694    0.6769 ^ _070120_/Y (NAND2x1_ASAP7_75t_SL)

The same path was the worst of ``signoff4`` at +29.1 ps, where the select reached its loads
through BUFx8 cells of at most 52 loads (44.5 fF). In ``signoff5`` the placement's buffering
made one BUFx24 of 118 loads. The routed repair left +21.4 ps on the path and the second route
took 21.9 ps away. The output pins now stand in two groups on either side of the clk_core pin,
so the select's loads span both, which is the likely cause. It was not shown by a run. The fix
at the cause is a copy of the select register for each group of output lanes, as for the data
FIFO head, and it was not made.

The hold miss is one path from the port ``scan_in[30]`` to the SI pin of
``u_desc_fifo.write_bin[1]``, 0.9 ps at SS in both modes. Hold is repaired at FF only after
routing.

In ``signoff5t`` the second route left the slot select path at +6.7 ps, and the slew misses
moved to the 80 loads of another BUFx24 (``place4782``, fed by a BUFx8 of six loads), 2.2 ps
over at SS and 34.0 ps over at FF. The routed repair repairs slew at SS only, with a 10% margin,
and the block is routed again after it, so a net near the limit can cross it at either corner.

Not done
--------

A ``make signoff`` of commit 1ef417f was not run, so ``signoff5t`` is the only run of that
commit's routed repair. No fix for the two high-fanout nets was tried. Views of these runs were
not built.
