# Carbondale-EDEC

Carbondale-EDEC is the entropy decoder of a data-center compression offload
chip. It takes 4 KB Zstandard-class pages as AXI4-Stream packets (a
descriptor, the decode tables already built, and the entropy-coded
payload), decodes them in three lanes at one symbol per cycle each, and
returns literals and 40-bit sequence records in packet order on a 256-bit
literal stream and a 128-bit sequence stream. A register-ring node on its
own clock holds lane enables, error flags and counters. The block is
implemented on ASAP7 at 0.9 GHz with nine SRAMs and about 65,000 cells
(78,206 after layout), in two revisions of one scan netlist: revision A
(level `edec`, 278.316 x 233.280 um) and revision B (level `edec_revb`,
278.316 x 207.360 um), which gives up a full-width strip along the north
edge. Both revisions carry 96 islands of spare cells (1,248 cells) in
their base layers, so that a late change can be made in metal alone. The
first such change, ECO 1, makes each `lane_done` output a flag that
toggles once a page instead of a one-cycle pulse, with one spare XOR2 a
lane, on release 1.1's layouts of both revisions (levels `edec_eco1` and
`edec_revb_eco1`). It is the content of release 1.2 (commit 759d540,
signed off by run SO8). ECO 2, on release 1.2's layouts, keeps a read of a
held register not ready until the copy is valid and ends a four-stream
Huffman page of fewer than 6 literals in error, with nine spare gates and
one moved pin a revision (levels `edec_eco2` and `edec_revb_eco2`). It is
the content of release 1.3 (commit 0020acd, signed off by run SO10).

![Revision A, layout F7: standard cells coloured by unit, with the spare cell islands, the SRAMs and the pins](runs/F7_units.png)

## Releases

Each release is one `make signoff` from a clean checkout of its commit
with the sign-off command's release bars. The commits are tagged `v1.0`,
`v1.1`, `v1.2` and `v1.3` where the repository carries its tags.

| Version | Commit | Signed off by | Layouts | What changed |
|---|---|---|---|---|
| 1.0 | 36412be | SO6 ([record](runs/SO6_release.rst)) | F6, RB3 | First release of both revisions |
| 1.1 | b119ec5 | SO7 ([record](runs/SO7_release.rst)) | F7, RB4 | 96 islands of spare cells in both revisions, their check in `make signoff` and CI; RTL and floorplan unchanged |
| 1.2 | 759d540 | SO8 ([record](runs/SO8_release.rst)) | F7, RB4 and ECO layouts EA1, EB1 | ECO 1: `lane_done` flags that toggle, in metal alone on 1.1's base layers, as a patch in eco/ and a script on the routed databases |
| 1.3 | 0020acd | SO10 ([record](runs/SO10_release.rst)) | F7, RB4, EA1, EB1 and ECO 2 layouts EA2, EB2 | ECO 2: held reads not ready until the copy is valid, and the four-stream rule L >= 6 in the descriptor checks, in metal alone on 1.2's layouts |

Release 1.0 still builds from its commit: a clone of 36412be rebuilt its
synthesis and placement (run P10), and the placed DEF is byte for byte
layout F6's. The hand-off views of release 1.1 (run V4) were written with
the view check of commit a206cac, which holds OpenSTA's reading of mode
shift's SDC to a lower bound. The commits after b119ec5 change only that
check, the documents and the run records, none of which the layout, the
sign-off runs or the own checks use. Release 1.2 builds the four levels
from commit 759d540 (run SO8, 196 minutes). The commits after it add the
router's rule check over the ECO layouts (`make eco-check-drc`, run ED1)
to the ECO's own checks and to `make signoff`, the pending row of the
ECO's DRC windows, CI's report of free disk space, and the run records
and documents; the layouts, the
sign-off configurations and the other checks are as SO8 ran them. On a
replaced machine, run SO9 repeated `make signoff` with the release bars
from a clean checkout of commit 9e44578, with the sign-off command's
version 1.6d: SIGNOFF PASS on all four levels in 133 minutes, every
figure equal to SO8's, and the router's rule check over both ECO layouts
clean ([runs/SO9_repeat.rst](runs/SO9_repeat.rst), excerpts in
[runs/signoff_SO9/](runs/signoff_SO9/)).

