crg interface
=============

``crg`` takes descriptors and data sections from the fronthaul unpacker on its
west edge, receives symbol and subframe strobes from the radio timer and
configuration over AHB-Lite on its south edge, and sends the rebuilt symbols 0
to 2 of the enabled carriers to the iFFT on its east edge. The streams are
AXI4-Stream. This document gives what you see at the ports and registers, and
the specification describes how the block is built.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 
     - east
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``clk_fh``
     - in
     - 
     - west
     - fronthaul clock, 390.625 MHz, asynchronous to ``clk_core``
   * - ``rst_fh_n``
     - in
     - async
     - west
     - fronthaul reset, active low
   * - ``hclk``
     - in
     - 
     - south
     - bus clock, 250 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - async
     - south
     - bus reset, active low
   * - ``desc_tdata[63:0]``
     - in
     - clk_fh
     - west
     - descriptor word
   * - ``desc_tvalid``
     - in
     - clk_fh
     - west
     - descriptor word valid
   * - ``desc_tlast``
     - in
     - clk_fh
     - west
     - last word of a descriptor set
   * - ``desc_tready``
     - out
     - clk_fh
     - west
     - descriptor word accepted
   * - ``sect_tdata[127:0]``
     - in
     - clk_fh
     - west
     - data-section beat, one subcarrier of four ports
   * - ``sect_tvalid``
     - in
     - clk_fh
     - west
     - beat valid
   * - ``sect_tlast``
     - in
     - clk_fh
     - west
     - last beat of a carrier-symbol section
   * - ``sect_tuser[4:0]``
     - in
     - clk_fh
     - west
     - section tag {carrier[2:0], symbol[1:0]}
   * - ``sect_tready``
     - out
     - clk_fh
     - west
     - beat accepted
   * - ``out_tdata[127:0]``
     - out
     - clk_core
     - east
     - output RE of four ports
   * - ``out_tvalid``
     - out
     - clk_core
     - east
     - output beat valid
   * - ``out_tlast``
     - out
     - clk_core
     - east
     - last RE (k = 1199) of a carrier-symbol
   * - ``out_tuser[4:0]``
     - out
     - clk_core
     - east
     - {carrier[2:0], symbol[1:0]}
   * - ``out_tready``
     - in
     - clk_core
     - east
     - iFFT ready
   * - ``tmr_symbol``
     - in
     - clk_core
     - south
     - one-cycle pulse at each symbol start
   * - ``tmr_subframe``
     - in
     - clk_core
     - south
     - one-cycle pulse with symbol 0's ``tmr_symbol``
   * - ``ahb_hsel``
     - in
     - hclk
     - south
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - hclk
     - south
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - hclk
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - hclk
     - south
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - hclk
     - south
     - transfer size
   * - ``ahb_hwdata[31:0]``
     - in
     - hclk
     - south
     - write data
   * - ``ahb_hready``
     - in
     - hclk
     - south
     - previous transfer complete on the bus
   * - ``ahb_hrdata[31:0]``
     - out
     - hclk
     - south
     - read data
   * - ``ahb_hreadyout``
     - out
     - hclk
     - south
     - transfer done
   * - ``ahb_hresp``
     - out
     - hclk
     - south
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - hclk
     - south
     - interrupt, active high level
   * - ``test_mode``
     - in
     - static
     - north
     - 1 bypasses the dividers for scan
   * - ``scan_en``
     - in
     - shift
     - north
     - scan shift enable
   * - ``scan_in[31:0]``
     - in
     - shift
     - north
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - shift
     - north
     - scan chain outputs, 0 in RTL

``test_mode`` and ``scan_en`` must be 0 in functional operation. The scan
chains are stitched into the netlist, so in RTL ``scan_in`` and ``scan_en``
have no load and ``scan_out`` is tied to 0.

Port timing is given relative to the mean clock arrival. The west streams have
1,150 ps each way on clk_fh, the east interface 400 ps each way on clk_core,
the strobes 490 ps on clk_core, and the AHB interface and ``irq`` 2,000 ps each
way on hclk. Inputs are driven by ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R``
on the clocks), and each output drives 5 fF.


