crg specification
=================

``crg`` rebuilds OFDM symbols 0 to 2 of every subframe for up to six 20 MHz LTE
carriers on four CRS ports. In place of control-region IQ, the DU sends
descriptors (DCI payload, RNTI, aggregation level, first CCE, PHICH bits and
CFI). The block codes them into quadruplets and maps the precoded control REs
into the data sections that the fronthaul unpacker delivers. Symbols 3 to 13
bypass the block. ``crg`` is one flat block in ASAP7 with 14 SRAM macros, and
its core clock runs at 1.125 GHz with on-block ÷2 and ÷4 clocks.

The top parameter ``NUM_CARRIERS`` (2 to 6) sets the number of carriers
served, and the carrier-indexed structures, the floorplan and the outline
follow it. It is set at the first synthesis to the value whose cell count
(``logic_cells``, the synthesized netlist without buffers and ties) comes
nearest 50,000, which makes it 2 (see `Area and outline`_). The counts and the
decision are recorded in ``runs/``.

What you see at the ports and registers is specified in the interface
description. This document covers how the block is built.


Carrier format
--------------

A carrier is 20 MHz (100 PRBs, subcarriers k = 0 to 1199) with normal
cyclic prefix and four CRS ports. Symbols 0 and 1 have two REGs per PRB (six
subcarriers each), and symbol 2 has three (four subcarriers each), so a carrier
has 200, 200 and 300 REGs in symbols 0, 1 and 2. CFI (1 to 3) is given per
carrier and subframe. PHICH duration, Ng and the physical cell ID (0 to 503) are
carrier configuration. The extended PHICH duration needs CFI 3.

PCFICH takes 4 REGs of symbol 0 (3GPP TS 36.211, section 6.7.4), and PHICH
takes 3 REGs for each of its N_group groups (3GPP TS 36.211, section 6.9.3).
At 100 PRBs N_group = ceil(Ng × 100 / 8), which is 3, 7, 13 and 25 for Ng =
1/6, 1/2, 1 and 2. The remaining REGs of symbols 0 to CFI − 1 carry PDCCH, and
their number is M_quad. N_CCE = floor(M_quad / 9).

.. list-table:: M_quad and N_CCE
   :header-rows: 1

   * - CFI
     - REGs
     - Ng 1/6
     - Ng 1/2
     - Ng 1
     - Ng 2
   * - 1
     - 200
     - 187, 20
     - 175, 19
     - 157, 17
     - 121, 13
   * - 2
     - 400
     - 387, 43
     - 375, 41
     - 357, 39
     - 321, 35
   * - 3
     - 700
     - 687, 76
     - 675, 75
     - 657, 73
     - 621, 69

Each cell gives M_quad and N_CCE. The figures hold for both PHICH durations,
because all PHICH REGs lie below CFI in either case.


Units
-----

The unit boundaries follow the channel chain, with one move. The interleaver
works on the read side, as an address calculation, because the store macros
have no write mask and scattering single quadruplets on the write side would
need a read-modify-write for each.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Unit
     - Modules
     - Clock
     - Function
   * - Descriptor input
     - ``crg_desc_fifo``
     - clk_fh, clk_div2
     - 8-entry asynchronous FIFO from the port
   * - Parser and descriptor store
     - ``crg_desc_parser``, ``crg_desc_store``
     - clk_div2
     - order and field checks, acceptance of a set, writes the free descriptor
       half and a directory per carrier, checks an open set again when the
       settings change
   * - Carrier scheduler
     - ``crg_scheduler``
     - clk_div2, clk_div4
     - subframe counter, configuration at subframe boundaries, map builds,
       coding order, store slots, first-strobe decision, output jobs
   * - Channel coder
     - ``crg_coder``, ``crg_coder_dci``, ``crg_coder_rate_match``,
       ``crg_coder_gold``, ``crg_coder_phich``, ``crg_coder_layout``
     - clk_div2
     - CRC-16 with RNTI mask, tail-biting convolutional code, rate matching,
       scrambling, QPSK bits, CFI codeword, PHICH sums, one lane per cycle
   * - REG-map builder and maps
     - ``crg_map_builder``, ``crg_reg_map``
     - clk_div4
     - PCFICH and PHICH positions of each carrier, held in flops
   * - Sequencer and interleaver
     - ``crg_sequencer``, ``crg_interleaver``
     - clk_div4
     - walks a carrier-symbol in groups of four subcarriers, counts the PDCCH
       mapping index, turns it into a store lane
   * - Quadruplet store and reader
     - ``crg_quad_store``, ``crg_quad_reader``
     - clk_div2
     - reads the store, applies SFBC-FSTD with the PHICH port-pair rule and
       the gain, drives the 256-bit quadruplet bus of two precoded REs
   * - Merge and output
     - ``crg_merge``, ``crg_out_fifo``, ``crg_window_read``, ``crg_strobe``
     - clk_core
     - strobe registers and mute decision, 128-bit merge registers, section
       checks, 20-entry output FIFO, AXI4-Stream master
   * - Window
     - ``crg_window``, ``crg_window_write``, ``crg_window_fetch``
     - clk_fh, clk_core
     - data-section window with its boundary FIFO
   * - Configuration
     - ``crg_config``, ``crg_config_core``
     - hclk
     - AHB-Lite slave, registers, handshake to the core, status and ``irq``
   * - Clock and reset generation
     - ``crg_clock_reset``, ``crg_reset_sync``, ``crg_clock_gate``,
       ``crg_sync``
     - clk_core, clk_fh, hclk
     - cluster gates, phase counter, reset synchronizers

The output path from the sequencer to the output FIFO is collected in
``crg_mapper``, and the top ``crg`` instantiates it with the other units.


Data flow and rates
-------------------

Descriptors for subframe n arrive on clk_fh during subframe n − 1 and are
written into the free descriptor half. At the last word of the set the parser
decides whether the set is accepted. The coder then codes the enabled carriers
in turn, each into a slot of the quadruplet store, and the builder rebuilds
beside it any REG map that the subframe needs. The coder writes all lanes of a
carrier, <NIL> quadruplets included, at one lane per clk_div2 cycle. Once the
coding has ended and every build that it needs has started, the scheduler hands
the subframe to the output, and the symbol 0 pre-run fills the output FIFO (see
`Output pipeline and the strobe bound`_). The subframe is ready when the
pre-run has ended, and it must be ready at its first strobe, which comes at
least 8 µs after the last descriptor word.

A carrier has at most 701 − N_group lanes (698 at Ng 1/6, see `Quadruplet
store`_). Coding is budgeted at 700 clk_div2 cycles a carrier, so the per-DCI
and per-carrier set-up must overlap the lane output. At six carriers the margin
is about 50 clk_div2 cycles a carrier. A map build takes about 0.41 µs a
carrier, less than the coding of a carrier, so builds beside the coding add no
time. The pre-run takes 183 clk_core cycles (0.16 µs) after the hand-over and
counts against the 8 µs.

.. list-table:: Readiness budget
   :header-rows: 1

   * - Carriers
     - Coding (700 × 1.778 ns a carrier)
     - With the pre-run
     - Margin against 8 µs
   * - 2
     - 2.49 µs
     - 2.65 µs
     - 5.35 µs
   * - 4
     - 4.98 µs
     - 5.14 µs
     - 2.86 µs
   * - 6
     - 7.47 µs
     - 7.63 µs
     - 0.37 µs

The times below were measured in directed simulations of the RTL at full load
(every carrier at CFI 3, Ng 2, every CCE used) with every carrier newly
enabled, from the last descriptor beat. Four carriers were not measured. The
testbench's workload run measures 2,615.8 ns at two carriers
(``code_time_ns``).

.. list-table:: Measured readiness
   :header-rows: 1

   * - Carriers
     - Coding
     - Map builds, beside the coding
     - Hand-over
     - Ready
     - Margin against 8 µs
   * - 2
     - 2,426 ns
     - 824 ns
     - 2,442 ns
     - 2,604 ns
     - 5.40 µs
   * - 6
     - 7,232 ns
     - 2,472 ns
     - 7,247 ns
     - 7,410 ns
     - 0.59 µs

On each strobe of symbols 0 to 2 the mapper outputs the enabled carriers in
increasing index, 1,200 REs each, one RE (all four ports) per clk_core cycle.
The sequencer issues one group of four subcarriers per clk_div4 cycle, so the
pipeline runs at one RE per clk_core cycle. A group touches at most two
REGs, and the reader makes at most one store read per group, at the first
clk_div2 edge of its clk_div4 cycle, so reads never come on two successive
clk_div2 edges. It keeps
the words of the last REG it read, because a REG of symbols 0 and 1 spans two
groups. The sequencer issues a group only when the output FIFO has room for it
and the window holds its data REs, so the merge never stalls inside a group.

