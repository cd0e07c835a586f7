Timing at 160 MHz
=================

A 160 MHz grade of the block needs a core clock of 6.25 ns instead of 6.666
ns. ``make timing-160`` (``scripts/grade.mk``) times the signed-off layouts at
that period without changing the design, the constraints or the flow, and
sorts every endpoint's worst path into the groups below. All figures in this
record come from slice run 42 and top run 42 of release 1.3, with sign-off's
netlists and parasitics of those runs, and were made on commit b8b5136. The
target takes one to two minutes with 4 threads (62 to 121 s in four runs).

At 6.25 ns only the slice's select stage fails, from macro 2 of each buffer.
Every other group meets setup, and no hold figure moves.

Constraints
-----------

The target copies the committed SDC files into ``build/grade_160/sdc`` and
replaces every use of the core period, 6.666 ns, with 6.25 ns. The capture
mode keeps its 40 ns tester clock, so in that mode only the bounds on the
crossings between ``clk`` and ``reg_clk`` move.

=====================================  ==============  ==============
constraint                             sign-off        this analysis
=====================================  ==============  ==============
``clk`` in ``func``                    6.666 ns        6.25 ns
``clk`` in capture, ``reg_clk``        40 ns           40 ns
reset bound, crossing bounds           6.666 ns        6.25 ns
slice ports, each side                 3.333 ns        3.125 ns
pixel input and output delay           3.0 and 2.7 ns  3.0 and 2.7 ns
register port delays                   20 ns           20 ns
uncertainty, setup and hold            0.2, 0.05 ns    0.2, 0.05 ns
derates, cells and nets                0.95 and 1.05   0.95 and 1.05
=====================================  ==============  ==============

The slice's ports scale because its SDC gives each side of a crossing half the
period. The pixel budgets are written in ns and stay, so the block's own share
of an input path falls from 3.666 to 3.25 ns and that of an output path from
3.966 to 3.55 ns. The core scan ports take the pixel budgets in ``func`` and
stay as well.

Each level is timed in ``func`` and capture at the slow and fast corners: the
slice alone, the top with the slice as its Liberty views as sign-off times it,
and the whole block flat from both netlists, with the slice's parasitics read
into each of the four copies. Each session runs the project's flat timing check
(``scripts/check_flat_timing.tcl``) and then ``scripts/grade_groups.tcl``.
The target fails if a session stops, a report is missing or a line of a result
is not understood, or if any endpoint is unconstrained or any loaded net lacks
parasitics. Negative slack does not fail it. All 12 sessions ran, with no
unconstrained endpoint and no unannotated net.

Levels
------

Worst slack of each level in ns, setup and recovery at the slow corner and
hold and removal at the fast corner. Hold is the same at both periods.

=======================  ===========  ===========  ===========  ===========
level and mode           setup,       setup,       TNS,         hold
                         6.666 ns     6.25 ns      6.25 ns
=======================  ===========  ===========  ===========  ===========
slice alone, ``func``    +0.209       -0.207       -5.308       +0.037
top on views, ``func``   +0.512       +0.096       0            +0.167
whole block, ``func``    +0.209       -0.207       -21.233      +0.037
slice alone, capture     +15.053      +15.053      0            +0.037
top on views, capture    +5.153       +4.737       0            +0.167
whole block, capture     +5.153       +4.737       0            +0.037
=======================  ===========  ===========  ===========  ===========

At 6.666 ns the target gives sign-off's figures for run 42: +0.209 ns of
setup in the slice, +0.512 ns at the top and +0.037 ns of hold at the fast
corner in the slice.

Path groups
-----------

Each endpoint is given the group of its worst path, by the names of its start
and end pins. The first group that matches wins. The regular expressions are
in ``scripts/grade_groups.tcl``.

=================  ===========================================================
group              paths
=================  ===========================================================
``reset``          recovery and removal checks, ``rst_n`` and ``reg_rst_n``,
                   and the reset synchronizers
``scan``           scan ports of either level, and every ``SCD`` pin
``select``         a buffer macro's ``A_DOUT`` to the buffer's ``vertex`` or
                   ``select`` register (edge 5 to 6)
``table_read``     any other macro output, mostly the qualifier tables into
                   ``u_register_core.read_data`` and ``u_sequencer.rb_param_data``
``macro_inputs``   into any macro pin (address, data, enables)
``distribution``   from ``u_front_end.lkp_*`` or the slice's ``lkp_`` and
                   ``slice_id`` inputs (edge 3 to 4)
``product``        into the slice's ``prod_`` outputs or
                   ``u_product_sum.product_*`` (edge 8 to 9)
