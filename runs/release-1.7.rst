Release 1.7
===========

Release 1.7 of ``crg`` mends one functional fault of release 1.6 (design review H1) with a
metal-only ECO on the routed database of release 1.6. Its RTL and bench are those of release 1.6
with ``eco/1.7/rtl.patch`` and ``eco/1.7/tests.patch`` applied on top, which ``make rel17_src``
does on a copy. ``eco/1.7/patch.tcl`` rewires two spare cells in the database,
``eco/1.4/route.py`` and ``eco/1.4/drc.tcl`` route the changed nets with every other wire held,
and ``eco/final.tcl`` writes the database. ``signoff/crg_rel17.toml`` signs the result off
against the synthesis of the patched RTL, with a ``[frozen]`` table that holds the base layers
and M5 to M7 of release 1.6.

Fault and mend
--------------

In the first subframe after ``rst_core_n``, the pre-run of the next subframe took a late section
with the tag of its first carrier-symbol at once, before the strobe of symbol 3. Reset had cleared
``closing_expected`` and ``closed_since_first`` in ``crg_window_read``, and only a strobe of
symbols 3 to 13 set the first again. A strobe after a reset in traffic carries symbol index 15, so
it sets ``closing_expected`` but never ``closed_since_first``, and the first ``tmr_subframe``
after the reset then cleared ``closing_expected``. Both registers now reset to 1.

A timer without the strobes of symbols 3 to 13 gives the block no way to tell such a section
from the next subframe's own before that subframe's first strobe. The flags serve such a timer,
which the interface description does not allow: it is held once and then learnt. With the mend,
the block holds the pre-run of the first subframe output after ``rst_core_n`` until its first
strobe when the strobe of symbol 13 has not come, and its first RE leaves 22 to 25 cycles after
the strobe. Most cases of the bench send no strobes of symbols 3 to 13, so on the bench of release
1.6 the mended RTL failed 10 of the 12 runs and 21 of the 23 runs under ``[[extra_bench]]``, each
only on this first RE (for example ``subframe 1 symbol 0: first RE 23 cycles after the strobe``).
Sending those strobes in every subframe of every case would change the stimulus of every run and
add about 3,700 cycles a subframe. Tried on the run list, it left ``workload`` with zero data REs
and ``stalls`` with symbols that never completed, because those cases send sections of the next
subframe before the strobe of symbol 13 would come, and was not pursued. The bench therefore follows when the
block expects the strobe of symbol 13, as the interface description now states, and checks such a
held first RE against 25 cycles. It leaves that first RE out of ``symbol_latency_cycles`` and
prints how many it saw.

Bench
-----

``eco/1.7/tests.patch`` adds three rounds of the failing input to the ``reset_sweep`` case
(subframes 12 to 20): ``rst_core_n`` 600 cycles after the strobe of symbol 2, a subframe without
carriers in which the DU sends a section with the tag of carrier 0 symbol 0, and the set of the
next subframe 0.25 µs after that subframe's ``tmr_subframe``. The sections are 400 beats at
0.2 µs, 159 beats at 9.7 µs and 1 beat at 12 µs after the ``tmr_subframe``, moved by 0 to 31
cycles from the seed, and the strobe of symbol 3 comes 2 µs after the first beat. The section
sender no longer puts a section on the port during a reset before it is due, which had filled
the window with copies of the first beat.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.6
     - RTL of release 1.7
   * - ``+test=reset_all +case=reset_sweep +seed=9`` (run list)
     - FAIL, 12 errors
     - PASS
   * - ``+test=reset_sweep +seed=8`` (run list)
     - FAIL, 12 errors
     - PASS
   * - ``+test=reset_fh +case=reset_sweep +seed=2`` (``[[extra_bench]]``)
     - FAIL, 12 errors
     - PASS
   * - ``+test=reset_all +case=reset_sweep``, seeds 1 to 20
     - 20 FAIL
     - 20 PASS

