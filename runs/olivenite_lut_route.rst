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
