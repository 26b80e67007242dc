Release 1.5
===========

Release 1.5 of ``crg`` mends ten functional faults of release 1.4 and the AHB slave's decision on
the raw ``hresetn`` level, and lays the block out again with the project's flow. Its sources are
the frozen RTL, bench, model and constraints with the patches of releases 1.3 and 1.4 and those
of ``release/1.5`` (``rtl.patch``, ``tests.patch``, ``constraints.patch``, ``flow.patch``),
which ``make rel15_src`` applies in turn to a copy of the frozen RTL, bench, model, constraints
and flow. The flow runs from a tree of links onto that copy (``make rel15_tree``), so it reads the
patched scripts, RTL and constraints under the project root that it is given, and
``signoff/crg_rel15.toml`` signs the result off. Release 1.4 was never released. This
record covers the runs of the first cut, the change that brought its starting utilization back
within the specification's 53%, the flow change that closed the hold aim, and the release run
``signoff17`` and its repeat ``signoff18``, which ended SIGNOFF PASS.

Faults and mends
----------------

Top-level simulations of release 1.4 at two and six carriers broke ten rules of the interface
description and the specification. The design review lists each case (F1 to F11) with its severity
and the run that covers it. On the RTL of release 1.4 the bench of release 1.5 fails 7 of its 12
runs, each on the fault that its new scenario targets, and ``tests/six_carriers/run.sh`` fails too.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Faults
     - What went wrong on release 1.4
     - Mend
   * - 1, 2
     - a section tagged for no carrier-symbol of the subframe blocked the window for good, and a
       late section of the last carrier-symbol was taken by the next subframe
     - the window read side carries each job's section map, and the strobe of symbol 13 marks the
       sections that belong to the ending subframe (``crg_window_read``)
   * - 3, 4, 5
     - the coding of n + 2 overwrote a held symbol 2 of n; at six carriers the map builds ran after
       the coding, and a subframe not ready at its first strobe left up to 2,300 cycles late; at
       five or six carriers a stall over the boundary lost n + 1
     - the quadruplet store is a ring of eight 192-word slots given back in read order, the map
       builds run beside the coding, and the first strobe mutes a subframe whose pre-run has not
       filled the output (``crg_scheduler``, ``crg_quad_store``, ``crg_strobe``,
       ``crg_out_fifo``). Ready after the last word: 2,604 ns at two carriers and 7,410 ns at six,
       against 3,439 and 9,893 ns before
   * - 6 to 10
     - a payload word in a dropped set opened a set, DESC_OVERFLOW counted stored words, a set cut
       by ``rst_fh_n`` set no DESC_ERROR, a set straddling a boundary was checked word by word, and
       a set behind an accepted one was judged microseconds late
     - the parser pairs payloads in dropped sets, counts every word, reports a cut set, replays the
       stored words under the settings of a boundary that changes them, and judges a set that
       cannot be accepted at its last word (``crg_desc_parser``, ``crg_desc_store``)
   * - 11
     - a transfer presented while ``hresetn`` was low was taken, and at the release the slave's
       registers could split between two next states
     - one register, ``taken``, alone decides from the raw level, and the constraints hold the raw
       path to the four slave registers in a 1 ns window (``crg_config``,
       ``release/1.5/constraints.patch``)

An independent review of the changed plan then found four serious cases and ten ambiguities
(design review V1 to V6, A1 to A10). The documents now state what the RTL does in each. One case
is a fault that release 1.5 keeps: a subframe whose REG map is rebuilt behind a stall that ends
within about 0.57 µs of its first strobe is missed (V2). Another, found while testing, is kept
too: at six carriers the discard jobs of a subframe that is not output wait one strobe each (W1).

RTL checks
----------

On the copy of commit aef27aa, ``signoff run signoff/crg_rel15.toml --only
lock,design,bench,coverage,mutants`` passed (coverage 99.5% of lines and 98.3% of branches, mutants
within the bars with four survivors). Two of the survivors were new control mutants; commit
30517ca adds scenarios to the stalls run that catch both. The seed sweep (13 runs, seeds 1 to 40),
the six-carrier runs, C10 with its list of crossing registers grown by the window read side's new
inputs, the TIMER subframe reads and the four-state check pass on the copy of 30517ca.

Why a new layout
----------------

The mends change the scheduler's hand-over, the quadruplet store's addressing, the descriptor
parser and the window read side. A mapped synthesis of each module (Yosys, RVT cells at SS, kept
hierarchical) puts the added area at about 197 µm²:

