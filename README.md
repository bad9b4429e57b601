# Carbondale-EDEC

Carbondale-EDEC is the entropy decoder of a data-center compression offload
chip. It takes 4 KB Zstandard-class pages as AXI4-Stream packets (a
descriptor, the decode tables already built, and the entropy-coded
payload), decodes them in three lanes at one symbol per cycle each, and
returns literals and 40-bit sequence records in packet order on a 256-bit
literal stream and a 128-bit sequence stream. A register-ring node on its
own clock holds lane enables, error flags and counters. The block is
implemented on ASAP7 at 0.9 GHz with nine SRAMs and about 65,000 cells
(76,656 after layout), in two revisions of one scan netlist: revision A
(level `edec`, 278.316 x 233.280 um) and revision B (level `edec_revb`,
278.316 x 207.360 um), which gives up a full-width strip along the north
edge.

![Revision A, layout F6: standard cells coloured by unit, with the SRAMs and the pins](runs/F6_units.png)

## Targets and results

The table gives each target of the specification against the figures of
both revisions and the runs that made them. Runs are listed in
[runs/runs.csv](runs/runs.csv), with a record of each that decided
something, and the sign-off figures of both levels are in
[runs/signoff.csv](runs/signoff.csv). The figures come from commit
36412be and run SO6, one `make signoff` from a clean checkout of that
commit with the sign-off command's release bars, which built both
revisions to GDS (layouts F6 and RB3), ran both sign-off levels and every
own check ([runs/SO6_release.rst](runs/SO6_release.rst), excerpts of the
reports in [runs/signoff_SO6/](runs/signoff_SO6/)). Every figure of SO6
equals the one recorded earlier for the same layouts, revision A's in run
SO4 and revision B's in run SO5.

Level `edec` (revision A) and level `edec_revb` (revision B) both passed
the whole sign-off command with SIGNOFF PASS under the release bars in
SO6. Every own check of both revisions passes except the throughput on
mixed page sizes, which stands in [signoff/pending](signoff/pending), so
the block is **not signed off on that item**.

Release 1.0 is commit 36412be, tagged `v1.0`. Run SO6 is its `make
signoff` from a clean checkout, and `make views` in the same clone (run
V3) wrote the hand-off views of both revisions. Later commits change only
the run records, the README, the integration notes' list of runs and
the script that counts DRC windows, none of which the build reads.

| Target | Specification | Revision A (`edec`) | Revision B (`edec_revb`) | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, 1.111 ns | slack >= 0 | +38.4 ps | +51.7 ps | SO6 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.2 ps at FF | +9.3 ps at FF | SO6 |
| Skew of core_clk registers | 80 ps | 22.9 ps (own check 24.4 ps) | 30.7 ps (own check 31.4 ps) | SO6 |
| Clock insertion delay | recorded | 384 ps at SS in mode shift, 354 ps in func | 386 ps at SS in mode shift, 357 ps in func | SO6 |
| Clock-pin slew at TT | 60 ps | 27.2 ps | 36.3 ps | SO6 |
| Port budgets (450, 500, 2,000 ps) | as written | sdc and constrained checks pass | sdc and constrained checks pass | SO6 |
| Static IR drop per rail | 2% | 1.72% (12.0 mV) | 1.78% (12.5 mV); 2.09% on RB2 before the M8 change | SO6 |
| Power on the sustained workload | recorded | 84.4 mW (62.5 mW in SRAMs) | 84.0 mW (62.6 mW in SRAMs) | SO6 |
| Die area | A 65,000 um2, B 57,950 um2 | 64,925.6 um2 | 57,711.6 um2 | SO6 |
| Die width over height | A 1.15 to 1.25 | 1.193 | 1.342, revision A's width | SO6 |
| Utilization | A 50%, B 56% | 49.9% at the floorplan, 50.8% placed, 51.9% routed | 56.2% at the floorplan, 57.4% placed, 58.5% routed | SO6 |
| Revision B's logic and pin order | revision A's | - | frozen check passes | SO6 |
| Revision B's pins against revision A's | west and east in place, north moved down | - | 259 west and 427 east in place, 153 north moved down 25.92 um | SO6, V3 |
| DRC and LVS | clean | clean (DRC on 135 of 672 windows; 261 with seeds 2 and 3) | clean (DRC on 118 of 588 windows; 308 with seeds 2 to 5) | SO6, D2, D3, D4 |
| SLVT share of cells | 32% | 2.16% | 4.15% | SO6 |
| Idle over full-load standard-cell power | 15% | 12.8% | 12.7% | SO6 |
| Scan chains | every chain shifts | 23 chains, 13,643 flip-flops | 23 chains, 13,643 flip-flops | SO6 |
| Control outputs after reset | none unknown | none unknown | none unknown | SO6 |
| Gate simulation of both netlists | every run passes | 24 of 24 | 24 of 24 | SO6 |
| Sustained symbols per 1,000 cycles per lane | 800 | 865 | 865 (same RTL and bench) | SO6 |
| Mixed page sizes, symbols per 1,000 cycles per lane | 800 | 716 (open; at most 746.9 for any schedule) | same RTL | SO6, T1 |
| Lines and branches covered | 90% | 99.7% and 99.1% | same RTL and bench | SO6 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 80% | same RTL and bench | SO6 |
| Cells | about 50,000, at most 100,000 | 64,766 synthesized, 76,656 placed | 78,527 placed | SO6 |