Each failing run fails in all three rounds, four errors in carrier 0 symbol 0 of each, for
example::

    [  150.951 us] ERROR subframe 14 symbol 0 carrier 0 RE 2: got 0/00/4d0108004d0100004d0008004d000000 expected 0/00/4e0108004e0100004e0008004e000000
    [  161.299 us] subframes 13 and 14: SECT_ERROR 0 then 1

On the mended RTL the late section is dropped with SECT_ERROR and the next subframe is output from
its own section (``subframes 13 and 14: SECT_ERROR 1 then 0``). The new fault
``hold_cleared_at_reset`` resets both flags to 0 again and fails the same three runs. With only
``closed_since_first`` reset to 0 the same three runs fail, and with only ``closing_expected``
reset to 0 none does: the first ``tmr_subframe`` after the reset loads it from
``closed_since_first`` before a job of a subframe that is output can be queued. The twelve runs
grow by 9.3% in simulated cycles, all of it in the two ``reset_sweep`` runs. The six-carrier runs
have no ``rst_core_n`` in traffic and do not carry the case. The same case written for six
carriers, two of them enabled, failed in 12 of 12 seeds on the RTL of release 1.6 and passed in
12 of 12 with the mend, in runs that no script of the project plays.

ECO
---

Each register's D gate already gives 0 while the core reset is high, so each new D is the old D
ORed with the reset, from two spare NAND2 cells of one group and the inverter that drove
``closing_expected``'s D::

    closing_expected.D   = NAND2(X, !reset)          old D = INV(X)
    closed_since_first.D = NAND2(INV(Y), !reset)     old D = Y

The script finds both registers by name, checks that each old D gate takes a copy of the core
reset, takes a copy of the inverted reset with at least 100 ps of setup slack, and picks the free
group whose two NAND2 cells give the shortest connections. It renames both registers as synthesis
names registers with a reset value of 1 (``$_SDFFE_PP1P_``), so that the equivalence check
matches them by name. The ``[frozen]`` table lists the two names, because the clock tree check
sees the renamed sinks as removed and added.

On the database of release run ``signoff21`` the script took group ``spare_2_0`` (the two NAND2
cells at x = 77.166 and 77.490 µm, y = 14.040 µm), 27.7 µm of connections by Manhattan distance,
and the inverted reset copy ``fanout_split_155_2_net9190``, with 355.9 ps of setup slack at SS
through it. The D paths had 323.9 to 330.1 ps of setup slack before the change. Seven nets changed
pins; the reset copy, which reaches above M4, kept its wire and got a branch from its M2 segment,
and the other six were routed again whole. The router placed no keep-out and routed them in one
round, and its own check in place found one marker in the window of the change, which the start
database has too, so no marker was added::

    eco: group spare_2_0, 27.7 um of connections by Manhattan distance
    eco: 7 nets changed pins, 1 of them keep their wires
    eco route: 0 keep-outs
    eco drc: PASS no marker on the changed nets beyond those of the start database

``runs/eco3.png`` draws the change and ``runs/eco3-spares.rst`` lists the two spares
(``make rel17_picture rel17_spares REL17_RUN=signoff22``).

Trial on the database of signoff21
----------------------------------

The ECO was first laid on the database of ``signoff21`` (run folder ``sig21-rel17``), and the
sign-off of ``crg_rel17`` was run on it with the bench of an earlier version of the test patch.
It ended SIGNOFF FAIL on three checks. ``frozen`` failed its clock tree item on the two renamed
registers (``4 changes: ...closed_since_first$_SDFFE_PP0P_ (removed), ...$_SDFFE_PP1P_
(added)``), so ``crg_rel17.toml`` lists them under ``frozen.except`` with its reason, and a
``--only frozen`` run then passed 13 of 13. ``faults`` stopped on a full disk of the machine, and
its run with the final test patch passed 24 of 24 once space was freed. ``record`` had no row yet
for ``crg_rel17``. Setup, hold, DRC, LVS, equivalence, gate simulation and the other checks passed
there with the figures of the release run below. The first ECO target also showed that the tree's
make judged the release's ``final.odb`` out of date against the patched RTL and began to lay the
block out again from synthesis into the release's folder: ``rel17_eco`` now marks that database
up to date.

