Top clock tree and routing
==========================

The top was taken from placement to a routed, filled GDS merged with the
slices' GDS in runs 8 to 25, first on the slice's placement views and from run
15 on its routed views. "WNS flow" is the flow's own figure, "WNS sign-off"
sign-off's ``slack`` check on ``final.def``, both at the slow corner.

Run 8 routed with 521 shorts: the Metal1 rails of the rows beside the slices
touched the slices' obstruction at their west edges. Run 9 cuts the rows 4 um
from each slice. Run 10 finished, but sign-off failed the pulse-width check on
every slice clock pin (-20.96 ns) because the placement views carried a 22 ns
minimum pulse width, and the flow's own drop estimate was 4.9% on VDD. Run 11
repeats the TopMetal1 straps every 37.8 um instead of 75.6 um (sign-off's drop
0.33% VDD, 0.57% VSS). Runs 13 and 14 keep the scan-input buffers that the
stitching inserts (repair had removed five) and give ``scan_in`` a minimum
input delay in the flow's SDC, so that the chain inputs get hold repair.

Run 15, the first on the slice's routed views, missed by 0.060 ns at sign-off
on a register read from the staged table: the tree put the slices' clock pins
at 0.65 ns and the top's registers at 3.53 ns, and the table macro's A_CLK at
3.39 ns, 0.18 ns after the capturing register, so ``A_DOUT[0]`` plus six gates
arrived late at ``u_register_core.read_data[0]``. Runs 16 to 18 move each
table's clock pin to an earlier tap of the tree behind its own sg13g2_buf_8,
retried until the macro is clocked at least 0.3 ns before the registers'
mean. The table macros are now clocked at 2.69 and 2.99 ns against a 3.70 ns
mean, and the read path has +0.559 ns. Run 21 sets a 0.2 ns setup margin,
because without it the 57-way fan-out of ``prod_valid`` was left as a chain of
fifteen x1 buffers. Run 22 gives the scan ports the budgets of the other
ports of their clock in the functional mode, which ``constrained`` asked for.

.. csv-table::
   :header: run, slice views, WNS flow ns, WNS sign-off ns, hold slow/fast ns, overflow, DRC

   8, placement, +0.076, n/a, n/a, 3 / 2, 521
   10, placement, +0.097, +0.094, 0.234 / 0.049, 0 / 0, 0
   15, routed, -0.156, -0.060, 0.060, 0 / 1, 0
   18, routed, +0.404, +0.531, 0.215 / 0.071, 3 / 0, 0
   22, routed, +0.534, +0.268, 0.217 / 0.071, 0 / 0, 0

Overflow is given for the first global route and after the repair reroutes.
In run 22 (identical to runs 23 to 25 with the committed scripts) the worst
setup path is the table read, ``u_tables.u_active.u_macro/A_DOUT[41]`` to
``u_register_core.read_data[9]`` at +0.559 ns, and the worst setup-type check
is the core reset's recovery at +0.268 ns. Setup and hold in every mode and
corner from sign-off:

=================  ========  ========  ========
mode, corner       setup     recovery  hold
=================  ========  ========  ========
func, slow         +0.559    +0.268    +0.217
func, typical      +2.132    +2.667    +0.154
func, fast         +2.649    +3.970    +0.071
shift, slow        +5.260    n/a       +0.217
=================  ========  ========  ========

The routed top has 8,615 cells (152,420 um2), no overflow, no router violation,
no open, short or unrouted net, 745 antenna diodes beside the slice pins, and
the stricter antenna deck finds no marker on the merged GDS. Sign-off's
``ir`` reads 0.072% on VDD and 0.066% on VSS against the top's 1.5%, on 17.1
mW of workload power. The tree puts the slices' clock pins at 1.41 ns and the
top's registers at a mean of 3.74 ns, and the port registers lie within
0.098 ns of that mean.

Flat timing of the whole block (``make check-flat-timing``, own extraction of
both levels) gives +0.215 ns setup and -0.115 ns hold at the slow corner, all
on input ports (``scan_in[4..7]``, ``pix_in_sof``, ``pix_in_eol``): the flat
check counts its mean clock arrival over the slices' registers too (3.150 ns
against the top's own 3.556 ns), which moves the input delays 0.4 ns earlier.
Every register-to-register path across the slice edge meets hold flat. This
stays open.

.. image:: pictures/olivenite_lut_routed.png

Release 1.4
-----------

Release 1.4 lays out the top from its RTL again instead of patching the
release 1.1 layout. The RTL now contains the STATUS bit 6 logic of release
1.2 (``bypass_active``), which the ECO had added to the layout before.
Synthesis gives 4,502 cells against 4,494 for release 1.3, and the slices are
those of slice run 44.

Development run 43 failed only sign-off's clock slew check, with +0.426 ns
setup and +0.124 ns hold. A spare flop (``spare_g31_sdfrbpq_1/CLK``) read
228.73 ps of clock slew at the typical corner against 150 ps, because the tree
had left it on an sg13g2_buf_1 leaf 450 um away. A step after the clock tree (``cts_repair.tcl``) now
resizes every leaf buffer that drives only spare flops, one of them over
250 um from it, to sg13g2_buf_8. Run 44 checked the fix with sign-off's
clocks, slack and electrical checks only, which passed with +0.353 ns setup
and +0.168 ns hold. The builds of runs 43 and 44 were not kept.