Carrier numbers
---------------

The block serves carriers 0 to ``NUM_CARRIERS`` − 1, and the ID register gives
``NUM_CARRIERS``. The delivered block has two carriers, and the formats keep
room for six. A carrier's PDCCH, PCFICH and PHICH follow 3GPP TS 36.211,
sections 6.7 to 6.9 and 3GPP TS 36.212, sections 5.3.3 to 5.3.5, for 100 PRBs,
normal cyclic prefix and four CRS ports. N_group and M_quad for each CFI and Ng
are tabulated in the specification, section Carrier format, and N_CCE =
floor(M_quad / 9).


Radio timer
-----------

``tmr_symbol`` is high for one clk_core cycle at the start of each symbol,
and ``tmr_subframe`` is high together with symbol 0's ``tmr_symbol``. The block
counts the symbols of a subframe from ``tmr_subframe`` and outputs symbols 0,
1 and 2. Strobes of symbols 3 to 13 produce no output.

The subframe counter gives each subframe its LTE number (0 to 9). Each
``tmr_subframe`` advances it by one modulo 10, or loads the value last written
to TIMER if that write has reached the core since the previous
``tmr_subframe``. You write TIMER with the number that the next
``tmr_subframe`` starts. After ``rst_core_n`` the counter is 0, so without a
TIMER write the first ``tmr_subframe`` starts subframe 1. TIMER is a command
and is not sent again after a reset, so after ``rst_core_n`` you must write it
again to realign the counter with the DU.

Strobes on air are 71 µs apart, far more than the block needs. The block
supports the shortest spacings below from two enabled carriers on. Strobes of
symbols 0 to 3 that come closer are kept, as `Concurrent requests`_ describes,
and the 16-cycle bound then does not apply.

.. list-table::
   :header-rows: 1

   * - From the strobe of
     - To
     - Shortest spacing in clk_core cycles
   * - symbol s = 0, 1 or 2
     - the next strobe
     - 1,200 × C + 3,456 × D + 64
   * - symbol 3 to 12
     - the next strobe
     - 128
   * - symbol 13
     - the next ``tmr_subframe``
     - enabled carriers × 1,200 + 64

C counts the carriers enabled in the subframe whose CFI is above s, and D
those whose CFI is s or less, for which symbol s is a data-only symbol. A
carrier-symbol below CFI is output at one RE per clk_core cycle (1,200
cycles). A data-only carrier-symbol follows the section rate of one beat per
clk_fh cycle, 1,200 × 2.56 ns = 3,072 ns or 3,456 clk_core cycles, and the
figure counts no beats sent ahead of the strobe. The carriers counted are
those enabled for the subframe whose symbols the strobes start (see
`Configuration timing`_), and for the strobe of symbol 13 the larger count of
that subframe and the next. The extra beats of a long section are dropped at
one per clk_core cycle and add to the spacing after its symbol. The testbench
runs at the spacing of the first row with D = 0 and lets a data-only symbol
wait for its sections.

At the shortest spacings a subframe lasts 4 × (enabled carriers × 1,200 + 64) +
1,280 cycles or more, which is 11,136 cycles (9.9 µs) at two carriers. At one
enabled carrier it is 6,336 cycles (5.63 µs), shorter than the 8 µs by which a
set must precede its subframe (see `Acceptance`_). A set completes while the
subframe before its own is current, so at one carrier the strobes must be
spaced to make that subframe last more than 8 µs.

The strobe of symbol 13 may come while an ``out_tready`` stall holds symbol 2,
but not while the output of symbol 2 still waits for section data, because the
next subframe's sections may arrive from that strobe on. The block needs the
strobes of symbols 3 to 13. The strobe of symbol 3 ends the wait for a symbol 2
section that never comes, and the strobe of symbol 13 separates the late
sections of a subframe from the sections of the next (see `Section checks`_).
A timer that leaves them out makes the read side hold the first section of one
subframe until that subframe's first strobe. This is the first subframe output
after ``rst_core_n``, or the second subframe without them when the timer stops
sending them. Its first RE then leaves 22 to 25 clk_core cycles after the
strobe, over the 16-cycle bound, and later subframes are not held.


