Area recovery after the 160 MHz grade
=====================================

Release 2.0 closed the slice at 6.25 ns with 33,418 placed cells and
463,142 um2 of standard-cell area, against 31,220 cells and 446,977 um2 in
release 1.4. Release 2.1 finds where those cells came from, removes their
cause and closes the slice's last routing items. The RTL, testbenches, test
cases, sign-off constraints, floorplan, outline, macro placement, pins, grid
and spare rule are those of release 2.0. Slice runs 51 to 62 and top run 63
were made in the development build, with 8 threads, from the synthesized
netlists of release 2.0, which synthesis reproduces unchanged.

Where the cells came from
-------------------------

``make cell-steps`` lists every instance of each stage's database
(``scripts/list_cells.tcl``) and gives each instance of the last one to the
first stage that holds its name, and within that stage to the step that names
its cells so (``scripts/cell_steps.py``). The release 1.4 column comes from a
clean build of tag ``v1.4``, which reproduced slice run 44 and top run 45 to the
cell (31,220 and 10,083). The release 2.0 column comes from the clean-checkout
build of release 2.0 (slice run 49, top run 50), which equals runs 47 and 48
in every figure. Fill is counted apart. The slice, placed cells and um2:

==============================================  ===============  ===============  ===============
step                                            1.4 (run 44)     2.0 (run 49)     2.1 (run 60)
==============================================  ===============  ===============  ===============
synthesis (cells left in the layout)            24,171 375,686   22,539 357,903   24,315 373,509
tie cells                                       1,262 9,159      1,262 9,159      1,262 9,159
port buffers                                    168 1,234        168 1,234        168 1,234
design-rule repair, floorplan and placement     1,318 12,253     1,119 9,752      1,199 10,186
select trees and DOUT buffers                   202 3,041        199 2,997        199 2,997
setup repair at placement                       1,376 13,434     1,206 11,099     1,344 11,652
clock tree                                      458 7,671        504 8,007        449 7,227
macro clock branches                            4 65             4 65             4 65
macro clock advance                             0 0              11 100           10 91
timing repair after the tree                    382 3,640        1,222 11,527     461 3,859
timing repair after global route                942 8,698        4,117 37,542     374 3,886
hold repair before routing                      168 2,163        159 1,847        78 1,027
repair after routing                            0 0              21 289           37 269
spares with their tie cells                     660 9,341        780 11,039       780 11,039
diodes                                          109 593          107 582          107 582
placed cells                                    31,220 446,977   33,418 463,142   30,787 436,782
==============================================  ===============  ===============  ===============

A repair that rebuilds logic gives the new cells its own names, so cells that
replace synthesized ones count under the repair. The change of each stage's
placed cells tells what each step added net of what it removed:

======================  ==========  ==========  ==========
stage                   1.4         2.0         2.1
======================  ==========  ==========  ==========
floorplan (tie cells)   +3,512      +3,546      +3,546
global placement        -2,430      -2,430      -2,430
placement repair        +2,885      +3,215      +2,509
clock tree and repair   +1,239      +1,662      +1,403
global route repair     +813        +2,076      +394
routing                 +2          +21         +37
======================  ==========  ==========  ==========

Global placement removes the tie cells that scan stitching frees and adds the
port buffers. The top, on the same count (``make cell-steps``):

==============================================  ===============  ===============  ===============
step                                            1.4 (run 45)     2.0 (run 50)     2.1 (run 63)
==============================================  ===============  ===============  ===============
synthesis                                       4,195 106,966    4,134 106,342    4,117 105,718
design-rule repair, floorplan and placement     1,263 13,479     1,141 10,972     916 9,406
setup repair at placement                       223 2,025        481 4,926        290 3,433
clock tree                                      528 7,867        432 6,960        404 5,476
timing repair after the tree                    154 1,290        235 2,910        299 3,411
timing repair after global route                254 3,003        219 2,457        93 1,250
hold repair before routing                      1,247 14,726     1,154 14,180     1,163 14,176
tie cells, port buffers, spares, diodes         2,219 21,185     2,203 21,098     2,212 21,178
placed cells                                    10,083 170,541   9,999 169,844    9,494 164,047
==============================================  ===============  ===============  ===============

