Run signoff6
============

Run ``signoff6`` is ``make signoff THREADS=12 SIGNOFF_RUN=signoff6`` of commit 1fe1e8d from a
clean clone, with ``build/`` an empty folder. It took 2 h 38 min (13:35 to 16:13). Commit
1fe1e8d adds two changes to the flow of run ``signoff5t`` (``signoff5.rst``):

- ``flow/fanout_split.tcl``: after the slew repair of the placed block, every signal net of more
  than 32 loads is cut into groups of at most 24 loads within 30 µm of half-perimeter, each behind
  a BUFx4f at its centre. Clock and test-enable nets are left to their own trees. The detailed
  placement step also gets the flow's dont-use list, which it lacked.
- ``flow/eco.tcl``: the slow session of the routed repair also repairs hold, with a 5 ps margin.

Results
-------

The sign-off step (``signoff run signoff/crg.toml -j 12 -D run=signoff6 --record``) ended::

    SIGNOFF PASS crg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with every step passing::

    signoff: run signoff6 at commit 1fe1e8d
      checkout     PASS
      flow         PASS
      signoff      PASS
      scan_shift   PASS
      four_state   PASS
      clock_tree   PASS
      slvt_share   PASS
      outline      PASS
      idle_power   PASS
    signoff: PASS

The verdict lines are in ``signoff6-signoff.txt``, and the worst setup and hold path of each mode
and corner in ``signoff6-worst-paths.txt``.

=================================  =====================  =====================
Figure                             ``signoff5t``          ``signoff6``
=================================  =====================  =====================
Sign-off                           FAIL (electrical)      PASS
Setup, func SS / TT / FF           +6.7 / +89.3 /         +27.4 / +178.7 /
                                   +128.2 ps              +243.1 ps
Hold, both modes, SS / TT / FF     +0.4 / - / +0.7 ps     +4.4 / +5.3 / +2.9 ps
Signal slew, worst at SS / FF      322.2 / 354.0 ps,      290.9 / 269.1 ps,
                                   12 / 75 pins over      none over
clk_core insertion, SS             343.9 ps               341.6 ps
clk_div2 / clk_div4 insertion, SS  344.9 / 349.4 ps       340.1 / 352.0 ps
Insertion at FF, core/div2/div4    227.7/230.0/231.7 ps   225.3/225.4/233.7 ps
Skew at SS, core/div2/div4/fh      41.6/41.6/42.7/68.7    45.3/42.0/43.6/74.0 ps
Skew at SS, hclk                   21.3 ps                21.3 ps
Worst pair, SS / FF                29.9 / 18.9 ps         30.8 / 21.1 ps
Scan shift, four-state             PASS, PASS             PASS, PASS
SLVT share                         10.1%                  9.9% (9,245 of 93,353)
Outline                            PASS                   PASS (53.15%, 1.6001)
Idle power against full load       13.1%                  13.1% (2.120 against
                                                          16.212 mW)
Static IR drop VDD / VSS           1.12% / 1.22%          1.14% / 1.25%
Cell area (sign-off)               15,448 µm²             15,620 µm²
=================================  =====================  =====================

