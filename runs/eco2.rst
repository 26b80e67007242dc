Trials eco2-a to eco2-l: the ECO of release 1.4
================================================

Each trial starts from the rebuilt database of release 1.3 (run ``signoff13-eco``, which equals
that of the release run) and writes its own folder (``make eco2_layout RUN=signoff13
ECO2_RUN=<folder>``). The figures are the flow's own at SS (``eco/final.tcl``) and the router's
own check in place (``eco/1.4/drc.tcl``), unless a line names the sign-off.

eco2-a: the first two fixes
---------------------------

``eco/1.4/patch.tcl`` made the ``sect_error`` term and the ``starved_cycles`` clear with eight
spares of group ``spare_2_1`` (NOR2, XOR2, NAND2, NOR2, AOI22 and INV for the term, NAND2 and INV
for the clear), the nearest group with eight free spares, 16 nets in all. The clear replaced the
core reset copy (``fanout_split_81_0_net8470``) on the five ``starved_cycles`` D gates, so that
net was routed again whole, into the group. ``eco/route.py`` routed the 16 nets in 10 minutes.

A sign-off of the result (``signoff run signoff/crg_eco2.toml``, with the bench of that time)
passed equivalence, LVS, ``frozen`` (12 items), placement, slack and the goals, with setup at
+29.6 ps as in release 1.3. The changed path into ``sect_error`` went from +318.3 to +244.6 ps
at SS. It failed ``routing`` and ``drc``, and ``faults`` because that bench did not yet catch the
faults::

   fail rules/Corner_Spacing/M3: 4 ... _002402_ and fanout_split_81_0_net8470 at 76.167 38.819 um,
   _021981_ and fanout_split_81_0_net8470 at 75.195 38.778 um, _037137_ and net7194 at 70.803 54.511 um and 1 more
   fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (75.19, 38.78) in crg, (76.17, 38.82)

Each marker lies between a rerouted wire and a wire that the scratch session held as special
wiring. The router's own check, run in place on the routed database
(``drt::check_drc``), shows the same corners, so it serves as the stage check of the later
trials. Release 1.3's five nets had met none.

eco2-b: own reset copies for the spares
---------------------------------------

The spares took the core reset from two copies of their own next to the group
(``fanout_split_89_0_net8494``, ``fanout_split_89_2_net8496``), as branches, so that
``fanout_split_81_0_net8470`` stayed among the D gates. 18 nets. The corners in the group
went away, but the net still met ``_037142_`` and ``_068046_`` among the D gates (4 markers).

eco2-c: all three fixes
-----------------------

The release change (E10) needs 22 more gates: a 2-bit increment and mux for ``release_count``,
the XOR compare of the release and done counts, the decode of symbol 3 and later, and the OR into
``starved_late``. An XOR2 stands once in each group, so the gates take the free cells of groups
``spare_2_1``, ``spare_2_2``, ``spare_1_1`` and ``spare_2_0``, the nearest that cover them, each
gate on the free cell nearest its inputs. 63 nets change pins. With a branch for every tap, the
router spent 64 passes on the joints of the branches, which it sees as shorts with their own
held wires, and the check in place found 17 corner markers on the changed nets.

eco2-d: taps routed whole, and keep-out rounds
----------------------------------------------

Taps whose wires stay on M1 to M4 are routed again whole, which leaves three branches
(``net7724``, ``net6427``, ``net7646``, which reach above M4) and let the router finish in 40
passes. Each marker that the check in place finds on a changed net becomes a keep-out of the
next round (``eco/1.4/route.py`` reads ``keepouts.txt``). Four rounds of about six minutes
each found 19, 14, 5 and 3 markers on the changed nets, none among the other nets beyond those of
release 1.3. The last round's::

   eco drc: Corner Spacing on M3 at 71.1540 53.0920 71.1720 53.0950 between fanout_split_81_0_net8470 and _068046_
   eco drc: Corner Spacing on M2 at 79.1150 23.9220 79.1150 23.9400 between _041918_ and fanout_split_89_2_net8496
   eco drc: Short on M2 at 70.9060 53.2980 70.9080 53.3160 between _037142_ and fanout_split_81_0_net8470

