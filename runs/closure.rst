Closure runs after signoff3
===========================

These runs worked on the misses of run ``signoff3`` (``signoff3.rst``) before the release run
``signoff4``. Runs ``setree``, ``ctsdiag``, ``quad`` and ``tt`` start from ``signoff3``'s
placed database (``7_detail_place.odb`` of commit 53006c0), so their figures differ from
``signoff3``'s only by the stage under test. Run ``ecotest`` starts from ``signoff3``'s
``10_1_eco_design.odb``. None of them has the data FIFO head change of the RTL.

Test-enable slew
----------------

In the routed database of run ``signoff3e`` the worst SE pin (``_117240__copy3/SE``, 605 ps at
SS) sits at the end of a chain of 35 buffers that repair_design built from ``scan_en`` with the
case analysis lifted. Its last stage, ``wire24645`` (BUFx24), drives 84 SE pins over
36 × 49 µm with 20 ps of slew at its output, and the net itself adds 201 ps of delay and the
rest of the slew. The cause is the routed wire of one large, spread net, which the placement
estimate of the repair does not show. The stage before it (``wire12731``) saw 468 ps at its
input for the same reason.

``flow/test_tree.tcl`` now builds a tree for ``scan_en`` (25,192 loads after the gate copies)
and ``test_mode`` once the unit gates are copied. Run ``setree`` built it without repeaters,
and run ``tt`` with them.

=======================  =========================  ==========================  =================
Level                    Largest group              Worst load slew, ``tt``     Worst, ``setree``
                                                    global-route estimate       routed, extracted
=======================  =========================  ==========================  =================
l0, BUFx4f               16 pins within 30 µm       87 ps                       79 ps
l1, BUFx12f              10 within 80 µm            60 ps                       53 ps
l2, BUFx16f              10 within 200 µm           68 ps                       72 ps
l3, BUFx16f              8 within 1,000 µm          118 ps                      137 ps
l4 and the pin buffer    1                          54 ps                       136 ps
repeaters (``tt`` only)  loads over 60 µm away      48 ps                       \-
=======================  =========================  ==========================  =================

The limit is 320 ps. Run ``setree`` had 2,647 tree buffers, and run ``tt`` 15 repeaters more.

Hold before and after routing
-----------------------------

The fast session of the routed repair in run ``signoff3`` added 3,778 hold buffers with an 8 ps
margin, against a 5 ps margin before routing. The routed database of that run, timed at FF on
its extracted wires before the repair, had these endpoints below each hold slack:

=====================  ======  ======  ======  ======  =======
Endpoints (func, FF)   < 0     < 3     < 5     < 8     < 12
=====================  ======  ======  ======  ======  =======
scan inputs (SI)       32      199     836     3,672   10,482
functional D pins      2       12      28      109     241
SRAM inputs            0       8       16      52      152
=====================  ======  ======  ======  ======  =======

Nearly all of the routed repair's buffers were therefore scan inputs that met hold but not the
margin, and only 34 endpoints had moved below zero. Run ``ecotest`` repaired that database at a
3 ps margin (217 buffers) and tried to route only the touched nets. The router assigned tracks
to every guide again over the old wires, counted 1.5 million markers at 30% of its first pass
and 3.4 million at 80%, and stopped on "checkConnectivity break, net ahb_haddr[11]", an
untouched net, with a segmentation fault. The full reroute therefore stays. On run
``signoff3``'s database the clock tree report gave 45.8 ps for the worst pair on
``10_detail_route`` and 45.3 ps on ``final``, so the reroute was not what moved the pairs.

The hold margin before routing is now 10 ps. Run ``setree`` added 10,878 hold buffers there
(4,955 at 5 ps in ``signoff3``), and 14,381 endpoints were below 12 ps. After its detailed
route (+9.7 ps setup at SS, no router marker), the routed repair found 332 endpoints under its
8 ps margin at FF and added 315 hold buffers, against 3,778 in ``signoff3``. The slow session
before it repaired 52 slew nets with 80 buffers and resized two cells for setup (+20.7 ps at
SS). Run ``setree`` was stopped before its second route, to leave the memory to the release
run, so it has no final figures.

