.. ====================================================================
.. specification.rst    Function, structure, floorplan and budgets
.. ====================================================================

===============================
Carbondale-EDEC Specification
===============================

1 Function
==========

Carbondale-EDEC decodes the entropy stage of Zstandard-class pages for the
sequence executor of a data-center compression offload chip, which carries
16 of these blocks. A page is a 4 KB memory or storage page compressed as a
single block (RFC 8878, section 3.1.1.3). LZ4-class pages have no entropy
stage and bypass the block. The header parser sends each page as one
AXI4-Stream packet that holds a descriptor, the decode tables already built
and the entropy-coded payload. A lane decodes one page at one symbol per
cycle, and the drain returns the literals and 40-bit sequence records of
each page in the order in which the packets arrived. A register-ring node
on its own clock holds lane enables, error flags and counters.

``LANES`` sets the size and is 3, so the block contains nine SRAMs, three
in each lane. It was set to 3 or 4, whichever came nearer 50,000 cells in
the first synthesis (section 6). Throughput scales with it. The memories
and bus widths do not depend on it.

The block is hardened as one flat level with top module ``edec``, so that
each lane's logic is placed between its own memories. Revision B is the
same netlist in a smaller outline.

A page passes through the block in these steps:

1. The distributor registers each beat at the west edge and checks the
   descriptor and the framing.
2. It gives the page to the lowest-numbered lane that is enabled and free,
   and pushes that lane number into the drain's order FIFO.
3. Table beats are written into the lane's table bank and payload beats into
   its input buffer.
4. The lane starts decoding once the previous page's output has left its
   output buffer. It writes literals and records into the output buffer and
   changes its ``lane_done`` flag when decoding ends. The lane is then free
   to load the next page.
5. When the lane's number is at the head of the order FIFO, the drain reads
   the output buffer and sends the words on the literal and sequence
   streams.

A page in error keeps its place in the order and leaves as one beat with
every keep bit low on each stream, with ``tuser`` high.

2 External Interface
====================

The ports, the packet and descriptor formats, the output formats, the error
rules, the ring registers and the behaviour of each reset at the ports are
specified in the Carbondale-EDEC Interface Description. The port groups and
their timing budgets in mode ``func`` are listed below. A budget counts from
the mean clock arrival at the port registers, so the block's own clock
insertion delay is not charged to it.

=================================  =========  ==========================
Port group                         Clock      Budget, input and output
=================================  =========  ==========================
s_axis_* (input stream)            core_clk   450 ps
m_lit_*, m_seq_* (output streams)  core_clk   500 ps
lane_done                          core_clk   500 ps
ring_in_*, ring_out_*              ring_clk   2.0 ns
core_clk, ring_clk                 none       none
core_rst_n, ring_rst_n             none       asynchronous
scan_en, test_mode, scan_*         none       none in mode func
=================================  =========  ==========================

Every port has a budget of 2.0 ns in mode ``shift``. The side of the
outline on which each group lies is given in the Carbondale-EDEC
Integration Notes, section 2.

3 Units and Pipeline
====================

3.1 Top level
-------------

The block contains the units below.

===========  ==================  ==================================================
Unit         Module              Function
===========  ==================  ==================================================
Distributor  edec_distributor    Input registers, descriptor and framing checks,
                                 lane allocation, write bus
Lane         edec_lane           Load, decode and output buffering of one page,
                                 ``LANES`` instances
Drain        edec_drain          Order FIFO, tokens, drain bus, output FIFOs
Ring node    edec_ring_node      Ring words, lane enables, error flags, counters,
                                 clock crossings
Top          edec                Reset synchronisers, reset gating of the port
                                 handshakes, ``lane_done`` registers
===========  ==================  ==================================================

SRAMs, clock gates and synchronisers are instantiated only through the
wrappers ``edec_sram_256x128``, ``edec_sram_256x256``, ``edec_clock_gate``,
``edec_sync`` and ``edec_reset_sync``.

3.2 Distributor
---------------

The input stream is registered at the west edge behind a two-entry skid
buffer, so ``s_axis_tready`` is a register output. The first beat of a
packet is the descriptor, which the distributor checks against the
descriptor and framing rules and registers. The page goes to the
lowest-numbered lane that is enabled and free. The distributor keeps a
claimed bit for each lane from allocation until the lane's ``free`` falls,
so a lane is never given two pages at once. With no free lane,
``s_axis_tready`` stays low.

The write bus runs east through the middle band with a register stage every
two lane columns, and each lane takes the beats addressed to it. Its fields
are listed below.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
wr_valid    1      Beat present
wr_lane     2      Lane addressed
wr_kind     2      0 descriptor, 1 table word, 2 payload beat, 3 end of packet
wr_index    8      Table word ``t`` or payload beat ``p``
wr_data     256    Beat data
wr_error    1      With kind 3, the packet broke a descriptor or framing rule
==========  =====  ============================================================

Each packet sends one descriptor beat first and one end-of-packet beat last,
also when it is in error. A table beat writes one table-bank word, so table
beats are accepted at full rate after the descriptor's two-cycle check. A
payload beat ``p`` writes input-buffer words ``2p`` and ``2p + 1`` in two
consecutive cycles, so payload beats are accepted at most every other cycle.
The remaining beats of a packet in error are dropped up to ``tlast``, and
the lane ends that page in error without decoding.

3.3 Lane
--------

The lane contains the units below.

====================  ===================================================
Module                Function
====================  ===================================================
edec_lane_control     States idle, load, decode, done and drain,
                      descriptor registers, decoding checks
edec_bit_reader       Backward 64-bit window of one stream, refilled from
                      the input buffer, five in each lane
edec_huffman_decoder  Four literal streams in turn on the table port
edec_fse_decoder      LL, ML and OF states, updated together, code
                      baselines and extra-bit counts as logic
edec_literal_packer   One 256-bit assembly register for each stream
edec_sequence_packer  Three records to each 128-bit half word
====================  ===================================================

A lane can hold three pages, two decoded pages in its output buffer that
wait for the drain and a third loading or loaded. A loaded page starts
decoding while one decoded page is held if the two fit in the output
buffer together (section 5.3), and otherwise once the held page has been
sent. ``free`` rises as soon as decoding ends, because the next page needs
only the input buffer and the table bank. The lane checks the decoding rules and reports the page's
literal and sequence counts and its error flag to the ring node when it
ends.

3.4 Drain
---------

The order FIFO holds lane numbers in arrival order and is ``3 x LANES``
entries deep, because each lane can hold two decoded pages that wait for
the drain while it loads a third. The east edge holds an output FIFO of four words
for each stream and one credit counter for each stream. For each stream the
credits, the FIFO entries and the tokens outstanding add up to four.

