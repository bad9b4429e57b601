.. ====================================================================
.. F5_frozen_layout.rst    Layouts F3 to F5 and sign-off runs SO2 and SO3
.. ====================================================================

==============================================
Runs F3 to F5, SO2 and SO3: Frozen RTL Layout
==============================================

1 SRAM clocks and hold cells
============================

Run SO1 failed clock-pin slew on the lane 1 leaf that also drove that
lane's output-buffer clock pin 63 um away, and ten scan outputs had no port
buffer. Run F3 gave each SRAM clock pin a buffer of its own, fed from the
leaf, and each scan output a fixed buffer at its pin. The SRAMs were then
clocked one buffer after their registers, and hold repair needed 9,470
cells, all plain BUFx2, with +0.7 ps of hold at FF.

Run F4 feeds each SRAM's buffer from the input of the leaf's driver, so the
SRAM is clocked with the leaf's registers, and bars plain buffers during
hold repair so that the HB delay cells are used. The figures are listed
below.

==============================  ==========  ==========  ==========
Figure                          F3          F4          F5
==============================  ==========  ==========  ==========
Hold cells added                9,470       3,269       3,112
Hold cell types                 BUFx2       HB1 to HB4  HB1 to HB4
Setup slack, SS                 +32.4 ps    +48.2 ps    +50.5 ps
Hold slack, FF                  +0.7 ps     +8.3 ps     +5.7 ps
core_clk skew, SS               26.7 ps     27.2 ps     24.6 ps
Cells without taps or fill      82,044      75,778      76,115
Router violations               0           0           0
==============================  ==========  ==========  ==========

Run F5 is the same flow on the frozen RTL (commit 811caa8), whose output
buffers hold two pages and whose chains number 23. Run F4 rebuilt with the
same thread count gave the same DEF and netlist digests, so the flow
repeats exactly at eight threads.

2 Function on the frozen RTL
============================

The bench, coverage and mutant checks of the sign-off command ran on the
frozen RTL (commit 811caa8) with the bench that randomizes padding and
tests empty sections, hop counts and back-to-back ring commands. All 12
runs passed. Lines were covered to 99.7% and branches to 99.1%. The
mutant check caught 28 of 30 in the whole draw (93.3%) and 16 of 20 in the
control draw (80%).

Survivors 30, 90 and 107 are those of run F1 and keep its answers. Three
more survived. Mutants 28 and 92 were each answered with three further
tests in private mutated copies of the RTL. None caught them, so no test
was kept, and both stay listed below. Mutant 109 was answered by reasoning
alone, and no further test was written for it.

=====  ======================================  ================================
No.    Mutant                                  Tests tried
=====  ======================================  ================================
28     ML extra-bit mask of lane 2 never       the ``cycles`` run, which sends
       loaded                                  every ML code with extra bits
                                               through lane 2; 48 pages in
                                               lane 2 with ML codes 32 to 47;
                                               output-buffer contention
92     Output-buffer write enable of lane 2    the ``cycles`` run; lane 2
       held high while the literal packer      alone with both sinks ready 30%
       owns the port                           of cycles; four-stream pages of
                                               6 to 40 literals, with up to
                                               three merges on one word
=====  ======================================  ================================

Mutant 28 holds the mask at its start value, which is all ones in the
command's simulation. The masked field is already narrower than the mask,
so nothing changes at the ports. From an unknown start the unchanged bench
catches it. Mutant 92 turns the read half of a literal merge into a write
of the stream's own partial word. The SRAM model returns the old word
during a write, and the merge writes the correct word in the next cycle,
before anything reads it. With an SRAM model that returns the new data
during a write, the ``cycles`` run catches it. The kit's own behavioural
model of the 256 x 256 SRAM ORs the write data into the stored word, unlike
the project's model, which replaces it. No simulation here uses the kit's
model.

Mutant 109 resets the lane 2 guard counter to 2 in place of 0. The counter
then reaches 0 two cycles after the reset ends, and it only matters while
the lane holds a decoded page, which takes hundreds of cycles after a
reset. The reset runs, which access every port in the first cycle after
each reset, pass with it.

3 Sign-off run SO3
==================

The whole sign-off command ran on F5 from a clean worktree of commit
fbb3588, with the lock compared and ``--record``. Its verdict was SIGNOFF
PASS, with 28 checks passed and six not applicable (no frozen table, no
antenna rules in the kit, no rebuilt views, no hardened levels, no listed
faults, and the record written rather than compared). The figures are in
``runs/signoff.csv`` and an excerpt of the report in
``signoff_SO3/excerpt.txt``. Some lines of it are below::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    figure setup_slack_ns = 0.06827
    figure hold_slack_ns = 0.003761
    figure clock_slew_ps = 35.36
    figure ir_drop_pct = 1.721
    SIGNOFF PASS edec: 28 passed

The figures of the three items that failed in SO1 are listed below.

==========================  ==================  ==================
Item                        SO1 (layout F2)     SO3 (layout F5)
==========================  ==================  ==================
Gate simulation             every run failed    24 of 24 runs pass
                            at 0 ns
Clock-pin slew at TT        69.1 ps on 11 pins  35.4 ps worst
Scan outputs without a      10                  0
port buffer
Setup slack, SS             +66.0 ps            +68.3 ps
Hold slack, FF              +5.6 ps             +3.8 ps
Static IR drop              1.71%               1.72%
==========================  ==================  ==================

The DRC deck ran on 135 of the die's 672 windows, as the command draws
them, and the SRAMs are black boxes there. The power and IR-drop figures
rest on the SRAMs' stated power and are estimates. The mixed-page
throughput, which the command does not measure, stays open (716 against
800, own check ``check-throughput``).