Run 45 is the clean-checkout build of release 1.4 (``make signoff`` of tag
``v1.4``), and every sign-off check of the top passed on it. Four leaves were
resized::

   clkbuf_leaf_6_clk drives spare flops on clknet_leaf_6_clk up to 443 um away, resized to sg13g2_buf_8
   clkbuf_leaf_122_clk drives spare flops on clknet_leaf_122_clk up to 387 um away, resized to sg13g2_buf_8
   clkbuf_leaf_209_clk drives spare flops on clknet_leaf_209_clk up to 322 um away, resized to sg13g2_buf_8
   clkbuf_leaf_216_clk drives spare flops on clknet_leaf_216_clk up to 461 um away, resized to sg13g2_buf_8

and sign-off reads at most 129.25 ps of clock slew at the typical corner
(``spare_g12_sdfrbpq_1/CLK``, 0 of 1,310 pins over).

Release 1.3 is compared through a rebuild of tag ``v1.3`` with the same flow.
Its DEF gives exactly the figures of run 42 in the committed sign-off record
of release 1.3: 166,894 um2 of standard cells, 4,494 synthesized and 9,797
placed cells and 1,031,831 um of wire, so the rebuild stands for run 42. The
sources of each row are those of the slice's release 1.4 record: the flow
figures come from each build's final report and logs, with setup at the fast
corner and hold at the slow corner from timing both final databases again per
corner with the flow's SDC and parasitics, and the sign-off figures from the
release record of 1.3 and the sign-off report of run 45.

=====================================  ===============  ===============
figure                                 run 42           run 45
=====================================  ===============  ===============
flow setup slow / fast, ns             +0.565 / +2.358  +0.372 / +2.605
flow hold slow / fast, ns              +0.531 / +0.200  +0.506 / +0.180
sign-off setup slow, ns                +0.512           +0.353
sign-off setup fast, ns                n/a              +2.632
sign-off hold slow / fast, ns          +0.536 / +0.182  +0.574 / +0.167
synthesized cells                      4,494            4,502
placed cells                           9,797            10,083
cell area, um2                         166,894          170,541
wire length, um                        1,031,831        1,034,160
sign-off power on the workload, mW     96.90            97.05
global route overflow, first / repair  1 / 1            1 / 1
router violations                      0                0
sign-off drc                           pass (0)         pass (0)
=====================================  ===============  ===============

Setup at the slow corner fell by 0.159 ns at sign-off. In the flow's timing
the worst setup path of both runs is the table read into
``u_register_core.read_data``. The 286 added cells are mostly clock buffers and
inverters (431 and 97 against 365 and 74) and repair buffers. Both global
routes end one track over on one edge with free tracks, and detailed routing
clears it. The runs table gives 0 for run 42, while the rebuilt log reads
one track. That row was left as it was.

Sign-off's setup at the fast corner was not recorded for release 1.3, and
sign-off was not run on the rebuild. Flat timing and the ECO were not part of
this comparison, and the ECO rows of the sign-off figures in the release 1.4
record still carry release 1.3's values, because release 1.4 builds no ECO
top.

Release 2.0
-----------

Release 2.0 lays the top out again at 6.25 ns for the 160 MHz grade, with its
RTL, floorplan and settings unchanged. Synthesis and the flow now read
``constraints/olivenite_lut_160.sdc``, and the slices are those of slice run
47. Top run 48 was made in the development build, and the clean-checkout
build of release 2.0 (run 50) is identical to it in every figure read here.

In release 1.4 the table read missed 6.25 ns by 0.064 ns on two endpoints
(run record *Timing at 160 MHz*): ``A_DOUT[18]`` of the staged table drove
145 fF through an sg13g2_buf_2 that the capacitance repair had put in for
6.666 ns. With the repair aimed at 6.25 ns, that buffer is gone, and the
worst table read, ``A_DOUT[20]`` of the staged table into
``u_register_core.read_data[20]``, now runs through an sg13g2_inv_8 and an
sg13g2_inv_16 that drive 87 and 125 fF::

  2.467  u_tables.u_staged.u_macro/A_CLK
  7.966  u_tables.u_staged.u_macro/A_DOUT[20]   5.500 clock to output
  8.046  rebuffer3998/Y (sg13g2_inv_8)          0.087 pF
  8.135  rebuffer3997/Y (sg13g2_inv_16)         0.125 pF
  8.287  _04170_/Y (sg13g2_a22oi_1)
  8.370  _04173_/Y (sg13g2_nand3_1)
  8.664  required (6.25 + 2.813 clock, -0.200, +0.126 reconvergence, -0.326 setup)
  +0.294  slack (MET)

This is also the top's worst setup path at 6.25 ns. The table macros were
not clocked earlier: their clock is the one release 1.4 gave them.

