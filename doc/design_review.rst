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
     - The pre-run waits until the new subframe is coded and the read half,
       CFI, M_quad and PHICH signs are switched. A subframe not coded by its
       first strobe is not output and sets MISSED_SUBFRAME.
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