Release 1.3 is commit 0020acd. Its `make signoff` (run SO10, 84
minutes) built all six layouts from a clean checkout and signed off the
two ECO 2 levels, which are the release's content, with the release bars.
The base and ECO 1 levels were not signed off again in SO10: their
configurations, the sources that they read and their layouts are those
of release 1.2, SO10 rebuilt F7, RB4, EA1 and EB1 byte for byte as SO9 had (SHA-256 of the final DEFs in [runs/SO10_release.rst](runs/SO10_release.rst)), and they were last signed off by SO9 at
commit 9e44578. `make signoff SIGNOFF_STAGES="base eco1 eco2"` signs off
all six levels.

The lock check compares the sign-off limits with the locked copy that is
kept outside the repository. In a checkout without that copy beside it,
the check has nothing to compare and is not applicable, so each level
passes one check fewer (28, 29, 29, 29, 29 and 29 in place of 29, 30, 30,
30, 30 and 30).

## Targets and results

The table gives each target of the specification against the figures of
all six levels and the runs that made them. Runs are listed in
[runs/runs.csv](runs/runs.csv), with a record of each that decided
something, and the sign-off figures of all six levels are in
[runs/signoff.csv](runs/signoff.csv), written by runs R7 and R7B for the
base levels, R9 and R9B for the ECO 1 levels and R10 and R10B for the
ECO 2 levels. The figures of the base and ECO 1 levels come from commit
759d540 and run SO8, the release run of 1.2, which built both revisions
and both ECO 1 layouts to GDS (F7, RB4, EA1 and EB1), ran those four
sign-off levels with the release bars and every own check
([runs/SO8_release.rst](runs/SO8_release.rst), excerpts of the reports in
[runs/signoff_SO8/](runs/signoff_SO8/)); run SO9 (commit 9e44578, a clean
checkout on a replaced machine) gave every one of them again. The figures
of the ECO 2 levels come from commit 0020acd and run SO10, the release run
of 1.3, which built all six layouts to GDS, ran the two ECO 2 levels with
the release bars and every own check of their layouts
([runs/SO10_release.rst](runs/SO10_release.rst), excerpts in
[runs/signoff_SO10/](runs/signoff_SO10/)); where the Run column names SO8
and SO10, SO8 gave the first four columns of figures and SO10 the ECO 2
columns. Both record checks found every figure equal to runs/signoff.csv.
The ECOs themselves are recorded in [runs/E1_eco1.rst](runs/E1_eco1.rst)
and [runs/E2_eco2.rst](runs/E2_eco2.rst). The last column of figures is
release 1.0's (run SO6), for comparison.

All six levels passed the whole sign-off command with SIGNOFF PASS under
the release bars: `edec` (revision A), `edec_revb` (revision B),
`edec_eco1` and `edec_revb_eco1` in SO8 and again in SO9, and `edec_eco2`
and `edec_revb_eco2`, release 1.3's, in SO10. Every own check of the six
layouts passes except the throughput on mixed page sizes, which stands in
[signoff/pending](signoff/pending), so the block is **not signed off on
that item**. The DRC windows that hold the ECOs' rerouted wire were mostly
not drawn by the sign-off command's drc check; that item stands in
signoff/pending as a tool item, with the router's rule check standing in
(see Status).

