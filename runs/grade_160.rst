Timing at 160 MHz
=================

A 160 MHz grade of the block needs a core clock of 6.25 ns instead of 6.666
ns. The grouping analysis (``scripts/grade.mk``) times the signed-off layouts
at a chosen period and sorts every endpoint's worst path into the groups
below. Section *Release 2.0* gives the layouts that close at 6.25 ns. Every
figure in the sections after it comes from release 1.4, the clean-checkout
``make signoff`` of commit 368d313 (tag v1.4), which ran the analysis (then
``make timing-160``, on copies of the constraints with the period replaced)
on slice run 44 and top run 45 with sign-off's netlists and parasitics of
those runs. Release 1.3's figures (slice run 42, top run 42, commit b8b5136)
are kept only as a before column. The analysis takes one to two minutes with
4 threads.

At 6.25 ns the slice's select stage fails by 0.146 ns on all 240 vertex
registers of the block, from macro 2 of each buffer, as in release 1.3. The
top's table read now fails too, by 0.064 ns on 2 endpoints, from the staged
table's ``A_DOUT[18]``. Every other group meets setup and every hold and
removal check meets.

Release 2.0
-----------

Release 2.0 closes both levels at 6.25 ns and signs them off at both grades
(``lut_slice_160`` and ``olivenite_lut_160`` beside ``lut_slice`` and
``olivenite_lut``). The analysis is now ``make timing-groups`` (``GRADE=_160``
for 6.25 ns), which reads the committed constraints of the grade instead of
copies with the period replaced, and ``make signoff`` runs it at both
periods. The figures below come from the release run of commit c4281cd
(slice run 49 and top run 50, which equal slice run 47 and top run 48),
with sign-off's netlists and parasitics. The release 1.4 columns are those of
the sections that follow.

Worst setup slack in ``func`` at the slow corner, whole block flat, in ns.
Every group meets at both periods, and every hold and removal check meets.

=================  ===========  ===========  ===========
group              1.4, 6.25    2.0, 6.666   2.0, 6.25
=================  ===========  ===========  ===========
``select``         -0.146       +0.551       +0.135
``table_read``     -0.064       +0.699       +0.283
``macro_inputs``   +1.138       +1.476       +1.060
``distribution``   +2.611       +3.134       +2.718
``product``        +2.280       +1.642       +1.226
``rebuild``        +0.346       +1.011       +0.595
``slice_lookup``   +0.335       +0.923       +0.507
``pixel``          +0.660       +1.031       +0.615
``register_port``  +1.189       +1.286       +0.870
``scan``           +0.464       +1.187       +0.771
``reset``          +0.818       +1.230       +0.814
=================  ===========  ===========  ===========

In the slice alone at 6.25 ns the groups read: select +0.135, macro inputs
+0.460, distribution +0.536, products +1.997, rebuild +0.441, slice lookup
+0.506, scan +1.488 and reset +1.377 ns. At the top on the slice's views they
read: table read +0.283, macro inputs +1.060, distribution +2.707, products
+1.225, rebuild +0.790, pixel +0.498, register port +0.870, scan +0.726 and
reset +0.814 ns. Hold at the fast corner is +0.055 ns in the slice and flat
(a macro input) and +0.119 ns at the top on views (a pixel input).

The select stage gained 0.281 ns at 6.25 ns from the macro clock advance and
the shorter crossing nets of macro 2 (run record *Slice clock tree and
routing*), and the table read 0.347 ns from the repair against 6.25 ns (run
record *Top clock tree and routing*). The products group lost 1.054 ns flat against release
1.4 and still meets with +1.226 ns. Its worst path starts, as in release 1.4,
at a slice's ``prod_valid``, which enables the 228 product input registers of
``u_product_sum``; the cause of the loss was not traced. The rebuild, slice
lookup and pixel groups gained 0.05 to 0.25 ns. In capture every group meets, the register port worst with
+4.829 ns at 6.25 ns and +5.245 ns at 6.666 ns.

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
parasitics. Negative slack does not fail it. In the release 1.4 run all 12
sessions ran, with no unconstrained endpoint and no unannotated net.

Levels
------

