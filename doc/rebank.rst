Olivenite-LUT rebank record
===========================

The memory release withdraws the single-port RM_IHPSG13_1P_1024x64_c2_bm_bist
that the first architecture used, one per table buffer. Each buffer is now
three RM_IHPSG13_1P_256x64_c2_bm_bist macros, with a registered three-way and
half select that fits in the two clocks that the old macro's read took. The
figures below come from the whole sign-off of the routed layouts on the
final outline (slice run 27, top run 26 in ``runs/``), except where a line
names the first die.

Macros
------

=================================  =========  =====  ======  ===========
macro                              per level  level  copies  whole block
=================================  =========  =====  ======  ===========
RM_IHPSG13_1P_256x64_c2_bm_bist    6          slice  4       24
RM_IHPSG13_1P_64x64_c2_bm_bist     2          top    1       2
RM_IHPSG13_1P_1024x64_c2_bm_bist   0          both   n/a     0
=================================  =========  =====  ======  ===========

The derived kit that ``scripts/setup_kit.sh`` builds holds no view of the
1024x64 (LEF, Liberty at each corner, GDS, CDL, Verilog), and the flow and
every sign-off macro entry read that kit. ``make check-1024`` searched the kit
and every netlist, DEF, database and GDS under ``build/`` (230 netlists, 58
DEF files, 157 databases, 50 GDS files) and found no view or instance of it.
Its self-test plants the macro in a copy of a netlist and of the kit listing
and must see the check fail, which it does.

Select stage
------------

The select stage runs from a buffer macro's A_CLK through A_DOUT and the
AND-OR select to the vertex register (edge 5 to edge 6). After routing, at the
slow corner with extracted parasitics and the 5% derates, its slack is
+0.224 ns (buffer 1, macro 2, ``A_DOUT[18]`` to ``vertex[9]``), and it is the
slice's worst setup path. On the first die (slice run 26, +0.215 ns) the macros
were clocked ahead of their vertex registers by 0.465 ns (buffer 0) and
0.298 ns (buffer 1) at the slow corner, and by 0.184 and 0.129 ns at the fast
corner. The clock structure is the same on the final outline, where this
offset was not measured again.

Macro-input hold
----------------

======================  ===================================  ==========
level, corner           worst macro input                    hold slack
======================  ===================================  ==========
slice, slow             buffer 0 macro 1 ``A_DIN[18]``       +0.211 ns
slice, fast             buffer 0 macro 0 ``A_DIN[18]``       +0.063 ns
top, all corners        worst hold of any endpoint           +0.096 ns
======================  ===================================  ==========

On the first die each slice needed 212 hold buffers, 123 of them delay cells,
so 848 in the four slices against the plan's estimate of about 2000, because
the early macro clock removed most of the slow-corner need.