| Target | Specification | Revision A (`edec`) | Revision B (`edec_revb`) | A after ECO 1 (`edec_eco1`) | B after ECO 1 (`edec_revb_eco1`) | A after ECO 2 (`edec_eco2`) | B after ECO 2 (`edec_revb_eco2`) | Run | Release 1.0 (A / B) |
|---|---|---|---| --- | --- | --- | --- |---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, 1.111 ns | slack >= 0 | +42.8 ps | +52.2 ps | +42.8 ps | +52.2 ps | +42.8 ps | +52.2 ps | SO8, SO10 | +38.4 / +51.7 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +2.1 ps at FF | +9.2 ps at FF | +2.1 ps at FF | +9.2 ps at FF | +2.0 ps at FF | +9.2 ps at FF | SO8, SO10 | +4.2 / +9.3 ps |
| Skew of core_clk registers | 80 ps | 31.7 ps (own check 34.6 ps) | 29.8 ps (own check 32.3 ps) | 31.7 ps (own check 34.6 ps) | 29.8 ps (own check 32.3 ps) | 31.7 ps (own check 34.6 ps) | 29.8 ps (own check 32.3 ps) | SO8, SO10 | 22.9 / 30.7 ps |
| Clock insertion delay | recorded | 395 ps at SS in mode shift, 366 ps in func | 387 ps at SS in mode shift, 358 ps in func | 395 ps at SS in mode shift | 387 ps at SS in mode shift | 395 ps at SS in mode shift | 387 ps at SS in mode shift | SO8, SO10 | 384 / 386 ps in shift |
| Clock-pin slew at TT | 60 ps | 27.4 ps | 30.1 ps | 27.4 ps | 30.1 ps | 27.4 ps | 30.1 ps | SO8, SO10 | 27.2 / 36.3 ps |
| Port budgets (450, 500, 2,000 ps) | as written | sdc and constrained checks pass | sdc and constrained checks pass | pass | pass | pass | pass | SO8, SO10 | pass / pass |
| Static IR drop per rail | 2% | 1.72% (12.1 mV) | 1.67% (11.7 mV) | 1.72% | 1.67% | 1.72% (12.1 mV) | 1.67% (11.7 mV) | SO8, SO10 | 1.72% / 1.78% |
| Power on the sustained workload | recorded | 85.0 mW (62.5 mW in SRAMs) | 84.7 mW (62.5 mW in SRAMs) | 85.0 mW | 84.7 mW | 85.0 mW (62.5 mW in SRAMs) | 84.7 mW (62.5 mW in SRAMs) | SO8, SO10 | 84.4 / 84.0 mW |
| Die area | A 65,000 um2, B 57,950 um2 | 64,925.6 um2 | 57,711.6 um2 | same | same | same | same | SO8, SO10 | same |
| Die width over height | A 1.15 to 1.25 | 1.193 | 1.342, revision A's width | same | same | same | same | SO8, SO10 | same |
| Utilization | A 50%, B 56% | 49.9% at the floorplan, 51.0% placed, 52.1% routed (50.8% and 51.9% without the spares) | 56.2% at the floorplan, 57.6% placed, 58.8% routed (57.4% and 58.6% without the spares) | same placement | same placement | same placement | same placement | SO8, SO10 | 51.9% / 58.5% routed |
| Revision B's logic and pin order | revision A's | - | frozen check passes | - | frozen check passes (base layers, pins, outline, pin order) | - | frozen check passes against EB1 (base layers, pins, outline, pin order) | SO8, SO10 | pass |
| Revision B's pins against revision A's | west and east in place, north moved down | - | 259 west and 427 east in place, 153 north moved down 25.92 um | - | pass against EA1 | - | pass against EA2 | SO8, SO10 | same |
| DRC and LVS | clean | clean (DRC on 135 of 672 windows with 41.5% of the signal wire; 262 windows with 72.7% with seeds 2 and 3) | clean (DRC on 118 of 588 windows with 37.4% of the signal wire; 240 windows with 68.0% with seeds 2 and 3) | clean (DRC on 135 of 672 windows; with fifteen further seeds 425 windows with 93.7% of the signal wire, and 24 of the 30 windows that hold ECO wire; the router's rule check over the die 0 markers) | clean (DRC on 118 of 588 windows; with fifteen further seeds 402 windows with 94.6%, and 19 of the 22 that hold ECO wire; the router's rule check 0 markers) | clean (DRC on 135 of 672 windows, 8 of the 21 that hold ECO 2's wire; with seed 3, run DE1, 16 of the 21; the router's rule check over the die 0 markers) | clean (DRC on 118 of 588 windows, 11 of the 27 that hold ECO 2's wire; with seed 2, run DE1B, 17 of the 27; the router's rule check 0 markers) | SO8, D5, DS1, DS2, DC1, DC1B, ED1, SO10 | clean |
| SLVT share of cells | 32% | 2.88% | 6.28% | 2.88% | 6.28% | 2.88% | 6.28% | SO8, SO10 | 2.16% / 4.15% |
| Idle over full-load standard-cell power | 15% | 14.8% | 14.4% | 14.8% | 14.4% | 14.8% | 14.4% | SO8, SO10 | 12.8% / 12.7% |
| Scan chains | every chain shifts | 23 chains, 13,643 flip-flops (96 spare flip-flops outside) | 23 chains, 13,643 flip-flops (96 spare flip-flops outside) | 23 chains | 23 chains | 23 chains | 23 chains | SO8, SO10 | 23 chains |
| Control outputs after reset | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown | SO8, SO10 | none |
| Gate simulation of both netlists | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24, ECO 2's tests among them | 24 of 24 | SO8, SO10 | 24 of 24 |
| Spare cells | every island present, placed, tied, clocked, unused, within 24 um of every placed cell | 96 islands, farthest cell 21.8 um | 96 islands, farthest cell 21.0 um | 3 XOR2 in use as the edit record lists, all others unused | 3 XOR2 in use as the edit record lists, all others unused | 12 in use (3 XOR2 of ECO 1, 9 gates of ECO 2) as the two edit records list, all others unused | 12 in use as the two edit records list, all others unused | SO8, SO10 | none |
| Sustained symbols per 1,000 cycles per lane | 800 | 865 | 865 (same RTL and bench) | 865 | 865 | 865 | 865 | SO8, SO10 | 865 |
| Mixed page sizes, symbols per 1,000 cycles per lane | 800 | 716 (open; at most 746.9 for any schedule) | same RTL | decoding unchanged | decoding unchanged | not run on the patched RTL | not run on the patched RTL | SO8, T1, SO10 | 716 |
| Lines and branches covered | 90% | 99.7% and 99.1% | same RTL and bench | 99.7% and 99.1% | same RTL and bench | 99.7% and 99.1% (patched RTL and bench) | same RTL and bench | SO8, SO10 | same |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 80% | same RTL and bench | 93.3%, 80% | same RTL and bench | 93.3%, 80% (patched RTL and bench) | same RTL and bench | SO8, SO10 | same |
| Cells | about 50,000, at most 100,000 | 64,766 synthesized, 78,206 placed | 80,041 placed | 78,206 placed, none added | 80,041 placed, none added | 78,206 placed, none added | 80,041 placed, none added | SO8, SO10 | 76,656 / 78,527 placed |
| ECO: cells added, removed, moved, resized | none | - | - | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 by ECO 2 against EA1 | 0, 0, 0, 0 by ECO 2 against EB1 | R9, R9B, R10, R10B; goals pass in SO8 and SO10 | - |
| ECO: nets rerouted | the nets of the edit record (ECO 1: 12; ECO 2: at most 27 and 28) | - | - | 12 | 12 | 27 by ECO 2 (the nets of its edit record) | 28 by ECO 2 | R9, R9B, R10, R10B; goals pass in SO8 and SO10 | - |
| ECO: masks touched | as few as the router allows | - | - | 13 (M1 to M7, V1 to V6) | 11 (M1 to M6, V1 to V5) | 13 by ECO 2 (M1 to M7, V1 to V6) | 13 by ECO 2 (M1 to M7, V1 to V6) | EA1, EB1, EA2, EB2 | - |