Release run signoff22
---------------------

``signoff22`` is ``make signoff THREADS=12 SIGNOFF_RUN=signoff22 SIGNOFF_ARGS=--record`` of commit
f282ca3 from a clean clone (2 h 18 min). The flow of release 1.6 took 1 h 26 min, and its run
table, final DEF and final netlist equal those of ``signoff21`` byte for byte (the GDS differs in
its header date). The ECO step took 9 min (synthesis of the patched RTL, 65,532 logic cells and
21,373 flops, and the ECO), and the ECO's DEF and netlist equal those of the trial above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff22-rel17`` (release 1.7)
     - ``signoff21`` (release 1.6)
   * - setup, func, SS / TT / FF
     - +48.4 / +139.4 / +186.3 ps
     - +48.4 / +139.5 / +186.3 ps
   * - hold, worst (FF) / SS / TT
     - +8.8 / +17.7 / +16.5 ps
     - the same
   * - signal slew at SS, clock pin slew at TT
     - 300.7 ps, 48.0 ps
     - the same
   * - IR drop, power at TT
     - 1.12%, 75.21 mW
     - 1.12%, 75.27 mW
   * - idle against full load
     - 9.6% (1.544 against 15.995 mW)
     - 9.7% (1.544 against 15.887 mW)
   * - skew, insertion, launch/capture pairs
     - the reports of ``signoff21``, line for line
     - 23.9 ps at SS, 37.9 ps at FF (pairs)

The sign-off ended **SIGNOFF PASS** for ``crg_rel17``: 30 checks passed, and ``antenna``,
``rebuilt``, ``levels`` and ``record`` had nothing to judge (``record`` wrote the run's 20 figures
to ``runs/signoff.csv``, which this record commits, and compared none). ``frozen`` passed 13 of 13
(ports, pins, pin order, outline, clock tree with the 4 listed changes, base layers, and M5 to M7
with V4 to V6), ``equiv`` proved 21,375 registers and 172 outputs against the synthesis of the
patched RTL, ``faults`` passed 24 of 24 (``hold_cleared_at_reset`` caught by ``reset_all
+case=reset_sweep +seed=9`` with 12 errors), ``gatesim`` 24 of 24, and ``mutants`` 93.3% of all
drawn mutants and 100% of the control mutants, with the survivors 13 and 17 of release 1.6. The
DRC deck judged nothing, and reported 57,601 markers in 17 rules that stock blocks break too,
which it does not judge, as for ``signoff21``. Every own step passed: scan shift, scan chain and
floorplan check, four-state, C10, the TIMER reads, the parser replays, the clock tree report, SLVT
11.7%, starting utilization 53.25%, idle power, the seed sweep and the six-carrier runs.
``signoff22-signoff.txt`` holds the verdict lines. In the sign-off's bench, 10 of the 12 runs
held 1 to 7 first REs for the strobe of symbol 13, at 22 to 25 cycles.

``make rel17_views REL17_RUN=signoff22 THREADS=1`` then wrote and checked the views
(``runs/views.rst``). Their abstract is byte for byte that of ``signoff21``.

Not done
--------

- No ``crg_rel16`` sign-off ran on ``signoff22``. Its database equals that of ``signoff21``, which
  was signed off, but its recorded figures were not compared by the ``record`` check.
- The six-carrier runs do not carry the new case, and a reset after the strobe of symbol 13 was
  not simulated.
- The held first RE is checked against 25 cycles only, and its lower end is not checked.
- The congestion map was not drawn again, since the ECO's database holds no global route;
  ``runs/congestion.png`` is that of ``signoff21``.
