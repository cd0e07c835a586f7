Olivenite-LUT chip integration
==============================

The chip takes ``olivenite_lut`` as one hard block on IHP SG13G2. It holds
four hardened ``lut_slice`` partitions and two RM_IHPSG13_1P_64x64_c2_bm_bist
table macros, and each slice holds six RM_IHPSG13_1P_256x64_c2_bm_bist buffer
macros, so the block contains 26 SRAM macros and no RM_IHPSG13_1P_1024x64.
Pixels enter on the west edge and leave on the east edge, the register port
sits on the north edge and the scan ports on the south edge. Function and
registers are defined in :doc:`specification` and :doc:`interface`. The block
comes in a 150 MHz and a 160 MHz grade, which differ only in the period of
``clk`` (section `Speed grades`_).

Unless a line says otherwise, figures come from the release 1.1 build, a
clean checkout of commit dff35d9 (slice run 40, top run 40). Pin positions,
chain lengths and cell counts were read from its routed layouts, and clock
latencies from its final netlists and views. Releases 1.2 and 1.3 hand off
these layouts with the change that section `Release notes`_ lists. Release
1.4 lays both levels out again with the same floorplan, constraints and flow
settings. The figures of this kind in the sections below were not read
again from release 1.4's layouts, except where a line names slice run 44 or
top run 45. Release 2.0 lays them out again at 6.25 ns (slice run 49, top
run 50), and section `Release 2.0`_ gives what was read from those layouts.

Outline
-------

The origin is the lower left corner of the die, and the block is placed in
R0. The abstract declares no symmetry. All coordinates are in um.

====================  ==============================================
item                  value
====================  ==============================================
die                   (0, 0) to (3321.52, 2090.00), 6.94 mm2
core                  (10.08, 11.34) to (3311.52, 2079.00)
core margins          west 10.08, east 10.00, south 11.34, north 11.00
site                  CoreSite, 0.48 x 3.78
rows                  547 rows of 6878 sites, row 0 at y = 11.34 (N),
                      cut around the slices and table macros
routing tracks        Metal2 and Metal3 at 0.48 (x) and 0.42 (y),
                      starting at 0.48 and 0.42
manufacturing grid    0.005
====================  ==============================================

The pins lie on the Metal2 and Metal3 tracks. Where the chip's tracks and rows
start on the same grids, an origin on a multiple of 0.48 in x and 3.78 in y
keeps the pins on the chip's tracks and the block's rows on the chip's sites.

==============================  ===============  ===========  ======================
instance                        cell             orientation  origin
==============================  ===============  ===========  ======================
``u_slice0``                    lut_slice        R0           (199.68, 1548.54)
``u_slice1``                    lut_slice        R0           (199.68, 1036.14)
``u_slice2``                    lut_slice        R0           (199.68, 523.74)
``u_slice3``                    lut_slice        R0           (199.68, 11.34)
``u_tables.u_active.u_macro``   64x64 table      R90          (10.08, 1294.44)
``u_tables.u_staged.u_macro``   64x64 table      R90          (10.08, 499.80)
==============================  ===============  ===========  ======================

A slice is 3031.68 x 492.2 um. The 20.2 um channels between the slices hold
clock and repair buffers, the core reset synchronizer, 40 flops of the pixel
delay line (``u_delay``), 15 flops of the product sum (``u_product_sum``) and
32 whole spare groups of the top.

Layers
~~~~~~

Signals are routed on Metal1 to TopMetal1 at the top and inside the slices.
TopMetal2 carries only the supply straps of the top (see `Supplies`_), which
join the top's TopMetal1 straps and the slices' TopMetal1 supply pins. The
abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so no layer is left free above the block and the chip must route
around it. The block's own routing also uses the core margins to reach its
pins.

Pins
----

Signal pins are rectangles of 0.72 x 0.20 um that touch the die edge: Metal3
on the west and east edges, 0.72 um deep in x, and Metal2 on the north and
south edges, 0.72 um deep in y. Positions are pin centres along the edge. A
bus runs with ascending bit numbers in the direction of ascending position,
and the pitch is a mean because every pin is snapped to a track. The tables
were read from the routed top with the command below, and the hand-off DEF
has the same pins.

::

  sed -n '/^PINS/,/^END PINS/p' build/olivenite_lut/final.def | awk '
    $1 == "-" { name = $2; signal = $0 !~ /USE (POWER|GROUND)/ }
    signal && $2 == "LAYER" { layer = $3 }
    signal && $2 == "FIXED" { x = $4 / 1000; y = $5 / 1000
      edge = x < 1 ? "west" : y < 1 ? "south" : y > 2089 ? "north" : "east"
      print edge, (edge ~ /west|east/ ? y : x), name, layer }' | sort -k1,1 -k2,2n

West edge (Metal3, x = 0 to 0.72):

=======================  ======  ======  =====
pins                     y from  y to    pitch
=======================  ======  ======  =====
``pix_in_eol``           36.96
``pix_in_rgb[0:18]``     47.88   244.44  10.92
``clk``                  255.78
``rst_n``                266.70
``pix_in_rgb[19:35]``    277.62  452.34  10.92
``pix_in_sof``           463.26
``pix_in_valid``         474.18
=======================  ======  ======  =====

East edge (Metal3, x = 3320.80 to 3321.52):

=======================  =======  =======  =====
pins                     y from   y to     pitch
=======================  =======  =======  =====
``pix_out_eol``          850.08
``pix_out_rgb[0:35]``    860.58   1219.26  10.25
``pix_out_sof``          1229.76
``pix_out_valid``        1239.84
=======================  =======  =======  =====

North edge (Metal2, y = 2089.28 to 2090.00):

=======================  ======  ======  =====
pins                     x from  x to    pitch
=======================  ======  ======  =====
``reg_ack``              86.88
``reg_addr[0:11]``       91.68   146.40  4.97
``reg_clk``              151.20
``reg_rdata[0:31]``      156.00  309.12  4.94
``reg_req``              313.92
``reg_rst_n``            319.20
``reg_wdata[0:31]``      324.00  477.12  4.94
``reg_write``            481.92
=======================  ======  ======  =====

South edge (Metal2, y = 0 to 0.72):

=======================  ======  ======  =====
pins                     x from  x to    pitch
=======================  ======  ======  =====
``scan_en``              86.88
``scan_in[0:8]``         91.68   129.60  4.74
``scan_mode``            134.40
``scan_out[0:8]``        139.20  177.12  4.74
=======================  ======  ======  =====

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Both
pins are the TopMetal2 straps of the top, 3.0 um wide, running east to west
across the whole die (x = 0 to 3321.52) with the two nets alternating every
8 um.

=====  =========  ======  ==============================
net    layer      straps  strap centre lines
=====  =========  ======  ==============================
VDD    TopMetal2  129     y = 22 + 16 k, k = 0 to 128
VSS    TopMetal2  130     y = 14 + 16 k, k = 0 to 129
=====  =========  ======  ==============================

Inside, the straps reach the standard cells through TopMetal1 straps every
37.8 um per net and the Metal1 rails. They reach each slice through TopVia2
stacks on its TopMetal1 supply pins (2.2 um wide, 72.96 um pitch), and each
slice reaches its buffer macros through Metal5 straps.

Feed points
~~~~~~~~~~~

The static drop analysis takes the supply as ideal at the points listed in
``signoff/olivenite_lut.sources.toml``, which ``make power-sources`` writes
from the routed layout. The chip must feed the block at these places: both
ends of every TopMetal2 strap, where the strap meets the west edge (x = 0) and
the east edge (x = 3321.52) of the die, VDD to the VDD straps and VSS to the
VSS straps. The analysis puts one point on each end, on the strap centre line
1.5 um in from the edge (x = 1.5 and 3320.02), which gives 258 points on VDD
and 260 on VSS. No supply enters from the north or south edge. The drop of the
chip's own network up to the die edge is not part of the block's budget
below.

