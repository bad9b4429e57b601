.. ====================================================================
.. design_review.rst    Faults found in the architecture and their fixes
.. ====================================================================

===============================
Carbondale-EDEC Design Review
===============================

1 Findings
==========

The architecture was reviewed against the requirements before design work
began. Concrete cases were worked through it step by step and its budgets
were recomputed. Each fault that could be shown is listed below with its
failing case, its severity, the fix now in the Carbondale-EDEC
Specification and the test or run that covers it. A fault seen from more
than one side is listed once. A later change to the architecture is
reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sequence's extra bits are read before its state bits, so each new
       FSE state depends on all three entries of the current sequence. With
       one table port and a two-cycle loop, three reads and one update take
       four cycles. A page of 1,500 literals and 300 sequences reached
       about 750 symbols per 1,000 cycles, below the limit of 800.
     - High
     - One update cycle computes all three states, and a literal stream
       takes the port in each update cycle. A page with ``L >= N`` decodes
       in ``L + 3N`` cycles.
     - Decode cycle count of a page with ``L >= N`` and of one with
       ``L < N`` (bench run ``cycles``). The
       sustained-workload throughput figure.
   * - R2
     - A ring word leaves the node one ring cycle after it arrives and the
       ring has no back-pressure, but a snapshot on ``core_clk`` takes about
       three ring cycles. The 32-bit word also had no room for a reply
       header.
     - High
     - The ring word has 48 bits, a 16-bit header and 32 bits of data. A
       snapshot starts the handshake and replies at once. A read returns
       the held copy, marked not ready until the acknowledge has arrived
       and while the core is in reset.
     - Counter reads in mid-traffic and a read before the acknowledge
       (bench run ``ring``), and a read during a core reset (bench run
       ``core_reset``).
   * - R3
     - When lane 1 becomes head at once, lane 0's last word and lane 1's
       first word reach drain stage 1 in the same cycle and the OR merges
       them. A gated lane also kept its last word in its read register and
       merged it into the next page.
     - High
     - A lane drives the bus only as head with a valid word and clears its
       read register at the end of its page. A new head starts only once
       the old head's last beats have reached the east edge. Every clock
       gate is open during reset.
     - Back-to-back pages in lane orders 0, 1, 2 and 2, 1, 0, with and
       without output stalls (bench run ``lanes``), on the RTL and, in
       gate simulation, on the netlists.
   * - R4
     - With ``m_lit_tready`` low, lane 0 fills the literal FIFO and ends.
       Lane 1 then starts with a full credit count and overflows the FIFO.
     - Medium
     - One credit counter for each stream at the east edge, which sends
       tokens to the head lane.
     - ``m_lit_tready`` held low across a change of head (bench run
       ``stall_lit``).
   * - R5
     - Strict alternation of literal and record words fills the record FIFO
       while the executor waits for literals, and neither stream moves.
     - Medium
     - Each stream is read on its own credits and skipped without them.
       Neither ``tvalid`` waits on the other stream's ``tready``.
     - An executor model that takes records only after all their literals
       (bench run ``executor``).
   * - R6
     - The core is reset while the drain is halfway through a page. After
       release the next page follows the cut one on the same stream under a
       single ``tlast``.
     - Medium
     - ``core_rst_n`` is also the reset of the parser's and the executor's
       stream interfaces, as in AXI4-Stream.
     - Each reset alone in mid-traffic, with an access in the first cycle
       after release (bench runs ``core_reset`` and ``ring_reset``).
   * - R7
     - The reset asserts just after a clock edge. ``s_axis_tready`` has a
       synchronous reset and stays high until the next edge, which takes a
       beat that the reset then clears.
     - Medium
     - ``s_axis_tready``, both ``tvalid`` outputs and ``ring_out_valid`` are
       gated by their domain's synchronised reset after the register.
     - Each reset asserted just after an edge with a transfer pending
       (bench run ``core_reset``).
   * - R8
     - The 2,210 ``core_clk`` flip-flops outside the lanes needed four
       chains, and the counters add 640 more. Nineteen chains of 640 could
       not hold all flip-flops.
     - Medium
     - The flip-flop estimates are corrected. Each group of one clock
       domain gets the ceiling of its flip-flops over 640 chains, about 24
       in all, fixed from the first synthesis before the north pin order.
     - The project's chain check and the scan-shift simulation of every
       chain.
   * - R9
     - Fed at one point per bump every 50 um on M9, with the macro rows near
       1.5 W/mm2, an estimate scaled from a recorded drop reads about 2.7%
       against the limit of 2%.
     - Medium
     - Each bump is a row of points across a 16 um pad on the M9 straps, at
       50 um per rail, and the M8 and M9 straps are sized for the drop.
     - The sign-off IR-drop check in every full run, with the feed points
       in its configuration.
   * - R10
     - About 58 ps of hold at FF, at 13 ps a buffer, needs four or five
       buffers at each of about 2,700 SRAM inputs, beyond the default
       repair limit.
     - Medium
     - The kit's hold-buffer cells are released for hold repair, up to
       13,000 hold cells are budgeted and the repair limit is raised.
     - The first run through clock-tree synthesis and hold repair, which
       records the hold cells added and the hold slack at FF.
   * - R11
     - Loading (about 390 cycles with a full Huffman table) and draining
       (about 100 cycles) took 17% of a lane's time between decodes.
     - Medium
     - A lane loads its next page as soon as its decoding ends, while its
       output buffer waits for the drain. The order FIFO holds
       ``2 x LANES`` entries.
     - The sustained-workload throughput figure (bench run ``workload``).
   * - R12
     - The plan's throughput budget leaves out the order of pages. A lane
       that has decoded a page cannot start the next one until every
       earlier page has been decoded and drained. With one page of 4,000
       symbols on lane 0 and two of 1,000 behind it, lanes 1 and 2 idle for
       about 2,600 cycles each. At four lanes the workload run gave 761
       symbols per 1,000 cycles per lane.
     - High
     - Three lanes, which the first synthesis chose for size, also shorten
       the order. The workload run then gave 845 (run F1). A lane that
       decodes its next page into free words of its output buffer while the
       previous page waits is the next step, should the figure fall.
     - The sustained-workload figure at three lanes (bench run
       ``workload``, run F1).
   * - R13
     - Each stream holds four credits, so it drains at most four words per
       round trip of about ``2 x (LANES - k) + 3`` cycles, not one word a
       cycle. A literal-only page of 128 words drains from lane 0 in about
       300 cycles.
     - Low
     - The specification states the drain rate as built. The cost is within
       the throughput figure of R12.
     - The sustained-workload figure (run F1).
   * - R14
     - The write bus and the drain bus (about 570 nets) run east through
       the middle band, which is 58.8 um tall in revision A and about
       35.4 um in revision B. The placement estimate of revision A already
       overflows by 33 tracks on 60 gcell edges near the north row.
     - Medium
     - Revision A's band is 61.0 um at RTL freeze. A trial layout of
       revision B's outline from the frozen RTL's netlist (run RB1, core
       273.996 x 203.040 um, a band of 35.0 um) overflowed by one track on
       one gcell edge at global route and routed with no violation, so the
       band stays as planned.
     - Global-route overflow in both outlines (runs F5 and RB1), and the
       routed trial of revision B.
   * - R15
     - The ring side learns of a core reset through a two-flop
       synchroniser, so a read in the first two or three ring cycles after
       ``core_rst_n`` asserts has ``not_ready`` clear.
     - Medium
     - The held copy has no reset, so such a read returns the last copy
       unchanged. The interface description states the lag.
     - Reads during a core reset (bench run ``core_reset``).
   * - R16
     - The chain count leaves 35 flip-flops of margin (21 chains of 640
       against 13,405 ``core_clk`` flip-flops), so a late fix of 36 or more
       flip-flops would change ``C`` and the north pin row.
     - Low
     - ``C`` is fixed at RTL freeze from that synthesis, before the north
       pin order is final.
     - The project's chain check at every placement.
   * - R17
     - The architecture's descriptor gives the four literal stream sizes
       and the payload length in beats, but not where the sequence
       bitstream ends, and ``s_axis`` has no ``tkeep``. With 1,203 payload
       bytes in 38 beats, a lane that searches down from byte 1,215 for the
       end marker passes every test whose pages are padded with zeros, and
       decodes wrong records from a parser that leaves old bytes there.
     - High
     - The descriptor carries ``seq_size``, and the lane places the
       bitstream's last byte at the literal section's size plus
       ``seq_size``. The interface description states that padding is
       ignored.
     - Every payload byte after the sequence bitstream is random in every
       bench run that sends pages.
   * - R18
     - The architecture puts ``tlast`` and the error flag on the last beat
       of each stream, but a page with no sequences has no record word, and
       a page rejected for its lengths may have neither. Pairing pages by
       ``tlast`` then gives the next page's records to this page's literals.
     - High
     - Every page sends at least one beat on each stream. An empty section
       sends one beat with every keep bit low and ``tlast``, and a page in
       error sends one such beat on each stream with ``tuser`` high.
     - A page with literals alone, one with sequences alone and one
       rejected for its lengths, back to back, checked beat by beat on both
       streams.
   * - R19
     - Mixed page sizes idle the lanes behind a long page (R12). At four
       lanes, pages of 4,096, 1,560, 1,560 and 1,560 literals in turn give
       about 513 symbols per 1,000 cycles per lane, although each size on
       its own reaches 800. The sustained workload of similar pages hides
       this. At three lanes the bench's mixed run measured 519 (run B1).
     - High
     - A lane decodes its next page into the output-buffer words that its
       waiting page leaves free, drain reads and decoder writes share the
       buffer's port, and the order FIFO holds three pages a lane. The mixed
       run rose to 716 and the workload to 865 (run B2), at the cost of 171
       flip-flops and a 23rd scan chain. The rest of the gap to 800 lies in
       the serial page loads and stays open.
     - Bench run ``mixed`` and the project's throughput check, which fails
       at 716.
   * - R20
     - The architecture has the node that reads a hop count of zero
       execute a command and every other node forward the word unchanged.
       Built so, a command for a later engine never reaches a count of
       zero, and a bench written from the same sentence passes.
     - High
     - A command with hop zero is executed here, any other command passes
       with its hop count less one, and a reply passes unchanged.
     - Every forwarded word is checked against its hop rule in the ring
       runs, with words of hop 1, 2 and 31 among them.
   * - R21
     - A flag clear that arrives while an earlier clear or snapshot is still
       crossing to ``core_clk`` either vanishes behind a reply that looks
       successful or rewrites the clear mask while ``core_clk`` samples it.
     - Medium
     - While the handshake is busy, a new snapshot or clear is dropped, the
       crossing data stays stable and the reply has ``not_ready`` set, so
       that software retries.
     - Back-to-back clears of two flags, and a snapshot followed at once by
       a clear (bench run ``ring``), at the run's core clock and again with
       ``core_clk`` at 5 ns. Only the slower clock catches a node that loads
       the mask of a dropped clear, which now fails the ``ring`` run (run
       K1).