``rebuild``        qualifier units, ``u_control``, ``u_convert``,
                   ``u_sequencer`` and the ``rb_`` bus
``slice_lookup``   the rest of the slice's pipeline (``g_buffer``,
                   ``u_multiply``)
``pixel``          the top's front end, frame control, delay line and product
                   sum, and the pixel ports
``register_port``  the register port, the register core and the crossings
                   between ``clk`` and ``reg_clk``
``other``          none, on these layouts
=================  ===========================================================

Setup and recovery in ``func`` at the slow corner, in ns. TNS is zero and no
endpoint fails unless the table says otherwise.

=================  ==========  ==========  ========  ===========  ===========
group              6.666 ns,   6.25 ns,    failing,  slice alone  top on views
                   whole       whole       whole     6.25 ns      6.25 ns
=================  ==========  ==========  ========  ===========  ===========
``select``         +0.209      -0.207      240 of    -0.207,      n/a
                               (TNS        240       TNS -5.308,
                               -21.233)              60 of 60
``table_read``     +0.512      +0.096      0         n/a          +0.096
``macro_inputs``   +1.572      +1.156      0         +0.532       +1.299
``distribution``   +2.794      +2.378      0         +0.472       +2.358
``product``        +1.546      +1.130      0         +1.656       +1.127
``rebuild``        +0.745      +0.329      0         +0.329       +0.765
``slice_lookup``   +0.737      +0.321      0         +0.321       n/a
``pixel``          +0.843      +0.427      0         n/a          +0.338
``register_port``  +1.414      +0.998      0         n/a          +0.998
``scan``           +1.063      +0.647      0         +1.487       +0.721
``reset``          +0.934      +0.518      0         +1.244       +0.518
=================  ==========  ==========  ========  ===========  ===========

The shortest period of ``clk`` without port paths is 6.46 ns (154.9 MHz) for
the whole block and 6.15 ns (162.5 MHz) for the top on views, whose limit is the
table read. No pulse width binds: the worst is +2.636 ns, at a slice's clock
gate.

Select stage
------------

All 240 failing endpoints are the ``vertex`` registers, and every one of them
fails from macro 2 of its buffer. In the slice alone, macro 2 of buffer 0
misses by up to 0.149 ns and macro 2 of buffer 1 by up to 0.207 ns, while the
reads from macros 0 and 1 meet with +0.038 to +0.107 ns. The worst path, flat,
with the clock tree left out::

  2.474  u_slice0/g_buffer[1].u_buffer.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
  2.667  ...g_macro[2].u_macro.u_macro/A_CLK
  8.018  ...g_macro[2].u_macro.u_macro/A_DOUT[16]   5.351 clock to output
  8.132  u_slice0/dout_buffer_90/X (sg13g2_buf_4)
  8.255  u_slice0/_23768_/Y (sg13g2_a22oi_1)        half select
  8.548  u_slice0/rebuffer11049/X (sg13g2_buf_4)     0.102 pF
  8.784  u_slice0/_23770_/Y (sg13g2_nand3_1)        three-way select
  8.918  ...vertex[8]$_DFF_PP0_/CLK, capture (6.25 + 2.668)
 -0.200  uncertainty, +0.236 reconvergence, -0.377 setup
 -0.207  slack (VIOLATED)

The macro's clock to output, 5.351 ns with the late derate, leaves 0.9 ns of
the period, and setup and uncertainty take 0.577 ns of it. The macros are
clocked ahead of the vertex registers, and after the derates that advance and
the reconvergence credit give back 0.237 ns. Macro 2 has its pins in the top
channel of the column, so its half-selected bit crosses macro 1 to the
three-way select and the vertex register in the shared channel. That net has
99 fF of wire, which costs 0.293 ns in its buffer and 0.023 ns in the wire
itself, and it is why the reads of macro 2 trail those of macros 0 and 1 by
0.2 to 0.25 ns.

Closing it:

* Clock skew at the macros. Clocking the six macros of each slice at least
  0.21 ns earlier than now closes the stage, and 0.3 ns leaves about 0.1 ns.
  Their advance would grow from about 0.3 ns (rebank record, *Select stage*)
  to about 0.6 ns. The macro inputs lose the same setup, which leaves
  +0.86 ns flat and +0.23 ns in the slice alone, and gain as much hold. The vertex registers keep their clock, so the
  product stage after them (+0.321 ns) does not move. The latency stays at 12
  clocks. This is the fix to prefer.
