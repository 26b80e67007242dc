Release 1.0
===========

Release 1.0 of ``crg`` is the routed block of run ``signoff4`` (``signoff4.rst``). The tag
``v1.0`` marks the commit that records it. The block is **not signed off**: the sign-off command
passes, and the own clock tree report misses clk_core insertion at SS (405.5 against 350 ps),
which stands in ``signoff/pending``.

Commits
-------

===========  ======================================================================================
Commit       Use
===========  ======================================================================================
815e080      clean clone; ``make signoff`` from synthesis to the detailed route
7790722      the clone fast-forwarded during the detailed route; the repair on the routed block,
             final, GDS, the sign-off and the own scripts (changes only ``flow/eco.tcl``)
===========  ======================================================================================

Commands
--------

In a fresh clone, with ``build/`` an empty folder::

    make signoff THREADS=10 SIGNOFF_RUN=signoff4
    make -j3 views views_check RUN=signoff4 THREADS=2 \
        -o build/flow/signoff4/final.odb -o build/flow/signoff4/final.gds

The second command ran beside the sign-off step, on the finished ``final.odb`` and
``final.gds``, in the same clone.

Verdict
-------

``make signoff`` took 3 hours 10 minutes (peak 19.7 GB). The sign-off step (``signoff run signoff/crg.toml -j 10
-D run=signoff4 --record``) ended::

    SIGNOFF PASS crg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended::

    signoff: run signoff4 at commit 7790722
      checkout     PASS
      flow         PASS
      signoff      PASS
      scan_shift   PASS
      four_state   PASS
      clock_tree   FAIL
      slvt_share   PASS
      outline      PASS
      idle_power   PASS
    signoff: FAIL

Own scripts
-----------

==========  ======  ======================================================================
Script      Result  Figure
==========  ======  ======================================================================
scan shift  PASS    32 chains return the flushed pattern (21,554 flops, longest 736)
four-state  PASS    no control output unknown after reset
clock tree  FAIL    clk_core insertion 405.5 ps at SS (limit 350); skew, divided insertion
                    and pairs pass (worst pair 32.5 ps at SS)
SLVT share  PASS    6.5% of 92,571 standard cells (limit 28%)
outline     PASS    starting utilization 53.15%, height 1.6001 times the width
idle power  PASS    1.857 against 15.274 mW, 12.2% (limit 15%)
==========  ======  ======================================================================

Views
-----

``make views`` built every view of ``views.rst`` into ``build/flow/signoff4/views`` in 2 minutes
43 seconds: GDS, LEF abstract, the netlist and the LVS netlist, Liberty and SPEF for SS, TT and
FF, and the ``func`` and ``shift`` SDCs. ``make views_check`` read each Liberty model back in
OpenSTA against the netlist at its corner and found every port bit. The views are not committed;
``make views`` rebuilds them from the routed database.

The README's figures were compared with this run's reports and ``signoff.csv``, and the
integration guide's figures were taken from this run.

Not run
-------

- LVS of the LVS netlist against the GDS with a device deck: the kit has none, and the sign-off's
  lvs check traced metal and vias to the cells' pins.
- A chip-level use of the timing models or the abstract.
- The mutant case that the README names (a ``tmr_subframe`` within 18 ns after ``hresetn``).
- The clock tree report at TT is not part of ``make signoff``; it was run once on this database
  for the integration guide.