Worst slack of each level in ns. Setup and recovery are read at the slow
corner and hold and removal at the fast corner, except where a column says
otherwise. Hold does not depend on the period here.

=======================  ========  ========  =======  ========  ========  ========
level and mode           setup,    setup,    TNS      hold,     hold,     setup,
                         6.666 ns  6.25 ns            fast      slow      1.3
=======================  ========  ========  =======  ========  ========  ========
slice alone, ``func``    +0.271    -0.146    -3.347   +0.049    +0.102    -0.207
top on views, ``func``   +0.353    -0.064    -0.066   +0.167    +0.575    +0.096
whole block, ``func``    n/a       -0.146    -13.453  +0.049    +0.102    -0.207
slice alone, capture     n/a       +14.884   0        +0.049    +0.102    +15.053
top on views, capture    n/a       +4.659    0        +0.167    +0.575    +4.737
whole block, capture     n/a       +4.659    0        +0.049    +0.102    +4.737
=======================  ========  ========  =======  ========  ========  ========

The 6.666 ns column is sign-off's own figure for slice run 44 and top run 45
(run record *Sign-off*). Setup at the fast corner meets everywhere, with
+1.769 ns in the slice, +2.205 ns at the top and +2.173 ns flat in ``func``.
Recovery and removal in ``func`` are +0.818 and +0.254 ns flat, and +1.039 and
+0.583 ns in the slice alone. The flat TNS of -13.453 ns is the select stage's
-13.387 ns and the table read's -0.066 ns.

The shortest period of ``clk`` without port paths is 6.40 ns (156.3 MHz) for
the slice and for the whole block, and 6.31 ns (158.4 MHz) for the top on
views, whose limit is now the table read. Release 1.3 gave 6.46 and 6.15 ns.
No pulse width binds: the worst is +2.563 ns in ``func``, at a slice's clock pin
of the top.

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

Setup in ``func`` at the slow corner, in ns, with the failing endpoints and
TNS where a group fails. The last column is release 1.3's flat figure.

=================  ==================  ===============  ==================  ========
group              slice alone         top on views     whole block         whole,
                                                                            1.3
=================  ==================  ===============  ==================  ========
``select``         -0.146, 60 of 60,   n/a              -0.146, 240 of      -0.207
                   TNS -3.347                           240, TNS -13.387
``table_read``     n/a                 -0.064, 2 of     -0.064, 2 of 96,    +0.096
                                       96, TNS -0.066   TNS -0.066
``macro_inputs``   +0.550              +1.138           +1.138              +1.156
``distribution``   +0.431              +2.608           +2.611              +2.378
``product``        +1.996              +2.277           +2.280              +1.130
``rebuild``        +0.346              +0.737           +0.346              +0.329
``slice_lookup``   +0.335              n/a              +0.335              +0.321
``pixel``          n/a                 +0.660           +0.660              +0.427
``register_port``  n/a                 +1.189           +1.189              +0.998
``scan``           +1.507              +0.537           +0.464              +0.647
``reset``          +1.039              +0.818           +0.818              +0.518
=================  ==================  ===============  ==================  ========

Hold in ``func`` at the fast corner, in ns. No endpoint fails. The select and
table read groups have no hold check of their own, because a macro output is
never a hold endpoint.

=================  ===========  ============  ===========
group              slice alone  top on views  whole block
=================  ===========  ============  ===========
``macro_inputs``   +0.049       +0.246        +0.049
``distribution``   +0.230       +0.230        +0.232
``product``        +0.053       +0.260        +0.260
``rebuild``        +0.120       +0.248        +0.155
``slice_lookup``   +0.150       n/a           +0.150
``pixel``          n/a          +0.197        +0.131
``register_port``  n/a          +0.224        +0.224
``scan``           +0.093       +0.167        +0.093
``reset``          +0.125       +0.253        +0.176
=================  ===========  ============  ===========

The worst setup path of each group that meets, flat in ``func`` at the slow
corner, runs between these pins:

=================  =============================================================
group              start and end
=================  =============================================================
``macro_inputs``   ``u_register_core.access_addr[7]`` to the staged table's
                   ``A_MEN``
``distribution``   ``u_front_end.lkp_weight[11]`` to
                   ``u_slice1/u_multiply.weight[0][2]``