The east edge sends tokens west to the head lane, one register stage for
each lane column, so no ready signal crosses the block. It issues at most
one token a cycle, to a stream that has credit, alternating when both have
credit. A stream without credit is skipped, so neither ``tvalid`` waits on
the other stream's ``tready``. The head lane answers each token after a
fixed number of cycles with one beat, the next word of that stream or a
void beat once the stream's last word has been sent. The void beat returns
its credit and is not written into the FIFO.

The drain bus runs east with one register stage for each lane column, each
stage the OR of its own lane's read register and the stage before. A lane
drives its read register only in the cycle in which it answers a token, and
holds it at zero otherwise, so a gated lane never leaves a stale word on the
bus. Beats of one head cannot collide, because tokens are issued one a cycle
and answered with a fixed latency. A token's round trip from the east edge
to head lane ``k`` and back takes about ``2 x (LANES - k) + 3`` cycles, so
a stream drains at most four words in each round trip.

The head changes only when the last beats of both streams of the head page
have reached the east edge and none of its tokens is outstanding. This
costs one round trip a page, up to ``2 x LANES + 3`` cycles with lane 0 at
the head, against the ``LANES - 1`` cycles first planned. Tokens of a
finished page can still reach its lane up to one round trip after its last
beat. A lane therefore waits ``2 x LANES + 6`` cycles after that beat
before it answers tokens of a new page.

The drain reads share the output buffer's single port with the decoder of
the lane's next page. Literal accesses that cannot wait go first: the write
of a stream's full assembly register and the write that completes a merged
word. A token that arrives in such a cycle is answered with a void beat,
which sends no word and returns its credit, so the east edge issues the
token again. Record writes and the other literal accesses wait for drain
reads.

A record word leaves as up to two 128-bit beats of ``m_seq``. A high half
without a record is skipped. The last beat of each stream carries ``tlast``
and the page's error flag in ``tuser``.

3.5 Ring node
-------------

A ring word moves from ``ring_in_*`` to ``ring_out_*`` in one ``ring_clk``
cycle, and the ring has no back-pressure. The node whose hop count has
reached zero executes the word's command and puts its reply into the same
word. The node holds the lane enables and reads the counters and flags
through a held copy. Counters and sticky flags live on ``core_clk``. A
snapshot or a flag clear starts a request and acknowledge handshake and
replies at once, and a later read returns the held copy. The node never
waits on ``core_clk``.

The crossings between the two clocks are listed below.

==============================  =============  ===================================
Signal                          Direction      Scheme
==============================  =============  ===================================
Lane enables                    ring to core   Two-flop synchroniser
Snapshot and clear request      ring to core   Level through two-flop synchroniser
Acknowledge                     core to ring   Level through two-flop synchroniser
Held copy of counters, flags    core to ring   Read only while the synchronised
                                               acknowledge marks it complete
Core in reset                   core to ring   Two-flop synchroniser
==============================  =============  ===================================

4 Decode Schedule
=================

4.1 Table loop
--------------

Each table lookup is a loop of two cycles on the lane's single table port.
In the read cycle the table bank is accessed and the slot multiplexer loads
the entry register. In the update cycle the entry drives the window shift
by code length, the 9-bit FSE add and the slot select, and the next address
reaches the macro pins. Section 11.2 gives the budget of each cycle.

4.2 Literals
------------

The four Huffman literal streams take turns on the port, so each stream
reads once every four cycles and the four together give one literal a
cycle. A single-stream literal section runs at half rate, one literal every
two cycles. Raw and RLE literals are copied or filled without the table
bank.

4.3 Sequences
-------------

The three FSE states share one bitstream, and a sequence's OF, ML and LL
extra bits are read before its LL, ML and OF state bits. Every new state
therefore depends on all three entries of the current sequence. One update
cycle computes all three new states, and their three reads follow, so a
sequence takes a frame of four cycles on the port.

The sequence bitstream is decoded alongside the literal streams. In each
frame the FSE states take three reads, and a literal stream takes the port
in the frame's update cycle. When either section ends, the other takes
every cycle. A page of ``L`` literals and ``N`` sequences with four Huffman
streams therefore decodes in ``max(L + 3N, 4N)`` cycles. For ``L >= N``
this is ``L + 3N``, one symbol a cycle, counting a sequence as three
symbols. The fixed overhead that adds to it is bounded in the
Carbondale-EDEC Interface Description, section 7.

4.4 Throughput
--------------

A lane loads its next page only after it has decoded the current one.
From its allocation, a page of ``T`` table beats and ``P`` payload beats
loads in ``T + 2P + 4`` cycles on lanes 0 and 1 and in one more on lane 2,
behind the second write-bus stage, because each payload beat fills two
input-buffer words (run T1, section 4.4.1). A page with a full Huffman table (256
table beats) thus loads in 288 cycles at 14 payload beats and in 332 at 36.
Decoding takes one cycle a symbol and 29 to 39 cycles of start and finish.
A lane on its own spends 1,884 cycles on a page of 1,560 literals, which
gives 828 symbols per 1,000 cycles and meets the specification's limit
(section 13.2).

The order of pages costs throughput too. A decoded page leaves only after
every earlier page has been decoded and drained, so a long page holds up
the lanes behind it in the order. A lane whose output buffer holds one
waiting page decodes its next page beside it when the two fit, but a lane
that holds two waiting pages stops until the older one has been sent.

Two bench runs measure the throughput, in symbols per 1,000 cycles for each
lane. The workload run sends 48 pages of 4 KB compressed by Zstandard. The
mixed run sends 12 pages of 4,096, 1,560 and 1,560 literals in turn, which
puts a long page ahead of two short ones again and again. The figures are
listed below (runs F1, B1 and B2 of the run table).

=====================================  ========  =====
RTL                                    Workload  Mixed
=====================================  ========  =====
Four lanes, one page an output buffer  761       none
Three lanes, one page an output        845       519
buffer
Three lanes, two pages an output       865       716
buffer, as built
=====================================  ========  =====

The workload figure meets the specification's limit of 800 and the mixed
figure does not.

4.4.1 Lane cycles of the mixed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run T1 repeats the mixed run in the simulator on RTL commit 8a11d93, with
the bench's lane account bound into the testbench. The account samples the
control state of every lane in each cycle of the run's busy window, which
runs from the first descriptor at the input to the last output beat, as for
the bench figure (13,427 cycles). Each cycle of a lane falls into one of
the categories below, and the run fails if a lane's categories do not add
up to the window.

==========================  =====================================================
Category                    Lane state
==========================  =====================================================
Loading                     Allocated by the distributor and loading its page
Waiting for the stream      Free between two of its pages
Decoding                    Starting a loaded page, in setup, or decoding
Waiting for the drain       Holding a loaded page that cannot start, because two
                            decoded pages wait or the page does not fit beside
                            the one that waits
Idle before the first page  Free before its first page is allocated
Idle after the last page    Free after its last page is decoded
==========================  =====================================================

The cycles of run T1 are listed below.

