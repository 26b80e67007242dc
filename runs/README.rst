Flow runs
=========

Each run builds the block in its own folder, ``build/flow/<run>/``, with ``make <stage> RUN=<run>``.
The stages write ``1_synth.odb`` to ``final.odb`` and ``final.gds`` there, with their logs in ``logs/`` and
the timing reports in ``reports/``. Timing is taken at the slow corner (SS, 0.63 V, 100 °C) in the
``func`` mode with ideal clocks, OCV derates and uncertainty, from ``constraints/func.sdc``. The SRAM
timing rests on typical-only Liberty, so every path through an SRAM is an estimate.

Run table
---------

WNS and TNS are the setup figures of the worst clock. Hold is the worst hold slack before the clock
tree, which is fixed only after it. Overflow is the global placer's final density overflow. Area is
``report_design_area`` (cells and SRAMs) where it was reported, otherwise the placer's cell area.

=================  ========  ============  ========  ========  =========  ===  ====================
Run                Carriers  Stage         WNS (ps)  TNS (ps)  Hold (ps)  DRC  Area (µm²)
=================  ========  ============  ========  ========  =========  ===  ====================
nc2                2         synthesis     \-        \-        \-         \-   61,658 logic cells
nc3                3         synthesis     \-        \-        \-         \-   72,595 logic cells
main, first count  4         synthesis     \-        \-        \-         \-   82,016 logic cells
main, 4 carriers   4         global place  -29.7     -1,376.5  -6.3       \-   21,779 cells (0.10)
main, 4 carriers   4         detail place  +2.9      0         -6.5       \-   not reported
main, 2 carriers   2         global place  +19.7     0         -6.1       \-   15,515 cells (0.099)
main, 2 carriers   2         detail place  +16.7     0         -6.2       \-   19,438, 53%
freeze             2         synthesis     \-        \-        \-         \-   64,151 logic cells
freeze             2         global place  -98.9     -1,589.2  -6.2       \-   19,343, 53% (0.100)
freeze             2         detail place  0.0       0         -6.3       \-   19,353, 53%
freeze2            2         detail place  +6.4      0         -8.9       \-   19,368, 53%
freeze2            2         clock tree    +12.9     0         +5.9       \-   14,399 cells
freeze2            2         global route  +12.5     0         +8.8       0    14,432 cells
freeze2            2         detail route  +52.1     0         -43.0      0    15,218 cells
freeze2            2         sign-off      +17.0     0         -266.5     0    FAIL, see freeze2.rst
signoff            2         clock tree    +13.4     0         +8.8       \-   14,737 cells
signoff            2         global route  +11.7     0         +7.6       0    14,768 cells
signoff            2         detail route  +15.9     0         +5.6       0    15,508 cells
signoff            2         sign-off      +15.9     0         -7.1       0    FAIL, see signoff.rst
eco1               2         repair        +7.5      0         -9.9       0    15,909 cells
eco3               2         repair        +9.3      0         +4.4       0    15,914 cells
eco3               2         sign-off      +9.3      0         +4.4       0    FAIL, see eco.rst
signoff2           2         clock tree    +13.4     0         +8.8       \-   14,737 cells
signoff2           2         detail route  +15.9     0         +5.6       0    15,508 cells
signoff2           2         repair        +9.3      0         +4.4       0    15,914 cells
signoff2           2         sign-off      +9.3      0         +4.4       0    OPEN, see signoff2.rst
signoff3           2         clock tree    +13.6     0         +8.6       \-   15,047 cells
signoff3           2         detail route  +6.2      0         -1.3       0    15,423 cells
signoff3           2         repair        +2.5      0         +5.4       0    15,713 cells
signoff3           2         sign-off      +2.5      0         +1.7       0    FAIL, see signoff3.rst
signoff3e          2         repair        -1.7      -1.7      +3.7       0    15,726 cells
setree             2         clock tree    +12.0     0         +6.9       \-   14,863 cells
setree             2         detail route  +9.7      0         +7.3       0    15,670 cells
setree             2         repair, SS    +20.7     0         +4.2       \-   15,686 cells
signoff4           2         clock tree    +10.8     0         +8.7       \-   14,639 cells
signoff4           2         detail route  +20.5     0         -13.0      0    15,446 cells
signoff4           2         repair        +21.4     0         +13.9      0    15,472 cells
signoff4           2         sign-off      +29.1     0         +3.9       0    PASS, see signoff4.rst
e1                 2         clock tree    +12.5     0         +8.7       \-   14,625 cells
e4                 2         clock tree    +14.1     0         +8.7       \-   14,605 cells
e5                 2         clock tree    +12.2     0         +9.4       \-   14,564 cells
e5                 2         global route  +10.1     0         +10.0      0    14,579 cells
signoff5           2         clock tree    +11.4     0         +9.2       \-   14,610 cells
signoff5           2         detail route  +5.4      0         +7.7       0    15,398 cells
signoff5           2         repair        -0.5      0         +6.0       0    15,422 cells
signoff5           2         sign-off      -3.5      0         -0.9       0    FAIL, see signoff5.rst
signoff5t          2         repair        -0.6      0         +6.9       0    15,430 cells
signoff5t          2         sign-off      +6.7      0         +0.4       0    FAIL, see signoff5.rst
fo1                2         clock tree    -338.4    -13,786   +9.4       \-   14,678 cells
fs1                2         detail place  +21.2     0         \-         \-   not reported
fs1                2         global route  +10.4     0         +10.0      0    14,798 cells
signoff6           2         clock tree    +11.9     0         +8.8       \-   14,789 cells
signoff6           2         detail route  +24.0     0         +4.6       0    15,574 cells
signoff6           2         repair        +27.4     0         +8.5       0    15,602 cells
signoff6           2         sign-off      +27.4     0         +2.9       0    PASS, see signoff6.rst
signoff8           2         clock tree    +11.1     0         +8.8       \-   14,852 cells
signoff8           2         global route  +15.8     0         +10.9      0    14,780 cells
signoff8           2         detail route  +16.1     0         +6.6       0    14,850 cells
cp2                2         clock tree    +16.2     0         \-         \-   not read
cp3                2         clock tree    +14.6     0         \-         \-   14,289 cells
cp4                2         clock tree    +12.3     0         \-         \-   14,659 cells
signoff9           2         clock tree    +10.3     0         +9.9       \-   14,221 cells
signoff9           2         global route  +12.7     0         -0.9       0    14,082 cells
signoff9           2         detail route  +21.0     0         +13.7      0    14,137 cells
signoff9           2         repair        +21.8     0         +16.8      0    14,187 cells
signoff9           2         sign-off      +21.8     0         +9.8       0    FAIL, see release-1.2.rst
cp6                2         clock tree    +10.7     0         +9.9       \-   14,216 cells
cp7                2         clock tree    +12.8     0         +9.9       \-   14,207 cells
cp8                2         clock tree    +11.7     0         +8.9       \-   14,648 cells
signoff12          2         clock tree    +11.7     0         +8.9       \-   14,648 cells
signoff12          2         global route  +12.7     0         +10.5      0    14,604 cells
signoff12          2         detail route  +17.7     0         -10.9      0    14,662 cells
signoff12          2         repair        +30.1     0         +31.7      0    14,713 cells
signoff12          2         sign-off      +30.1     0         +9.1       0    PASS, see release-1.2.rst
eco-a              2         ECO           -22.3     -184.6    +31.7      \-   14,713 cells, trial
eco-b              2         ECO           +1.8      0         +31.7      \-   14,713 cells, trial
eco-c              2         ECO           +12.5     0         +31.7      \-   14,713 cells, trial
eco-d              2         ECO           +31.0     0         +31.7      \-   FAIL frozen, lvs, drc
eco-e              2         ECO           +23.0     0         +31.7      \-   14,713 cells, trial
eco-f              2         ECO           +21.4     0         +31.7      \-   14,713 cells, trial
eco-g              2         ECO           +14.4     0         +31.7      \-   14,713 cells, trial
eco-h              2         ECO           +29.6     0         +31.7      \-   PASS (crg_eco)
signoff13          2         repair        +30.1     0         +31.7      0    14,713 cells, as signoff12
signoff13          2         sign-off      +30.1     0         +9.1       0    PASS, run again alone
signoff13-eco      2         ECO           +29.6     0         +31.7      \-   14,713 cells
signoff13-eco      2         sign-off      +29.6     0         +9.1       0    PASS, see release-1.3.rst
eco2-a             2         ECO           +29.6     0         +31.7      \-   FAIL routing, drc; see eco2.rst
eco2-b             2         ECO           +29.6     0         +31.7      \-   4 corner markers, trial
eco2-c             2         ECO           \-        \-        \-         \-   17 corner markers, trial
eco2-d             2         ECO           \-        \-        \-         \-   3 markers after 4 rounds
eco2-e             2         ECO           \-        \-        \-         \-   3 markers after 5 rounds
eco2-f             2         ECO           \-        \-        \-         \-   24 markers, ties cut back
eco2-g             2         ECO           \-        \-        \-         \-   8 markers after 2 rounds
eco2-h             2         ECO           \-        \-        \-         \-   16 markers, bridge, stopped
eco2-i             2         ECO           -33.7     -50.6     +31.7      \-   clean in place; late
eco2-j             2         ECO           -66.1     -114.5    +31.7      \-   clean in place; late
eco2-k             2         ECO           +1.5      0         +31.7      \-   clean in place; late
eco2-l             2         ECO           +28.6     0         +31.7      \-   clean in place (round 7)
signoff13-eco2     2         sign-off      +28.6     0         +9.1       \-   PASS (crg_eco2), trial eco2-l
signoff14          2         repair        +30.1     0         +31.7      0    14,713 cells, as signoff12
signoff14          2         sign-off      +30.1     0         +9.1       0    PASS (crg)
signoff14-eco      2         ECO           +29.6     0         +31.7      \-   as signoff13-eco
signoff14-eco      2         sign-off      +29.6     0         +9.1       0    PASS (crg_eco)
signoff14-eco2     2         ECO           +28.6     0         +31.7      \-   as eco2-l, round 7
signoff14-eco2     2         sign-off      +28.6     0         +9.1       0    PASS by hand, see eco2.rst
t14                2         global route  +10.5     0         +11.2      0    14,673 cells, release 1.4's RTL, stopped
r15a               2         clock tree    +10.7     0         +10.0      \-   14,881 cells
r15a               2         global route  +10.4     0         +10.0      0    14,839 cells
r15a               2         detail route  +8.1      0         +2.0       0    14,894 cells
r15a               2         repair        +27.0     0         +17.9      0    14,946 cells
r15a               2         sign-off      +32.2     0         +4.4       0    FAIL goals (hold aim), see release-1.5.rst
signoff16          2         detail route  +8.1      0         +2.0       0    14,894 cells, as r15a; stopped in the repair
r15b               2         scan          \-        \-        \-         \-   12,684 cells at 3_scan, 53.11%
signoff17          2         clock tree    +9.9      0         +10.0      \-   14,726 cells, flow patched
signoff17          2         global route  +26.6     0         +10.1      0    14,676 cells
signoff17          2         detail route  +25.8     0         +13.1      0    14,735 cells
signoff17          2         repair        +25.7     0         +22.7      0    14,792 cells
signoff17          2         sign-off      +25.7     0         +10.8      0    PASS (crg_rel15), release 1.5
signoff18          2         sign-off      +25.7     0         +10.8      0    PASS (crg_rel15), record compared
u16a               2         scan          \-        \-        \-         \-   65,167 logic cells, 53.15%
u16b               2         scan          \-        \-        \-         \-   65,449 logic cells, 53.25%
signoff19          2         clock tree    +14.3     0         +10.0      \-   15,078 cells, release 1.6
signoff19          2         global route  +10.2     0         +9.4       0    15,029 cells
signoff19          2         detail route  -19.9     -19.9     +12.4      0    15,084 cells
signoff19          2         repair        +10.8     0         +18.0      0    15,150 cells
signoff19          2         sign-off      +10.8     0         +8.9       0    FAIL goals (setup aim), pairs at FF, see release-1.6.rst
signoff20          2         global place  \-        \-        \-         \-   stopped, see release-1.6.rst
signoff21          2         clock tree    +14.3     0         +10.0      \-   15,078 cells, flow patched again
signoff21          2         detail route  -19.9     -19.9     +12.4      0    15,084 cells
signoff21          2         repair        +48.4     0         +17.7      0    15,151 cells
signoff21          2         sign-off      +48.4     0         +8.8       0    PASS (crg_rel16), release 1.6
sig21-rel17        2         ECO           +48.2     0         +19.2      \-   on signoff21, trial, FAIL frozen
signoff22          2         repair        +48.4     0         +17.7      0    15,151 cells, the same as signoff21
signoff22-rel17    2         ECO           +48.2     0         +19.2      \-   two spare NAND2 cells
signoff22-rel17    2         sign-off      +48.4     0         +8.8       0    PASS (crg_rel17), release 1.7
=================  ========  ============  ========  ========  =========  ===  ====================