The data sections carry only the REs that the block does not generate: the CRS
REs of symbols below CFI (400 of 1,200) and all REs of the symbols from CFI to
2. In a symbol below CFI they are needed at 1.125 G × 400 / 1,200 = 375 M
beats/s, and clk_fh delivers one beat a cycle, 390.625 M beats/s, a margin of
4%. In a data-only symbol the output follows the data-section rate.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Wrapper
     - Macro
     - Count
     - Clock
     - Organisation
   * - Descriptor halves
     - ``crg_sram_desc``
     - ``fakeram7_128x64``
     - 2
     - clk_div2
     - one macro a subframe, 128 words of 64 bits
   * - Quadruplet store
     - ``crg_sram_quad``
     - ``fakeram_256x64``
     - 6
     - clk_div2
     - 1,536 words in eight slots of 192, four 16-bit lanes a word
   * - Data-section window
     - ``crg_sram_window``
     - ``fakeregfile_128x64``
     - 6
     - write clk_fh, read clk_core
     - three banks of two macros side by side, 384 entries of 128 bits

Each macro returns read data one clock after the edge that samples its address
with the enable high. The platform's behavioural fakeram model ORs writes
together and returns X while the enable is low. The project's models in
``models/`` write plainly and hold the read data instead, and the bench and the
gate simulations use them. SRAM timing, power and IR figures come from the
platform's abstract and typical-only views, so such figures are
estimates.

Descriptor halves
~~~~~~~~~~~~~~~~~

Half h is macro h. The parser writes into its half every word among the first
128 of a set that passes the checks that do not depend on the settings (type,
carrier below ``NUM_CARRIERS``, order against the kept words, g0 and CCE
alignment, A, a DCI header not followed by ``desc_tlast``, sf). A word that
also passes the checks against the applied enable, Ng and duration is kept. It
enters the directory that the parser keeps per carrier (first address and
count of the PHICH words and of the DCI pairs) and updates the order state. A
kept word that continues its carrier's run of PHICH words or DCI pairs is
written right behind the kept words of the run, over any word stored since
that was not kept, so every run is contiguous and the coder reads each carrier
without a search. A word that fails only a check of the settings stays in the
half outside the directory, and its DESC_ERROR is held until the set closes.

The parser checks against its own copy of the applied enable, Ng and duration,
which follows them while no set is open. When they change under an open set, at
a ``tmr_subframe``, the parser stops taking words, reads the stored words of
the set back from its half, and passes them through the same checks under the
new values, rebuilding the directory, the order state and the held error. A
word takes two clk_div2 cycles, or three when it is written back, so a replay
of 128 words takes at most 384 cycles (0.68 µs). No word is taken while the
copy differs from the applied values, so a word taken in the cycle of a
boundary is never judged against the values before it. A rewind that writes
over a stored word loses that word to a later replay, and so does a replay that
drops a stored word by an order check, because it does not write that word
back. Only a set that breaks an order rule can cause either, so a later replay
then sets DESC_ERROR at the end of the set. A DCI header that is not stored is
not replayed. When a replay begins between such a header and its payload, the
parser notes the payload as owed (``payload_owed``) and, after the last
replayed word, takes the next word as that payload and drops it.

The parser counts every word of a set from its header, kept or not, so the
128-word limit and DESC_OVERFLOW follow the words sent. A set that cannot be
accepted is judged in the clk_div2 cycle after its last word, and only a set
for the next subframe waits for the scheduler to take it. 128 words are the
descriptor capacity of one subframe for all carriers together, which the
interface description breaks down into DCIs.

Quadruplet store
~~~~~~~~~~~~~~~~

The store is word-addressed from 0 to 1535, word w in macro w / 256. At every
carrier count it is a ring of eight slots of 192 words (768 lanes), slot s at
words 192s to 192s + 191, and a slot holds one carrier of one subframe. At the
start of a subframe's coding the scheduler gives each enabled carrier the next
slot of the ring, in carrier order. A slot is given back when the sequencer
issues the last group of its carrier's symbol 2, which is the last read of the
slot. Slots are taken and given back in the same order, so the scheduler keeps
a head and a tail position, counted modulo 32, and a slot is free while its
position is less than eight ahead of the tail. The coder starts a carrier only
when its slot is free, so no write overtakes a read of an earlier subframe,
whatever the stalls and the strobe spacing. A coding that is cancelled gives
its positions back.

At most three subframes use the store at once: the one in output, the one
handed to the output behind it, and the one being coded. At two carriers they
fit the ring, so coding never waits for a slot. At three or four carriers the
coding of the subframe after next can wait for slots, and at five or six
carriers the coding of the next subframe waits carrier by carrier for the slots
that the subframe in output frees during its symbol 2. At six carriers the last
of them is the slot of carrier 3, free once the symbol 2 groups of carriers 0
to 3 have been issued. That takes 4 × 1,200 = 4,800 clk_core cycles after the
strobe of symbol 2 when symbol 2 is below CFI, and up to 4 × 3,456 = 13,824
cycles when it is a data-only symbol output at the section rate. The shortest
spacings of the interface description then still leave the output of carriers
4 and 5, the strobes of symbols 3 to 13 and the spacing before the next
``tmr_subframe``, at least 2 × 1,200 + 64 + 1,280 + 6 × 1,200 + 64 = 11,008
cycles (9.8 µs), before the next first strobe, so the wait ends before the
8 µs lead begins.

A slot is three quarters of a macro, so a write can meet a read of the same
macro. Such a write is held in a register for one clk_div2 cycle. Reads come on
the first clk_div2 edge of a clk_div4 cycle only, and the coder writes on
every other clk_div2 edge at most, so the held word always goes out at the
next edge, before the coder's next write.

Lane l of a carrier is in word l / 4, bits 16 × (l mod 4) + 15 to 16 ×
(l mod 4). The lanes of a carrier are laid out as follows:

* lanes 0 to M_quad − 1 hold the PDCCH quadruplets in CCE order, before the
  permutation, <NIL> lanes included,
* lanes M_quad to M_quad + 3 hold PCFICH quadruplets 0 to 3,
* PHICH group g takes lanes P0 + 2g and P0 + 2g + 1, with P0 = M_quad + 4
  rounded up to even.

N_group is odd at 100 PRBs, so M_quad + 4 is always odd and one pad lane,
written as 0, is always needed. The carrier then uses M_quad + 5 + 2 × N_group = 701 − N_group
lanes at CFI 3, at most 698, or 175 words, which fits a slot.

.. list-table:: Lane formats
   :header-rows: 1
   :widths: 20 80

   * - Lane
     - Bits
   * - PDCCH, PCFICH
     - [15] 1 for a quadruplet, 0 for <NIL> (all other bits 0). [14:8] gain g.
       [7:0] the eight scrambled bits b(8q) to b(8q + 7), bit j = b(8q + j),
       so symbol m uses bit 2m for I and 2m + 1 for Q. A PCFICH lane carries
       the carrier's control gain.
   * - PHICH, even lane
     - {B1, A1, B0, A0} as 4-bit signed nibbles, A in the low nibble of each
       byte
   * - PHICH, odd lane
     - {B3, A3, B2, A2}

For m = 0 to 3, A(m) is the sum of w_n(m) × (1 − 2 HI_n) over the enabled
sequences n = 0 to 3, and B(m) the sum of (w_n(m) / j) × (1 − 2 HI_n) over the
enabled sequences n = 4 to 7, with w_n the orthogonal sequences of 3GPP TS
36.211, table 6.9.1-2. A group is stored once as these unscrambled sums, and
the reader applies the scrambling sign of each repetition from the twelve PHICH
sequence bits c(0) to c(11) of the job. Group symbol i (0 to 11) before
precoding is (1 − 2c(i)) × (A(i mod 4) + j B(i mod 4)) × (1 + j) / √2. Each sum
lies between −4 and 4 and fits a signed nibble, so a group fits two lanes, and
its even first lane keeps both in one word.

Data-section window
~~~~~~~~~~~~~~~~~~~

An entry holds one data-section beat (one subcarrier of all four ports), so 384
entries are 32 PRBs × 12 subcarriers × 4 ports × 32 bits / 128 bits. The
window holds data only. Beside it, an 8-entry boundary FIFO in flops receives a
start entry (tag and beat index) at each section's first beat and an end entry
(beat index after the last beat) at its ``tlast``. Beat indices count modulo
2,048 from the window reset on both sides. A data beat becomes visible to the
read side only after the boundary entries written before or with it. At the
375 M beats/s that a symbol below CFI needs, a full window covers 1,152 output
cycles (1.02 µs).

