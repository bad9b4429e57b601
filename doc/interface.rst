.. ====================================================================
.. interface.rst    Ports, packet formats and ring registers
.. ====================================================================

=====================================
Carbondale-EDEC Interface Description
=====================================

1 Overview
==========

The block takes one page at a time as an AXI4-Stream packet on the input
stream and returns its literals and sequence records, in the order in which
the packets arrived, on two output streams. A register-ring node on its own
clock gives access to lane enables, error flags and counters. Every
statement below can be checked at the ports. ``LANES`` is 3 and the scan
chain count ``C`` is 23.

2 Ports
=======

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the table below.

============  ===  =====  ====================================================
Port          Dir  Width  Description
============  ===  =====  ====================================================
core_clk      in   1      Core clock, 1.111 ns
core_rst_n    in   1      Core reset, active low, asserted asynchronously
ring_clk      in   1      Ring clock, 4.0 ns, asynchronous to core_clk
ring_rst_n    in   1      Ring reset, active low, asserted asynchronously
============  ===  =====  ====================================================

``core_rst_n`` must stay low for at least three periods of ``ring_clk``
(12 ns), and of any slower clock that receives ``lane_done`` (section 7.1),
so that the ring node and every receiver of the flags see the reset.

2.2 Input stream
----------------

The input stream is an AXI4-Stream slave on ``core_clk``. ``s_axis_tready``
is a register output, gated low while the core reset is asserted. Within a
packet it can be low while the packet waits for its lane to be chosen
(section 7) and in the second and third cycles after that, while the
descriptor is checked. Table beats are then taken at full rate and payload
beats at half rate.

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
s_axis_tdata    in   256    Beat data, byte 0 in bits 7:0
s_axis_tvalid   in   1      Beat valid
s_axis_tlast    in   1      Last beat of a packet
s_axis_tready   out  1      Beat accepted when high together with tvalid
==============  ===  =====  ==================================================

2.3 Output streams
------------------

Both output streams are AXI4-Stream masters on ``core_clk``. Neither
``tvalid`` depends on the other stream's ``tready``. Both ``tvalid`` outputs
are gated low while the core reset is asserted.

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
m_lit_tdata     out  256    Literal bytes, byte k in bits 8k+7:8k
m_lit_tkeep     out  32     Byte k valid
m_lit_tlast     out  1      Last literal beat of a page
m_lit_tuser     out  1      Page error, valid with tlast
m_lit_tvalid    out  1      Beat valid
m_lit_tready    in   1      Beat taken
m_seq_tdata     out  128    Three sequence records, record k in bits 40k+39:40k
m_seq_tkeep     out  3      Record k valid
m_seq_tlast     out  1      Last record beat of a page
m_seq_tuser     out  1      Page error, valid with tlast
m_seq_tvalid    out  1      Beat valid
m_seq_tready    in   1      Beat taken
==============  ===  =====  ==================================================

2.4 Ring, status and test ports
-------------------------------

The ring ports are on ``ring_clk``. ``ring_out_valid`` is gated low while
the ring reset is asserted.

==============  ===  =======  ================================================
Port            Dir  Width    Description
==============  ===  =======  ================================================
ring_in_valid   in   1        Ring word valid
ring_in_data    in   48       Ring word
ring_out_valid  out  1        Ring word valid, one ring cycle after input
ring_out_data   out  48       Ring word
lane_done       out  LANES    Flag of lane k, changes once a page (7.1)
scan_en         in   1        Scan shift enable, 0 in mode func
test_mode       in   1        Test mode, 0 in mode func
scan_in         in   C        Scan chain inputs
scan_out        out  C        Scan chain outputs, 0 before scan insertion
==============  ===  =======  ================================================

3 Packet Format
===============

3.1 Packet
----------

A packet is one page: a descriptor beat, ``TB`` table beats and ``PB``
payload beats, with ``tlast`` on the last beat. ``TB`` and ``PB`` are given
by the descriptor. A packet of ``1 + TB + PB`` beats is well formed.

