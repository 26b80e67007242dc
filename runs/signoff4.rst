Run signoff4: make signoff with the test-enable trees, the clock trim and the head copies
=========================================================================================

Run ``signoff4`` is ``make signoff SIGNOFF_RUN=signoff4 THREADS=10`` in a fresh clone of commit
815e080, with ``build/`` empty, started at 03:44 on 2026-12-25. During the detailed route the
clone was fast-forwarded to commit 7790722, which changes only ``flow/eco.tcl`` (the clock trim
runs before the placement estimate is loaded, see ``closure.rst``), so the stages from the repair
on the routed block, the sign-off and the own scripts ran at 7790722. No stage before the repair
reads that file, and the clone had no local change at any time. The verdict lines and the
summary of ``make signoff`` are in ``signoff4-signoff.txt``, and the worst path of each mode,
corner and check in ``signoff4-worst-paths.txt``. Against run ``signoff3`` it adds the pointer
copies of the data FIFO head, the test-enable trees, the hold margin of 10 ps before routing,
the setup margin of 20 ps in the routed repair, the clock trim on the routed wires, and the
coding-time trials of the testbench.

Flow
----

=================  ======  ========  ========  =========  ========  ===  ===========  =======
Stage              Corner  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells (µm²)  Ends at
=================  ======  ========  ========  =========  ========  ===  ===========  =======
synthesis          \-      \-        \-        \-         \-        \-   \-           2 min
detail place       SS      \-        \-        \-         \-        \-   53%          18 min
clock tree         SS      +10.8     0         +8.7       \-        \-   14,639       36 min
global route       SS      +10.1     0         +10.0      0         \-   14,652       39 min
hold repair        FF      +206.4    0         -1.9       0         \-   15,446       54 min
detailed route     SS      +20.5     0         -13.0      0         0    15,446       89 min
repair, setup      SS      +20.5     0         -13.0      \-        \-   15,454       95 min
repair, hold       FF      +214.9    0         +3.9       0         0    15,472       126 min
final              SS      +21.4     0         +13.9      \-        \-   15,472       129 min
GDS                \-      \-        \-        \-         \-        \-   \-           131 min
=================  ======  ========  ========  =========  ========  ===  ===========  =======

The tree stage built the ``scan_en`` tree with 2,670 buffers and 13 repeaters and the
``test_mode`` tree with 4. The hold repair before routing added 10,892 buffers and left one
shift-mode scan input path at -1.9 ps at FF (RSZ-0064). Detailed routing gained 10 ps of setup
on the global-route estimate (it lost 7 ps in ``signoff3``); its -13.0 ps of hold at SS is a
``clk_fh`` scan input (``u_desc_fifo.entry[6][41]/SI``) that the fast session repaired. In the
routed repair the clock trim swapped 4 balance cells (worst pair 37.7 ps, then within 34 ps),
the slow session added 46 buffers on 31 nets for slew, and the fast session found 247 endpoints
under its 8 ps hold margin and added 242 buffers (3,778 in ``signoff3``). The second route ended
with no marker.

Sign-off
--------

The sign-off ran with ``--record`` and ended **SIGNOFF PASS**: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Setup in ``func`` at SS is
+29.1 ps (``u_mapper.u_out_fifo.slot_read`` to ``out_tdata[43]``), the worst hold +3.9 ps (FF,
both modes), electrical passes all 13 items with the test-enable trees, and the rtl check took
38 minutes. The coding time is 2,442.7 ns and the full-load power 74.7 mW with the SRAMs. The
figures are in ``signoff.csv``.

Own scripts
-----------

``make signoff`` ran each own script after the sign-off and ended FAIL on the clock tree report
alone, after 3 hours 10 minutes in all (peak 19.7 GB).

