.. ====================================================================
.. K1_ring_clear.rst    Ring node mutant that loads a dropped clear's mask
.. ====================================================================

=============================================
Run K1: Clear Mask of a Dropped Command
=============================================

1 Mutant
========

A flag clear (a write of ``ERROR_FLAGS``) or a snapshot that reaches the
ring node while the handshake is busy is dropped with ``not_ready`` set,
and the clear mask keeps the value of the command that started the
handshake. The mutant below also loads the mask from a dropped command. It
was built by hand as a patched copy of the frozen RTL's ring node (commit
8a11d93), kept outside the repository, and is not one of the sign-off
command's drawn mutants::

    @@ -297,7 +297,7 @@
       always_ff @(posedge ring_clk) begin
    -    if (start_handshake && !ring_rst) begin
    +    if ((start_handshake || refuse_handshake) && !ring_rst) begin
           clear_mask <= (word_command == COMMAND_WRITE) ? word_lanes : '0;
         end
       end

2 Cause
=======

The request crosses to ``core_clk`` through two flip-flops, and the core
applies the mask and copies the flags on the third ``core_clk`` edge after
the request rises, two to three core periods later. A command sent right
behind the one that started the handshake is executed one ring cycle
(4.0 ns) later. At 1.111 ns the copy is made within 3.3 ns, before the
dropped command loads its mask, so the mutant passed every run of the
bench. From the structure of the crossing, a core period above 4/3 ns can
expose it and one above 2 ns always does. Only 1.111, 2.5 and 5.0 ns were
simulated. The ``ring`` run at a 2.5 ns core clock caught it, but the
sign-off command runs the bench at 1.111 ns only.

3 Fix
=====

The ``ring`` run now sets the error flags of lanes 1 and 2 at its own core
clock and sends a clear right behind a clear, a clear right behind a
snapshot and the dropped clear again, first at ``+period_ns`` and then
with ``core_clk`` at 5.0 ns, slower than the ring clock. The two clocks are
asynchronous, so this is a legal operating point of the block. The bench
takes a new period only at a falling edge, so every high and low phase is
a whole phase of one period, and the run returns to ``+period_ns`` before
its remaining steps. No run was added and the RTL is unchanged.

4 Results
=========

The runs used the simulator with the RTL list of ``design.json``, and the
ring node was replaced by the patched copy (``$MUTANT``) where the table
says so. The mutant's ``ring`` run on the new bench was started with the
make target ``sim``::

    RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    make sim RUN=ring RTL_FILES="${RTL/rtl\/edec_ring_node.sv/$MUTANT}"

The other rows used the same simulator command with ``+test`` and
``+period_ns`` set. The results are listed below.

=========  ===========  =====================  ============================
Ring node  Bench        ``core_clk``           Result
=========  ===========  =====================  ============================
Unchanged  Before       1.111 ns               12 of 12 runs pass
Mutant     Before       1.111 ns               12 of 12 runs pass
Mutant     Before       2.5 ns, whole run      ``ring`` fails
Mutant     After        1.111 ns, 5.0 ns in    ``ring`` fails, the other 11
                        the new step           pass
Unchanged  After        1.111 ns, 5.0 ns in    12 of 12 runs pass
                        the new step
=========  ===========  =====================  ============================

The mutant's ``ring`` run fails at the first check of the new step. Lane 1
keeps its flag and lane 2 loses its own, because the dropped clear's mask
replaced the accepted one::

    NOTE 51844.538 ns: clears behind commands, core clock 5000 ps
    BENCH FAIL at 52088.737 ns, core cycle 46708, ring cycle 13022: clear right
      behind a clear, core clock 5000 ps: ERROR_FLAGS 010, expected 100
    BENCH FAIL

A Verilator build of the bench with the patched node, made with the
sign-off command's build line, gave the same first ``BENCH FAIL`` line and
stopped there at the bench's ``$error``. With the unchanged RTL the run
passes both steps::

    NOTE 51316.737 ns: clear sent again, core clock 1111 ps: counters checked, ...
    NOTE 52588.737 ns: clear sent again, core clock 5000 ps: counters checked, ...
    BENCH PASS

The sign-off command's function checks were run on the new bench
(``--only design,bench`` and ``--only coverage,mutants -j 4``). Their
figures are listed below. In the column before the change, the bench
figures come from the design and bench checks run on the bench of commit
811caa8, and coverage and mutants are those of run F5, which were not run
again. The simulation time depends on the load of the machine.

=================================  ================  ================
Figure                             Before            After
=================================  ================  ================
Bench runs passed (Verilator)      12 of 12          12 of 12
Simulation time of all runs        12.2 s            10.2 s
``ring`` run, core cycles          52,016            52,636
``ring`` run, ring words checked   5,123             5,311
Lines covered                      99.7%             99.7%
Branches covered                   99.1%             99.1%
Mutants caught, all modules        93.3%             93.3%
Mutants caught, control logic      80%               80%
=================================  ================  ================

The survivors are the six listed in runs F1 and F5 (28, 30, 90, 92, 107 and
109), and none is new.

5 Not checked
=============

The gate-level runs of the sign-off command were not repeated with the new
step. Only one slow period (5.0 ns) is tested. The earlier case of two
snapshots and a clear sent back to back is still run at ``+period_ns``
alone, and a clear right behind a clear or a snapshot is the only dropped
command that the slow step sends.