3.2 Descriptor beat
-------------------

The descriptor's fields are listed below. Bits not listed are reserved and
are ignored.

========  =============  =====================================================
Bits      Field          Description
========  =============  =====================================================
1:0       lit_mode       0 raw, 1 RLE, 2 Huffman one stream, 3 Huffman four
15:8      rle_byte       Literal byte of an RLE section
28:16     lit_count      Literal count L, 0 to 4,096
44:32     seq_count      Sequence count N
51:48     huf_log        Huffman table log (maximum code length), 1 to 11
55:52     ll_log         LL table log, 0 to 9
59:56     ml_log         ML table log, 0 to 9
63:60     of_log         OF table log, 0 to 8
76:64     size0          Bytes of literal stream 0 (raw: L)
92:80     size1          Bytes of literal stream 1
108:96    size2          Bytes of literal stream 2
124:112   size3          Bytes of literal stream 3
140:128   seq_size       Bytes of the sequence bitstream
152:144   table_beats    TB, 0 to 256
167:160   payload_beats  PB, 0 to 128
========  =============  =====================================================

Streams that the mode does not use have size 0. The literal section is
``size0 + size1 + size2 + size3`` bytes from payload byte 0, stream 0 first.
The sequence bitstream follows it directly and is not read when
``seq_count`` is 0.

3.3 Table beats
---------------

Table beat ``t`` is table word ``t``. A table word holds eight Huffman
entries in bits 95:0 and eight FSE entries in bits 255:96.

======================  =========================================================
Bits of slot s          Entry
======================  =========================================================
12s+7 : 12s             Huffman symbol
12s+11 : 12s+8          Huffman code length, 0 in an unused entry
96+20s+5 : 96+20s       FSE symbol (code)
96+20s+9 : 96+20s+6     FSE bit count
96+20s+19: 96+20s+10    FSE baseline
======================  =========================================================

Huffman entry ``h`` (0 to ``2^huf_log - 1``) is in word ``h[10:3]``, slot
``h[2:0]``. FSE entry ``j`` of the LL table is in word ``j[8:3]``, of the ML
table in word ``64 + j[8:3]`` and of the OF table in word ``128 + j[7:3]``,
slot ``j[2:0]``. An RLE or predefined FSE mode is sent as a built table, so
a table log of 0 is a table of one entry whose bit count is 0.

The table bank is not cleared between pages. A page must therefore send
every table word that its decoding reads (the Huffman words up to entry
``2^huf_log - 1`` and the words of the FSE tables in use), and every FSE
state (baseline plus bits read) must be below ``2^log`` of its table.
Otherwise the page's output is undefined.

3.4 Payload beats
-----------------

Payload beat ``p`` holds payload bytes ``32p`` to ``32p + 31``. Bytes after
the sequence bitstream are padding and are ignored.

4 Decoding
==========

4.1 Bitstreams
--------------

Every literal stream and the sequence bitstream is read backward, as in the
Zstandard format (RFC 8878, section 4.1.1). The highest set bit of a
stream's last byte marks its start, and that bit and those above it are
skipped. Reading ``n`` bits takes the next ``n`` bits below the current
position as an unsigned value, most significant bit first. A stream must be
used up exactly at its end.

4.2 Literals
------------

A raw section copies ``L`` bytes of stream 0. An RLE section repeats
``rle_byte`` ``L`` times. A Huffman stream decodes each literal by taking
the next ``huf_log`` bits without consuming them (zeros where the stream
has fewer), reading the entry at that index, emitting its symbol and
consuming its code length. With four streams each of streams 0 to 2 decodes
``S = (L + 3) / 4`` literals (integer division) and stream 3 decodes
``L - 3S``. Stream ``k``'s literals are literals ``kS`` onward.

4.3 Sequences
-------------

