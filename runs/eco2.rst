Trials eco2-a to eco2-e: the ECO of release 1.4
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

What was not run
----------------

No trial with all three fixes reached a clean check in place, so none was signed off, and the
release run of ``make signoff`` was not made. The gate seeds and the timing of the changed paths
were not run on eco2-c or eco2-d.