Each job in the read side's queue carries the section map of its subframe, two
bits a carrier taken from the scheduler's output record: the carrier is enabled
(it has sections in symbols 0 and 1), and it is enabled at a CFI other than 3
(it has a section in symbol 2). A start entry whose tag is not in the map of
the job's subframe is dropped whole. Only a tag of the map with a later key
than the job's shows that the job's section is missing.

Tags carry no subframe number, so the read side tells a late section of
subframe n from the sections of n + 1 by the strobe of symbol 13 of n. It
counts first strobes against the subframes that it enters, by taking a
subframe's first job or by the skip of a subframe without jobs. The count is 0
while the first strobe of the current subframe has not come. A strobe of symbol
13 that comes then closes the previous subframe, and one that comes later
closes the current subframe. At that strobe the read side takes the number of
boundary entries in the window and marks that many entries at the head. A job
of the following subframe drops a marked start entry whole, with SECT_ERROR. A
discard job does the same once its marker has come, before it looks for its
own tag. A missing-section decision that a job of a subframe meets before both
the strobe of symbol 13 of the previous subframe and the subframe's own first
strobe is held until one of them comes, because the later section may still
turn out to be a late one. A matching section met then is held in the same
way while ``closing_expected`` is set, so that the marks of the strobe of
symbol 13 drop it when it is late. ``closing_expected`` is set by a strobe of
symbols 3 to 13, and at each first strobe it takes ``closed_since_first``,
which records a strobe of symbol 13 since the previous first strobe. Both
registers reset to 1, so a match is held from ``rst_core_n`` on, before the
block has seen any strobe after the control region. The hold of a match
depends on this flag so that a timer without the strobes of symbols 3 to 13,
which the interface does not allow, holds one pre-run until its first strobe
and not every one, which would put every first RE past the 16-cycle bound.

.. list-table:: Registers of the late-section check
   :header-rows: 1
   :widths: 28 12 60

   * - Register
     - Bits
     - Function
   * - ``sf_sections``
     - 2 × carriers
     - section map of the job's subframe, copied from the queue entry
   * - ``first_strobes``
     - 2
     - first strobes less subframes entered, 0 to 2
   * - ``closing_seen``, ``stale_entries``
     - 1, 4
     - strobe of symbol 13 before the current subframe seen, and the marked
       entries still in the window
   * - ``next_closing_seen``, ``next_stale_entries``
     - 1, 4
     - the same for the next subframe, moved to the current one when it is
       entered
   * - ``boundary_taken``
     - 4
     - boundary entries popped since the window reset
   * - ``written_at_strobe``
     - 4
     - boundary entries written, as seen on clk_core, held on the free clock
       from the edge before the strobe toggles
   * - ``closing_expected``, ``closed_since_first``
     - 1, 1
     - strobe of symbol 13 expected, and strobe of symbol 13 seen since the
       last first strobe, both 1 after reset

The entries in the window are the write count less ``boundary_taken``, both
modulo 16 from the window reset. The write count is the binary of the
synchronized Gray pointer of the boundary FIFO, and holding it from the edge
before the strobe keeps a section that starts after the strobe out of the
marks. A section whose first beat is taken less than about two clk_core cycles
before the edge that samples the strobe can miss the marks and is then taken
as one of the next subframe. At the edge of the strobe the marks are the
entries written less ``boundary_taken`` before that edge, so an entry popped at
the same edge is counted as marked and is counted down at once. The marks are
counted down with every pop. ``win_reset`` clears the marks,
``boundary_taken`` and ``written_at_strobe``, and leaves ``first_strobes``,
``closing_seen``, ``next_closing_seen``, ``closing_expected`` and
``closed_since_first`` as they are.


REG maps
--------

Each carrier has one REG map in flops, written only by the builder. The map
depends on cell ID, Ng and PHICH duration, and not on CFI. A row per PRB holds
the seven REGs of symbols 0 to 2 in the order of the table below, each as a
2-bit class and a 7-bit tag, so a row is 63 bits. REGs 2 and 3 hold either
PDCCH with a zero tag or PHICH repetition 1, so the low repetition bit of each
(bits 20 and 29) equals its high class bit (bits 19 and 28). The builder leaves
those two bits out and the map rebuilds them on reading, so a map stores 61 bits
a row, 6,100 flops.

.. list-table:: Map row, REG r at bits 9r + 8 to 9r
   :header-rows: 1

   * - r
     - Symbol
     - First subcarrier
   * - 0, 1
     - 0
     - 12 × prb, 12 × prb + 6
   * - 2, 3
     - 1
     - 12 × prb, 12 × prb + 6
   * - 4, 5, 6
     - 2
     - 12 × prb, + 4, + 8

.. list-table:: REG entry
   :header-rows: 1

   * - Class [1:0]
     - Meaning
     - Tag [8:2]
   * - 0
     - PDCCH
     - 0
   * - 1
     - PCFICH
     - quadruplet index 0 to 3
   * - 2
     - PHICH
     - group (bits [8:4]) and repetition 0 to 2 (bits [3:2])
   * - 3
     - reserved
     - 0

A row is written under a separate enable, which synthesis turns into one clock
gate per row, and read by a 100-to-1 row multiplexer at clk_div4. The sequencer
counts the PDCCH mapping index of each REG, time-first over the symbols below
CFI, from the classes of the rows it has passed. The interleaver turns that
index into a store lane. It applies the sub-block interleaver of 3GPP TS 36.212,
section 5.1.4.2.1 to the quadruplets with <NULL> pruning and then the cyclic
shift by the cell ID (3GPP TS 36.211, section 6.8.5).

The builder runs when a carrier is newly enabled, and also when the
configuration applied at a subframe boundary has a cell ID, Ng or duration that
differs from the values the map was built with. The build for subframe m + 1
runs beside its coding, once its set has been accepted and the sequencer has
taken the carrier's symbol 2 job of subframe m. The map of a carrier that m
does not output is built as soon as the set has been accepted. Builds run one
at a time, the lowest free carrier first. The hand-over of m + 1 to the output
waits until every build that it needs has started, so at most the last one is
still running when the jobs of m + 1 are taken.

A map that m still reads is rebuilt in place, behind the last job of m. The
builder writes a row only when no job taken before the build can read it again,
that is when no such job of the carrier waits in the other job bank and the one
that walks the map has passed the next row (``map_write_clear`` in
``crg_sequencer``). The decision is registered, and the row of margin covers
the row that the builder may step to in the same cycle. A job taken while its
carrier's map is being built belongs to m + 1 (``bank_fresh``) and starts its
walk only once row 0 has been written (``bank_wait``). The builder then stays
ahead of it, because it writes one row per clk_div4 cycle and the walk reads
one row per three. Discard jobs read no map and are left out on both sides.
After a set-up of a few cycles, a build that no job holds back takes about 0.41
µs. The scheduler records the values a map is built with when the builder takes
the request, and a build once started always completes. When m + 1 is missed or
its coding cancelled, no further build starts for it, and a map built for it
stays valid for a later subframe with the same values.


Output pipeline and the strobe bound
------------------------------------

The REG-map row read, the mapping index and the interleaver run ahead of the
issue, in a 6-stage clk_div4 prefetch that fills an 8-entry group queue. They
are therefore outside the loop that sets the output rate. From the clk_core
edge that issues a group, the stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - clk_core edge after issue
   * - Store address sampled by the macro
     - clk_div2
     - 2
   * - REG word registered
     - clk_div2
     - 4
   * - REG symbols precoded
     - clk_div2
     - 6
   * - Quadruplet bus, REs 0 and 1 of the group
     - clk_div2
     - 8
   * - Quadruplet bus, REs 2 and 3
     - clk_div2
     - 10
   * - Merge register, REs 0 to 3
     - clk_core
     - 9 to 12
   * - Output FIFO entry of RE 0
     - clk_core
     - 10
   * - Output register of RE 0
     - clk_core
     - 11

A group thus takes 11 clk_core cycles from its issue to its first RE at the
port. Issuing the first group of a carrier-symbol only when the strobe arrives
would take the strobe input register, up to four cycles to the next clk_div4
edge and these 11 cycles, 16 in all, with nothing left of the bound. The first
groups of each carrier-symbol therefore run ahead of its strobe and wait in
the output FIFO. The strobe releases the FIFO through three registers (input,
release and output), so the first RE is at the port 2 cycles after the edge
that samples the strobe, 13 cycles inside the bound.