The router checks no corner or end-of-line spacing against the held special wiring, so a
keep-out as small as the marker only moves a corner, and one core reset copy,
``fanout_split_81_0_net8470``, met the held wire of ``_037142_`` in every round. In release 1.3
that copy ran on M2 past the pin between two stubs of ``_037142_``. Routed again, its M2 ends at
the pin, 18 nm from the stubs' corners, and the keep-outs at last pushed it into one of them.
eco2-e: grown keep-outs
-----------------------

The same patch, with each keep-out grown by 18 nm (the M2 and M3 spacing) on every side, in a
copy of ``eco/1.4/drc.tcl`` that is not committed. Five rounds found 19, 13, 6, 3 and 3 markers,
and a sixth had not ended at the stop. The last markers were the same two corners of
``fanout_split_81_0_net8470`` beside ``_037142_`` at its pin, and one corner of
``fanout_split_89_2_net8496``, so growing the keep-outs does not remove them. The next trial keeps
the old wire of that core reset copy and cuts only its stubs to the five pins that move, so that
the net is not routed anew at that pin.

eco2-f: the core reset copy keeps its wire
------------------------------------------

``fanout_split_81_0_net8470`` only loses pins (the five ``starved_cycles`` D gates move to the
clear), and so do the spare groups' ties. Each such net is no longer routed: ``eco/1.4/route.py``
splits its old wire, as the DEF gives it, into pieces at every point where two statements meet,
and cuts every end that touches no pin that the net keeps, until none is left; the script fails if
the kept pieces do not join every kept pin. The core reset copy kept 73 of 78 pieces and 77 of 86
vias. The check in place found 24 markers in round 1 (19 in eco2-d), among them shorts between
new nets and the cut ties inside the groups, where a tie's wire runs among the pins of the spares
that the change takes. Stopped after round 1.

eco2-g: only the core reset copy cut back
-----------------------------------------

The ties are routed again whole, as before. Round 1 found 15 markers and round 2 eight; no
marker named the core reset copy, but the clear (``eco_clear``) met ``_042157_`` in a short at
(69.457, 47.124) um every round: one of the five pins lies under the copy's M2 trunk, so the
clear had no free track into it. Stopped after round 2.

eco2-h: a bridge where the copy passes over a lost pin
------------------------------------------------------

Where the cut wire still passes over a pin that the net lost, the pieces that meet there are cut
too, the ends are cut back again, and the two parts that this leaves are joined by a bridge: a
scratch net between an anchor piece of each part (the M2 piece nearest the cut in one part, the
M3 piece in the other), routed like a branch and copied back into the net. The copy kept 64 of
78 pieces, 33.89 of 38.57 um. The short of the clear was gone, and the router's own report named
no changed net, but round 1 still found 16 corner markers, two of them on
``fanout_split_89_2_net8496`` at (79.115, 23.922) and (81.275, 24.732) um, a 14-pin reset copy
that gains one spare pin and was routed again whole, far from the change. In round 2 the router
left a short and two end-of-line errors on it. Stopped after round 2.

eco2-i: large taps keep their wires, and settled nets are not routed again
--------------------------------------------------------------------------

Two changes. A tap that joined more than 12 pins keeps its wire and gains a branch, like a tap
above M4 (``eco/1.4/patch.tcl``): the two reset copies of the spares, ``net7194``, ``net7653`` and
``net7678``, eight branches in all. And a round routes again only the changed nets that the check
in place named in a marker (``unsettled.txt``); every other changed net keeps the wire of the last
round (``last_routes.txt``) and is held. Rounds of the check in place:

==========  ===================  =======================  ==============================
Round       Nets routed whole    Markers on changed nets  Nets that the markers name
==========  ===================  =======================  ==============================
1           54                   13                       9
2           9                    5                        4
3           4                    4                        ``net7724`` (a branch)
4           0 (branches only)    0                        \-
==========  ===================  =======================  ==============================