Descriptor stream
-----------------

One subframe's descriptor set is one packet on ``desc_*``, with ``desc_tlast``
on its last word. The type of a word is in bits [63:60]. Fields are bit ranges
of ``desc_tdata``. Unused bits must be 0 and are ignored.

.. list-table:: Subframe header, type 1 (first word of a set)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [59:56]
     - subframe number sf, 0 to 9
   * - [2c+1:2c]
     - CFI of carrier c (c = 0 to 5), 1 to 3, or 0 for a carrier without a
       control region in this subframe (allowed only for a disabled carrier)

.. list-table:: PHICH word, type 2
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [59:57]
     - carrier
   * - [56:52]
     - first group g0, a multiple of 3 (0, 3, ... 24)
   * - [16j+15:16j]
     - group g0 + j, for j = 0 to 2
   * - [2n+1:2n] of a group
     - sequence n (0 to 7) as {enable, HI}, HI 1 for ACK

.. list-table:: DCI header, type 3, always followed by one payload word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [59:57]
     - carrier
   * - [56:55]
     - aggregation level L: 0 for 1, 1 for 2, 2 for 4, 3 for 8
   * - [54:48]
     - first CCE, 0 to 87
   * - [46:40]
     - payload length A, 12 to 64 bits
   * - [38:32]
     - gain g, 0 to 127
   * - [15:0]
     - RNTI

The DCI payload word has no type field. Payload bit a_0 (3GPP TS 36.212
notation) is in bit 63 and a_k in bit 63 − k. The CRC-16 of the payload is
masked with the RNTI and with no antenna selection mask.

Order and checks
~~~~~~~~~~~~~~~~

A set is the header, then the words of each carrier in increasing carrier
index. Within a carrier the PHICH words come first, in strictly increasing
g0, then the DCI pairs in increasing first CCE. A DCI's first CCE must be a
multiple of L, and first CCE + L must not exceed N_CCE. DCIs of one carrier must
not overlap. Groups without a PHICH word have no enabled sequence. Each word is
checked against the last word kept, and a dropped word does not count.

The parser checks each word and drops what fails, and each reaction sets a
STATUS bit. A word that fails only a check against the settings (a disabled
carrier, a group at or above N_group, first CCE + L beyond N_CCE, or a header
CFI that the enable or duration forbids) sets its DESC_ERROR when the set ends,
at its last word or where it is cut. Every other check sets DESC_ERROR at the
word.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Case
     - Reaction
     - STATUS
   * - a word that breaks an order rule, or of unknown type
     - the word (a DCI pair as a whole) is dropped
     - DESC_ERROR
   * - carrier at or above ``NUM_CARRIERS`` or disabled, A out of range, a
       first CCE misaligned, overlapping or beyond N_CCE
     - the word or DCI pair is dropped
     - DESC_ERROR
   * - a PHICH word with a non-zero field for a group at or above N_group
     - the word is dropped
     - DESC_ERROR
   * - a DCI header that carries ``desc_tlast``
     - the header is dropped, the set is judged as usual
     - DESC_ERROR
   * - a header with sf above 9, or for an enabled carrier CFI 0 or the
       extended PHICH duration with CFI other than 3
     - the whole set is dropped
     - DESC_ERROR
   * - a set that does not begin with a header
     - the whole set is dropped
     - DESC_ERROR
   * - a header inside a set (a set cut short by ``rst_fh_n``)
     - the partial set is dropped, and the header opens a new set
     - DESC_ERROR
   * - more than 128 words, header included, with dropped words counted
     - the first 128 are kept and the rest dropped (a DCI pair that does not
       fit whole is dropped). A set whose header is dropped sets no
       DESC_OVERFLOW
     - DESC_OVERFLOW when the set ends, at its last word or at the header or
       ``rst_fh_n`` that cuts it, and DESC_ERROR for a word after the 128th
       that fails its own check

A PHICH word with g0 at or above N_group whose group fields are all zero has no
effect. In a set that is dropped whole, every DCI header still takes the next
word as its payload, so a payload word never opens a set.

