Olivenite-LUT rebank record
===========================

The memory release withdraws the single-port RM_IHPSG13_1P_1024x64_c2_bm_bist
that the first architecture used, one per table buffer. Each buffer is now
three RM_IHPSG13_1P_256x64_c2_bm_bist macros, with a registered three-way and
half select that fits in the two clocks that the old macro's read took. The
figures below come from the release run: a clean checkout of commit cde6026,
built and signed off by ``make signoff`` (slice run 28, top run 28), whose
record is the run record *Sign-off*.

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
every sign-off macro entry read that kit. On the release build, ``make
check-1024`` searched the 367 files of the kit and, under ``build/``, 87
netlists, 15 DEF files, 46 databases and 14 GDS files, the hand-off views
among them, and found no view or instance of it. Its self-test plants the
macro in a copy of a netlist and of the kit listing and must see the check
fail, which it does.

Select stage
------------

The select stage runs from a buffer macro's A_CLK through A_DOUT and the
AND-OR select to the vertex register (edge 5 to edge 6). After routing, at the
slow corner with extracted parasitics and the 5% derates, its slack is
+0.265 ns (buffer 0, macro 2 to ``vertex[18]``), and it is the slice's worst
setup path. Each buffer's gate drives its three macro clock pins through one
buffer and its registers through one more buffer and their own tree, so the
macros are clocked ahead of the registers behind the same gate. With
sign-off's parasitics (``scripts/report_clock_tree.tcl``):

========  ===============  ===============
buffer    advance, slow    advance, fast
========  ===============  ===============
0         0.279 ns         0.123 ns
1         0.310 ns         0.139 ns
========  ===============  ===============

The advance is smaller than in slice runs 23 to 27 (0.465 and 0.298 ns at slow),
because the slice's clock tree is now built from strong buffers and inverters
and the register branch is shallower, but the select stage gained 0.041 ns.

Macro-input hold
----------------

=============  ==============================================  ==========
level, corner  worst macro input                               hold slack
=============  ==============================================  ==========
slice, slow    buffer 1 macro 2 ``A_DIN[5]``                   +0.201 ns
slice, fast    buffer 0 macro 0 ``A_MEN``                      +0.075 ns
top, slow      active table ``A_DIN[46]``                      +0.233 ns
top, fast      active table ``A_DIN[46]``                      +0.078 ns
=============  ==============================================  ==========

Each slice has 200 hold buffers, 121 of them delay cells, so 800 in the four
slices against the plan's estimate of about 2000, because the early macro
clock removed most of the slow-corner need.
