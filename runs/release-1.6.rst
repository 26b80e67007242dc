Release 1.6
===========

Release 1.6 of ``crg`` mends six functional faults of release 1.5 and a seventh found while
mending them, and lays the block out again with the project's flow. Its sources are those of
release 1.5 with ``release/1.6/rtl.patch`` and ``release/1.6/tests.patch`` applied on top, which
``make rel16_src`` does on a copy of the frozen RTL, bench, model, constraints and flow. The flow
runs from a tree of links onto that copy (``make rel16_tree``), and ``signoff/crg_rel16.toml``
signs the result off. This record covers the mends and their checks, the first mend of the map
rebuild that was dropped for its area, the synthesis runs that judged the starting utilization,
and the release run ``signoff19``.

Faults and mends
----------------

Top-level simulations of release 1.5 at two and six carriers broke six rules of the interface
description. The design review lists each case (G1 to G7) with its severity and the run that
covers it. On the RTL of release 1.5 the bench of release 1.6 fails four of its twelve runs, each
at the subframes of its new scenarios, and ``tests/six_carriers/run.sh`` fails its hand-over run.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cases
     - What went wrong on release 1.5
     - Mend
   * - G1, G3
     - a late section of n stayed at the head when n + 1 was not output, so every later subframe
       carried the data of the one before; a late copy of n's first section was taken by n + 1
     - a discard job drops a section marked by the strobe of symbol 13 whatever its tag, and a
       match met before that strobe is held while the strobe is expected (``crg_window_read``)
   * - G2
     - ``rst_fh_n`` between subframes zero-filled the first carrier-symbol of n + 1
     - only a job whose own section has begun is cut, and a waiting job keeps waiting
       (``crg_window_read``)
   * - G4, G7
     - a replay took a DCI payload for a typed word, and a second replay lost a DESC_ERROR
     - the replay owes the payload of a header that it did not store, and a word that it drops
       counts as lost (``crg_desc_parser``)
   * - G5
     - a first strobe 1 to 4 cycles after the last RE of n muted n + 1
     - n stays busy until the pre-run behind it has primed the output FIFO (``crg_strobe``,
       ``crg_out_fifo``)
   * - G6
     - a REG map rebuilt behind a late output of n cost about 0.56 µs, and n + 1 was missed
     - the build writes each row just behind n's last read of it, and the hand-over waits only
       until the builds have started (``crg_scheduler``, ``crg_sequencer``, ``crg_map_builder``)

