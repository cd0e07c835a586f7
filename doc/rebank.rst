Olivenite-LUT rebank record
===========================

The memory release withdraws the single-port RM_IHPSG13_1P_1024x64_c2_bm_bist
that the first architecture used, one per table buffer. Each buffer is now
three RM_IHPSG13_1P_256x64_c2_bm_bist macros, with a registered three-way and
half select that fits in the two clocks that the old macro's read took. The
figures below come from the release 1.1 build, a clean checkout of commit
dff35d9 (slice run 40, top run 40), and from sign-off's reports on its
layouts. Release 1.0's figures, where they are kept for comparison, come from
slice run 28 and top run 28 (run record *Sign-off*). Releases 1.2 and 1.3
hand off the same slice. Release 1.4 lays both levels out again from its RTL
(slice run 44, top run 45). Its slice's worst setup slack in sign-off is
+0.271 ns, and the grouping analysis in its release run times the select stage
at -0.146 ns with a 6.25 ns clock (run record *Timing at 160 MHz*) and the
macro-input hold at +0.049 ns at the fast corner. The clock advance and the
hold buffer counts below were not read again from release 1.4's layouts.

Macros
------

=================================  =========  =====  ======  ===========
macro                              per level  level  copies  whole block
=================================  =========  =====  ======  ===========
RM_IHPSG13_1P_256x64_c2_bm_bist    6          slice  4       24
RM_IHPSG13_1P_64x64_c2_bm_bist     2          top    1       2
RM_IHPSG13_1P_1024x64_c2_bm_bist   0          both   n/a     0
=================================  =========  =====  ======  ===========

The counts per level were read from the final DEFs of slice run 40 and top
run 40. The derived kit that ``scripts/setup_kit.sh`` builds holds no view of the
1024x64 (LEF, Liberty at each corner, GDS, CDL, Verilog), and the flow and
every sign-off macro entry read that kit. On the release 1.1 build, after its
hand-off, ``make check-1024`` searched the 367 files of the kit and, under
``build/``, 130 netlists, 15 DEF files, 46 databases and 14 GDS files, the
hand-off views among them, and found no view or instance of it. Its self-test
plants the macro in a copy of a netlist and of the kit listing and must see
the check fail, which it does.

Select stage
------------

The select stage runs from a buffer macro's A_CLK through A_DOUT and the
AND-OR select to the vertex register (edge 5 to edge 6). In sign-off's timing
of slice run 40, at the slow corner with extracted parasitics and the 5%
derates, its slack is +0.209 ns (buffer 1, macro 2 ``A_DOUT[16]`` to
``vertex[8]``), and it is the slice's worst setup path. In slice run 28 it had
+0.265 ns. The spare flops of release 1.1 spread the slice's clock arrivals
and cost the stage 0.056 ns, as they did in slice run 29 (run record *Spare
cells*).

Each buffer's gate drives its three macro clock pins through one buffer and
its registers through one more buffer and their own tree, so the macros are
clocked ahead of the registers behind the same gate. The advance below was
read with ``scripts/report_clock_tree.tcl`` on slice run 40, from sign-off's
parasitics of each corner and the database that sign-off builds from the
final DEF:

========  ===============  ===============
buffer    advance, slow    advance, fast
========  ===============  ===============
0         0.275 ns         0.122 ns
1         0.296 ns         0.133 ns
========  ===============  ===============

Slice run 28 gave 0.279 and 0.310 ns at slow and 0.123 and 0.139 ns at fast,
so the spare cells moved the advance by no more than 0.014 ns.

Release 2.0 closes the slice at 6.25 ns for the 160 MHz grade and takes each
buffer gate's clock from a node nearer the root of the tree, so that the
macros are clocked about 0.25 ns further ahead of the registers behind the
gate (run record *Slice clock tree and routing*, section *Release 2.0*). The
select stage is still the slice's worst setup path at both periods. In
sign-off's timing of slice run 49, the clean-checkout build of release 2.0,
at the slow corner:

==================  ==========================  ===========  ===========
period              worst path in release 2.0   release 1.4  release 2.0
==================  ==========================  ===========  ===========
6.666 ns (150 MHz)  buffer 1 macro 2            +0.271 ns    +0.551 ns
                    ``A_DOUT[36]`` to
                    ``vertex[18]``
6.25 ns (160 MHz)   the same                    -0.146 ns    +0.135 ns
==================  ==========================  ===========  ===========

Release 1.4's 6.25 ns figure is the analysis of its layouts in the run record
*Timing at 160 MHz*, and its worst path ended at buffer 0 ``vertex[22]``. With the
gate moved, the macros of slice run 49 are clocked 0.57 ns ahead of their
vertex registers at the slow corner without derates (1.09 to 1.10 ns against
1.66 to 1.67 ns), and the worst macro-input hold is +0.121 ns at slow and
+0.055 ns at fast, on buffer 0 macro 0 ``A_ADDR[5]``. The table above of the
advance was not read again on release 2.0's layouts.

Release 2.1 clocks the macros 0.4 ns ahead of the gate's old leaf instead of
0.3 ns, and recovers the repair cells of release 2.0 (run record *Area
recovery after the 160 MHz grade*). In sign-off's timing of slice run 64, the
clean-checkout build of release 2.1, the select stage has +0.296 ns at
6.25 ns (``make timing-groups``), on buffer 0 macro 2 ``A_DOUT[34]`` to
``vertex[17]``, and the slice's worst setup path is now a qualifier-unit
path at +0.131 ns. The flow check measures each macro's clock at least
0.548 ns ahead of the earliest capture clock of its 30 vertex registers (slow
corner, placement estimates), and the worst macro-input hold is +0.124 ns at
the fast corner.

Release 2.2 keeps the 0.4 ns advance. In slice run 82, its clean-checkout
build, the select stage has +0.240 ns at 6.25 ns, on buffer 1 macro 2
``A_DOUT[40]`` to ``vertex[20]``, the flow check measures at least 0.451 ns
of advance, and the worst macro-input hold is +0.123 ns at the fast corner
(run record *Rebuild clock gate*).

Macro-input hold
----------------

The figures below come from sign-off's hold reports of the functional mode on
slice run 40 and top run 40. In the slice the macro inputs hold the worst hold
slack at both corners. The top's hold is repaired 0.25 ns past zero in
release 1.1, and its table macros have more margin than in top run 28
(+0.233 ns at slow, +0.078 ns at fast).

=============  ==============================================  ==========
level, corner  worst macro input                               hold slack
=============  ==============================================  ==========
slice, slow    buffer 1 macro 0 ``A_DIN[51]``                  +0.121 ns
slice, fast    buffer 1 macro 1 ``A_DIN[45]``                  +0.037 ns
top, slow      active table ``A_DIN[60]``                      +0.536 ns
top, fast      active table ``A_DIN[60]``                      +0.223 ns
=============  ==============================================  ==========

Each slice of run 40 has 198 hold buffers, 133 of them delay cells, so 792 in
the four slices against the plan's estimate of about 2000, because the early
macro clock removed most of the slow-corner need.
