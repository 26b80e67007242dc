crg design review
=================

The architecture plan was reviewed before design work began, by reading it
against the requirements and working concrete cases through it. Findings D1 to
D10 come from that review, and R1 to R5 are cases found by a second reading of
the plan. Each row gives the failing case, its severity, the fix now in the
design or the reason for none, and the testbench run or flow run that covers
it. Bench runs are named by their plusargs, which you pass to the testbench to
repeat a run. A bench run marked as passing passes on the RTL in the sign-off's
bench check (``signoff run --only bench``) on the frozen RTL, and every run
also passes on the synthesized and the routed netlist of flow runs ``freeze2``
and ``signoff`` in the sign-off's gate-level simulation (gatesim, 24 of 24
items in each, from three random starts and from all ones). A run marked planned has not been made yet,
and its result will be entered here.


Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``rst_core_n`` alone in symbol 5 with all gates closed. No divided or
       gated edge occurs during the reset, so the descriptor FIFO read pointer
       keeps 6 while the write pointer clears, and the parser reads 10 words
       from an 8-entry FIFO.
     - serious
     - While any reset synchronized into the core family is asserted, all its
       gates are enabled and the phase counter counts. The minimum reset
       length is derived in clk_div4 edges.
     - ``+test=reset_core``, ``+test=reset_fh`` and ``+test=reset_h`` at
       idle and in mid-traffic (passes), also on the netlists
   * - D2
     - ``rst_fh_n`` alone with both descriptor FIFO pointers at 9. The write
       pointer jumps from Gray 1101 to 0000 and the read side can settle on a
       false count. With ``rst_core_n`` alone, both readies stay high and
       accept beats that the clear then drops.
     - serious
     - Each asynchronous FIFO has a reset asserted while either raw reset is
       low, synchronized into both domains. It clears both pointers and their
       synchronizers, and the port's ready is 0 until it is released on
       clk_fh.
     - ``+test=reset_sweep``, each reset alone and all three together in
       each cycle of a transfer, from random start states (passes)
   * - D3
     - ``hresetn`` alone returns the request toggle to 0, and the core takes
       it as a request and loads cell ID 0 into a running carrier. With
       ``rst_core_n`` alone, a register written twice is never sent again.
     - serious
     - Request and acknowledge handshake that restarts from idle on both
       sides after either reset, each reset synchronized into the other
       domain, and a resend of all registers after any reset.
     - ``+test=reset_h`` and ``+test=reset_core`` in mid-traffic, checked
       against the model (passes)
   * - D4
     - ``rst_fh_n`` alone after 150 of 400 beats of carrier 1, symbol 0. The
       next carrier's beats complete carrier 1, and each later
       carrier-symbol is 250 beats off.
     - serious
     - ``sect_tuser`` tags each section, and a boundary FIFO beside the window
       records its start and end. The read side checks each section, drops or
       zero-fills to the boundary, and sets SECT_ERROR.
     - ``+test=section_errors`` with short, long and wrongly tagged sections
       (passes)
   * - D5
     - Ng written from 1/6 to 2 during symbol 1. The coder lays out 621 PDCCH
       lanes and 25 groups while the map has 687 PDCCH REGs and 3 groups.
     - minor
     - Cell ID, Ng and PHICH duration can be written only while the carrier
       is disabled, and other writes get an ERROR response.
     - ``+test=config +case=config_resets``, a write to a running carrier
       (passes)
   * - D6
     - Subframe n at CFI 3, n + 1 at CFI 1. The symbol 0 pre-run of n + 1
       reads n's half at CFI 3, and stale PCFICH REs leave at each subframe
       start.
     - serious
     - The pre-run waits until the new subframe is coded, its maps are built
       and its CFI, M_quad, PHICH signs and store slots are switched. A
       subframe not ready at its first strobe is not output and sets
       MISSED_SUBFRAME.
     - ``+test=workload``, consecutive subframes with different CFI, Ng and
       cell ID (passes)
   * - D7
     - Two REG maps are 12,600 scan flops (4,590 µm²) plus 740 µm² of
       multiplexers in a band of 6,050 µm², 89% against 53%. Sizing from
       pre-scan area puts the placed design at 58 to 59%.
     - serious
     - The core is sized from the cell area after scan insertion, and the maps
       spread unfenced over the west and centre lanes. ``NUM_CARRIERS`` and
       the outline follow the first synthesis count.
     - First synthesis count (``runs/synthesis-count.rst``), and flow run
       ``freeze``: 53.0% at the floorplan and after detailed placement at the
       frozen outline, density picture ``runs/placement.png``
   * - D8
     - N_group is odd, so PHICH lanes start on an odd lane and every other
       group straddles two words. With cell ID 1, Ng 1 and CFI 3, group 1 is
       in lanes 663 and 664, and a group needs three reads where the reader
       has two.
     - serious
     - PHICH lanes start on an even lane after one pad lane, and the reader
       keeps the words of the last REG it read.
     - ``+test=phich_odd``, odd N_group with v_shift 1 and 4 against the model
       (passes)
   * - D9
     - A strobe releases a full 16-entry output FIFO, and in two of the four
       clk_div4 phases ``out_tvalid`` falls for one or two cycles at the 17th
       RE.
     - minor
     - The output FIFO has 20 entries, which covers the 16-cycle credit loop
       in all four phases.
     - ``+test=stalls`` in all four strobe phases, with an assertion that
       ``out_tvalid`` stays high (passes)
   * - D10
     - The locked ``cells`` is 100,000 against about 50,000 planned, and the
       limits have no skew goal.
     - none
     - No change. The locked count is a ceiling, and the size is met by
       setting ``NUM_CARRIERS`` at the first synthesis. Skew is held per
       clock in ``func`` mode by a project script.
     - ``runs/`` synthesis count, and ``scripts/clock_tree_report.tcl`` on
       run ``signoff`` (skew misses at SS and FF, listed in ``signoff/pending``)