The figure in parentheses is the global placer's overflow; from the global route on, the overflow
column is the router's. From the clock tree on, the area is the standard-cell area of the flow's
run table, and hold is the flow's own figure at SS, except on the sign-off line, which gives the
sign-off's worst setup (func, SS) and worst hold (shift, SS for freeze2, func, FF for signoff) on
extracted parasitics. The ECO rows start from the routed database of ``signoff12`` (``eco2-*``
from that of ``signoff13-eco``, ``sig21-rel17`` and ``signoff22-rel17`` from those of
``signoff21`` and ``signoff22``) and give the flow's own figures of the ECO's final database at SS
(``eco/final.tcl``), except the sign-off rows. ``eco2-c`` to ``eco2-h`` ended before a final
database. The DRC column
counts the detailed router's violations.

Records
-------

- ``synthesis-count.rst``: the carrier sweep and the choice of two carriers.
- ``first-placement.rst``: the first placements, at four carriers and then at two.
- ``placement-worst-paths.txt``: the per-clock slack summary and the worst ``clk_core`` path of the
  2-carrier detailed placement.
- ``placement.png``: the placement picture of run ``freeze``, the frozen RTL at the derived outline
  (``make picture RUN=freeze``).
- ``freeze2.rst``: the first pass to GDS and sign-off, on the frozen RTL with the reset crossing fix.
- ``freeze2-worst-paths.txt``: the worst setup and hold path of each mode and corner of that run.
- ``freeze2-signoff.txt``: the verdict lines of the full sign-off of that run.
- ``layout.png`` and ``congestion.png``: the routed layout and the global-route congestion map,
  first drawn for this run.
