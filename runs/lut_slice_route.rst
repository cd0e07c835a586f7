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

Release 1.4
-----------

Release 1.4 changes the slice only in its RTL. The qualifier blend and the
lookup multiply now give a zero product for a zero weight, so that a table
word that was never written no longer makes the product unknown in four-state
simulation. The function is unchanged. Synthesis gives 25,199 cells against
25,024 for release 1.3 (+175). The floorplan, the scripts and the settings of the slice are those
of release 1.3.

Development run 43 passed sign-off with +0.271 ns setup and +0.049 ns hold;
its build was not kept. Run 44 is the clean-checkout build of release 1.4
(``make signoff`` of tag ``v1.4``), and every sign-off check of the slice
passed on it, with the same setup and hold as run 43. In the flow's timing the
worst setup path is still the select stage (buffer 0 ``vertex[22]``), and the
worst hold is a macro input (``A_DIN[45]`` of buffer 0 macro 0). The extra
cells cost 3,527 um2 of standard cells and 18 mm of wire. The global route
ends 43 tracks over after its first route and 26 after the repair reroutes
(run 42: 42 and 19), one track on each edge and every such edge with free
tracks by the router's own count, and detailed routing clears all of them.

Release 1.3 is compared through a rebuild of tag ``v1.3`` with the same flow,
which is deterministic. Its DEF gives exactly the figures of run 42 in the
committed sign-off record of release 1.3: 443,450 um2 of standard cells,
25,024 synthesized and 30,976 placed cells and 1,488,513 um of wire, so the
rebuild stands for run 42. The flow figures below come from each build's
final report and its global-route and routing logs. The setup at the fast
corner and the hold at the slow corner are not in the final report, so both
final databases were timed again per corner with the flow's own SDC and
parasitics, and their slow setup and fast hold agree with the final report.
The sign-off figures are the release record of 1.3 and the sign-off report of
run 44.

=====================================  ===============  ===============
figure                                 run 42           run 44
=====================================  ===============  ===============
flow setup slow / fast, ns             +0.222 / +2.090  +0.292 / +2.040
flow hold slow / fast, ns              +0.075 / +0.037  +0.018 / +0.025
sign-off setup slow, ns                +0.209           +0.271
sign-off setup fast, ns                n/a              +1.977
sign-off hold slow / fast, ns          +0.121 / +0.037  +0.102 / +0.049
synthesized cells                      25,024           25,199
placed cells                           30,976           31,220
cell area, um2                         443,450          446,977
wire length, um                        1,488,513        1,506,698
sign-off power on the workload, mW     19.72            19.72
global route overflow, first / repair  42 / 19          43 / 26
router violations                      0                0
sign-off drc                           pass (0)         pass (0)
=====================================  ===============  ===============

The flow's hold at the slow corner fell from +0.075 to +0.018 ns on a macro
data input, while sign-off, with its own extraction and corner scaling, reads
+0.102 ns there. Sign-off's setup at the fast corner was not recorded for
release 1.3, and sign-off was not run on the rebuild, so that cell stays
empty. Runs 43 and 44 were not compared path by path. The flow's own power
estimate was not compared, and power is sign-off's figure on the workload.

Release 2.0
-----------

Release 2.0 closes the same slice at 6.25 ns for the 160 MHz grade. The RTL,
floorplan, pins, grid and outline are those of release 1.4, and synthesis and
every stage of the flow now read ``constraints/lut_slice_160.sdc``. Run 46 is
the first layout at 6.25 ns with the macro clock advance below, and run 47
adds the TopMetal1 setting and the routed hold repair. Run 47 is the committed
flow, and the clean-checkout build of release 2.0 (run 49) is identical to it
in every figure read here. The 150 MHz figures of run 47 are sign-off's
``lut_slice`` run on that layout, and the 6.25 ns figures are
``lut_slice_160``'s.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

At 6.25 ns the select stage of release 1.4 missed by 0.146 ns (run record
*Timing at 160 MHz*). ``flow/lut_slice/cts_repair.tcl`` now moves each
buffer's clock gate up the tree once it is built. It takes the nearest clock
net of the same polarity whose driver switches at least ``MACRO_CLOCK_ADVANCE``
(0.3 ns) ahead of the gate's old leaf, feeds the gate's clock pin from it
through sg13g2_buf_2 cells added one at a time while each brings the arrival
nearer the target, and puts as many sg13g2_buf_2 cells in front of the
register branch buffer as bring the select and vertex registers back to their
old arrival. The flow's log of run 47, at the slow corner with placement
estimates::

  g_buffer[0]: clock from clknet_1_0_0_clk through 4 buffers, advance 0.269 ns
    (1.006 to 0.737), register branch 1.371 to 1.379 ns with 3 buffers
  g_buffer[1]: clock from clknet_leaf_0_clk through 1 buffers, advance 0.232 ns
    (0.980 to 0.749), register branch 1.367 to 1.395 ns with 3 buffers

The clock changes add 11 cells to the slice (5 in the advance chains and 6 in
the register branches), 44 in the block. Routed, with the parasitics that the
views are written from, the macros of buffer 0 and 1 are clocked at 1.086 to
1.102 ns and their vertex registers at 1.656 to 1.669 ns (slow corner, no
derate). The figures that the change moves, at 6.25 ns in ``func``, from a
timing session per corner on run 47:

================================================  ===========  ===========
check                                             buffer 0     buffer 1
================================================  ===========  ===========
select stage setup, slow                          +0.166       +0.135
gating check setup / hold, slow                   +2.948 /     +2.637 /
                                                  +1.439       +1.888