Flow of ``signoff6`` (the flow's own figures, from ``reports/run_table.txt``)::

    8_cts            SS  setup WNS     11.9 ps  TNS        0.0 ps  hold WNS     8.8 ps  cell area 14789 um2
    9_global_route   SS  setup WNS     10.4 ps  TNS        0.0 ps  hold WNS    10.0 ps  cell area 14798 um2
    9_1_hold         FF  setup WNS    244.7 ps  TNS        0.0 ps  hold WNS     1.5 ps  cell area 15574 um2
    10_detail_route  SS  setup WNS     24.0 ps  TNS        0.0 ps  hold WNS     4.6 ps  DRC 0
    10_1_eco_design  SS  setup WNS     24.0 ps  TNS        0.0 ps  hold WNS     5.3 ps  cell area 15582 um2
    10_2_eco         FF  setup WNS    245.6 ps  TNS        0.0 ps  hold WNS     4.8 ps  DRC 0
    final            SS  setup WNS     27.4 ps  TNS        0.0 ps  hold WNS     8.5 ps  cell area 15602 um2

The routed repair added 330 cells and removed 6: the slow session trimmed 6 balance cells in three
rounds (91 registers over their insertion target, at most 3.1 ps), added 39 slew buffers on 23
nets and 10 hold buffers, and found no setup endpoint under its 20 ps margin; the fast session
added 281 hold buffers. The block was then routed again in full (0 router markers), so the
clock wires were routed again too.

Slew: the cause and the fix
---------------------------

In ``signoff5t`` the slew misses were the 80 loads of ``place4782`` (BUFx24), which the slew repair
of the placed block had set behind a BUFx8. The net spans 5 × 35 µm. Read from the SPEF of that
run at FF: 84.6 fF on the driver, of which 16.0 fF wire and the rest pin loads, and 7.3 kOhm
in 233 wire and via segments on M2 to M4, with a via stack to each pin. The driver's
output slew was 10.4 ps and the wire alone took the far pins to 354.0 ps (117.9 ps of wire
delay). The placement estimate (a Steiner tree at the platform's per-layer values, no vias)
showed nothing. On the first route of ``signoff5`` the same net gave 295.6 ps at SS, above the
288 ps that the routed repair's 10% margin allows, and that repair left it alone: its slew
check does not judge every net on the extracted wires. The 118-load slot select of ``signoff5``
(the setup miss there) is the same case.

The fix keeps such nets short before routing. The stock fanout repair (``set_max_fanout 32``),
tried first on the placement of ``signoff5`` (trial run ``fo1``), buffered the nets with HB2xp67
delay cells, because the detailed placement step had no dont-use list (475 ps of slew at SS, and
-338 ps of setup at the tree). With the list (``fo2``) it chained its buffers one behind another,
eight on one path, and the worst slack before setup repair fell from -77 ps to -296 ps; setup
repair brought it back to +1.6 ps against +5.1 ps without the limit. The grouping split of
commit 1fe1e8d (trial run ``fs1`` on the same placement, repeated exactly by ``signoff6``) cut
477 nets into 1,492 groups; setup at the placed block rose from +5.1 to +21.2 ps, no signal net
had more than 32 loads at global route, and the cell area at the tree rose by 179 µm² (1.2%).
In ``signoff6`` the worst signal slew is 290.9 ps at SS (``place4532/A``) and 269.1 ps at FF.

Setup classes at the tree
-------------------------

The 200 worst setup endpoints at SS after the tree (propagated clocks, placement estimate),
grouped by launching and capturing unit. ``signoff5`` and ``signoff6`` start from the same
placement; the difference is the split. The 200th endpoint stands at +51.8 ps in ``signoff5``
and +69.2 ps in ``signoff6``.

============================  ==========================  ===========  ===========
Launch                        Capture                     signoff5     signoff6
============================  ==========================  ===========  ===========
u_window_read or u_fetch      unit gate enable (fetch)    58, +11.5    66, +10.5
u_mapper.u_out_fifo           u_mapper.u_out_fifo         68, +11.8    23, +12.2
u_clock_reset.u_reset_core    unit gate enable            20, +18.0    17, +18.8
u_mapper.u_out_fifo           u_mapper.u_strobe           2, +18.9     2, +18.9
u_mapper.u_sequencer          u_mapper.u_merge            4, +20.1     10, +20.4
u_mapper.u_window_read        u_mapper.u_window_read      4, +22.1     7, +21.8
u_mapper.u_window_read        u_window.u_fetch            18, +37.1    31, +36.9
u_window.u_fetch              u_window.u_fetch            15, +42.4    none
u_clock_reset.u_reset_core    u_mapper.u_merge            1, +50.7     14, +50.6
u_clock_reset.u_reset_core    u_parser                    7, +50.8     21, +51.6
u_clock_reset.u_reset_core    u_mapper.u_reader           3, +51.7     none
u_mapper.u_sequencer          u_mapper.u_window_read      none         9, +58.3
============================  ==========================  ===========  ===========

Each cell gives the number of endpoints among the 200 and the worst slack. The first row
joins ``u_mapper.u_window_read`` and ``u_window.u_fetch`` as launching units, since the worst
path to each endpoint started in one or the other. The worst class is
structural: the enable of the fetch slot registers' unit gates (``_118206_`` and its copies)
comes from ``u_mapper.u_window_read.data_read[0]`` through a carry chain (three MAJ stages), a
comparison and the split's group buffer, 745 ps from the register's clock pin, and must arrive
50 ps (the gate's setup) before the unit gate's clock, which runs 83 ps ahead of the launching
register's. It was not
changed; the +30 ps aim after the tree is missed (+11.9 ps in the run table, +10.5 ps here).

Not done
--------

- The routed repair still routes the whole block again after the fast session (``README.md``,
  weaknesses).
- clk_fh skew is 74.0 ps at SS (limit 80 ps). It was read after the run but not fixed. The skew
  was 27.2 ps at the tree and 58.3 ps at global route (run ``fs1``, the same tree), and its
  earliest sink moved from 278.9 to 221.3 ps while its latest stayed near 300 ps. The earliest
  sinks hang on a branch whose second-level buffer drives a long wire (75.7 ps for that stage on
  the routed wires of ``signoff6``), and the latest sink sits behind six balance cells (about
  160 ps). The likely cause is that the balance padded the other branches to meet that branch as
  estimated at the tree and the routed wire is faster than the estimate; the estimate of that
  stage at the tree was not printed. The routed clock trim acts on the core family only.
- Hold at FF has 2.9 ps left.
- No crosstalk analysis was run.
- The setup class of the fetch unit gates' enable was not changed.