Cases found by a second reading of the plan
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Software disables carrier 0, writes cell ID 11 and enables it within
       100 ns. The core sees enable 1 at both boundaries and does not rebuild
       the map, so scrambling uses ID 11 and PCFICH and PHICH sit at the
       positions of ID 10, with no status bit.
     - serious
     - At each boundary the applied cell ID, Ng and duration are compared with
       those the map was built from, and the map is rebuilt before the carrier
       is output again.
     - ``+test=config +case=config_resets``, disable, new cell ID and enable
       within 100 ns (passes)
   * - R2
     - A section entry written at ``tlast`` comes after the 384-beat window is
       full, so the reader must start without it. With carrier 1's symbol 0
       section missing, carrier 2's beats are output as carrier 1's.
     - serious
     - The boundary FIFO takes a start entry at a section's first beat and an
       end entry at its ``tlast``. The reader matches the tag before using a
       section and keeps a later section for its turn.
     - ``+test=section_errors`` with a missing and a wrongly tagged section
       (passes)
   * - R3
     - ``rst_fh_n`` alone at idle after 3,200 beats clears the window write
       pointer, while the read pointer behind the closed clk_core gate stays
       at 128. The window then appears to hold 640 of 384 entries.
     - serious
     - Every reset synchronized into a domain, including the FIFO and
       configuration resets, opens that domain's gates while asserted.
     - ``+test=reset_fh``, ``rst_fh_n`` alone at idle after traffic
       (passes)
   * - R4
     - A set that arrives 10 µs after subframe n's first strobe could be a
       late n or an early n + 1. Accepted as n + 1, it puts each later
       subframe one behind with the wrong scrambling.
     - serious
     - Each set carries its subframe number. The block counts
       ``tmr_subframe`` modulo 10 from a value set through TIMER and accepts
       a set only for the next subframe.
     - ``+test=descriptor_errors``, late and early sets (passes)
   * - R5
     - ``rst_fh_n`` falls just before a clk_core edge, and the asynchronous
       FIFO reset clears some read pointer bits and not others. The
       sequencer's issue state and credits disagree until ``rst_core_n``.
     - serious
     - Each reset synchronizer ends in two ungated flops, so a reset asserts
       synchronously in each receiving domain. The port's ready falls with
       the raw reset, before the logic behind it is reset.
     - ``+test=reset_sweep``, reset assertion in each cycle of a transfer
       (passes), and the crossing check of the sign-off on run ``freeze2``
       (passes)


Cases found in the clock distribution change
--------------------------------------------

The clk_core family missed its 350 ps insertion limit in every routed run up to
``signoff4`` (405.5 ps at SS). The change that followed moves the clk_core pin
to the die edge nearest the cluster, copies the unit gates in SLVT, balances
the tree after legalization without overshooting its target and states a budget
for each segment (specification, Clock trees). Before it was built into a
release, the changed Clocking and Floorplan sections were read against the
requirements alone, without the rest of this design, for cases that break the
budget or a requirement. The text read then placed the pin at the middle of the
west edge, which C1 rejected. Flow runs ``e1`` to ``e5`` and the release run
are recorded in the clk_core insertion record of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A clk_core pin at the middle of the west edge lands on the edge that
       abuts the fronthaul unpacker, which runs on clk_fh. The chip's clock
       would have to cross the unpacker to reach it.
     - serious
     - The pin is at the middle of the east edge, between the two halves of
       the output stream, about 74 µm from the cluster. The iFFT beyond that
       edge runs on clk_core.
     - pin side check of the floorplan script (fails on the south pin of
       ``signoff4``); runs ``signoff5``, ``signoff5t`` and ``signoff6``
   * - C2
     - If one leaf drove both unit gate copies and ungated registers, a delay
       at the branch input would leave the registers early by the gate's own
       delay, and with the balance residual a pair could reach 44 to 54 ps.
       The text did not define a branch.
     - serious
     - A branch is defined in the specification. The first level groups copies
       and registers apart, so no leaf drives both. The residual of up to
       22 ps per branch stays, and the clock trim on the routed wires acts on
       any pair over 34 ps.
     - worst pair 26.4 ps at SS at the tree of run ``e5``; clock tree report
       of ``signoff5`` at SS and FF
   * - C3
     - The routed-wire line covers one branch, while the balance brings many
       branches near the latest. Balance cell legalization, repairs after the
       tree and leaf splits had no line of their own.
     - serious
     - The balance now runs after legalization and the leaf splits, and the
       budget line of 5 ps is for the legalization after it. The margin left
       is 5 ps, so the routed figure decides.
     - clock tree report of ``signoff5`` on the routed wires: 353.9 ps on
       clk_core, so the case occurred. The routed repair now removes the
       balance cell nearest to each register over 344 ps, and run
       ``signoff5t`` read 343.9 ps. The ``make signoff`` run ``signoff6``
       read 341.6 ps after the trim removed 6 cells
   * - C4
     - H-tree branch points and taps at fixed fractions of the core can fall on
       SRAMs, and the cluster shares the channel between the quadruplet
       columns with the SRAM pin logic.
     - moderate
     - None. The tree cells are legalized off the macros, and the figures of
       runs ``e1`` to ``e5`` at the tree include that displacement.
     - clock tree report at the tree and on the routed wires
   * - C5
     - Coupling onto the clk_core trunk from a neighbouring asynchronous clock
       or reset pin, and between the parallel family trees on M5, changes
       clock edges from cycle to cycle. No spacing or shielding rule is given.
     - moderate
     - With the pin on the east edge, clk_core has no clock or reset pin
       beside it (the nearest output pin is 2.4 µm away). No crosstalk
       analysis is made by the flow or by sign-off, and no shielding is
       applied. This stays open.
     - not checked
   * - C6
     - Output registers at the family's latest arrival leave little of the
       462 ps for clock-to-output and wire on the east ports.
     - moderate
     - None needed for the change. The port budgets of the SDC count from the
       mean clock arrival, so a lower insertion does not shorten them.
     - sign-off of ``signoff5``: -3.5 ps on six ``out_`` ports, from the
       buffering of the output slot select, not from insertion (run records,
       Runs signoff5 and signoff5t); +6.7 ps in ``signoff5t``, +27.4 ps in
       ``signoff6``, where nets of more than 32 loads are split before
       routing
   * - C7
     - The balance is built at SS with LVT cells, so padded branches can run
       early at FF against wire-dominated far branches.
     - moderate
     - None. Pairs and insertion are measured at FF as well, and hold is
       repaired at FF.
     - clock tree report and sign-off hold of ``signoff5`` at FF
   * - C8
     - The ungated clk_core tree and the leaking SLVT copies raise idle power,
       and no estimate against the 15% limit was given.
     - moderate
     - None. The SLVT copies leak about 21 nW more each than LVT at TT, about
       0.07 mW for the 3,268 gates of run ``e1``, against 1.857 mW of idle
       power in ``signoff4``.
     - idle power script: 13.1% in ``signoff5``, ``signoff5t`` and
       ``signoff6``
   * - C9
     - Scan shift is not covered by the clock measurements, and a chain
       crossing from clk_fh or hclk into the family would see the insertion
       gap at FF.
     - moderate
     - None needed. Every chain stays within one clock domain, and both modes
       are timed by sign-off at every corner.
     - sign-off of ``signoff5``: hold -0.9 ps at SS in both modes on one
       path from ``scan_in[30]``, within one domain; +0.4 ps in
       ``signoff5t``; +4.4 ps in ``signoff6``, whose routed repair also
       repairs hold at SS; scan shift script passes in all three
   * - C10
     - A transfer from clk_div2 or clk_div4 into a clk_core crossing register
       while the clk_core gate is closed could be lost.
     - moderate
     - None needed. The clk_core wake contains every term of the divided
       wake, and the clk_div4 activity flag stays set for the clk_div4 period
       after the last select, so the gate closes only after the last
       transfer. ``tests/c10/run.sh`` binds a monitor into ``crg`` under the
       testbench and fails on a transfer that arrives at a closed gate.
     - ``tests/c10/run.sh`` on the RTL of ``signoff6``: no transfer at a closed
       gate in all 12 bench runs of the sign-off (456 gate closings, the
       gate closed at least 6 clk_core edges after the last transfer);
       ``--broken`` fails with 36 lost transfers
   * - C11
     - The crossing registers span the window column, so the one-period
       clk_div2 to clk_core path across it has no stated budget.
     - minor
     - None. These paths are timed by sign-off.
     - sign-off setup of ``signoff5`` and ``signoff5t``: register paths
       met, and only output ports missed in ``signoff5``
   * - C12
     - The budget depends on SLVT copies, and the SLVT share was not given.
     - minor
     - None. The share was 6.5% in ``signoff4``, and the copies add about
       4 points.
     - SLVT share script: 10.1% in ``signoff5`` and ``signoff5t``, 9.9% in
       ``signoff6``
   * - C13
     - The clk_core port transition and the clock pin slew limit were not
       stated, so the slew along the trunk could not be checked.
     - minor
     - None. The SDC drives the clock ports from a BUFx4 RVT cell, and clock
       pin slew is judged by sign-off (60 ps at TT).
     - sign-off: clock pin slew 53.4 ps at TT in ``signoff5t``, 51.6 ps in
       ``signoff6``
   * - C14
     - SRAM clock pin figures rest on typical-only views.
     - minor
     - None. The SRAMs carry a 10% derate in the SDC, and their figures are
       estimates.
     - as for every SRAM figure