For the slice, the analysis takes as ideal every TopVia2 stack of the top
over a slice supply pin, one every 16 um along each pin. Each of the four
slices has 1326 such stacks on VDD and 1254 on VSS, and
``signoff/lut_slice.sources.toml`` lists those of ``u_slice0``. These points
belong to the top's own grid and ask nothing of the chip. ``make
check-power-sources`` writes both files again from the routed layouts and
fails on any difference.

Static drop
~~~~~~~~~~~

The static drop limit is 3% of the supply per rail (36 mV), shared between
the levels because their drops add. ``make check-ir-sum`` adds the worst drop
of each rail from the two sign-off reports and fails above 3%.

==================  =============  ====================  ====================
level               share          VDD                   VSS
==================  =============  ====================  ====================
olivenite_lut       1.5% (18 mV)   0.1827% (2.19 mV)     0.1893% (2.27 mV)
lut_slice           1.5% (18 mV)   0.0676% (0.81 mV)     0.0612% (0.73 mV)
sum                 3% (36 mV)     0.2503% (3.00 mV)     0.2504% (3.00 mV)
==================  =============  ====================  ====================

The levels' figures are the ``ir`` items of sign-off's reports on slice run 40
and top run 40, and the sums are those of ``make check-ir-sum``'s script on
the two reports. Both levels were analysed with the supply ideal at the feed
points above.

The power on the workload, from sign-off's reports on the release 2.2 build
(slice run 82, top run 83) at the typical corner, split by ``make
power-groups``, in mW:

=====================  ==========  ==========
group                  150 MHz     160 MHz
=====================  ==========  ==========
macros                 14.94       15.93
clock network          15.61       16.65
registers              35.32       37.67
combinational          14.04       14.97
leakage                0.03        0.03
whole block            79.94       85.25
one slice              15.74       16.79
=====================  ==========  ==========

In 1080p60 operation the block draws an estimated 76.4 mW at 150 MHz. The
estimate is made from the split above, with one rebuild a frame and the
pixel pipeline idle in blanking: the rebuild units scale with the share of
clocks in a pass (0.6% of a frame against 21.1% of the workload), the macros
and lookup units with the share that carries a lookup (82.9% against
49.7%), the top's combinational cells with the pixel rate, and the clock
network, the registers of the top and leakage stay as they are (run record
*Rebuild clock gate*). It is not a simulation of a 1080p60 frame.

The clock network counts the trees, the clock gates and the slices' macro
clock branches and advance chains. Activity comes from a simulation without
cell delays, so glitch power is left out.

Clocks
------

====================  =========  ================================  =================================
clock                 pin        functional mode                   shift mode
====================  =========  ================================  =================================
``clk``               west       6.666 ns (150 MHz grade),         40 ns (25 MHz)
                                 6.25 ns (160 MHz grade)
``reg_clk``           north      40 ns (25 MHz), asynchronous      40 ns (25 MHz)
====================  =========  ================================  =================================

Both clocks carry a setup uncertainty of 0.2 ns and a hold uncertainty of
0.05 ns, and every cell and net delay a derate of 0.95 early and 1.05 late.
Jitter at the pins must fit within that uncertainty. Every crossing between
the clocks is a two-flop synchronizer or held data qualified by one. The
clocks may run at the periods that :doc:`specification`, section "Clocks,
resets and modes", allows, and the bound on ``reg_ack`` after a core reset
assumes a ``reg_clk`` period of at least five ``clk`` periods.

The block contains its own clock trees, which start at the pins. The chip
brings each clock to its pin and treats the pin as a sink with the block's
insertion delay. The Liberty models carry that delay as minimum and maximum
clock tree paths. The block was timed with an sg13g2_buf_2 driving each
clock pin, so the chip's driver must give a transition no slower than that
driver gives.

The figures below were read with the timer (OpenSTA) at each level, one
corner at a time, from the SPEF of the level's views and the project's SDC
with ``SIGNOFF_MODE`` = func and ``clock_tree_built`` set. The netlist was
written from the final DEF with the fill cells left out, because the flow's
``final.v`` lacks the port diodes that the SPEF names. The pin capacitance is
the total load on the pin's net, pin and wire. Latencies are late arrivals
from the pin, derate included.

=============================================  ================  ================
figure                                         slow              fast
=============================================  ================  ================
``clk`` pin transition, rise / fall            0.094 / 0.080 ns  0.042 / 0.036 ns
``clk`` pin capacitance                        25.2 fF           27.1 fF
``clk`` to the top's 1,225 registers, mean     2.80 ns           1.26 ns
``clk`` to the top's registers, range          2.64 to 3.03 ns   1.19 to 1.32 ns
``clk`` to the slices' clock pins              1.23 to 1.26 ns   0.62 to 0.64 ns
slice clock pin to its 2,638 registers         1.43 to 1.81 ns,  0.70 to 0.86 ns,
                                               mean 1.54 ns      mean 0.75 ns
``clk`` to the active and staged table macros  2.21, 2.06 ns     1.01, 0.96 ns
``reg_clk`` pin transition, rise / fall        0.105 / 0.089 ns  0.046 / 0.039 ns
``reg_clk`` to its 85 registers                0.40 to 0.41 ns   0.18 ns
=============================================  ================  ================

The register counts include the spare flops, 62 at the top and 44 in each
slice, which are clocked by the ``clk`` tree of their level.

The table macros are clocked early on purpose, so that a table read meets the
registers after it.

Speed grades
~~~~~~~~~~~~

The 150 MHz and 160 MHz grades are one block. Ports, register map, outline,
pins and the latency of 12 clocks are the same, so the chip's audio and
ancillary delay does not depend on the grade. One layout of each level serves
both grades, with one GDS, netlist, DEF, abstract and set of parasitics.
Sign-off judges these layouts once for each grade, against the constraints
of that grade:

=============  ==================  =====================  ==============================
grade          ``clk`` period      sign-off               project SDC of a level
=============  ==================  =====================  ==============================
150 MHz        6.666 ns            ``lut_slice``,         ``LEVEL.sdc``,
                                   ``olivenite_lut``      ``LEVEL.shift.sdc``,
                                                          ``LEVEL.capture.sdc``
160 MHz        6.25 ns             ``lut_slice_160``,     ``LEVEL_160.sdc``,
                                   ``olivenite_lut_160``  ``LEVEL_160.shift.sdc``,
                                                          ``LEVEL_160.capture.sdc``
=============  ==================  =====================  ==============================

The hand-off SDC of every mode and corner is written for each grade, and the
chip must time a grade with that grade's SDC and timing models (section
`Hand-off`_). What the period changes in the budgets is derived in
:doc:`specification`, sections "Speed grades" and "Budgets".

Port budgets
------------

Each port delay counts from the clock as it arrives at the block's registers,
not at the clock pin. The project's SDC takes the mean arrival over the
registers of the clock. Each hand-off SDC names one register near that mean
at its own corner instead (``-reference_pin``), so the SDC files of the three
corners name different registers:

=========  ========  ==================================================  ==============
clock      corner    reference clock pin                                 clock arrival
=========  ========  ==================================================  ==============
clk        slow      ``u_front_end.in_rgb[22]$_DFF_PP0_/CLK``            2.799 ns
clk        typ       ``u_delay.pixel_stage[5][5]$_DFF_PP0_/CLK``         1.811 ns
clk        fast      ``spare_g22_sdfrbpq_1/CLK``                         1.260 ns
reg_clk    slow      ``u_register_port.hold_wdata[22]$_DFFE_PP_/CLK``    0.407 ns
reg_clk    typ       ``u_register_port.reg_rdata[8]$_DFFE_PP0P_/CLK``    0.263 ns
reg_clk    fast      ``u_register_port.reg_rdata[8]$_DFFE_PP0P_/CLK``    0.182 ns
=========  ========  ==================================================  ==============

