crg integration
===============

``crg`` is a hard block of 154.224 × 246.780 µm in ASAP7, with its signals routed on M2 to M7 and
its supply mesh on M8 and M9. It takes three clocks at its ports (``clk_core``, ``clk_fh``,
``hclk``) and makes ``clk_div2`` and ``clk_div4`` inside. This guide gives what you need to place,
connect, power and time the block in the chip. The ports, registers and port behaviour are
specified in the interface description, and the design in the specification.

Every figure below names the run that made it. Release 1.7 is a metal-only ECO on the routed
database of release 1.6. Its release run ``signoff22`` (``make signoff`` from a clean clone, run
record Release 1.7) laid release 1.6 out again into ``signoff22``, whose run table and figures
equal those of release 1.6's own release run ``signoff21``, and the ECO into
``signoff22-rel17``. The views quoted were built from the ECO's database, as the run record
Hand-off views describes. Its abstract is byte for byte that of releases 1.5 and 1.6 (runs
``signoff17`` and ``signoff21``). A figure that names run ``signoff6`` or ``signoff12`` is of
release 1.1 or 1.2, and is quoted where release 1.7 keeps it: the pins, the outline and the supply
straps, whose abstract was compared pin by pin with the tables below.

What release 1.7 changes for the chip
-------------------------------------

Release 1.7 changes only M1 to M4 and their vias of release 1.6, near x = 77 µm, y = 14 µm. You
take a new netlist, GDS, timing models and SPEF, and the abstract stays. Two spare NAND2 cells of
group ``spare_2_0`` are put to use, one inverter is rewired, and two registers of the window
read side, ``closing_expected`` and ``closed_since_first``, take a reset value of 1 and the names
that go with it (``$_SDFFE_PP1P_``). Against release 1.6 the ports behave as follows (each case
is stated in the interface description):

- In the first subframe after ``rst_core_n``, a late section with the tag of the next subframe's
  first carrier-symbol is dropped with SECT_ERROR, as at any other time (Section checks).
- A timer without the strobes of symbols 3 to 13, which the chip's timer must send, now also has
  the first subframe output after ``rst_core_n`` held until its first strobe, with its first RE
  22 to 25 clk_core cycles after it (Radio timer).

What release 1.6 changed for the chip
-------------------------------------

Release 1.6 was laid out again, so it brought a new netlist, GDS, timing models and SPEF, and every
mask changed. The abstract is byte for byte that of release 1.5: the outline, the pins, their
layers and places, and the supply straps on M9 stay. Scan chains 19 and 20 swap their functional
clocks (see Test). Against release 1.5 the ports behave as follows (each case is stated in the
interface description):

- A late section of a subframe, one that started before its strobe of symbol 13, is dropped with
  SECT_ERROR also when the next subframe is not output, and also when it carries the tag of the
  next subframe's first carrier-symbol (Section checks). The block learns from the strobes of
  each subframe whether the timer sends the strobes of symbols 3 to 13, which the chip's timer
  must do.
- A carrier-symbol whose section had not begun when ``rst_fh_n`` was asserted goes on waiting,
  and the section that the DU sends for it after the reset is output (Resets).
- When the settings change between a DCI header and its payload, the next word is always taken as
  that payload (Order and checks).
- A subframe whose first strobe comes a few cycles after the last RE of the subframe before it,
  or whose REG map is rebuilt behind a late output, is output within the strobe bound
  (Acceptance, Configuration timing).
- The extra beats of a long section add to the strobe spacing after its symbol (Radio timer).

What release 1.5 changed for the chip
-------------------------------------

Release 1.5 was laid out again as well. The outline, the pins, their layers and places, and the
supply straps on M9 are those of releases 1.1 to 1.3. Against release 1.3 the ports behave as
follows (each case is stated in the interface description):

- A section whose tag belongs to no carrier-symbol of its subframe, or to one that has passed,
  is dropped whole with SECT_ERROR, and the next section is examined (Section checks). Before,
  such a section could block the window until a reset, or be taken by the next subframe.
- A dropped descriptor set is dropped whole, its DCI payload words included. DESC_OVERFLOW
  counts every word of a set, a set cut short by ``rst_fh_n`` sets DESC_ERROR, and a set that
  cannot be accepted is judged at its last word (Order and checks).
- A subframe that is not ready at its first control-symbol strobe is not output and sets
  MISSED_SUBFRAME, and a symbol 2 held by an ``out_tready`` stall over the next subframe
  boundary is output with its own REs (Acceptance, Output stream).
