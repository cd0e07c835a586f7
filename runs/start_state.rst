Four-state lookups and start state
==================================

Release 1.2's verification manual listed one weakness of the block's
simulations: in four states from X, every lookup after the first swap read X,
so the runs that build a table passed only in sign-off's two-state
simulator. These runs trace the X to its source, check whether any output
depends on the power-up state, and decide that the design does not change.
Every run below is of the release 1.2 top (the patched RTL, or the release
top's routed netlist with the four slices' routed netlists), with the runs of
``designs/olivenite_lut_eco.json``, in the development build of release 1.2's
layouts (slice run 41, ECO run 2).

Trace
-----

``make trace-first-x`` runs ``+test=core_reset`` on the RTL in four states
with ``tb/first_x_trace.sv`` beside the testbench, which prints the first
unknown value of each stage from the parameter bus to the pixel output, and
every parameter word sent with X::

  first X at 17121.6 ns: olivenite_lut_tb.dut.u_slice0.rb_param_data = xxxxxxxxxxxxxxxx
  X parameter word at 17561.6 ns: pass 0 unit 1 word 0 enable 0
  first X at 17601.6 ns: olivenite_lut_tb.dut.u_slice0.chain[2] = xxx00000
  first X at 17601.6 ns: olivenite_lut_tb.dut.u_slice0.write_data = 0XXXXX0000000000
  first X at 30153.7 ns: olivenite_lut_tb.dut.u_slice0.chain[1] = xxx10380
  first X at 30247.0 ns: olivenite_lut_tb.dut.u_slice0.vertex[1] = xxxxxxxx
  first X at 118444.8 ns: {...u_slice0.prod_r, ...prod_g, ...prod_b} = xxxxxxxxxxxxxxx
  ERROR 118468.152 ns, clk cycle 17771: output after clk cycle 17771: expected
    valid=1 sof=1 eol=0 rgb=554aa83c0, got valid=1 sof=1 eol=0 rgb=xxxxxxxxx
  first X at 118471.5 ns: olivenite_lut_tb.dut.pix_out_rgb = xxxxxxxxx
  X parameter words sent to slice 0: 60

The first rebuild after the reset sends the words of qualifier 1 with X.
The run never wrote them, and the active table copies its words from the
staged table, whose macro words are undefined until written. Qualifier 1 is
disabled, so unit 1's membership is zero: ``membership`` is loaded with
``enable && slope <= 256 ? 256 - slope : 0``, and a clear enable gives zero
whatever ``slope`` is. Its matrix and offset are X, so ``step`` is X, and the
blend in ``rtl/qualifier_unit.sv``::

  assign blend_next[i] = 19'($signed({1'b0, weight})) * 19'(step[i]);

gives X, because the simulator's multiply returns X for every bit when any
operand bit is X, although zero times any value is zero. The unit's output
(``chain[2]``) and the written word are then X in their colour fields, later
passes read that word back (``vertex[1]``, ``chain[1]``), and the swap at the
next frame start brings the table to the lookups.

Across the twelve runs, every parameter word sent with X belonged to a
disabled qualifier (44 to 64 words a run in slice 0), and no run sent X with
an enabled one. As a test of the diagnosis, a scratch copy of the RTL with
that one line changed to give zero for a zero weight passed all twelve runs
in four states from X. The copy was an experiment only and is not in the
repository.

In the routed netlists the same runs pass from X. The netlist forms the
product from AND gates of the weight and step bits, and a zero weight gives
zero partial products. No run of the netlists showed an X source.

==================================  ====  ======  ====================
four states from X                  runs  passed  first failure
==================================  ====  ======  ====================
RTL                                 12    1       the first lookup of
                                                  a table built after
                                                  the reset
RTL, the blend line changed         12    12      none
(scratch copy)
routed netlists                     12    12      none
RTL, every macro word zero at the   12    12      none
start
==================================  ====  ======  ====================

Only ``+test=reg_reset`` passes on the RTL, because it builds no table.

Start state
-----------

``make check-start-state-olivenite_lut_eco`` runs the twelve runs from three
random seeds and from all ones, on the RTL and on the routed netlists. The RTL
runs in two states with every register and memory word started by the
simulator. The netlists run in four states with every cell register started
by the simulator and every macro word, and each macro's read register, filled
by ``tb/macro_start_state.sv`` before the first edge. The simulator's
two-state mode took 90 s for ``+test=reg_reset`` on the netlists against 2 s
in four states, and none of the first four long runs had ended after 6.5
minutes, so the netlists take
the four-state form, which leaves any unfilled state at X and is therefore
no weaker.

``scripts/count_start_state.py`` counts what the start covers in the routed
netlists. A flop whose reset pin is driven by a tie-high cell has no reset.
The spare cells' flops are counted apart, and they are filled as well::

  module         copies         flops without_reset   spare_flops       latches        macros         words
  olivenite_lut       1          1248            77            62             1             2           128
  lut_slice           4          2594             0            44             4             6          1536
  block                         11624            77           238            17            26          6272

The 77 registers without reset are the register port's held address (12),
write data (32) and direction (1) and the register core's read data (32), as
the specification gives them. Every other flop has a reset, but its start
value still acts until the reset is applied. The 6,272 words are those of the
24 buffer macros (256 each) and the two qualifier table macros (64 each).

=====================================  ====  ============
start                                  runs  passed
=====================================  ====  ============
RTL, random seeds 1, 2 and 3, ones     48    48
netlists, random seeds 1, 2, 3, ones   48    48
=====================================  ====  ============

Every pixel stayed bit-exact with a latency of 12 clocks in every run, so no
output depends on the start state, and the X of the RTL is the simulator's
pessimism alone.

Decision
--------

The design does not change. :doc:`../doc/interface` now states that the
words of a disabled qualifier are never needed, and :doc:`../doc/integration`
tells a chip team what its four-state simulations of the block will show and
how an RTL simulation avoids the X. The four-state RTL runs stay in as listed
misses (``signoff/pending``, ``four_state_rtl_lookups``), checked by ``make
check-four-state-olivenite_lut_eco`` together with the netlist runs, which
must pass.

The release 1.3 build (``runs/signoff.rst``) ran both checks again with the
testbenches of that release, which add a capture phase to
``+test=core_reset``, and gave the same figures: 48 of 48 RTL and 48 of 48
netlist runs from random and all-ones starts, 12 of 12 netlist runs from X,
and 1 of 12 RTL runs from X with 11 listed misses. Its four-state check of
the release 1.1 top gave 10 of 10 netlist runs and 1 of 10 RTL runs with 9
listed misses.

Not run: the release 1.1 top (``design.json``) from random starts on its
netlists, and the slice's own testbench from random starts. Sign-off's
gate-level check runs every bench from three random starts and all ones on
both levels.