The pins are those of ``olivenite_lut.func.CORNER.sdc`` in the release 1.1
hand-off. The arrivals are late arrivals at each corner, read as the figures
of `Clocks`_ are. At the fast corner the ``clk`` reference is a spare flop,
which is clocked by the tree like the functional registers. The chip's
registers on these ports must therefore be clocked in step with the block's
registers at the corner that it times. An offset between them comes out of
the chip's share.

========================================================  ========  ==============  ==============
ports                                                     clock     input max/min   output max/min
========================================================  ========  ==============  ==============
``pix_in_*``                                              clk       3.0 / 0.0 ns
``pix_out_*``                                             clk                       2.7 / 0.0 ns
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``   reg_clk   20.0 / 0.0 ns
``reg_ack``, ``reg_rdata``                                reg_clk                   20.0 / 0.0 ns
``scan_in[0:7]``, ``scan_out[0:7]``                       clk       3.0 / 0.0 ns    2.7 / 0.0 ns
``scan_in[8]``, ``scan_out[8]``                           reg_clk   20.0 / 0.0 ns   20.0 / 0.0 ns
========================================================  ========  ==============  ==============

An input delay of 3.0 ns gives the chip 3.0 ns from the clock edge at the
block's registers to the pin, for its clock to output and wire. An output
delay of 2.7 ns leaves the chip 2.7 ns from the pin to its capturing register,
setup included. The minimum delays of 0.0 mean that an input must not change
before the clock edge at the block's registers, and that an output may change
right at that edge, so the chip's capturing register must meet its hold with
its own wire and clock delays. The scan ports are idle in this mode
and take the budgets of the other ports of their clock. These budgets are
the same in both grades, and the block's own share of a pixel path is the
rest of the period (:doc:`specification`, section "Block ports").

In the shift and capture modes every port has 10.0 ns in and out, and a
minimum of 0.0 ns.
``rst_n`` and chains 0 to 7 count from ``clk``, ``reg_rst_n`` and chain 8 from
``reg_clk``, and ``scan_en`` from both.

Every input is driven by an sg13g2_buf_2 and every output loads 10 fF. A
weaker driver or a larger load changes the block's own delays, and the
budgets hold only with these.

Resets
------

=============  =========  =======================================  ========================================
reset          clock      synchronizer                             release
=============  =========  =======================================  ========================================
``rst_n``      clk        ``u_core_reset``, then one in each       core at the second rising edge of
                          slice (``u_reset``) and                  ``clk`` after ``rst_n`` rises, first
                          ``u_table_reset``                        pixel taken at the third, register
                                                                   core, frame state and sequencer at
                                                                   the fourth
``reg_rst_n``  reg_clk    ``u_port_reset``                         port at the second rising edge of
                                                                   ``reg_clk``, first request at the
                                                                   ninth once the core is seen ready
                                                                   and idle
=============  =========  =======================================  ========================================

Both resets are active low. An assertion acts at once, without a clock, and
the pixel outputs are zero from the assertion until 12 clocks after the first
input after release. The exception is the logic that drives the qualifier
tables (register core, frame state and rebuild sequencer). It takes ``rst_n``
through ``u_table_reset`` at the third rising edge of ``clk`` after the
assertion, so that a core reset leaves the tables' contents as they were. If
``rst_n`` is asserted while ``clk`` is stopped, that logic is cleared by the
clock's first edges after the release, before it leaves reset. The register
port accepts no new request from the third rising edge of ``reg_clk`` after
the assertion, whether ``clk`` runs or not, because the core's ready falls at
the assertion itself. The release
passes through a two-flop synchronizer in its own domain, so it may come at
any time relative to the clock. The wire from each reset pin to its first
synchronizer stage is bounded to one core period (6.666 or 6.25 ns), counted
from the pin without clock latency, and has no hold check. The outcome of each
reset alone and during a transfer is stated in :doc:`interface`.

The chip must guarantee the following:

* ``rst_n`` and ``reg_rst_n`` are free of glitches, because any low pulse
  resets its domain.
* Both are asserted after power-up, because the block has no power-on reset.
* The clock of a domain runs for at least two edges after its release.
* In a test mode both are held high while the chains shift.

The resets do not clear the SRAM macros, whose contents are undefined after
power-up. A core reset keeps the qualifier tables. A core reset during a
rebuild pass can change words of the slices' buffers, which reach no output,
because the table stays invalid until a complete rebuild has been swapped in
and the other buffer is rebuilt in full before its next use. ``scan_mode``
bypasses the synchronizers and takes each reset straight from its pin.

Test mode
---------

Scan is full, with every flop a scan flop. Chains run per clock domain and
have no lockup latches, and no chain ends on a synchronizer's first stage.

=============  ======================================================
pin            use
=============  ======================================================
``scan_mode``  1 in every test mode: opens every clock gate and
               bypasses the reset synchronizers. 0 in the functional
               mode.
``scan_en``    1 to shift, 0 to capture. It reaches the registers of
               both clocks through a buffer tree.
``scan_in``    chain inputs, 0 to 7 on ``clk``, 8 on ``reg_clk``
``scan_out``   chain outputs, same numbering
=============  ======================================================

=========  =============  ===========  ===================================
mode       ``scan_mode``  ``scan_en``  clocks
=========  =============  ===========  ===================================
shift      1              1            both at 40 ns (25 MHz)
capture    1              0            both at 40 ns, one pulsed in a
                                       capture
=========  =============  ===========  ===================================

No chain crosses between the clocks. In capture the two clocks are treated as
unrelated. A capture pulse of one clock finds the other clock's registers
holding what the last shift left in them, at least one tester period earlier,
so the crossings keep the bound of one core period from the other modes and
have no hold check. A pattern that pulses both clocks in one capture must
mask the registers that capture a crossing. ``rst_n`` and ``reg_rst_n`` reach
the reset pins, and ``rst_n`` the synchronous reset of the table logic,
through the bypass and are timed as inputs of their own clock, with the
budgets of the shift mode, so that every reset pin has a recovery and a
removal check.

On the layouts of release 1.1 the capture mode was met at both levels alone
and flat, at the slow and fast corners, with the parasitics that ``make
check-capture-timing`` and ``make check-flat-timing`` extract from the final
DEFs. Its worst figures over all runs were +5.221 ns of setup, +0.061 ns of
hold, +15.160 ns of recovery and +0.098 ns of removal. Release 1.0's figures
are in the run record *Capture timing and scan descriptions*. Sign-off itself
judges only the functional and shift modes.

Each of chains 0 to 7 runs through the top's own flops and then through two
chains of one slice: chain 2s through chains 0 and 1 of slice s, and chain
2s + 1 through its chains 2 and 3. Chain 8 holds the register port. The
lengths below come from the scan descriptions of slice run 40 and top run 40.

=====  ========  =========  =============  =============  ======
chain  clock     own flops  slice chains   slice flops    length
=====  ========  =========  =============  =============  ======
0      clk       140        u_slice0 0, 1  649 + 649      1438
1      clk       140        u_slice0 2, 3  648 + 648      1436
2      clk       140        u_slice1 0, 1  649 + 649      1438
3      clk       182        u_slice1 2, 3  648 + 648      1478
4      clk       140        u_slice2 0, 1  649 + 649      1438
5      clk       142        u_slice2 2, 3  648 + 648      1438
6      clk       140        u_slice3 0, 1  649 + 649      1438
7      clk       139        u_slice3 2, 3  648 + 648      1435
8      reg_clk   85                                       85
=====  ========  =========  =============  =============  ======

