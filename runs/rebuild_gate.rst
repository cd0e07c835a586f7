Rebuild clock gate
==================

Release 2.2 gives each slice one more clock gate, ``u_rebuild_gate``, behind
the ``clock_gate`` wrapper. Its enable is ``running`` and its test enable
``scan_mode``. It clocks the hue conversion (``u_convert``, 508 registers after
synthesis) and the chain color and even-half registers of the rebuild control
(60 registers), 568 in all. The pass state, the grid walkers, the request
registers and ``rb_done`` stay on ``clk``. The reason was the power split of
release 2.1 (run record *Area recovery after the 160 MHz grade*), in which
``u_convert`` took 3.15 mW and ``u_control`` 0.75 mW of a slice's 19.49 mW on
the workload, although the workload rebuilds in only 21% of its clocks.

The sign-off constraints, limits, floorplan, outline, macros, pins, grid and
spare rule are those of release 2.1. The layout flow changed in two settings,
placement density 0.65 in place of 0.60 and a select-net search that runs to
the registers, both described below.

Runs
----

Slice runs 66 to 76, 78 and 79 and top runs 77, 80 and 81 were made in the
development build, at 6 threads for runs 67 to 75 and at 8 threads, as the
release runs are, for the others. "gr" counts the tracks over the router's derated
capacity (GRT-9010) at the first global route and after the last repair. WNS
is sign-off's at 6.25 ns (slack and electrical checks only) unless it says
"flow", and hold is sign-off's worst or the flow's with it. Runs 68 to 70, 72
and 75 were judged at global route.

===  ======================================================  ===========  =======  ========  ==============
run  change                                                  WNS ns       hold ns  gr        worst crossing
===  ======================================================  ===========  =======  ========  ==============
66   the rebuild gate, release 2.1's flow                    +0.273 flow  +0.111   6 / 1     n/a
67   placer's routability aim 0.85                           +0.202 flow  +0.109   1 / 1     n/a
68   and routes looked at from overflow 0.3                  n/a          n/a      72 / 2    n/a
69   placement density 0.55                                  n/a          n/a      75 / 5    n/a
70   density 0.55 and routability aim 0.85                   n/a          n/a      46 / n/a  n/a
71   placement density 0.65                                  +0.238 flow  +0.100   1 / 0     n/a
72   density 0.65 and routability aim 0.85                   n/a          n/a      2 / 1     n/a
73   qualifier units held east of the columns, density 0.60  n/a          n/a      n/a       n/a
74   the same at density 0.65                                n/a          n/a      n/a       n/a
75   placement density 0.70                                  n/a          n/a      3 / 3     n/a
76   run 71 at 8 threads                                     +0.178       +0.119   1 / 0     82 fF
78   select-net search to the registers                      +0.242 flow  +0.115   4 / 3     72 fF
79   run 78 at 8 threads                                     +0.222       +0.118   4 / 3     72 fF
===  ======================================================  ===========  =======  ========  ==============

Run 66 put the gated RTL through release 2.1's flow. Sign-off at 6.666 ns
gave the slice 15.91 mW on the workload against 19.49 mW, with setup at
+0.377 ns and hold at +0.104 ns. The first global route ended 6 tracks over,
at x = 777 um and x = 1361 um in the bands between macros 0 and 1 of both
columns, and the repairs left 1 (review item DR-02). The bands carry every
east-west route past a column on Metal3 and Metal5, and the nets listed on the
overflowing edges were mostly those of qualifier unit 1. Run 66 had 169 of
unit 1's registers in the bands against 102 in release 2.1's run 60. Unit 1
is pulled west by the parameter pins on the west edge and by its output, which
becomes the write data of the macros.

Three attempts were made at the cause, none of which reached 0 and 0:

* The placer's routability aim. Its estimate put the top 1% of gcells at 0.90
  of its aim of 1.0, so it made no room. At an aim of 0.85 (run 67) it swelled
  cells once and the route came to 1 and 1. Looking at routes from an overflow
  of 0.3 (run 68) swelled cells while they were still heaped and gave 72
  tracks over.
