Register port ready through a core reset
========================================

Release 2.4 mends one fault of release 2.3 in the ready that the register
core shows the register port. The fault was in the RTL. The slice does not
change, and the top was laid out again with the flow of release 2.3:
constraints, limits, floorplan, outline, macros, pins, grid, spares and
settings are unchanged. No ECO or metal change was made, so no ECO script is
left behind by this change.

Fault and fix
-------------

Release 2.3 gave the register core a synchronous reset through
``reset_retime``, so that the qualifier tables' macro inputs change only at
``clk`` edges, and ``core_ready`` went with it. It fell only at the third
rising edge of ``clk`` after ``rst_n`` was asserted, and not at all while
``clk`` was stopped. The port, which accepts a request once its ready
synchronizer shows the core ready, kept accepting every request raised while
``rst_n`` held the core in reset with the clock stopped. After the release the
core performed such a request in its first cycle out of reset, and ``reg_ack``
rose at the third or fourth ``reg_clk`` edge after the core left reset. With
``clk`` running, the same delay let the port accept at the third ``reg_clk``
edge after the assertion in part of the phases. Release 2.2 accepted no new
request from the third ``reg_clk`` edge after the assertion, with or without
a clock.

``core_ready`` is now cleared asynchronously by the synchronized core reset
(``core_rst_n``) and set, as before, only at the first ``clk`` edge after the
register core has left its retimed reset. It drives no macro input, so the
tables' inputs still change only at clock edges. The port now accepts at most
at the first two ``reg_clk`` edges after the assertion, whether ``clk`` runs
or not.

The top testbench's ``+test=core_reset`` run gained 192 cuts against a
CONTROL access held at the port (verification manual, section *Core reset with
the clock stopped*). On release 2.3's RTL the first error at 6.666 ns was::

  ERROR 441908.301 ns, clk cycle 62358: core reset cut 20 with clk stopped
  (read raised 2 reg_clk edges after the assertion, released 3 clk edges after
  the restart): reg_ack rose at reg_clk edge 4 after the core left reset,
  expected 6 to 8

All 80 clock-stopped cuts with the request raised after the second edge
failed at both grades. On the mended RTL every cut passes, and those requests
are acknowledged at the sixth or seventh edge. The planted fault
``core_ready_with_table_reset`` puts release 2.3's ready back, and sign-off's
``faults`` check passes 8 of 8.

Runs
----

Top run 88 was made in the development build at 8 threads on the slice views
of run 84, which did not change. Its flow check found 0 router violations,
equivalence with the RTL was proved, and sign-off's slack check gave:

::

  olivenite_lut      setup_slack_ns=0.7504 hold_slack_ns=0.13882
  olivenite_lut_160  setup_slack_ns=0.3344 hold_slack_ns=0.13882

The worst setup path is now a read of the staged table into the register
core's ``read_data``. The core reset's recovery check at a pixel-path
register, release 2.3's worst path at +0.604 ns, has +1.332 ns in this
layout. The worst hold figure is the removal check of ``reg_rst_n`` at the
port reset synchronizer's first stage in the shift mode at the fast corner,
+0.139 ns against +0.188 ns in release 2.3. Every other check of the layout
passed in a development sign-off of ``olivenite_lut`` (drc, lvs, routing,
antenna, grid, ir, crossings, clocks, sdc and the rest); the bench, coverage,
mutants and faults checks passed in a run of their own.

Slice run 89 and top run 90 are the clean-checkout build of release 2.4
(commit 8e5bddf), whose final DEF files equal those of runs 84 and 88. Sign-off
passed in all four configurations, with ``--release`` and every own check at
both periods (run record *Sign-off*).

==========================  ==================  ==================
figure                      release 2.3         release 2.4
==========================  ==================  ==================
top setup, 6.666 ns         +0.604 ns           +0.750 ns
top setup, 6.25 ns          +0.188 ns           +0.334 ns
top hold (fast)             +0.176 ns           +0.139 ns
top placed cells            9,757               9,526
top synthesized cells       4,628               4,628
top cell area               164,321 um2         164,415 um2
top clock slew, worst       68.5 ps             96.1 ps
flat setup, 6.666 / 6.25    +0.658 / +0.242 ns  the same
flat capture setup          +5.054 / +4.638 ns  +5.010 / +4.594 ns
block power, 150 / 160 MHz  79.94 / 85.25 mW    79.91 / 85.22 mW
IR sum VDD, 150 / 160 MHz   0.2336 / 0.2492%    0.2439 / 0.2602%
planted faults caught       7 of 7              8 of 8
==========================  ==================  ==================

The synthesized netlist has as many cells as release 2.3's, because the ready
flop only gains its reset pin. The layout differs from release 2.3's from
placement on, so the changes in placed cells, clock slew and drop come from a
new placement of the same logic, not from the mend.

Not checked: the clock-running cuts fail on release 2.3's RTL only in a run
with the bench's error limit raised, because the clock-stopped cuts reach the
limit first. Whether the port accepts at the first or second ``reg_clk`` edge
after the assertion is not seen at the port. No table read is cut this way.