- A transfer whose address phase is sampled while ``hresetn`` is low has no effect and ends at
  once with OKAY (Registers). The raw ``hresetn`` path into the AHB slave is held to a 1 ns window
  inside the block (see Port budgets).

Release 1.5 also carries the changes of release 1.4, which was not released. The radio timer sends the strobes of
symbols 3 to 13 on ``tmr_symbol`` (Radio timer), the sections of a carrier-symbol start before the
strobe of the next symbol, and the output of a symbol held by a stall ends before the third
control-symbol strobe after its own (Output stream). After ``rst_fh_n`` every output
carrier-symbol whose section was cut or cleared reports SECT_ERROR, with 0 in its data REs.

Radio timer and fronthaul
-------------------------

The chip's radio timer and DU must keep the timing rules of the interface description. The timer
sends the strobes of all 14 symbols of every subframe, because the strobe of symbol 3 ends a wait
for a lost symbol 2 section and the strobe of symbol 13 separates the late sections of a subframe
from the sections of the next (Radio timer). The DU starts the sections of symbol 0 only after
that strobe (Data sections). A data-only control symbol is output at the section rate, so the
strobe after it must allow 3,456 clk_core cycles for each carrier at or above its CFI (Radio
timer). Your descriptor path must also allow for ``desc_tready`` low for up
to about 0.7 µs after a subframe boundary that changes a carrier's enable, Ng or PHICH duration
while a descriptor set is open (Order and checks).

Outline and pins
----------------

The outline is fixed from RTL freeze on. Each pin is a rectangle of 0.084 × 0.024 µm at the
edge, and pins of one group stand 0.144 µm apart with bit 0 at the lower coordinate. The
coordinates are the pin centres from the block's lower left corner, read from the abstract of
run ``signoff6``.

.. list-table:: Pins on the west edge, M4, by y (µm)
   :header-rows: 1

   * - Ports
     - Clock
     - From
     - To
   * - ``sect_tdata[127:0]``
     - clk_fh
     - 96.492
     - 114.780
   * - ``sect_tuser[4:0]``, ``sect_tvalid``, ``sect_tlast``, ``sect_tready``
     - clk_fh
     - 114.924
     - 115.932
   * - ``clk_fh``, ``rst_fh_n``
     -
     - 123.132
     - 123.276
   * - ``desc_tdata[63:0]``
     - clk_fh
     - 144.444
     - 153.516
   * - ``desc_tvalid``, ``desc_tlast``, ``desc_tready``
     - clk_fh
     - 153.660
     - 153.948

.. list-table:: Pins on the east edge, M4, by y (µm)
   :header-rows: 1

   * - Ports
     - Clock
     - From
     - To
   * - ``out_tdata[67:0]``
     - clk_core
     - 107.004
     - 116.652
   * - ``clk_core``
     -
     - 123.420
     - 123.420
   * - ``out_tdata[127:68]``
     - clk_core
     - 125.868
     - 134.364
   * - ``out_tuser[4:0]``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - clk_core
     - 134.508
     - 135.516

.. list-table:: Pins on the south edge, M5, by x (µm)
   :header-rows: 1

   * - Ports
     - Clock
     - From
     - To
   * - ``hclk``, ``hresetn``
     -
     - 47.820
     - 47.964
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - hclk
     - 48.108
     - 55.452
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - hclk
     - 55.596
     - 60.492
   * - ``rst_core_n``
     -
     - 77.052
     - 77.052
   * - ``tmr_symbol``, ``tmr_subframe``
     - clk_core
     - 77.196
     - 77.340

.. list-table:: Pins on the north edge, M5, by x (µm)
   :header-rows: 1

   * - Ports
     - Clock
     - From
     - To
   * - ``test_mode``, ``scan_en``
     - static, shift
     - 71.724
     - 71.868
   * - ``scan_in[31:0]``
     - shift
     - 72.012
     - 76.476
   * - ``scan_out[31:0]``
     - shift
     - 76.620
     - 81.084

That is 205 pins on the west edge, 137 on the east, 92 on the south and 66 on the north. Within
each group the ports follow the order of the tables. ``clk_core`` stands alone at the middle of
the east edge, in the 9.2 µm between the two halves of the output stream, because that is the
point of the outline nearest the block's clock gates. The pin placement (``flow/pins.tcl``) keeps
each interface in a fixed stretch of its edge, so a later run can move a group within that
stretch but not to another edge or layer.