* Placement density. At 0.55 (run 69) the cells spread into the bands and
  into the strip above the columns, and 75 tracks were over, most of them in
  that strip. At 0.65 (run 71) the wire fell from 1,324 to 1,280 mm and the
  route came to 1 and 0, and at 0.70 (run 75) to 3 and 3. Density 0.65 is
  kept.
* Holding the qualifier units' 3,428 named cells east of the columns for
  global placement (runs 73 and 74). The placer closes a region to every cell
  outside its group, so the rest of the slice had 213,474 um2 of rows for
  284,814 um2 of cells, and placement stopped (GPL-0301).

The router's first route of run 71 fell to 1 track after 14 of its extra
iterations and stayed between 1 and 3 until it stopped at the 26th. Every
edge over the derated capacity still has free tracks, and detailed routing
ends clean.

Run 76 repeated run 71 at 8 threads and gave the same layout. Its select paths
from macro 2 held one net of 82 fF: ``net8077``, 247 um on Metal4 and Metal5
down column B from an inv_8 that placement repair had put into the path at
the top channel. The crossing nets get their length bounds from a search of
the nets within four gates of a macro's read data
(``flow/lut_slice/crossing_nets.tcl``), and with the two inverters of the
repair this net was the fifth. The search now runs to the registers. It found
61 crossing nets in place of 55 (run 78), the worst came to 72 fF, and the
global route to 4 and 3. DR-02 stays in ``signoff/pending`` with those
figures, and the best seen (1 and 0) is given there as well.

Top run 77 stood on slice run 76. Top run 80 was made after slice run 79 but
on run 76's views, which ``make final-lut_slice`` does not write again, and
was dropped. Top run 81 stands on run 79's views.

Power
-----

Sign-off's power on the workload at the typical corner, split by ``make
power-groups``, in mW. Release 2.1 is its release run (slice run 64, top run
65), release 2.2 the development slice run 79 and top run 81.

=========================  ==========  ==========  ==========  ==========
line                       2.1,        2.2,        2.1,        2.2,
                           150 MHz     150 MHz     160 MHz     160 MHz
=========================  ==========  ==========  ==========  ==========
slice, ``u_convert``       3.148       0.853       3.357       0.910
slice, ``u_control``       0.751       0.481       0.801       0.513
slice, clock network       3.773       2.708       4.024       2.888
slice, registers           8.973       6.392       9.570       6.817
one slice                  19.492      15.742      20.789      16.790
whole block                94.66       79.94       100.95      85.25
=========================  ==========  ==========  ==========  ==========

The saving is 3.75 mW a slice at 150 MHz, against about 2.2 mW in the plan.
The converter's registers gave 2.30 mW of it and the clock network 1.07 mW.
In release 2.1 the converter drew 3.15 mW over its 508 registers, about
6.2 uW a register on the free clock, where the plan took 3.5 uW of clock pin
power, and the tree below the new gate, idle for 79% of the workload, saved
more than the plan's share of about 0.7 mW.

The spare groups hold one sg13g2_sdfrbpq_1 each, clocked from ``clk``. Their
clock pins take 0.334 mW in each slice (52 flops) and 0.398 mW at the top (62
flops), 1.73 mW of the block at 150 MHz, or 2.2%, before their share of the
clock tree's last stage. Nothing was changed for them.

1080p60
~~~~~~~

An estimate, not a measurement, made from the split above by ``make
power-groups`` at 150 MHz. A 1080p60 frame is 2,500,250 clocks, of which
2,073,600 carry a lookup (82.9%) and at most 14,968 a rebuild pass (0.6%);
the workload has 49.7% and 21.1%. The rebuild units (``u_convert``,
``u_control`` and the qualifier units) scale with the pass share, the macros,
``u_multiply`` and the buffers with the lookup share, and the clock network,
the cells without a unit name and leakage stay as they are. At the top only
the combinational power scales, with the pixel rate (blanking idle).

===========================  ==========
estimate, 150 MHz            mW
===========================  ==========
one slice                    14.95
top without the slices       16.59
whole block                  76.4
===========================  ==========