- ``function-signoff.txt``: the sign-off of lock, design, bench, coverage and mutants on the RTL.
- ``freeze2-fixes.rst``: the experiments on freeze2's databases behind the fixes of run ``signoff``.
- ``signoff.rst``: ``make signoff`` from a clean checkout, with the full sign-off and the own
  scripts.
- ``signoff-worst-paths.txt``: the worst setup and hold path of each mode and corner of that run
  (``scripts/worst_paths.py``).
- ``signoff-signoff.txt``: the verdict lines of its sign-off and the summary of ``make signoff``.
- ``signoff.csv``: the figures that the sign-off's record check compares, written by
  ``signoff run --record`` in run ``signoff``.
- ``layout.png`` and ``congestion.png`` are now those of run ``signoff``
  (``make pictures RUN=signoff``).
- ``eco.rst``: the repair on the routed block (runs ``eco1`` to ``eco3``), and the sign-off of
  run ``eco3``. ``signoff.csv`` now holds that run's figures.
- ``ctsfix3.rst``: clock tree changes judged at the tree and not kept.
- ``signoff2.rst``: ``make signoff`` from a clean checkout with the repair stage in the flow, which
  ended SIGNOFF OPEN on clock pin slew, with the own scripts.
- ``signoff2-signoff.txt`` and ``signoff2-worst-paths.txt``: its verdict lines and worst paths.
  ``layout.png`` and ``congestion.png`` are now this run's (``make pictures RUN=signoff2``), and
  ``signoff.csv`` (written again by its ``--record``) equals that of run ``eco3``.