Round 4 passed: no marker on a changed net beyond those of release 1.3's database. The router's
own report named no changed net in any round, beside the joints of the branches and the bridge
(10). Keep-outs push some new nets far round: ``eco_carry_low`` is 57.5 um, ``eco_strobe`` 56.4 um
and ``eco_strobe_low`` 53.9 um long, since the release change takes spares of four groups.

The routing was clean, but the flow's own timing at SS was not: setup -33.7 ps into
``release_count[0]`` and -16.9 ps into ``release_count[1]`` (``make eco2_timing``: +92.9 and
+71.4 ps in release 1.3). The path is release 1.3's own: the output FIFO's read pointer through
the old D logic, an OA21 (``_081274_``, ``_117481_``), then the multiplexer of the change, an
AOI22 and an INV, which the greedy choice put in ``spare_2_0`` (36 um away) and ``spare_2_2``
(18 um). Read from the report for ``release_count[1]``: the OA21 now drives 4.5 fF of wire to the
group (+15 ps), the AOI22 takes 33 ps, the INV 32 ps back over 3.8 fF, and the D's slower edge
costs setup time, 88 ps in all. A nearer group would save only the wire (``spare_2_1``, the
nearest, is 15 um away and its cells are taken by the first change), so the multiplexer could
not fit in the 46 ps that ``release_count[1]`` had to spare at any spare group.

eco2-j: the change moved into the OA21's other inputs
-----------------------------------------------------

The OA21, (A1 | A2) & B, has one input with little slack (A2: 92.9 ps for bit 0, 71.4 ps for
bit 1, the read pointer path) and two with more. With s = si & !rs, the A input with more slack
takes A | s (a NOR2 and an INV) and B takes s ? Q + inc : B (three NAND2s, an AOI22 or OAI22 with
two inputs on the tie serving as a NAND2), so that the OA21 gives Q + inc while s is high and its
old value otherwise, and the read pointer path keeps its gates. ``eco/1.4/patch.tcl`` finds the
OA21 by query, checks its kind, and takes the A input with more slack; the gates that end at the
OA21 take the spares nearest it first. Two further changes: a tap keeps its wire whenever it
joined more than 12 pins or reaches above M4, also when it loses a pin (cut back, then branched);
and a tie is routed again whole however large. 70 nets changed pins; the router's check in place
passed in round 3 (19, 5, 0 markers).

The read pointer paths kept their slack (A2 at +66.7 and +91.7 ps), but the change itself was
late: setup -66.1 ps into ``release_count[0]`` and -48.4 ps into ``release_count[1]``, through
the strobe term. Its core reset came from the copy nearest the release count,
``net7653``, the fourth buffer of the reset tree (arrival 651 ps, 31 loads), and the NOR2 of
the strobe drove 23.5 fF over four groups (193 ps), then the INV of its inverse (112 ps).

eco2-k: the strobe term from the first copy of the core reset
------------------------------------------------------------

The strobe term takes the core reset from the high copy with the fewest buffers after the
register (``_035028_``, the INV ``_080043_`` next to the register at (80.7, 61.8) um, arrival
445 ps), and its NOR2 went to ``spare_2_2`` beside it. The check in place passed in round 3 (12,
3, 0 markers; 70 nets). The flow's worst setup at SS was +1.5 ps, into ``release_count[1]``
through B: the OA211 before it drives 4.2 fF to ``spare_2_2`` (57.7 ps), the NAND2 takes 25.7 ps
and the second NAND2, an AOI22 with two inputs on the tie because the group's only free NAND2
was taken, 48.6 ps into the wire back with a 89 ps slope, which slows the OA21 to 50.7 ps. The
forced A1 of ``release_count[0]`` had +27.2 ps, the strobe term +209.3 ps, and the read pointer
paths +67.2 and +92.0 ps. The two gates of each of these paths are in ``spare_2_2``, since the
nearest group, ``spare_2_1``, holds the eight spares of the first change.