Cases found in the release 1.2 clock power change
--------------------------------------------------

Release 1.2 copies each unit gate per 32 registers within 60 µm instead of
16 within 40 µm, balances each branch to 15 ps below the latest sink instead of
to the latest sink, and removes balance cells on late clk_fh registers in the
routed ECO. Before the release run was judged, the changed Clocking, Clock
trees and Timing closure sections were read against the requirements alone,
without the rest of this design. A seventh point of that reading concerned
the joins of the excerpt that was read, not the specification, and has no row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C15
     - A copy now drives twice the clock pins over a net about twice as
       long, but the insertion budget still gives the copy and its register
       wire 40 ps. If that row grows by a quarter, the family total reaches
       about 355 ps. A register within 15 ps of the latest sink has no
       balance cell for the routed insertion trim to remove.
     - serious
     - None at first, and the tree and routed reports decided. The
       32-register copies of ``signoff9`` met insertion but drove their clock
       pins at up to 105.4 ps of slew at TT on the routed wires (limit 60 ps),
       so release 1.2 went back to copies of 16 registers within 40 µm, for
       which the budget table stands.
     - clock tree report of ``signoff9`` on the routed wires: 342.7, 328.9 and
       357.9 ps at SS (limits 350, 420 and 420 ps); ``signoff12``: 335.4,
       329.8 and 342.8 ps; sign-off clock pin slew of ``signoff9``: failed
   * - C16
     - A branch can now end up to 37 ps below the latest sink, leaving 3 ps of
       the 40 ps pair budget for the spread inside a branch and the routed
       shift (17.4 ps on one pair in run ``signoff3``). Where neither branch
       has a balance cell, the routed trim cannot act.
     - serious
     - None in the distribution. Pairs are measured at SS and FF on the routed
       wires, and a pair over 40 ps fails the release.
     - worst pair 23.3 ps at SS at the tree of ``signoff9``; on the routed
       wires 26.5 ps at SS and 17.2 ps at FF in ``signoff9``, 26.7 ps at SS
       and 34.2 ps at FF in ``signoff12``
   * - C17
     - The wider band between branches lengthens hold paths between them,
       scan links among them, and each picosecond of hold margin costs about
       1,300 buffers.
     - moderate
     - None. The scan chains are ordered along the tree since release 1.2,
       and the hold buffers are counted by kind in the release record.
     - hold repair before routing: 844 buffers in ``signoff12`` (10,759 in
       ``signoff6``); sign-off hold +9.1 ps at FF
   * - C18
     - Each balance cell removed in the routed session moves a whole branch
       earlier, which takes hold from paths out of it, the SRAM write pins
       of the window among them, and can reopen a family pair.
     - moderate
     - None needed. The removals run in the SS session, and the FF session
       after them repairs hold on the new tree and routes again. The pairs,
       skew and hold are measured after both.
     - sign-off hold of ``signoff12`` (+9.1 ps at FF, +28.7 ps at SS) and
       its clock tree report at SS and FF
   * - C19
     - A late clk_fh branch within 15 ps of the reference branch, or with a
       lack under the smallest balance cell, has no cell for the clk_fh
       trim to remove, so the 60 ps aim can be missed while the 80 ps limit
       holds.
     - minor
     - None. The trim reports the registers over its target that have no
       balance cell.
     - clk_fh skew of ``signoff12``: 103.9 ps on the first route, 50.5 ps at
       SS after the trim removed 52 cells, so the trim had cells to remove
   * - C20
     - The change cuts the trees below the cluster gates, which are stopped
       at idle, so it lowers full-load power more than idle power. The idle
       ratio then rises toward the 15% limit as the clock group falls.
     - moderate
     - None in the distribution. Full-load and idle power are stated before
       and after the change by the idle power script, with the clock power
       of each segment.
     - idle power script: 14.6% in ``signoff9``, which led to the free tree
       change (C22 to C25); 11.3% in ``signoff12``

The grouped tree of the free clk_core registers (trials ``cp6`` and ``cp7`` in the clock power
record) changed the distribution again, and the changed Clocking section was read once more
against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C22
     - The free tree is short, so the balance delays it with a chain of
       BUFx2 LVT cells that no family path holds. The tree is balanced at
       SS only, and a few percent of different scaling from SS to FF over
       that chain would put a free register 45 ps from a clk_div4 register
       at FF.
     - serious
     - None in the distribution. Pairs are measured at FF as well as SS on
       the routed wires, and hold is repaired and signed off at FF.
     - clock tree report of ``signoff12``: worst pair 34.2 ps at FF, from the
       free register ``u_clock_reset.phase[1]`` to a clk_div2 SRAM clock pin,
       and 26.7 ps at SS, so the case occurred within the limit; clk_core
       skew at SS rose to 65.9 ps
   * - C23
     - A BUFx6f level can span 160 µm and a BUFx4f leaf drives 12 register
       clock pins, so the free tree's edges are slower than the family's and
       its long nets pick up more crosstalk.
     - moderate
     - The release builds the free tree of BUFx6f leaves, a BUFx12f level
       of at most 120 µm and one BUFx16f, after ``signoff9`` showed how far
       the routed clock pin slew can exceed the estimate. No crosstalk
       analysis is made.
     - sign-off clock pin slew of ``signoff12``: 52.3 ps at TT on a family
       register; crosstalk not checked
   * - C24
     - The text did not say which cell is the root of the free tree, nor name
       the buffers of the clk_fh and hclk trees after the change.
     - minor
     - The specification now names the root buffer (BUFx16f) and the cell
       of each level, and says that the clk_fh and hclk trees keep the
       family's cells.
     - text
   * - C25
     - The change is made for idle power, but the text did not list what
       still runs at idle, so the 12% aim could not be checked from it.
     - minor
     - The clock power record lists the idle power of each segment.
     - clock power record; idle power script of ``signoff12``: 11.3%