Each strobe of symbols 0 to 2 adds one release, counted on the ungated clock,
and the output takes one release for each symbol it finishes. A strobe that
comes while the previous symbol is still being output is therefore held. The
release count and the count of finished symbols are two bits each, so up to
three pending releases are kept and a fourth wraps the count to none. A symbol
counts as finished when its last RE enters the two-entry output stage. A
release stays until the output takes it. Strobes of symbols 3 to 13 add none
and drop none, so a symbol that still waits for a section at a later strobe
keeps its release, and ``tmr_subframe`` adds the release of the next subframe's
symbol 0 on top of it. When the scheduler finds that a subframe has no jobs,
the releases of its strobes are withdrawn, so that they cannot release the next
subframe's output early.

The scheduler hands a subframe to the output once it has been coded and the
builds of its maps have started, and once the sequencer has taken every job of
the subframe before it. The CFI, M_quad, PHICH signs and store slots of the
output record then switch to it, and its symbol 0 pre-run starts. The previous
subframe keeps its slots until its symbol 2 groups have been issued (see
`Quadruplet store`_). No hand-over takes place in the clk_div4 cycle of a first
strobe, so the record cannot change under the decision below.

At the clk_core edge that counts the release of a ``tmr_subframe``, the strobe
registers note two levels. The previous subframe is busy when it had output of
its own and a release is still pending for it, or its last RE has entered the
output stage and the pre-run behind it has neither primed the output FIFO nor
run dry (``following`` in ``crg_strobe``). The pre-run is primed when it has
used up the issue credit of the output FIFO or waits for section data, and it
has run dry when no issued group is left to pop (``filling`` in
``crg_out_fifo``). The pre-run behind the last RE is primed only a few cycles
after it, and the credit changes with every pop, so the primed level is judged
only from the second cycle after the last pop. When the previous subframe is
not busy, the new subframe is muted unless its pre-run is primed. The output
FIFO drops the entries of a muted subframe's three symbols at full rate instead
of loading them for the port. Each muted symbol waits for its own release and
takes it, like a symbol that is output, so the releases stay paired with their
symbols. A muted subframe counts as having output of its own. Its jobs still
run, so that its sections leave the window in order. At the next clk_div4 edge
the scheduler decides:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - State at the first strobe
     - Outcome
   * - handed to the output, not muted
     - output
   * - handed to the output, muted
     - not output, MISSED_SUBFRAME
   * - not handed over, previous subframe busy, and the set of this subframe
       coded, or its coding has waited for store slots at any time since the
       set was accepted (``pend_waited``, cleared only when the next set is
       accepted)
     - handed over when ready and output after the last RE of the previous
       subframe
   * - any other
     - missed: the coding is cancelled, the jobs are discard jobs, and
       MISSED_SUBFRAME is set when a carrier is enabled

A subframe therefore reaches the port within the strobe bound or not at all,
unless it follows a busy subframe, where the bound does not apply. A REG map
that such a subframe needs rebuilt is written behind the last reads of the busy
subframe (see `REG maps`_), so the first RE of the following subframe leaves
right behind the last RE of the busy one. In RTL simulation at two and six
carriers it left 1 clk_core cycle after it, whether no map, the last carrier's
map or every map was rebuilt, and also when the following subframe had only the
rebuilt carrier.

The jobs of a missed subframe are discard jobs, each of which passes a marker
through the output FIFO, and the read side drops the matching section only when
the marker is taken at the strobe, after any late section ahead of it (see
`Data-section window`_). A section that arrives after the previous symbol's
strobe is therefore still found. When no section has started by then,
the discard job waits for the next start entry until the strobe toggle changes,
so a section whose first beat is still crossing from clk_fh is not left behind
to fill the window. Each discard job waits for a strobe of its own. When the
sections of a missed subframe are not sent at five or six carriers, its 15 or
18 waits therefore outlast the 14 strobes of the subframe, and a discard job
still waiting drops a section of the next subframe that has its tag.

The strobe pulse on clk_div4 keeps the clock wake request asserted until it has
been sampled. Without this, an idle block would gate off the clk_div4 edge that
reads the pulse, and the scheduler would see ``tmr_subframe`` only at the next
strobe.

A job of the read side that is waiting for a start entry gives the section up
after 32 clk_core cycles in which the output FIFO is empty and the strobe of a
later symbol has come: a release of a later symbol is pending, or a symbol is
released and the strobe of symbol 3 or a later one has come. Its data REs are
output as 0 and SECT_ERROR is set, as for any missing section. A job that holds
a missing-section decision or a match (see `Data-section window`_) counts its
starved cycles in the same way. This ends the wait for a section that
``rst_fh_n`` removed from the window. Without it, the first section of the next
subframe would look older than the awaited one, since tags carry no subframe
number, and would be dropped.

Output FIFO depth
~~~~~~~~~~~~~~~~~

A pop is seen by the issue decision at the next clk_div4 edge, 1 to 4 cycles
later, and the group then issued reaches the output register 11 cycles after
that, so the credit loop is at most 15 cycles. A release or the end of an
``out_tready`` stall can fall in any of the four clk_div4 phases. With 20
entries, a FIFO released full gets its first refilled RE at cycle 18 in the
worst phase and would run empty only at cycle 20, so ``out_tvalid`` stays
high. With 16 entries it would run empty at cycle 16, which is the gap of one
or two cycles that the planned depth left.

The window read side has a 16-entry data FIFO. The loop from claiming a beat
in the window to using it holds up to about 16 beats, so 8 entries cannot keep
the full rate in data-only symbols.

Data FIFO head
~~~~~~~~~~~~~~

The head word of the data FIFO goes straight to the merge registers, where it
meets the quadruplet bus in the same clk_core cycle. Its read multiplexer (16
words of 128 bits, in flops) is therefore part of the merge path. The read
pointer ``data_read`` keeps the FIFO level against ``data_write``, and 16
copies of its low four bits select the head word, each for one byte slice.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Function
   * - ``data_read``
     - 5
     - 0
     - read pointer, FIFO level
   * - ``head_read``
     - 16 × 4
     - 0
     - copy k of ``data_read[3:0]`` selects bits 8k + 7 to 8k of the head

Every copy is reset and advanced together with ``data_read``, so each equals
its low four bits in every cycle, and the head word is the one a single pointer
would select. The copies are plain registers with the synchronous reset of
``data_read`` and become scan flops like every other register. Synthesis keeps
them apart, because each copy's next state comes from its own value, and the
synthesized netlist holds all 64 flops (``head_read[0]`` to ``head_read[63]``).
The mapper's unit testbench compares every copy with ``data_read`` in every
cycle.

The copies answer the worst setup path of run signoff3 in ``func`` at SS
(+2.5 ps, and −1.7 ps after the routed-block repair of run signoff3e). It
started at ``data_read[0]`` and crossed placement buffers of 20, 54 and 42
loads, about 230 ps of the 888.9 ps period, before the merge logic of
``merge_data[7]``. With one pointer, bit 0 selected 1,028 gate inputs and bit 1
2,054. With the copies, a select bit drives at most 130 gate inputs, all within
its own byte slice.


Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Insertion limit (ps)
   * - clk_core
     - port, chip PLL
     - 888.889
     - 26.7
     - 350
   * - clk_div2
     - cluster gate ``u_gate_div2``
     - 1,777.778
     - 53.3
     - 420
   * - clk_div4
     - cluster gate ``u_gate_div4``
     - 3,555.556
     - 106.7
     - 420
   * - clk_fh
     - port, asynchronous
     - 2,560
     - 76.8
     - not given
   * - hclk
     - port, asynchronous
     - 4,000
     - 120
     - not given

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. All
corners carry 5% derates early and late on cells and nets, and 10% on the
SRAMs because their views are typical-only.

Gates and dividers
~~~~~~~~~~~~~~~~~~

clk_core enters at the middle of the east edge, the point of the die edge
nearest the cluster, and runs to one cluster of three identical
ICGx4 cells at the core centre (``u_gate_core``, ``u_gate_div2``,
``u_gate_div4`` in ``crg_clock_reset``, each through ``crg_clock_gate``). A
two-bit phase counter on the ungated clk_core drives the divider enables. The
enables are registered on clk_core and the gate latches them while the clock is
low, so each gated pulse is one high phase of clk_core. clk_div2 pulses
on each second clk_core rising edge and clk_div4 on each fourth. The edges are
aligned with clk_core, and the divided clocks are high for 444 ps only (25% and
12.5% duty), which the flops' minimum pulse width must allow.