## Status

Closed: the specification (doc/), the reference model and its cases, the
RTL at three lanes with two pages in each output buffer, the self-checking
testbench, constraints of modes func and shift, synthesis, the layout flow
to GDS with 23 scan chains for both revisions, revision B laid out from
revision A's scan netlist with its logic and pin order frozen, 96 islands
of spare cells in both revisions with their own check, the hand-off views
of both revisions with stand-alone SDC (`make views`, runs V2, V3 and V4), the
integration notes, the project's own checks (utilization, skew and
insertion delay, SLVT share, idle power, four states, scan shift, spare
cells, mixed-page throughput with its bound, pins of revision B against
revision A), each seen to fail on a bad input
([runs/checks.rst](runs/checks.rst)), the DRC draws of further seeds on
both layouts, one `make signoff` from a clean checkout with SIGNOFF PASS
on every level that it signs off under the release bars for each release
(SO6, SO7, SO8 and SO10), releases 1.0 to 1.3, and CI with coverage.

Release 1.2, ECO 1 (Carbondale-EDEC Specification, section 14): the
change is specified (Interface Description, section 7.1) and reviewed
([doc/design_review.rst](doc/design_review.rst), section 2); the RTL and
bench change is a patch in eco/ that make applies to a copy; the ECO stage
connects three spare XOR2 cells on each revision's final database and
reroutes the 12 touched nets alone (layouts EA1 and EB1); levels
`edec_eco1` and `edec_revb_eco1` have their own configurations, frozen
tables and goals; every own check runs on both ECO layouts; `make
signoff` runs the two revisions' chains side by side with their ECO
levels; CI applies the patch and runs the bench through the sign-off
command; `make views` writes the ECO layouts' views (run V5), which are
release 1.2's. Run SO8, one `make signoff` from a clean checkout of
commit 759d540 with the release bars, gave SIGNOFF PASS on all four levels
in 196 minutes, with the two chains side by side on 15 cores, and every
own check passed but the mixed-page throughput. The record of the ECO is
[runs/E1_eco1.rst](runs/E1_eco1.rst), and that of the release run
[runs/SO8_release.rst](runs/SO8_release.rst).