Cases found in the review of the release 1.3 fix
-------------------------------------------------

Release 1.3 holds the data FIFO push of the window read side off while ``win_reset`` is high
(``runs/eco-faults.rst``). A reviewer that had no part in the fix was given the requirements, the
reset and window sections of the specification and the interface description, the failing seeds
and the patch, and asked to break it. It played the patched RTL with a probe in its copy of
``crg_window_read`` that counted the pushes of every job against its length: ``reset_fh`` with
seeds 1 to 3,400, ``reset_sweep`` with seeds 1 to 200, and ``reset_core``, ``reset_h``,
``stalls`` and ``window`` with seeds 1 to 40. Every run passed, and each of the 3,594 jobs that
met a ``win_reset`` pushed exactly its beats. The counts below are the probe's. Bench runs listed
here are in the run list of the patched copy (seed 15) or under ``[[extra_bench]]`` of
``signoff/crg_eco.toml``, and ``eco/sweep.sh`` plays seeds 1 to 40 of every seeded test.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - In the first cycle of ``win_reset`` in the run state, a beat is
       popped and pushed, and the zero fill then adds the same count again,
       so the output runs one beat late until ``rst_core_n``.
     - serious
     - The push is held off while ``win_reset`` is high (release 1.3, by
       metal-only ECO). The popped beat is dropped and the zero fill
       supplies it.
     - ``+test=reset_fh +seed=15`` and the other eight failing seeds; seen
       1,130 times
   * - E2
     - The same cycle with one beat left (``remaining`` 1), with the data
       FIFO full, or at the section's end entry with nothing left.
     - none
     - None needed. The fill pushes exactly the missing beats, waits for
       room, or is skipped.
     - ``+test=reset_fh +seed=1008`` (remaining 1), ``+seed=1`` (FIFO full,
       2,266 times), ``+seed=2557`` (end entry)
   * - E3
     - ``win_reset`` meets the start, skip or idle state, or a job taken in
       its first or last cycle.
     - none
     - None needed. Each goes to the zero fill with the job's full count,
       or waits for its section after the reset.
     - ``+test=reset_fh`` with ``+seed=2187`` (start), ``+seed=2867``
       (skip), ``+seed=1388`` (job in the first cycle), ``+seed=1030`` and
       ``+seed=3005`` (job in the last cycles)
   * - E4
     - ``push_zero`` and merge-side pops while ``win_reset`` is high, since
       the zero fill lies outside the ``win_reset`` branch.
     - none
     - None needed. The fill counts down ``remaining`` and the data FIFO is
       not cleared by ``win_reset``.
     - every ``reset_fh`` seed (105,121 zero pushes)
   * - E5
     - ``rst_core_n`` alone, with ``rst_fh_n``, and ``hresetn`` alone.
     - none
     - None needed. ``reset`` has priority over ``win_reset`` everywhere in
       the read side.
     - ``+test=reset_core +seed=1``, ``+test=reset_all +seed=1
       +case=config_resets``, ``+test=reset_h +seed=1``
   * - E6
     - A section cut by ``rst_fh_n`` does not set SECT_ERROR, although the
       interface description says that it does. The ``win_reset`` branch
       never sets ``sect_error``. The fault is older than release 1.3.
     - moderate
     - Not fixed in release 1.3. It was found by this review after the ECO
       had been cut, and no bench run can show it, because the locked bench
       does not compare STATUS in a subframe with a mid-traffic reset. The
       fix is a term of ``sect_error``'s next state and needs a test of its
       own. It is listed in the README.
     - not covered; seen by the probe with ``+test=reset_fh +seed=1`` (950
       of 3,400 seeds)
   * - E7
     - A job taken while ``win_reset`` is high is zero-filled whole, while a
       job taken in the last cycle waits for its section. The specification
       does not say which jobs count as missing after ``rst_fh_n``.
     - minor
     - None in the design. The counts stay right and the subframe is not
       compared.
     - ``+test=reset_fh +seed=1030`` and ``+seed=3005``
   * - E8
     - The drop, zero fill and discard states in the first cycle of
       ``win_reset``, a long section cut by it, and a ``starved_cycles``
       count that the branch leaves set, which could end the next wait for
       a section early.
     - minor
     - None. The code handles the first four as the other states. No case
       with resets has a long section or a discard job next to a reset, so
       no run reaches them without a new case.
     - not covered
   * - E9
     - ``+test=reset_fh`` or ``+test=reset_all`` with ``+case=reset_sweep``
       stops at the bench's 800 µs watchdog. After the mid-traffic reset of
       all three, the bench waits for ``hresetn`` to fall only after
       ``rst_core_n`` has risen, and the ``hresetn`` pulse has ended by
       then.
     - minor
     - None. The bench is locked, and neither run is in its run list, so no
       sign-off item fails. All three resets together in mid-traffic are
       therefore reached by no run.
     - not covered

Cases closed and found for release 1.4
--------------------------------------