- ``ctsfix4.rst``: copied unit gates, own trees and a branch balance, judged at the tree, with
  the routed run ``htree4s``, the clock tree power that it showed, and run ``htree4p`` with the
  BUFx2 LVT balance cells, whose settings became the flow's default.
- ``signoff3.rst``: ``make signoff`` from a clean checkout with that clock tree and the setup
  repair on the routed block, which ended SIGNOFF FAIL on the copied gates' test-enable slew,
  with the own scripts. ``signoff3-signoff.txt`` and ``signoff3-worst-paths.txt`` are its
  verdict lines and worst paths, ``layout.png`` and ``congestion.png`` are now this run's
  (``make pictures RUN=signoff3``), and ``signoff.csv`` is written by its ``--record``.
  The same record holds run ``signoff3e``, the repair on ``signoff3``'s routed database again
  with the test-enable nets in the slow session's slew repair.
- ``closure.rst``: the runs after ``signoff3`` behind the test-enable trees, the hold margins, the
  clock trim and the insertion attempts (``setree``, ``ecotest``, ``ctsdiag``, ``quad``, ``tt``).
- ``signoff4.rst``: ``make signoff`` of release 1.0, with the sign-off, the own scripts and the
  setup classes at the tree; ``signoff4-signoff.txt`` and ``signoff4-worst-paths.txt`` hold its
  verdict lines and worst paths, and ``layout.png`` and ``congestion.png`` were drawn from it then.