The 11,624 flops of the block are on these chains, and the longest takes
1478 shift cycles (59.1 us at 40 ns).

Scan description
~~~~~~~~~~~~~~~~

Each level has a scan description, ``LEVEL.scan``, which ``make
scan-description-LEVEL`` writes to ``build/LEVEL/`` by tracing the chains in
the routed layout (``final.def``), and which ``make scan-handoff-LEVEL``
copies unchanged to ``LEVEL/LEVEL.scan`` of the hand-off. ``make check-scan``
shifts through the chains exactly as these files give them.

The file is plain text, one record a line. Words are separated by spaces,
and a ``#`` starts a comment that runs to the end of the line.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - record
     - meaning
   * - ``design NAME``
     - the module that the file describes, first
   * - ``mode MODE scan_mode V scan_en V``
     - the settings of a test mode, one line each for ``shift`` and
       ``capture``
   * - ``chain N scan_in[N] scan_out[N] clock CLOCK length L lockups 0``
     - opens chain N: its ports, the clock port whose rising edge shifts it,
       its length in shift cycles and its number of lockup elements (always 0)
   * - ``flop INSTANCE``
     - the next scan flop of the open chain
   * - ``block INSTANCE MODULE scan_in[K] scan_out[K] L``
     - the next piece of the open chain is chain K of a hard block, whose L
       flops are listed in that module's own description
   * - ``end``
     - closes the open chain
   * - ``spare INSTANCE``
     - a spare scan flop on no chain

Chains are listed by number, and within a chain the flops and block chains
follow in shift order from ``scan_in`` to ``scan_out``. The first flop takes
the bit shifted in on the first edge, and after L edges the bit shifted in
first appears at ``scan_out``. An instance is named as in the hand-off
netlist of its level, without Verilog's escape backslash and the space after
it (``g_unit[1].u_unit.color_out[1]$_DFF_PP0_``). Buffers and delay cells on
the way are not listed, and no chain passes an odd number of inverters.

Every scan flop of a level is on exactly one chain, except spare cells.
Instances whose names start with ``spare_`` are left unconnected for later
repairs, with every input tied low. Their scan flops are listed as ``spare``
and exempt from the chains. A scan flop of any other name on no chain stops
both the writer and ``make check-scan``.

The top's chains list only its own flops and name the slices' chains by
``block`` records, so the two files are read together. An excerpt of the
top's file::

  design olivenite_lut
  mode shift scan_mode 1 scan_en 1
  mode capture scan_mode 1 scan_en 0
  chain 0 scan_in[0] scan_out[0] clock clk length 1438 lockups 0
  flop u_sequencer.rb_param_data[24]$_DFF_PP0_
  ...
  block u_slice0 lut_slice scan_in[0] scan_out[0] 649
  block u_slice0 lut_slice scan_in[1] scan_out[1] 649
  end

The writer takes the clock of each flop from the shift mode's SDC, and the
settings of both modes from the ``set_case_analysis`` lines of the shift and
capture SDC. It stops on a chain that branches, ends elsewhere than at its
own ``scan_out``, changes clock or inverts. The layout flow still writes its
own ``scan_chains.txt`` at each placement, but the hand-off and the check use
only the scan description.

Simulation of the block
-----------------------

The hand-off netlists simulate with the kit's cell models and the kit's SRAM
models, without timing. ``make check-start-state-olivenite_lut`` and ``make
check-four-state-olivenite_lut`` run the block's own testbench with each of
the 12 runs of ``design.json``, on the RTL and on the routed top with the
four slices' routed netlists, from these start states:

==============================================  =========  =========
start                                           RTL        netlists
==============================================  =========  =========
X, four states                                  12 of 12   12 of 12
every register, latch and macro word random     48 of 48   48 of 48
(three seeds) or all ones
==============================================  =========  =========

Each run must be bit-exact against the model, and either check fails on a
single run that is not. A release build that passes both therefore shows
that a four-state simulation of the block, RTL or gate level, gives no
unknown value on a pixel output after ``rst_n``, whatever the macros hold,
and that no output depends on the power-up state of any register or macro
word.

Up to release 1.3, a four-state simulation of the RTL showed X on
``pix_out_rgb`` once a table was swapped in that had been built with a
disabled qualifier whose words were never written after power-up. The
qualifier blend multiplied the zero weight of that qualifier by its unknown
step, and the simulator's multiply returns X when any operand bit is X. The
netlists and the silicon give zero there. Release 1.4 selects a zero product
for a zero weight in the qualifier blend and in the lookup multiply, whose
idle cycles read vertices of a buffer that was never written. The function is
unchanged, and the RTL now simulates from X as the netlists do. A chip-level
RTL simulation therefore needs no writes of the staged qualifier words before
the first commit, which earlier releases' RTL needed to avoid the X. As
before, the silicon never needs the words of a disabled qualifier
(:doc:`interface`, section "Qualifier registers"). The trace of the X in
the release 1.2 RTL is in the run record *Four-state lookups and start
state*.

Hand-off
--------

``make handoff`` (``scripts/handoff.mk``) collects both levels in
``build/handoff/LEVEL/`` from the layouts and views that sign-off judged. It
never runs the layout flow. It stops when a file is missing, when a view is
older than its level's final database, or when the top's views are older
than the slice's. It copies the layout and views, writes the netlist and one
SDC for each grade, mode and corner, copies ``scripts/setup_kit.sh`` and the
rebank record to ``build/handoff/``, and writes the checksums.

===============================  ==========================================================
file                             contents
===============================  ==========================================================
``LEVEL.gds``                    full layout, with the SRAM macros and, at the top, the
                                 slices merged in. Standard-cell fill, no metal fill.
``LEVEL.lef``                    abstract: outline, pins with antenna figures, every layer
                                 obstructed over the outline
``LEVEL.def``                    routed layout, the portable database
``LEVEL.odb``                    the layout tool's own database, which OpenROAD can't
                                 read. Use the DEF.
``LEVEL.v``                      netlist from the final database, without fill cells and
                                 with the antenna diodes, so that it matches the SPEF
``LEVEL_CORNER.lib``             timing model of one corner, 150 MHz grade
``LEVEL_160_CORNER.lib``         timing model of one corner, 160 MHz grade, present only
                                 where it differs from ``LEVEL_CORNER.lib``
``grades.txt``                   the timing model that serves each grade and corner
``LEVEL_CORNER.spef``            parasitics of one corner, both grades
``LEVEL.MODE.CORNER.sdc``        stand-alone SDC of one mode at one corner, 150 MHz grade
``LEVEL_160.MODE.CORNER.sdc``    the same for the 160 MHz grade
``SHA256SUMS``                   checksum of every file of the hand-off
``gds.sha256``                   each level's GDS as sign-off recorded it at each grade and
                                 as handed off
``views.sha256``                 the slice's timing models that the top's sign-off read at
                                 each grade, against those handed off
===============================  ==========================================================

=======  =================  =============  ================  ==================
corner   sign-off corner    cells          SRAM macros       wire capacitance
=======  =================  =============  ================  ==================
slow     slow_1p08V_125C    1.08 V, 125 C  1.08 V, 125 C     1.12 x extracted
typ      typ_1p20V_25C      1.20 V, 25 C   1.20 V, 25 C      1.0 x extracted
fast     fast_1p32V_m40C    1.32 V, -40 C  1.32 V, -55 C     0.88 x extracted
=======  =================  =============  ================  ==================

