Run signoff2: make signoff with the repair stage, from a clean checkout
=======================================================================

Run ``signoff2`` is ``make signoff SIGNOFF_RUN=signoff2 THREADS=11`` in a fresh clone of commit
aebc48d, with ``build/`` empty, started at 15:02 and ended at 17:49 on 2026-12-24 (2 h 47 min). It
is the first ``make signoff`` whose flow holds the repair on the routed block (``flow/eco.tcl``,
recorded in ``eco.rst``). The sign-off step ran with ``--record``; the ``runs/signoff.csv`` that it
wrote equals the one of run ``eco3``. The verdict lines and the summary of ``make signoff`` are in
``signoff2-signoff.txt``, the worst path of each mode, corner and check in
``signoff2-worst-paths.txt``, and ``layout.png`` and ``congestion.png`` are now this run's
(``make pictures RUN=signoff2``).

Flow
----

=================  ======  =========  ========  =========  ========  ===  ===========  ========
Stage              Corner  WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Cells (µm²)  Ends at
=================  ======  =========  ========  =========  ========  ===  ===========  ========
synthesis          \-      \-         \-        \-         \-        \-   \-           2 min
detail place       SS      \-         \-        \-         \-        \-   53%          16 min
clock tree         SS      +13.4      0         +8.8       \-        \-   14,737       25 min
global route       SS      +11.7      0         +7.6       0         \-   14,768       30 min
hold repair        FF      +146.7     0         +0.4       0         \-   15,508       41 min
detailed route     SS      +15.9      0         +5.6       0         0    15,508       69 min
repair, slew       SS      +15.9      0         +5.6       \-        \-   15,520       72 min
repair, hold       FF      +150.9     0         +4.4       0         0    15,914       101 min
final              SS      +9.3       0         +14.1      \-        \-   15,914       105 min
GDS                \-      \-         \-        \-         \-        \-   \-           107 min
=================  ======  =========  ========  =========  ========  ===  ===========  ========

Every figure of the flow equals that of runs ``signoff`` (up to the detailed route, at 12 threads)
and ``eco3`` (the repair, at 10 threads), so the flow repeated exactly across these thread counts.
The repair's detailed route took 21 minutes with a peak of 19.5 GB.

Sign-off
--------

The sign-off took 40 minutes, set by the rtl check. It ended **SIGNOFF OPEN**: 27 checks pass, six
are not applicable, and only clocks is open, on the pending row for clock pin slew: 21 of 21,498
clock pins over 60 ps at TT, worst 65.5 ps at ``u_mapper.g_map[1].u_map.rows[82][22]``. Hold and
signal slew pass in both modes at every corner (worst hold +4.4 ps at FF), setup in ``func`` at SS
is +9.3 ps, the rtl, equiv, drc, lvs, ir and gatesim checks pass.

Own scripts
-----------

``make signoff`` ran every own script on this run's ``final.odb`` and ended with ``signoff: FAIL``
on the clock tree report alone:

=================  ========  ====================================================================
Script             Result    Figure
=================  ========  ====================================================================
scan shift         PASS      32 chains return the flushed pattern
four-state         PASS      no control output unknown after reset
clock tree         FAIL      table below
SLVT share         PASS      9.8% of 99,370 standard cells (limit 28%)
outline            PASS      starting utilization 52.97%, height 1.6001 times the width
idle power         PASS      1.599 against 11.058 mW, 14.5% (limit 15%)
=================  ========  ====================================================================

=====================  =========================  =========================
Clock tree             SS                         FF
=====================  =========================  =========================
Skew clk_core          125.6 ps                   85.3 ps
Skew clk_div2          78.9 ps                    57.7 ps
Skew clk_div4          141.6 ps                   82.6 ps
Skew clk_fh            81.1 ps                    56.3 ps
Insertion clk_core     455.6 ps (limit 350)       297.5 ps
Insertion clk_div2     450.5 ps (limit 420)       295.0 ps
Insertion clk_div4     503.7 ps (limit 420)       316.4 ps
Worst pair             75.7 ps (limit 40)         51.7 ps
=====================  =========================  =========================

Every miss stands in ``signoff/pending`` with this run's figure. The hand-off views
(``make views``) were not built for this run.