- ``views.rst``: what each hand-off view holds, with the views of run ``signoff6``.
- ``release-1.0.rst``: the release record of release 1.0 (run ``signoff4``).
- ``insertion.rst``: the clk_core insertion runs ``e1`` to ``e5`` on the placement of
  ``signoff4`` (SLVT unit gate copies, a balance that does not overshoot, the pin at the middle
  of a die edge), and the choice of the east edge.
- ``signoff5.rst``: ``make signoff`` of commit 72d93c7 (run ``signoff5``), and run ``signoff5t``,
  its routed database through the routed repair with the insertion trim, with the sign-off and
  the own scripts of both. ``signoff5-signoff.txt``, ``signoff5t-signoff.txt``,
  ``signoff5-worst-paths.txt`` and ``signoff5t-worst-paths.txt`` hold their verdict lines and
  worst paths, ``layout.png`` and ``congestion.png`` were drawn from ``signoff5t`` then, and
  ``signoff.csv`` was written by its ``--record``.
- ``signoff6.rst``: ``make signoff`` of commit 1fe1e8d (run ``signoff6``), with the high-fanout
  split before routing, the trial runs ``fo1``, ``fo2`` and ``fs1`` on the placement of
  ``signoff5``, and the setup classes at the tree against ``signoff5``. ``signoff6-signoff.txt``
  and ``signoff6-worst-paths.txt`` hold its verdict lines and worst paths, ``layout.png`` and
  ``congestion.png`` are now drawn from it, and ``signoff.csv`` is written by its ``--record``.
- ``release-1.1.rst``: the release record of run ``signoff6``, with its views; ``views.rst`` now
  describes the views of that run.
- ``clockpower.rst``: the clock power of the ``signoff6`` tree by segment, at full load and idle,
  and the tree trials ``cp1`` to ``cp8`` behind the clock tree of release 1.2, with the clk_fh
  trim on the routed wires (run ``fh1``).
- ``release-1.2.rst``: the release record of release 1.2 (run ``signoff12``), with the candidate
  runs ``signoff7`` to ``signoff11`` and the before-and-after table against ``signoff6``.
  ``signoff12-signoff.txt`` and ``signoff12-worst-paths.txt`` hold its verdict lines and worst
  paths, ``layout.png``, ``congestion.png``, ``floorplan.png`` and ``spares.png`` are now drawn
  from it, and ``signoff.csv`` is written by its ``--record``.
- ``eco-faults.rst``: the seed sweep of the frozen RTL, the cause of the ``reset_fh`` fault, the
  RTL change of release 1.3, its change at the register boundary, and the review of the change.
- ``release-1.3.rst``: the release record of release 1.3 (runs ``signoff13`` and
  ``signoff13-eco``), with the ECO trials ``eco-a`` to ``eco-h`` on the database of
  ``signoff12``. ``signoff13-signoff.txt`` holds the verdict lines of both sign-offs,
  ``signoff13-eco-worst-paths.txt`` the worst paths of the ECO, and ``eco.png`` the change.
  ``signoff.csv`` holds the ``crg_eco`` figures of trial ``eco-h`` (``--record``), which the
  record check of ``signoff13-eco`` compared.