The registers and the clock network of the lookup pipeline run on every clock
in blanking, so the estimate keeps them whole.

Timing
------

The rebuild gate's enable is the local ``running`` register. Sign-off's
clock gating checks on ``u_rebuild_gate.u_cell/GATE`` in slice run 79 (review
item DR-18), in ns:

==============  ==========  ==========  ==========  ==========
grade           setup,      hold,       setup,      hold,
                slow        slow        fast        fast
==============  ==========  ==========  ==========  ==========
150 MHz         +3.006      +2.916      +5.183      +1.054
160 MHz         +2.590      +2.916      +4.767      +1.054
==============  ==========  ==========  ==========  ==========

The tree step balances the gated branch with the qualifier units' branches.
Mean late arrival at each gate's registers after the tree (flow summary
``4_cts_summary.rpt`` of run 79, placement parasitics), in ns:

===========================  ==========  ==========  ==========
gate                         registers   slow        fast
===========================  ==========  ==========  ==========
qualifier unit 0             834         1.447       0.716
qualifier unit 1             879         1.454       0.721
rebuild gate                 568         1.459       0.727
===========================  ==========  ==========  ==========

The macro clock advance check passes unchanged: placement assumed 0.400 ns
and the tree gave at least 0.451 ns (run 79), against 0.548 ns in release 2.1.

Before and after
----------------

Release 2.1 against release 2.2, each from its clean-checkout build (slice
runs 64 and 82, top runs 65 and 83). Slack is the worst path of each group by
``make timing-groups`` on sign-off's parasitics, setup at the slow corner at
each period and hold at the fast, in ns.

======================  ==========  ==========  ==========  ==========  ==========  ==========
slice group             6.25 ns,    6.25 ns,    6.666 ns,   6.666 ns,   hold, 2.1   hold, 2.2
                        2.1         2.2         2.1         2.2
======================  ==========  ==========  ==========  ==========  ==========  ==========
select                  +0.296      +0.240      +0.712      +0.656      n/a         n/a
macro_inputs            +0.390      +0.792      +0.598      +1.000      +0.124      +0.123
distribution            +0.482      +0.266      +0.690      +0.474      +0.226      +0.251
product                 +1.937      +1.561      +2.145      +1.769      +0.083      +0.127
rebuild                 +0.133      +0.223      +0.341      +0.431      +0.146      +0.149
slice_lookup            +0.245      +0.228      +0.661      +0.644      +0.158      +0.156
scan                    +1.471      +1.109      +1.679      +1.317      +0.105      +0.119
reset                   +0.385      +0.774      +0.801      +1.190      +0.175      +0.160
======================  ==========  ==========  ==========  ==========  ==========  ==========

======================  ==========  ==========  ==========  ==========  ==========  ==========
top group, on views     6.25 ns,    6.25 ns,    6.666 ns,   6.666 ns,   hold, 2.1   hold, 2.2
                        2.1         2.2         2.1         2.2
======================  ==========  ==========  ==========  ==========  ==========  ==========
table_read              +0.228      +0.313      +0.644      +0.729      n/a         n/a
macro_inputs            +0.917      +1.011      +1.333      +1.427      +0.209      +0.216
distribution            +2.556      +2.638      +2.972      +3.054      +0.254      +0.256
product                 +1.820      +1.704      +2.236      +2.120      +0.254      +0.252
rebuild                 +0.743      +0.800      +1.159      +1.216      +0.249      +0.250
pixel                   +0.632      +0.536      +1.048      +0.952      +0.184      +0.134
register_port           +1.545      +1.443      +1.961      +1.859      +0.240      +0.238
scan                    +0.695      +0.618      +1.111      +1.034      +0.204      +0.223
reset                   +0.804      +0.806      +1.220      +1.222      +0.259      +0.258
======================  ==========  ==========  ==========  ==========  ==========  ==========

The select stage lost 0.056 ns, the bounded crossing nets now including the
one that placement repair split. The slice's worst setup path at 6.25 ns is
now a clock gating check, ``rb_param_valid`` to the gate of qualifier unit 1
(+0.222 ns), which the rebuild gate does not touch.