.. list-table::
   :header-rows: 1

   * - Module
     - Release 1.4 (µm²)
     - Release 1.5 (µm²)
     - Change
   * - ``crg_desc_parser``
     - 162.9
     - 221.4
     - +58.5
   * - ``crg_quad_store``
     - 33.5
     - 85.6
     - +52.0
   * - ``crg_window_read``
     - 1,410.9
     - 1,442.6
     - +31.7
   * - ``crg_scheduler``
     - 247.2
     - 277.9
     - +30.7
   * - ``crg_desc_store``
     - 14.4
     - 24.5
     - +10.0
   * - others (config, strobe, coder, sequencer and six more)
     - \-
     - \-
     - +13.8

In the flow's synthesis the logic cells grow by 1,467 (66,038 against 64,571 in release 1.2),
more than twice the 600 spare cells of the layout, spread over five units, so release 1.5 is laid
out again with the project's flow.

Runs
----

``t14`` ran the flow from the tree on release 1.4's RTL at 6 threads, to try the tree before the
mends were ready. It reached global routing (setup +10.5 ps, hold +11.2 ps, 14,673 µm² of cells)
and was stopped when the tree was written again under it. The tree is now made once, and the flow
and the copy are never written while a run reads them.

``r15a`` is ``make rel15_route`` of the sources of commit aef27aa at 10 threads (2 h 25 min
beside other runs). Synthesis gave 66,038 logic cells (64,571 for release 1.2) and 21,767 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (µm²)
     - Release 1.2 (``signoff12``)
   * - clock tree (SS)
     - +10.7
     - +10.0
     - 14,881
     - +11.7, +8.9, 14,648
   * - global route (SS)
     - +10.4
     - +10.0
     - 14,839
     - +12.7, +10.5, 14,604
   * - detail route (SS), DRC 0
     - +8.1
     - +2.0
     - 14,894
     - +17.7, -10.9, 14,662
   * - routed repair (FF)
     - +163.1
     - +9.2
     - 14,946
     - 
   * - final (SS)
     - +27.0
     - +17.9
     - 14,946
     - +30.1, +31.7, 14,713

The sign-off of ``r15a`` by hand (``signoff run signoff/crg_rel15.toml -D run=r15a --record`` on
the copy of commit 30517ca, whose RTL and constraints are those of aef27aa) ended **SIGNOFF FAIL** on ``goals`` alone. Its
other 28 checks passed, among them ``faults`` (16 of 16: every mend of releases 1.3, 1.4 and 1.5
left out fails the bench, and the slot wait of fault 5 fails the six-carrier runs), ``equiv``,
``crossings`` with the new ``hresetn`` waiver, ``gatesim``, ``drc``, ``lvs``, ``ir`` (0.94%) and
``power`` (74.0 mW), and ``record`` wrote its 20 figures to ``runs/signoff.csv``. Its
worst setup is +32.2 ps at SS (+121.9 ps at TT, +171.3 ps at FF, shift +5.90 ns and more) and its
worst hold +4.4 ps at FF (+6.2 ps at SS, +10.8 ps at TT). The worst hold paths are the west
stream inputs into their first registers (``sect_tdata[7]`` into
``u_window.u_write.data_write[7]`` at FF, ``desc_tdata[26]`` into the descriptor FIFO at SS),
below the 5 ps aim of ``crg_rel15.toml``, which ``signoff12`` met with 9.1 ps. The worst setup
path is the boundary FIFO's read index into a clk_core gate enable.

The project's own checks on ``r15a``, run by the steps of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``tests/scan/run.sh``)
     - PASS, 32 chains
   * - floorplan and scan chain check
     - PASS, 21,755 scan flops on 32 chains
   * - clock tree report
     - PASS. Skew at SS 45.1 (clk_core), 38.3 (clk_div2), 57.2 (clk_div4), 37.7 (clk_fh),
       24.1 ps (hclk); insertion 334.7, 322.2 and 346.5 ps; worst pair 34.7 ps at SS, 33.2 ps at
       FF
   * - SLVT share
     - PASS, 12.2% (10,017 of 82,315)
   * - outline
     - **FAIL**: starting utilization 53.74% against 53% (12,911.8 µm² of cells and 6,621.1 µm² of
       SRAMs in the core of 36,345.7 µm²); the outline is 1.6001 as before
   * - four-state, TIMER subframe reads, C10
     - PASS
   * - idle power
     - PASS, 10.0% (1.461 against 14.614 mW)
   * - seed sweep, six-carrier runs
     - PASS

The starting utilization was 53.15% in release 1.2. The mends add about 215 µm² of cells inside
the frozen outline, so the specification's 53% (below 53.5%, and not below 52.5%) needed at least
88 µm² taken out again.

