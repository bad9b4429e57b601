# Carbondale-EDEC

Carbondale-EDEC is the entropy decoder of a data-center compression offload
chip. It takes 4 KB Zstandard-class pages as AXI4-Stream packets (a
descriptor, the decode tables already built, and the entropy-coded
payload), decodes them in three lanes at one symbol per cycle each, and
returns literals and 40-bit sequence records in packet order on a 256-bit
literal stream and a 128-bit sequence stream. A register-ring node on its
own clock holds lane enables, error flags and counters. The block is
implemented on ASAP7 at 0.9 GHz with nine SRAMs and about 65,000 cells
(76,115 after layout).

![Routed layout of run F5: the nine SRAMs and the clock-tree wires](runs/F5_final.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are listed in
[runs/runs.csv](runs/runs.csv), with a record of each that decided
something. The RTL is frozen at commit 8a11d93, and the figures come from
its layout F5 (flow of commit 811caa8), the whole sign-off run SO3 on it
(commit fbb3588, recorded in [runs/signoff.csv](runs/signoff.csv)), the
bench runs B2 and the project's own checks on F5.

Level `edec` (revision A) passed the whole sign-off run SO3 with SIGNOFF
PASS. The block is **not signed off** as a whole yet: the project's own
throughput check fails on mixed page sizes (716 against 800), and revision
B has no sign-off level. SO3 ran on the layout that `make final` built from
the committed files of commit 811caa8; `make signoff` was not run in one go
from a clean checkout for it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, 1.111 ns | slack >= 0 | +68.3 ps | SO3 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +3.8 ps at FF | SO3 |
| Skew of core_clk registers | 80 ps | 25.8 ps (own check 29.8 ps at FF over 13,581 flip-flops) | SO3, F5 |
| Clock insertion delay | recorded | 394 ps at SS in mode shift, 365 ps in func | SO3 |
| Clock-pin slew at TT | 60 ps | 35.4 ps | SO3 |
| Port budgets (450, 500, 2,000 ps) | as written | sdc and constrained checks pass | SO3 |
| SLVT share of cells | 32% | 2.56% | own check on F5 |
| Idle over full-load standard-cell power | 15% | 12.7% | own check on F5 |
| Static IR drop per rail | 2% | 1.72% (12.0 mV) | SO3 |
| Utilization at RTL freeze | 50% | 49.9% at the floorplan, 50.8% placed, 51.9% routed | F5, SO3 |
| Utilization of revision B | 56% | 56.2% in a trial outline | RB1 |
| DRC and LVS | clean | clean (DRC on 135 of 672 windows) | SO3 |
| Sustained symbols per 1,000 cycles per lane | 800 | 865 | SO3 |
| Mixed page sizes, symbols per 1,000 cycles per lane | 800 | 716 (open) | B2 |
| Lines and branches covered | 90% | 99.7% and 99.1% | SO3 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 80% | SO3 |
| Gate simulation of both netlists | every run passes | 24 of 24 | SO3 |
| Scan chains | every chain shifts | 23 chains, 13,643 flip-flops | own check on F5 |
| Cells | about 50,000, at most 100,000 | 64,766 synthesized, 76,115 placed | SO3 |

## Status

Closed: the specification (doc/), the reference model and its cases, the
RTL at three lanes with two pages in each output buffer, the self-checking
testbench, constraints of modes func and shift, synthesis, the layout flow
to GDS with 23 scan chains, SRAM clock buffers and hold repair with delay
cells, the hand-off views of revision A (`make views`), the project's own
checks (utilization, skew and insertion delay, SLVT share, idle power,
four states, scan shift, mixed-page throughput), each seen to fail on a
bad input ([runs/checks.rst](runs/checks.rst)), a recorded whole sign-off
run, and CI with coverage.

Open, each with its figure in [signoff/pending](signoff/pending):
the throughput on mixed page sizes (run `mixed`: 716 symbols per 1,000
cycles and lane against 800, up from 519 once each output buffer held two
pages; the serial page loads leave the rest). Six mutants survive and
are listed with the tests tried in
[runs/F1_function.rst](runs/F1_function.rst) and
[runs/F5_frozen_layout.rst](runs/F5_frozen_layout.rst). A ring node that
took the clear mask of a dropped clear would pass the bench at 1.111 ns,
because the core copies the flags within one ring cycle; the back-to-back
clear test catches it only at a slower core clock. Revision B has a trial
layout (run RB1: 56.2%, no router violation, west and east pins in place)
but no sign-off level or limits yet.

RTL freeze: the RTL is frozen at commit 8a11d93, and rtl/ has not changed
since.

## Use

`make ci` runs every check of a landing: the model tests, the case files,
the bench with coverage and mutants through the sign-off command,
synthesis, placement, the floorplan check and its self-test, equivalence of
the placed netlist, and the early sign-off checks. `.ci/run` installs what
it needs and calls `make ci`. `make signoff` builds the layout to GDS and
runs the whole sign-off command and the project's own checks, and
`make views` writes the hand-off views into build/views. `make help`
lists the other targets.

The project needs the installed sign-off command `signoff`; only its
SIGNOFF PASS counts as signed off. The design tools, their versions and
the step each one runs are given in [tools/README.rst](tools/README.rst).
OpenROAD-flow-scripts runs the layout, and build/ holds every result.

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification, interface description, design review, integration notes |
| rtl/ | SystemVerilog of the block, one module a file |
| tb/ | Testbench and simulation models of the SRAMs and the clock gate |
| model/ | Reference model, page parser, own encoder and case generator |
| tests/ | Generated case files of the bench, scan, four-state and power benches |
| constraints/ | SDC of modes func and shift and of the layout flow |
| flow/ | Layout settings and scripts, and the hand-off views |
| tools/ | Tool-specific scripts and make includes |
| signoff/ | Sign-off configuration, limits and open items |
| scripts/ | CI driver and the project's own checks |
| runs/ | Run table, run records, sign-off record and the layout picture |