=======  ==========================  ===============================================
mode     project SDC, 150 MHz        use
=======  ==========================  ===============================================
func     ``LEVEL.sdc``               functional, ``scan_mode`` = 0, ``scan_en`` = 0
shift    ``LEVEL.shift.sdc``         scan shift, ``scan_mode`` = 1, ``scan_en`` = 1
capture  ``LEVEL.capture.sdc``       scan capture, ``scan_mode`` = 1,
                                     ``scan_en`` = 0
=======  ==========================  ===============================================

The modes are the list ``HANDOFF_MODES`` in ``scripts/handoff.mk``. A mode
``MODE`` takes its project SDC from ``constraints/LEVEL.MODE.sdc`` in the
150 MHz grade and from ``constraints/LEVEL_160.MODE.sdc`` in the 160 MHz
grade. The scan description of each level (``LEVEL.scan``, section *Scan
description*) is copied in as well.

The parasitics are extracted as sign-off extracts them (``make
views-LEVEL``, ``scripts/extract_views.tcl``). The final DEF is read with the
kit's LEFs, every cut layer takes the resistance of the technology LEF, and
one extraction with the kit's rules is written three times with the
capacitance scaled per corner. Each timing model is then written in a session
of its own from the project's SDC without its ``set_driving_cell`` lines and
the corner's SPEF, with the clocks propagated, because with several corners
loaded the fast model took the slow clock to output. The abstract is written
in the slow session. Each grade's timing models are written from that grade's
project SDC, and the top's with the slice's models of the same grade. A model
of the 160 MHz grade that equals the 150 MHz one is not handed off again, and
``grades.txt`` then names the 150 MHz file for both grades. The layout,
netlist, abstract and parasitics do not depend on the grade.

The project's SDC files source the sign-off procedures and test
``SIGNOFF_MODE``, so other timers can't read them. Each hand-off SDC is
therefore written from the final database with ``SIGNOFF_MODE`` set, one
corner's Liberty and SPEF loaded and the clocks propagated, and
``scripts/write_handoff_sdc.tcl`` then makes it plain SDC. The port budgets
name the reference register that sign-off picks at that corner, which differs
from corner to corner at both levels, so the chip must read the SDC of the
corner that it times.

``gds.sha256`` holds, for each level and grade, the checksum of
``build/LEVEL/final.gds`` that sign-off recorded in its report
(``build/signoff/LEVEL/report.json``, or ``build/signoff/LEVEL_160/`` for the
160 MHz grade) and the checksum of the handed-off GDS, which is the same file
for both grades. ``make handoff`` fails when they differ or
when the report records no GDS, as a run of single sign-off checks does not.
``SHA256SUMS`` can be checked with ``sha256sum -c`` in ``build/handoff``.

``make check-handoff`` reads every level, mode and corner back in a fresh
timer with the kit's Liberty and the hand-off files alone. It fails on any
warning or unfound object, on a line that is no plain SDC command, on an
ideal clock and on any ``check_setup`` finding. It then compares the worst
setup, output setup, recovery, hold, output hold and removal slack with
sign-off's items of the same names for the modes that sign-off times, and
with the project's SDC in the same timer for every mode, within 0.010 ns.
The sign-off report must be of the same layout, by the checksums of the DEF,
of the GDS where the run read it and of the slice views that the top's run
read, and a kind of check found on one side only fails. It checks one grade
at a time, the 150 MHz grade by default and the 160 MHz grade with
``GRADE=_160``, which takes that grade's SDC files and the slice's model of
that grade and compares with the sign-off of ``lut_slice_160`` and
``olivenite_lut_160``.

All 36 runs passed on the release build (slice run 40, top run 40, run
record *Sign-off*), against sign-off's whole runs of the same layouts. The
worst slack of the functional mode, as a fresh timer reads it from the
hand-off and as sign-off reads it:

=============  ======  ===========  ===========  ===========  ===========
level          corner  setup,       setup,       hold,        hold,
                       hand-off     sign-off     hand-off     sign-off
=============  ======  ===========  ===========  ===========  ===========
olivenite_lut  slow    +0.5119 ns   +0.5119 ns   +0.5355 ns   +0.5355 ns
olivenite_lut  typ     +1.8135 ns   +1.8127 ns   +0.3353 ns   +0.3353 ns
olivenite_lut  fast    +2.3850 ns   +2.3838 ns   +0.1819 ns   +0.1819 ns
lut_slice      slow    +0.2085 ns   +0.2085 ns   +0.1214 ns   +0.1214 ns
lut_slice      typ     +1.5539 ns   +1.5540 ns   +0.0621 ns   +0.0621 ns
lut_slice      fast    +2.0750 ns   +2.0750 ns   +0.0366 ns   +0.0366 ns
=============  ======  ===========  ===========  ===========  ===========

Setup here is register setup alone. The top's worst recovery check, from
``u_core_reset`` into ``u_delay.pixel_stage[6][34]``, reads +0.9311 ns on
both sides at the slow corner. No figure of any kind differs from sign-off's
by more than 0.002 ns, or from the project's SDC by more than 0.007 ns.

The reference register that a hand-off SDC names is the one nearest the mean
clock arrival in the session that wrote it. At the top, four of the six
(clock and corner) differ from the register that sign-off's own session
picked, because several registers lie within a picosecond of the mean, and
the slack still agrees as above. At the fast corner the release 1.1 top's
``clk`` reference is a spare flop (``spare_g22_sdfrbpq_1``). A metal-only
change that uses a spare flop named as a reference must keep its clock pin on
``clk`` where it is, or the SDC of that corner must be written again. The
references of release 1.4's hand-off were not read for this manual. Each
hand-off SDC names its own, and ``make check-handoff`` passed with all 18
of them in the release run.

Antenna protection
------------------

The slice places an sg13g2_antennanp diode on every input net that it reads,
beside the first cell that the net feeds (``flow/lut_slice/port_diodes.tcl``).
That gives 107 diodes in each slice, and in slice run 40 the router's
antenna repair added none. The top sees only the slice's abstract,
which can lack antenna figures on some pins. It therefore places a diode
beside every slice input pin and beside every load of a slice output
(``flow/olivenite_lut/slice_diodes.tcl``). In top run 40 that gives 719 diodes,
and the router's repair added none.

The top's own ports have no diode. Their abstract carries the gate area
behind each of the 100 inputs (0.11 to 1.93 um2) and the partial metal areas
of the block's wires. The chip must check its wires into these pins against
them and add diodes on its side where the ratio needs them. Sign-off's
antenna check covered only the block's own wires.

Fill, DRC and LVS
-----------------

The standard-cell rows are filled with sg13g2_fill_1 to sg13g2_fill_8 only.
The kit's decap cells break rule M1.b and are not used. The block has no metal
or active fill, and its density rules were not checked. The chip must fill
the block's area and check density on its own layout. Because the abstract
obstructs every layer, this is done on the merged GDS.

Sign-off's ``drc`` and ``lvs`` passed at both levels with the SRAM macros as
the kit's black boxes. The macros' interiors, and the density rules, are left
to the chip's DRC and LVS, which read the macros' GDS and CDL from the derived
kit.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only changes. Every spare
cell, tie cell and tie net is named with the prefix ``spare_``: instance
``spare_gNN_TYPE`` (for example ``spare_g07_nand2_1``), tie cells
``spare_gNN_tielo_K`` and ``spare_gNN_tiehi_0``, and their nets
``spare_gNN_tielo_K_net`` and ``spare_gNN_tiehi_0_net``. The slice's spares
appear in every slice instance under the same names (``u_slice2`` holds its
own ``spare_g07_nand2_1``). The counts below were read from the final
DEFs of slice run 40 and top run 40 and match the ``spares:`` lines of their
flow logs (44 groups of 15 cells in the slice, 62 at the top), and both
layouts passed sign-off with them. Slice run 29 and top run 30 had the same
counts (run record *Spare cells*). Release 1.4 places the groups again in its
new layouts, and ``make check-spares`` holds every group of both levels
complete and tied as placed. In the release run (slice run 44, top run 45)
it counted 44 groups (660 cells) in the slice and 62 groups (930 cells) at
the top, none used and none faulty.