Release 1.4 closes the cases above with a second metal-only ECO on the database of release 1.3
(``runs/eco2-faults.rst``). The specification now says which jobs ``rst_fh_n`` cuts and what each
does (section Sections cut by rst_fh_n), and the bench compares STATUS and ``irq`` in every
subframe, with a RE-by-RE compare after ``rst_fh_n`` in which only a data RE may come out as 0.
The seed sweep of the new bench found a third fault (E10), which the same ECO fixes. Two
reviewers that had no part in the fixes were given the requirements, the reset, window, output
and status sections of the specification and the interface description, the failing cases and
the RTL change, and asked to break it, one for the window read side and one for the release
count. Their cases are listed below with the runs that reach them. Runs named here are in the run
list or under ``[[extra_bench]]`` of ``signoff/crg_eco2.toml``, or in the sweep of
``eco/1.4/sweep.sh``. The reviewers' probes lived in their own copies of the RTL, never in a
patch.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - E6
     - A section cut by ``rst_fh_n`` sets no SECT_ERROR.
     - moderate
     - Release 1.4 sets ``sect_error`` when ``win_reset`` cuts a job that
       is not a discard job and has beats left.
     - ``+test=reset_fh +case=reset_cuts +seed=6`` (run list); reset_fh
       seeds 1 to 40 fail 10 times on release 1.3
   * - E7
     - The specification did not say which jobs count as cut.
     - minor
     - Text: section Sections cut by rst_fh_n of the specification and the
       ``rst_fh_n`` row of the interface description.
     - the compare of every RE after ``rst_fh_n`` in ``reset_cuts``
   * - E8
     - Drop, zero fill and discard states in the first cycle of
       ``win_reset``, a long section cut by it, and a wait after a cut. A
       wait cut with a starved-cycle count of 31 left that count, and the
       next wait gave its section up in its first cycle.
     - moderate
     - Release 1.4 clears ``starved_cycles`` in every cycle of
       ``win_reset``.
     - ``reset_cuts`` reaches every state at eight pinned points;
       ``+test=reset_fh +case=reset_cuts +seed=6`` fails on release 1.3
   * - E9
     - ``reset_fh`` and ``reset_all`` with ``+case=reset_sweep`` stopped at
       the watchdog.
     - minor
     - Bench: each reset's release is awaited in a process of its own.
     - ``+test=reset_all +case=reset_sweep +seed=9`` (run list, random
       start state)
   * - E10
     - ``rst_fh_n`` clears the only section of symbol 2 before any of its REs
       has left. Strobes 3 to 13 dropped the release of the waiting symbol,
       ``tmr_subframe`` gave the next subframe's release to it, the wait did
       not end, and every later symbol then left one strobe late.
     - serious
     - Release 1.4 keeps every release until the output takes it, and a
       waiting job also gives its section up 32 starved cycles after the
       strobe of symbol 3 or a later one when a symbol is released.
     - ``+test=reset_fh +case=reset_cuts +seed=6`` points 20 and 22 (run
       list); ``+case=reset_lag`` with and without the strobes of symbols 3
       to 13 (``[[extra_bench]]``); reviewers' cases R16 and R101
   * - R12
     - A job cut while it waited for its start entry, whose section the DU
       sends whole after the reset.
     - moderate
     - None. The section is dropped as older, with SECT_ERROR, as the
       specification then said. Keeping such a job waiting would need
       another change of the read side. Release 1.6 makes that change
       (G2), and the section is used.
     - ``reset_cuts`` (every seed)
   * - R17, R112
     - A section that comes after its job gave it up is taken for the next
       carrier-symbol with its tag, which may be in the next subframe.
     - moderate
     - Text: sections must start before the strobe of the next symbol, and
       the strobe of symbol 3 now ends a symbol 2 wait long before the next
       subframe's sections may arrive. Tags carry no subframe number.
     - reviewer's bench copies only; the project's bench sends sections in
       time
   * - R103
     - A subframe without jobs withdraws the release of a symbol 2 job that
       still waits at its ``tmr_subframe``.
     - moderate
     - None. With the strobes of symbols 3 to 13, which the interface
       requires, the wait ends at symbol 3 and the case cannot occur. It
       occurs only when those strobes are missing.
     - reviewer's bench copy without strobes 3 to 13 (20 of 20 fail)
   * - R109
     - A fourth pending release wraps the 2-bit count after an ``out_tready``
       stall of about a subframe.
     - minor
     - Text: a stall must end before the third strobe of symbols 0 to 2
       after the one whose symbol it holds.
     - reviewer's bench copy
   * - R9
     - A long section whose first extra beat is seen in the first cycle of
       ``win_reset`` is not reported.
     - minor
     - Text. Every RE of the section is output.
     - reviewer's probe, 91 seeds of ``reset_cuts``
   * - R20
     - ``rst_fh_n`` asserted shortly before ``rst_core_n`` or ``hresetn``.
     - minor
     - Text: the cut still sets SECT_ERROR, which a later core or bus reset
       of the status handshake may lose.
     - reviewer's staggered-reset runs
   * - R23
     - ``rst_core_n`` asserts while a status request is in flight. The core
       side clears the request and the bits at once, while the hclk side can
       still take the request for two edges.
     - minor
     - None. The event is lost, as for any event during a reset, and the
       STATUS flops may sample bits that are changing. Older than release
       1.3. Listed in the README.
     - reviewer's probe, 21 seeds
   * - R21, R22
     - SECT_ERROR reaching STATUS in the cycle of a clear, and the status
       handshake during ``rst_fh_n``.
     - none
     - None needed. The set wins over the clear and ``irq`` rises in the next
       cycle. The text now says so.
     - ``+test=reset_fh`` seeds 216 and 1677 (reviewer's probe)

Cases closed for release 1.5
----------------------------

Release 1.5 mends ten faults that top-level simulations of release 1.4 showed
at two and six carriers (F1 to F10), and one of the AHB slave, whose crossing
waiver rested on a reason that did not hold (F11). W1 is a weakness found
while testing the mends, and it stays open. Each run named below fails on the
RTL of release 1.4 for its own fault. On the RTL of release 1.5, in RTL
simulation, the twelve runs of the run list, the runs under
``[[extra_bench]]`` of ``signoff/crg_rel15.toml``, seeds 1 to 40 of
``eco/1.4/sweep.sh``, and ``tests/six_carriers/run.sh``
pass, and the sign-offs of layout run ``r15a`` and release run ``signoff17``
played the run list on their synthesized and routed netlists (``gatesim``,
24 of 24). Subframes named below are those of the run's case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two carriers. Among the sections of a subframe comes one tagged
       symbol 3, carrier 7, symbol 2 of a carrier at CFI 3, or a carrier
       that is not enabled. The job that meets it takes it for a later
       carrier-symbol, zero-fills and leaves it, and so does every later job,
       until the window stays full and only a reset ends it.
     - serious
     - Each job carries its subframe's section map. A tag outside the map is
       dropped whole with SECT_ERROR, and only a tag of the map with a later
       key means a missing section.
     - ``+test=section_errors``, subframes 4 and 6 to 8
   * - F2
     - The last section of a subframe comes after its job, either resent
       after ``rst_fh_n`` cut the waiting job or as a copy before the strobe
       of symbol 13. The first job of the next subframe takes it for a later
       carrier-symbol, and that subframe's data REs come out as 0 (3,997 of
       4,000 at two carriers).
     - serious
     - The read side marks the sections in the window at the strobe of
       symbol 13 and drops a marked section whole with SECT_ERROR. A
       missing-section decision before a subframe's first strobe waits for
       that strobe or the strobe of symbol 13. A late section with the tag of the next
       subframe's first carrier-symbol that is reached before the strobe is
       still taken, as the interface description then stated. Release 1.6
       holds such a section until the strobe of symbol 13 while that strobe
       is expected (G3), and the discard jobs of a subframe that is not
       output drop late sections too (G1).
     - ``+test=reset_fh +case=reset_cuts +seed=6``, subframes 29 to 32;
       ``+test=window +seed=4``, subframes 5 to 8
   * - F3
     - Two carriers. ``out_tready`` holds symbol 2 of subframe n from 100
       cycles after its strobe until 300 to 1,200 cycles after the
       ``tmr_subframe`` of n + 1, and the set of n + 2 arrives meanwhile. Its
       coding starts into the half that n is still read from, and the held
       symbol 2 leaves with several hundred wrong REs (684 and 736 in the
       stalls run) and no status.
     - serious
     - The store is a ring of eight 192-word slots. A slot is given back
       when its carrier's last symbol 2 group has been issued, the coder
       holds each carrier until its slot is free, and a write that meets a
       read of the same macro waits one clk_div2 cycle.
     - ``+test=stalls +seed=3``, subframes 5 to 10
   * - F4
     - Six carriers, all newly enabled, and a set that ends 8 µs before the
       first strobe. The map builds start only after the coding, and the
       first RE leaves 679 to about 2,300 cycles after the strobe, with no
       MISSED_SUBFRAME. At two carriers a lead just above the coding time
       gives a first RE up to 182 cycles after the strobe.
     - serious
     - Map builds run beside the coding. At the first strobe the output
       checks the pre-run, and a subframe handed over without it passes
       muted with MISSED_SUBFRAME. Ready 7.41 µs after the last descriptor
       beat at six carriers.
     - ``+test=workload``, coding-time trials in 10 ns steps across the
       threshold (every pass 3 cycles after the strobe);
       ``tests/six_carriers/run.sh``, workload subframe 1 and handover
       subframes 1 and 6
   * - F5
     - Six carriers. ``out_tready`` holds symbol 2 of n from its first RE
       until 300 cycles after the ``tmr_subframe`` of n + 1, whose set came
       30 µs early. The store is one buffer, so n + 1 can be coded only after
       the whole output of n, and it is missed.
     - moderate
     - The slot ring lets n + 1 code into the slots that n frees. A
       subframe whose first strobe finds the previous one still in output
       follows it when its set is coded or waits for slots.
     - ``tests/six_carriers/run.sh``, handover subframes 3 and 4
   * - F6
     - A set dropped whole (header sf 13, CFI 0 for an enabled carrier, or a
       DCI header first) whose first DCI payload equals a valid header. The
       payload opens a new set, which is accepted and output.
     - moderate
     - In a dropped set every DCI header still takes the next word as its
       payload, and a set that opens on a DCI header expects one.
     - ``+test=descriptor_errors``, case ``descriptor_sets``, subframes 16
       to 18
   * - F7
     - Sets of 129 and 131 words whose last word is of unknown type or a
       DCI header with ``desc_tlast``. STATUS shows DESC_ERROR only, and a
       word dropped among the first 128 lets word 129 be kept.
     - minor
     - The parser counts every word of a set from its header. Words from
       the 129th on are dropped, and DESC_OVERFLOW is reported at the set's
       end when its header is good.
     - ``descriptor_sets``, subframes 11 to 14
   * - F8
     - ``rst_fh_n`` cuts a set after 8 or more of its words, and no
       DESC_ERROR is set.
     - minor
     - The FIFO reset reports DESC_ERROR when it finds a word of a set in
       the parser or at the FIFO output.
     - ``descriptor_sets``, subframes 4 and 5
   * - F9
     - Carrier 1 is enabled at the boundary of m, and the set of m + 1
       starts before that boundary and ends 1 to 2 µs after it. Every word
       was checked on arrival, so carrier 1's DCIs sent before the boundary
       are dropped with DESC_ERROR.
     - moderate
     - A word that fails only a check of the settings is stored, and the
       parser checks an open set again when a boundary changes the settings.
       The replay takes up to 0.68 µs, and ``desc_tready`` can fall
       meanwhile.
     - ``descriptor_sets``, subframes 6 to 10
   * - F10
     - A second set for n + 1, or a set for a passed number, right behind
       the accepted set for n + 1. Its DESC_ERROR or LATE_SET comes 4.8 to
       5.2 µs after its last word, and the parser takes no word meanwhile.
     - minor
     - A set that cannot be accepted is judged in the clk_div2 cycle after
       its last word.
     - ``descriptor_sets``, subframes 1 to 3
   * - F11
     - A write to CTRL, CARRIER_CFG or TIMER is presented in the last cycles
       of ``hresetn``. The slave takes it, and when the synchronized reset
       falls it commits whatever ``ahb_hwdata`` then holds, with OKAY. A
       release near an edge can also split the slave's registers, which
       take the raw level through paths bounded only to 4 ns.
     - moderate
     - One register, ``taken``, decides from the raw ``hresetn`` whether a
       transfer is taken. The other slave registers see the raw level only
       as their reset and are idle at the release, and the SDC holds the
       raw paths to the four registers within 1 ns, with their hold check.
     - ``+test=config +case=config_resets``, 24 ``hresetn`` steps before the
       case; the split at the release cannot be reached in RTL simulation.
       The sign-off of release run ``signoff17`` timed the 1 ns bound with
       at least 709.5 ps of setup slack at SS and 17.9 ps of hold slack at
       any corner
   * - W1
     - Five or six carriers. A subframe that is not output and whose
       sections are not sent queues 15 or 18 discard jobs, each of which
       waits up to one strobe for a section that never comes. The jobs still
       queued in the next subframe drop its sections with their tags, and
       that subframe's data REs come out as 0.
     - moderate
     - No fix in release 1.5, a known weakness. The interface description
       asks the DU to send the sections of a subframe that is not output and
       states the outcome when it does not.
     - not covered; ``tests/six_carriers/run.sh`` runs the workload with
       ``+no_trials``, because its coding-time trials meet the case