Both divided enables are the phase decode ANDed with one shared condition:
any unit's activity flag, a wake source (descriptor FIFO or window not empty,
configuration pending, a strobe) or a reset (see `Resets`_). The scheduler
hands events between clk_div2 and clk_div4, so the two run together. The
clk_core gate is enabled while output is pending, a wake source is active or a
reset is asserted. Unit gates below the root gates come from
synthesis clock gating on register enables. The strobe input registers, the
synchronizers, the phase counter and the activity logic run on the ungated
clk_core.

In the SDC clk_div2 and clk_div4 are generated clocks on the gate outputs, with
``-edges {1 2 5}`` and ``-edges {1 2 9}`` of clk_core, so the paths between
clk_core, clk_div2 and clk_div4 are timed at their true edge relationship. A
clk_div4 to clk_core path has one clk_core period. No multicycle path is used.
One is allowed only where an enable guarantees it, with its reason and a bench
assertion.

Clock trees
~~~~~~~~~~~

Skew within each clock is at most 80 ps. Insertion from the clock port, gates
included, is at most 350 ps on clk_core and 420 ps on the divided clocks. At
every register pair between clk_core, clk_div2 and clk_div4 the launch and
capture insertions differ by at most 40 ps. Because the three trees start at
one cluster of identical gates, this holds when each tree is built to one common
insertion target at the crossing registers and then trimmed by leaf buffers.
The crossing registers (merge, quadruplet bus, select and credit registers) are
placed together east of the cluster. Skew, insertion and the 40 ps pairs are
measured by a project script in ``func`` mode at SS and FF.

The flow builds the trees in this way. Each unit gate is copied once for each
group of at most 16 of its registers within 40 µm, as an ICGx4 SLVT cell with
the gate's enable and test enable, placed at the group's centre, so that no unit
gate drives a clock net across the core; the gating of every register is
unchanged. Below each cluster gate an H-tree of four levels of BUFx16f cells
spans the core. Its 16 taps drive grouped buffers, BUFx16f over at most 6 loads
within 80 µm and BUFx12f over at most 16 loads within 40 µm, which reach the
copied gates and the registers. The 99 ungated clk_core registers are the only
family sinks clocked at idle, and they hang below one BUFx16f root buffer beside
the cluster on a grouped tree of smaller cells: BUFx6f over at most 12
registers within 60 µm, BUFx12f over at most 6 of those within 120 µm, and one
BUFx16f below the root. Once the tree is legalized and its
overloaded leaves are split, each branch is delayed at its input, with BUFx2
LVT cells of 20 to 30 ps each at SS, by what its latest sink lacks against a
target 15 ps below the latest sink of the three family clocks together. A branch
is everything below one input of a tree buffer, a cluster gate or a unit gate
copy, and a leaf drives either registers or unit gate copies, never both. The
balance never adds more than the lack, so the latest sink keeps the arrival that
the distribution gives it, a branch within 15 ps of it takes no cell, and the
latest sink of every other branch ends at most 37 ps below it. Sinks inside one branch keep the spread that the distribution gives them. An SRAM clock pin has a
buffer of its own and is delayed at the pin. clk_fh and hclk get grouped trees
of the family's BUFx16f and BUFx12f cells, each balanced in the same way against
its own latest sink.

The insertion limit on clk_core therefore binds the latest sink of the whole
family, which is a clk_div4 register behind a unit gate far from the centre.
The distribution is built to the budget below for that sink, at SS with the
derates of the SDC, on estimated wires with the tree on M5. The measured column
is the clock path of that sink in run ``signoff12``
(``u_mapper.g_map[1].u_map.rows[0][29]$_DFF_P_``), timed at SS with the same
derates on the routed wires of its SPEF. It ends at 342.8 ps, the clk_div4
insertion that the project script reports for that run.

.. list-table:: clk_core family insertion budget at SS
   :header-rows: 1

   * - Segment
     - Cells
     - Budget (ps)
     - Measured, run signoff12 (ps)
   * - Port to the cluster gates, about 74 µm
     - port driver, one BUFx16f
     - 65
     - 50.2
   * - Cluster gate
     - ICGx4 SLVT
     - 25
     - 21.8
   * - H-tree root and four levels, to the tap output
     - five BUFx16f
     - 145
     - 152.3
   * - Grouped buffer and leaf
     - BUFx16f, BUFx12f
     - 55
     - 67.3
   * - Unit gate copy and register wire
     - ICGx4 SLVT
     - 40
     - 51.2
   * - Balance cells and legalization on the latest branch
     -
     - 5
     - 0
   * - Routed wires against the estimate
     -
     - 10
     - 8.8, in the rows above
   * - Total, against the 350 ps limit
     -
     - 345
     - 342.8

In ``signoff12`` the trunk from the pin at the middle of the east edge is one
BUFx16f and reaches the cluster gates in 50.2 ps, port driver included. The
H-tree, the grouped buffer with its leaf and the unit gate copy each take 7 to
12 ps more than their budget, and the total stays 7.2 ps under the limit. No
balance cell lies on the latest branch. On estimated wires the same database
puts this sink at 334.0 ps, which is 8.8 ps earlier than on the routed wires.
The two BUFx16f stages and 75 ps of the trunk from the middle of the south edge
(123 µm) were measured in run ``signoff4``. An ICGx4 LVT in place of the SLVT
copy on this path adds 9.7 ps and puts the sink at 352.5 ps, over the limit.

Crossings
~~~~~~~~~

The window and the descriptor FIFO cross between clk_fh and the core family
with Gray pointers and two-flop synchronizers (``crg_sync``). Configuration
crosses from hclk as held values under a request and acknowledge handshake, and
status returns the same way. Each crossing and asynchronous input is bounded
in the SDC with ``set_max_delay -ignore_clock_latency`` and a hold false path,
except the raw ``hresetn`` into the AHB slave.

A transfer sampled at the first hclk edge that comes more than 1 ns after
``hresetn`` rises must be taken, which no synchronizer can decide in time, so
the raw level reaches four registers of the slave. Only ``taken``, whose next
state is the transfer ANDed with the raw ``hresetn``, decides whether a
transfer is taken, so a release close to an edge takes a whole transfer or
none. ``state``, ``ready_out`` and ``response_error`` see the raw level only as
their reset. While it is low they hold the idle state with the bus ready, and
at the release both branches give them the same next state, because ``taken``
was 0 at the edge before. The address phase is captured on every transfer
without a reset and has no effect unless ``taken`` is set. In the first cycle
of a data phase ``ahb_hreadyout`` is low and ``ahb_hresp`` is ERROR for a size
other than a word, both decoded from ``taken`` and the captured transfer kind
and gated by the raw ``hresetn``, so the state registers are not needed there
and take the data phase over from the next edge. The SDC bounds the raw path to
the four registers to 1 ns with a minimum delay of 0 and keeps its hold check,
so they can disagree at one hclk edge at most, and a transfer sampled half an
hclk period after the release is still taken.


Resets
------

The three resets (``rst_core_n``, ``rst_fh_n``, ``hresetn``) are active low and
asynchronous at the ports. Unit registers reset synchronously, through
its D input, because no ASAP7 scan flop has an asynchronous reset. Each reset
is synchronized by ``crg_reset_sync``. Its first two flops assert
asynchronously and release after two edges. Two more ungated flops follow, so
that the reset both asserts and releases synchronously in the receiving domain.

.. list-table:: Synchronized resets
   :header-rows: 1

   * - Instance
     - From
     - Domain
     - Clears
   * - ``u_reset_core``
     - ``rst_core_n``
     - clk_core
     - core family (gated clk_core, clk_div2, clk_div4)
   * - ``u_reset_h``
     - ``hresetn``
     - hclk
     - configuration registers and AHB slave
   * - ``u_reset_h_core``
     - ``hresetn``
     - clk_core
     - core side of the configuration handshake
   * - ``u_reset_core_h``
     - ``rst_core_n``
     - hclk
     - hclk side of the handshake, which then resends every register
   * - ``u_fifo_reset_core``
     - either ``rst_core_n`` or ``rst_fh_n``
     - clk_core
     - read sides of the descriptor FIFO, window and boundary FIFO, a partial
       descriptor set in the parser or at the FIFO output (reported with
       DESC_ERROR), the beat count and the late-section marks of the read side
   * - ``u_fifo_reset_fh``
     - either ``rst_core_n`` or ``rst_fh_n``
     - clk_fh
     - write sides of both FIFOs, ``desc_tready`` and ``sect_tready``

