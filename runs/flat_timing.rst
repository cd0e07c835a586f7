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

Spare flops and sign-off's extraction
-------------------------------------

Top run 31 joined the two changes of release 1.1 for the first time: the
slice with its spare cells (slice run 29) and its views extracted as
sign-off extracts them, and the top with its own 62 spare groups. Sign-off's
slack at the top passed (+0.220 ns setup, +0.056 ns hold), but the flat
timing missed hold at the pixel input ports by 0.218 ns at slow and
0.010 ns at fast::

  func  slow  setup WNS 0.222  hold WNS -0.218  recovery 0.418  removal 1.032
    clock clk  11777 registers, arrival 2.311 to 3.322 ns, mean 2.468, skew 1.011

   2.345   input external delay (mean arrival of every register)
   2.536   data arrival at u_front_end.in_rgb[33]$_DFF_PP0_/D
   2.922   its clock, 19 cells from clk
  -0.218   slack (VIOLATED)

Two things had moved. The slice's views now carry its real insertion delay,
1.62 ns to its latest register at slow against 1.48 ns before, because the
vias of its tree are priced as the technology LEF gives them, and the top's
tree balances its own registers against that latest register while most
registers of the block sit at the slices' mean of 1.36 ns. The top's tree
also had to reach 62 spare flops in the channels and the north strip, where
it had no other register, and it spread the top's registers from 2.5 to
3.3 ns. The port registers then came late against the mean of the whole
block, which is where the flat timing counts the port budgets from.

The fixes were judged on the routed top with the flat timing, the flow's
own final report (CI's flow check) and sign-off's ``slack`` check. Each run
used the slice of run 29 with its new views and 8 threads:

======  ==========================================  ==============  =============  ==============
run     top settings                                flat hold,      flow's final   sign-off
                                                    slow / fast     hold           setup / hold
======  ==========================================  ==============  =============  ==============
31      spare flops, tree left free                 -0.218/-0.010   passes         +0.220/+0.056
32      no spare flop at the top                    +0.024/+0.061   -0.078         +0.479/+0.087
33      spare flops, skew bounded to 0.2 ns         +0.075/-0.008   not read       not run
34      as 33, hold repaired 0.15 ns past zero      +0.093/+0.033   +0.045         +0.036/+0.055
35      as 32, skew bounded to 0.2 ns               -0.043/+0.056   not read       -0.117/+0.031
36      as 34, estimates with the LEF's cuts        +0.093/-0.062   not read       +0.595/+0.123
37      as 31, LEF's cuts, hold margin 0.15 ns      +0.022/+0.061   not read       -0.473/+0.125
38      as 36, hold repaired 0.25 ns past zero      +0.093/+0.061   +0.200         +0.512/+0.182
39      as 36, hold repaired 0.20 ns past zero      +0.093/+0.022   +0.158         +0.414/+0.162
======  ==========================================  ==============  =============  ==============

Run 32 shows that the spare flops at the top were most of the spread, but
the flow then missed hold on an output port, and a top without any spare
register leaves a metal-only change there without one. A bound on the
tree's skew (run 33) put the top's registers back near the slices' mean,
and the worst flat path moved to the output ports, whose registers in the
east strip now came a little early. Runs 34 and 36 showed the other half:
sign-off's reset recovery from ``u_core_reset.u_sync.q`` into
``u_delay`` fell to +0.036 ns, because the flow still priced each via of the
reset tree at a tenth of the LEF's resistance and saw no need to repair it.
Giving the top the slice's estimates, which use the LEF's cut resistances,
brought sign-off's setup to +0.595 ns. Run 37 shows that this alone, with
the tree left free, is not enough: its flat setup missed by 0.376 ns on the
same reset recovery path, and sign-off's by 0.473 ns. The port registers' offset from the
block's mean, about 0.1 ns at fast, is then covered by repairing hold
0.25 ns past zero instead of 0.1 ns (run 38), which the setup margin pays
for easily.

Run 38's settings are kept: the tree bounded to 0.2 ns of skew, the slice's
estimates with the LEF's cut resistances, and a hold margin of 0.25 ns. The
release run rebuilt them from a clean checkout (run record *Sign-off*).