The enable, cell ID, Ng and duration against which a set is checked are those
applied at the ``tmr_subframe`` before the set completes (see `Configuration
timing`_). When a ``tmr_subframe`` changes the enable, Ng or duration while a
set is open, the parser checks the words received so far again under the new
values. This takes up to 384 clk_div2 cycles (0.68 µs), and the parser takes no
word meanwhile, so ``desc_tready`` can fall. Words after the 128th are checked
under the values at their arrival. When the change falls between a DCI header
and its payload, the next word is taken as that header's payload. A header that
passed the checks that do not depend on the settings is checked again under the
new values. A header that one of those checks dropped (carrier at or above
``NUM_CARRIERS``, order, alignment, A, or beyond the 128th word) stays dropped,
and its payload is dropped with it. In a set that also breaks an order rule,
the words kept can differ from those that the new values alone would keep, and
DESC_ERROR is set, also when the set is checked again at more than one
boundary.

Acceptance
~~~~~~~~~~

A complete set for subframe n is accepted when it completes while subframe
n − 1 is the current subframe, that is when n is the number that the next
``tmr_subframe`` starts. With a TIMER write pending, n is the value written. A
set for the current subframe or any other number is discarded and sets
LATE_SET. Only one set is accepted per subframe, and a second set for the same
n is discarded with DESC_ERROR. A set that cannot be accepted is discarded in
the clk_div2 cycle after its last word. A set for the next subframe is
accepted at its last word, unless the set accepted before it still waits to
follow a held subframe (see `Concurrent requests`_). It then waits too, the
parser takes no word meanwhile, and a ``tmr_subframe`` that comes first makes
it a late set (LATE_SET). The last word is checked under the values applied
when it is taken, and the set's number is compared with the subframe counter
one clk_div2 cycle later, or later while the set waits. A ``tmr_subframe``
between the two also makes the set late.

The last descriptor word of subframe n must arrive at least 8 µs before the
subframe's first strobe. The subframe is then ready at that strobe at any
carrier count, also when it needs REG maps rebuilt and the output of the
subframe before it ends just before that strobe (see `Configuration timing`_).
Ready means that its coding has ended, the REG map builds that it needs have
started, and the pre-run of its symbol 0 has ended. A subframe that is not
ready at its first strobe is not output, no RE of it reaches the port, and
MISSED_SUBFRAME is set. The same happens when no set has been accepted for it.
A subframe whose first strobe comes while the previous subframe is still being
output is the exception, as `Concurrent requests`_ describes.

Capacity
~~~~~~~~

A set holds at most 128 words, the header included. Each PHICH word covers
three groups, so a carrier with all its groups sent needs ceil(N_group / 3)
PHICH words (1, 3, 5 or 9), and each DCI takes two words. The number of DCIs a
subframe can hold is therefore floor((127 − P) / 2), with P the PHICH words of
the set.

.. list-table:: DCIs a subframe can hold with all PHICH groups sent
   :header-rows: 1

   * - Carriers
     - Ng 1/6
     - Ng 1/2
     - Ng 1
     - Ng 2
   * - 2
     - 62
     - 60
     - 58
     - 54
   * - 4
     - 61
     - 57
     - 53
     - 45
   * - 6
     - 60
     - 54
     - 48
     - 36

For example, a carrier at CFI 3 and Ng 2 with all 69 CCEs used by eight DCIs
at L = 8, one at L = 4 and one at L = 1 takes 9 + 10 × 2 = 29 words. Two such
carriers take 59 words with the header, and four take 117.


Data sections
-------------

A beat carries one subcarrier for all four ports. Port p is in bits
[32p+31:32p], with I in [32p+15:32p] and Q in [32p+31:32p+16], each a signed
16-bit value. ``sect_tuser`` gives {carrier, symbol} and ``sect_tlast`` ends
the section.

The DU sends one section per carrier-symbol of each enabled carrier that has
data REs, in output order (symbol first, then carrier in increasing index).
A section holds the REs that the block does not generate, in increasing k:

.. list-table:: Section length in beats
   :header-rows: 1

   * - CFI
     - Symbol 0
     - Symbol 1
     - Symbol 2
   * - 1
     - 400
     - 1,200
     - 1,200
   * - 2
     - 400
     - 400
     - 1,200
   * - 3
     - 400
     - 400
     - none

In a symbol below CFI the section holds the CRS subcarriers, those with
k mod 3 = v_shift mod 3, v_shift = cell ID mod 6. In a symbol at or above CFI
it holds all 1,200 subcarriers. The sections of a carrier-symbol may arrive from
one symbol before its strobe, and must start before the strobe of the next
symbol. The sections of symbol 0 therefore start after the strobe of symbol 13
of the previous subframe, and one that starts earlier can be dropped as a late
section of that subframe (see `Section checks`_). A section that a full window
holds back may start as soon as ``sect_tready`` is high. The window holds 384
beats, and ``sect_tready`` is low while it is full.

Section checks
~~~~~~~~~~~~~~

The read side takes the sections of a subframe in output order. For each
expected carrier-symbol it looks at the oldest section in the window, and it
starts a section only after its tag has been matched:

* When the tag matches, the section is used. A short section is zero-filled to
  its length, and a long one is cut, its extra beats dropped up to its end.
  Both set SECT_ERROR.
* When the tag belongs to a carrier-symbol that comes later in the subframe,
  the expected section is missing. Its data REs are output as 0, SECT_ERROR is
  set, and the section stays for its turn.
* When the tag belongs to a carrier-symbol that has already passed, or to none
  of this subframe, the section is dropped whole, SECT_ERROR is set, and the
  next section is examined. A tag belongs to none of the subframe when its
  symbol is 3, its carrier is not enabled in the subframe (a carrier at or
  above ``NUM_CARRIERS`` included), or it is symbol 2 of a carrier at CFI 3.

A missing section can only be seen when the next section arrives, so the
output waits (``out_tvalid`` low) until it does. The wait also ends when the
strobe of a later symbol has come and the block has had no RE of its own left
to send for 32 clk_core cycles since then. Cycles of an ``out_tready`` stall
count, so the zero fill can follow the last RE within a cycle. The expected section is then missing as above. This ends
the wait for a section that ``rst_fh_n`` removed from the window when the DU
sends nothing more for that subframe. A section that comes after its
carrier-symbol was given up has then passed, and is dropped.

Tags carry no subframe number, so the block takes the strobe of symbol 13 of a
subframe as the boundary between its sections and those of the next subframe.
A section that started before that strobe and is still in the window when the
read side reaches it for the next subframe is dropped whole with SECT_ERROR,
whatever its tag, whether the next subframe is output or not. A section that
starts after the strobe is taken as one of the next subframe. Sections must
therefore start before the strobe of the next symbol.

The read side looks for the first section of a subframe during its pre-run,
before the subframe's first strobe and often before the strobe of symbol 13 of
the previous subframe. Until one of these two strobes has come, the section
that it finds may still be a late one, so a decision that it meets then waits
for whichever of them comes first. A missing-section decision always waits. A
match waits while the block expects the strobe of symbol 13. It expects it from
``rst_core_n`` on and from each strobe of symbols 3 to 13, and at a
``tmr_subframe`` only when that strobe or ``rst_core_n`` came since the
previous ``tmr_subframe``. With a timer that sends the strobes of symbols 3 to
13, a match therefore always waits.

In a subframe that is not output, each enabled carrier and symbol 0 to 2 in
turn waits for the start of the oldest section in the window. The wait begins
at the strobe of its symbol or at the end of the wait before it, whichever is
later, and ends at the next strobe. A late section of the previous subframe is
dropped first, with SECT_ERROR, as above. The carrier-symbol then drops the
oldest section when its tag is that carrier-symbol, and otherwise leaves it and
goes on. No status bit is set for this drop. The DU still sends the sections of
such a subframe at the CFI it intended, and each must start before the strobe
that follows its symbol. When sections of such a subframe do not come, each
missing one holds the carrier-symbols after it for a strobe. Up to 18
carrier-symbols (six carriers) can then wait against 14 strobes in a subframe,
and a carrier-symbol still waiting in the next subframe drops that subframe's
section with its tag.