eco2-l: the nearest group left to the release change (the ECO of release 1.4)
-----------------------------------------------------------------------------

The first change, whose paths have several hundred ps of slack, no longer takes the group nearest
the release count's D gates: ``eco/1.4/patch.tcl`` leaves ``spare_2_1`` to the second change, and
the first takes ``spare_1_1`` (382.0 um of connections against 225.2 um). The two NAND2s on bit
1's B path must be NAND2 cells. The gates that end at the OA21s then all sit in ``spare_2_1``,
14 to 15 um from them: bit 1's B multiplexer (``spare_2_1_nand2_0``, ``spare_2_1_nand2_1``), bit
0's forced A1 (``spare_2_1_nor2_0``, ``spare_2_1_inv_0``), the strobe term and its inverse
(``spare_2_1_nor2_1``, ``spare_2_1_inv_1``) and bit 0's B multiplexer (``spare_2_1_aoi22``,
``spare_2_1_oai22``). 71 nets changed pins, 9 of them keeping their wires.

The rounds of the check in place found 14, 9, 2, 1, 5 and 5 markers. In rounds 2, 5 and 6
``eco_released_low`` met the end of a held wire of ``fanout_split_123_1_net8610`` at its NOR2
in ``spare_1_2`` at the same place, (46.175, 62.784) um, since a keep-out as small as the marker
does not move the router's pin access. ``eco/1.4/drc.tcl`` now grows a keep-out by 36 nm when its
marker comes back in the round right after the one that wrote it (rounds 5 and 6 here), and
``eco/1.4/eco2.mk`` runs eight rounds. This trial was continued by hand with a seventh round
under that rule (the keep-outs of round 6 replaced by the grown ones that the rule writes; rounds
1 to 5 write the same under both), which passed: no marker on a changed net beyond those of
release 1.3. ``make eco2_layout`` now runs the same rounds by itself at 8 threads; the release run
will show whether it repeats this result exactly.

The flow's worst setup at SS is +28.6 ps and its worst hold +31.7 ps (release 1.3: +29.6 and
+31.7 ps), cell area 14,713 um2 as before.

Sign-off of trial eco2-l
------------------------

The trial's folder was renamed ``build/flow/signoff13-eco2`` (trial eco2-a's became
``signoff13-eco2a``), and ``signoff run signoff/crg_eco2.toml -D run=signoff13 --record`` ended::

   SIGNOFF PASS crg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   frozen: ports, pins, pin_order, outline, clock_tree, base_layers, M5 to M7, V4 to V6: 0 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 71 (at most 71),
          setup_slack_ns 0.028558, hold_slack_ns 0.009114, cell_area_um2 14733
   faults: 5 of 5 items passed

