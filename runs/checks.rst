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
Testbench                              Fifteen faults planted in a behavioural
                                       stand-in of the block (a transfer after
                                       reset, corrupted data, coupled streams,
                                       a hop count not decremented and more);
                                       each caught by its run
=====================================  =========================================