==================  ==========  ==========  ===========
cell                each slice  top         whole block
==================  ==========  ==========  ===========
sg13g2_inv_2        44          62          238
sg13g2_inv_8        44          62          238
sg13g2_buf_2        44          62          238
sg13g2_buf_8        44          62          238
sg13g2_nand2_1      44          62          238
sg13g2_nor2_1       44          62          238
sg13g2_a21o_1       44          62          238
sg13g2_o21ai_1      44          62          238
sg13g2_mux2_1       44          62          238
sg13g2_sdfrbpq_1    44          62          238
sg13g2_tielo        176         248         952
sg13g2_tiehi        44          62          238
==================  ==========  ==========  ===========

Every gate input is tied low, at most six pins on one sg13g2_tielo. The
flop's ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B`` high, and
its ``CLK`` is on the ``clk`` tree of its level, so it holds 0 and toggles
nothing. The spare flops are on no scan chain. The gates and tie cells are
dont_touch in the layout database, and the flops are not, because the clock
tree must connect them. Every group lies within 150 um of every row of its
level, the top's channels between the slices included (see the specification,
section *Floorplan*, *Spare cells*).

To use a spare, its input is moved from the tie net to the new net and its
output is connected, in metal only. The database refuses to reconnect a
dont_touch cell or net, so a change script must clear dont_touch on the spare
and on its tie net first, as the change of release 1.2 did (run record
*Release 1.2 ECO*). The instances and their places are found by name in the
final DEF of each level or in its database (a search for ``spare_g`` lists
them), and each group's cells sit side by side in one row.

Derived kit
-----------

Every user of the views needs the derived kit, because the layouts, views and
sign-off were made from it and because it holds no view of the withdrawn
RM_IHPSG13_1P_1024x64_c2_bm_bist. ``scripts/setup_kit.sh [DIR]`` (``make
kit``, default ``build/kit``) builds it from the installed kit:

==================  ==================================================
folder              source and files left out
==================  ==================================================
``DIR/platform``    ``$FLOW_HOME/platforms/ihp-sg13g2``, without the
                    7 files of the 1024x64 and ``sg13g2_update.py``
``DIR/sram``        ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``,
                    without the 8 files of the 1024x64
==================  ==================================================

``sg13g2_update.py`` is left out because it would fetch the withdrawn macro
again. The script stamps the sources' checksums in ``DIR/source.sha256``, and
rebuilds only when a source file or the folder listing has changed, copying
only what differs. ``make check-1024`` searches the kit and every netlist,
DEF, database and GDS under ``build/`` for the withdrawn macro, after a
self-test that plants it and must fail.

Open items
----------

The items below are not signed off. Each figure names its source.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - item
     - figure
     - source
   * - slice global route (review item DR-02)
     - 43 tracks over the router's derated capacity at the end of the
       first global route and 26 after repair (slice run 44). Slice runs 40 to 42 gave
       42, 36 of them on TopMetal1, and 19 after repair, the same as slice
       run 29 with the spare cells in place (32 and 12 before them).
       Detailed routing was clean in each.
     - slice run 44, ``signoff/pending``, run records *Slice closure*
       and *Spare cells*
   * - density rules and macro interiors
     - not checked
     - whole sign-off
   * - metal and active fill
     - none in the block
     - left to the chip
   * - test patterns
     - none generated. The shift was simulated through every chain and the
       capture mode was timed, but no capture was simulated.
     - ``make check-scan``, ``make check-capture-timing``
   * - hand-off LEF and Liberty
     - copied, not checked against the layout, beyond the checksums of the
       slice's views that the top's sign-off recorded
     - ``make check-handoff``

Release notes
-------------

Release 2.5
~~~~~~~~~~~

Release 2.5 is tagged ``v2.5`` on commit 5794ee7, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 91, top run
92). It gave SIGNOFF PASS for ``lut_slice``, ``olivenite_lut``,
``lut_slice_160`` and ``olivenite_lut_160``, passed ``--release`` in all
four and passed every own check at both periods.

Release 2.5 changes documents only. The interface manual's *Resets* table
and this manual's *Resets* section and release 2.4 notes now give the third
rising edge of ``reg_clk`` after ``rst_n`` is asserted as the first edge at
which the register port accepts no new request, as the interface manual's
*Handshake* text and the RTL of release 2.4 have it. For a chip team this
means:

* The design is release 2.4's. The final DEF files of both levels are the
  same byte for byte, the hand-off GDS files hold the same geometry, and the
  SPEF files differ only in their date line.
* Every figure of release 2.4 below holds for release 2.5.

Release 2.4
~~~~~~~~~~~

Release 2.4 is tagged ``v2.4`` on commit 8e5bddf, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 89, top run
90). It gave SIGNOFF PASS for ``lut_slice``, ``olivenite_lut``,
``lut_slice_160`` and ``olivenite_lut_160``, passed ``--release`` in all
four and passed every own check at both periods.

Release 2.4 mends the core's ready to the register port (run record
*Register port ready through a core reset*) and lays the top out again with
the flow of release 2.3. The slice is release 2.2's. For a chip team this
means:

* The top's hand-off files are new. The slice's are release 2.2's. Ports,
  pin positions, pixel function, latency and register map are unchanged.
* The register port accepts no new request from the third rising edge of
  ``reg_clk`` after ``rst_n`` is asserted, also while ``clk`` is stopped. A
  request first sampled at that edge or later is accepted only after the port
  has seen the core ready again, and is acknowledged at the sixth ``reg_clk``
  edge after the core leaves reset or later.

==========================  =================  =================  =================
figure                      release 2.3,       2.4, 150 MHz       2.4, 160 MHz
                            160 MHz
==========================  =================  =================  =================
setup slack, slice          +0.222 ns          +0.430 ns          +0.222 ns
hold slack, slice           +0.118 ns          +0.118 ns          +0.118 ns
setup slack, top            +0.188 ns          +0.750 ns          +0.334 ns
hold slack, top             +0.176 ns          +0.139 ns          +0.139 ns
flat setup, whole block     +0.242 ns          +0.658 ns          +0.242 ns
power on the workload       85.25 mW           79.91 mW           85.22 mW
placed cells, slice / top   30,544 / 9,757     30,544 / 9,526     the same
==========================  =================  =================  =================

Release 2.3
~~~~~~~~~~~

Release 2.3 is tagged ``v2.3`` on commit c0f0442, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 86, top run
87). It gave SIGNOFF PASS for ``lut_slice``, ``olivenite_lut``,
``lut_slice_160`` and ``olivenite_lut_160``, passed ``--release`` in all
four and passed every own check at both periods.

Release 2.3 mends three faults of the register port and the core reset
(run record *Register port and core reset*) and lays the top out again with
the flow of release 2.2. The slice is release 2.2's. For a chip team this
means:

* The top's hand-off files are new. The slice's are release 2.2's. Ports,
  pin positions, pixel function, latency and register map are unchanged.
* After ``reg_rst_n`` the first request is accepted at the ninth rising edge
  of ``reg_clk`` (seventh in capture mode), against the fifth (third), and a
  read kept raised through the release is acknowledged at the twelfth
  (tenth) edge, against the eighth (sixth).