* Sizing. A ``sg13g2_buf_8`` for the buffer of the long net gains 0.057 ns
  and a ``sg13g2_buf_16`` loses 0.015 ns, because it loads the
  ``sg13g2_a22oi_1``. The kit has no stronger ``a22oi`` or ``nand3``.
* Layer assignment gains little. The wire itself adds only 0.023 ns, and the
  buffer's 0.293 ns comes from the 99 fF that it drives.
* Placement. Moving the vertex registers toward macro 2 moves the long net to
  macros 0 and 1, which have only +0.038 ns.
* RTL. A register on each macro's half-selected word, before the three-way
  select, gives the long net a clock of its own. Every pixel then takes 13
  clocks, which the specification allows (at most 14, all equal), and the
  top's delay line needs one more stage. It costs 90 flops a buffer, 720 in
  the block, about 46,000 um2 with scan flops. At 62% utilization that is
  enough to take the die (6.94 mm2) past its limit of 7 mm2.

Table read
----------

The qualifier tables' read into ``u_register_core.read_data`` meets with
+0.096 ns at the top and flat::

  2.206  u_tables.u_active.u_macro/A_CLK
  7.655  u_tables.u_active.u_macro/A_DOUT[33]      5.449 clock to output
  8.391  u_register_core.read_data[1]$_DFFE_PP_/D  seven cells of read mux
  8.487  required, after -0.200 uncertainty, +0.152 reconvergence, -0.328 setup
  0.096  slack (MET)

The 64x64 macro's clock to output (5.449 ns) is slower than the buffer
macros', and the macro is clocked 0.41 ns ahead of the register. This group
sets the next limit, 6.15 ns. Once the select stage is closed, 160 MHz has
only this 0.096 ns of margin. More advance at the table macros would widen
it, against the +1.299 ns of their inputs.

Partition crossings
-------------------

Flat, the distribution meets with +2.378 ns and the products with +1.130 ns.
In the slice alone they meet with +0.472 and +1.656 ns, because each side
keeps only 3.125 ns. The distribution's worst path there runs from
``lkp_weight[0]`` through four inverters and a ``sg13g2_buf_1`` input buffer
(0.556 ns into 68 fF) to ``u_multiply.weight[0][0]``. Flat, the products'
worst path starts at the slice's ``prod_valid``, which enables all 228 product
input registers at the top through ten cells of fan-out tree::

  3.046  u_slice3/u_multiply.prod_valid$_DFF_PP0_/Q
  4.048  u_slice3/output4906/X (sg13g2_buf_1)        after a hold delay cell
  7.024  u_product_sum.product_r[74]$_DFFE_PP0P_/D
  1.130  slack (MET)

Neither crossing needs a change at 160 MHz.

Rebuild and reset
-----------------

The rebuild paths meet with +0.329 ns, inside a qualifier unit from
``step[2][5]`` to ``blend[2][10]`` through 21 cells. Its launching flop
(``sg13g2_sdfrbpq_1``) drives 0.143 pF, and takes 0.885 ns from clock to
output. A larger flop or a buffer there would gain several tenths of a
nanosecond if it were needed.

Reset recovery meets with +0.518 ns from ``u_core_reset.u_sync.q`` into
``u_delay.pixel_stage[6][34]`` through the ``scan_mode`` multiplexer and 27
buffers of the top's reset tree. In the slice alone the worst recovery is
+1.244 ns.

Hold and capture mode
---------------------

Hold does not depend on the period here, and no hold or removal figure moved.
At the fast corner the worst hold is +0.037 ns in the slice alone and flat, on
``A_DIN[45]`` of a buffer macro, and +0.167 ns at the top on views, on
``pix_out_eol``. At the slow corner it is +0.122 and +0.536 ns.

In capture only the register port group moves, from +5.153 to +4.737 ns at
the slow corner, on the crossing from ``u_register_core.read_data[16]`` to
``u_register_port.reg_rdata[16]``. Every other capture figure equals that at
6.666 ns.

The release 1.2 top of ECO run 3 (``make timing-160
SIGNOFF_OUT_olivenite_lut=build/signoff/olivenite_lut_eco``) gives the same
figures, except +0.995 ns for the register port group in ``func``.

Not checked
-----------

The typical corner, the shift mode and sign-off's electrical checks (slew,
capacitance, fan-out) were not run at 6.25 ns. The shift mode's crossing
bounds are those of the capture mode, which was timed. The fixes above were
not laid out, and their gains are the timer's estimates on the present
parasitics. A second timer gave the same group slacks within 0.003 ns for the
whole block in ``func`` at the slow corner, except the scan group (+0.804 ns
against +0.647 ns), whose output budget counts from a reference register
that each timer picks by its own means.