Cases found in the review of release 1.5
----------------------------------------

The documents of release 1.5 were read against the requirements alone, and
cases were worked through them. Each case below was then checked against the
RTL of release 1.5, and the documents now state what the RTL does. The
interface description and the specification were changed, and no RTL was.
Figures marked as measured come from directed RTL simulations at two and six
carriers, with a stall of ``out_tready`` ending at chosen points and the REG
maps of the following subframe rebuilt. Those simulations used probe copies of
the testbench and are not in the run list. The review's cycle figures were not
simulated where no run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Two carriers, CFI 3, shortest spacing. ``out_tready`` falls 10 cycles
       after the strobe of symbol 2 of n and rises just before the strobe of
       symbol 2 of n + 1, which the stall rule allowed. Four releases are then
       pending, and the release and finished-symbol counts are two bits each
       (``release_count`` in ``crg_strobe``, ``done_count`` in
       ``crg_out_fifo``), so the fourth is lost.
     - serious
     - Text. The documents now state that the output of each control symbol
       must end, its last RE at the port, before the third strobe of symbols
       0 to 2 after its own.
     - none
   * - V2
     - Two carriers. The cell ID of carrier 1 changes by disable, write and
       enable before the boundary that starts m, and a stall in symbol 2 of
       m ends so that its last RE leaves shortly before the first strobe of
       m + 1. The map of the last carrier of m is rebuilt only from its last
       symbol 2 group, so m + 1 is not handed over, or not pre-run, at that
       strobe, and m is no longer busy. Subframe m + 1 is missed or muted.
     - serious
     - No fix in release 1.5. The documents then stated the outcome: m + 1
       is not output and sets MISSED_SUBFRAME when the last RE of m leaves
       less than about 0.57 µs before its first strobe. Measured: missed or
       muted at 556 ns and less, output at 583 ns (two carriers). Release 1.6
       mends it (G6).
     - none in the run list in release 1.5, directed simulation only; G6
   * - V3
     - Six carriers, a set exactly 8 µs ahead and a 10,000-cycle stall in
       symbol 2 of n. The coding of n + 1 waits for slots and then runs, and
       at the first strobe of n + 1 it is neither coded nor waiting. The
       documents said the subframe is missed.
     - moderate
     - Text. The RTL follows in this case, because ``pend_waited`` in
       ``crg_scheduler`` is set by the first slot wait after the set is
       accepted and cleared only by the next accepted set. The documents now
       state that rule.
     - none
   * - V4
     - CFI 1 or 2 at the shortest spacing. A data-only symbol is output at
       the section rate, 3,456 clk_core cycles a carrier, not 1,200, and a
       fourth release becomes pending by the third subframe. The slot wait
       figure of the quadruplet store rested on 1,200 cycles as well.
     - serious
     - Text. The spacing after the strobe of symbol s is now 1,200 × C +
       3,456 × D + 64, with D the carriers for which s is data-only. The last
       slot at six carriers is free up to 13,824 cycles after the strobe of
       symbol 2, which still leaves 11,008 cycles before the next first
       strobe.
     - none; the testbench delays a strobe while a symbol waits for section
       data
   * - V5
     - The follow latency was given as up to about 0.5 µs. The review
       estimated 1.5 µs with six maps rebuilt, assuming their builds start
       about 1,230 cycles before the last RE.
     - minor
     - Text, about 0.56 µs. The last job of the busy subframe is taken about
       two carrier-symbols before its last RE (2,145 ns at six carriers), so
       the other maps are built before the last carrier's build starts, about
       15 ns before the last RE. Measured 560 ns at two and 561 ns at six
       carriers, with one and with every map rebuilt. Release 1.6 writes a
       rebuilt map behind the last reads of the old one, and the follow
       latency is then 1 clk_core cycle, as without a rebuild (G6).
     - none in the run list; directed simulation only
   * - V6
     - One enabled carrier. The shortest subframe is 6,336 cycles (5.63 µs),
       so no set can complete during the previous subframe and 8 µs before
       its own.
     - minor
     - Text. The documents now say that the shortest spacings apply from two
       enabled carriers, and that at one carrier the subframe before a set's
       own must last more than 8 µs.
     - none
   * - A1
     - Whether a muted symbol waits for its release and takes one, and
       whether a muted subframe has output of its own.
     - none
     - Text. A dropped symbol waits for its release and takes it
       (``drop`` in ``crg_out_fifo``), and a muted subframe counts as
       output (``prior_output``).
     - none
   * - A2
     - A build running when its subframe is missed or cancelled.
     - none
     - Text. A started build completes, its values are recorded when the
       builder takes the request, and no further build starts.
     - none
   * - A3
     - A boundary that changes the settings between a DCI header and its
       payload.
     - minor
     - No fix in release 1.5. The documents then stated that a kept header
       is checked again and takes the next word as its payload, while after a
       header dropped by a form check the next word is judged by its type
       and can open a new set. Release 1.6 mends it (G4).
     - none in release 1.5; G4
   * - A4
     - DESC_OVERFLOW for a set cut by ``rst_fh_n`` against "a set dropped
       whole sets no DESC_OVERFLOW", and its time.
     - none
     - Text. Only a set whose header is dropped sets none, and the bit is set
       at the last word or at the cut.
     - ``descriptor_sets``, subframes 11 to 14 (overflow at the last word)
   * - A5
     - A last word at a boundary: the check values and the subframe counter
       taken on different sides.
     - none
     - Text. The word is checked under the values when it is taken, the
       number one clk_div2 cycle later, and a boundary between them makes
       the set late.
     - none
   * - A6
     - The first data-phase cycle of the AHB slave, and "the first hclk edge
       after hresetn rises must be taken" against "either way within 1 ns".
     - none
     - Text. ``ahb_hreadyout`` and ``ahb_hresp`` come from ``taken`` and the
       captured transfer kind in that cycle, and the specification now asks
       for an edge more than 1 ns after the release.
     - ``+test=config +case=config_resets``
   * - A7
     - Which subframe's enabled carriers the spacing table counts.
     - none
     - Text. Those of the subframe whose symbols the strobes start, and the
       larger of two for the strobe of symbol 13.
     - none
   * - A8
     - The 16-cycle bound against symbol 0 sections that start after the
       first strobe.
     - none
     - Text. The bound holds when the first beats of the symbol's first
       section are in the window at the strobe, and a later section delays
       the first RE without muting the subframe.
     - none
   * - A9
     - One store read per clk_div2 cycle against every other edge.
     - none
     - Text. Reads come only at the first clk_div2 edge of a clk_div4 cycle
       (``first_edge`` in ``crg_quad_reader``).
     - none
   * - A10
     - Order of ``boundary_taken`` and a pop at the strobe of symbol 13, and
       what ``win_reset`` clears.
     - none
     - Text. The marks use ``boundary_taken`` before the edge and count a pop
       at the same edge down at once. ``win_reset`` leaves
       ``first_strobes`` and ``closing_seen``.
     - none