* An acknowledge raised before a core reset completes its transfer with its
  read data, and the access is not performed again.
* The register core, the frame state and the rebuild sequencer take
  ``rst_n`` at the third rising edge of ``clk`` and leave reset at the fourth
  edge after the release, and a core reset keeps the qualifier tables.

==========================  =================  =================  =================
figure                      release 2.2,       2.3, 150 MHz       2.3, 160 MHz
                            160 MHz
==========================  =================  =================  =================
setup slack, slice          +0.222 ns          +0.430 ns          +0.222 ns
hold slack, slice           +0.118 ns          +0.118 ns          +0.118 ns
setup slack, top            +0.324 ns          +0.604 ns          +0.188 ns
hold slack, top             +0.119 ns          +0.176 ns          +0.176 ns
flat setup, whole block     +0.242 ns          +0.658 ns          +0.242 ns
power on the workload       85.25 mW           79.94 mW           85.25 mW
placed cells, slice / top   30,544 / 9,416     30,544 / 9,757     the same
==========================  =================  =================  =================

Release 2.2
~~~~~~~~~~~

Release 2.2 is tagged ``v2.2`` on commit 615a3dd, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 82, top run
83). It gave SIGNOFF PASS for ``lut_slice``, ``olivenite_lut``,
``lut_slice_160`` and ``olivenite_lut_160``, passed ``--release`` in all
four and passed every own check at both periods.

Release 2.2 adds the rebuild clock gate to each slice (specification,
section *Clocks, resets and modes*) and lays both levels out again with the
constraints, floorplan, pins, grid and spare rule of release 2.1 (run record
*Rebuild clock gate*). For a chip team this means:

* Every hand-off file of both levels is new. Ports, pin positions, function,
  latency and register map are unchanged.
* The block draws 15.5% less power on the workload at both grades, and an
  estimated 76.4 mW in 1080p60 operation at 150 MHz.
* Each slice has a fifth clock gate, which ``scan_mode`` opens as it opens
  the others. The scan chains keep their flops.
* The slice's global route ends 4 tracks over the router's derated capacity
  (review item DR-02, pending). Detailed routing is clean.

==========================  =================  =================  =================
figure                      release 2.1,       2.2, 150 MHz       2.2, 160 MHz
                            160 MHz
==========================  =================  =================  =================
setup slack, slice          +0.131 ns          +0.430 ns          +0.222 ns
hold slack, slice           +0.104 ns          +0.118 ns          +0.118 ns
setup slack, top            +0.238 ns          +0.740 ns          +0.324 ns
hold slack, top             +0.185 ns          +0.119 ns          +0.119 ns
flat setup, whole block     +0.291 ns          +0.658 ns          +0.242 ns
power on the workload       100.95 mW          79.94 mW           85.25 mW
placed cells, slice / top   30,787 / 9,494     30,544 / 9,416     the same
==========================  =================  =================  =================

Release 2.1
~~~~~~~~~~~

Release 2.1 is tagged ``v2.1`` on commit 0f978fb, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 64, top run
65). It gave SIGNOFF PASS for ``lut_slice``, ``olivenite_lut``,
``lut_slice_160`` and ``olivenite_lut_160``, passed ``--release`` in all
four and passed every own check at both periods.

Release 2.1 lays both levels out again with the RTL, constraints, floorplan,
pins, grid and spare rule of release 2.0, and recovers the repair cells that
release 2.0 had added (run record *Area recovery after the 160 MHz grade*).
For a chip team this means:

* Every hand-off file of both levels is new. Ports, pin positions, latency
  and register map are unchanged, but clock latencies and the reference pins
  of the hand-off SDC must be taken from the new views.
* Each slice buffer's macros are clocked about 0.4 ns ahead of their select
  and vertex registers (0.25 ns in release 2.0). This is inside the slice and
  changes no port.
* The block draws 2.7% less power at both grades.

==========================  =================  =================  =================
figure                      release 2.0,       2.1, 150 MHz       2.1, 160 MHz
                            160 MHz
==========================  =================  =================  =================
setup slack, slice          +0.135 ns          +0.339 ns          +0.131 ns
hold slack, slice           +0.055 ns          +0.104 ns          +0.104 ns
setup slack, top            +0.294 ns          +0.654 ns          +0.238 ns
hold slack, top             +0.207 ns          +0.185 ns          +0.185 ns
flat setup, whole block     +0.142 ns          +0.707 ns          +0.291 ns
power on the workload       103.74 mW          94.66 mW           100.95 mW
placed cells, slice / top   33,418 / 9,999     30,787 / 9,494     the same
==========================  =================  =================  =================

Release 2.0
~~~~~~~~~~~

Release 2.0 is tagged ``v2.0`` on commit c4281cd, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 49, top run
50). It gave SIGNOFF PASS for ``lut_slice``, ``olivenite_lut``,
``lut_slice_160`` and ``olivenite_lut_160``, passed ``--release`` in all four
and passed every own check at both periods.

Release 2.0 adds the 160 MHz grade. The RTL, ports, register map, outline,
floorplan and latency of 12 clocks are those of release 1.4, and one layout
of each level serves both grades. For a chip team this means:

* Every hand-off file of both levels is new, because both levels were laid
  out again against 6.25 ns. Pin positions, clock latencies and the
  reference pins of the hand-off SDC must be taken from the new views.
* The hand-off holds the SDC of each mode and corner for each grade
  (``LEVEL.MODE.CORNER.sdc`` and ``LEVEL_160.MODE.CORNER.sdc``). The slice's
  and the top's Liberty views written from the two grades' constraints are
  equal, so one set serves both, as ``grades.txt`` beside them records.
* Each slice buffer's macros are now clocked about 0.25 ns earlier against
  their select and vertex registers (specification, section *Macro clocks*).
  This is inside the slice and changes no port.
* Each slice has 52 spare groups (780 cells), against 44 in release 1.4, and
  the top keeps 62.

The main figures of the release run, against release 1.4's:

==========================  =================  =================  =================
figure                      release 1.4        2.0, 150 MHz       2.0, 160 MHz
==========================  =================  =================  =================
setup slack, slice          +0.271 ns          +0.551 ns          +0.135 ns
hold slack, slice           +0.049 ns          +0.055 ns          +0.055 ns
setup slack, top            +0.353 ns          +0.710 ns          +0.294 ns
hold slack, top             +0.168 ns          +0.207 ns          +0.207 ns
flat setup, whole block     +0.280 ns          +0.558 ns          +0.142 ns
power on the workload       97.05 mW           97.27 mW           103.74 mW
placed cells, slice / top   31,220 / 10,083    33,418 / 9,999     the same
==========================  =================  =================  =================

Release 1.4
~~~~~~~~~~~

Release 1.4 is tagged ``v1.4`` on commit 368d313, and its figures come from
the clean-checkout ``make signoff`` of that commit (slice run 44, top run
45). It gave SIGNOFF PASS for ``lut_slice`` and ``olivenite_lut``, passed
``--release`` at both levels and passed every own check.

Release 1.4 builds the block from one RTL again. STATUS bit 6, which release
1.2 added as a metal-only change of the routed release 1.1 top, is now in
``rtl/`` and in the top's testbench, exactly as release 1.2's patches made
them, and both levels are laid out again from the RTL with the same
floorplan, constraints and flow settings. For a chip team this means:

* Every hand-off file of both levels is new: GDS, DEF, database, LEF,
  Liberty, netlist, SPEF, scan description and the SDC of each mode and
  corner. The slice's views change as well as the top's. Pin positions,
  clock latencies, chain lengths and the reference pins of the hand-off SDC
  must be taken from the new views. The scan chains keep their lengths
  (649, 649, 648 and 648 flops in a slice, 1,438, 1,436, 1,438, 1,482,
  1,437, 1,436, 1,437, 1,435 and 85 at the block).