Keep-outs
---------

The abstract obstructs every layer that the block draws on, M1 to M9 and the threshold
implants, over the whole outline. You can therefore route nothing across the block and drop no
strap or via onto it except on its supply pins. In run ``signoff6`` the block's cells and
supply shapes stay at least 2.13 µm inside the outline (the core margin is 2.16 µm), so your
cells and straps may abut the outline. Inside, each SRAM has a 2 µm halo that no cell enters.

The block asks for no placement halo of its own. Size yours for the escape of the pin groups:
in the abstract of run ``signoff6`` the densest is the run of 136 pins of ``sect_*`` in 19.4 µm
on the west edge. On the east edge ``out_*`` stands in two runs of 68 pins in 9.6 µm each. Both
edges carry their pins on M4 at three tracks a pin.


Clocks
------

You supply ``clk_core``, ``clk_fh`` and ``hclk``. Each port drives one clock tree of the block.
``clk_core`` enters at the middle of the east edge and reaches a cluster of three clock gates at
the centre of the core. Two of them make ``clk_div2`` and ``clk_div4``, which pulse on every
second and fourth ``clk_core`` edge and are used only inside the block. No port is timed against
a divided clock, so you see them only as part of ``clk_core``'s internal timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Period (ps)
     - Relation
   * - ``clk_core``
     - east
     - 888.889
     - chip PLL
   * - ``clk_fh``
     - west
     - 2,560
     - asynchronous to ``clk_core``
   * - ``hclk``
     - south
     - 4,000
     - asynchronous to ``clk_core``

The timing models give each port clock a clock tree path, the least and the largest arrival of
its rising edge at the block's registers, from the port with an ideal edge. Your tree builder
reads these to balance the block against your registers.

.. list-table:: Clock tree paths in the timing models, rising edge, run ``signoff21`` (ps)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``clk_core``
     - 245.2
     - 301.4
     - 185.8
     - 238.9
     - 152.7
     - 206.1
   * - ``clk_fh``
     - 173.4
     - 212.6
     - 136.5
     - 176.6
     - 115.2
     - 159.4
   * - ``hclk``
     - 54.1
     - 80.6
     - 43.0
     - 62.9
     - 37.2
     - 53.8

The project's clock tree report (``scripts/clock_tree_report.tcl``) measures every clock at its
registers, the divided ones included. The flow runs it at SS and FF, and the TT column comes from
the same script on the same database. It counts from the port with the SDC's ``BUFx4_ASAP7_75t_R``
driver and takes the late arrival with the 5% OCV derate, so its figures are higher than the
models'.