gating check hold, fast                           +0.587       +0.730
macro input setup, slow                           +0.523       +0.426
macro input hold, slow / fast                     +0.121 /     +0.173 /
                                                  +0.055       +0.061
paths launched by vertex and select, setup, slow  +0.506       +0.612
paths launched by vertex and select, hold, fast   +0.178       +0.175
================================================  ===========  ===========

The registers whose clock moved are the macros, which launch the select
stage, and the select and vertex registers, whose branch ends 0.008 and 0.028
ns later than before. Hold at the vertex registers is +0.138 ns at the fast
corner. The macro inputs kept at least +0.426 ns of setup (+0.550 ns in
release 1.4 at 6.25 ns), so the macros' earlier clock cost them about 0.1 ns
in the end, and they gain as much hold.

Sign-off of run 46 found one macro input short of hold, ``A_ADDR[1]`` of
buffer 0 macro 0 from ``bank_row[1]``, by 0.032 ns at the slow corner. The
gate of buffer 0 now branches from the tree at its second level, so almost
none of the 1.3 ns of clock latency is common to launch and capture, and the
flow's global-route estimate of that path was 0.15 ns better than the routed
one. A hold repair with 0.25 ns of margin ahead of the router put in 2,293
buffers, so run 47 repairs hold once more on the routed layout instead
(``flow/lut_slice/hold_eco.tcl``, after detailed routing, with extracted
parasitics and 0.03 ns of margin): 18 endpoints, 21 buffers, 42 nets routed
again, and the router ends with no violation.

Macro 2's crossing nets
~~~~~~~~~~~~~~~~~~~~~~~

Each bit of macro 2's half select leaves an ``a22oi`` in the top channel and
crosses macro 2 and macro 1 to the vertex register's gate in the shared
channel, about 300 um between the pins. In run 46 the nets on the 60 worst
select paths were routed up to 870 um long, and the longest went 762 um on
Metal5 around the west end of the column. A straight net of that kind (for
example ``net10190``, 298 um on TopMetal1) is about 50 fF with the pin loads
in sign-off's extraction.

The global route explains it. The flow derated TopMetal1 by 15% like the
layers below it, and since a 7.2 um gcell holds only 2.2 TopMetal1 wires at
minimum width and spacing, the router counted one track a gcell over the
macros, 109 across a column, for about 128 nets that must cross there. Of the
48 tracks of overflow after run 46's first global route, 43 were on
TopMetal1, and the router sent the nets that did not fit along Metal5 and
Metal4 round the column ends (review items DR-02 and DR-16). No pin access
or cell crowds TopMetal1 over the macros, so ``flow/lut_slice/fastroute.tcl``
no longer derates it. The router then counts two tracks a gcell there.

Nets on the 60 worst select paths at 6.25 ns with at least 20 fF, routed
length from the DEF and capacitance from the extraction that the views are
written from:

==========================================  ============  ============
figure                                      run 46        run 47
==========================================  ============  ============
nets                                        68            67
mean length, um                             288           196
mean capacitance, fF                        67.7          57.5
nets over 100 fF                            14            2
worst net, fF and um                        180, 819      155, 872
worst net's layers, um                      Metal5 762,   Metal5 533,
                                            TopMetal1 56  TopMetal1 339
worst select path, ns                       +0.069        +0.135
global route overflow, first / repair       48 / 18       3 / 1
overflow on TopMetal1, first route          43            0
==========================================  ============  ============

Release 1.4's worst net carried 124 fF (run record *Timing at 160 MHz*).
Run 47's worst net, ``net11209`` of buffer 1, still goes round the east end
of column B: its global route takes Metal5 east to x = 1670 um and back,
although no TopMetal1 edge overflows at the end of the route, so the detour
comes from an early round of the router's congestion repair and was kept.
The second (117 fF) takes the same way. Neither limits the select stage,
whose worst path runs through a 57 fF net, but the detour is not removed.
DR-02's last track over capacity is on Metal3 among the qualifier units, so
DR-02 stays in ``signoff/pending`` with 3 and 1 tracks.

=====================================  ===============  ===============
figure                                 run 44 (1.4)     run 47
=====================================  ===============  ===============
flow setup slow, ns, at the flow's     +0.292 at        +0.149 at
period                                 6.666            6.25
sign-off setup slow, 6.666 ns          +0.271           +0.551
sign-off setup slow, 6.25 ns           -0.146           +0.135
sign-off hold slow / fast, ns          +0.102 / +0.049  +0.121 / +0.055
synthesized cells                      25,199           25,328
placed cells                           31,220           33,418
cell area, um2                         446,977          463,142
wire length, um                        1,506,698        1,532,841
sign-off power on the workload, mW     19.72            19.88 at 150 MHz
global route overflow, first / repair  43 / 26          3 / 1
router violations                      0                0
=====================================  ===============  ===============

The 2,198 more placed cells come from repair against 6.25 ns (timing repair
buffers and inverters), eight more spare groups and the clock changes above.
The spare groups are now planned 5 um inside their reach of 150 um instead of
3 um, because with the new placement legalization left one point of the
standard-cell area 150.0 um from its nearest group and the flow stopped. That
adds 8 groups (52 against 44, 780 spare cells). Sign-off's figures at 160 MHz
are in the run record *Sign-off*.

``runs/pictures/lut_slice_routed.png`` now shows run 47, written by
``flow/lut_slice/picture.tcl``.