``signoff16`` is the first ``make signoff`` of release 1.5: commit def93ec from a clean clone, at
8 threads. Its run table equals that of ``r15a`` line by line up to the first routed repair
(setup +31.5 ps, hold +10.1 ps at SS), so the thread count did not change the result so far. It
was stopped there, after 1 h 48 min, because it could not pass: its outline step fails as that of
``r15a`` does, and ``runs/signoff.csv`` at its commit holds no figures of ``crg_rel15`` for the
record check.

Starting utilization
--------------------

The cheapest cut lies outside the mends. REGs 2 and 3 of a map row hold either PDCCH with a zero
tag or PHICH repetition 1, so the low repetition bit of each (bits 20 and 29) always equals its
high class bit (bits 19 and 28), and synthesis kept both as flops in every row of every map. The
builder now leaves the two bits out and the map rebuilds them on reading, which removes 400 flops
at two carriers. The changes inside the mends that were found would give about 52 µm² (the
quadruplet store's held write taken from the coder's registers, and three registers that copy
others), too little on their own, and they were not made.

Run ``r15b`` takes the sources of commit 20d220f through synthesis, floorplan and scan
conversion from the tree (``make -C build/rel15/tree scan``), which is what the outline check
reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r15a``
     - ``r15b``
   * - logic cells, flops (synthesis)
     - 66,038, 21,767
     - 65,126, 21,365
   * - cells at ``3_scan.odb``
     - 12,911.8 µm²
     - 12,683.6 µm²
   * - starting utilization
     - 53.74%, FAIL
     - 53.11%, PASS

On that copy the twelve runs and the 23 extra runs, the six-carrier runs, the seed sweep and
``signoff run signoff/crg_rel15.toml --only lock,design,bench,coverage,mutants`` (coverage 99.5% of
lines and 98.3% of branches, mutants 93.3% and 100% of control, the same two survivors) pass. The
layout of these sources has not been run, so no sign-off covers them yet.

Hold margin of the west stream inputs
-------------------------------------

The sign-off of ``r15a`` read 4.4 ps of hold on ``sect_tdata[7]`` into
``u_window.u_write.data_write[7]`` at FF, and the flow's last record (``10_2_eco``, FF, on the
same extracted wires) read +9.2 ps as the worst hold of the block. The port budgets count from
the clock arrival at one register, which the constraints pick as they are read
(``at_mean_arrival``), and the flow's stage loader read them before any parasitics were set. A
session on ``r15a``'s routed database at FF, with ``10_2_eco_FF.spef`` read, showed the cause:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Register that clk_fh budgets count from
     - Its arrival at FF
     - Hold slack of ``sect_tdata[7]``
   * - before the parasitics (the flow of ``r15a``)
     - ``u_window.u_write.boundary_fifo[6][10]``
     - 135.7 ps
     - +12.1 ps
   * - again, on the extracted wires
     - ``u_desc_fifo.entry[0][25]``
     - 128.0 ps
     - +4.4 ps, as the sign-off

So the routed repair, which holds every endpoint to 12 ps at FF, judged the west stream inputs
7.7 ps too well. ``release/1.5/flow.patch`` changes the copy of the flow in the release 1.5
sources (the flow of the frozen tree stays as it is): the tree step reads the constraints again
on the placement estimate of the built tree, both global-route sessions on their routed estimate,
both routed repair sessions on the extracted wires after the clock trim, and the records of the
detailed route, the routed repair and the final stage on their extracted wires. A session of the
slow repair with the patch, on ``r15a``'s ``10_detail_route.odb``, ran through the trim and the
new read without an error.

Release run signoff17
---------------------

``signoff17`` is ``make signoff THREADS=12 SIGNOFF_RUN=signoff17 SIGNOFF_ARGS=--record`` of commit
568fe02 from a clean clone, the first run of the patched flow. It took 1 h 58 min: the copy and the
flow to GDS 1 h 18 min, then the sign-off beside the project's own checks. Synthesis gave 65,126
logic cells and 21,365 flops, as in ``r15b``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (µm²)
     - ``r15a``
   * - clock tree (SS)
     - +9.9
     - +10.0
     - 14,726
     - +10.7, +10.0, 14,881
   * - global route (SS)
     - +26.6
     - +10.1
     - 14,676
     - +10.4, +10.0, 14,839
   * - hold repair (FF)
     - +171.7
     - +3.3
     - 14,735
     - +176.1, +5.0, 14,894
   * - detail route (SS), DRC 0
     - +25.8
     - +13.1
     - 14,735
     - +8.1, +2.0, 14,894
   * - routed repair (SS)
     - +34.5
     - +13.1
     - 14,744
     - +31.5, +10.1, 14,902
   * - routed repair (FF), DRC 0
     - +179.9
     - +10.8
     - 14,792
     - +163.1, +9.2, 14,946
   * - final (SS)
     - +25.7
     - +22.7
     - 14,792
     - +27.0, +17.9, 14,946

