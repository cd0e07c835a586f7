Slice closure: global-route overflow and clock tree
===================================================

Slice run 27 signed off on the final outline but left two weaknesses: its
global route ended 54 tracks over the router's derated capacity (DR-02), and
its clock tree was deep enough that the 5% derates cost every path a large
share of its slack. Trials 1 to 17 below were judged at global route, each a
full flow run of the slice with 4 threads, from the synthesized netlist of the
frozen RTL. Run 28 takes the kept settings through detailed routing and
sign-off.

Where the overflow is
---------------------

The congestion report of run 27 puts 39 of the 54 tracks on TopMetal1 and the
rest in the shared channel of column B. Every net that reaches macro 2 of a
column starts in the shared channel and crosses macro 1 and macro 2 to the top
channel (64 DIN, 64 DOUT after the select gate, address and controls). The
macros block Metal1 to Metal4 and Metal5 runs across, so TopMetal1 is the only
upright layer over them. With 1.64 um width and spacing and the 15% derate,
the router counts one TopMetal1 track for each 7.2 um gcell, which is 109
tracks across a 784 um column with no strap at all. The routing guides of
run 27 hold 166 nets on TopMetal1 over macro 1. The overflowing edges sit in
the first gcell over the macro edge, at y = 216 um and 454 um in run 28::

  V capacity:1 usage:2 congestion:1 (446.4, 216.0) - (453.6, 223.2)
  V capacity:1 usage:2 congestion:1 (1051.2, 216.0) - (1058.4, 223.2)
  V capacity:1 usage:2 congestion:1 (1317.6, 453.6) - (1324.8, 460.8)

Small changes move the overflow by up to 30 tracks (trial 8 to 9, or 12 to
16), so a change was kept only where it helped in every trial that had it.

Trials
------

=====  ==================================================  =========  ==========
trial  change from run 27                                   first GR   after
                                                                       repair
=====  ==================================================  =========  ==========
27     none                                                 54         24
1      clock tree cells (below)                             139        85
2      1 with TopMetal1 straps at twice the pitch           97         46
3      1 with a 20 um gap between the columns               37         45
4      3 with placement density 0.50, filling the           98         68
       empty south-east corner
5      3 with straps at twice the pitch                     42         31
6      5 with a 40 um gap                                   28         28
7      5 with a 60 um gap                                   37         21
8      1 with a 40 um gap                                   39         29
9      8 with three TopMetal1 strap pairs in four cut       56         34
       over the macros
10     9 with a 60 um gap                                   36         14
11     10 with a 100 um shared and 30 um top channel        42         21
12     11 without the cut straps (run 28)                   32         12
13     12 with a 40 um gap and the cut straps               95         49
14     12 with 100 rounds of congestion repair              32         12
15     11 with 100 rounds                                   42         21
16     12 with the macro edges on the gcell grid            60         34
       (94.16 um shared channel, 7.24 um stack gap)
17     16 with the cut straps                               71         35
=====  ==================================================  =========  ==========

"First GR" is the overflow at the end of the first global route, "after
repair" that of the last incremental route of the stage. A fence that kept
the qualifier units east of the columns stopped global placement (GPL-0301),
because a region closes its area to every other cell.

The 60 um gap between the columns (trials 7, 10 to 12) gives the crossings
that TopMetal1 cannot take a way down on Metal2 and Metal4, and the 100 um
shared channel gives the vertex outputs and the select logic room along it
(the top channel held only the pin logic of macro 2). Both are kept. Cutting
the straps over the macros gave the router more TopMetal1 tracks there, but
it used them and left as much overflow at the macro edge, so the grid stays
as it was. More rounds of repair change nothing. No trial reached zero: the
128 nets of each macro 2 are more than the 109 tracks the router counts over a
column, so some overflow at the macro edge remains wherever the router keeps
a net short. Detailed routing is clean in every trial. DR-02 therefore stays
open in ``signoff/pending`` with the figure of run 28.

Clock tree
----------

Run 27's tree had 13 to 15 cells between the ``clk`` port and a register and
a mean latency of 2.1 ns at the slow corner. The tree builder kept to the
family of sg13g2_buf_1 (it reported that this added 24% to the latency), and
the distance between buffers of 100 um made it chain sg13g2_buf_16 repeaters
east to the middle of the band and back west to the buffer 0 gate, through a
sg13g2_buf_2 and a sg13g2_buf_1 leaf. Each gate is a leaf of the main tree, and
its registers sit behind one more buffer and four levels of fanout 8. Run 28
gives the tree builder sg13g2_buf_4 to 16 and sg13g2_inv_4 to 16 and no set
distance. The macro clock branch and the register buffer behind each gate
stay as they were. Figures from ``scripts/report_clock_tree.tcl`` on each
run's final database and the flow's parasitics:

======================================  ==============  ==============
figure                                  run 27          run 28
======================================  ==============  ==============
tree cells (buffers, inverters, gates)  593             452
cells from ``clk`` to a register        13 to 15        11 to 13
register latency, slow (ns)             1.942 to 2.491  1.296 to 1.603
mean register latency, slow (ns)        2.104           1.384
register latency spread, slow (ns)      0.549           0.307
mean register latency, fast (ns)        0.916           0.643
macro advance, buffer 0, slow / fast    0.576 / 0.241   0.270 / 0.117
macro advance, buffer 1, slow / fast    0.410 / 0.171   0.295 / 0.127
======================================  ==============  ==============

The macro advance is the mean latency of the registers behind a buffer's gate
less that of its three macro clock pins. It is smaller in run 28 because the
register branch is shallower, and the select stage still gained setup slack.

Sign-off's own figures on the two layouts (run 27 from its record, run 28
from ``signoff run signoff/lut_slice.toml`` with every timing and layout
group):

===============================  ==============  ==============
figure                           run 27          run 28
===============================  ==============  ==============
clock latency, slow (ns)         1.865           1.435
clock skew (ns)                  0.49            0.297
port skew (ns)                   0.335           0.195
clock slew (ps)                  61              61
setup, func, slow (ns)           +0.224          +0.265
hold, func, slow (ns)            +0.174          +0.178
hold, func, fast (ns)            +0.063          +0.075
router violations, DRC           0, 0            0, 0
cell area (um2)                  432,627         432,464
===============================  ==============  ==============

The worst setup path is still the select stage (buffer 0, macro 2 DOUT to
``vertex[18]``) and the worst hold at the fast corner is still a macro input
(``bank_enable[0]`` to macro 0 of buffer 0).

.. image:: pictures/lut_slice_congestion_27.svg
   :width: 100%

.. image:: pictures/lut_slice_congestion_28.svg
   :width: 100%

The maps mark every gcell edge over capacity at the end of the first global
route (``scripts/congestion_map.py`` on the router's congestion report), red
for upright and orange for across, over the six macros.

.. image:: pictures/lut_slice_routed.png
   :width: 100%
