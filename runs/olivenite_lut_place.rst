Top placement
=============

The top was placed at full size with scan flops swapped in, first on a
stand-in view of the slice (3050 x 492 um, pins as the slice's port list) and
from run 5 on the slice's own views written from its placed database.

Run 1 put the two table macros at the two ends of the west strip and missed by
1.87 ns on register reads and parameter broadcast, which mix words from both
tables in one cycle. Run 2 stacked both tables at the north end and added one
setup repair after resizing (-0.374 ns). Run 4 repaired again from the legal
placement and met (+0.118 ns).

Run 5, on the real slice views, missed by 1.04 ns on the core reset's
recovery: the reset reaches about 1,250 registers across the die, and slew
repair had strung it into a chain of more than 40 small buffers. Run 6 fenced
the core reset synchronizer in the middle channel and repaired on both sides
of legalization (-0.018 ns). Run 7 cut the rows within 3 um of a slice, whose
rails had no via up and drove the static drop to 2.5% (VDD) and 3.2% (VSS);
it fell to 0.44% and 0.35%.

=====  ==============  =======  ========  ====================================
run    slice views     WNS ns   TNS ns    change
=====  ==============  =======  ========  ====================================
1      stand-in        -1.872   -66.8     first run
2      stand-in        -0.374   -3.88     tables stacked north, one repair
4      stand-in        +0.118   0.0       repair after resize and after legal
5      slice's own     -1.042   -4.61     real views, reset recovery misses
6      slice's own     -0.018   -0.018    reset synchronizer fenced centrally
7      slice's own     -0.039   -0.039    rows by the slices cut
=====  ==============  =======  ========  ====================================

Run 7 has 6,617 standard cells (128,015 um2). The only failing endpoint is a
register read from the staged table:

::

  u_tables.u_staged.u_macro/A_DOUT[0] -> u_register_core.read_data[0]/D   -0.039
  u_tables.u_staged.u_macro/A_DOUT[43] -> u_register_core.read_data[11]/D  +0.02
  u_core_reset.u_sync.q -> u_delay.pixel_stage[8][25]/RESET_B (recovery)     +0.27

The table macro takes 5.15 to 5.52 ns from clock to DOUT at the slow corner,
and the read data is an AND-OR of five sources before its register, so the
path rests on the macro clock and placement. Hold misses are all at the table
macros' data inputs (-0.673 ns slow, -0.280 ns fast) before hold repair. The
floorplan check passed all 11 rules.

Not checked at this stage: the clock tree, hold repair, routing and antennas.

.. image:: pictures/olivenite_lut_place.png