Cases closed for release 1.6
----------------------------

Release 1.6 mends six faults that top-level simulations of release 1.5 showed
at two and six carriers (G1 to G6), and a seventh that was found in the parser
while G4 was mended (G7). G3, G4 and G6 close the exceptions and losses that
the documents of release 1.5 stated for F2, A3 and V2, and G2 closes R12. No
run can be added, so each case was written into a case that a run of the run
list or a six-carrier run (``tests/six_carriers/run.sh``) already plays. Each
run named below fails on the RTL of release 1.5 and passes with the mend, and
the first run of each row fails again when that mend alone is taken out. On
the RTL of release 1.6 the twelve runs of the run list, the runs under
``[[extra_bench]]``, seeds 1 to 40 of ``eco/1.4/sweep.sh`` and
``tests/six_carriers/run.sh`` pass in RTL simulation, and the sign-off of
release run ``signoff21`` played the run list on its synthesized and routed
netlists (``gatesim``, 24 of 24). Subframes named below are those of the run's
case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Two carriers at CFI 2. A copy of the last section of subframe n
       (carrier 1, symbol 2, 1 to 30 beats) comes before the strobe of symbol
       3, and n + 1 is not output. Its discard jobs drop a section only when
       the tag is their own, so the copy stays at the head and n + 1's
       sections stay behind it for the jobs of n + 2. Every later subframe is
       output with the data REs of the one before (4,000 of 4,000 wrong at two
       carriers). A section resent after ``rst_fh_n`` cut its waiting job
       does the same.
     - serious
     - A discard job drops a section marked by the strobe of symbol 13 whole,
       with SECT_ERROR, whatever its tag, once its marker has come, and then
       looks for its own tag.
     - ``+test=window +seed=4``, subframes 11 to 13; six-carrier
       ``handover``, subframes 22 to 24; ``+test=reset_fh +case=reset_cuts
       +seed=6``, subframes 34 to 36
   * - G2
     - Two carriers. ``rst_fh_n`` is asserted for its minimum length after
       the output of n has ended, while the first job of n + 1, whose set
       came early, waits for its section. The job is zero-filled with
       SECT_ERROR, and the section that the DU sends after the reset is
       dropped as passed, so the 400 data REs of carrier 0 symbol 0 of n + 1
       are 0.
     - serious
     - Only a job whose own section has begun is cut. A job that waits for
       its start entry, skips stray beats or drops an older section goes on
       waiting and uses the section sent after the reset.
     - ``+test=reset_fh +case=reset_cuts +seed=6``, subframes 37 and 38, and
       34 to 36 for a section resent in mid-subframe (R12); six-carrier
       ``handover``, subframe 25
   * - G3
     - Two carriers at CFI 2. After the output of n has ended and before the
       strobe of symbol 13 of n, a copy of the first 1 to 40 beats of n's
       first section (carrier 0, symbol 0) follows its last section. The
       first job of n + 1 takes it at once, and n + 1's own section is then
       dropped as passed (366 to 376 of its 400 data REs as 0).
     - serious
     - A match that a job meets before both the strobe of symbol 13 of the
       previous subframe and its own first strobe is held as well while the
       strobe of symbol 13 is expected (``closing_expected`` in
       ``crg_window_read``), and the marks of that strobe then drop the copy.
       From release 1.7 on the strobe is expected from ``rst_core_n`` on
       (H1).
     - ``+test=window +seed=4``, subframes 9 and 10; six-carrier
       ``handover``, subframes 20 and 21
   * - G4
     - Two carriers, carrier 1 enabled at the boundary of m. The set of
       m + 1 sends three DCIs of carrier 0 and a DCI header with A = 70 before
       that boundary. The header is dropped for its A, and its payload comes
       60 ns after the boundary, during the replay, with bits [63:60] of a
       header. The replay had cleared the wait for that payload, so the word
       cuts the set and opens a new one, and the three DCIs are missing from
       m + 1 (108 REs).
     - moderate
     - A replay notes the payload of a DCI header that it does not store
       (``payload_owed`` in ``crg_desc_parser``). After the last replayed
       word the next word is taken as that payload and dropped with the
       header.
     - ``+test=descriptor_errors``, case ``descriptor_sets``, subframes 19
       to 21, at two and six carriers; ``tests/unit/parser_replay/run.sh``
       for a header at word 128 and two replays
   * - G5
     - Two carriers, no change of configuration, and the set of n + 1 8 µs
       ahead. An ``out_tready`` stall in symbol 0 or 2 of n ends so that the
       last RE of n leaves 1 to 4 clk_core cycles before the ``tmr_subframe``
       of n + 1. Subframe n counted as busy only until its last RE entered
       the output stage, and the pre-run of n + 1 had not yet used up the
       issue credit, so n + 1 was muted with MISSED_SUBFRAME. Release 1.4
       outputs it.
     - serious
     - Subframe n stays busy after its last RE until the pre-run behind it
       has primed the output FIFO or run dry (``following`` in
       ``crg_strobe``, ``filling`` in ``crg_out_fifo``), and the credit is
       judged only from the second cycle after the last pop. Subframe n + 1
       is then released at its strobe, and its first RE leaves 3 cycles
       after it.
     - ``+test=stalls +seed=3``, subframes 19 to 22 (1, 2 and 4 cycles);
       six-carrier ``handover``, subframes 8 and 9 (1 cycle)
   * - G6
     - Two carriers, both at CFI 3. Carrier 1 gets a new cell ID by disable,
       write and enable, so that its map is rebuilt for n + 1. An
       ``out_tready`` stall holds symbol 2 of n past the strobe of symbol 13,
       and the last RE of n leaves 40 to 560 clk_core cycles before the
       ``tmr_subframe`` of n + 1. The map was rebuilt only after the last job
       of n had left the sequencer, and the hand-over waited for the build,
       which put the first RE of n + 1 about 0.56 µs after the last RE of n,
       so n + 1 was missed with MISSED_SUBFRAME (V2).
     - serious
     - The build starts once the carrier's symbol 2 job of n has been taken,
       and writes each row only after the last job of n has read it
       (``map_write_clear`` in ``crg_sequencer``). A job of n + 1 starts its
       walk once row 0 is written, and the hand-over waits only until the
       builds have started. The first RE of n + 1 leaves 1 clk_core cycle
       after the last RE of n, as without a rebuild.
     - ``+test=stalls +seed=3``, subframes 22 to 25 (40, 300 and 560 cycles)
       and 26 to 31 (4 and 40 cycles, carrier 1 alone after the hold);
       six-carrier ``handover``, subframes 9 to 13 and 14 to 19
   * - G7
     - A set open over two boundaries that change the enable (carrier 0
       alone, then carrier 1 alone, then both), whose DCI of carrier 0 comes
       after one of carrier 1. The first replay drops that DCI by order and
       does not write it back, and the second replay rebuilds the held error
       from the stored words, so the set ends without DESC_ERROR.
     - minor
     - A word that a replay drops is counted with the words lost to a rewind
       (``replay_drops``), so a later replay sets DESC_ERROR at the end of
       the set.
     - ``+test=descriptor_errors``, case ``descriptor_sets``, subframes 22
       to 25, at two and six carriers

