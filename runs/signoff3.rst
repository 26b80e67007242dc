Run signoff3: make signoff with the H-tree clock and the setup repair, from a clean checkout
============================================================================================

Run ``signoff3`` is ``make signoff SIGNOFF_RUN=signoff3 THREADS=10`` in a fresh clone of commit
53006c0, with ``build/`` empty, started at 21:25 on 2026-12-24. It is the first ``make signoff``
with the clock tree of run ``htree4s`` as the flow's default (copied unit gates, H-trees below the
cluster gates, branch balance with BUFx2 LVT cells; ``ctsfix4.rst``) and with the setup repair in
the slow session of the repair on the routed block. The sign-off step ran with ``--record``. The
verdict lines and the summary of ``make signoff`` are in ``signoff3-signoff.txt`` and the worst
path of each mode, corner and check in ``signoff3-worst-paths.txt``.

Flow
----

=================  ======  =========  ========  =========  ========  ===  ===========  ========
Stage              Corner  WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Cells (µm²)  Ends at
=================  ======  =========  ========  =========  ========  ===  ===========  ========
synthesis          \-      \-         \-        \-         \-        \-   \-           3 min
detail place       SS      \-         \-        \-         \-        \-   53%          18 min
clock tree         SS      +13.6      0         +8.6       \-        \-   15,047       36 min
global route       SS      +13.3      0         +9.9       0         \-   15,061       40 min
hold repair        FF      +168.6     0         +2.6       0         \-   15,423       45 min
detailed route     SS      +6.2       0         -1.3       0         0    15,423       79 min
repair, slew/setup SS      +11.1      0         -1.3       \-        \-   15,437       83 min
repair, hold       FF      +167.5     0         +5.4       0         0    15,713       117 min
final              SS      +2.5       0         +4.0       \-        \-   15,713       121 min
GDS                \-      \-         \-        \-         \-        \-   \-           123 min
=================  ======  =========  ========  =========  ========  ===  ===========  ========

The clock tree stage gave run ``htree4p``'s figures exactly (at eight threads there, ten here).
Detailed routing took 7 ps of setup from the global-route estimate; the slow repair session
inserted 75 buffers on 49 nets for slew and swapped one cell's threshold for setup, and the fast
session added 3,778 hold buffers. The repair's detailed route took 26 minutes with a peak of
20.3 GB and ended with no marker.

Sign-off
--------

The sign-off took 43 minutes, set by the rtl check. It ended **SIGNOFF FAIL** on one check,
electrical, with no pending row for it: signal slew at the test-enable (SE) pins of the copied
unit gates, 1,173 pins over 320 ps at SS, worst 582.4 ps (597.5 ps at FF), in both modes. The
slow repair session held ``scan_en`` and ``test_mode`` by the functional case analysis, so it did
not time those nets on the routed wires; the flow now lifts it there (run ``signoff3e``, below).
Every other check passes: setup in ``func`` at SS +2.5 ps, worst hold +1.7 ps (shift, FF), and
clocks passes all 28 items, so clock pin slew is within 60 ps at TT with the new tree. The rtl
check notes that 8 of 69,429 compare points rest on 20,000 random cycles rather than a proof.

Own scripts
-----------

=================  ========  ====================================================================
Script             Result    Figure
=================  ========  ====================================================================
scan shift         PASS      32 chains return the flushed pattern
four-state         PASS      no control output unknown after reset
clock tree         FAIL      table below: clk_core insertion and one pair at SS
SLVT share         PASS      6.1% of 90,900 standard cells (limit 28%)
outline            PASS      starting utilization 52.97%, height 1.6001 times the width
idle power         PASS      1.755 against 15.914 mW, 11.0% (limit 15%)
=================  ========  ====================================================================

=====================  =========================  =========================
Clock tree             SS                         FF
=====================  =========================  =========================
Skew clk_core          45.3 ps                    29.0 ps
Skew clk_div2          48.7 ps                    34.1 ps
Skew clk_div4          69.8 ps                    50.8 ps
Skew clk_fh            60.6 ps                    29.8 ps
Skew hclk              6.5 ps                     3.6 ps
Insertion clk_core     401.9 ps (limit 350)       264.4 ps
Insertion clk_div2     404.7 ps (limit 420)       264.0 ps
Insertion clk_div4     414.8 ps (limit 420)       278.9 ps
Worst pair             45.3 ps (limit 40)         29.7 ps
=====================  =========================  =========================

Against run ``signoff2`` every skew now meets 80 ps, the divided clocks meet their insertion
limit, and the pairs fall from 75.7 to 45.3 ps at SS. The one pair over 40 ps launches at
``u_clock_reset.u_fifo_reset_core.reset`` (clk_core, 401.3 ps) and captures at
``u_parser.set_cfi[0]`` (clk_div2, 356.0 ps); every other pair class is within 32.2 ps. On
estimated wires at the tree the same class was within 28.4 ps, so the routed clock wires moved
these branches apart. clk_core insertion misses by 52 ps (``ctsfix4.rst`` gives where it goes).
Both misses stand in ``signoff/pending`` with these figures.

Idle power passes at 11.0%, but against run ``signoff2`` full-load standard-cell power rose from
11.058 to 15.914 mW and idle from 1.599 to 1.755 mW: the clock group takes 10.447 mW at full load
against 5.592 mW, for the H-tree buffers, the first-level buffers and the copied gates
(``ctsfix4.rst`` gives the split for run ``htree4s``). The ``clock tree`` figures were read
from the report that ``make signoff`` ran; the hand-off views were not built for this run.

Run signoff3e: the repair with the test-enable nets
---------------------------------------------------

Run ``signoff3e`` took run ``signoff3``'s ``10_detail_route.odb`` and ``1_2_yosys.v`` into a
folder of its own and ran the flow from the repair on (``make gds RUN=signoff3e THREADS=8``)
with commit 568d579, which lifts the case analysis on ``scan_en`` and ``test_mode`` for the slow
session's slew repair. That session repaired 95 nets with 112 buffers (49 nets and 75 buffers in
``signoff3``), the fast session added 3,787 hold buffers, and the second route ended with no
marker (15,726 µm² of cells). ``signoff run signoff/crg.toml --only electrical,slack -j 14 -D
run=signoff3e`` with its own output folder, which is not a sign-off of record, then gave:

- electrical: still failing, 657 pins over 320 ps at SS (1,173 in ``signoff3``), worst 609.3 ps
  at ``_117240__copy3/SE``, whose net has 85 loads over 36 × 49 µm behind a BUFx24. Why the
  repair left these nets was not found in this run.
- slack: setup in ``func`` at SS -1.7 ps on one endpoint (``u_mapper.u_merge.merge_data[7]``,
  from ``u_mapper.u_window_read.data_read[0]``), which the slow session had left at +11.1 ps; the
  hold buffers and the second route took 12.8 ps from it. Every other slack item passes.

Both stand in ``signoff/pending`` with these figures, because the flow on ``main`` repeats this
run. The other checks were not run on ``signoff3e``.