Of the 2,198 cells that release 2.0 added to the slice, 11 are the clock
advance, 120 the spares of the added groups and 21 the routed hold buffers.
The rest came from timing repair, 1,263 of them after global route and 423
after the tree, net of the cells that those steps removed. Release 1.4's
routed slice at 6.25 ns, read with extracted parasitics, met every path
group but the select stage by at least +0.335 ns (run record *Timing at 160
MHz*), so no path but the select stage needed new cells at 6.25 ns once the
tree was built, and the select stage needed the clock advance. The repairs
added them because their estimates read the slice's local logic far slower
than sign-off does. On release 1.4's routed slice at 6.25 ns, with the same
placement and netlist, the flow's estimates gave:

====================  ==========  ===========  ==========  ==========
path group            placement   global       placement   extracted
                      estimate    route        estimate,
                                  estimate     rules
====================  ==========  ===========  ==========  ==========
select stage          -0.155      -0.185       -0.108      -0.146
qualifier units       -0.307      +0.084       +0.182      +0.339
macro inputs          -0.240      +0.213       +0.360      +0.477
slice lookup          -0.065      +0.252       +0.274      +0.335
====================  ==========  ===========  ==========  ==========

The placement estimate with the layer values alone put the qualifier units
0.65 ns and the macro inputs 0.72 ns below extraction. On the broadcast nets
of the qualifier parameters it gave a buf_1 0.129 pF to drive where
extraction finds 0.070 pF. At 6.666 ns the units had 0.42 ns more, so the
same error cost release 1.4 far fewer cells. The first suspect, setup repair
at placement on ideal clocks, was real but small: with the planned advance
assumed there (run 51), placement still added 3,224 cells net against 3,215,
and the slice fell by 487 cells in all, after the tree and after global
route.

Runs
----

=====  ====================================================  ======  =========  ==========  ========  =========
run    change from the run before                            cells   area um2   WNS at      gr first  select
                                                                                 6.25 ns     / after   crossing
                                                                                             repair    max fF
=====  ====================================================  ======  =========  ==========  ========  =========
49     release 2.0                                           33,418  463,142    +0.135 s    3 / 1     155
51     placement repair times the macro clocks 0.3 ns        32,931  457,882    +0.181 f    4 / 1     97
       ahead (``macro_latency.sdc``)
52     advance 0.4 ns, global-route repair without margin    31,810  451,528    +0.202 x    3 / 2     117
53     estimates from the extraction rules at every stage    30,453  432,727    -0.304 x    4 / 1
54     rules at placement and after the tree only            n/a     n/a        n/a         n/a
55     rules at every stage, global-route margin 0.1 again   30,639  435,971    -0.039 x    4 / 3
56     routed repair of setup and hold, extracted            30,735  436,151    -0.150 x    4 / 3
57     routed repair sizes up only                           30,734  436,674    +0.065 s    4 / 3
58     constraints read again after the routed extraction    30,734  436,674    +0.065 s    4 / 3
59     cuts at the technology LEF's resistance               30,778  436,225    +0.162 s    0 / 0     126
60     length bounds on the select nets that cross           30,787  436,782    +0.131 s    0 / 0     78
61     cells at 30% under macro 1's pins                     n/a     n/a        n/a         2 / 2
62     and between the columns                               30,625  436,566    +0.219 s    1 / 1     64
=====  ====================================================  ======  =========  ==========  ========  =========

WNS is sign-off's slack (s, ``lut_slice_160`` slack and electrical checks),
the slack of the project's grouping of the extracted layout (x), or the flow's
own final report (f). "gr" counts the tracks over the router's derated
capacity in the router's log (GRT-9010), at the first global route and after
the last repair.