A subframe that misses its first strobe only because its symbol 0 pre-run has
not ended passes the output with no RE at the port (see `Concurrent
requests`_). Its sections are checked as in a subframe that is output, so
SECT_ERROR can be set.


Output stream
-------------

For each strobe of symbols 0 to 2 the block outputs the carriers enabled for
that subframe, in increasing index. Each carrier-symbol is 1,200 beats (k = 0
to 1199) with ``out_tuser`` = {carrier, symbol} and ``out_tlast`` on k = 1199.
A beat has the layout of a data-section beat. Control REs come from the coder,
and CRS REs and all REs of symbols at or above CFI come from the section beats
in order.

The first RE of a symbol leaves at most 16 clk_core cycles after its strobe
while ``out_tready`` is high and the first beats of the symbol's first section
are in the window at the strobe. A section that starts later, which is legal up
to the strobe of the next symbol, delays the first RE until its beats arrive,
and the subframe is still output. Within a carrier-symbol, ``out_tvalid`` stays
high while ``out_tready`` is high and the data REs needed are in the window, so
in a symbol below CFI the output runs at one RE per clk_core cycle. In a
data-only symbol it follows the data-section rate. After an ``out_tready``
stall the stream resumes at full rate, whichever clk_core phase the release
falls in. The block keeps the releases of up to three strobes of symbols 0 to
2 whose output has not ended, and a fourth is lost. The output of each symbol
must therefore end, with its last RE at the port, before the third strobe of
symbols 0 to 2 after its own.

Output values
~~~~~~~~~~~~~

Each non-zero I or Q component of a control RE is ±u × n, with u = 32 × g.
For PDCCH, g is the DCI's gain, and for PCFICH and PHICH the carrier's control
gain.

* PDCCH and PCFICH have n = 1, with bit 0 giving + and bit 1 giving −. The
  factor 1/2 of QPSK and SFBC-FSTD is carried by u.
* PHICH components are (A − B) × u for I and (A + B) × u for Q, before the
  conjugation and negation of the precoder and the scrambling sign, with A and
  B the group sums of the specification, section Quadruplet store.

Precoding is SFBC-FSTD for four ports (3GPP TS 36.211, section 6.3.4.3). PHICH
follows section 6.9.2 instead: all four REs of a PHICH quadruplet of
repetition i go to one port pair, ports 0 and 2 when (i + group) is even and
ports 1 and 3 when it is odd, and the other two ports are 0. This keeps the
orthogonal spreading of a group within one port pair. NIL REs, and the ports
that SFBC-FSTD leaves empty, are 0. The largest component is 8 × 32 × 127 =
32,512, within the signed 16-bit range.


Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]`` as the word address of 32-bit
registers and ignores ``ahb_haddr[1:0]``. Only word transfers (``ahb_hsize`` 2)
are allowed, and other sizes get an ERROR response. Unmapped addresses read 0
and ignore writes with OKAY. A transfer has one wait state, so its data
phase takes two hclk cycles. An ERROR response takes two cycles, with
``ahb_hreadyout`` low in the first, as AHB-Lite requires. A write refused for
its data (TIMER above 9, a locked CARRIER_CFG field) has its usual wait state
first, so its data phase takes three cycles.

A transfer whose address phase is sampled while ``hresetn`` is low has no
effect, and its data phase ends at once with OKAY. One sampled more than 1 ns
after ``hresetn`` rises is taken. While the registers are still in reset it is
held in wait states until the reset ends, and it is then completed as usual.
One sampled within 1 ns of the release is either taken whole in this way or
has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x435247nn
     - nn = ``NUM_CARRIERS``
   * - 0x004
     - CTRL
     - RW
     - 0
     - [5:0] carrier enable, bit c for carrier c
   * - 0x008
     - STATUS
     - RW1C
     - 0
     - status bits, see below
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - the STATUS bits that raise ``irq``
   * - 0x010
     - TIMER
     - RW
     - 0
     - [3:0] write: number that the next ``tmr_subframe`` starts (a value
       above 9 gets an ERROR response). Read: the current subframe number.
   * - 0x020 + 16c
     - CARRIER_CFG(c)
     - RW
     - 0
     - [8:0] cell ID, [10:9] Ng (0 for 1/6, 1 for 1/2, 2 for 1, 3 for 2),
       [11] PHICH duration (1 extended), [22:16] control gain for PCFICH and
       PHICH

