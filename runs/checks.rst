.. ====================================================================
.. checks.rst    Project checks seen to fail on bad inputs
.. ====================================================================

=====================================
Project Checks Seen to Fail
=====================================

Each check that the project writes was run once on a bad input and failed
on it. The bad inputs are listed below with what was seen. None of them is
kept in the repository except where the table says so.

=====================================  =========================================
Check                                  Bad input and result
=====================================  =========================================
Floorplan and scan check               Its self-test (make target
(``scripts/check_floorplan.py``)       ``layout-check-selftest``) plants a table
                                       bank turned, a pin on the south edge and
                                       a cut chain; 3 of 3 are caught on the P2
                                       layout
Unmatched constraints in the           The flow constraints with one
placement step                         ``set_false_path`` on a port that does
                                       not exist; the step stopped with
                                       "a constraint matches nothing"
Equivalence job (``tools/equiv.py``)   A netlist with one AND2 replaced by an
                                       OR2; exit 1
Model self-check                       Two Huffman symbols swapped and one ML
                                       table code changed; both pages fail to
                                       give back their content (kept as tests
                                       in ``model/test_model.py``)
Case files (the generator's            One digit of an expected literal beat
``--check``)                           flipped; exit 1
Clock skew                             Layout F4 held to a limit of 20 ps in
(``scripts/clock_skew.tcl``)           place of 80; SKEW FAIL at 29.7 ps
SLVT share                             Netlist of F4 with every cell renamed
(``scripts/slvt_share.py``)            to its SLVT twin; SLVT FAIL at 100%
Idle power                             Busy-window dump of F4 given as the
(``scripts/idle_power.tcl``)           idle one; POWER FAIL at 100.0%
Four states after reset                Netlist of layout F2, whose output
(``tests/edec_fourstate_tb.sv``)       sideband had no reset; FOURSTATE FAIL,
                                       mended in the RTL since
Scan chains                            Netlist of F4 with one scan input tied
(``scripts/scan_chains.py`` and        to 0; the chain trace failed (1 of 22
``tests/edec_scan_tb.sv``)             chains broken, 457 flops in none) and
                                       so did the shift simulation (chain 2
                                       out of step from cycle 638)
Throughput                             Fails on the design as built (mixed
(``scripts/bench_figure.py``)          run, 716 per lane), passes on the
                                       workload run's log (845), and fails on
                                       a log without the figure and on a
                                       missing log
DRC windows drawn                      Seed 5 on layout RB3 with the first
(``scripts/drc_windows.py``)           version, which placed each clip by the
                                       centres of its layers' boxes; WINDOWS
                                       FAIL, 118 clips fall in 117 grid cells
                                       (a window over an SRAM taken for the
                                       stray cell in its clip). Seed 4's run
                                       folder with one clip copied over
                                       another fails the same way, and with a
                                       clip removed fails on 117 clips
                                       against the report's 118
Spare cells                            Its self-test (make target
(``scripts/check_spares.py``)          ``check-spares-selftest``, run in CI)
                                       writes three copies of a DEF: one spare
                                       removed, one spare's output joined to a
                                       net of the design, and one spare input
                                       taken off its tie net; 3 of 3 caught on
                                       layout F7. On layout SP1 the check
                                       failed on all 96 spare flip-flops,
                                       whose clock pins were on no net
Spare flip-flops in the floorplan      The self-test above also moves a spare
and scan check                         flip-flop's SE onto ``scan_en``; caught
                                       (5 of 5 on layout F7)
Spare flip-flops in the chain trace    F7's final netlist traced without the
(``scripts/scan_chains.py``)           spare prefix: SCAN CHAINS FAIL, 96 scan
                                       flops in no chain. With the ring node's
                                       flip-flops taken as spares: FAIL, 1,126
                                       of 1,126 spare flops in a chain
Signal wire in drawn DRC windows       Its self-test (make target
(``scripts/drc_windows.py --def``)     ``drc-windows-selftest``) measures a
                                       small DEF against hand
                                       figures and fails on eight bad inputs
                                       (three corrupted routing statements, a
                                       truncated file, a wrong net count, a
                                       wire off the die, a die unlike the
                                       clips' and a DEF that the runs did not
                                       read); with a wrong hand figure it
                                       fails
Testbench                              Fifteen faults planted in a behavioural
                                       stand-in of the block (a transfer after
                                       reset, corrupted data, coupled streams,
                                       a hop count not decremented and more);
                                       each caught by its run
Lane choice behind another packet      Its self-test (make target
(``tests/edec_choice_tb.sv``)          ``choice-check-selftest``, in CI)
                                       checks the earlier statement of the
                                       Interface Description, section 7 (two
                                       to three cycles after a last payload
                                       beat); 371 misses and exit 1 (run LC1)
=====================================  =========================================

Hand-off Views
==============

The two checks that ``make views`` runs on the views were seen to fail on
the bad inputs below. The SDC inputs are copies of mode func's SDC of run
V1, each with one fault, read with the netlist and SPEF of revision A's
views (layout F6). The pin inputs are copies of revision A's LEF of run
V1, written by the check's self-test (make target
``views-pins-selftest``), since revision B's LEF did not exist when the
check was written.