Run 51 adds ``flow/lut_slice/macro_latency.sdc``, a flow-only constraint that
times the macro clock pins ``MACRO_CLOCK_ADVANCE`` ahead on ideal clocks while
placement repair runs. The flow's placement SDC is written before that
repair, so the latency never reaches the clock tree step, and
``cts_repair.tcl`` removes it as well. Placement repair now worked on the
qualifier units rather than the select stage, and the buffers it put in did
not change.

Run 52 raises the advance to 0.4 ns, which the select stage reads whole
because its estimates agree with extraction, and drops the margin of the
repair after global route. The cells fell by 1,121, of them 1,164 after global
route.

Run 53 has the router make its placement and global-route estimates from the
kit's extraction rules (``tools/estimates.tcl``). The repairs after placement
and after the tree then put in 202 and 19 buffers net, against 647 and 314,
and the slice came to 30,453 cells. But the select stage missed by 0.304 ns
once extracted: ``_25008_``, an a22oi_1, drove one of macro 2's select nets
across the column on 72 fF where the global-route estimate saw 56 fF, and its
1.02 ns slew cost 0.8 ns. Run 54 kept the rules for placement and the tree
only. The repair after global route, on the layer values, then found 267
endpoints short and put in 1,466 buffers, so mixed estimates lose what the
rules gain. Run 55 put the global-route margin back, and one select endpoint
still missed by 0.039 ns.

Run 56 adds ``flow/lut_slice/routed_repair.tcl``, which replaces the routed
hold repair of release 2.0. It extracts the routed slice, scales the
capacitance by 1.12 and 0.88 for the slow and fast corners as sign-off does,
repairs setup to +0.1 ns and hold to +0.06 ns, and routes again only the nets
of the cells that it adds or resizes. Its sizing also shrank cells on paths
that met, and ``remap7656`` went from inv_4 to inv_1 in front of 104 fF, so
the lookup missed by 0.150 ns. Run 57 allows only larger sizes. Sign-off then
read +0.065 ns on ``rb_start`` to ``u_control.slot[4]``, where the routed
repair had seen more than +0.1 ns. Reading the constraints again after
extraction (run 58) changed nothing. The cause was the cuts: the database
held the platform's tenth of the technology LEF's via resistance, and the
broadcast net of ``rb_start`` (460 fF, many vias) read 0.35 ns faster than
in sign-off's extraction, which sets the LEF's values. Run 59 gives the
database's cuts those values in ``layer_rc.tcl``, for every stage and both
levels, and sign-off read +0.162 ns.

Run 60 bounds the length of the 60 select nets that cross a macro column
(``crossing_nets.tcl`` with ``tools/net_length.tcl``). Run 59 still sent three
of them round a column end (126, 96 and 89 fF). Runs 61 and 62 held cells to
30% under macro 1's pins and in the gap between the columns, on a congestion
report that showed 4 and 3 tracks over in runs 59 and 60. That file was left
from an earlier run: the router writes it only when a route ends with overflow, and
its log for runs 59 and 60 shows none. The strips gave 2 and 1 tracks over,
and a trial of run 62 with 50 rounds of congestion repair in place of 30 gave
the same. Both were dropped, and run 60 is the committed flow.

Top run 63 stands on slice run 60's views, with the same estimates and cut
resistances: 9,494 placed cells, flow setup +0.295 ns and hold +0.194 ns.

Clock advance held to the tree
------------------------------

The flow check (``scripts/check_flow.sh``) now reads the advance that
placement assumed from its log (FLW-0964) and measures, on the last database
with propagated clocks, each macro's clock against the earliest capture clock
of the 30 vertex registers that its read data reaches
(``scripts/check_macro_advance.tcl``). It fails when the assumption exceeds
the least advance found, when no advance can be measured, or when a later
stage's SDC still holds the latency. Run 60::

  ADVANCE g_buffer\[1\].u_buffer.g_macro\[2\].u_macro.u_macro 0.548 ns over 30 registers
  ADVANCE_LEAST 0.548 assumed 0.400
  lut_slice: flow check passed