Release 1.3, ECO 2 (Carbondale-EDEC Specification, section 15): a read
of a held register now replies `not_ready` until the copy is valid, in
every ring cycle after a snapshot or a flag clear, and a four-stream
Huffman page of fewer than 6 literals ends in error without decoding
(Interface Description, sections 6 and 8.3). Every other descriptor rule
of section 6 was compared with the distributor's checks and has its term
there (design review, section 3). The RTL and bench change is a second
patch in eco/, applied after ECO 1's to a copy; the bench gains held reads
at every ring edge after a snapshot and after clears (run `ring`), and
four-stream pages of L = 0 to 5 alone (run `malformed`) and behind a held
page of the same lane (run `overlap`), which fail on release 1.2's RTL and
pass on the patched RTL (run B10). The ECO stage connects nine spare gates
and moves one pin on each revision's ECO 1 database and reroutes 27 nets
in revision A and 28 in revision B (layouts EA2 and EB2), which the
equivalence check proves equal to the patched RTL (run W4). Levels
`edec_eco2` and `edec_revb_eco2` have their own configurations, frozen
tables that start at ECO 1's final DEFs, and goals; `make views` writes
their views (run V6), which are release 1.3's. Run SO10, one `make signoff` from a clean checkout of commit 0020acd with the release bars, built all six layouts and gave SIGNOFF PASS on both ECO 2 levels (30 checks passed each) in 84 minutes, and every own check of both ECO 2 layouts passed but the mixed-page throughput. The record
of the ECO is [runs/E2_eco2.rst](runs/E2_eco2.rst), and that of the
release run [runs/SO10_release.rst](runs/SO10_release.rst).

Documents after release 1.3 (commit 7cb5728; no RTL or layout changed,
so release 1.3's figures stand): the Interface Description,
section 7, gives the cycle in which the lane is chosen behind another
packet as the distributor's sequencer makes it (five cycles after a
descriptor alone's choice; for other packets that break no rule, the later
of `TB + 2 * PB + 4` cycles after their choice and three to six after their
last beat; two cycles after the beat with `tlast` leaves the input
registers for a packet that breaks a rule), and the Specification, section
15.1, states what release 1.3 does. These cycles were derived by reading
the sequencer's states in the RTL and are checked by a bench of the
distributor alone (`make choice-check`, in CI since commit 2175a44): with
seed 1, 4,000 random packets, among them packets that break a descriptor
or framing rule and streams with and without gaps, give no miss (run LC1),
and its self-test fails on the earlier statement (371 misses). The bench
holds lanes free and the order open, so it checks the pass of the packet
ahead and not the choice's wait for a free lane.