.. list-table:: Late insertion from the clock tree report, run ``signoff21`` (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 292.6 to 337.6
     - 217.3 to 263.2
     - 176.3 to 224.8
   * - ``clk_div2``
     - 296.2 to 328.2
     - 232.3 to 256.2
     - 199.9 to 219.3
   * - ``clk_div4``
     - 298.0 to 355.0
     - 234.1 to 278.9
     - 200.0 to 240.5
   * - ``clk_fh``
     - 225.1 to 256.6
     - 167.7 to 203.4
     - 137.7 to 178.8
   * - ``hclk``
     - 74.3 to 98.7
     - 56.3 to 74.8
     - 47.2 to 62.7

At SS, ``clk_core`` arrives within the specification's 350 ps insertion limit (337.6 ps), and the
divided clocks within their 420 ps (355.0 ps). Skew within each clock is at most 57.1 ps at SS
(``clk_div4``), 45.9 ps at TT and 48.4 ps at FF, against the specification's 80 ps.


Port budgets
------------

The block's constraints count every port budget from the mean arrival of the port's clock at the
block's registers. An input budget of 1,150 ps means that data may reach the port up to 1,150 ps
after that mean clock arrival. Your side of the path therefore has 1,150 ps plus the time by which
your launching register's clock leads the block's mean arrival. An output budget of 1,150 ps
likewise leaves your capture 1,150 ps plus the time by which its clock lags that mean. The models
already hold the block's side, so at the chip you time the ports with the models and your own
constraints. Inputs are budgeted with a ``BUFx2_ASAP7_75t_R`` driver (``BUFx4_ASAP7_75t_R`` on the
clocks) and outputs with a 5 fF load.

.. list-table:: ``func`` mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - West streams
     - ``desc_*``, ``sect_*``
     - clk_fh
     - 1,150
     - 1,150 (readies)
   * - East stream
     - ``out_*``
     - clk_core
     - 400 (``out_tready``)
     - 400
   * - Radio timer
     - ``tmr_symbol``, ``tmr_subframe``
     - clk_core
     - 490
     -
   * - AHB-Lite and interrupt
     - ``ahb_*``, ``irq``
     - hclk
     - 2,000
     - 2,000
   * - Scan ports, unused
     - ``scan_in``, ``scan_out`` bits 0 to 28, 29 and 30, 31
     - clk_core, clk_fh, hclk
     - 400
     - 400

Every minimum delay is 0. Setup uncertainty is 3% of each period and hold uncertainty 8 ps, with
5% OCV derates on cells and nets and 10% on the SRAMs. ``test_mode`` and ``scan_en`` must be held
at 0 in this mode. The resets are asynchronous. Each path from a reset port is bounded to one
period of the clock that samples it (888.889 ps into the core family, 2,560 ps into clk_fh, 4,000
ps into hclk), without a hold check. The exception is ``hresetn`` into the four registers of the
AHB slave that take its raw level, which is bounded to 1,000 ps with a minimum delay of 0 and a
hold check (specification, Crossings). These bounds lie inside the block, so you may still
release ``hresetn`` at any time against ``hclk``.

.. list-table:: ``shift`` mode, all three clocks at 10,000 ps
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``scan_in``, ``scan_out`` bits 0 to 28, functional ports of clk_core
     - clk_core
     - 3,000
     - 3,000
   * - ``scan_in``, ``scan_out`` bits 29 and 30, functional ports of clk_fh
     - clk_fh
     - 3,000
     - 3,000
   * - ``scan_in``, ``scan_out`` bit 31, functional ports of hclk
     - hclk
     - 3,000
     - 3,000

The setup uncertainty of the shift mode is 300 ps, the reset ports are bounded to one shift
period, and ``test_mode`` and ``scan_en`` are held at 1.


Resets
------

``rst_core_n``, ``rst_fh_n`` and ``hresetn`` are active low and asynchronous at the ports. They
may be asserted and released in any order and may overlap. Registers reset synchronously, so the
clocks must run while a reset is held, for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - ns
   * - ``rst_core_n``
     - 64 clk_core cycles
     - 56.9
   * - ``rst_fh_n``
     - 32 clk_fh cycles
     - 81.9
   * - ``hresetn``
     - 16 hclk cycles
     - 64.0

.. list-table:: What each reset does alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - clears the coding, mapping and output logic and both asynchronous FIFOs. ``out_tvalid``
       is low, and ``desc_tready`` and ``sect_tready`` stay low until the FIFO reset is released
       on clk_fh. Strobes are ignored until four clk_core edges after the release, and the
       configuration comes back by itself. You must write TIMER again.
   * - ``rst_fh_n``
     - clears the descriptor FIFO and the window. ``desc_tready`` and ``sect_tready`` are low.
       A cut descriptor set and a cut section are reported in STATUS, and the DU starts again
       with a new set and the next section. Output and configuration go on.
   * - ``hresetn``
     - returns the registers to their reset values, so every carrier is disabled from the next
       subframe boundary. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY. The streams go on.

After the last of ``rst_fh_n`` and ``rst_core_n`` rises, the readies stay low for about five
clk_fh cycles. The raw reset levels reach ``desc_tready``, ``sect_tready``, ``out_tvalid``,
``ahb_hreadyout`` and ``ahb_hresp`` through logic only, and the timing models carry these as
combinational arcs.


Test
----

For scan you hold ``test_mode`` and ``scan_en`` at 1 and drive all three clock ports with the
100 MHz shift clock. ``test_mode`` bypasses the dividers, so every core-family chain shifts on
``clk_core``. The 32 chains of run ``signoff21`` (its scan stitching report) are:

.. list-table::
   :header-rows: 1

   * - Scan port bits
     - Functional clock
     - Shift clock port
     - Chains
     - Flops a chain
   * - 2, 6, 16
     - clk_div2
     - ``clk_core``
     - 3
     - 719 or 720
   * - 0, 1, 3 to 5, 7 to 15, 17, 18, 20
     - clk_div4
     - ``clk_core``
     - 17
     - 717 or 718
   * - 19, 21 to 28
     - clk_core
     - ``clk_core``
     - 9
     - 658 or 659
   * - 29, 30
     - clk_fh
     - ``clk_fh``
     - 2
     - 455
   * - 31
     - hclk
     - ``hclk``
     - 1
     - 169

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold 21,361 flops, every register
but the first two flops of each reset synchronizer (12 flops). A load takes 720 shift cycles,
7.20 µs at 100 MHz. Against release 1.5, chains 19 and 20 have swapped their functional clocks,
and the longest chain has one flop more, so the chip's test program must take the chain list of
this release. The scan flops drive their inverted output, so a chain of odd length returns
its pattern inverted. Hold the resets inactive while the chains shift.


Power
-----

.. list-table:: Supply pins, run ``signoff21``
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
   * - VDD
     - M9
     - 7 straps of 1.6 µm, x = 9.96 + 21.6 k µm, y = 2.151 to 244.629 µm
   * - VSS
     - M9
     - 7 straps of 1.6 µm, x = 6.76 + 21.6 k µm, y = 2.151 to 244.629 µm

The block owns its whole grid: M1 and M2 rails, M5, M6 and M7 straps, and the M8 and M9 mesh,
with M5 and M7 straps over each SRAM. What is left to you is the supply of the M9 straps from
above (V9 and the Pad layer, or your bumps) along their length.

The block's own static IR drop at TT, with the M9 straps held at the supply along their whole
length and each SRAM counted at 1.5 mW, is 7.83 mV (1.12%) on VDD and 7.83 mV (1.12%) on VSS
(run ``signoff21``, sign-off). Your drop up to the straps adds to it. If the chip holds 3% per
rail from its bumps to the cells, 1.88% on each rail remains for your grid.


Spare cells for metal-only ECOs
-------------------------------

The flow places 50 groups of spare cells right after global placement, so that a logic fix can be
made in the metal and via masks alone. Release 1.2 (run ``signoff12``) is the first release that
holds them, and release 1.1 holds none. Release 1.6 was laid out anew, so all 50 groups of run
``signoff21`` were whole, and release 1.7 takes ``spare_2_0_nand2_0`` and ``spare_2_0_nand2_1``
(``runs/eco3-spares.rst``, ``runs/eco3.png``). Each group holds two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2
and a BUFx2 in RVT, an SDFHx1 scan flop and a TIELOx1 in LVT. The groups stand on a grid of 5
columns and 10 rows over the core, moved off the SRAMs and their halos. In run ``spares`` the
farthest point of the standard-cell area, sampled every 2 µm on every fourth row, was 28.1 µm
(Manhattan) from a group. The specification derives the count in its Floorplan section, and
``runs/spares.png`` maps the groups of run ``signoff12``.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Cell
     - ``spare_<column>_<row>_<role>``, column 0 to 4 from the west, row 0 to 9 from the south
   * - Role
     - ``flop``, ``tie``, ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
       ``aoi22``, ``oai22``, ``xor2``, ``buf``
   * - Tie net of the group
     - ``spare_<column>_<row>_low``

Every input of a group is on its tie net, the flop's CLK, SE and SI included, and every output is
open. The gates, the tie and the tie net are dont_touch, and the flop is not. The spares are on no
scan chain and on no clock tree, and the sign-off configuration needs no entry for them. OpenSTA's
``check_setup`` counts the 50 tied flop clock pins as unclocked register pins.

To use a spare cell on the routed database:

#. Pick the group nearest the fix, from the map or from the cell locations of ``spare_*``.
#. Clear dont_touch on the cell and on its group's tie net (``setDoNotTouch 0``), because odb
   refuses to take a pin off a dont_touch net (ODB-0372).
#. Take the inputs that the fix needs off the tie net and connect them and the output to the
   functional nets. Leave the unused inputs tied.
#. For the flop, connect CLK to the nearest leaf buffer of its clock's tree, and leave SE and SI
   tied so that it stays off the chains. Check skew and the launch and capture pairs again with
   ``make clock_tree_report``.
#. Destroy the wires of the touched nets, route them with every other wire held, and run the
   sign-off with a ``[frozen]`` section, as ``signoff/crg_rel17.toml`` does.

No cell moves, so the base layers stay as they are. The detailed router routes every net again
when it is run on a routed block, so ``eco/route.py`` routes the touched nets in a scratch session
read from the DEF, with every other net held as special wiring, and copies only their new wires
into the patched database. A touched net that reaches above M4 keeps its wire and gets a branch
from its nearest M2 to M4 segment to its new pin. ``eco/1.7/patch.tcl``, the script of release
1.7, shows the queries on the current database and runs in this build (``make rel17_eco``). The
scripts of releases 1.3 and 1.4 (``eco/patch.tcl``, ``eco/1.4/patch.tcl``) run at commit 4c35d90,
on the database of release 1.2. Release 1.3 used ``spare_2_2_inv_0`` and ``spare_2_2_nand2_0``, and release 1.4
(``eco/1.4/patch.tcl``, ``runs/eco2.rst``) 36 more spares in five groups.
Release 1.4's router works as release 1.3's with three additions, since the router checks no corner or
end-of-line spacing against the held wiring: a net that joined more than 12 pins or reaches above
M4 keeps its wire, cut back to the pins that it keeps, with a branch to each new pin (and a
bridge where the cut splits it); the router's own check runs in place after each round
(``eco/1.4/drc.tcl``), each marker on a changed net becomes a keep-out of the next round, grown
by 36 nm if it comes back; and the nets that met no marker keep their wires in the next round.


SRAM figures
------------

The 14 SRAMs are modelled by the platform's abstract and typical-only views. Every timing figure
of a path through an SRAM, in the models at each corner too, and the SRAM part of every power and
IR figure rest on those views and are estimates. The layout holds the SRAMs as empty cells, so
the GDS needs the real macros merged in before it is complete.


Views and rebuilding
--------------------

``make views RUN=<run>`` writes the views of a routed run into ``build/flow/<run>/views``, and
``make views_check RUN=<run>`` reads each timing model back against the netlist.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``crg.lef``
     - abstract for placement and routing
   * - ``crg.gds``
     - layout for the chip's stream-out
   * - ``crg.v``
     - netlist for simulation and flat timing
   * - ``crg_lvs.v``
     - netlist with supplies and physical cells for LVS
   * - ``crg_SS.lib``, ``crg_TT.lib``, ``crg_FF.lib``
     - timing models of the ``func`` mode, one a corner
   * - ``crg_SS.spef``, ``crg_TT.spef``, ``crg_FF.spef``
     - extracted wires for flat timing with ``crg.v``
   * - ``crg_func.sdc``, ``crg_shift.sdc``
     - the block's constraints of each mode as the timer holds them after the tree

The models write VDD and VSS as plain inputs. Leave them unconnected in your signal netlist. The
models cover the ``func`` mode only, so time the ``shift`` mode flat with ``crg.v``, the SPEF and
``crg_shift.sdc``.

To rebuild the database of release 1.6 from the repository, run ``make rel16_route
REL16_RUN=<run> THREADS=12`` (the patched copy and its tree, then synthesis to ``final.odb`` and
``final.gds``; 1 h 23 min at twelve threads in run ``signoff21``, beside another run for its first
half hour), then ``make rel16_views REL16_RUN=<run> THREADS=1``, which took about 3 min for run
``signoff21`` with up to three sessions at a time and one thread each. It marks the run's
``final.odb`` and ``final.gds`` up to date under the tree's real path, so it writes the views of
an existing run folder without remaking its stages. The flow repeats a run exactly at a fixed
thread count: ``signoff21`` and ``signoff19`` gave the same run table up to the routed repair,
where their flows differ.

To rebuild the database of release 1.7, rebuild that of release 1.6 as above, then run ``make
rel17_synth rel17_eco REL17_RUN=<run> THREADS=12``, which synthesizes the patched RTL into
``build/flow/<run>-rel17-synth`` and lays the ECO into ``build/flow/<run>-rel17`` (9 min in run
``signoff22``), and ``make rel17_views REL17_RUN=<run> THREADS=1`` for its views. The ECO's router
repeats its result at its fixed count of eight threads: the ECO of ``signoff22`` equals the one
laid on the database of ``signoff21`` while the ECO was written.

Release 1.7 is rebuilt and signed off by ``make signoff`` (run ``signoff22``, twelve threads), and
release 1.6 was signed off by the same command at its own commit (run ``signoff21``).
Release 1.5 is rebuilt in the same way with the ``rel15_*`` targets (run ``signoff17``). The views
of release 1.3, an ECO on the database of release 1.2, come from commit 4c35d90, where ``make
signoff`` writes the ECO's database to ``build/flow/<run>-eco`` and ``make views RUN=<run>-eco``
builds them.