``record`` wrote the figures of ``crg_eco2`` into ``runs/signoff.csv`` (its first row). Beside it,
on the same database: ``make eco2_gate_seeds`` passed all 14 runs (both ECOs' failing runs) on the
netlist, ``make views views_check`` built the views and read each Liberty model back at SS, TT and
FF (the abstract is the same file as release 1.3's), and ``make eco2_timing`` gave for the changed
registers (setup / hold in ps, release 1.3 then release 1.4):

=====================  ===============  ===============  ===============  ===============
D pin                  SS, 1.3          SS, 1.4          FF, 1.3          FF, 1.4
=====================  ===============  ===============  ===============  ===============
sect_error             318.3 / 115.2    205.1 / 202.8    583.1 / 50.0     529.6 / 94.7
release_count[0]       92.9 / 148.1     33.8 / 166.4     459.4 / 71.8     435.2 / 78.7
release_count[1]       71.4 / 137.3     34.3 / 180.1     449.4 / 64.0     432.9 / 90.4
starved_late           420.4 / 93.0     281.7 / 225.7    640.5 / 25.2     576.8 / 94.0
whole design           29.6 / 31.7      28.6 / 31.7      200.1 / 8.0      200.0 / 8.0
=====================  ===============  ===============  ===============  ===============

Release run signoff14
---------------------

``make signoff THREADS=12 SIGNOFF_RUN=signoff14`` ran on a fresh clone of commit 9961987 with an
empty ``build/`` (4 h 39 min, 22:45 to 03:25). It ended FAIL on two steps of 23
(``signoff14-signoff.txt``):

- ``eco2_signoff``: the kernel's out-of-memory killer ended the sign-off of release 1.4 (a Python
  process of about 10 GB) 6 minutes in, at 01:56, while the sign-off of release 1.3 ran beside it.
  The order of that commit started the two side by side; each peaks at about 17 GB, and the
  machine has 47 GB. Once the sign-off of release 1.3 had ended, the same command was run again by
  hand in the same clone on the same build, beside the project's checks of the run:
  ``SIGNOFF PASS crg_eco2: 31 passed; not applicable: antenna, rebuilt, levels``, with ``record``
  (22 of 22 against the figures of trial ``eco2-l``), ``frozen`` (12 of 12), ``faults`` (5 of 5)
  and every goal passing: no cell added, removed, moved or resized, ``nets_rerouted`` 71 (at most
  71), setup 0.028558 ns, hold 0.009114 ns, cell area 14,733 um2. Its equivalence check notes that
  8 of 69,636 compare points (bit 21 of the sequencer's queue entries) rest on 20,000 random cycles
  rather than a proof.
- ``c10``: the C10 check found no cases in the tree of release 1.4. The run list of release 1.4's
  ``design.json`` names its cases from the project root (``build/eco2/src/tests/cases``), and the
  check plays that run list from ``build/eco2/tree``, where the path did not exist, so each bench
  run stopped at ``meta.hex unreadable`` and the check failed, as it must when it cannot run. No
  earlier run had played C10 from that tree. ``make eco2_tree`` now links the path inside the tree;
  with it, ``make eco2_tree`` and ``build/eco2/tree/tests/c10/run.sh`` passed all 12 runs on
  release 1.4's RTL in a clean clone of commit 39e2ff9 (not in the clone of the release run).

Every other step passed: the flow (its run table equals that of ``signoff13`` line by line), both
patched syntheses, both ECO layouts, the sign-offs of release 1.2 (``crg``, 29 passed, ``record``
22 of 22) and release 1.3 (``crg_eco``, 31 passed, ``record`` 22 of 22), and on release 1.4's
database and RTL the scan shift, scan chain check, four-state, subframe, clock tree, SLVT share,
outline, idle power, both seed sweeps, both gate seed runs and both timing steps.

The ECO of release 1.4 repeated trial ``eco2-l`` exactly: its rounds found 14, 9, 2, 1, 5 and 5
markers, grew the keep-outs of round 6, and passed in round 7, and ``final.def``, ``final.v``,
``changed_nets.txt`` and ``keepouts.txt`` of ``signoff14-eco2`` are identical to eco2-l's (the GDS
files have the same size). ``make eco2_spares`` wrote ``eco2-spares.rst`` from it, and
``scripts/worst_paths.py`` wrote ``signoff14-eco2-worst-paths.txt`` from its sign-off. The worst
setup path at SS (+28.6 ps, release 1.3: +29.6 ps) runs from the core reset register through
``_080043_``, whose output net ``_035028_`` now also drives the strobe term's NOR2, to a clk_div2
clock gate; it is release 1.3's path with the new load.

Since that run, ``make signoff`` runs the sign-offs one at a time: release 1.2's beside both ECO
layouts, release 1.3's beside the rest of the ECO of release 1.4, and release 1.4's beside the
project's checks. With one sign-off beside the project's checks, the memory in use peaked at
29.0 GB (sampled every 20 s from 02:27 to 03:25). That order has not yet run from end to end, so
release 1.4 is still not released.

What was not run
----------------

A ``make signoff`` that passes from end to end with the order above. The gate seeds and the
timing of the changed paths were not run on eco2-c to eco2-k.