While any reset synchronized into the core family is asserted, all gates of
the family are enabled and the phase counter keeps counting, so each register
sees its clock during reset. The phase counter is cleared in the last cycle
of the core reset, because that cycle is known from any start state, and the
divided edge that would follow the clear is suppressed so that no divided
period is short. The port's ready stays low until the FIFO reset is released in
the port's domain, so no port accepts a transfer while the logic behind it is
in reset. What each reset alone does at the ports is given in the interface
description.

Sections cut by rst_fh_n
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_fh_n`` clears the window and the boundary FIFO through the FIFO reset,
which the read side sees as ``win_reset`` on clk_core, while the output and the
strobes go on. In each clk_core cycle of ``win_reset`` the read side treats the
job that it holds as follows. A job is one carrier-symbol taken from the job
queue.

* A job of an output carrier-symbol whose own section has begun and that has
  not read all its beats is cut: one that skips to its section's first beat or
  reads its beats. The beats that it has not read are output as zero data REs,
  in their places, and SECT_ERROR is set.
* A job that waits for its section's start entry, skips stray beats ahead of
  it, or drops an older section is not cut. It goes back to waiting for a start
  entry and uses the next section that the DU sends after the reset when that
  section is its own. A job taken from the queue in any cycle of ``win_reset``
  waits for its section in the same way.
* A job that has read all its beats is complete and is not cut. A long section
  is reported in the cycle after the read side has seen its first extra beat,
  so when the reset comes first, the section is not reported, since every RE
  that it gives is output.
* A job of a carrier-symbol that is not output (a discard job) and a job with
  no beats are not cut. A discard job that is dropping its own section ends
  there, since the reset has cleared the rest, and one that is dropping a late
  section goes back to waiting for its own. A job that is already zero-filling
  goes on, and its zero fill set SECT_ERROR when it began.
* The jobs still in the queue, and the jobs after the reset, wait for their
  sections as usual. A section that the reset cleared from the window is
  missing for its job, by the rules of the interface description (section
  Section checks): a later section, or 32 starved cycles after the strobe of
  a later symbol, ends the wait, its REs are output as 0, and SECT_ERROR is
  set. For a job of symbol 2 the strobe of symbol 3 ends the wait, long before
  the next subframe's sections may arrive in symbol 13. The pre-run job of the
  next subframe has no released symbol before its first strobe, so a reset
  between subframes cannot make it give its section up.
* The reset clears the starved-cycle count, so a job that waits through the
  reset, and the first job after a cut, count their 32 starved cycles from 0.

The output therefore keeps the order and the count of its REs: only data REs
of cut or missing sections change, to 0. SECT_ERROR crosses to STATUS through
the status handshake like any other event, since ``rst_fh_n`` does not reset
the hclk side, and ``irq`` follows STATUS and IRQ_ENABLE. Under ``rst_core_n``
the whole read side is reset instead, and its jobs and their output are lost.
A cut by an ``rst_fh_n`` that asserted before ``rst_core_n`` still sets
SECT_ERROR, which reaches STATUS unless ``rst_core_n`` resets the core side of
the status handshake before the event is sent.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronized reset asserts in its domain two edges after the raw reset falls
and ends four edges after it rises, so it lasts the raw length plus two edges.
The port readies fall at once. You must hold each reset for at least its
minimum length, which covers the longest of the chains below. L is the length
of the raw reset in cycles of its own clock.

``rst_core_n`` must hold the core family for at least four clk_div4 edges in
reset, which leaves margin over the single edge that a synchronously reset
register needs. That takes one cycle for the gate-enable register, up to three
cycles to the first divided edge, four clk_div4 periods (16 cycles) and the
divided edge suppressed at the phase clear (4 cycles), less the two extra
edges of the synchronized reset, or 22 clk_core cycles. The hclk side of the
handshake drops its request 3 hclk edges (12 ns) after the raw edge, and the
core sees that 2 clk_core edges later (13.8 ns). The core must still be in
reset then, which needs L × 0.889 ns + 2.67 ns > 13.8 ns, or L ≥ 13. The FIFO
write pointers on clk_fh are cleared 3 clk_fh edges (7.7 ns) after the raw
edge, before the core side leaves reset, which needs L ≥ 6.

``rst_fh_n`` must let the core side of the FIFO reset clear the read pointers
on clk_div2 (one cycle for the gate enable and one clk_div2 edge, 3 clk_core
cycles), and the write pointer must be cleared (7.7 ns) before the core side
releases (L × 2.56 ns + 2.67 ns). That needs L ≥ 2.

``hresetn`` must keep the core side of the handshake in reset until the bus
side has cleared its request and snapshot (3 hclk edges, 12 ns) and the core
has seen the request low (another 1.8 ns). That needs L × 4 ns + 2.67 ns >
13.8 ns, or L ≥ 3.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - ns
     - Needed
     - Factor
   * - ``rst_core_n``
     - 64 clk_core cycles
     - 56.9
     - 22 cycles
     - 2.9
   * - ``rst_fh_n``
     - 32 clk_fh cycles
     - 81.9
     - 2 cycles
     - 16
   * - ``hresetn``
     - 16 hclk cycles
     - 64.0
     - 3 cycles
     - 5.3

Resets may overlap in any order, because each synchronizer asserts on its
raw edge. The testbench applies these lengths as they stand.


Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - the five clocks above
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - clk_core, clk_fh and hclk at 10 ns
     - ``test_mode`` 1, ``scan_en`` 1

For scan shift you set ``test_mode`` and ``scan_en`` to 1. The test enable of
each cluster gate is then high, which bypasses the dividers, and all three
core-family clocks run at the shift clock. The scan ports have 3 ns budgets
each way, and the functional ports get the same budgets so that no path of the
mode is left untimed. Each chain stays within one clock and no scan flop samples
its D pin while shifting, so paths between clk_core, clk_fh and hclk carry no
data in this mode. They are bounded to one shift period with no hold check,
as the functional crossings are. All registers except the
first two flops of each reset synchronizer (12 flops) are scan flops (SDFHx1)
with synchronous reset. The synchronizer flops stay out of the chains
because they need an asynchronous clear, which no ASAP7 scan flop has. Thirty-two
chains are stitched, each within one clock domain and none ending on a
synchronizer's first stage. Both modes are timed at SS (0.63 V, 100 C) with
OCV, and hold also at FF.


Floorplan
---------

The core is tall (1.6 to 1) with the long sides west and east, and the data
flow runs across the short side from the fronthaul in the west to the iFFT in
the east.

Area and outline
~~~~~~~~~~~~~~~~

The core is sized at RTL freeze so that the standard cells after scan
insertion, with the macros, fill 53% of it. The macros take 6,620 µm²:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Count
     - Area (µm²)
   * - ``fakeram7_128x64``
     - 16.72 × 21.60
     - 2
     - 722
   * - ``fakeram_256x64``
     - 16.72 × 42.00
     - 6
     - 4,213
   * - ``fakeregfile_128x64``
     - 8.36 × 33.60
     - 6
     - 1,685

The first synthesis (clk_core at 888.889 ps, SS corner) counted the cells
below for the same RTL at three carrier counts. The block costs about 41,300
logic cells plus about 10,200 a carrier, against the planning estimate of
20,000 plus 11,000. The count nearest 50,000 is that of two carriers, so
``NUM_CARRIERS`` is 2, and the RTL default follows it.

.. list-table:: First synthesis
   :header-rows: 1

   * - ``NUM_CARRIERS``
     - ``logic_cells``
     - Flops
   * - 2
     - 61,658
     - 20,460
   * - 3
     - 72,595
     - 26,134
   * - 4
     - 82,016
     - 31,567