==========  ======  ======================================================================
Script      Result  Figure
==========  ======  ======================================================================
scan shift  PASS    32 chains return the flushed pattern (21,554 flops, longest 736)
four-state  PASS    no control output unknown after reset
clock tree  FAIL    clk_core insertion 405.5 ps at SS (limit 350); skew, divided insertion
                    and pairs pass (worst pair 32.5 ps at SS)
SLVT share  PASS    6.5% of 92,571 standard cells (limit 28%)
outline     PASS    starting utilization 53.15%, height 1.6001 times the width
idle power  PASS    1.857 against 15.274 mW, 12.2% (limit 15%)
==========  ======  ======================================================================

=====================  =========================  =========================  =========================
Clock tree             SS                         TT                         FF
=====================  =========================  =========================  =========================
Skew clk_core          51.5 ps                    37.8 ps                    32.5 ps
Skew clk_div2          50.6 ps                    36.9 ps                    29.5 ps
Skew clk_div4          46.7 ps                    34.4 ps                    31.3 ps
Skew clk_fh            54.2 ps                    40.0 ps                    33.4 ps
Skew hclk              6.6 ps                     4.9 ps                     3.9 ps
Insertion clk_core     405.5 ps (limit 350)       313.8 ps                   267.4 ps
Insertion clk_div2     403.3 ps (limit 420)       311.6 ps                   263.1 ps
Insertion clk_div4     401.1 ps (limit 420)       311.7 ps                   267.1 ps
Worst pair             32.5 ps (limit 40)         25.5 ps                    21.6 ps
=====================  =========================  =========================  =========================

The SS and FF columns were read from ``scripts/clock_tree_report.tcl`` run on this database
beside the sign-off, and agree with the report that ``make signoff`` ran; the TT column was run
the same way for the integration guide and is not part of ``make signoff``. Every pair class now
meets 40 ps at SS (45.3 ps in ``signoff3``): the worst is clk_div4
``u_mapper.u_sequencer.issue_address[6]`` against the clk_div2 SRAM
``u_mapper.u_store.g_macro[4]``. clk_core insertion still misses by 55.5 ps; ``closure.rst``
gives where the delay goes and the attempts, and the miss stands in ``signoff/pending``.

Setup classes at the tree
-------------------------

The 200 worst setup endpoints of each path group at SS after the tree (``8_cts.odb``, estimated
wires), grouped by launching and capturing unit, against run ``setree`` (the tree of
``signoff3``'s placement, without the head copies):

===========================================================  ==============  =================
Launch to capture                                            ``setree``      ``signoff4``
===========================================================  ==============  =================
``u_mapper.u_window_read`` to ``u_mapper.u_merge``           42 at +9.6 ps   none of the worst
``u_mapper.u_window_read`` to ports and unit gates           27 at +9.5 ps   54 at +7.9 ps
``u_mapper.u_out_fifo`` to ports and unit gates              54 at +4.8 ps   21 at +14.4 ps
``u_clock_reset.u_fifo_reset_core`` to ports and unit gates  8 at +7.0 ps    17 at +17.9 ps
``u_mapper.u_out_fifo`` to ``u_mapper.u_out_fifo``           37 at +23.0 ps  12 at +24.1 ps
``u_mapper.u_window_read`` to ``u_mapper.u_window_read``     not listed      110 at +21.4 ps
===========================================================  ==============  =================

The head copies took the merge class out of the worst endpoints. The class that now leads ends
at the clock-gating check of the copied unit gates (cells at the top of the netlist, hence
"unit gates" above): an enable from ``u_window_read`` reaches up to
ten copies of one gate over the core through one net (245 ps of slew at the tree), and each copy
is clocked about 125 ps before its registers. It is structural, from the gate copies, and was
not changed in this run; after routing and the repair, the worst ``func`` SS path is the output
port path above (+29.1 ps), so the +30 ps aim is missed by 0.9 ps at the sign-off and by 19 ps
at the tree.

What was not run
----------------

The hand-off views were built from this database after the sign-off step had started
(``views.rst``). The TT clock tree figures above and the classes were run outside
``make signoff``.