``product``        ``u_slice2/u_multiply.prod_valid`` to
                   ``u_product_sum.product_g[46]``
``rebuild``        ``g_unit[1].u_unit.offset[0][1]`` to ``step[0][7]`` in
                   ``u_slice0``
``slice_lookup``   ``g_buffer[1].u_buffer.vertex[20]`` to
                   ``u_multiply.product[2][18]`` in ``u_slice0``
``pixel``          ``u_product_sum.product_b[59]`` to ``sum_b[13]``
``register_port``  ``u_register_core.access_addr[7]`` to ``state[1]``
``scan``           ``u_slice0/u_control.even_half[11]`` to ``scan_out[1]``
``reset``          ``u_core_reset.u_sync.q`` to ``u_delay.pixel_stage[5][28]``
=================  =============================================================

Select stage
------------

All 240 failing endpoints are ``vertex`` registers, and the worst of them
fail from macro 2 of their buffer, as in release 1.3. The worst path, flat,
from the buffer's clock gate::

  2.376  u_slice1/g_buffer[0].u_buffer.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
  2.569  ...g_macro[2].u_macro.u_macro/A_CLK
  8.043  ...g_macro[2].u_macro.u_macro/A_DOUT[44]   5.474 clock to output
  8.187  u_slice1/dout_buffer_24/X (sg13g2_buf_4)
  8.329  u_slice1/_24439_/Y (sg13g2_a22oi_1)        half select
  8.526  u_slice1/rebuffer9587/X (sg13g2_buf_8)     0.124 pF
  8.667  u_slice1/remap9264/Y (sg13g2_nand2_2)
  8.820  ...vertex[22]$_DFF_PP0_/CLK, capture (6.25 + 2.570)
 -0.200  uncertainty, +0.226 reconvergence, -0.325 setup
 -0.146  slack (VIOLATED)

The macro's clock to output, 5.474 ns with the late derate, leaves 0.78 ns of
the period, and setup and uncertainty take 0.525 ns of it. The register's
clock passes the gate, a ``sg13g2_buf_2`` and three more stages of its own
tree, so it arrives 0.25 ns after the macro's before the derates. After them
the two arrive together (2.569 and 2.570 ns), and only the reconvergence
credit of 0.226 ns is left of the advance. The half-selected bit of macro 2
again crosses to the shared channel, on a net of 124 fF. Its buffer is
already a ``sg13g2_buf_8`` and costs 0.197 ns, and the data path from
``A_DOUT`` to the register takes 0.624 ns.

Closing it:

* Clock skew at the macros. Clocking the six macros of each slice at least
  0.15 ns earlier than now closes the stage, and 0.25 ns leaves about 0.1 ns.
  The macro inputs lose the same setup, which leaves about +0.30 ns in the
  slice alone and +0.89 ns flat, and gain as much hold. The vertex registers
  keep their clock, so the slice's pipeline after them (+0.335 ns) does not
  move. The latency stays at 12 clocks. This is still the fix to prefer.
* Sizing. The long net's buffer is a ``sg13g2_buf_8`` on these layouts, and the
  kit has no stronger ``a22oi`` to drive it. A ``sg13g2_buf_16`` loads the
  ``sg13g2_a22oi_1`` more, which cost time in release 1.3.
* Layer assignment gains little, because the delay is in the buffer that
  drives 124 fF and not in the wire.
* Placement. Moving the vertex registers toward macro 2 moves the long net to
  macros 0 and 1.
* RTL. A register on each macro's half-selected word, before the three-way
  select, gives the long net a clock of its own. Every pixel then takes 13
  clocks, which the specification allows (at most 14, all equal), and the
  top's delay line needs one more stage. It costs 90 flops a buffer, 720 in
  the block, about 46,000 um2 with scan flops, which would take the die
  (6.94 mm2) past its limit of 7 mm2 at 62% utilization.

Table read
----------