The sequence bitstream starts with the LL, OF and ML states, each read with
its table log. Each sequence then takes the codes from the entries of the
three states, reads the OF, ML and LL extra bits in that order and, except
after the last sequence, updates the LL, ML and OF states in that order
(state = baseline + bits read). The baselines and extra-bit counts of the
codes are those of RFC 8878, section 3.1.1.3.2.1.1. The offset value is
``(1 << OF code) + OF extra bits``. Repeat offsets are not resolved.

A sequence record has 40 bits.

======  ==============  =====================================================
Bits    Field           Description
======  ==============  =====================================================
12:0    lit_length      Literal length
25:13   match_length    Match length
39:26   offset_value    Offset value as decoded, repeat codes 1 to 3 included
======  ==============  =====================================================

5 Output Streams
================

The literal stream carries a page's literals in order, 32 to a beat, the
last beat partly filled. The sequence stream carries its records in order,
three to a beat, with bits 127:120 at zero. Data bytes and records whose
keep bit is low are zero. A page with no literals, or no sequences, sends
one beat with every keep bit low on that stream. A page in error sends one
such beat on each stream, with ``tuser`` high. ``tlast`` marks each page's
last beat on each stream. Pages leave in the order in which their
descriptors were accepted, whatever lane decodes them.

6 Errors
========

A page is in error if its descriptor breaks a rule of the first table or
its decoding breaks a rule of the second. Its remaining beats are accepted
and dropped up to ``tlast``, and it keeps its place in the order.

=====================================================================
Descriptor and framing rules
=====================================================================
lit_count <= 4,096; huf_log 1 to 11 with Huffman modes; ll_log <= 9,
ml_log <= 9, of_log <= 8 when seq_count > 0
ceil(L / 32) + ceil(N / 6) <= 256
table_beats <= 256 and payload_beats <= 128
raw mode: size0 = L; Huffman one stream: size1 = size2 = size3 = 0
Huffman four streams: L >= 6
literal section plus seq_size <= 32 * payload_beats
seq_size > 0 when seq_count > 0
tlast on beat 1 + TB + PB and on no earlier beat
=====================================================================

=====================================================================
Decoding rules
=====================================================================
a stream's last byte is not zero (a stream of size 0 counts as such)
no stream is read below its first byte, and every stream is used up
LL code <= 31, ML code <= 47, OF code <= 12
=====================================================================

7 Lanes and Order
=================

A packet goes to the lowest-numbered lane that is enabled and free, and the
lane number joins the order of pages. The lane is chosen in the cycle after
the descriptor is accepted or, behind another packet, once that packet has
been passed to its lane, and only in a cycle in which the order holds
fewer than nine pages. A packet is passed in time for the next choice:

- five cycles after its own choice if it is a descriptor alone;
- otherwise, if it breaks no descriptor or framing rule, at the later of
  ``TB + 2 * PB + 4`` cycles after its own choice and three to six cycles
  after its last beat is accepted: three or four after a last table beat,
  four to six after a last payload beat;
- otherwise, two cycles after the block takes its beat with ``tlast`` out
  of the input registers, at the earliest the cycle after that beat is
  accepted. Once a rule is found to be broken, the block takes the
  packet's remaining beats one a cycle.

A lane is free once it has ended decoding its page, which counts for a
choice in the cycle at whose end its flag changes. A lane holds up to two
decoded pages whose output waits to be read out. It starts decoding its
next page at once if it holds none, while it holds one if the two pages
need at most 256 output words together (``ceil(L / 32) + ceil(N / 6)``
each), and otherwise once the older page has been read out of the lane's
output buffer, after which up to four literal beats and eight record beats
may still wait at the output. From the cycle after the first cycle in which
no enabled lane is free, ``s_axis_tready`` stays low between packets, and a
descriptor accepted in that first cycle waits in the input registers for a
lane. A lane enable that changes while a packet is being loaded applies
from the next packet. A disabled lane still finishes and returns the page
it holds.