Cases closed for release 1.7
----------------------------

Release 1.7 mends one fault that top-level simulations of release 1.6 showed
at two and six carriers. The mend is an ECO on the routed database of release
1.6 (``eco/1.7``). The failing input was written into the ``reset_sweep``
case, which two runs of the run list play. Both fail on the RTL of release 1.6
with 12 errors, four in carrier 0 symbol 0 of each of the three rounds,
and pass with the mend. The same case written for six carriers, with two of
them enabled, failed in 12 of 12 seeds on the RTL of release 1.6 and passed in
12 of 12 with the mend, in runs that no script of the project plays.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Two carriers at CFI 2. ``rst_core_n`` is asserted for its minimum
       length in symbol 2 of a subframe, and TIMER is written again. The next
       ``tmr_subframe`` starts A, which has no enabled carrier, and the set of
       A + 1 is accepted 0.25 µs later. The DU goes on sending, and a section
       with the tag of carrier 0, symbol 0 (1 to 400 beats) comes 0.2 to 12 µs
       after the ``tmr_subframe`` of A, 2 µs before the strobe of symbol 3 of
       A. Reset had cleared ``closing_expected``, so the pre-run of A + 1 took
       that section at once. All 400 data REs of carrier 0 symbol 0 of A + 1
       were wrong, and its own section was dropped as passed.
     - serious
     - ``closing_expected`` and ``closed_since_first`` reset to 1, so a match
       is held from ``rst_core_n`` on, and the marks of the strobe of symbol
       13 of A drop the section with SECT_ERROR. A timer without the strobes
       of symbols 3 to 13, which the interface does not allow, now has the
       first subframe output after ``rst_core_n`` held until its first strobe
       (22 to 25 cycles), and the testbench allows that subframe this figure.
     - ``+test=reset_all +case=reset_sweep +seed=9`` and ``+test=reset_sweep
       +seed=8``, subframes 12 to 20 (400 beats at 0.2 µs, 159 beats at
       9.7 µs and 1 beat at 12 µs); fault ``hold_cleared_at_reset``. The
       six-carrier runs have no core reset in traffic and do not carry it
