Runs eco1 to eco3: repair on the routed block
==============================================

Run ``signoff`` left 46 signal pins over the 320 ps slew limit at SS and 58 endpoints short of
hold at FF, because the flow repaired both on global-route estimates. Runs ``eco1`` to ``eco3``
took that run's routed database (``10_detail_route.odb``, copied) through the new stage
``flow/eco.tcl`` (``make eco``), which repairs on extracted wires in two sessions: slew and load at
SS (``10_1_eco_design``), then hold at FF in both modes with routing (``10_2_eco``). Run ``eco3``
is the flow of record from then on.

First attempt
-------------

The first script routed only the changed nets: ``global_route -start_incremental``, the repair,
legalization of the new cells alone, ``odb::dbWire_destroy`` on every touched net, then
``global_route -end_incremental`` and ``detailed_route``. The router assigned tracks to every net
of the block again and counted 1.5 million markers halfway through its first pass, against 7,354
in the flow's own detailed route, before the session was stopped by the memory limit. The stage
therefore drops every signal wire after the repair and routes the block again on the updated
guides, as the flow's detailed route does.

Run eco1
--------

The SS session inserted 57 buffers on 39 nets. The FF session found 5,450 endpoints below the
8 ps margin and inserted 5,426 hold buffers (1.8% of the cell area). The block routed again with
no marker. The sign-off (``--only slack,electrical,clocks``) passed electrical, but two hold
endpoints missed at FF by 9.9 ps, both driven by one flop::

   fail hold/func/FF: -0.009948 ns (at least 0),
   u_coder.quad_wr_data[48]$_SDFFE_PP0P_/QN to u_mapper.u_store.g_macro[0].u_sram.u_macro/wd_in[48];
   2 of 44417 endpoints miss

The repair had put a hold buffer on the flop's scan branch. The net kept its extracted load
through the repair, so the timer did not see that the flop now drove less wire, and after routing
its clock-to-output fell from 50.7 to 37.4 ps. Setup at SS fell from 15.9 to 7.5 ps.

Runs eco2 and eco3
------------------

To estimate each changed net, the sessions load an estimate under the extracted values before the
repair. A global-route estimate (run ``eco2``, also with a fresh global route) stopped
``repair_design`` with RSZ-0074 on a net whose route reached 41 of its 42 pins. A placement
estimate (run ``eco3``) served. The FF session of ``eco3`` found 5,441 endpoints below the margin
(worst -5.5 ps), inserted 3,006 hold buffers by its own count (5,406 new cells in all), and the
block routed again in 26 minutes at 10 threads (19.1 GB peak) with no marker.

==============================  =============  ===========  ===========
Figure                          run signoff    eco1         eco3
==============================  =============  ===========  ===========
Signal slew over 320 ps at SS   46 pins        none         none
Hold, func FF (ps)              -7.1           -9.9         +4.4 (worst
Hold, shift FF (ps)             -4.8           -9.9         of both)
Setup, func SS (ps)             +15.9          +7.5         +9.3
Clock pin slew at TT (ps)       64.9           71.1         65.5
Standard-cell area (µm²)        15,508         15,909       15,914
Sign-off cell area (µm²)        15,526         \-           15,932
Router markers                  0              0            0
==============================  =============  ===========  ===========

Routing every net again also moves the clock wires, so the clock pin slew and the clock tree
figures change with each run of the stage.

The full sign-off of run ``eco3`` (``signoff run signoff/crg.toml --record``, 12 jobs) passed 25
checks and ended SIGNOFF FAIL on two checks whose only failure was a stale pending row::

   fail pending/slew/*: nothing fails under the pending row crg:electrical:slew/*: remove the row
   fail pending/hold/*: nothing fails under the pending row crg:slack:hold/*: remove the row

Both rows were removed. The clocks group stays open on the clock pin slew. The sign-off was not
run again with the corrected list. The project's clock tree report of run ``eco3`` gives nearly
the figures of run ``signoff`` (``signoff/pending``). Idle power on run ``eco3`` is 1.599 mW
against 11.058 mW at full load (14.5%, PASS). The scan shift simulation stopped at once because
the copied run folder had no chain list (``reports/scan_chains.txt``), and was not run again.