* The register map is release 1.2's, STATUS bit 6 (``bypass_active``)
  included. The ports, the outline and the latency of 12 clocks do not
  change.
* Both levels keep their spare groups. The change of release 1.2 used three
  of the top's spares in group g04. The new layout places every group anew,
  so all of them are free again (44 groups in each slice and 62 at the top,
  15 cells each).
* A four-state simulation of the RTL no longer shows X after the first swap,
  because the qualifier blend and the lookup multiply select a zero product
  for a zero weight (section `Simulation of the block`_). The writes of all
  64 staged words that an RTL simulation of an earlier release needed can be
  left out. The function is unchanged: the equivalence checker proves the
  slice's synthesized netlist equal to release 1.3's, and the top's equal to
  release 1.3's patched top (``make equiv-release-LEVEL``).
* ``make handoff`` collects the slice and the top from ``build/lut_slice``
  and ``build/olivenite_lut``. The ECO stage, its patches and its sign-off
  configuration ``olivenite_lut_eco`` have left the main line, and tag
  ``v1.3`` still builds them.

The main figures of the release run, against release 1.3's:

======================  ======================  ======================
figure                  release 1.3             release 1.4
======================  ======================  ======================
setup slack, slice      +0.209 ns               +0.271 ns
hold slack, slice       +0.037 ns               +0.049 ns
setup slack, top        +0.512 ns               +0.353 ns
hold slack, top         +0.182 ns               +0.168 ns
synthesized cells       25,024 and 4,494        25,199 and 4,502
power on the workload   96.90 mW                97.05 mW
slice clock, mean       not read                1.334 ns slow, 0.674 ns fast
top clock, mean         not read                2.680 ns slow, 1.302 ns fast
======================  ======================  ======================

The slack columns are sign-off's worst of either corner, and the cells are
those of the slice and the top. The clock rows give the mean arrival at the
registers of each level from ``make check-flat-timing``.

Release 1.3
~~~~~~~~~~~

Release 1.3 is tagged ``v1.3`` on commit 2ecf259. One clean checkout ran
``make signoff`` as committed, which gave SIGNOFF PASS and passed
``--release`` for ``lut_slice``, ``olivenite_lut`` and ``olivenite_lut_eco``
with ``lock`` compared, and passed every own check after 93 minutes (run
record *Sign-off*). Its build (slice run 42, top run 42, ECO run 3) gave the
same DEF files as release 1.2's, so it hands off release 1.2's block
unchanged.

Release 1.3 changed tests, checks and documents only:

* It traced the X that a four-state simulation of the RTL showed on
  ``pix_out_rgb`` after the first swap to the qualifier blend (run record
  *Four-state lookups and start state*). In its build the routed netlists
  passed all 12 runs from X and the RTL 1 of 12, and every run was
  bit-exact from three random starts and from all ones, 48 of 48 on the RTL
  and on the netlists. An RTL simulation avoided the X by writing all 64
  staged words once after power-up, before the first commit.
* :doc:`interface` states that a disabled qualifier's words are never
  needed, and when the block and a slice leave reset in the capture mode.
* Both testbenches run the capture mode, and every survivor of sign-off's
  default mutant draw and of the draws with ``--seed 2`` and ``--seed 3`` at
  both levels has a test or a written reason (:doc:`verification`).

Release 1.2
~~~~~~~~~~~

Release 1.2 is tagged ``v1.2`` on commit 8085bc7. One clean checkout ran
``make signoff`` as committed. It rebuilt the slice and the release 1.1 top
(slice run 41, top run 41, the same DEF files as runs 40), made the ECO top
(ECO run 2), gave SIGNOFF PASS and passed ``--release`` for all three with
``lock`` compared, and passed every own check after 104 minutes.

Release 1.2 added STATUS bit 6, ``bypass_active`` (:doc:`interface`,
section "Bypass in effect"), as a metal-only change of the release 1.1 top,
wired from three of its spare cells (run record *Release 1.2 ECO*). The RTL
stayed release 1.1's, and the change was kept as patches that the build
applied to a copy. The ECO top was signed off with a configuration of its own
that froze cells, placement, clock tree, pins, outline and every layer from
Via4 up, and planted four faults of the new logic. The slice was the release
1.1 slice, and its GDS, LEF, Liberty, netlist and SPEF were the same files.

=====================  ========================================================
view of the top        change from release 1.1
=====================  ========================================================
registers              STATUS bit 6 reads the bypass in effect, where release
                       1.1 read 0. Every other register and port is unchanged.
cells and placement    none: no cell added, removed, moved or resized
GDS layers             Metal1 to Metal4 and Via1 to Via3, only within x = 104
                       to 212 um and y = 1267 to 1573 um (the register core
                       in the west strip). Via4, Metal5, TopVia1, TopMetal1,
                       TopVia2 and TopMetal2 are as released, the supply
                       straps among them.
LEF                    the same file, byte for byte
netlist                spare_g04_inv_8, spare_g04_o21ai_1 and
                       spare_g04_nand2_1 are wired into the register core;
                       the inverter ``_03895_`` is left with its output open
                       and its input tied low
SPEF                   15 nets rerouted, two of them new
Liberty                the same arcs, with figures that differ by at most
                       6 ps at slow, 4 ps at typical and 3 ps at fast
scan                   the same chains, in the same order
=====================  ========================================================

The group g04 at (129 to 150, 1291) um was left with no inv_8, o21ai or nand2,
and the other 61 groups of the top stayed whole. At ``v1.2`` and ``v1.3``,
``make handoff`` collects the ECO top from ``build/olivenite_lut_eco`` with
the unchanged slice, and ``make handoff HANDOFF_TOP=olivenite_lut`` collects
the release 1.1 top.

Release 1.1
~~~~~~~~~~~

Release 1.1 is tagged ``v1.1`` on commit dff35d9. One clean checkout rebuilt
both levels with ``make signoff`` (slice run 40, top run 40), gave SIGNOFF
PASS at both levels with ``lock`` compared and passed ``--release`` at both.
Its sign-off runs were started by hand in the same build, after the sign-off
step of ``make signoff`` had been given an option that sign-off refuses (run
record *Sign-off* at ``v1.1``).

Release 1.1 kept the RTL, the testbenches and the locked limits of release
1.0, and changed the layouts and the hand-off:

* The views and the hand-off SPEF are extracted as sign-off extracts them,
  and the hand-off has one SDC for each mode and corner. A fresh timer reads
  every level, mode and corner within 0.010 ns of sign-off.
* ``make handoff`` only collects what sign-off judged, and checks each GDS
  against the checksum in sign-off's report.
* The capture mode has its own SDC and is timed at both levels and flat.
  Each level's chains are handed off in a scan description, which ``make
  check-scan`` shifts through.
* Both levels carry groups of spare cells for metal-only changes, within
  150 um of every row.
* The top's clock tree is held to 0.2 ns of skew, its hold is repaired
  0.25 ns past zero, and its estimates take the technology LEF's cut
  resistances.

Release 1.0
~~~~~~~~~~~

Release 1.0 is tagged ``v1.0`` on commit cde6026. On one clean checkout,
``make signoff`` rebuilt both levels from the RTL (slice run 28, top run 28),
gave SIGNOFF PASS for both, passed every own check and built the hand-off,
and ``--release`` passed at both levels. Its hand-off views and SPEF were
extracted with the flow's cut resistances, a tenth of the technology LEF's,
so a chip team's timer read the top's reset recovery path 0.145 ns better
than sign-off did (run record *Hand-off views*). Release 1.1 removed that
difference.