Release 1.3 met the table read with +0.096 ns from the active table. In
release 1.4 two endpoints miss, both from the staged table
(``u_tables.u_staged.u_macro``). The worst path, at the top on views and flat::

  2.163  u_tables.u_staged.u_macro/A_CLK
  7.621  u_tables.u_staged.u_macro/A_DOUT[18]      5.458 clock to output
  8.062  max_cap2197/X (sg13g2_buf_2)              0.145 pF, slew 0.464 ns
  8.316  _03965_/Y (sg13g2_a21oi_1)
  8.431  remap3939/Y (sg13g2_nand4_1)
  8.794  u_register_core.read_data[18]$_DFFE_PP_/CLK, capture (6.25 + 2.544)
 -0.200  uncertainty, +0.101 reconvergence, -0.328 setup
 -0.064  slack (VIOLATED)

The macro itself is no slower than in release 1.3 (5.458 against 5.449 ns of
clock to output), and it is still clocked 0.38 ns ahead of the register after
the derates (0.41 ns in 1.3). The loss is in the wire after the macro.
``A_DOUT[18]`` of the staged table drives a ``sg13g2_buf_2`` that the
router's capacitance repair put in, and that buffer drives 145 fF to two
loads. It takes 0.441 ns and hands a slew of 0.464 ns to the
``sg13g2_a21oi_1`` of the read mux, which then takes 0.254 ns. The three cells
from ``A_DOUT`` to the register take 0.810 ns. In addition the register's
clock leaves the macro's branch early in the tree (at ``clkbuf_9_1_0_clk``,
1.062 ns), so only 0.101 ns of reconvergence credit is given, against 0.152 ns
in 1.3.

Closing it:

* Sizing. A ``sg13g2_buf_8`` in place of ``max_cap2197`` drives the 145 fF
  with a fraction of the delay and restores the slew into the
  ``sg13g2_a21oi_1``. This is the fix to prefer, because it changes one cell
  and no timing of another group.
* Placement. Placing the ``read_data[18]`` mux and flop near the staged
  table's output pins shortens the net.
* Clock skew at the macros. Clocking both table macros 0.1 ns earlier also
  closes the group. Their worst input, the staged table's ``A_MEN``, has
  +1.138 ns to give.
* Layer assignment helps only with the wire part of the 145 fF.
* No RTL change is needed, and the latency stays at 12 clocks. The register
  read is not on the pixel path.

Partition crossings
-------------------

Flat, the distribution meets with +2.611 ns and the products with +2.280 ns.
In the slice alone they meet with +0.431 and +1.996 ns, because each side
keeps only 3.125 ns. The distribution's worst path in the slice runs from the
``lkp_valid`` input to ``u_multiply.weight[0][2]``, and the products' worst
path at the top starts at a slice's ``prod_valid``, which enables the 228
product input registers of ``u_product_sum``. Neither crossing needs a change
at 160 MHz.

Rebuild and reset
-----------------

The rebuild paths meet with +0.346 ns, inside a qualifier unit from
``offset[0][1]`` to ``step[0][7]``. Reset recovery meets with +0.818 ns from
``u_core_reset.u_sync.q`` into ``u_delay.pixel_stage[5][28]`` through the
top's reset tree, and with +1.039 ns in the slice alone.

Hold and capture mode
---------------------

At the fast corner the worst hold is +0.049 ns in the slice alone and flat, on
``A_DIN[45]`` of macro 0 of buffer 0, fed from a qualifier unit's
``color_out[22]``, and +0.167 ns at the top on views, on a scan input. At the
slow corner it is +0.102 and +0.575 ns.

In capture every group meets. The register port group is the worst, with
+4.659 ns at the slow corner from ``u_register_core.read_data[14]`` to
``u_register_port.reg_rdata[14]`` (+4.737 ns in release 1.3). The select and
table read groups have more than 33 ns there, because the 40 ns tester clock
launches and captures them.

Not checked
-----------

The typical corner, the shift mode and sign-off's electrical checks (slew,
capacitance, fan-out) were not run at 6.25 ns. The shift mode's crossing
bounds are those of the capture mode, which was timed. The fixes above were
not laid out or timed, and their gains are estimates from the present path
reports. For the groups that meet, only the start and end pins of the worst
path were read, not each stage. The second timer's comparison of release 1.3
(the tools' README) was not repeated on the release 1.4 layouts. The target's
run time was not measured in the release 1.4 run.
