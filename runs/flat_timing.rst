Flat timing across the hierarchy
================================

``make check-flat-timing`` times the whole block flat, with both levels'
final netlists and extracted parasitics, at the slow and fast corners in
``func`` and ``shift``. On slice run 27 and top run 26 it passed with only
+0.021 ns of hold at the fast corner, on the pixel input ports.

The path
--------

The worst hold path ran from ``pix_in_eol`` to ``u_front_end.in_eol``, a
register of the top's west strip. Both ends are the top's. The port's
external delay is 0 ns against the mean clock arrival at the block's
registers, which the SDC takes from a reference register near that mean. At
the fast corner, with all 11,539 registers of both levels counted, the mean
was 1.217 ns, and the front-end register's clock came 0.195 ns later::

   0.000    1.217   input external delay
   0.173    1.390   data arrival (input buffer, and2, hold buffer)
            1.412   u_front_end.in_eol$_DFF_PP0_/CLK (19 cells from clk)
  -0.092    1.369   library hold time, after 0.050 uncertainty
            0.021   slack (MET)

The budget is the same at both levels and flat: an input that changes no
earlier than the mean clock arrival. What differed was where the top's tree
put its own registers. The top balances them against the slices' insertion
delay, which was 2.1 ns at slow, so it padded its west and east strips with
chains of up to 19 buffers. Those chains shrink less from slow to fast than
the slices' trees do, so at the fast corner the top's port registers were
clocked late against the mean of all registers, and each late capture clock
takes hold margin from its input port. The margin therefore belonged to the
top's layout, not to either level's budget.

Fix
---

No change was made at the top. The slice's new tree (``runs/`` slice
closure) brought its insertion delay down to 1.4 ns at slow, so the top needs
shorter chains to meet it, and its port registers now sit near the mean at
both corners.

==============================================  ================  ================
figure, fast corner unless stated               slice 27, top 26  slice 28, top 27
==============================================  ================  ================
worst hold, func                                +0.021            +0.084
``pix_in_eol`` to ``u_front_end.in_eol`` hold   +0.021            +0.125
capture clock after the mean arrival (ns)       0.195             0.051
mean register clock arrival (ns)                1.282             1.196
register clock arrival spread (ns)              0.298             0.214
worst setup, func, slow                         +0.207            +0.271
==============================================  ================  ================

The worst hold path at the fast corner is now an output port,
``u_product_sum.pix_out_eol`` to ``pix_out_eol`` (+0.084 ns), together with
paths inside the slices of the same slack. The release run (slice run 28, top
run 28, whose TopMetal2 straps reach the die edge) gave the same worst
figures, +0.271 ns of setup at the slow corner and +0.084 ns of hold at the
fast corner in ``func`` (run record *Sign-off*).