The decoding of a page of ``L`` literals and ``N`` sequences with four
Huffman streams takes ``max(L + 3N, 4N)`` cycles plus a fixed overhead of
at most 64 cycles, counted from the later of the page's last accepted beat
and the end of the previous page's output from that lane.

7.1 Lane done flags
-------------------

``lane_done[k]`` is a register on ``core_clk`` that changes value once each
time lane ``k`` ends a page, in error or not, in the cycle after the lane
ends it. It is 0 after a core reset. The events that move a flag are
listed below.

================  ==========================================================
Event             Flag
================  ==========================================================
Page end          Changes value
Core reset        Goes to 0 at the first ``core_clk`` edge at which the
                  reset acts. A flag at 1 therefore changes, and that
                  change is no page end.
Ring reset alone  Unchanged
Test mode         Carries scan data, and is undefined until a core reset
                  with ``scan_en`` at 0
================  ==========================================================

Two changes of one flag are at least 7 core cycles apart on lanes 0 and 1
and 8 on lane 2, which is 7.8 and 8.9 ns at 1.111 ns. The shortest case is
a page sent as its descriptor beat alone (``tlast`` on beat 1) whose
descriptor breaks a rule of section 6, accepted while the lane ends its
previous page. The lane is given that page in the next cycle and ends it
six cycles later without decoding. Lane 2 takes its beats one stage later.
A page that is decoded takes at least 12 cycles. The bench reaches 7 cycles
on lanes 0 and 1. Lane 2 takes a page only while lanes 0 and 1 are busy or
disabled, and with them disabled the input stream waits for lane 2 to be
free, so the bench's shortest there is 10 cycles. A receiver on the 4.0 ns
``ring_clk`` with two synchronizing flip-flops needs each level to last
more than one ring period plus its sampling window, about 4.1 ns, so the
flags leave 3.7 ns of margin. A receiver on a slower clock needs each level
to last more than one of its periods plus the same window, so its period
must be at most 7.6 ns, which leaves 0.1 ns of margin.

Such a receiver takes the flag through two synchronizing flip-flops and
one further stage, and a reference register that follows
the last stage in every cycle. A change between the last stage and the
reference is a page end, unless the receiver's own two-flop copy of
``core_rst_n`` shows the core in reset. The third stage makes the change
that a core reset causes reach the comparison no earlier than that copy of
the reset. Its stages have no reset, so a ring reset alone loses no change
at the stages, while the count itself restarts with the receiver's reset.
Between two core resets the count grows as counter 0 of section 8.2 (pages
ended) does. A page end that reaches the comparison while the mask is on,
in the last few core cycles before a core reset, is not counted, although
its output may already have left, so software that keeps a count of pages
settles it at each core reset.

Release 1.1 drove ``lane_done[k]`` as a pulse of one core cycle, which a
receiver on ``ring_clk`` can miss. Release 1.2 drives the flag above.

8 Ring
======

8.1 Ring word
-------------

A ring word has 48 bits.

======  ==========  ==========================================================
Bits    Field       Description
======  ==========  ==========================================================
47:43   hop         Nodes still to pass
42:40   command     0 none, 1 read, 2 write, 3 snapshot
39:34   address     Register address
33      reply       Set by the node that executed the word
32      not_ready   Set in a reply whose value is not valid
31:0    data        Write data, or read data in a reply
======  ==========  ==========================================================

Each valid word appears at ``ring_out_*`` one ring cycle after it entered.
A word with ``reply`` set passes unchanged. A word with a nonzero ``hop``
passes with ``hop`` reduced by one. A word with ``hop`` zero and command 0
passes unchanged. A word with ``hop`` zero and another command is executed,
and leaves as the reply with ``reply`` set. A read reply carries the
register's value in ``data``. Write and snapshot replies, and replies to
commands 4 to 7, which do nothing, keep the ``data`` of the request. A write
to a read-only or unused address changes nothing and is still replied. A
cycle without ``ring_in_valid`` gives one without ``ring_out_valid``.