Enable bits and CARRIER_CFG registers at or above ``NUM_CARRIERS`` read 0 and
ignore writes. Cell ID, Ng and duration of carrier c can be written only while
bit c of CTRL is 0. While it is 1, a CARRIER_CFG(c) write that would change
any of them gets an ERROR response and nothing is written, and a write that
changes only the gain is taken.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - LATE_SET
     - a complete set is for the current subframe or for any number other
       than the next
   * - 1
     - DESC_ERROR
     - a word or set is dropped by a check or cut short, or a second set
       arrives for the same subframe (see `Order and checks`_ for the time)
   * - 2
     - DESC_OVERFLOW
     - a set whose header is kept is longer than 128 words (see `Order and
       checks`_ for the time)
   * - 3
     - SECT_ERROR
     - a data section is short, long, wrongly tagged or missing
   * - 4
     - MISSED_SUBFRAME
     - a subframe with an enabled carrier is not ready at its first strobe
       (see `Acceptance`_)
   * - 5
     - OUT_UNDERRUN
     - reserved, reads 0

STATUS bits are sticky, and writing 1 to a bit clears it. Events reach
STATUS through the status handshake, a few hclk cycles after they occur in the
core. An event that reaches STATUS in the hclk cycle of a write that clears
its bit sets the bit, so no event is lost to a clear. ``irq`` is a register on hclk and is high from the cycle after any bit of
STATUS AND IRQ_ENABLE is 1.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The registers are held on hclk and sent to the core as one snapshot under a
handshake. The snapshot that the core holds at a ``tmr_subframe`` that starts
subframe m governs the set accepted during m, so it is used to check, code and
output subframe m + 1. A write reaches the output at the second subframe
boundary after it, and a carrier enabled at the start of m has no output in m.
A change of cell ID, Ng or PHICH duration, with any disable and enable in
between, rebuilds the carrier's REG map for m + 1. The builds run beside the
coding of m + 1, one map at a time. The map of a carrier that m also outputs is
rebuilt in place while m reads it for the last time. Each row is written just
after the last job of m has read it, so m is mapped with the old map and m + 1
with the new one. The jobs of m + 1 start once the first row of their map has
been written, and the build stays ahead of them. An ``out_tready`` stall or a
late section in symbol 2 of m therefore does not delay m + 1. When the last RE
of m leaves before the first strobe of m + 1, m + 1 is output within the strobe
bound, and when it leaves after that strobe, m + 1 follows m (see `Concurrent
requests`_).


Resets
------

Each reset is active low and asynchronous at its port, and must be held for the
minimum length given in the specification, section Resets. No port accepts a
transfer while the logic behind it is in reset:

* ``desc_tready`` and ``sect_tready`` are ANDed with both raw resets, so they
  are 0 at each clk_fh edge where ``rst_fh_n`` or ``rst_core_n`` is low. They
  stay 0 until the FIFO reset has been released on clk_fh.
* ``out_tvalid`` is ANDed with ``rst_core_n`` and is 0 at each clk_core edge
  where it is low.
* While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY,
  as AHB-Lite requires, and a transfer has no effect (see `Registers`_).