The check was seen to fail on two bad inputs, each in a copy of run 60's
outputs. With the placement log edited to state 0.6 ns::

  ADVANCE_LEAST 0.548 assumed 0.600
  FAIL lut_slice: 1 macro clock advance items (see build/lut_slice/check_flow_160.log.advance)

With the latency appended to the tree step's SDC::

  FAIL lut_slice: build/lut_slice/orfs/results/ihp-sg13g2/lut_slice/base/4_cts.sdc still holds the placement latency of the macro clocks

The tree step of run 60 gave the two buffers' gates 0.399 and 0.373 ns of
advance against the 0.4 ns planned (FLW-0945).

The same check now also fails when the slice's global route ends over
capacity at the first route or after any repair, as the router's log states
(review item DR-02). Given run 62's global-route log in place of run 60's::

  lut_slice: 4 global routes end over capacity
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  FAIL lut_slice: global route overflow not listed in signoff/pending

Macro 2's crossing nets
-----------------------

The nets of 20 fF or more on the 60 worst select paths from macro 2 of each
buffer, extracted as the views are, with their routed layers read from the
final DEF:

=====================================  ===============  ===============
figure                                 run 47 (2.0)     run 60 (2.1)
=====================================  ===============  ===============
worst select path, 6.25 ns             +0.135           +0.296
nets of 20 fF or more                  67               60
mean load                              57.5 fF          56.9 fF
largest                                155, 117, 97 fF  78, 76, 75 fF
nets over 80 fF                        3                0
nets round a column end                2 (872, 673 um)  0
=====================================  ===============  ===============

Two nets of run 60 have no TopMetal1. ``net8645`` (38 fF) runs 289 um down
Metal4 beside the west end of column A, where its pins lie 10 to 23 um from
the macros, and ``net8616`` (51 fF) beside the west end of column B. Both go
straight. TopMetal1 holds about eleven tracks in each 36.5 um between the
supply straps, and the crossing nets of a column reach thirteen in places, so
without the bounds the router sends the last ones round a column end.

Products group at the top
-------------------------

The worst products path at 6.25 ns runs from a slice's ``prod_valid`` to the
enables of the 228 product registers at the top. From the flow's final SPEF of
each release, in ns:

=====================================  ==========  ==========  ==========
part of the path                       1.4         2.0         2.1
=====================================  ==========  ==========  ==========
clock to the slice's ``clk`` pin       1.225       1.489       0.981
slice, ``clk`` to ``prod_valid``       2.612       2.450       2.611
top, ``prod_valid`` to the register    1.948       3.108       2.582
capture clock                          8.670       9.036       8.594
slack                                  +2.412      +1.534      +1.942
=====================================  ==========  ==========  ==========

The time went into the top's fan-out of ``prod_valid``. In release 1.4 it
reached the registers through four buffers of the design-rule repair. In 2.0
and 2.1 it runs through eleven to twelve inv_1 and buf_1 cells of synthesis
and repair, each 0.2 to 0.36 ns. The synthesis of 2.0 against 6.25 ns built
that tree, and the repairs leave it because the path meets with more than a
nanosecond to spare. The slice's output timing and the top's wires changed
less. This is not a fault and nothing was changed for it.

Release 2.1
-----------

The clean-checkout build of commit 0f978fb (slice run 64, top run 65,
run record *Sign-off*) rebuilt runs 60 and 63 byte for byte and passed
sign-off in all four configurations. Its figures against release 2.0's:

=====================================  ==================  ==================
figure                                 2.0                 2.1
=====================================  ==================  ==================
slice placed cells                     33,418              30,787
slice standard-cell area               463,142 um2         436,782 um2
top placed cells                       9,999               9,494
slice setup, 6.666 / 6.25 ns           +0.551 / +0.135     +0.339 / +0.131
top setup, 6.666 / 6.25 ns             +0.710 / +0.294     +0.654 / +0.238
flat setup, 6.666 / 6.25 ns            +0.558 / +0.142     +0.707 / +0.291
hold at the fast corner,               +0.055 / +0.207     +0.104 / +0.185
slice / top / flat                     / +0.059            / +0.108
slice global route overflow            3 / 1               0 / 0
worst select crossing net              155 fF              78 fF
=====================================  ==================  ==================