2 Lane Done Flags That Toggle
=============================

Release 1.2 changes ``lane_done[k]`` from a pulse of one core cycle into a
flag that changes once a page, so that a receiver on ``ring_clk`` sees every
page end. The change alters the interface, so it was reviewed against the
requirements and the plan before its patch was written, in the same way as
the architecture. The reviewer read the RTL, the bench's checks of
``lane_done``, the flow's constraints and layout F7's netlist, and ran no
simulation. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A flag stands at 1 and ``core_rst_n`` asserts. The flag falls at the
       next ``core_clk`` edge, and a receiver with two flip-flops and an
       edge detector counts a page end that never happened. Whether the
       flag stood at 1 depends on the history, so the receiver cannot tell
       this change from a real one. A receiver that resets its reference to
       0 in a ring reset does the same when the flag is at 1.
     - High
     - The Interface Description (section 7.1) gives the reset value and
       the receiver: two synchronizing stages, a third stage, a reference
       that follows it, and a mask from the receiver's own two-flop copy of
       ``core_rst_n``. The third stage makes the reset's change reach the
       comparison no earlier than the mask. The stages have no reset.
     - Bench runs ``core_reset`` and ``ring_reset`` of the patched bench,
       with a model receiver on ``ring_clk`` for every lane whose count is
       compared with the page ends.
   * - E2
     - In mode shift the flags are scan flip-flops (``lane_done[0]`` is the
       last of chain 3), so they carry shift data, and a core reset with ``scan_en`` high
       does not clear them. After test they hold scan data until a core
       reset with ``scan_en`` low. The capture value is now the flag XOR
       the lane's end pulse.
     - Low
     - The Interface Description states that the flags are undefined in
       test mode and until a core reset with ``scan_en`` at 0, and the
       integration notes tell the receiver to ignore them in test.
     - The project's scan shift check on both ECO layouts.
   * - E3
     - Two ends of one lane can come 7 core cycles apart (7.8 ns) on lanes
       0 and 1 and 8 on lane 2: a one-beat page whose descriptor breaks a
       rule, accepted while the lane ends its previous page. A receiver on
       the 4.0 ns ring clock needs each level to last about 4.1 ns.
     - None
     - The margin is 3.7 ns. The Interface Description gives the interval
       and its case.
     - Bench assertion on the interval between two changes of one flag,
       with the smallest interval printed as a figure. Run ``malformed``
       reaches 7 cycles on lanes 0 and 1 and 10 on lane 2.
   * - E4
     - The bench treats the flag as a pulse. It fails at the first end with
       "high for more than one cycle" and counts only rising edges, so
       every second end is missed, and its checks against the pages and
       the ring node's counters fail.
     - Medium
     - The bench patch counts changes, keeps the reset checks and adds the
       model receiver.
     - Every run of the patched bench.
   * - E5
     - The Interface Description and the Specification still call the flag
       a pulse, and nothing lists the crossing from ``lane_done`` on
       ``core_clk`` to a receiver on ``ring_clk`` at the chip.
     - Medium
     - Both documents are rewritten, and the integration notes list the
       crossing and the receiver. The 500 ps output delay stays.
     - This review of the release 1.2 documents.
   * - E6
     - An XOR placed at the register's D pin after the reset gate
       (``D = Q ^ (pulse & !reset)``) keeps a flag at 1 through a core
       reset.
     - Low
     - The spare XOR2 takes the end pulse and the flag's value from its
       inverter, and drives the pulse input of the existing AND2 whose
       other input is the reset term.
     - Equivalence of each ECO netlist with the patched RTL, and the reset
       runs on the ECO netlists (gate-level simulation in sign-off).