These paths from the reset ports are combinational and are bounded in the
SDC. After the last of ``rst_fh_n`` and ``rst_core_n`` rises, the readies stay
0 for the four clk_fh edges of the FIFO reset synchronizer and rise at the
next edge, about five clk_fh cycles later. Strobes are ignored until the core
reset has been released, four clk_core edges after ``rst_core_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset alone
     - What it clears
     - What the other domains see
     - Ports
   * - ``rst_core_n``
     - parser and descriptor halves, scheduler and subframe counter, coder,
       REG maps, store, sequencer, merge and output FIFO, the core side of
       the handshake, the descriptor FIFO and the window
     - the hclk side restarts the handshake and sends all registers again.
       Registers, STATUS and ``irq`` keep their values, and AHB transfers go
       on
     - ``out_tvalid`` low, strobes ignored, ``desc_tready`` and
       ``sect_tready`` low until the FIFO reset is released on clk_fh
   * - ``rst_fh_n``
     - descriptor FIFO and window, both sides, with the boundary FIFO
     - the parser drops a descriptor set that is cut short, with DESC_ERROR
       (and DESC_OVERFLOW when it had passed 128 words). A complete set that
       waits to be accepted is not cut, and a set whose words all entered less
       than about three clk_core cycles before the reset can be cleared
       without an event.
       Each output carrier-symbol whose section is cut or cleared has its
       unread data REs output as 0 and sets SECT_ERROR. A carrier-symbol that
       had not begun to read its own section goes on waiting through the
       reset, so a section that the DU sends for it after the reset is used
       (specification, section Sections cut by rst_fh_n).
       Configuration and AHB are not affected
     - ``desc_tready`` and ``sect_tready`` low. Output and strobes go on
   * - ``hresetn``
     - registers (reset values), STATUS, ``irq``, the AHB slave and the hclk
       side of the handshake
     - the core side restarts the handshake and receives the reset values,
       which disable all carriers from the next boundary on (see
       `Configuration timing`_). Status events during the reset are lost
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. Streams go on

After ``rst_core_n`` the configuration comes back by itself, the REG maps are
rebuilt, and the first output is of the subframe whose set is accepted after
the next ``tmr_subframe``. You must write TIMER again. The subframe that the
first ``tmr_subframe`` after ``rst_core_n`` starts has no enabled carrier and
sets no MISSED_SUBFRAME. After ``rst_fh_n`` the
DU starts again with a new descriptor set and with the next section in order.
When the resets overlap, the block starts from reset values with carriers
disabled.


Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - an AHB write close to a ``tmr_subframe``
     - a write that ends at least 1 µs before the strobe is in the snapshot
       for that boundary. A later write is applied at that boundary or the
       next, whole, and the order is free. Writes that straddle the boundary
       can be split between two subframes.
   * - a STATUS clearing write and an event on the same bit
     - the bit stays set
   * - a set arriving while the previous set is still being coded
     - the parser writes it into the other descriptor half. The set being
       coded ends, or is aborted at its subframe's first strobe, before a set
       for the following subframe can be accepted, so the coder does not read a
       half that is being written
   * - a set whose last word arrives together with its subframe's first
       ``tmr_subframe``
     - the order is free. Either LATE_SET is set, or the set is accepted too
       late to be coded and MISSED_SUBFRAME is set. The subframe is not output
       in either case
   * - a subframe not ready at its first strobe (see `Acceptance`_)
     - it is not output, and MISSED_SUBFRAME is set. When only the pre-run of
       its symbol 0 was late, it passes the output with no RE at the port.
       Otherwise any coding of it is aborted and its sections are discarded.
       The next row gives the exception
   * - a symbol strobe while the previous symbol is still being output (an
       ``out_tready`` stall or strobes closer than the shortest spacing)
     - the strobe is kept (up to three releases are held, see `Output
       stream`_), and the first RE of the
       next symbol leaves within 16 clk_core cycles after the last RE of the
       previous one, while its data REs are in the window. The 16-cycle bound
       from the strobe does not apply. Strobes of symbols 3 to 13 add no
       release and drop none, and ``tmr_subframe`` adds the next subframe's
       symbol 0 to the kept releases.
       A subframe whose first strobe comes in this case is output after the
       previous one, once it is ready, when its set has been coded by then or
       its coding has waited for store slots at any time since its set was
       accepted (at five or six carriers). Otherwise it is not ready, as in
       the row above. A subframe that was not output but passes the output
       muted counts as still being output until its three symbols have
       passed, each at its own release. The following subframe's first RE
       also leaves within 16 clk_core cycles after the last RE of the previous
       one when a REG map that it needs is rebuilt, because the map is written
       behind the previous subframe's last reads (see `Configuration
       timing`_)
   * - a set for the current subframe against one for the next
     - only the set for the next subframe can be accepted