Open for releases 1.2 and 1.3, with its row in
[signoff/pending](signoff/pending) (`eco_drc_windows`, a tool item): the
DRC windows that hold the ECOs' rerouted wire. The sign-off command's drc check runs the deck on a draw of
a fifth of the die's windows, weighted by signal wire, and takes no list of
windows. Its draw in SO8 and, with version 1.6d of the command, in SO9
(the same as in R9 and R9B) holds 6 of the 30 such windows of EA1 and 2
of the 22 of EB1. Runs of the drc check alone with further seeds, chosen
from the draws of seeds 1 to 35 (runs DW1 and DW2) so as to reach every
window that any of them draws, raised that to 24 of 30 and 19 of 22, all
clean (seeds 3, 8, 11, 12, 18 and 19 on EA1, and 2, 5, 9, 13, 15 and 26
on EB1, runs DS1 and DS2, run again in DC1 and DC1B). Six windows of EA1
and three of EB1, at the north-east of the die with little signal wire,
are in no draw of seeds 1 to 44 (runs DW2, DC1 and DC1B). Standing in, the router's rule check over the
whole die of both ECO layouts finds no marker (`make eco-check-drc`, runs
ED1 and SO9, seen to fail when a spare in use is moved), but its rules are the
router's, not the deck's, so the ECO's wiring in those nine windows **has not been
checked by the deck** ([runs/E1_eco1.rst](runs/E1_eco1.rst), section 6).
On ECO 2's layouts EA2 and EB2 the default draw (runs DR2, DR2B and SO10)
holds 8 of the 21 windows with ECO 2's rerouted wire on EA2 and 11 of the
27 on EB2; one further seed each (seed 3 on EA2, run DE1, and seed 2 on
EB2, run DE1B, both clean) raised that to 16 of 21 and 17 of 27. The
other 5 and 10 windows **have not been checked by the deck**; the router's
rule check over both dies finds no marker (SO10)
([runs/SO10_release.rst](runs/SO10_release.rst), section 4).

Open, with its figure in [signoff/pending](signoff/pending): the throughput
on mixed page sizes. The bench run `mixed` gives 716 symbols per 1,000
cycles and lane against 800. Its lane cycle account (run T1) shows that no
schedule of its 12 pages can exceed 746.9 with the lane's memories as
built, because a lane loads its next page only after it has decoded the
current one and two lanes idle at the end behind a long page, so neither
the distributor nor more output buffering can close it and the RTL stays
frozen (Carbondale-EDEC Specification, section 4.4). The block is **not
signed off on this item**. Six mutants survive and are answered with the
tests tried in [runs/F1_function.rst](runs/F1_function.rst) and
[runs/F5_frozen_layout.rst](runs/F5_frozen_layout.rst). The DRC check
draws windows of the die. On release 1.2's layouts EA1 and EB1, sixteen
draws a level (SO9's and fifteen further seeds, runs DC1 and DC1B, all
clean) have checked 425 of revision A's 672 windows (93.73% of its signal
wire) and 402 of revision B's 588 (94.63%); the other 247 and 186
windows, which hold the least signal wire, have not been checked by the
deck ([runs/DC1_drc_seeds.rst](runs/DC1_drc_seeds.rst)). On release 1.1's
layouts F7 and RB4, 262 of revision A's windows (72.7%) and 240 of
revision B's (68.0%) have been drawn (run D5). The SRAM views are typical only, so the timing
views and every figure at SS and FF rest on estimates at the SRAM pins
([doc/integration.rst](doc/integration.rst)).

