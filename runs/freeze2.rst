Run freeze2: first pass to GDS
==============================

Run ``freeze2`` takes the RTL of commit 0bec672 (the frozen RTL with the reset crossing fix) from
synthesis to ``final.gds`` at the frozen outline, with ``make route RUN=freeze2 THREADS=8``, and
then through the whole sign-off (``signoff run signoff/crg.toml -j 8 -D run=freeze2``) and the
project's own scripts. Its clock tree stage ran with ``flow/cts.tcl`` as it stood just before it
was committed (1d94b61); the committed script differs only in the names it gives the balancing
buffers' nets. Run ``freeze``, on
the RTL before the reset crossing fix, was stopped in detailed routing once that fix was made.

Flow
----

===============  ======  =========  ========  =========  ========  ===  =============  ========
Stage            Corner  WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Cells (µm²)    Time
===============  ======  =========  ========  =========  ========  ===  =============  ========
synthesis        SS      \-         \-        \-         \-        \-   64,151 cells   3 min
detail place     SS      +6.4       0         -8.9       \-        \-   53%            19 min
clock tree       SS      +12.9      0         +5.9       \-        \-   14,399         16 min
global route     SS      +12.5      0         +8.8       0         \-   14,432         20 min
hold repair      FF      +219.5     0         -9.1       0         \-   15,218         16 min
detailed route   SS      +52.1      0         -43.0      0         0    15,218         33 min
===============  ======  =========  ========  =========  ========  ===  =============  ========

The flow's own figures are estimates from its stage sessions. After the run, a ``make`` of a
later target rebuilt the clock tree, global route and hold stages in the same folder with the
committed ``flow/cts.tcl`` and was stopped in detailed routing, so ``8_cts.odb`` to
``9_1_hold.odb`` and their logs there are not this run's; the table above was read from the run
table before that, and ``final.odb``, ``final.gds`` and the netlists are this run's. Detailed routing went from 28,701
violations to none in nine iterations. The hold figure after routing is a scan input to an SI
pin, which the sign-off judges as met in the func mode at SS.

Sign-off
--------

The sign-off ran every check (66 minutes at eight threads, most of it in the rtl check). 21 pass,
five are not applicable (frozen, rebuilt, antenna, levels, faults), and eight fail: structure
(fixed since), record (the run was made without ``--record``), rtl, and the five below:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 97 pins over; worst u_clock_reset.u_reset_core.stage_second/SETN 6.479 ns
   FAIL  slack        37 of 42 items passed
         hold/func/TT: -0.000379 ns, 1 endpoint; hold/func/FF: -0.011382 ns, 175 endpoints
         hold/shift/SS: -0.26652 ns, u_config.status_ack to u_config_core.u_sync_status_ack.stage[0]
   FAIL  clocks       23 of 28 items passed
         port_skew/func/SS/clk_core: 0.080164 ns (at most 0.044444)
         slew/func/TT: 123.76 ps (at most 60), 587 of 21521 pins over
   FAIL  drc          3 of 5 items passed
         rule/M6.W.2: 140 markers; rule/V7.M7.EN.1: 21 markers (80 of 400 windows)
   FAIL  ir           0 of 2 items passed
         drop/VDD: 5.1124 %, drop/VSS: 3.9236 % (at most 3)

The rtl check found 138 of 172 outputs and 13,250 of 24,251 register next states different
from the RTL in its random runs. Equivalence with the synthesized netlist and the bench on both
netlists pass, and 104 registers that synthesis left unnamed have no RTL partner, so unmatched
start states are the first suspect; the cause is not confirmed.

Setup passes everywhere: func +17.0 ps at SS, +160.2 at TT, +226.1 at FF. The bench passes on the
synthesized and the routed netlist from three random starts and from all ones (gatesim, 24 of
24), equivalence and crossings pass, and LVS passes with the SRAMs as black boxes. The structure
check failed on 9 constant read-data bits and 16 unread AHB inputs, which are so by design; they
are now listed under ``[[allow]]`` and the check passes (rerun ``--only structure``, 7 of 7). The
worst path of each mode and corner is in ``freeze2-worst-paths.txt``.

Project scripts
---------------

=====================  ===========================================================  ======
Script                 Result                                                       Limit
=====================  ===========================================================  ======
scan shift             32 chains return the pattern, 21,509 scan flops              pass
four-state             no control output unknown after reset                        pass
clock tree, SS         skew 108.2 / 51.4 / 83.3 / 80.1 / 8.1 ps (core, div2, div4,  80 ps
                       fh, hclk); insertion 332.6, 337.8, 309.3 ps; worst pair 81.5
clock tree, FF         skew 73.7 ps at most; worst pair 50.7 ps                     40 ps
SLVT share             9.2% (8,487 of 91,886 cells)                                 28%
utilization, outline   53.08% at the floorplan, 1.6001                              53%
=====================  ===========================================================  ======

Diagnosis and next fixes
------------------------

* The tie cells that feed the reset synchronizers' constant pins drive hundreds of loads, which
  gives the 6.5 ns slews. The flow does not split tie fanout yet.
* The flow repairs hold in the func mode only. In the shift mode the hclk and clk_core trees
  differ by about 200 ps, so the synchronizer paths between them miss hold by up to 267 ps.
* The DRC markers lie where the M5 to M8 via stacks of the power grid cross the M8 straps, so
  the stacks' M6 pads are the likely cause. The grid before commit ad0a646 (M8 straps over the
  M6 pairs) was never checked with the deck.
* Clock skew and the launch/capture pairs miss by up to 28 and 41 ps at SS: the crossing registers
  are not trimmed at the leaves yet.