- ``eco2-faults.rst``: the bench changes of release 1.4, the seed sweep of release 1.3's RTL with
  them, the causes of the faults E6, E8 and E10, the RTL change of release 1.4 and its change at
  the register boundary.
- ``eco2.rst``: the trials ``eco2-a`` to ``eco2-l`` of the ECO of release 1.4 on the database of
  ``signoff13-eco``, the sign-off of ``eco2-l``, and run ``signoff14``, the first ``make signoff``
  of release 1.4 from a clean clone, which ended FAIL on the memory of two sign-offs side by side
  and on the C10 check's case path. ``eco2.png`` draws trial ``eco2-l``. ``signoff14-signoff.txt``
  holds the verdict lines of that run, ``signoff14-eco2-worst-paths.txt`` the worst paths of
  ``signoff14-eco2``, and ``eco2-spares.rst`` (written by ``make eco2_spares``) the spares that
  the ECO took.
- ``release-1.5.rst``: the first cut of release 1.5 (the mends of ten functional faults and of the
  AHB slave, laid out again): trial ``t14`` of the tree on release 1.4's RTL, layout run ``r15a``
  with its sign-off by hand and the project's checks, run ``signoff16``, the first ``make
  signoff`` of release 1.5, stopped in the routed repair, and run ``r15b`` through scan
  conversion after the REG map change that brings the starting utilization back to 53.11%. ``r15a-signoff.txt`` holds the verdict
  lines of the sign-off of ``r15a``, ``r15a-worst-paths.txt`` its worst paths,
  ``r15a-layout.png`` its routed layout. It then records the flow change that reads the
  constraints on each stage's parasitics (the hold aim of the west stream inputs) and run
  ``signoff17``, ``make signoff`` of release 1.5 from a clean clone, which ended SIGNOFF PASS with
  every own script passing, and its repeat ``signoff18`` of the commit that holds its figures,
  which rebuilt the same layout and passed the record check too. ``signoff17-signoff.txt`` and
  ``signoff18-signoff.txt`` hold their verdict lines,
  ``signoff17-worst-paths.txt`` its worst paths, and ``signoff.csv`` its ``crg_rel15`` figures
  (``--record``); ``layout.png``, ``congestion.png`` and ``floorplan.png`` are drawn from it.
- ``release-1.6.rst``: release 1.6 (the mends of seven functional faults of release 1.5, laid
  out again): the cases and their runs on release 1.5, the dropped first mend of the map rebuild,
  runs ``u16a`` and ``u16b`` through scan conversion for the starting utilization, run
  ``signoff19``, ``make signoff`` of release 1.6, which failed the setup aim and a launch/capture
  pair at FF, run ``signoff20``, stopped, and run ``signoff21``, ``make signoff`` with the flow
  change that answers both, which ended SIGNOFF PASS with every own script passing.
  ``signoff19-signoff.txt`` and ``signoff21-signoff.txt`` hold their verdict lines,
  ``signoff.csv`` the ``crg_rel16`` figures of ``signoff21`` (``--record``), and ``layout.png``,
  ``congestion.png`` and ``floorplan.png`` are drawn from ``signoff21``.
- ``release-1.7.rst``: release 1.7 (a metal-only ECO on the database of release 1.6 for the late
  section taken after ``rst_core_n``): the fault, the bench case and the held first RE, the ECO,
  its trial on the database of ``signoff21`` (run folder ``sig21-rel17``), and run ``signoff22``,
  ``make signoff`` of release 1.7, which laid release 1.6 out again as in ``signoff21`` and the ECO
  on it, and ended SIGNOFF PASS with every own script passing. ``signoff22-signoff.txt`` holds its
  verdict lines, ``signoff.csv`` the ``crg_rel17`` figures (``--record``), ``eco3.png`` and
  ``eco3-spares.rst`` the ECO, and ``layout.png`` and ``floorplan.png`` are drawn from
  ``signoff22-rel17``; ``congestion.png`` stays that of ``signoff21``.