3 Held Reads and Four-Stream Page Length
========================================

Release 1.3 mends two faults that break the Carbondale-EDEC Interface
Description with legal input (Carbondale-EDEC Specification, section 15).
Before the patch was written, the ring node's read path was read for every
state in which a held read can reply, and the distributor's descriptor
checks were compared rule by rule with the first table of the Interface
Description, section 6, and with the reference model's rule list. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A held read in the ring cycle after the synchronised acknowledge
       arrives replies with ``not_ready`` clear and ``data`` at zero,
       because the copy-pending term ends there and the copy is marked
       valid one edge later. Software that retries on ``not_ready`` takes
       the zero as a counter value or as no error.
     - High
     - The copy-pending term is the request alone, which falls at the edge
       that marks the copy valid.
     - Run ``ring`` of the patched bench: a held read or STATUS at each
       ring edge after a snapshot and after clears of zero, of one flag and
       of all flags, at 16 placed phases of the two clocks.
   * - H2
     - The other states with no copy valid and ``not_ready`` clear are
       before the first snapshot, after a ring reset and after a core
       reset, and a held read then returns zero.
     - None
     - The Interface Description, sections 8.3 and 9, states each case.
     - Runs ``ring``, ``core_reset`` and ``ring_reset``.
   * - H3
     - A four-stream page with fewer than 6 literals passes the descriptor
       checks. Stream 3 then decodes ``L - 3S`` literals, negative for
       ``L`` of 1, 2 and 5, and writes past the page's place in the output
       buffer over a page that the lane holds, or the page leaves as valid.
     - High
     - The rule ``lit_mode == 3`` and ``lit_count < 6`` joins the
       descriptor checks.
     - Runs ``malformed`` (pages of ``L`` = 0 to 5 alone, small and full
       streams) and ``overlap`` (the same behind a held page of the lane).
   * - H4
     - Every other descriptor and framing rule of the Interface
       Description, section 6, has its term in the checks or in the
       sequencer's ``tlast`` tests.
     - None
     - None.
     - The existing ``malformed`` suite. The rules were compared by reading
       and not probed again by new simulation.
