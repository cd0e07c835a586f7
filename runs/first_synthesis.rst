First synthesis
===============

Both levels were synthesized at full size from their first RTL (``make
synth-lut_slice synth-olivenite_lut``, slow corner, 6.666 ns, register policy
keep). The figures below are from that run; the area model in the
specification is built on them.

=========================  ==========  ==========
figure                     lut_slice   top alone
=========================  ==========  ==========
cells                      25,024      4,470
flops                      2,594       1,248
cell area (um2)            342,053     90,596
macros                     6 x 256x64  2 x 64x64
worst slack, ideal clocks  -0.857 ns   +0.251 ns
=========================  ==========  ==========

The slice's worst ideal-clock paths run through the qualifier units' softness
and matrix multiplies (``g_unit[1].u_unit.softness`` to ``slope``,
``matrix`` to ``term``). Synthesis's own estimate with layout buffering met
the clock with 0.20 ns to spare, and placement later closed them by sizing, so
the RTL was not changed.

With ``QUAL_UNITS`` = 3, the slice synthesized to 36,608 cells, against 25,024
with two. The plan asks for the unit count nearest 29,000 cells a slice, so it
stays at 2. The top is far under its planned 18,000 cells, because the plan's
estimate included logic that the specification does not need, and no logic
was added to reach a size.