## Status

Closed: the specification (doc/), the reference model and its cases, the
RTL at three lanes with two pages in each output buffer, the self-checking
testbench, constraints of modes func and shift, synthesis, the layout flow
to GDS with 23 scan chains for both revisions, revision B laid out from
revision A's scan netlist with its logic and pin order frozen, the
hand-off views of both revisions with stand-alone SDC (`make views`, runs
V2 and V3), the integration notes, the project's own checks (utilization, skew and
insertion delay, SLVT share, idle power, four states, scan shift, mixed-page
throughput with its bound, pins of revision B against revision A), each
seen to fail on a bad input ([runs/checks.rst](runs/checks.rst)), the
DRC draws of further seeds on both layouts, one `make signoff` from a
clean checkout with SIGNOFF PASS on both levels under the release bars
(SO6), release 1.0, and CI with coverage.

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
draws windows of the die, and 261 of revision A's 672 windows and 308 of
revision B's 588 have been drawn, so the rest of each die has not been
checked by the deck. The SRAM views are typical only, so the timing views
and every figure at SS and FF rest on estimates at the SRAM pins
([doc/integration.rst](doc/integration.rst)).

RTL freeze: the RTL is frozen at commit 8a11d93, and rtl/ has not changed
since. The layout repair keeps the netlist's logic since commit df0d39c,
which cost revision A 27 ps of setup slack at the end of the flow (layouts
F5 and F6, [runs/F6_RB2_revisions.rst](runs/F6_RB2_revisions.rst)).

## Use

`make ci` runs every check of a landing: the model tests, the case files,
the bench with coverage and mutants through the sign-off command,
synthesis, placement of both revisions, the floorplan check and its
self-test, the pin comparison of the two revisions and its self-test,
equivalence of the placed netlist, and the early sign-off checks.
`.ci/run` installs what it needs and calls `make ci`. `make signoff`
builds both revisions to GDS, runs the whole sign-off command on both
levels and every own check, and ends with a summary line for each; it
takes about three hours on 15 cores. `make views` writes the hand-off
views of both revisions into build/views. `make help` lists the other
targets.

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
| tests/ | Generated case files of the bench, scan, four-state and power benches |
| constraints/ | SDC of modes func and shift and of the layout flow |
| flow/ | Layout settings and scripts of both revisions, views and pictures |
| tools/ | Tool-specific scripts and make includes |
| signoff/ | Sign-off configuration of both levels, limits and open items |
| scripts/ | CI driver, `make signoff` driver and the project's own checks |
| runs/ | Run table, run records, sign-off record and layout pictures |