The routed repair added 56 cells at SS and 664 hold buffers at FF (60 and 603 in ``r15a``). The
flow's last records now equal the sign-off's figures: setup +25.7 ps at SS and hold +10.8 ps at FF
in both, where ``r15a`` read +27.0 and +9.2 ps in the flow and +32.2 and +4.4 ps in the sign-off.

The sign-off step (``signoff run signoff/crg_rel15.toml -j 12 -D run=signoff17 --record``) ended
**SIGNOFF PASS** for ``crg_rel15``: 29 checks passed, and ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``record`` had nothing to judge (``record`` wrote the run's 20 figures to
``runs/signoff.csv``, which this record commits, and compared none). ``faults`` passed 16 of 16,
``gatesim`` 24 of 24, and ``goals`` 6 of 6: setup +25.7 ps against the 25 ps aim, hold +10.8 ps
against 5 ps. Its verdict lines are in ``signoff17-signoff.txt`` and its worst paths in
``signoff17-worst-paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff17``
     - ``r15a``
   * - setup, func, SS / TT / FF
     - +25.7 / +131.0 / +179.9 ps
     - +32.2 / +121.9 / +171.3 ps
   * - hold, func, SS / TT / FF
     - +22.7 / +18.2 / +10.8 ps
     - +6.2 / +10.8 / +4.4 ps
   * - setup, shift, SS
     - +5.68 ns
     - +5.90 ns
   * - worst setup path
     - ``u_clock_reset.u_reset_core.reset`` into a clk_div4 gate enable
     - boundary FIFO read index into a clk_core gate enable
   * - worst hold path
     - ``sect_tdata[78]`` into ``u_window.u_write.data_write[78]``, FF
     - ``sect_tdata[7]`` into ``u_window.u_write.data_write[7]``, FF
   * - signal slew, SS / TT / FF
     - 287.9 / 262.4 / 267.8 ps, no pin over 320 ps
     - 297.8 / 276.2 / 270.9 ps
   * - clock pin slew, TT
     - 58.7 ps (limit 60 ps)
     - 51.2 ps
   * - static IR drop
     - 0.95% VDD (6.66 mV), 1.08% VSS (7.55 mV)
     - 0.94% VDD
   * - power at full load (TT)
     - 74.1 mW, of which SRAMs 59.4 mW and clock 8.94 mW
     - 74.0 mW
   * - cell area, wire
     - 14,812 µm², 884 mm
     - 14,967 µm², 882 mm

The project's own checks, run by the steps of the same ``make signoff`` in the tree, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``tests/scan/run.sh``)
     - PASS, 32 chains, 21,353 scan flops
   * - floorplan and scan chain check
     - PASS, 21,353 scan flops on 32 chains
   * - clock tree report
     - PASS. Skew at SS 41.3 (clk_core), 46.4 (clk_div2), 48.5 (clk_div4), 36.0 (clk_fh),
       24.9 ps (hclk); insertion 322.0, 332.0 and 336.0 ps; worst pair 31.4 ps at SS, 24.7 ps at
       FF
   * - SLVT share
     - PASS, 11.2% (9,124 of 81,774)
   * - outline
     - PASS, starting utilization 53.11% (12,683.6 µm² of cells and 6,621.1 µm² of SRAMs), outline
       1.6001
   * - four-state, TIMER subframe reads, C10
     - PASS
   * - idle power
     - PASS, 9.7% (1.437 against 14.747 mW)
   * - seed sweep, six-carrier runs
     - PASS

After the run, ``scripts/clock_tree_report.tcl`` at TT on its ``final.odb`` met every limit
(``clk_core`` 249.0 ps, skew at most 37.8 ps, worst pair 24.9 ps), and its views were built and
read back (``runs/views.rst``). ``layout.png``, ``congestion.png`` and ``floorplan.png`` are now
drawn from ``signoff17``.

Second release run signoff18
----------------------------

``signoff18`` is ``make signoff THREADS=12 SIGNOFF_RUN=signoff18`` of commit 7d16a44, which holds
the figures of ``signoff17`` in ``runs/signoff.csv``, from a clean clone (1 h 59 min). Its run
table equals that of ``signoff17`` line by line, its ``final.def`` is byte for byte that of
``signoff17``, and its synthesized netlist differs only in the source paths of its attributes. Its
sign-off compared the figures: **SIGNOFF PASS** for ``crg_rel15`` with 30 checks passed,
``record`` among them (22 of 22), and ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` with
nothing to judge. Of the 122 figures of its report, only the RTL simulation time differs from
``signoff17`` (16.5 s against 15.4 s). Every own script passed again, with the same figures.
``signoff18-signoff.txt`` holds its verdict lines.

``r15a-layout.png`` draws the routed layout of ``r15a``.
