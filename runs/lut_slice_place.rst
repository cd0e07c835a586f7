Slice placement
===============

The slice was placed at full size with scan flops swapped in from the first
run. Fifteen runs were made; the ones below changed the result.

Run 1 missed by 1.97 ns. ``scan_en`` was timed as data at 6.666 ns into 2,600
scan enables, and the select stage (macro A_CLK to DOUT to the vertex
register) missed by 0.98 ns because the vertex registers had drifted east
towards their loads. In the flow ``scan_en`` now gets a multicycle of six, one
40 ns shift cycle; sign-off holds it low by case analysis in ``func``.

Runs 2 and 3 tried a fence for each buffer's registers in the shared channel.
The placer treats a region as exclusive, so the fence kept the select gates
out and the select stage fell to -2.55 ns. The fence was dropped. Run 4 pins
the 60 registers fed from DOUT in the middle of the channel above their own
DOUT pins, which brought the select stage to -0.26 ns. The worst path was then
``rb_start`` to ``u_control.lag`` at -3.08 ns: twelve levels of small gates on
wires of about 0.3 pF, because the place stage buffers only for slew and load.

Run 5 added setup repair after resizing (``flow/lut_slice/place_repair.tcl``),
and every endpoint met (+0.271 ns). A trial global route then found 532 tracks
over capacity, 256 of them in the 15 um strip west of the columns, which
carried the ``rb_`` pins down to the channels. Run 6 moved the columns from
x = 20 to x = 40 um, and the overflow fell to 84 tracks. Later runs replaced
the hard keep-outs by rows cut 5 um from the macros (gr 26) and put the
product pins on the middle of the east edge.

=====  =======  ========  ===============  =====  ==========================================
run    WNS ns   select    hold slow/fast   gr     change
=====  =======  ========  ===============  =====  ==========================================
1      -1.969   -0.978    -0.529/-0.219    n/a    first full-size run
4      -3.078   -0.255    -0.514/-0.212    n/a    vertex registers pinned above DOUT
5      +0.271   +0.271    -0.429/-0.180    532    setup repair after resizing
6      +0.169   n/a       -0.230/-0.091    84     columns at x = 40 um
12     +0.309   +0.309    -0.333/-0.138    30     keep-outs as cut rows, product pins centred
=====  =======  ========  ===============  =====  ==========================================

Run 12 (``3_place_summary.rpt``): utilization 65.4% of the core, 28,975
instances, 412,901 um2 of cells, WNS +0.309 ns and TNS 0 at the slow corner,
with the select stage the worst path and the next four endpoints also select
stage (+0.310 to +0.314 ns). Port paths: ``lkp_`` +0.49, ``rb_`` +0.59,
``prod_`` +2.52 ns. Every hold miss is an SRAM input (A_DIN, A_ADDR), up to
-0.333 ns at the slow corner, which the clock-tree stage repairs with a 0.1 ns
margin.

Not checked at this stage: the clock tree and the planned early macro clock
(the select stage was timed with ideal clocks), hold repair, IR drop,
antennas and DRC.

.. image:: pictures/lut_slice_place.png

.. image:: pictures/lut_slice_place_rudy.png