Bench of release 1.6 on the RTL of release 1.5 (errors by subframe of the run's case):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Subframes with errors
   * - ``+test=window +seed=4``
     - FAIL, 22 errors
     - 10, 12, 13 (G3, G1)
   * - ``+test=reset_fh +case=reset_cuts +seed=6``
     - FAIL, 31 errors, watchdog
     - 35 to 37 (G1 input B, G2)
   * - ``+test=descriptor_errors``
     - FAIL, 9 errors
     - 21 (G4), 24 (G7)
   * - ``+test=stalls +seed=3``
     - FAIL, 40 errors, stopped
     - 20 to 22 (G5, G6)
   * - six-carrier ``+test=handover``
     - FAIL, 40 errors, stopped
     - 9 to 11 (G5, G6)

The first mend of G6 gave the block one REG map more than it has carriers, so that a build always
went to a map that no subframe read. It passed every run, but each map holds 6,100 flops (100 rows
of 61 bits), about 1,800 µm² of cells at two carriers, which would have taken the starting
utilization from 53.11% to about 58%, far outside the specification's 53%. It was taken out
again, and the build now chases the last reader of the old map. Builder and sequencer both run on
clk_div4 and walk the 100 rows in order, the builder three times as fast, so the mend needs no
crossing and adds six flops.

The read side learns from each subframe whether the timer sends the strobes of symbols 3 to 13.
A plain hold of every early match failed 11 of the 12 runs, because most runs of the bench send
no strobes of symbols 3 to 13 and the hold then delayed every pre-run to the first strobe (first
RE 24 cycles after it). Cases that need the strobe of symbol 13 therefore give the strobes of
symbols 3 to 13 to every later subframe.

The mends took out the case that the fault ``starved_kept`` of release 1.4 showed: no job is cut
any more while it waits, so a starved count never reaches the next job, and that fault passed
every run. The bench now also judges a job whose output had starved before ``rst_fh_n``. It
waits through the reset and must give its section up no earlier than 43 cycles after the
release. Subframe 17 of ``reset_cuts`` gave its section up 49 cycles after the release on
release 1.6 and 17 cycles after it with ``starved_kept``.

RTL checks
----------

On the copy of commit 95cb53b, the twelve runs, the 23 runs under ``[[extra_bench]]``, the four
six-carrier runs, seeds 1 to 40 of the 13 runs of ``eco/1.4/sweep.sh`` (520 runs), C10, the
four-state check, the TIMER subframe reads, lint and ``tests/unit/parser_replay/run.sh`` pass.
Each of the 22 bench faults of ``crg_rel16.toml`` was applied to the copy and fails at least one
of the twelve runs, and ``store_wait_missed`` still fails the six-carrier runs.

Why a new layout
----------------

The mends change the logic of seven modules and the wiring of two more, and add eight flops (21,373
against 21,365) and 323 logic cells (65,449 against 65,126) in synthesis. The 50 spare groups hold
600 cells, but the changes lie in the parser, the scheduler and five modules of the mapper across
the core, and a repair on this routed block routes every net again anyway (``runs/closure.rst``).
Release 1.6 is therefore laid out again with the project's flow, from the same outline, pins and
supply grid. An ECO was not attempted.

Synthesis through scan conversion from the tree judged the starting utilization before the
release run:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Logic cells
     - Starting utilization
   * - ``r15b`` (release 1.5)
     - release 1.5
     - 65,126
     - 53.11%
   * - ``u16a``
     - release 1.5 with the mends of G1 to G4 and G7
     - 65,167
     - 53.15%
   * - ``u16b``
     - release 1.6
     - 65,449
     - 53.25%

Release run signoff19
---------------------

``signoff19`` is ``make signoff THREADS=12 SIGNOFF_RUN=signoff19 SIGNOFF_ARGS=--record`` of commit
95cb53b from a clean clone (2 h 5 min). Synthesis gave 65,449 logic cells and 21,373 flops, as in
``u16b``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (µm²)
     - ``signoff17`` (release 1.5)
   * - clock tree (SS)
     - +14.3
     - +10.0
     - 15,078
     - +9.9, +10.0, 14,726
   * - global route (SS)
     - +10.2
     - +9.4
     - 15,029
     - +26.6, +10.1, 14,676
   * - hold repair (FF)
     - +114.2
     - +7.5
     - 15,084
     - +171.7, +3.3, 14,735
   * - detail route (SS), DRC 0
     - −19.9
     - +12.4
     - 15,084
     - +25.8, +13.1, 14,735
   * - routed repair (SS)
     - +28.3
     - +12.4
     - 15,098
     - +34.5, +13.1, 14,744
   * - routed repair (FF), DRC 0
     - +178.9
     - +8.9
     - 15,150
     - +179.9, +10.8, 14,792
   * - final (SS)
     - +10.8
     - +18.0
     - 15,150
     - +25.7, +22.7, 14,792

The sign-off ended **SIGNOFF FAIL** for ``crg_rel16`` on ``goals`` alone: setup +10.8 ps against
the 25 ps aim (hold +8.9 ps at FF against 5 ps). Its other 28 checks passed, among them ``faults``
(23 of 23), ``gatesim`` (24 of 24), ``mutants`` (the same two survivors as release 1.5), ``rtl``,
``equiv``, ``crossings``, ``drc``, ``lvs``, ``ir`` and ``power`` (75.3 mW), and ``record`` wrote
its figures, which are not committed. ``signoff19-signoff.txt`` holds the verdict lines. Of the
own steps, the clock tree report failed at FF, and every other step passed (SLVT 11.6%, starting
utilization 53.25%, idle power 9.7% at 1.543 against 15.879 mW).

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
   * - setup +10.8 ps at SS (aim 25 ps), from ``u_clock_reset.phase[1]`` to ``addr_in[4]`` of the
       quadruplet store's SRAM 5
     - The slow session of the routed repair left this path at +36.5 ps, outside its 30 ps margin.
       The second route, which routes every net again, made the INVx2 that drives ten SRAM address
       pins 31.2 ps slower (155.1 to 186.3 ps) on a load of the same size (11.3 against 11.4 fF),
       so its new route is the more resistive
   * - launch/capture pair 41.8 ps at FF (limit 40 ps), from ``u_clock_reset.u_reset_core.reset``
       (clk_core) to ``u_mapper.u_sequencer.f2_map[35]`` (clk_div4); clk_core to clk_div2 40.3 ps
     - The routed trim holds every pair within 34 ps at SS, where this pair ended at 31.4 ps. It
       spreads 10.4 ps further at FF, which the trim does not see

``release/1.6/flow.patch`` answers both in the copy of the flow of release 1.6: the slow session
repairs setup with a 50 ps margin, and the trim holds the pairs within 24 ps at SS. Run
``signoff20``, ``make signoff`` of commit 7c31197 with the first change alone, was stopped at
global placement once the pair miss was read, because its clock tree would have been that of
``signoff19``.

Release run signoff21
---------------------

``signoff21`` is ``make signoff THREADS=12 SIGNOFF_RUN=signoff21 SIGNOFF_ARGS=--record`` of commit
9de82d5 from a clean clone (2 h 9 min, its first half hour beside the sign-off of ``signoff19``).
Up to the routed repair its run table equals that of ``signoff19`` line by line. The trim swapped
257 balance cells to hold every pair within 24 ps at SS (249 in its first round, from a worst pair
of 67.1 ps), and the slow session then repaired setup to +49.9 ps with 99 cells added and 59
resized.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (µm²)
     - ``signoff19``
   * - detail route (SS), DRC 0
     - −19.9
     - +12.4
     - 15,084
     - the same
   * - routed repair (SS)
     - +49.9
     - +12.4
     - 15,099
     - +28.3, +12.4, 15,098
   * - routed repair (FF), DRC 0
     - +186.3
     - +8.8
     - 15,151
     - +178.9, +8.9, 15,150
   * - final (SS)
     - +48.4
     - +17.7
     - 15,151
     - +10.8, +18.0, 15,150

The sign-off ended **SIGNOFF PASS** for ``crg_rel16``: 29 checks passed, and ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge (``record`` wrote the
run's 20 figures to ``runs/signoff.csv``, which this record commits, and compared none).
``faults`` passed 23 of 23, ``gatesim`` 24 of 24, ``mutants`` 93.3% of all drawn mutants and 100%
of the control mutants (the two survivors of release 1.5), and ``goals`` 6 of 6. Its verdict lines
are in ``signoff21-signoff.txt``. ``make signoff`` ended PASS with every own step passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff21``
     - ``signoff17`` (release 1.5)
   * - setup, func, SS / TT / FF
     - +48.4 / +139.5 / +186.3 ps
     - +25.7 / +131.0 / +179.9 ps
   * - hold, func, SS / TT / FF
     - +17.7 / +16.5 / +8.8 ps
     - +22.7 / +18.2 / +10.8 ps
   * - setup, shift, SS
     - +5.90 ns
     - +5.68 ns
   * - worst setup path
     - ``u_mapper.u_window_read.job_tag[3]`` to ``u_window.u_fetch.boundary_bin[3]``
     - ``u_clock_reset.u_reset_core.reset`` into a clk_div4 gate enable
   * - worst hold path
     - ``sect_tdata[54]`` into ``u_window.u_write.data_write[54]``, FF
     - ``sect_tdata[78]`` into ``u_window.u_write.data_write[78]``, FF
   * - signal slew, SS / TT / FF
     - 300.7 / 263.6 / 257.9 ps, no pin over 320 ps
     - 287.9 / 262.4 / 267.8 ps
   * - clock pin slew, TT
     - 48.0 ps (limit 60 ps)
     - 58.7 ps
   * - static IR drop
     - 1.12% VDD (7.83 mV), 1.12% VSS (7.83 mV)
     - 0.95% VDD, 1.08% VSS
   * - power at full load (TT)
     - 75.3 mW, of which SRAMs 59.4 mW and clock 10.03 mW
     - 74.1 mW, of which clock 8.94 mW
   * - cell area, wire
     - 15,171 µm², 929 mm
     - 14,812 µm², 884 mm

The project's own checks, run by the steps of the same ``make signoff`` in the tree, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, floorplan and scan chain check
     - PASS, 21,361 scan flops on 32 chains
   * - clock tree report
     - PASS. Skew at SS 45.0 (clk_core), 32.0 (clk_div2), 57.1 (clk_div4), 31.5 (clk_fh),
       24.3 ps (hclk); insertion 337.6, 328.2 and 355.0 ps; worst pair 23.9 ps at SS, 37.9 ps
       at FF
   * - SLVT share
     - PASS, 11.7% (9,808 of 83,942)
   * - outline
     - PASS, starting utilization 53.25% (12,733.6 µm² of cells and 6,621.1 µm² of SRAMs),
       outline 1.6001
   * - four-state, TIMER subframe reads, C10, parser replays
     - PASS
   * - idle power
     - PASS, 9.7% (1.544 against 15.887 mW)
   * - seed sweep, six-carrier runs
     - PASS

The DRC deck's markers of rules that stock blocks break too, which it does not judge, were 57,601
in 17 rules (57,438 in 16 rules in ``signoff19``). The added rule was not looked into.

The trim held the pair that failed ``signoff19`` at FF to 37.9 ps there, 2.1 ps inside the limit.
The clock power at full load rose from 8.94 mW in ``signoff17`` to 10.03 mW. The 257 balance cells
that the trim swapped to faster cells are the likely cause, which was not measured apart. After the run, ``scripts/clock_tree_report.tcl`` at TT on its
``final.odb`` met every limit (``clk_core`` 263.2 ps, skew at most 45.9 ps, worst pair 31.2 ps),
and its views were built and read back (``runs/views.rst``). Their abstract is byte for byte that
of ``signoff17``. ``layout.png``, ``congestion.png`` and ``floorplan.png`` are now drawn from
``signoff21``. CI (``make ci THREADS=3`` with an empty HOME on a clean clone of commit f0e33b3,
whose RTL, bench and flow are those of ``signoff21``) passed in 1,071 s beside this run.
