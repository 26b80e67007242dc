Scan chain order and the hold repair (run rs1)
==============================================

Cause
-----

The hold repair before routing of run ``signoff6`` added 10,759 buffers (117 in the slow
session of ``9_global_route``, 10,642 in the fast session ``9_1_hold``), and took the cell area
from 14,798 to 15,574 µm². The fast session found 10,637 endpoints under its 10 ps margin.

The database ``8_cts`` of ``signoff6`` was timed at FF in the functional mode with ``scan_en``
free and placement parasitics (the repair's own view before global route). The scan inputs fell
below each hold slack as follows, and none of those under 12 ps was on the same clock net as
the flop that drives it:

=====================  ======  ======  ======  ======  ======  ======
SI endpoints at FF     < 0     < 3     < 5     < 8     < 10    < 12
=====================  ======  ======  ======  ======  ======  ======
stitched order         1,229   3,091   4,824   7,719   10,625  14,477
tree order (``rs1``)   17      73      133     325     577     1,097
=====================  ======  ======  ======  ======  ======  ======

Functional D pins under 10 ps were 74 and 72. A sample path shows the mechanism::

    Startpoint: u_coder.dci_queue[0][16]$_DFF_P_ (clocked by clk_div2)
    Endpoint: u_coder.dci_queue[1][16]$_DFF_P_ (clocked by clk_div2)
      14.0  183.8 ^ _117857_/GCLK (ICGx4_ASAP7_75t_SL)          launch, branch h3_1
      18.0  217.4 ^ _117858_/GCLK (ICGx4_ASAP7_75t_SL)          capture, branch h3_0
     -16.5  209.5   clock reconvergence pessimism
              -0.1   slack (VIOLATED)

The two flops are neighbours on the placement-ordered chain but hang on H-tree branches that
part at the third level. The capture clock is 34 ps later with the derates, of which common
path pessimism removal gives back 16.5 ps (the flow's timer removes it, and the sign-off
reports carry the same ``clock reconvergence pessimism`` lines). A QN to SI hop of 31 ps cannot
cover that with the 8 ps hold uncertainty and the 6 ps hold time. On the stitched chains only
1,954 of the 21,522 links joined flops on one clock net.

Fix
---

``flow/restitch.tcl`` runs after the tree (stage ``8_1_restitch``). It traces the stitched
chains back from their scan_out ports, walks each clock tree from its port (branches nearest
first, by the centre of the flops below them), and cuts each clock's flops in walk order into
the same number of chains on the same ports. Flops without a timed clock stay at the head, and
the end flop is chosen as in ``flow/stitch.tcl``. Buffers left without a load by the old links
are removed (1,324 on ``signoff6``'s tree). ``scripts/check_floorplan.tcl`` passes on the
restitched database: 21,554 scan flops on 32 chains, each on one clock and ending on a flop that
may end a chain.

Run ``rs1`` took the database ``8_cts`` of ``signoff6`` through the restitch and both global
route sessions (6 threads):

===================================  ============  ==========
Figure                               ``signoff6``  ``rs1``
===================================  ============  ==========
links on one clock net               1,954         17,951
wire between chain neighbours        46.0 mm       151.7 mm
global route wirelength              923.4 mm      1,037.6 mm
overflow                             0             0
hold buffers, slow session           117           15
hold buffers, fast session           10,642        914
setup WNS at SS, ``9_global_route``  +10.4 ps      +10.1 ps
hold WNS at FF, ``9_1_hold``         +1.5 ps       +8.0 ps
cell area after ``9_1_hold``         15,574 µm²    14,769 µm²
===================================  ============  ==========

The repair at the end of the tree stage (slow corner) already buffers scan inputs, since the
case analysis on ``scan_en`` does not remove the SI checks: it added 1,396 hold buffers in
``signoff6``. The restitch removes those of them that sat on the old links, so the database
after ``9_1_hold`` holds 1,070 hold buffers in ``rs1`` against 12,155 in ``signoff6``.

The cost is wire. The tree walk makes the hops between chain neighbours 7 µm long on average,
against 2.1 µm for the placement order, and adds 114 mm (12%) to the global route. A trial that
merged the flops of the gate copies below one leaf buffer into one set (2.7 times the stitched
wire, 1,022 scan inputs under 10 ps) was worse on hold and was not kept. The chain heads and
ends now lie anywhere in their clock's region, so the scan ports reach them over longer wires:
the worst functional-mode setup from a scan input was +128.8 ps at FF after ``9_1_hold``.

The routed repair's hold margins were raised at the same time, to 10 ps at SS and 12 ps at FF
(``flow/eco.tcl``), against an aim of 5 ps at sign-off at every corner. Run ``signoff6`` ended at
+2.9 ps at FF from an 8 ps margin. These margins were not run on ``rs1``, which stopped at
global route.