With A_cells the cell area after scan insertion, the core area is
A = (A_cells + 6,620 µm²) / 0.53, its width is √(A / 1.6) and its height is 1.6
times the width. Scan insertion replaces each flop by SDFHx1 (0.365 µm²), so it
adds about a fifth to the cell area of this design, and the size is not taken
from the pre-scan area. The planning estimate of 15,400 µm² after scan at four
carriers gives a core of 41,550 µm², about 161 × 258 µm. At two carriers the
core is smaller, and its figures were set at RTL freeze from the frozen
netlist (flow run ``freeze``, synthesis and floorplan). The outline is fixed
from then on. The die adds a margin of 2.16 µm on every side, and both sides
are rounded to the site width (0.054 µm) and the row height (0.27 µm).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - ``NUM_CARRIERS``
     - 2
   * - Logic cells and flops at synthesis
     - 64,151 and 21,525
   * - Cell area after scan insertion
     - 12,642 µm²
   * - Core width × height
     - 149.904 × 242.460 µm (36,346 µm²)
   * - Die width × height and area
     - 154.224 × 246.780 µm (38,059 µm²)
   * - Starting utilization
     - 53.0%

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 6b0f53b, from which the outline was derived.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Since release 1.2 the RTL, the constraints and the flow are locked, so that
``make`` rebuilds the release 1.2 database exactly. A fix after that is made
as a metal-only ECO on that database with the spare cells. Its RTL change is a
patch in ``eco/``, which ``make eco_src`` applies to a copy in ``build/eco/src``,
and the ECO's sign-off configuration points at that copy. Release 1.3 holds
the push of the window read side off while ``win_reset`` is high
(``eco/rtl.patch``). Release 1.4 is a second ECO on the database of release
1.3, with its patches in ``eco/1.4`` applied after those of release 1.3 to a
copy in ``build/eco2/src`` (``make eco2_src``). It sets SECT_ERROR for a job
cut by ``win_reset``, clears the starved-cycle count in ``win_reset``, keeps a
release until the output takes it, and lets a job that waits for a section give
it up after the strobe of symbol 3 or a later one (see Sections cut by
rst_fh_n and Output pipeline and the strobe bound).

Lanes and macros
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Lane
     - x (µm, at 161 wide)
     - Macros
     - Logic
   * - West
     - 0 to 55
     - both descriptor SRAMs, near the middle of the west edge
     - port registers of both streams, descriptor FIFO and parser, coder,
       builder, configuration at the south end next to the AHB pins
   * - Centre
     - 55 to 115
     - six quadruplet SRAMs in two columns of three at mid-height
     - clock cluster between the columns, reader and precoder east of them,
       sequencer and interleaver
   * - East
     - 115 to 161
     - six window SRAMs in one column
     - window read side, merge, output FIFO and output registers against the
       east edge

Each macro has its pins on one edge on M4 and is obstructed on M1 to M4 only.
Each pin edge faces the logic that uses it (orientation MY for an east-facing
edge), with a channel of at least 10 µm for the port multiplexer and the hold
buffers that the pins need. The two quadruplet columns therefore stand 10 µm
apart and both face east. The window column faces east, next to the merge,
because its read side runs at clk_core while its write side at clk_fh has
2.56 ns. The quadruplet bus crosses the window column on M5 to M7.

The REG maps are not fenced. Their reads are timed at clk_div4, so the placer
spreads them over the north and south parts of the west and centre lanes,
around the macros. The planning estimate below, at four carriers with maps of
about 11,900 µm², keeps each lane under 60%. Two carriers halve the map area,
and the lane x ranges scale with the core width set at RTL freeze.

.. list-table:: Estimated lane density at four carriers
   :header-rows: 1

   * - Lane
     - Free area (µm²)
     - Cells (µm²)
     - Density
   * - West
     - 13,470
     - 1,500 lane logic and two maps (5,950)
     - 55%
   * - Centre
     - 11,270
     - 700 lane logic and two maps (5,950)
     - 59%
   * - East
     - 10,180
     - 1,300
     - 13%

Pins follow the port table of the interface description, with bus bits in
order: 205 on the west edge, 137 on the east, 92 on the south and 66 on the
north. clk_core stands at the middle of the east edge, between the two halves
of the output stream, because the west edge abuts the fronthaul unpacker. Macro
placement, halos, pin placement and the power grid are scripts that find their
objects by name pattern and derive coordinates from the core.

Spare cells
~~~~~~~~~~~

Spare cells let you change the logic after tape-out in the metal and via masks
alone. They are placed right after global placement, at the start of scan
stitching, in groups of 12 cells spread over the standard-cell area. A group
must lie within 30 µm of any point of that area, counted as Manhattan distance
because that is the length of wire a fix adds. A group at the centre of a
w × h tile reaches the whole tile within (w + h) / 2. The core of 149.904 ×
242.460 µm is cut into 5 columns of 29.98 µm and 10 rows of 24.25 µm, which
gives 27.1 µm and leaves 2.9 µm for groups that must move off an SRAM. Nine
rows (28.5 µm) would also do, but their middle row lies at the core's
mid-height, where the clock cluster stands in the channel between the
quadruplet columns, so the grid has ten. That makes 50 groups.

A group is laid out over two adjacent rows, 2.59 µm long. Where the rows at a
grid point cannot hold it, because an SRAM, its halo or a narrow channel is
there, the group goes to the nearest pair of rows that can. This moved 16
groups by more than 1 µm, 6 of them into the 6 µm channel between the
quadruplet columns. The 2.3 µm channel between the east quadruplet column
and the window column is too narrow for a group, and its rows hold the
farthest point, 28.1 µm from a group. The cell mix follows the data flow: the
coder's CRC, convolutional code and scrambling are XOR logic, the REG-map row
select and the merge are multiplexers, and a missed pipeline stage needs a
flop.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - polarity, mux select
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - gating and decoding
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - gating and decoding
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 2-to-1 multiplexer, with an inverter
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 2-to-1 multiplexer, other polarity
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - parity, CRC and scrambling fixes
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - drive or delay
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register stage or state bit
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the group low

The gates are RVT like most of the logic, and the flop and tie take the first
threshold like the design's flops and ties. The 50 groups hold 600 cells and
70.0 µm², which is 0.45% of the cell area of run ``signoff6``
(15,620 µm² at sign-off). The gates, the tie and its net are dont_touch, so the tie and
slew repairs leave them alone. The flop is not, because the tree builder stops
on a dont_touch register (ODB-0370) once a fix clocks it. Its clock, D, SE and
SI are tied low, so it adds no clock sink and no clock power, and the
stitcher leaves every instance named ``spare_*`` off the chains. The timer
counts the 50 tied clock pins as unclocked register pins, with no
unconstrained endpoint.

In run ``spares`` (scan stitching and detailed placement of this flow on the
global placement of run ``signoff6``), detailed placement moved a spare cell
by 1.03 µm at most, no cell entered an SRAM halo, and the setup and hold
slack of every clock after detailed placement stayed within 0.1 ps of run
``signoff6``. The early sign-off of the stitched database and the structure,
equiv, crossings, placement, macros and grid checks of the placed one passed
there. The routed checks (slack, clocks, electrical, routing, antenna, DRC,
LVS, power and IR) and gatesim were not run there. They ran with the spares in
place in the release run of release 1.2 (``signoff12``), which is the first
release to hold them. The map of the groups is ``runs/spares.png``, drawn from
that run.


Power
-----

The grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh that
carries the supply pins of the block. Every via joins two adjacent layers where
their straps cross. The M7 straps (0.544 µm, a pair every 21.6 µm) take about
9% of the M7 tracks. The rows of M4 supply pins of each SRAM are joined by M5
straps over the macro to the M6 straps, and M7 straps over the macro (a pair
every 5.4 µm) carry its current up to the M8 straps, which repeat every 10.8 µm.
Signal routing stays on M1 to M7. Static IR drop is
at most 3% on each rail at the typical corner, with each SRAM counted at
1.5 mW (21 mW for the 14 macros).