==========================  ======  ======  ======  ======  =====
Category                    Lane 0  Lane 1  Lane 2  Total   Share
==========================  ======  ======  ======  ======  =====
Loading                     958     1,198   1,493   3,649   9.1%
Waiting for the stream      284     348     55      687     1.7%
Decoding                    9,847   8,917   10,514  29,278  72.7%
Waiting for the drain       0       0       355     355     0.9%
Idle before the first page  1       337     625     963     2.4%
Idle after the last page    2,337   2,627   385     5,349   13.3%
Window                      13,427  13,427  13,427  40,281  100%
==========================  ======  ======  ======  ======  =====

The largest loss is at the end of the run. Lane 2 decodes page 9, the last
page of 4,096 literals, until 385 cycles before the window ends, and pages
10 and 11 cannot leave before it, while lanes 0 and 1 have finished their
last pages 1,952 and 2,242 cycles earlier. At the start, lanes 1 and 2 wait
337 and 625 cycles for their first page, because the single input stream
loads one page at a time. Of the 687 cycles of waiting for the stream, 670
fall while the stream loads another lane. The drain held lane 2 for 355
cycles, on pages 5 and 7, each of which found two decoded pages waiting
behind a page of 4,096 literals on another lane.

4.4.2 Bound on the mixed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The best that any schedule can reach on the same pages is bounded with a
model that keeps three rules of the design. The input stream loads the
pages one at a time in arrival order, a lane loads a page only after it
has decoded the one before, and the drain sends the pages in arrival
order. The model leaves out the output-buffer limit and the drain's token
round trip, and it drains a page at one beat a cycle, so no schedule of
the design can be faster. It takes the shortest times measured in run T1
for each kind of page, which are listed below. The stream column counts
the distributor's cycles on a page, and the load column the lane's, which
include the write bus.

========  =====  ======  =====  ======  ===============  ===========
Literals  Pages  Stream  Load   Decode  Load and decode  Drain beats
========  =====  ======  =====  ======  ===============  ===========
4,096     4      331     332    4,125   4,457            128
1,560     8      287     288    1,596   1,884            49
========  =====  ======  =====  ======  ===============  ===========

The bound follows in these steps:

1. The input stream is busy 4 x 331 + 8 x 287 = 3,620 cycles, 27% of the
   measured window, so it does not limit the run on its own.
2. The lanes work 4 x 4,457 + 8 x 1,884 = 32,900 cycles in all, or 10,967
   a lane if the work divided evenly. With whole pages the best split puts
   six pages of 1,560 literals on one lane (11,304 cycles) and two pages of
   4,096 and one of 1,560 on each of the others (10,798 cycles), so one
   lane works at least 11,304 cycles.
3. At the start, the second lane can begin its first load no earlier than
   cycle 331 and the third no earlier than cycle 618, because the stream
   loads one page at a time.
4. At the end, the page decoded last and every page after it in the order
   must still leave, at one beat a cycle at best.