=====================================  =========================================
Check                                  Bad input and result
=====================================  =========================================
Written SDC read alone, unknown        One more ``set_input_delay`` on
port (``flow/views_sdc_check.tcl``)    ``s_axis_tdata[256]``, which does not
                                       exist; SDCCHECK FAIL on the timer's
                                       "port not found" warning, in the layout
                                       tool's timer and in OpenSTA
Written SDC read alone, sourced        A ``source`` line for the sign-off
file                                   installation's SDC helper; SDCCHECK
                                       FAIL, "not plain SDC: invalid command
                                       name source", in both timers
Written SDC read alone, missing        ``ring_clk``'s ``create_clock``,
clock                                  uncertainty and propagation lines taken
                                       out; SDCCHECK FAIL on 400 "clock
                                       ring_clk not found" warnings, in the
                                       layout tool's timer (not run in
                                       OpenSTA)
Written SDC read alone in OpenSTA,     Mode shift of run V4's revision A
lower bound in mode shift              views, with the writing session's hold
                                       slack given as 50.0 ps in place of
                                       11.6; SDCCHECK FAIL, "worst slack below
                                       the writing session's by more than
                                       10 ps" (OpenSTA read 29.6 ps)
Pins of revision B against A           Revision A's LEF against itself passes.
(``scripts/compare_lef_pins.py``)      Copies with ``s_axis_tdata[0]`` moved
                                       up by 0.288 um, ``core_clk`` moved east
                                       by 0.288 um and the outline narrowed
                                       by 0.216 um each fail (3 of 3 caught),
                                       and the copy with ``core_clk`` moved,
                                       given as revision B, fails with exit 1
=====================================  =========================================

The unchanged SDC of mode func passed in the layout tool's timer with the
worst setup slack of its writing session (23.267 ps at SS, difference
0.000 ps). OpenSTA gave 28.486 ps on the same files. It gave the same
28.486 ps with the mode's own constraints, which source the sign-off
helper, so the written SDC is faithful in both timers, and the 5.2 ps are
a difference between the timers. The OpenSTA check therefore has a bound
of 10 ps, and only the check in the layout tool's timer is held to 3 ps.

On the views of run V1 the pin comparison passed on revision B's LEF of
layout RB2, with a strip of 25.920 um and 259 west, 427 east and 153 north
pins compared.

On the views of layout F7 (run V4), OpenSTA read mode shift's SDC with a
worst hold slack of 29.6 ps and setup slack of 142.5 ps, against 11.6 and
131.4 ps in the writing session, and the two-sided bound of 10 ps failed.
The writing session's worst hold path in mode shift ends on a table bank,
whose clock passes through its lane's clock gate, and OpenSTA passes no
clock edge through a gate whose SE is held at 1 by case analysis, as
``scan_en`` is in that mode. It leaves every gated register untimed there,
and its worst slack can only be larger, so in mode shift the OpenSTA check
now holds its slack to the lower bound alone. In mode func both timers
agree within 5.2 ps.

The checks added or widened for ECO 1 were seen to fail as listed below,
on layouts EA1 and EB1.

=====================================  =========================================
Check                                  Bad input and result
=====================================  =========================================
Spare cells with an ECO's edit record  Self-test on EA1's final DEF with
(``check_spares.py --used``)           ``--used``: a spare removed, an unused
                                       spare's output on a net, an input off
                                       its tie net and a spare of the edit
                                       record with its output opened; 4 of 4
                                       caught
Floorplan check on a final DEF         On EB1's final DEF without
(``check_floorplan.py --placed``)      ``--placed``, the utilization item
                                       failed at 0.584 against 0.56 +- 0.02,
                                       as the tree and repair cells count
                                       there; before hold delay cells were
                                       followed, the chain items failed on
                                       both final DEFs
DRC windows of an ECO's nets           Self-test: a probe net that lies in two
(``drc_windows.py --nets``)            windows that no run drew gives 2 not
                                       drawn, as counted by hand; on EA1 with
                                       run R8 alone the check fails with 24
                                       windows not drawn
Masks of an ECO                        Without the technology LEF the vias of
(``scripts/eco_masks.py``)             the nets have no layers and the report
                                       stops with exit 1
Router's rule check over an ECO        ``make eco-check-drc-selftest`` (and
layout (``scripts/eco_drc.tcl``)       ``revb-eco-check-drc-selftest``) moves the
                                       first spare of the edit record four
                                       sites east in memory: 7 markers on EA1
                                       (spare_79_xor2_0) and 5 on EB1
                                       (spare_88_xor2_0), all on rerouted
                                       nets, and the self-test passes only
                                       when markers are found; the unmoved
                                       layouts give 0 (run ED1)
ECO edit list                          An edit naming a source prefix without
(``flow/eco_spares.tcl``)              the netlist's brackets matched no input
                                       of the next-state gate and the stage
                                       stopped with FLW-0977
=====================================  =========================================