Clock trim on the routed wires
------------------------------

The worst pair of run ``signoff3`` is one register, the clk_core reset synchronizer
``u_clock_reset.u_fifo_reset_core.reset``, against the clk_div2 parser registers that its
reset reaches. It sits on the free-register tree, whose branch balance was set on estimated
wires. ``flow/clock_trim.tcl`` swaps balance cells on the late side of each pair over 34 ps to
the SLVT cell of the same footprint.

================================  ==========  ==========  =====  ====
Routed database                   Worst pair  After trim  Swaps  Time
================================  ==========  ==========  =====  ====
``signoff3`` ``10_detail_route``  45.8 ps     32.2 ps     3      39 s
``setree`` ``10_detail_route``    48.7 ps     32.4 ps     15     28 s
================================  ==========  ==========  =====  ====

On ``signoff3``'s database the trim also lowered the latest clk_core sink from 403.7 to
395.5 ps. The first trim in the repair session of run ``setree`` stopped on a name that the
timer prints with escaped brackets, and the second, after the swaps, stopped the repair with an
inconsistent parasitics state (EST-0104). The trim now carries database instances and runs
before the placement estimate is loaded.

clk_core insertion
------------------

The tree of every family clock is deep before it is balanced. On the estimated wires of run
``ctsdiag`` (the tree of ``signoff3`` before the balance, ``8_cts_tree.odb``), most clk_core
registers arrive at 340 to 370 ps and the latest at 375.8 ps, and the latest clk_div4 register
at 389.3 ps. The balance brings every branch to the latest arrival of the family, so clk_core
takes clk_div4's. A clk_core register behind a unit gate passes these stages (late arrival with
the derate of the SDC, SS, estimated wires):

==============================================  =================  ======
Segment                                         Cells              Delay
==============================================  =================  ======
port to the cluster (south pin, 123 µm)         port, 2 BUFx16f    75 ps
cluster gate                                    ICGx4 SLVT         45 ps
H-tree root and four levels                     5 BUFx16f          137 ps
grouped level and leaf                          BUFx16f, BUFx12f   48 ps
unit gate copy                                  ICGx4 LVT          30 ps
==============================================  =================  ======

Run ``quad`` built the H-trees with two levels of four branches each in place of four levels of
two (the same 16 taps in three stages instead of five). clk_core's bulk moved 20 ps earlier
(320 to 350 ps), but clk_div2 and clk_div4 moved about 26 ps later (latest 392.7 and 415.3 ps),
because each level then drives 59 fF over long branches (the first level alone took 93 ps on
clk_div4). The family's latest arrival, which sets the balance target, rose from 389.3 to
415.3 ps, so the option was dropped. Together with run ``x1`` of ``ctsfix4.rst`` (a cluster gate
driving the first level itself), two attempts have not closed this class. The stages that
remain are the trunk from the south pin and the two gate stages. A pin at the midpoint of the
west or east edge would shorten the trunk from 123 to 77 µm; that changes the interface and the
floorplan and was not built.

Setup classes
-------------

The 200 worst setup endpoints of each path group at SS on run ``setree``'s tree
(``8_cts.odb``, estimated wires, without the RTL change), grouped by launching and capturing
unit, begin with these classes:

==========================================================  =========  ========
Launch to capture                                           Endpoints  Worst
==========================================================  =========  ========
``u_mapper.u_out_fifo`` to ports and top cells              54         +4.8 ps
``u_clock_reset.u_fifo_reset_core`` to ports and top cells  8          +7.0 ps
``u_mapper.u_window_read`` to ports and top cells           27         +9.5 ps
``u_mapper.u_window_read`` to ``u_mapper.u_merge``          42         +9.6 ps
``u_mapper.u_out_fifo`` to ``u_mapper.u_out_fifo``          37         +23.0 ps
``u_mapper.u_out_fifo`` to ``u_mapper.u_strobe``            2          +25.7 ps
``u_clock_reset`` to ``u_mapper.u_merge``                   4          +31.4 ps
==========================================================  =========  ========

The window-read-to-merge class is the one that the pointer copies of the data FIFO head address.
The same table on the release run is in ``signoff4.rst``.