5. Every assignment of the 12 pages to the lanes is timed with each load as
   early as the stream and its lane allow (177,147 assignments, with page
   0 on lane 0 because the model's lanes are alike). The best gives pages
   0, 6 and 10 to one lane, pages 1, 3, 8 and 11 to the second, and pages
   2, 4, 5, 7 and 9 to the third, which works 11,993 cycles from cycle
   618. Its last decode, of page 9, ends at cycle 12,655, and pages 9 to
   11 then need 128 + 49 + 49 = 226 beats, so the last beat leaves at
   cycle 12,881 at the earliest. The even split of step 2 ends later, at
   cycle 13,168 at best, once the arrival order on the stream is kept.
6. The bound is 28,864 x 1,000 / 12,881 / 3 = 746.9 symbols per 1,000
   cycles and lane, against 716.6 measured (13,427 cycles).

The bound is under 800. No assignment of these 12 pages to the lanes meets
the limit with the lane's memories as built, so neither the distributor's
choice of lane nor more room in the output buffer can make the mixed run
pass. Run T1 takes 546 cycles more than the bound. Its last decode ends
387 cycles later, mostly through the 355 cycles that lane 2 waited for the
drain, and its tail is 159 cycles longer than one beat a cycle, through
the drain's token round trip and its changes of head.

The account points to the idle time at the end of the run and to loading,
which together take 22.4% of the lane cycles. Both follow from the lane's
memories and the length of the run, and not from the schedule. Over a run
long enough for start and end not to count, this mix of pages allows at
most 28,864 x 1,000 / 32,900 = 877 symbols per 1,000 cycles and lane. A
lane that loaded its next page while it decoded, with a second input
buffer and table bank, would raise the bound of this run to about 900 in
the same model. The shortfall is listed as open.

5 Memories
==========

5.1 Macros
----------

Each lane has the three kit macros below. All pins are on the macro's left
edge on M4.

=============  ================  ============  ====  =============================
Memory         Macro             Size (um)     Pins  Contents
=============  ================  ============  ====  =============================
Input buffer   fakeram_256x128   16.72 x 84.0  267   Compressed payload, 4 KB
Table bank     fakeram7_256x256  33.25 x 84.0  523   Huffman and FSE decode tables
Output buffer  fakeram7_256x256  33.25 x 84.0  523   Literals and sequence records
=============  ================  ============  ====  =============================

Read data follows the clock by 218 ps, and setup and hold are 50 ps. The
macros have typical timing views only, which are derated by 10% at every
corner, so every figure below that includes a macro's timing or power is an
estimate. The model drives X in a cycle without chip enable, so read data is
used only in the cycle after a read.

5.2 Table bank
--------------

A table-bank word holds eight Huffman entries in bits 95:0 and eight FSE
entries in bits 255:96. The bit layout of an entry is that of a table beat
(Carbondale-EDEC Interface Description, section 3.3), and table beat ``t``
is written unchanged into word ``t``. The words are used as listed below.

===========  ==============  ===========================================
Words        Bits            Table
===========  ==============  ===========================================
0 to 255     95:0            Huffman, entry ``h`` in word ``h[10:3]``,
                             slot ``h[2:0]``, up to 2,048 entries
0 to 63      255:96          LL, table log up to 9
64 to 127    255:96          ML, table log up to 9
128 to 159   255:96          OF, table log up to 8
===========  ==============  ===========================================

This holds the format maxima of 11 Huffman bits, LL and ML table logs of 9
and an OF table log of 8.

5.3 Output buffer
-----------------

Each page has a base word ``B``. Its literals are written from word ``B``
upward at their final byte offsets, and its records from word ``B - 1``
downward, six to a word, with word numbers taken modulo 256. A page needs
``LW = ceil(L / 32)`` literal words and ``RW = ceil(N / 6)`` record words.
A page that starts with no page held has ``B = 0``. A page ``Q`` that
starts while page ``P`` is held is placed just below ``P``'s lowest word,
at ``B_Q = B_P - RW_P - LW_Q``, and may start only if ``LW_P + RW_P + LW_Q
+ RW_Q <= 256``. The lane tests this as ``N_Q + 6 x (LW_P + RW_P + LW_Q)
<= 1,536``. A page in error holds no words. The layout of one page is
listed below.

==================  =========================================================
Word                Contents
==================  =========================================================
``B + w``           Literals ``32w`` to ``32w + 31``, literal ``32w + k`` in
                    bits ``8k+7:8k``
``B - 1 - r``       Records ``6r`` to ``6r + 5``, record ``6r + 3h + i`` in
                    bits ``128h + 40i + 39 : 128h + 40i`` (``h`` 0 or 1,
                    ``i`` 0 to 2), bits 127:120 and 255:248 zero
==================  =========================================================

Each half word has the layout of one ``m_seq`` beat. A match is at least
3 bytes long (RFC 8878, section 3.1.1.3.2.1.1), so a 4 KB page has
``L + 3N <= 4,096``. The page then needs at most ``ceil(L / 32) +
ceil(N / 6) <= (4,096 - 3N) / 32 + N / 6 + 2 = 130 + 0.073N`` words. With
``N <= 1,365`` that is at most 230 words, so literals and records never
share a word. The four literal streams write their segments at the same
time, and each of the three words shared by adjacent segments is completed
by a read-modify-write at the end of the literal phase.

5.4 Input buffer
----------------

Input-buffer word ``w`` holds payload bytes ``16w`` to ``16w + 15``, byte
``16w + k`` in bits ``8k+7:8k``. Payload beat ``p`` thus fills words ``2p``
(``tdata[127:0]``) and ``2p + 1`` (``tdata[255:128]``). The 256 words hold
the 128 payload beats of a full page. The five bit readers refill their
windows from this buffer and read each stream backward from its last byte.

6 Size
======

The plan's estimate and the counts of synthesis are listed below. The plan
was made for four lanes. The unit rows come from run S2 at three lanes with
the flow constraints. The four-lane total comes from run S1 and the
three-lane total from run S2 with the constraints of mode func, so the
three-lane cell total is not the sum of the unit rows. Cells are standard
cells, with the SRAMs apart.

===========================  ================  ======  ==========  ================  ==========
Unit                         Module            Plan    Plan        Synthesis         Synthesis
                                               cells   flip-flops  cells             flip-flops
===========================  ================  ======  ==========  ================  ==========
Lane, each                   edec_lane         10,000  2,300       16,232 to 16,609  2,702
Distributor                  edec_distributor  2,500   800         3,718             1,131
Drain                        edec_drain        5,000   2,700       8,672             3,103
Ring node                    edec_ring_node    2,500   1,000       4,713             1,126
Top                          edec              100     10          62                7
Total, four lanes (run S1)   edec              50,100  13,710      81,363            16,835
Total, three lanes (run S2)  edec                                  63,876            13,473
===========================  ================  ======  ==========  ================  ==========

Three lanes come nearer 50,000 cells, so ``LANES`` is 3. The causes of the
excess were found in run S1. The kit's flip-flop has only an inverted
output, which adds an inverter behind many flip-flops, and it has no enable
pin, so a register with an enable needs a hold multiplexer. The drain bus
and the output FIFOs need a synchronous reset, so that no power-up value is
ORed into the first page. The ring node's counters and their held copy are on
``core_clk`` and take 5 x 32 x 3 = 480 flip-flops each, 960 in all. The
scan-inserted cell area is given in section 9.1.

7 Clocks, Modes and Resets
==========================

7.1 Modes
---------

The block has two clocks and two modes.

=====  ========  ====================  ============================
Mode   core_clk  ring_clk              Case analysis
=====  ========  ====================  ============================
func   1.111 ns  4.0 ns, asynchronous  scan_en = 0, test_mode = 0
shift  10 ns     10 ns                 scan_en = 1, test_mode = 1
=====  ========  ====================  ============================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock, and
on-chip variation is 5%. Setup is closed at SS (0.63 V, 100 C), and hold at
SS and FF.

7.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two flip-flops in their own domain (``edec_reset_sync``). In
``test_mode`` the pin drives the reset directly, so that scan controls it.
The two synchroniser flip-flops of each reset are the only ones with an
asynchronous reset. Every other flip-flop has a synchronous reset or none,
because the kit's scan flip-flops have no asynchronous reset.

``s_axis_tready``, ``m_lit_tvalid`` and ``m_seq_tvalid`` are gated by the
synchronised core reset after their output registers, and
``ring_out_valid`` by the synchronised ring reset. No port therefore
completes a transfer in the cycle after its reset asserts. The effect of
each reset alone is listed below.

==========  =============================================================
Reset       Effect
==========  =============================================================
Core alone  Pages in flight are discarded, the lanes return to idle, the
            order FIFO and output FIFOs are emptied, and counters and
            flags are cleared. The ``lane_done`` flags go to 0, which a
            receiver of a flag at 1 sees as a change. The ring node keeps
            its registers and marks reads of the held copy not ready.
Ring alone  The lane enables return to all ones, a handshake in progress
            is dropped, ``ring_in_*`` is ignored and ``ring_out_valid`` is
            held low. Decoding goes on, and the ``lane_done`` flags keep
            changing.
==========  =============================================================

``core_rst_n`` is also the reset of the parser's and the executor's stream
interfaces, as in AXI4-Stream, so a packet cut by a core reset is discarded
at both ends.

8 Clock Gating and Idle Power
=============================

Each datapath branch of the ``core_clk`` tree has one clock gate at its
root. The gates are listed below. Each is an ``edec_clock_gate`` whose test
enable is driven by ``scan_en``, and each is open during the core reset.

==================  =======================================  ==========================
Gate                Clocks                                   Open while
==================  =======================================  ==========================
Lane ``k``          Lane datapath and its three SRAMs        The lane holds a page, or
                                                             a write-bus beat for it
                                                             is present
Distributor         Skid buffer data, write bus stages       It has a beat to pass on
Drain               Drain bus stages, output FIFOs           It has a page to drain
==================  =======================================  ==========================

Control state machines, crossing flip-flops and counters are not gated,
and neither is anything needed to open a gate.

Idle standard-cell power, with the clock running and no page in flight, is
at most 15% of the power on the sustained workload. The argument rests on
where the gates sit. With no page in flight every gate is closed, so the
lane, distributor and drain branches stop at their roots, wires and buffers
included, and so do the SRAM clock pins. What still draws power is the tree
from the root to the gates, the ungated flip-flops, which hold their data,
and the leakage of all cells. Gating the flip-flops alone would leave most
of the tree running and would not meet the ratio. SLVT cells leak most and
count against the same ratio, so their share (section 11.5) bears on it
too. The ratio is an estimate until it is measured from the activity of
the idle and sustained-workload runs.

9 Floorplan and Clocking
========================

9.1 Outline
-----------

The outline is a rectangle about 1.2 times as wide as it is tall.
Utilization is the scan-inserted netlist's cell area plus the macro area,
over the core area. It is 50% in revision A. Revision B keeps the width and
takes the same netlist to 56%, and the neighbour above takes the strip that
is freed along the north edge. The core height is rounded to a multiple of
2.16 um and the width to the 0.054 um site. Revision B takes the cell
area and core width that revision A's floorplan records, and its core
height is rounded to the nearest row, because the next row up would make
its die larger than the specification's goal of 57,950 um2.

The main sizes are listed below beside the plan's four-lane estimate. The
three-lane column holds the floorplan of the frozen RTL (runs F5 and F6)
for revision A and that of layout RB2 for revision B.

====================  ==================================  =================  ====================
Size                  Derivation at three lanes           Plan, four lanes   Three lanes
====================  ==================================  =================  ====================
Macro area            3 x (16.72 x 84.0 + 2 x 33.25 x     27,962 um2         20,971.4 um2
                      84.0)
Scan cell area        Every flip-flop with a scan twin    8,300 um2          10,308.5 um2
                      counted as SDFHx1
Core, A               Both areas over 0.50, 1.2 times     295.0 x 245.8 um   273.996 x 228.960 um
                      as wide as tall
Die, A                Core and 2.16 um on every side      299.3 x 250.1 um   278.316 x 233.280 um
Utilization, A        Both areas over the core area       50%                49.9%
Width over height, A  Core width over core height         1.2                1.197
Core height, B        (10,308.5 + 20,971.4) / 0.56 /      219.5 um           203.86 um, built as
                      273.996, to the nearest row                            94 rows, 203.040 um
Die, B                Core and 2.16 um on every side      299.3 x 223.8 um   278.316 x 207.360 um
Utilization, B        Both areas over the core area       56%                56.2%
Strip taken in B      233.280 - 207.360                   26.3 um            25.920 um
Lane corridor         15 um, widened to the 0.432 um      16.3 um available  15.248 um
                      grid of the SRAMs
West and east strips  Rest of the width, centred          15 um or more      38.9 and 38.6 um
Middle band, A        228.96 - 2 x 84.0                   77.8 um            61.0 um
Middle band, B        203.04 - 2 x 84.0                   51.5 um            35.04 um
====================  ==================================  =================  ====================

9.2 Placement
-------------

Lanes 0 to 2 are columns from west to east, and the columns are centred in
the core. The south row of macros is flush with the south core edge. In
each column the input buffer (MY, pins east) and the table bank (R0, pins
west) face each other across the lane corridor, and the bit readers and
decoders are to be placed in and just above the corridor. The north row is
flush with the north core edge and holds each lane's output buffer above
its table bank, with its pins facing its own corridor, where the lane's
drain stage is placed.

The SRAMs are placed on a 0.432 um grid in x. Because the core height is a
multiple of 2.16 um, a macro flush with the north edge keeps its pins on M4
tracks, like those of the south row. Rows stop 1.5 um short of each SRAM,
which keeps cells out of the strip in front of its pins.

The middle band holds lane control and the packers, the write bus and the
drain bus. The west strip holds the input registers and the east strip the
output FIFOs and registers. Each strip must be at least 15 um wide, because
rows narrower than 14 um beside a macro get no taps. The pin windows, which
keep the west and east pins clear of the strip taken in revision B, are
given in the Carbondale-EDEC Integration Notes, section 2.

Each SRAM edge carries up to 523 pins, so the corridor width is set from
the global-route congestion map. At global route, revision A (layout F6)
overflows by 2 tracks on one gcell edge and revision B (layout RB2) by 2
tracks on two, near the lower left corner of lane 2's output buffer, and
both route with no violation. The narrower middle band of revision B runs near capacity
along its whole length. The corridors and the router's layer reserves are
the same in both revisions.

9.3 Clock tree
--------------

The clock and reset pins are at the middle of the north edge. The lane,
distributor and drain gates sit near the root, since the idle limit needs
the gated branches to stop close to it. This costs skew and hold, because
the gates add insertion delay to the lane branches. Skew across all
``core_clk`` registers must stay within 80 ps. The SRAM clock pins are
joined to the register tree after the tree is built, so that the macros are
clocked with the flip-flops that drive and take their data.

9.4 Spare cells
---------------

Islands of spare cells stand in the base layers of both revisions, so that
a late change of this block can be made in metal alone. Each island holds
the same cells. The mix is taken from the changes that are most likely to
come late, as listed below.

================================  ==============================================
Change                            Cells it takes
================================  ==============================================
One-bit enable or mode bit        A flip-flop, and an AO22 with an inverter on
                                  its select to load or hold the bit
Gate in a start or ready          A NAND2 or NOR2 with an inverter for an AND
condition                         or OR term, or an AOI21 or OAI21 for a term of
                                  two levels
Counter or flag bit               A flip-flop, an XOR2 to toggle it, a NAND2 for
                                  the carry, and an AOI21 or OAI21 to set, hold
                                  and clear a flag
Mux select                        An AO22 with an inverter on its select
Polarity or drive                 An inverter or a buffer
================================  ==============================================

Each island therefore holds the cells below, all in LVT like the design's
flip-flops and clock buffers. The kit has no 2:1 mux cell, so the AO22
serves as the mux. The flip-flop is the design's own SDFHx1, which has only
an inverted output, and an inverter gives the true output where one is
needed. Every input but the clock is held low through one of two tie-low
cells of the island, each holding 12 inputs, and every output is left open.

============  =====  ==========================================
Cell          Count  Inputs held low
============  =====  ==========================================
SDFHx1        1      D, SI, SE (CLK on ``core_clk``)
INVx1         2      A
BUFx2         1      A
NAND2x1       2      A, B
NOR2x1        1      A, B
AOI21x1       1      A1, A2, B
OAI21x1       1      A1, A2, B
AO22x1        1      A1, A2, B1, B2
XOR2x1        1      A, B
TIELOx1       2      Output holds the island's 24 inputs low
============  =====  ==========================================

The spare flip-flops are joined to the ``core_clk`` port before the tree is
built, so the tree builder hangs each on a leaf of the ungated tree. A
change that uses one then needs no new clock wire, its clock arrives
balanced with the other registers, and the tree's cells, places and sinks
stay as built. The cost is 96 more sinks on the ungated part of the tree,
which now reaches every island and runs during idle as well. The table at
the end of this section gives the cost: the idle ratio rises by 2.0 points
in revision A and 1.7 in revision B, which leaves 0.2 and 0.6 points below
the limit of 15%, and the skew rises by about 10 ps in revision A. With
the clock pins tied off instead, the spares would cost no power until a
change used them, but that change would add sinks to a built tree and
would have to balance them by hand. The spare flip-flops are outside the
scan chains (section 12).

The islands are 2 cell rows high and 3.51 um wide, and stand on a grid. Its
columns are 21.888 um apart, a third of the lane pitch of 65.664 um, and
one column runs down the middle of each lane corridor. Revision A's rows of
islands are 21.6 um apart, and revision B's 17.28 um, the pitch at which
its shorter core holds the same 96 islands. An island is placed wherever
its rows fit within 3 um of its grid point, and a point over an SRAM or its
pin keep-out stays empty. The grid's settings are in ``flow/config.mk``,
and revision B's own pitch in ``flow/revb.mk``. Cells are named
``spare_NN_KIND_INDEX``, with ``NN`` the island from 00 to 95 (for example
``spare_07_nand2_1``), and the tie nets ``spare_NN_tie_INDEX``.

The spare cells are placed after global placement and fixed before
detailed placement, so repair, hold padding and the clock tree leave them
where they are. Their figures are listed below, from layouts F7 (revision
A) and RB4 (revision B), with those of release 1.0 (layouts F6 and RB3),
which had no spare cells. Placed utilization is the flow's and routed
utilization the sign-off command's (run SO7). Skew and idle power are the
project's own checks, and skew is given at the corner where it is
largest.

============================================  ===============  ===============
Figure                                        Revision A       Revision B
============================================  ===============  ===============
Islands, spare cells                          96, 1,248        96, 1,248
Share of the placed cells                     1.60%            1.56%
Spare cell area                               135.8 um2        135.8 um2
Farthest placed cell from an island centre    21.8 um          21.0 um
Bound held by the spare check                 24 um            24 um
Utilization placed, with the spares           51.0%            57.6%
Utilization placed, without the spares        50.8%            57.4%
Utilization routed, with the spares           52.1%            58.8%
Utilization routed, without the spares        51.9%            58.6%
Utilization added by the spares               0.22 points      0.24 points
``core_clk`` skew, release 1.0                24.4 ps at SS    31.4 ps at FF
``core_clk`` skew, with the spares            34.6 ps at FF    32.3 ps at SS
Idle over full-load power, release 1.0        12.8%            12.7%
Idle over full-load power, with the spares    14.8%            14.4%
============================================  ===============  ===============

10 Power Grid and IR Drop
=========================

The grid uses the layers below. Signals route on M2 to M7, because M1
carries the cell rails and the cells' pins.

=====  =============================================================
Layer  Use
=====  =============================================================
M1     Cell rails
M2     Rails over the M1 rails
M4     SRAM supply pins
M5     Straps, and the macro grid that joins the SRAM supply pins
M6     Straps
M7     Sparse straps
M8     Straps of the chip's power, sized for the drop
M9     Straps of the chip's power, sized for the drop, which are the
       block's supply pins
=====  =============================================================

Static IR drop is at most 2% of the supply on each rail at TT, which is
14 mV at 0.7 V. This 2% is the block's own share, and the drop in the
chip's grid above the block is not counted in it. The macros draw 3 mW for
each 256x128 and 5 mW for each 256x256 at full rate, 39 mW for the nine
(estimates). The standard cells' power is taken from the activity of the
sustained workload.

Sign-off feeds each rail from a model of the chip's bump array. The bumps of
each rail lie on a 50 um pitch, and each bump is a row of points across a
16 um pad on the M9 straps. A single point per bump concentrates the
current and overstates the drop. The core of revision A holds about
273.456 x 226.8 / 50\ :sup:`2` = 25 bumps of each rail, and that of
revision B about 22. With the array centred on the die, revision A's
model has 30 VDD and 24 VSS bumps, and revision B's 18 VDD and 24 VSS
bumps, because its 207.36 um die holds only three rows of VDD bumps.

The straps of each rail are listed below. They are the same in both
revisions except on M8, where revision B's straps stand twice as dense.
With revision A's grid, revision B's VDD dropped 2.09% (run SO4), worst in
the corridors between the south SRAMs, where revision A drops 1.72%. The
denser M8 halves the run of the sparse M7 straps between two M8 crossings
and takes no routing track, since no signal uses M8. Revision B's VDD then
drops 1.78% (12.5 mV, layout RB3, run SO5).

=====  ============  ==============  ===============
Layer  Width (um)    Pitch, A (um)   Pitch, B (um)
=====  ============  ==============  ===============
M5     0.12          5.4             5.4
M6     0.288         5.4             5.4
M7     0.544         21.6            21.6
M8     1.6           25.0            12.5
M9     1.6           25.0            25.0
=====  ============  ==============  ===============

11 Timing Budgets
=================

11.1 Register to register
-------------------------

The budget of one stage at SS is listed below (estimates).

=====================================  ========
Item                                   ps
=====================================  ========
Period                                 1,111
Setup uncertainty                      33
On-chip variation, 5% of the path      about 50
Flip-flop clock to output and setup    about 80
Logic and wire                         about 950
=====================================  ========

11.2 Table loop
---------------

The read cycle spends about 240 ps in the macro (218 ps and the 10%
derate), which leaves 1,111 - 33 - 240 = 838 ps for the slot multiplexer,
the wire and the entry register's setup. It has margin.

The update cycle carries the window shift, the 9-bit add and the slot
select, and the next address must reach the macro pins 55 ps before the
edge (50 ps of setup and the 10% derate). From the entry register's clock
it has 1,111 - 33 - 55 = 1,023 ps, which include clock to output and
on-chip variation. It is the critical loop, and it is why the
lane logic must stay between its table bank and its input buffer. Both
figures are estimates that rest on the typical SRAM view.

11.3 Ports and placement
------------------------

From an input pin to the first register there are 1,111 - 450 - 33 =
628 ps, and from the last register to an output pin 1,111 - 500 - 33 =
578 ps. The 256-bit input fanout and the drain cross the whole block and
are registered for that reason (sections 3.2 and 3.4).

After placement at SS, with scan flip-flops, clock gates, on-chip variation
and uncertainty, the worst slack must be within 55 ps (5% of the period)
before layout work goes on. Run P2 meets this with the figures below, taken
with ideal clocks and parasitics estimated from the placement.

==================================  ========
Figure of run P2                    Slack
==================================  ========
Setup, mode func, SS                +61.1 ps
Hold, FF, before the clock tree     -10.5 ps
==================================  ========

Hold is repaired after the clock tree is built (section 11.4).

11.4 Hold
---------

Hold at FF needs about 58 ps at each of the 3 x (138 + 2 x 266) = 2,010
SRAM inputs other than clocks, once the macro's hold, clock to output, skew
and derates are counted (estimate). A plain buffer gives about 13 ps at FF,
so each input would need four or five. The kit's hold-buffer cells
(HB1xp67 to HB4xp67), which its default list of cells excludes, are
released for hold repair alone. Up to 13,000 hold cells are budgeted and
placed in the corridors, and the repair's buffer limit is raised to match.
The cell counts of section 6 do not include them.

11.5 Threshold voltages
-----------------------

Flip-flops and the clock tree are LVT. SLVT is used only where slack needs
it and stays at most 32% of cells, for the chip's leakage budget. RVT
recovers leakage on paths with slack.

12 Test
=======

Flip-flops are swapped for SDFHx1 scan flip-flops after the floorplan and
stitched by location after global placement. The scan flip-flop has only
an inverted output, so the chains invert. The two flip-flops of each reset
synchroniser have an asynchronous reset and no scan twin, so they stay out
of the chains. A chain holds at most 640 flip-flops of one clock domain,
and each domain gets the ceiling of its scan flip-flops over 640 chains.
A domain's flip-flops are cut into strips of equal count from west to east.
Each chain runs south through the west half of its strip and back north
through the east half, because the scan ports are on the north edge. No
chain ends on the first stage of a synchroniser. The clock gates' test
enable is driven by ``scan_en``, which gets its own buffer tree.

The chain count ``C`` was fixed at RTL freeze from run S4, whose second
page in each output buffer added 171 flip-flops and one ``core_clk``
chain. The 96 spare flip-flops (section 9.4) hold nothing until a change
takes one into use, so they stay out of the chains, and the scan check
lists them apart and fails if one is found in a chain. The flip-flops and
chains of layout F7 are listed below.

==========  ==========  =========================  ======
Clock       Flip-flops  Outside the chains         Chains
==========  ==========  =========================  ======
core_clk    13,677      98, of which 96 are spare  22
ring_clk    66          2                          1
Total                                              23
==========  ==========  =========================  ======

A scan-shift simulation must flush every chain, and a four-state
simulation must show that no control output is unknown after reset.

13 Sign-off
===========

13.1 Levels
-----------

The design is signed off at six levels, listed below. The levels of ECO 1
are those of release 1.2 (section 14), and those of ECO 2 are release
1.3's (section 15).

==============  ========  ==============================================================
Level           Revision  Start
==============  ========  ==============================================================
edec            A         The RTL, through synthesis, scan insertion and layout
edec_revb       B         Revision A's scan-inserted netlist, unchanged, with a
                          ``[frozen]`` table that keeps the logic and the pin order
edec_eco1       A         Revision A's final database, changed in metal by ECO 1, with
                          a ``[frozen]`` table that keeps the base layers, pins and
                          outline
edec_revb_eco1  B         Revision B's final database, changed in metal by ECO 1, with
                          a ``[frozen]`` table that also keeps the pin order
edec_eco2       A         The final database of ``edec_eco1``, changed in metal by
                          ECO 2, with a ``[frozen]`` table that keeps the base layers,
                          pins and outline
edec_revb_eco2  B         The final database of ``edec_revb_eco1``, changed in metal by
                          ECO 2, with a ``[frozen]`` table that also keeps the pin order
==============  ========  ==============================================================

Each level is signed off when one full run from a clean checkout gives
SIGNOFF PASS and the project's own checks pass. The limits of revision A
are in ``signoff/edec.limits.toml`` and those of revision B in
``signoff/edec_revb.limits.toml``. Both hold the outline of RTL freeze as
goals: revision A's die at most 65,000 um2 and 1.15 to 1.25 times as wide
as it is tall, and revision B's die at most 57,950 um2. The ECO levels have
limits equal to their base's. ``make signoff`` builds all six levels to
GDS, runs the sign-off command and every own check on the current
release's levels (``edec_eco2`` and ``edec_revb_eco2``), and ends with a
summary line for each. ``SIGNOFF_STAGES="base eco1 eco2"`` runs them on all
six, the three of each revision side by side. The two revisions run side by
side (section 15.4).

13.2 Limits checked by the sign-off command
-------------------------------------------

The sign-off command checks the limits below, besides its general checks of
function, logic, timing, layout and decks.

=====================================  ================================================
Limit                                  Value
=====================================  ================================================
Clocks, uncertainty, modes             Section 7.1
Port budgets                           Section 2, each port driven by
                                       BUFx2_ASAP7_75t_R, loads of 4 fF (10 fF on the
                                       ring ports and in mode shift)
Crossing or asynchronous input bound   1.0 ns
Static IR drop                         Section 10
SRAM power                             Section 10
Top signal layer, top supply layer     M7, M9
Planned size setting                   100,000 cells, twice the 50,000 planned
Sustained symbols per 1,000 cycles     800 or more for each lane
=====================================  ================================================

The sustained workload prints ``FIGURE symbols_per_kcycle`` (literals plus
three for each sequence, per 1,000 cycles, all lanes) and ``FIGURE lanes``.
Section 4.4 gives the figures measured so far.

13.3 Limits checked by the project's own scripts
------------------------------------------------

The project's own scripts check the targets below, which the sign-off
command does not measure.

========================================  =============================================
Target                                    Limit
========================================  =============================================
Utilization                               Section 9.1
Skew on core_clk                          Section 9.3
Clock insertion delay                     Recorded, no limit
SLVT share                                Section 11.5
Idle over full-load standard-cell power   Section 8
Scan chains                               Section 12, every chain shifted in simulation
Control outputs after reset               None unknown in a four-state simulation
Throughput on mixed page sizes            800 or more for each lane in the bench run
                                          ``mixed`` (section 4.4)
Pins of revision B against revision A     Carbondale-EDEC Integration Notes, section 2
Floorplan                                 Pin sides, keep-outs, macro orientation,
                                          routing layers as in sections 9 and 10
Spare cells                               Section 9.4, every island present, placed,
                                          tied, clocked and unused, and every placed
                                          cell within 24 um of an island. After an
                                          ECO, the spares of its edit record are in
                                          use and all others unused.
========================================  =============================================

14 ECO 1: Lane Done Flags That Toggle
=====================================

14.1 Change
-----------

Release 1.2 makes each ``lane_done[k]`` change value once a page instead
of pulsing for one core cycle, so that a receiver on ``ring_clk`` sees
every page end (Carbondale-EDEC Interface Description, section 7.1). The
register that drives each flag stays. Its next state becomes its own value
XOR the lane's end pulse, with the core reset as before. Release 1.1's base
layers are frozen in both revisions, so the change is made in metal alone,
on the spare cells of section 9.4.

14.2 Method
-----------

The released RTL, bench and layout scripts stay as they are, so that make
rebuilds release 1.1's databases. The change consists of three parts:

1. ``eco/eco1.patch`` holds the RTL and bench change. Make applies it to a
   copy of ``rtl/`` and ``tb/`` under ``build/eco1/src``, writes a design
   description that names the copy, and synthesizes the patched RTL. That
   netlist is the reference of the equivalence check. The layout never
   reads it.
2. ``eco/eco1_edits.txt`` lists the edits, one a flag: the register, the
   prefix of the instances that drive the next-state input to change, and
   the kind of spare. ``flow/eco_spares.tcl`` reads it on each revision's
   final database. For each edit it finds the register's next-state gate,
   the input driven from the lane and the inverter that gives the
   register's value, takes the unused spare of that kind nearest the
   register, moves the spare's inputs off their tie net to the end pulse
   and the value, and gives the gate's input the spare's output.
3. The script then removes the wires of the touched nets alone, routes
   them again globally and in detail, and writes the database. The flow's
   final report and GDS merge write the DEF, netlist, SPEF and GDS of the
   ECO layout beside the base's (variant ``eco1``).

No cell is added, removed, moved or resized. A spare nearest the midpoint
of the gate and the inverter was tried first. It took a spare 27.8 um from
the register of lane 1 in revision A, and in revision B the router moved
one jog of a neighbouring net beside lane 2's new wire. The spare nearest
the register touched no net outside the edits in either revision.

14.3 Spares and nets
--------------------

The spares that the ECO uses are listed below, with the distance from the
spare's centre to the register's (runs EA1 and EB1).

======  ================  ===============  =================
Lane    Next-state gate   Revision A       Revision B
======  ================  ===============  =================
0       ``_1582_``/A      spare_79_xor2_0  spare_88_xor2_0
                          10.7 um          6.0 um
1       ``_1574_``/A      spare_73_xor2_0  spare_72_xor2_0
                          14.9 um          9.1 um
2       ``_1580_``/A      spare_75_xor2_0  spare_84_xor2_0
                          11.8 um          15.4 um
======  ================  ===============  =================

Each edit reroutes four nets: the lane's end pulse, the flag's value
(which also drives the output buffer), the new next-state net and the
spare's tie net. Twelve nets change in each revision and no other. The
masks that the change touches are counted below by ``scripts/eco_masks.py``,
which compares every wire and via of the ECO layout with the base.

==========  ======  ==================  =================================
Revision    Masks   Metal               Cut
==========  ======  ==================  =================================
A           13      M1 to M7            V1 to V6
B           11      M1 to M6            V1 to V5
==========  ======  ==================  =================================

The router reroutes each touched net whole, and the flag's value net runs
to the output buffer at the north edge on the upper metals, so the masks
above M3 change too. A change held to M1 to M3 would need the other
wires of those nets kept and only the new branch routed, which was not
tried.

14.4 Sign-off
-------------

The levels ``edec_eco1`` and ``edec_revb_eco1`` have limits equal to their
bases', the patched RTL and bench, and a ``[frozen]`` table that starts at
the base's final DEF and keeps the base layers, the pins and the outline,
and in revision B the pin order. Their own targets are goals: no cell
added, removed, moved or resized, and at most 12 nets rerouted, the four
of each edit. The equivalence check compares each ECO netlist with the
patched RTL's netlist. Every own check of section 13.3 runs on both ECO
layouts with the patched bench, and the spare cell check requires exactly
the spares of the edit record in use. The sign-off command's drc check
draws a fifth of the die's windows and most windows of the ECO's wire are
in no draw, so the router's rule check over each ECO layout's whole die
stands in for them (``make eco-check-drc``), and the item stands open in
``signoff/pending``.

15 ECO 2: Held Reads and Four-Stream Page Length
================================================

15.1 Change
-----------

In release 1.3, a read of a held register replies ``not_ready`` until the
copy is valid: the ring node's copy-pending term is the request alone,
which falls at the edge that marks the copy valid (Carbondale-EDEC
Interface Description, section 8.3). The rule ``L >= 6`` for a four-stream
Huffman page is one of the descriptor checks, so such a page with fewer
literals ends in error (Interface Description, section 6). Release 1.2's
base layers are frozen in both revisions, so the change is made in metal
alone.

15.2 Method
-----------

The change follows section 14.2, on release 1.2's final databases:

1. ``eco/eco2.patch`` holds the RTL and bench change. Make applies
   ``eco/eco1.patch`` and then it to a copy under ``build/eco2/src`` and
   synthesizes the result as the reference of the equivalence check.
2. ``eco/eco2_edits.txt`` lists the edits as a small netlist. A gate line
   names a spare kind and the source of each input, either the net on an
   existing pin or the output of an earlier gate, and a connect line moves
   an existing input pin to a source's net. ``flow/eco_netlist.tcl`` reads
   every source before the first edit, takes for each gate the unused spare
   of its kind nearest the mean of its sources and loads, and connects it.
3. The wires of the touched nets alone are removed and routed again, and
   the flow's final report and GDS merge write the variant ``eco2``.

The four-stream rule takes the literal count from the first write-bus
stage, whose flip-flops give the inverted bits, and the AND4 of bits 8 to
11 that the rule ``lit_count <= 4,096`` already has. Nine gates form
``(lit_mode != 3) | (lit_count >= 6)`` and AND it into the third input of
the AO32 that joins the rules a page meets, ahead of the rule register.
The held read needs no spare: the AO32 that forms ``not_ready`` takes the
request on the input that held the inverted acknowledge, which is one pin
moved.

15.3 Spares and nets
--------------------

The spares that ECO 2 uses are listed below, with the distance from each
spare's centre to the mean of its sources and loads (runs EA2 and EB2).

==================  =======  ========================  ========================
Gate                Kind     Revision A                Revision B
==================  =======  ========================  ========================
low_bits_6_up       OAI21    spare_18_oai21_0, 19.4    spare_12_oai21_0, 16.2
bits_5_4_set        NAND2    spare_18_nand2_0, 13.1    spare_18_nand2_0, 15.1
bits_7_6_set        NAND2    spare_18_nand2_1, 23.8    spare_12_nand2_0, 14.8
bits_12_8_set       NAND2    spare_12_nand2_0, 29.2    spare_12_nand2_1, 20.9
not_four_streams    NAND2    spare_12_nand2_1, 22.9    spare_18_nand2_1, 24.6
bits_5_0_below_6    NOR2     spare_18_nor2_0, 1.7      spare_18_nor2_0, 10.0
bits_12_6_clear     NOR2     spare_12_nor2_0, 11.3     spare_12_nor2_0, 0.5
count_6_up          NAND2    spare_06_nand2_1, 32.7    spare_06_nand2_1, 26.2
rules_met           AO22     spare_18_ao22_0, 13.0     spare_18_ao22_0, 6.9
==================  =======  ========================  ========================

The distances are in um. The edits reroute 27 nets in revision A and 28 in
revision B: the twelve existing sources of the gates, their nine outputs,
the tie nets that the spares leave (four and five), and the old and new
nets of the moved pin. ``scripts/eco_masks.py`` finds no other net changed,
and 13 masks touched in each revision (M1 to M7, V1 to V6).

15.4 Sign-off
-------------

The levels ``edec_eco2`` and ``edec_revb_eco2`` have limits equal to their
bases', the sources of ``build/eco2/src``, and a ``[frozen]`` table that
starts at the final DEF of ECO 1. Their goals are no cell added, removed,
moved or resized, and at most 27 and 28 nets rerouted. The spare cell check
requires exactly the spares of both ECOs' edit records in use, and the
router's rule check over the die stands in for the DRC windows of the ECO's
wire that the sign-off command's draw leaves out, as in section 14.4.
``make signoff`` builds each revision's three layouts in turn and then runs
the sign-off command on the chosen levels side by side, beside the own
checks of each chosen level in turn.