Standard-cell power at idle (clocks running, no descriptors) must be at most
15% of full load. At idle the root gates are closed, and what remains is the
ungated root clock nets, the phase counter, strobe and activity registers,
synchronizers and leakage. In run ``signoff12`` the clock trees that still run
at idle (the free registers' tree, clk_fh and hclk) took 1.103 of the 1.644 mW
of idle power, and leakage most of the rest, so the free registers have a small
tree of their own and SLVT cells (at most 28% of cells) go only where timing
needs them. The clock tree, the cluster
gates and the unit gate copies use SLVT cells, and the balance cells LVT,
because two gate stages and the tree must fit 350 ps on clk_core. Full load is the workload run of the testbench (every
carrier at CFI 3, every CCE used, Ng 2), and the idle window follows it in the
same run.


Timing closure
--------------

Slew, setup and hold are first repaired on global-route estimates: slew and
setup at SS, hold at SS with a 10 ps margin and then at FF alone with a 10 ps
margin. The routed wires differ from the estimate, so the routed block is
repaired once more on its extracted wires, in two sessions of one corner each.
The SS session first trims the clock tree (below), then repairs slew and load
with a 10% margin, setup with a 20 ps margin and hold with a 5 ps margin. The FF
session repairs hold in both modes (with ``scan_en`` free) to an 8 ps margin,
and then the block is routed again from its updated guides, because the
detailed router of this release cannot route a patch on a routed block. A changed net is estimated from
its placement during the repair, since its extracted load no longer applies.
The slew repair there does not act on the extracted wires: on the first route
of run signoff5, the 80-load net of run signoff5t gave 295.6 ps at SS (above
the 288 ps that the 10% margin allows), and the repair left it as it was. Slew
is therefore kept short before routing (below).

After the slew repair of the placed block, every signal net of more than 32
loads is cut into groups of at most 24 loads within 30 µm of half-perimeter,
each behind a BUFx4f at its centre; clock and test-enable nets have trees of
their own. The slew repair had given such nets one strong buffer at the driver:
in run signoff5 a BUFx24 drove the 118 loads of the output stream's slot select
and missed setup by 3.5 ps, and in run signoff5t another drove 80 loads along a
5 × 35 µm column, where the routed wire gave the far pins 322 ps of slew at SS
and 354 ps at FF (limit 320 ps) behind 10 ps at the driver. The placement
estimate showed neither. The stock fanout repair, tried first with a limit of
32 on the placement of run signoff5, chained its buffers one behind another
(eight buffers on one path), and the worst slack before setup repair fell from
−77 ps to −296 ps.

The hold margin before routing is above the routed one by what routing moves
most endpoints, so that the repair on the routed block stays small. Most hold
endpoints are scan inputs, whose chains join neighbouring flops. With a 5 ps
margin before routing, the routed repair of run signoff3 added 3,778 buffers at
endpoints between 0 and 8 ps, and only 34 endpoints were below zero. Each
picosecond of margin before routing costs about 1,300 buffers.

The clock trim measures the launch and capture insertion of every register pair
across clk_core, clk_div2 and clk_div4 on the extracted wires. Where a pair
differs by more than 34 ps, a balance cell on the late side is swapped to the
SLVT cell of the same footprint (about 6 ps faster), or, with none left there,
one on the early side to the RVT cell. A swap moves no cell and no wire. The
branch balance of the tree works on estimated wires, and the first route moved
one pair from 28.4 ps to 45.8 ps in run signoff3.

The same session then brings every register under 344 ps on clk_core and
412 ps on the divided clocks, 6 and 8 ps inside the insertion limits. Each
register over its target loses the balance cell nearest to it, the timer
measures again, and the joined nets are routed again. On the routed wires of
run signoff5, 278 clk_core registers behind a balance cell came out over 344 ps
(up to 355.2 ps), and two rounds removed 25 cells.

The same session brings every clk_fh register within 52 ps of the earliest
one, 8 ps inside the 60 ps skew aim of release 1.2, again by removing the
balance cell nearest to each late register. The branch balance pads the clk_fh
branches against the one with the long second-level wire, which routes faster
than its estimate, so in run signoff6 the clk_fh skew rose from 27.2 ps at the
tree to 74.0 ps on the routed wires (limit 80 ps).

``scan_en`` and ``test_mode`` are held by case analysis in every mode, but
switch between modes, so their slew is checked. Each gets its own buffer tree
once the unit gates are copied: groups of at most 16 loads within 30 µm on a
BUFx4f, then groups of 10 within 80 µm and 200 µm, and one buffer at the pin.
A repair that chained buffers across the core left 84 SE pins behind one
BUFx24 over 36 × 49 µm in run signoff3e, which saw 605 ps of slew at SS from the
routed wire alone (limit 320 ps).


Changes from the plan
---------------------

The design differs from the architecture plan in the points below. Each change
closes a case that the plan left open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - A REG map stores 61 bits a row, without the low repetition bits of REGs
       2 and 3, which equal their class bits.
     - The mends of release 1.5 raised the starting utilization in the frozen
       outline to 53.74%. The 400 flops of two carriers bring it back to
       53.11%, and to 53.25% with the mends of release 1.6.
   * - A descriptor set carries its subframe number, and a subframe counter
       set through TIMER decides acceptance.
     - Without it a late set for subframe n cannot be told from an early set
       for n + 1, and output can stay one subframe behind with the wrong
       scrambling.
   * - The boundary FIFO takes a start entry at a section's first beat and an
       end entry at its ``tlast``, in place of one entry of tag and count.
     - A section is longer than the window, so an entry written at ``tlast``
       comes too late. The reader must start a section before its end is
       known, and with the start entry it can match the tag first.
   * - Each reset synchronized into a domain opens that domain's gates,
       including the FIFO and configuration resets.
     - The plan opened the gates only for the reset of the domain itself. After
       ``rst_fh_n`` alone at idle, the window read pointer behind a closed
       clk_core gate kept its value.
   * - The reset synchronizer ends in two ungated flops, so that a reset
       asserts synchronously into the logic it drives.
     - An asynchronous assertion into synchronously reset logic of a running
       domain can clear some pointer bits and not others, and leave the
       sequencer's issue state and credits in disagreement.
   * - The configuration applied at the ``tmr_subframe`` that starts subframe
       m governs the set accepted during m, and so the output of m + 1. The
       scheduler keeps a copy of it with the subframe being coded and with the
       subframe in output.
     - The set of a subframe is coded before the subframe starts. Applying new
       values at its start would mix two configurations in one subframe.
   * - The phase counter is cleared in the last cycle of the core reset, not
       the first.
     - The last cycle is known from any start state, and suppressing the
       divided edge after the clear keeps the divided periods full length.
   * - The map is rebuilt at a subframe boundary whenever the applied cell ID,
       Ng or duration differs from those it was built with.
     - A disable, write and enable within one subframe reaches the core as one
       unchanged enable, and a rebuild only at enable would leave the old map
       in use.
   * - M7 straps join the M6 straps to the M8 mesh in the core and over each
       SRAM, and every via joins two adjacent layers.
     - Via stacks from M5 up to M8 left M6 pads wider than the rule deck
       allows, and the SRAMs were fed only along the M6 straps (5.1% drop at
       the west descriptor SRAM in run freeze2).
   * - The three cluster gates are ICGx4 cells, not ICGx1.
     - The layout places the same cells as the RTL's ``ICGx1`` and sizes them
       up. An ICGx1 took 82 ps and gave a 124 ps slew into the clk_div4 tree
       at SS, against the 60 ps clock slew limit.
   * - clk_core enters at the middle of the east edge, not the south edge.
     - From the middle of the south edge the trunk to the cluster is 123 µm
       and took two BUFx16f stages and 75 ps at SS, which with the gates and
       the tree left the family's latest sink over the 350 ps limit. From the
       east edge it is about 74 µm and one stage. The west edge is as near,
       but it abuts the fronthaul unpacker, which runs on clk_fh.
   * - The quadruplet store is a ring of eight 192-word slots at every carrier
       count. Slots are taken in order at the coding start and given back at
       each carrier's last symbol 2 group, and the coder holds a carrier until
       its slot is free.
     - With two halves, the coding of subframe n + 2 could start into the half
       from which an ``out_tready`` stall still held symbol 2 of n. With one
       buffer at five or six carriers, the coding of n + 1 waited for the whole
       output of n, so a legal stall over the boundary lost n + 1.
   * - Map builds run beside the coding. At the first strobe the output checks
       the pre-run, a subframe that missed it passes muted with
       MISSED_SUBFRAME, and a subframe behind a busy one follows it.
     - Builds after the coding did not fit the 8 µs lead at six carriers, and a
       subframe coded before its strobe but not yet built or pre-run left its
       first RE after the iFFT's fixed offset.
   * - A map that the previous subframe still reads is rebuilt in place, each
       row behind that subframe's last read of it, and the hand-over waits
       only until the builds have started.
     - A build after the last read of the old map ends about 0.56 µs after
       the last RE of the previous subframe, too late when an ``out_tready``
       stall delays that RE to just before the next first strobe. One spare
       map, built beside the map in use, would cost about 1,800 µm² at two
       carriers.
   * - Each job of the window read side carries its subframe's section map, and
       the strobe of symbol 13 marks the sections then in the window as late.
     - A tag of no carrier-symbol of the subframe looked like a later one and
       blocked the window, and a late section of a subframe's last
       carrier-symbol was taken by the next subframe.
   * - The parser stores words that fail only a check of the settings, checks
       an open set again when the settings change, counts every word of a set
       for its limit, and judges a set that cannot be accepted at once.
     - A set that straddles a boundary must be checked under the later
       settings, which arrive after some of its words.
   * - The AHB slave takes a transfer in one register, gated by the raw
       ``hresetn``, and the raw paths to the slave are held within 1 ns.
     - A transfer taken while ``hresetn`` was low could commit later with
       whatever data the bus held, and the slave's registers could split at
       the release.