8.2 Registers
-------------

The registers are listed below. Counters and flags live on ``core_clk``
and are read through the held copy that a snapshot makes.

==============  ===========  ======  ==========================================
Address         Name         Access  Description
==============  ===========  ======  ==========================================
0x00            ID           R       0xEDEC in 31:16, LANES in 7:0
0x01            LANE_ENABLE  RW      Lane enables in LANES-1:0, reset all ones
0x02            ERROR_FLAGS  R, W1C  Held sticky error flags in LANES-1:0
0x03            STATUS       R       0 held copy valid, 1 handshake busy,
                                     2 core in reset
0x10 + 8k + i   COUNTER      R       Held counter i of lane k
==============  ===========  ======  ==========================================

Counter ``i`` is 0 pages ended, 1 literals, 2 sequences, 3 pages in error
and 4 cycles in which the lane holds a page, from the arrival of the page's
descriptor at the lane until the page has been read out of the lane's
output buffer, counted once a cycle however many pages the lane holds.
Counters are 32 bits and wrap.
A page adds to the literal and sequence counters when it ends without
error. Other addresses read as zero.

8.3 Snapshot and flag clear
---------------------------

A snapshot command starts a handshake that copies every counter and flag
into the held copy, and replies at once. A write to ERROR_FLAGS starts the
same handshake, which clears the flags written as ones and makes a copy that
holds the flags after the clear (a write of zero is a snapshot). While a
handshake is busy, a further snapshot or clear is dropped and its reply has
``not_ready`` set. For the first four ring cycles in which the node takes
words after a ring reset (the third to sixth ``ring_clk`` edges after
``ring_rst_n`` rises) the handshake reads as busy, so that an acknowledge of
a handshake dropped by the reset cannot complete a new one.

A read of a held register has ``not_ready`` set, and ``data`` at zero, from
the snapshot command until the copy is made, and while the core is in
reset. The core reset reaches the ring side through a two-flop
synchroniser, so ``not_ready`` and STATUS bit 2 are set from the third ring
cycle after ``core_rst_n`` asserts. The held copy has no reset, so a read in
the cycles before that returns the last copy. Before the first snapshot,
after a ring reset, and after a core reset that no snapshot meets
(section 9), STATUS bit 0 is 0 and held registers read as zero with
``not_ready`` clear. The ring node never waits on ``core_clk``.

9 Meeting Requests
==================

The outcome is fixed wherever two requests can meet on one resource.

======================================  =======================================
Requests                                Outcome
======================================  =======================================
Counter increment and snapshot copy     The copy holds the value before the
in one core cycle                       increment
Flag set and flag clear in one cycle    The flag stays set
Lane enable change and allocation       The allocation uses the enable as
in one cycle                            synchronised before that cycle
Literal and record writes to the        Records are written from word 255
output buffer                           down and literals from word 0 up, so
                                        they never share a word
Two lanes done in one cycle             Output order is the packet order
Snapshot pending or started during a    The handshake completes after the
core reset                              reset ends. STATUS bit 0 is then 0, or
                                        1 with a copy of the cleared values,
                                        so held registers read as zero
======================================  =======================================

10 Resets
=========

A core reset alone discards the pages in flight, returns every lane to
idle, empties the order and the output streams, and clears counters and
flags, once ``core_rst_n`` has been low for the time of section 2.1. The
ring node keeps its registers. ``s_axis_tready``,
``m_lit_tvalid`` and ``m_seq_tvalid`` go low while the reset is asserted,
so no transfer completes in the cycle after the reset asserts. As in
AXI4-Stream, the parser and the executor reset their stream interfaces
with ``core_rst_n``.

A ring reset alone restores LANE_ENABLE to all ones, drops any handshake,
ignores ``ring_in_*`` and holds ``ring_out_valid`` low. Decoding goes on.

Both resets are released through two-flop synchronisers. The first
transfer can take place in the third cycle of the reset's own clock after
its release.
