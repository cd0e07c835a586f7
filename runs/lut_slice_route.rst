Slice clock tree and routing
============================

The slice was taken from placement through scan stitching, the clock tree,
routing, fill and GDS in runs 16 to 26. Every run reached the finish stage
with no router violation. Setup slack below is the flow's own figure at the
slow corner; from run 20 on it was checked against sign-off's ``slack``
check, which agreed.

Run 16, the first routed run, missed by 0.545 ns. The worst path ran from a
select register to a vertex register through a chain of eight x1 buffers that
repair had strung along the row of AND-OR gates (5.4 ns, 1.3 ns slews), and
13 DOUT pins of macro 2 were over their 64 fF limit: macro 2's pins face away
from the vertex registers, and routes detoured up to 1,250 um (203.5 fF on
one pin). Run 17 gives each select bit a fixed two-level buffer tree before
the repairs and buffers every DOUT pin that reaches more than 100 um to its
register at the macro edge (119 buffers). The electrical check then passed,
and the worst path moved to ``rb_param_valid`` into a unit's softness register
(-0.169 ns).

Runs 18 to 22 brought the estimates in line with extraction. The platform's
values read long Metal5 and TopMetal1 nets and via resistance low (14% on nets
over 20 fF), so the flow now uses the technology LEF's cut resistances, the
extracted capacitance of the upper layers (0.12 and 0.15 fF/um) and sign-off's
scaling per corner (1.12 at slow, 0.88 at fast), with a 0.1 ns setup margin.
Run 20 also found two ``lkp_weight`` ports left on bare gates by repair, which
failed sign-off's port-buffer check, so port buffers are kept from run 21 on.

Run 23 hangs each buffer's select and vertex registers one x2 buffer deeper
than its three macro clock pins, as the plan asks. The macros are then clocked
0.465 ns (buffer 0) and 0.298 ns (buffer 1) before the mean of their vertex
registers at the slow corner, and 0.184 and 0.129 ns at the fast corner. The
select stage gained 0.17 ns and every timing and layout group passed. Run 24
rebuilt the same settings from an empty build folder with 8 threads, as CI
does, and gave identical databases at every stage (``make route-lut_slice`` in
66 s).

=====  =======  =======  ================  ==========  =====  ==========
run    WNS ns   TNS ns   hold slow/fast    gr over     DRC    cell area
=====  =======  =======  ================  ==========  =====  ==========
16     -0.545   -2.993   n/a / +0.035      144         0      424,918
17     -0.169   -0.585   n/a / +0.090      27          0      422,674
19     -0.188   -1.058   +0.212 / +0.071   45          0      427,143
22     +0.048   0        +0.116 / +0.056   44          0      429,775
23     +0.215   0        +0.138 / +0.067   51          0      435,502
=====  =======  =======  ================  ==========  =====  ==========

Run 26 (the committed scripts, identical to run 25), from sign-off's checks
on ``build/lut_slice/final.def``:

=================  ===========  =========  ===========
mode, corner       setup ns     hold ns    TNS
=================  ===========  =========  ===========
func, slow         +0.215       +0.138     0
func, typical      +1.487       +0.100     0
func, fast         +1.970       +0.067     0
shift, slow        +15.21       +0.138     0
=================  ===========  =========  ===========

The select stage is the worst setup path after routing (+0.215 ns, buffer 0
macro 2 ``A_DOUT[37]`` to ``vertex[18]``). The worst macro-input hold is
+0.200 ns at slow (``A_DIN[23]`` of buffer 0 macro 2) and +0.076 ns at fast
(``A_DIN[6]`` of buffer 0 macro 1). There are 212 hold buffers, 123 of them
delay cells, against about 500 in the plan, because the early macro clock took
most of the slow-corner hold need away. The clock tree has 477 buffers and
inverters over 17 levels, a mean latency of 1.865 ns at slow, and sign-off
reads 0.49 ns of skew, 0.335 ns of port skew and 61 ps of slew. Power on the
workload is 17.3 mW and the static drop 0.054%. The four scan chains hold
649, 649, 648 and 648 flops, and ``scan_en`` reaches them through 513
buffers of fanout 8 at most.

Global routing still ends 51 tracks over the router's derated capacity,
mostly on TopMetal1 beside the supply straps where nets cross the middle
macro's edge, and in column B's shared channel. Detailed routing clears every
one of them, but the plan asks for zero overflow at global route, so this
stays open. More congestion iterations and other layer adjustments gave 55 to
60 tracks; a 40% density blockage on the shared channel broke the
legalization of the pinned select cells.

.. image:: pictures/lut_slice_routed.png
