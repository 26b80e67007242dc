Release 1.1
===========

Release 1.1 of ``crg`` is the routed block of run ``signoff6`` (``signoff6.rst``), built by one
``make signoff`` of commit 1fe1e8d. The tag ``v1.1`` marks the commit that records it. The
sign-off command passes and every own script passes, so the block is signed off, and
``signoff/pending`` holds no row.

Against release 1.0 (run ``signoff4``), ``clk_core`` enters at the middle of the east edge
between the two halves of the output stream, the clock tree meets its insertion limit
(341.6 ps at SS, against 405.5 ps), and signal nets of more than 32 loads are split before
routing. The RTL, the constraints, the ports and the registers are those of release 1.0, and
the interface description changes only in the edge of the ``clk_core`` pin.

Commands
--------

In a fresh clone of commit 1fe1e8d, with ``build/`` an empty folder::

    make signoff THREADS=12 SIGNOFF_RUN=signoff6
    make -j3 views views_check RUN=signoff6 THREADS=2 \
        -o build/flow/signoff6/final.odb -o build/flow/signoff6/final.gds

The second command ran in the same clone, with absolute paths for the two ``-o`` arguments, on
the finished ``final.odb`` and ``final.gds``, beside the last step of the first (the idle power
script).

Verdict
-------

``make signoff`` took 2 hours 38 minutes. The sign-off step (``signoff run signoff/crg.toml -j 12
-D run=signoff6 --record``) ended::

    SIGNOFF PASS crg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended::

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

Own scripts
-----------

==========  ======  ======================================================================
Script      Result  Figure
==========  ======  ======================================================================
scan shift  PASS    32 chains return the flushed pattern (21,554 flops)
four-state  PASS    no control output unknown after reset
clock tree  PASS    insertion 341.6 / 340.1 / 352.0 ps (clk_core, clk_div2, clk_div4) at SS,
                    skew at most 74.0 ps (clk_fh), worst pair 30.8 ps at SS, 21.1 ps at FF
SLVT share  PASS    9.9% of 93,353 standard cells (limit 28%)
outline     PASS    starting utilization 53.15%, height 1.6001 times the width
idle power  PASS    2.120 against 16.212 mW, 13.1% (limit 15%)
==========  ======  ======================================================================

Views
-----

``make views`` built every view of ``views.rst`` into ``build/flow/signoff6/views`` in 2 minutes
42 seconds, and ``make views_check`` read each corner's Liberty model back in OpenSTA against the
netlist and found 500 of 500 port bits. The views are not committed; ``make views`` rebuilds them
from the routed database. The integration guide's figures were taken from this run.

Not run
-------

- LVS of the LVS netlist against the GDS with a device deck: the kit has none, and the sign-off's
  lvs check traced metal and vias to the cells' pins.
- A chip-level use of the timing models or the abstract.
- Crosstalk analysis of the clock and signal nets.
- The clock tree report at TT is not part of ``make signoff``; it was run once on this database
  for the integration guide.