Clock gating checks of ``lut_slice_160`` (worst of each gate, setup at the
slow corner and hold at the fast, in ns):

=========================  ==========  ==========  ==========  ==========
gate                       setup, 2.1  setup, 2.2  hold, 2.1   hold, 2.2
=========================  ==========  ==========  ==========  ==========
buffer 0                   +2.991      +2.864      +0.667      +0.599
buffer 1                   +2.859      +2.667      +0.864      +0.753
qualifier unit 0           +0.270      +0.335      +0.939      +0.907
qualifier unit 1           +0.486      +0.222      +0.739      +0.874
rebuild gate               n/a         +2.590      n/a         +1.054
=========================  ==========  ==========  ==========  ==========

Hold at the fast corner and the global route:

===================================  ==================  ==================
figure                               release 2.1         release 2.2
===================================  ==================  ==================
hold, slice alone                    +0.104 ns           +0.118 ns
hold, top on views                   +0.185 ns           +0.119 ns
hold, flat                           +0.108 ns           +0.115 ns
slice global route, first / after    0 / 0 tracks        4 / 3 tracks
top global route, first / after      0 / 1 tracks        1 / 1 tracks
worst select net from macro 2        78 fF               72 fF
===================================  ==================  ==================

Placed cells and standard-cell area by the flow step that put them in
(``make cell-steps``):

==============================================  ===============  ===============
step                                            slice, 2.1       slice, 2.2
==============================================  ===============  ===============
synthesis                                       24,315           24,351
tie cells and port buffers                      1,430            1,430
design-rule repair at floorplan and placement   1,199            1,279
select trees and DOUT buffers                   199              189
setup repair at placement                       1,344            1,128
clock tree, branches and advance                463              454
timing repair after the tree                    461              339
timing repair after global route                374              323
hold repair before and after routing            115              161
spares, diodes                                  887              890
placed cells                                    30,787           30,544
cell area                                       436,782 um2      434,455 um2
synthesized netlist                             25,328           25,484
==============================================  ===============  ===============

The top has 9,416 placed cells (163,115 um2) against 9,494.

Equivalence
-----------

Each final netlist is proved equal to the RTL by ``make equiv-LEVEL`` as
before. ``make equiv-release-lut_slice`` compares the synthesized slice of
release 2.2 with release 2.1's, register by register. With the library clock
gates read as cells it ends with no answer, because the new gate has no
partner in release 2.1 and the 568 registers behind it hang on a clock that
release 2.1 does not have. With ``EQUIV_CLOCK_GATES=as_enables`` every
library clock gate is read as the enable of the registers behind it. All
9,549 compare points were compared, and 508 differ, each a register of
``u_convert``. The tool lists 489 of them with a witness, and 488 of those
witnesses have ``running`` low, where release 2.1's converter loads and
release 2.2's holds. The last one leaves ``running`` out of its witness.
The log excerpt is ``tools/logs/equiv_release_2_1.txt``. The 60 registers of
``u_control`` behind the gate compare equal, because their RTL already loads
them only while ``running`` is high. The comparison leaves out the clock
pins themselves, whether the gate's enable arrives in time, and glitches on
the gated clock, which the timing checks above cover.

Open
----

* DR-02 is not met: 4 tracks over at the first global route and 3 after each
  repair (``signoff/pending``).
* The slice testbench cannot tell which registers sit behind the rebuild
  gate, so a converter left on ``clk`` passes every run. The flow check now
  fails unless the gate clocks exactly the converter's registers and the
  chain color, chain output line and even-half registers (seen to fail with
  one converter register moved to ``clk`` in a copy of run 79's database, and
  on release 2.1's database, which has no gate).
* A lookup of the buffer that a pass writes drops the pass's write to that
  macro. The buffer's assertion covers only the edge between a read and its
  second half. The slice testbench now fails when its own stimulus does this.
* The 1080p60 figure is an estimate from a workload with 21% rebuild, not a
  simulation of a 1080p60 frame.
