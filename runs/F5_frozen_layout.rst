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