The path groups of ``make timing-groups`` at 6.25 ns, worst setup slack in
ns, with hold at the fast corner in the last row:

==========================  ==========  ==========
group                       2.0         2.1
==========================  ==========  ==========
slice, select stage         +0.135      +0.296
slice, macro inputs         +0.460      +0.390
slice, distribution         +0.536      +0.482
slice, products out         +1.997      +1.937
slice, rebuild              +0.441      +0.133
slice, lookup               +0.506      +0.245
top, table read             +0.283      +0.228
top, macro inputs           +1.060      +0.917
top, products               +1.225      +1.820
top, rebuild                +0.790      +0.743
top, pixel                  +0.498      +0.632
top, register port          +0.870      +1.545
slice and top hold, fast    +0.055,     +0.083,
                            +0.119      +0.184
==========================  ==========  ==========

The slice's worst setup at 6.25 ns is now in the qualifier units (rebuild,
``rb_param_data[9]`` to a matrix register), which the repairs close to their
margin instead of past it. At 6.666 ns the same layouts give +0.339 ns in the
slice, less than release 2.0's +0.551 ns, for the same reason.

Power by group
--------------

``make power-groups`` splits sign-off's per-instance power on the workload
(``power/instances.tsv`` of each configuration, typical corner) into the
macros, the clock network (tree, clock gates, macro clock branches and
advance chains), registers, combinational logic and leakage. The block is the
top's own cells and macros with four slices. Release 2.0's figures come from
its release build (slice run 49, top run 50), in mW:

=====================  ========  ========  ========  ========
group                  2.0       2.1       2.0       2.1
                       150 MHz   150 MHz   160 MHz   160 MHz
=====================  ========  ========  ========  ========
macros                 14.94     14.94     15.93     15.93
clock network          21.06     19.80     22.45     21.12
registers              45.62     45.58     48.65     48.61
combinational          15.63     14.30     16.67     15.26
leakage                0.03      0.03      0.03      0.03
block                  97.27     94.66     103.74    100.95
slice                  19.88     19.49     21.20     20.79
=====================  ========  ========  ========  ========

Power fell by 2.7% at both grades, all of it in the clock network and the
combinational logic of the cells that the repairs no longer add. The slice
at 150 MHz, by unit (clock network and macros apart):

==============================  ============  ======
part of the slice               mW            share
==============================  ============  ======
clock network                   3.77          19.4%
macros                          3.71          19.0%
repair, port and spare cells    3.37          17.3%
``u_convert``                   3.15          16.1%
``g_unit[1]``, ``g_unit[0]``    1.63, 1.52    16.1%
``u_multiply``                  1.14          5.9%
``u_control``                   0.75          3.9%
``g_buffer[0]``, ``[1]``        0.35, 0.10    2.3%
``u_reset``                     0.01          0.1%
==============================  ============  ======

The registers take the largest share, 48% of the block at either grade. Most
of it is the clock pin of the 11,624 scan flops with reset, which switch on
every edge whether or not their data changes, and the lookup pipeline holds
most of them. Gating the clock of pipeline stages whose data is idle between
frames, or of ``u_convert``, whose conversion runs on every clock, would cut
it most. Flops without a reset where none is needed would cut their area and
clock load. That is left for a later release.

Open
----

* The zero overflow of the slice's global route has little margin: between
  runs 51 and 62, changes elsewhere in the flow moved it between 0 and 4
  tracks, and the 30% density strips made it worse. The flow check now fails
  on any overflow.
* The length bounds of the crossing nets and the estimates from extraction
  rules are commands of the router's own, kept in ``tools/``. A router
  without them runs the flow on the layer values alone, and its repairs and
  crossing nets would again be those of release 2.0.
