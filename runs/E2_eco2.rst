.. ====================================================================
.. E2_eco2.rst    ECO 2 layouts of both revisions and their checks
.. ====================================================================

=============================================================
Layouts EA2 and EB2: ECO 2, Held Reads and Four-Stream Length
=============================================================

1 Runs
======

ECO 2 mends two faults of release 1.2 at the ports (Carbondale-EDEC
Specification, section 15). The runs of this record are listed below. All
ran on a replaced machine whose build folder started empty, after the
base and ECO 1 layouts had been rebuilt from commit ac1ba64 (run RB10).

======  ==========================================================================
Run     Content
======  ==========================================================================
RB10    ``make final``, ``make eco-final`` and the revision B targets at ac1ba64:
        F7, RB4, EA1 and EB1 again; EA1's and EB1's final DEFs are byte for byte
        SO9's (SHA-256 d8f25b518c4a1530... and 7233e73d4b3235e5...)
EA2     ``make eco-final ECO_NUMBER=2`` on EA1: nine spare gates connected, one pin
        moved, 27 nets rerouted, final report and GDS of the variant ``eco2``
EB2     The same on EB1, 28 nets rerouted
B10     The patched bench: all twelve runs on the patched RTL and on release 1.2's
W4      ``signoff run --only equiv,frozen,goals`` on EA2 and EB2
W5      ``signoff run --only slack,electrical,clocks`` on EA2 and EB2
EC2     The own checks of both ECO 2 layouts (``make eco-check-*``), the spare
        check's self-test on EA2
DR2     ``signoff run --only drc`` on EA2 (DR2B: EB2), the default draw
V6      ``make views`` of EA2 and EB2
R10     ``signoff run --record`` on EA2 (R10B: EB2) with the checks that give the
        recorded figures
======  ==========================================================================

2 Edits
=======

The edits are a small netlist in ``eco/eco2_edits.txt``, which
``flow/eco_netlist.tcl`` reads on the final database of ECO 1. The gates
were derived from layout EA1's netlist (written from its database by
``flow/write_netlist.tcl``). The rule check's register ``rule_error`` is
written through ``OAI21 _5779_`` from ``AO32 _5641_``, whose AND term
joins the rules that a page meets, and its enable (CHECK and not the
second step) is the AND4 ``_4343_``. A truth table over the 15 descriptor
bits that the rule reads found no existing net for ``lit_count < 6`` or for
any run of high bits being zero, and one useful term, the AND4 ``_4574_``
of bits 8 to 11 being zero. Nine gates therefore give ``(lit_mode != 3) |
(lit_count >= 6)``, and the AO22 that ends them replaces the AO32's third
input by that input ANDed with the result. A brute-force check over all
32,768 values of the mode and count matched the gates with the patched
rule before the run, and the equivalence check then proved each ECO
netlist equal to the patched RTL's (W4).

In the ring node, the AO32 ``_4531_`` forms ``not_ready`` of a held read
as ``held & request & !acknowledge_seen | held & core_in_reset``. Its
third input is moved from the acknowledge's inverted output to the request
net that its second input already takes, which gives ``held & request``.

The spares, their distances and the masks are in the Specification,
section 15.3. ``scripts/eco_masks.py`` found components, pins and supply
nets equal to ECO 1's layout, 18 nets changed and 9 added in EA2, 19 and 9
in EB2, and no change outside the edit record. The router's own report of
the ECO route has no marker in either revision.

3 Paths
=======

The flow's timing of the changed nets (``flow/eco_paths.tcl``) gave the
worst slack through them below.

========  =============================================  ==========  ==========
Revision  Path                                           Setup (ps)  Hold (ps)
========  =============================================  ==========  ==========
A         descriptor stage to ``rule_error``             588.5       81.9
A         ``request`` to its own register and the ring   852.0       57.1
B         descriptor stage to ``rule_error``             524.1       101.2
B         ``request`` to its own register and the ring   792.8       75.5
========  =============================================  ==========  ==========

The sign-off command's timing on EA2 and EB2 (W5) is that of ECO 1's
layouts within 0.1 ps: setup +42.8 and +52.2 ps at SS, hold +2.0 and +9.2
ps at FF. Revision A's hold falls from 2.074 to 2.032 ps, on the table
bank's write data as before, not on a changed net.

4 Bench
=======

B10 ran every run of the patched bench on the patched RTL and on release
1.2's. All twelve pass on the patched RTL. On release 1.2's RTL, run
``ring`` fails with ``held read of 14 at ring edge +3 replies 00000000 with
not_ready clear, the copy is 00003dc4``, and runs ``malformed`` and
``overlap`` fail on the first four-stream page of 0 literals, which leaves
as a valid empty page (``tuser 0``), and in ``overlap`` on the held page,
whose literals are overwritten. Each fault was also seen alone, with the
other module mended. The other nine runs pass on release 1.2's RTL. The
sign-off command's bench check passed on the patched sources, 16 of 16
items, in 938 s, most of it the build of the bench.

The new tests have these weaknesses:

- STATUS alone cannot show the held-read fault, because the faulty reply and
  a STATUS read never share a ring cycle. The copy's value shows it.
- A copy of all flags cleared reads zero, so ERROR_FLAGS cannot tell the
  faulty reply from the copy. COUNTER 0x14 is read for that case.
- Six of the twelve cases behind a held page pass on release 1.2's RTL,
  because the old RTL ends those pages in a decoding error with the held
  page intact. The other six and all twelve cases alone fail there.
- Nine of the twelve cases alone fail on release 1.2's RTL only through the
  bound on the error page's delay (26 cycles, from the drain's token
  round trips). The patched RTL leaves 7 cycles of margin under it, and 10
  under the bound of 30 behind a held page.
- The clock phases of the held-read trials are placed by stretching one low
  phase of ``core_clk``, which the RTL does not notice.

5 Checks
========

Every own check passed on both ECO 2 layouts (EC2): floorplan, skew, SLVT
share, four states, scan shift of 23 chains, spares (12 in use, exactly
those of both edit records) and the router's rule check over the die, 0
markers with the 27 and 28 rerouted nets and 9 spares of ECO 2. The spare
check's self-test on EA2 caught 4 of 4 bad inputs, among them a spare of
ECO 2 with its output opened. The frozen check passed against ECO 1's
final DEFs (3 and 4 items), and the goals of cells added, removed, moved
and resized were 0, with 27 and 28 nets rerouted (W4).

6 DRC windows
=============

The default draw of the drc check (DR2, DR2B) passed. ``scripts/drc_windows.py``
with ECO 2's edit record counts the windows that hold the rerouted nets'
wire. These nets include the sources of the gates, whose whole wire was
rerouted, so they reach windows far from the spares.

========  ========  =============  =====================
Layout    Windows   Drawn, clean   Not drawn (wire)
========  ========  =============  =====================
EA2       21        8              13 (276.3 um)
EB2       27        11             16 (393.6 um)
========  ========  =============  =====================

No further seed was run on ECO 2's layouts, so those windows have not been
checked by the deck. The router's rule check over the whole die stands in
(EC2), and the item stays in ``signoff/pending``.