Weaknesses of releases 1.1 to 1.3: the spare flip-flops, clocked on the ungated
tree, take the idle ratio to 14.8% in revision A against the limit of
15%, and hold at FF in revision A is met by 2.1 ps (2.0 ps after ECO 2),
so a metal change that adds clocked logic or loads an SRAM input has
little room on either ([runs/F7_spare_cells.rst](runs/F7_spare_cells.rst)).
Neither ECO changes the idle figure. The shortest interval between two changes of one lane's
flag is 8 core cycles on lane 2 by derivation, but the bench reaches only
10 there (7 on lanes 0 and 1, as derived), and the receiver's counts of
masked and dropped page ends come from the bench's own model of the
receiver ([runs/E1_eco1.rst](runs/E1_eco1.rst)). ECO 2's bench tests have
these weaknesses ([runs/E2_eco2.rst](runs/E2_eco2.rst), section 4): a
STATUS read alone cannot show the held-read fault, which only the held
copy's value shows; six of the twelve four-stream cases behind a held page
pass on release 1.2's RTL, which ends them in a decoding error with the
held page intact; nine of the twelve cases alone fail on release 1.2's RTL
only through the bound on the error page's delay (26 cycles, with 7 cycles
of margin on the patched RTL); and the clock phases of the held-read
trials are placed by stretching one low phase of `core_clk`.

RTL freeze: the RTL is frozen at commit 8a11d93, and rtl/ has not changed
since; the ECOs change the RTL only in patched copies that make builds
from eco/. The layout repair keeps the netlist's logic since commit df0d39c,
which cost revision A 27 ps of setup slack at the end of the flow (layouts
F5 and F6, [runs/F6_RB2_revisions.rst](runs/F6_RB2_revisions.rst)).

## Use

`make ci` runs every check of a landing: the model tests, the case files,
the bench with coverage and mutants through the sign-off command,
synthesis, placement of both revisions, the floorplan check and its
self-test, the spare cell check of both placed revisions and its
self-test, the pin comparison of the two revisions and its self-test,
equivalence of the placed netlist, the early sign-off checks, the
benches of the ECO 1 and ECO 2 patches through the sign-off command, and
the lane choice bench (`make choice-check`) and its self-test.
`.ci/run` installs what it needs and calls `make ci`. `make signoff`
builds both revisions to GDS with their ECO 1 and ECO 2 layouts, runs the
whole sign-off command and every own check on the current release's
levels, `edec_eco2` and `edec_revb_eco2`, and ends with a summary line for
each; `SIGNOFF_STAGES="base eco1 eco2"` signs off all six levels. The two
revisions run side by side, each sign-off run on 7 cores
(`SIGNOFF_ARGS`). From a clean checkout the run of four levels took 196
minutes on 15 cores and 47 GiB (SO8) and 133 minutes on the replaced
machine of the same size (SO9), and the run of release 1.3, six layouts
and the two ECO 2 levels, 84 minutes (SO10). `make eco-final` and
`make revb-eco-final` build the ECO 1 layouts alone, with `ECO_NUMBER=2`
the ECO 2 layouts (after ECO 1's), and `make eco-checks` and `make
revb-eco-checks` run the own checks on them. `make views` writes the
hand-off views of both revisions and of all four ECO layouts into
build/views. `make help` lists the other targets. `make ci` prints the
free disk space where build/ lies at its start and end, and its build
folder takes 2.1 GiB (commit 4ed07fb); a whole `make signoff` leaves
about 18 GiB there (SO10), and each further drc run with a seed 1.2
GiB.

The project needs the installed sign-off command `signoff`; only its
SIGNOFF PASS counts as signed off. The design tools, their versions and
the step each one runs are given in [tools/README.rst](tools/README.rst).
OpenROAD-flow-scripts runs the layout, and build/ holds every result.

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification, interface description, design review, integration notes |
| rtl/ | SystemVerilog of the block, one module a file |
| tb/ | Testbench, the lane cycle account, and simulation models of the SRAMs and the clock gate |
| model/ | Reference model, page parser, own encoder and case generator |
| tests/ | Generated case files of the bench, scan, four-state, power and lane choice benches |
| constraints/ | SDC of modes func and shift and of the layout flow |
| flow/ | Layout settings and scripts of both revisions, views and pictures |
| tools/ | Tool-specific scripts and make includes |
| signoff/ | Sign-off configuration of all six levels, limits and open items |
| eco/ | ECO 1 and ECO 2: the RTL and bench patches and the edit records of the spare cells |
| scripts/ | CI driver, `make signoff` driver and the project's own checks |
| runs/ | Run table, run records, sign-off record and layout pictures |
