Olivenite-LUT specification
===========================

Olivenite-LUT maps each 36-bit RGB pixel of a 1080p60 stream through a
17x17x17 color lookup table with tetrahedral interpolation, one pixel per
clock at 150 MHz. A 160 MHz grade of the same block takes rasters up to
1920x1200p60 with reduced blanking (see `Speed grades`_). The table is held in
four hardened slices (``lut_slice``, instances ``u_slice0`` to ``u_slice3``)
under the top level ``olivenite_lut``. Each slice keeps two table buffers. One serves lookup while
the other is rebuilt from up to 16 qualifiers, and the two swap at a frame
start. Software writes the qualifiers through a 32-bit register port on its own
clock.

This document defines the function bit-exactly. The reference model in
``model/`` follows it, and every disagreement between the two is a fault of
one of them. Ports, registers and the rules for requests that meet on one
resource are in :doc:`interface`.

Numbers
-------

All arithmetic is on integers. ``a >> n`` is a shift towards minus infinity
(floor division by 2^n) for signed and unsigned values alike.
``clamp(x, lo, hi)`` is ``min(max(x, lo), hi)``. Signed fields are two's
complement.

Pixel format
------------

A pixel is three 12-bit components: R in bits 35:24, G in 23:12 and B in
11:0. For each component ``c``, the upper four bits are the grid index
``i = c >> 8`` (0 to 15) and the lower eight bits the fraction
``f = c & 255``.

Table organization
------------------

Grid point (r, g, b), each 0 to 16, has the linear index
``L = 289 r + 17 g + b`` (0 to 4912). Because 289 and 17 are both 1 modulo
4, ``L mod 4 = (r + g + b) mod 4``. The vertex is stored in slice
``L[1:0]`` at slice address ``A = L >> 2`` (0 to 1228). Slice 0 holds 1229
vertices and slices 1 to 3 hold 1228 each.

A vertex is three 10-bit components, packed as R in bits 29:20, G in 19:10
and B in 9:0. Each buffer of a slice is three
RM_IHPSG13_1P_256x64_c2_bm_bist macros, two vertices per 64-bit word:

=============  ==========================  ==============
field          value                       range
=============  ==========================  ==============
word           ``A >> 1`` (``L >> 3``)      0 to 614
macro          ``word[9:8]``               0 to 2
row            ``word[7:0]``               0 to 255
half           ``A[0]`` (``L[2]``)          0 or 1
=============  ==========================  ==============

The two vertices of a word are bit-interleaved: bit ``k`` of the half-0
vertex is word bit ``2k`` and bit ``k`` of the half-1 vertex is word bit
``2k + 1``, for ``k`` = 0 to 29. Word bits 63:60 are written as zero. A half
whose slice address exceeds the slice's last vertex (``L > 4912``) is written
as zero and never read by lookup.

Lookup
------

Sort and weights
~~~~~~~~~~~~~~~~

With indices ``ir, ig, ib`` and fractions ``fr, fg, fb``, the three axes are
ordered by fraction, largest first. Ties are broken in the order R, G, B: R
comes before G when ``fr >= fg``, G before B when ``fg >= fb``, and R before B
when ``fr >= fb``. Call the ordered fractions ``f1 >= f2 >= f3`` and their axes
``a1, a2, a3``.

The four vertices of the tetrahedron are

* V0 = (ir, ig, ib)
* V1 = V0 + unit step on a1
* V2 = V1 + unit step on a2
* V3 = (ir + 1, ig + 1, ib + 1)

with the weights

* w0 = 256 - f1
* w1 = f1 - f2
* w2 = f2 - f3
* w3 = f3

Each weight is 9 bits (0 to 256) and the four sum to 256. With the step sizes
289 (R), 17 (G) and 1 (B), the base index is ``L0 = 289 ir + 17 ig + ib`` and
``Lk = L0 + dk``, where d1 is a1's step, d2 is d1 plus a2's step, and
d3 = 307. The index sums of V0 to V3 are s, s+1, s+2 and s+3, so vertex Vk is
in slice ``(L0 + k) mod 4`` and slice ``j`` receives vertex
``k = (j - L0) mod 4`` with weight ``wk`` and slice address ``Lk >> 2``.

Interpolation
~~~~~~~~~~~~~

A stored component ``v`` (10 bits) is used as ``v' = 1024`` when ``v = 1023``
and as ``v' = v`` otherwise. This lets a table reach full scale: a grid point
with index 16 has the source value 1024, which the 10-bit field stores as
1023.

Each slice forms, for its vertex and weight ``w``, the three products
``p = v' * w`` (19 bits, at most 262,144). The top sums the four products of
each component, ``S = p0 + p1 + p2 + p3`` (19 bits, at most 262,144 because
the weights sum to 256), and the output component is

    ``Y = min((S + 32) >> 6, 4095)``

A table built with no qualifier enabled holds the source colors of the next
section, so it returns every input pixel unchanged.

Pass-through
~~~~~~~~~~~~

A pixel is passed through, unchanged and with the same latency, when its frame
is a pass-through frame (see `Frames, commit and swap`_). Its slices see no
valid lookup.

Invalid cycles
~~~~~~~~~~~~~~

An input cycle with ``pix_in_valid`` low produces, 12 clocks later, an output
cycle with ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol`` and
``pix_out_rgb`` all zero. ``pix_in_sof`` and ``pix_in_eol`` are ignored when
``pix_in_valid`` is low.

Pipeline
~~~~~~~~

The latency from ``pix_in_*`` to ``pix_out_*`` is exactly 12 clocks for every
cycle, valid or not, in lookup and in pass-through. An input sampled at rising
edge 1 appears on the outputs after rising edge 12.

====  ===========  ==========================================================
edge  level        work
====  ===========  ==========================================================
1     top, west    input register for pixel, valid and flags
2     top, west    fraction sort, tetrahedron choice, L0, weights w0 to w3,
                   buffer tag and pass-through flag
3     top, west    four vertex indices, rotation to slices by L0[1:0],
                   distribution register per slice
4     slice        bank address register per buffer (row, half, one-hot
                   macro select), weight, buffer tag, valid
5     slice        macros capture the row, and the select moves on with the
                   read
6     slice        vertex register per buffer, after the three-way and half
                   select
7     slice        buffer choice by tag, three products, product register
8     slice        product output register at the slice's east edge
9     top, east    product input register for each slice
10    top, east    sum of four products per component
11    top, east    rounding and clamp to 12 bits
12    top, east    output register, lookup result or delayed input pixel
====  ===========  ==========================================================

Edges 4 to 6 are the two clocks from bank address to registered vertex word.
The top keeps the pixel, its flags and the pass-through flag in a delay line
from edge 1 to edge 12.

Rebuild
-------

A rebuild writes the idle buffer of every slice from the active qualifier
table. It applies the 16 qualifiers in table order, qualifier 0 first, to the
source color of each vertex.

Source color
~~~~~~~~~~~~

Grid point (r, g, b) has the source color
``(min(64 r, 1023), min(64 g, 1023), min(64 b, 1023))``, three 10-bit values.

Hue, saturation and luma
~~~~~~~~~~~~~~~~~~~~~~~~

Qualifiers select on the source color (R, G, B), converted once per vertex:

* luma ``Y = (77 R + 150 G + 29 B + 128) >> 8`` (0 to 1023)
* ``mx = max(R, G, B)``, ``mn = min(R, G, B)``, ``C = mx - mn``
* saturation ``S = C`` (0 to 1023). Saturation is measured as chroma, so no
  division by ``mx`` is needed.
* hue ``H`` (0 to 1535, a full turn being 1536):

  * if ``C = 0``, ``H = 0``
  * otherwise, if ``R = mx``: ``n = G - B`` and ``base = 0``; else if
    ``G = mx``: ``n = B - R`` and ``base = 512``; else ``n = R - G`` and
    ``base = 1024``
  * ``q = (256 |n|) / C``, truncated (0 to 256)
  * ``H = base + q`` when ``n >= 0``, else ``base - q``, plus 1536 when the
    result is negative

Qualifier
~~~~~~~~~

A qualifier has the fields below (their register layout is in
:doc:`interface`).

=========  =====  ========  =============================================
field      bits   kind      meaning
=========  =====  ========  =============================================
hue_c      11     unsigned  hue center, 0 to 1535; larger values follow
                              the membership formula
sat_c      10     unsigned  saturation center
luma_c     10     unsigned  luma center
hue_k      8      unsigned  hue inverse radius
sat_k      8      unsigned  saturation inverse radius
luma_k     8      unsigned  luma inverse radius
soft       8      unsigned  softness slope
m[i][j]    12     signed    matrix coefficient, 8 fraction bits
off[i]     11     signed    offset, in 10-bit color units
enable     1      flag      the qualifier acts only when set
=========  =====  ========  =============================================

Row and column indices 0, 1, 2 stand for R, G, B.

Membership
^^^^^^^^^^

From the vertex's hue, saturation and luma:

1. ``dh = H - hue_c``; if ``dh > 767`` then ``dh = dh - 1536``, else if
   ``dh < -768`` then ``dh = dh + 1536``. The hue distance wraps around, and
   ``|dh|`` is at most 768.
2. ``aH = min((|dh| * hue_k) >> 6, 255)``,
   ``aS = min((|S - sat_c| * sat_k) >> 6, 255)`` and
   ``aY = min((|Y - luma_c| * luma_k) >> 6, 255)``.
3. ``e = (aH^2 + aS^2 + aY^2) >> 6`` (0 to 3047). The ellipsoid's surface is
   at ``e = 256``, where a single axis has ``a = 128``.
4. ``m = max(256 - ((max(e - 256, 0) * soft) >> 4), 0)`` (0 to 256). Inside
   the ellipsoid ``m = 256``, and outside it falls with slope ``soft / 16``
   per unit of ``e``.
5. ``m = 0`` when the qualifier is not enabled.

Correction
^^^^^^^^^^

With the running color ``c = (c0, c1, c2)``, each 10 bits:

1. ``t_i = clamp(((m[i][0] c0 + m[i][1] c1 + m[i][2] c2 + 128) >> 8) + off[i], 0, 1023)``
2. ``c'_i = c_i + ((m * (t_i - c_i) + 128) >> 8)``

The blend keeps ``c'_i`` between ``c_i`` and ``t_i``, so it needs no clamp.
An identity matrix has ``m[i][i] = 256`` and zeros elsewhere.

Passes
~~~~~~

Each slice has ``QUAL_UNITS`` qualifier units in a chain (package
``olivenite_pkg``, 2 in this build, 1 to 3 accepted). A pass streams every
word of the buffer once through the chain. Pass ``p`` applies qualifiers
``p * QUAL_UNITS`` to ``p * QUAL_UNITS + QUAL_UNITS - 1``, unit 0 first; a
qualifier number of 16 or more acts as disabled. A rebuild takes
``P = ceil(16 / QUAL_UNITS)`` passes, 8 in this build.

Pass 0 starts from the source color and reads nothing. Each later pass reads
every word once, takes its two halves through the buffer's vertex register on
the two following edges, and writes the word back whole. The macro does no
operation between the read and the second half, because the datasheet states
DOUT only across a read or no operation. A word therefore takes three port
cycles (read, no operation, write), in pass 0 too, where the first two are
idle. All slices process words 0 to 614.

Between passes the rebuild sequencer in the top drains the chain and sends the
next pass's parameters over the 64-bit ``rb_`` parameter bus, which all four
slices share: for each unit ``u``, the four table words of qualifier
``p * QUAL_UNITS + u`` and its active enable. A qualifier number of 16 or more
is sent as four zero words with the enable clear.

Pass schedule
~~~~~~~~~~~~~

A slice runs every pass on the same fixed schedule. Counters walk the grid
point of each half, stepping ``L`` by 4 from ``L = slice_id``, and give its
source color. Hue, saturation and luma are computed again from the source
color in every pass, which gives the same values as a single conversion, so
the buffer holds only the running color. The source color is also the running
color of pass 0.

The hue conversion takes 12 clocks and the membership 7. The color takes 5
clocks through each qualifier unit, and the membership of unit ``u`` is
delayed by ``5 u`` clocks to meet it. The table counts rising edges from the
edge that samples ``rb_start`` (edge 0), for half ``h`` of word ``n`` and
``QUAL_UNITS`` = 2.

==================================================  ================
event                                               edge
==================================================  ================
source color presented to the hue conversion        after ``3n + h``
hue, saturation and luma registered                 ``3n + h + 12``
macro read (passes after pass 0)                    ``3n + 14``
no macro operation                                  ``3n + 15``
half ``h`` captured in the vertex register          ``3n + h + 15``
half ``h`` registered at the input of unit 0        ``3n + h + 16``
half ``h`` registered at the output of unit 1       ``3n + h + 26``
macro write of word ``n``                           ``3n + 28``
==================================================  ================

``rb_done`` is registered at the edge of the last write (``3 * 614 + 28``), so
it is high exactly ``T = 1,871`` clocks after the clock in which ``rb_start`` is
high. In general the write of word ``n`` falls at edge
``3n + 16 + 3 * ceil((5 * QUAL_UNITS + 2) / 3)``, because the output of the
last unit is delayed by up to two clocks to reach a write slot. The pass length
is then ``T = 3 * (619 + ceil((5 * QUAL_UNITS + 2) / 3)) + 2``, which is 1,868
clocks for one unit and 1,877 for three.

Parameters must not be sent between ``rb_start`` and ``rb_done``, because a
unit takes them at once. Lookups of the other buffer run at full rate during a
pass, and a slice drives its products as zero in clocks in which
``prod_valid`` is low. A lookup of the buffer being rebuilt would take the
macro between a read and the capture of its second half, and an assertion in
the buffer reports it.

Frames, commit and swap
-----------------------

A frame start is an input cycle with ``pix_in_valid`` and ``pix_in_sof``
high. The core keeps these state bits, all cleared by the core reset:

================  ===========================================================
bit               meaning
================  ===========================================================
active_buf        buffer that serves lookup
table_valid       a built table has been swapped in since reset
swap_pending      a rebuild has ended and waits for a frame start
commit_pending    software has committed; cleared when the copy has ended
rebuild_busy      a copy or rebuild is running
frame_bypass      the current frame is passed through
================  ===========================================================

At each frame start, in this order:

1. If ``swap_pending`` is set, ``active_buf`` is inverted, ``table_valid`` is
   set and ``swap_pending`` is cleared.
2. ``frame_bypass`` is set to ``bypass | !table_valid``, with the values after
   step 1 and the ``bypass`` control bit as it stands.
3. If ``commit_pending`` is set and ``rebuild_busy`` is clear, the copy and
   rebuild start into buffer ``!active_buf`` (the one retired in step 1, if
   any), and ``rebuild_busy`` is set.

The frame-start pixel is the first one looked up in the new buffer and the
first one to follow the new ``frame_bypass``. Every pixel carries its buffer
tag and pass-through flag through the pipeline, so pixels in flight finish in
the old buffer. Until the first frame start after reset, every pixel is passed
through.

The copy moves the 16 staged enables to the active enables in its first cycle
and the 64 staged table words to the active table, one word a cycle or slower.
``commit_pending`` is cleared after the last word is written. The passes
follow. The copy lasts at least 64 clocks, so every lookup tagged for the
retired buffer has left the slice before the first rebuild write reaches it.
When the last pass has ended, ``rebuild_busy`` is cleared and
``swap_pending`` is set.

A frame start during a rebuild does not swap and does not take a commit. A
commit written while ``swap_pending`` is set is taken at the frame start that
swaps, after the swap. With one commit a frame and frames longer than a
rebuild, each committed table is shown from the second frame start after its
commit.

A rebuild in this build ends between 14,800 and 16,500 clocks after the frame
start that began it. The exact count is fixed by the RTL and does not depend on
the data. If the frame-start pixel is sampled at rising edge ``n``, the copy
begins after edge ``n + 1`` and takes 66 clocks, so ``commit_pending`` clears
at edge ``n + 67``. Each pass then takes ``T + 4 * QUAL_UNITS + 4`` clocks,
where ``T`` is the slice's pass length from the clock in which ``rb_start`` is
high to the clock in which ``rb_done`` is high. The parameters and
``rb_start`` take ``4 * QUAL_UNITS + 2`` of these clocks, and collecting the
four ``rb_done`` pulses takes two. In this build ``swap_pending`` is therefore
set at edge ``n + 163 + 8 T``, which is ``n + 15,131`` with the slice's
``T`` of 1,871 clocks. A frame start sampled at that edge or later swaps; one
sampled earlier falls during the rebuild.

Clocks, resets and modes
------------------------

``clk`` (150 MHz, or 160 MHz in the 160 MHz grade) and ``reg_clk`` (25 MHz)
are unrelated. Every crossing is a two-flop synchronizer (``sync_2ff``) or
held data qualified by one. The register port's request crossing needs
``clk`` to be at least as fast as ``reg_clk``. Both clocks may also run slower
than the mode table gives, provided that ``clk`` stays at least as fast as
``reg_clk``.

``rst_n`` resets the core and ``reg_rst_n`` the register port's ``reg_clk``
domain. Both are active low, asserted asynchronously and released through a
synchronizer in their own domain (``reset_sync``). Each slice retimes the
top's synchronized core reset with its own synchronizer. The register core,
the frame state and the rebuild sequencer drive the qualifier tables, whose
contents the core reset keeps, so they take the synchronized core reset
through a second two-flop synchronizer (``reset_retime``) as a synchronous
reset. Their reset then changes only at ``clk`` edges, and so do the tables'
macro inputs. They are cleared at the third rising edge of ``clk`` after the
assertion and leave reset two edges after the rest of the core. The register
core's ready to the register port drives no macro input. It is cleared by the
synchronized core reset at the assertion, without a clock, and set at the
first edge after the register core has left reset. In the test
modes ``scan_mode`` bypasses ``reset_retime``, and they take ``rst_n`` at the
first edge. The outcome of each reset alone is stated in :doc:`interface`.

=======  ===========================================================
mode     settings
=======  ===========================================================
func     ``scan_mode`` = 0, ``scan_en`` = 0; ``clk`` at the grade's
         period, ``reg_clk`` at 40 ns
shift    ``scan_mode`` = 1, ``scan_en`` = 1; both clocks at 40 ns
capture  ``scan_mode`` = 1, ``scan_en`` = 0; both clocks at 40 ns,
         one of them pulsed in a capture
=======  ===========================================================

The capture mode is timed with its own SDC at both levels and flat, but
sign-off judges only the functional and shift modes. In capture the resets
reach every reset pin through the bypass of their synchronizers and are timed
as inputs of their own clock, and the two clocks are unrelated.

Scan is full: every flop is a scan flop. Chains are per clock domain with no
lockup latches. Each slice has four chains, and the top has nine scan ports:
eight in ``clk`` and one in ``reg_clk``. No chain ends on a synchronizer's
first stage. ``scan_mode`` bypasses the reset synchronizers and opens every
clock gate.

Clock gates are sg13g2_slgcp_1 cells behind the ``clock_gate`` wrapper, with
``scan_mode`` on the test enable:

====================  ======================================================
gate                  enabled when
====================  ======================================================
buffer b, per slice   a valid lookup tagged b at edge 4 or edge 5, or a
                      rebuild access to buffer b (macro clocks and the
                      buffer's select and vertex registers)
qualifier unit        a rebuild pass is running or the unit's parameters are
                      being loaded
rebuild sequencer     ``rebuild_busy`` or a commit is pending
rebuild, per slice    ``running``, a rebuild pass is running (the hue
                      conversion ``u_convert`` and the pass datapath of
                      ``u_control``)
====================  ======================================================

The rebuild gate clocks the registers that only a pass uses. The rest of
``u_control`` stays on ``clk``:

=========================  =======  ==============================================
registers of u_control     clock    reason
=========================  =======  ==============================================
chain color                rebuild  loaded on pass edges only
chain output line          rebuild  read on pass edges only (two stages at
                                    ``QUAL_UNITS`` = 1, one at 3, none at 2)
even half                  rebuild  loaded on pass edges only
``running``                ``clk``  the gate's enable, set on the edge that
                                    samples ``rb_start``, which the gate does not
                                    pass
pass state                 ``clk``  slot, phase, pass 0 flag and buffer load on
                                    the edge that samples ``rb_start``
last write, ``rb_done``    ``clk``  end the pass and set ``rb_done``
grid walkers               ``clk``  they load their start on the edge that samples
                                    ``rb_start``, and on ``clk`` the ``rb_start``
                                    broadcast meets no gating check
macro request registers    ``clk``  behind a closed gate they would hold the last
                                    request, which the bank registers copy on
                                    every edge, so the macro would repeat it
=========================  =======  ==============================================

The even half of the last word is captured one edge before its write, 14
edges after the conversion's last output, so the gate must stay open through
the last write. Its enable is therefore ``running`` itself, which falls on
the edge that registers the last write.

A buffer's gate follows activity, not the buffer's role, so at a swap both
buffers are clocked for the edges on which old and new pixels overlap.

A gate that is not enabled holds its clock low, and the buffer or unit behind
it is then idle. Outside ``scan_mode``, the gated clocks of a slice rise at the
edges below and at no other edge. Lookup edges are those of the pipeline, and
pass edges count from the edge that samples ``rb_start``, as in the pass
schedule.

================  ============================================================
gated clock       rising edges
================  ============================================================
buffer b          edges 5 and 6 of every valid lookup tagged b that the slice
                  takes. In a pass into buffer b, edges ``3n + 14`` to
                  ``3n + 16`` of every word ``n`` in passes after pass 0, and
                  the edge of the macro write of every word (``3n + 28``)
qualifier unit u  every edge of a pass from edge 1 to the edge that registers
                  ``rb_done``, and every edge that samples ``rb_param_valid``
                  high with ``rb_param_unit`` equal to u
rebuild           every edge of a pass from edge 1 (the edge after the one
                  that samples ``rb_start``) through the edge that registers
                  the last write, ``3 * 614 + 28`` = 1,870 at
                  ``QUAL_UNITS`` = 2, which also registers ``rb_done``
================  ============================================================

An assertion of ``rst_n`` drops the lookups in flight and ends the pass, so
their later edges are idle too. A core reset in mid-pass clears ``running``
and the registers behind the rebuild gate together, and the gate passes no
further edge until the next ``rb_start``. Back-to-back passes leave the
rebuild gate idle only between a pass's last write and edge 1 of the next.
With ``scan_mode`` high every gate, the rebuild gate among them, passes
every edge.

Speed grades
~~~~~~~~~~~~

The block has two speed grades, which differ only in the period of ``clk``.
Function, ports, register map, macros, outline, floorplan and the latency of
12 clocks are the same, so a chip can take either grade with the same audio
and ancillary delay. One layout of each level is closed at 6.25 ns, and it is
signed off at both grades, each against its own constraints. The limits of
this document are those of the 150 MHz grade. The 160 MHz grade changes the
period, the bound on the crossings and the throughput.

===============================  ========================  ========================
figure                           150 MHz grade             160 MHz grade
===============================  ========================  ========================
``clk`` period                   6.666 ns                  6.25 ns
raster                           1080p60, 148.5 MHz        1920x1200p60 with reduced
                                 pixel clock               blanking, 154 MHz pixel
                                                           clock
throughput needed                148.5 Mpixel/s            154 Mpixel/s
top's reset and crossing bounds  6.666 ns                  6.25 ns
sign-off configurations          ``lut_slice``,            ``lut_slice_160``,
                                 ``olivenite_lut``         ``olivenite_lut_160``
constraints, per level           ``LEVEL.sdc``,            ``LEVEL_160.sdc``,
                                 ``LEVEL.shift.sdc``,      ``LEVEL_160.shift.sdc``,
                                 ``LEVEL.capture.sdc``     ``LEVEL_160.capture.sdc``
===============================  ========================  ========================

The constraints of the two grades (in ``constraints/``) are equal except for
the core period and what follows from it. At the top the reset bound and the
bounds on the crossings between ``clk`` and ``reg_clk`` are one core period,
and in the slice each port budget is half the period. The slice's shift and
capture constraints do not depend on the core period and are the same at both
grades. The layout flow closes against the 160 MHz constraints, and the
150 MHz configurations sign off the same layouts with their own.

The workload (testbench run ``+case=workload``) moves 0.9958 pixels per clock,
blanking included, which is 149.4 Mpixel/s at 6.666 ns and 159.3 Mpixel/s at
6.25 ns.

Macro clocks
~~~~~~~~~~~~

The output of a buffer's clock gate feeds two branches:

* the macro branch, one sg13g2_buf_8 driving ``A_CLK`` of the buffer's three
  256x64 macros
* the register branch, one sg13g2_buf_2 and a small tree of its own for the
  buffer's select and vertex registers

The clock tree is built to balance the registers only, and the macro pins are
kept off it while it is built. After the tree, the gate's clock input is moved
to a node of the tree nearer the root, the nearest one of the same polarity
whose driver switches early enough, through a chain of sg13g2_buf_2 that sets
the advance. A second chain of sg13g2_buf_2 in the register branch, below the
gate, adds the same delay back. The select and vertex registers therefore keep
the arrival that the tree gave them, and the macros are clocked earlier by the
advance, 0.4 ns at the slow corner (flow setting ``MACRO_CLOCK_ADVANCE``, 0.3 ns
in release 2.0). Placement repair, which runs on ideal clocks before the tree,
times the macro clock pins that much ahead through a constraint of the flow
alone, and the flow check fails if the built tree gives less.

The advance is made in the layout alone. The gate keeps its enable and has
``scan_mode`` on its test enable, as in the table above. Its clock gating
check is made against the earlier edge, so the enable must arrive earlier by
the advance. The macro inputs lose the advance from their setup and gain it
in hold (see `Budgets`_).

Floorplan
---------

The block is a rectangle of 3321.52 x 2090 um (6.94 mm2, about 1.6:1) with
the pixels flowing west to east and a 10 um core margin. Its width was set at
RTL freeze from 62% utilization, as derived under Area. The rows start on the
site grid at x = 10.08 um, so the core holds 6878 sites of 0.48 um by 547 rows
of 3.78 um (3301.44 x 2067.66 um). It is divided as follows.

=================  =================  ==============================================
region             size               contents
=================  =================  ==============================================
west strip         189.6 um wide      pixel input, sort, addressing, distribution
                                      registers, the two 64x64 table macros (R90,
                                      pins towards the strip's logic), table copy,
                                      rebuild sequencer, clock and reset entry,
                                      scan ports at its south end
east strip         80.16 um wide      product input registers, final sum,
                                      rounding, output registers
north strip        40 um tall         register port and the ``reg_clk`` domain
slice bands        3031.68 x 492 um   ``u_slice0`` (north) to ``u_slice3``
                                      (south), all R0, 20 um channels between them
=================  =================  ==============================================

The band width is the row width less strips of 190 and 80 um, which gives
3031.44 um, rounded to 6316 sites (3031.68 um). The bands are placed on the
0.48 um grid at x = 199.68 um, which leaves 189.6 um for the west strip and
80.16 um for the east strip. The height is filled by the north strip, four
bands and three channels (40 + 4 x 492 + 3 x 20 = 2068 um of 2070). Every band
meets the west strip on its west edge and the east strip on its east edge, so
all four slices sit the same distance from the distribution and product
registers.

Inside a slice, each buffer's three 256x64 macros (784.48 x 118.78 um, pins
on one long edge) form one column with aligned bit positions. From the bottom
up: macro 0 (MX, pins up), a 100 um shared pin channel, macro 1 (R0, pins
down), a 2 um gap, macro 2 (MX, pins up) and a 30 um pin channel, 488.3 um in
all. The shared channel takes the 692 pins of two facing macros, their
tie-offs, the select logic, the hold delay cells and the vertex outputs on
their way east. The buffer's select register sits in that channel, within
about 300 um of every DOUT pin it collects. The top channel holds only the
pin logic of macro 2. The A and B columns stand side by side near the west
edge with a 60 um gap. The 128 DIN and DOUT nets of each macro 2 must cross
macro 1, where only TopMetal1 runs upright, and the router counts one
TopMetal1 track for each 7.2 um, which is 109 tracks across a column. The gap
gives the nets that do not fit a way down on Metal2 and Metal4. The lookup
multiply sits east of the columns, the qualifier units fill the east part of
the band, and the product output register sits at the east edge.

The macros block Metal1 to Metal4, so signals cross them vertically on
TopMetal1 and horizontally on Metal5. Slices route on Metal1 to TopMetal1 and
have their supply pins on TopMetal1, with Metal5 straps over the macros to the
macros' Metal4 supply pins. The top routes up to TopMetal2, whose straps run from the west to
the east die edge and join the slices' TopMetal1 pins. The chip feeds the
block only at both ends of every TopMetal2 strap, so the static drop is
analysed with those ends held at the supply at the top, and with the top's
via stacks on its pins held at the supply in the slice. The limit of 3% per
rail is shared between the levels, whose drops add: 1.5% to the top and 1.5%
to each slice.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes. They are placed in
groups, and a group contains one cell of each logic type below, side by side
in one row, with the tie cells that hold its inputs. Every spare and its tie
cells and nets are named ``spare_gNN_TYPE`` at their level, where ``NN``
counts the groups.

==================  =============================  ===============================
cell                function                       inputs
==================  =============================  ===============================
sg13g2_inv_2        inverter                       low
sg13g2_inv_8        inverter, strong               low
sg13g2_buf_2        buffer                         low
sg13g2_buf_8        buffer, strong                 low
sg13g2_nand2_1      two-input NAND                 low
sg13g2_nor2_1       two-input NOR                  low
sg13g2_a21o_1       AND-OR                         low
sg13g2_o21ai_1      OR-AND-invert                  low
sg13g2_mux2_1       two-input mux                  low
sg13g2_sdfrbpq_1    scan flop with reset           ``D``, ``SCD``, ``SCE`` low,
                                                   ``RESET_B`` high, ``CLK`` on
                                                   ``clk``
sg13g2_tielo (4)    tie low                        none
sg13g2_tiehi (1)    tie high                       none
==================  =============================  ===============================

The 20 inputs held low share four sg13g2_tielo, at most six on one tie net,
which leaves room under Liberty's fanout limit of 8. The flop's reset is held
off by the sg13g2_tiehi. Its clock pin is joined to ``clk`` before the clock
tree is built, so the tree reaches it like any other register. A group holds
15 cells and 212.3 um2, of which 176.0 um2 are the ten logic cells.

The groups are spread so that every point of a level's rows lies within
150 um of the middle of a group. A lattice of a x b um covers the plane when
its half-diagonal, sqrt((a/2)^2 + (b/2)^2), is at most 150 um. A long strip of
width w is covered by groups on its centre line at a spacing of
2 sqrt(150^2 - (w/2)^2).

The slice's rows fill a core of 3030.72 x 487.62 um around the macro
columns. Two lattice rows of 244 um leave b/2 = 122 um, so a may be at most
2 sqrt(150^2 - 122^2) = 174.6 um and is set to 170 um (half-diagonal
148.7 um). That gives 18 x 2 = 36 points, and each is moved to the nearest
free place in a row. The macro columns and their channels leave some row
area out of reach of the lattice, and groups are added there until every
point lies within 147 um of a planned group, which keeps 3 um for
legalization. The slice gets 8 more, 44 groups in all.

The top's rows are long thin strips: the west strip (189.6 um), the east strip
(80.16 um), the north strip (40 um) and the three channels between the
slices, which hold two rows (7.56 um) over the 3031.68 um of the bands. The
spacing formula gives about 300 um in a channel and in the north strip
(11 groups each), 232 um in the west strip and 289 um in the east strip (9
and 8 groups over their 2068 um), about 61 groups in all. The top's groups
are found by the same script from a lattice of 280 x 512 um, which places
8, and the additions bring it to 62.

A spread by reach and a share of 1% of the placed cells give different
counts. One percent would be 303 cells at the slice (20 groups) and 82 at
the top (5 groups), which would leave most of the top's channels and strips
without a gate within 150 um. The
reach is kept at both levels, because a spare serves a metal-only change
only where the new wires to it stay short.

============================  ============  ============  ============
figure                        lut_slice     top alone     whole block
============================  ============  ============  ============
groups                        44            62            238
logic cells (flop included)   440           620           2,380
cells with tie cells          660           930           3,570
spare area (um2)              9,340.5       13,161.7      50,523.7
share of placed cells         2.1%          9.5%
logic share of placed cells   1.4%          6.3%
============================  ============  ============  ============

The shares count against the placed cells of release 1.1, spares included
(30,976 in the slice and 9,797 at the top, slice run 40 and top run 40). The whole block's spares take 0.74% of the top's
core area, which is the rise of the outline's utilization figure.

Budgets
-------

Select stage
~~~~~~~~~~~~

Edge 5 to edge 6 carries a macro read into the vertex register. The select is
an AND-OR of six sources (three macros times two halves) under a registered
one-hot select, two gate levels, with each DOUT pin loading one gate input.
At the slow corner the macro's clock to DOUT is 5.474 ns with the 5% late
derate, and the scan flop's setup (about 0.33 ns) and the setup uncertainty
(0.2 ns) also come off the period. The rest carries the select gates, the wire
from macro 2 across macro 1 and the skew between the macros and the registers.

=======================================  ==============  ==============
slow corner                              150 MHz grade   160 MHz grade
=======================================  ==============  ==============
``clk`` period                           6.666 ns        6.25 ns
clock to DOUT, late derate included      5.474 ns        5.474 ns
setup and setup uncertainty              0.53 ns         0.53 ns
left for select, wire and skew           0.66 ns         0.25 ns
with the macro clock advance of 0.4 ns   1.06 ns         0.65 ns
=======================================  ==============  ==============

The path from DOUT to the vertex register takes about 0.6 ns, so the
160 MHz grade needs the advance of `Macro clocks`_. The 150 MHz grade has it
too, because both grades sign off one layout. The vertex registers stay safe
for hold with the advance, because the macro's clock to DOUT is 1.85 ns at the
fast corner. The select stage's slack is reported at every layout.

Macro inputs
~~~~~~~~~~~~

SRAM input hold binds at the slow corner, where A_ADDR, A_DIN and A_BM need
0.9 to 1.2 ns, against 0.3 to 0.4 ns at the fast corner. Every used macro
input therefore gets a delay cell at its launching register, and hold is
repaired at both corners with a margin of 0.1 ns. The macro clock advance adds
0.4 ns to this hold and takes as much from setup. The worst macro input
(address, data or enable) has about +0.55 ns of setup at 6.25 ns without the
advance, which leaves about +0.15 ns with it. The repairs hold more: +0.41 ns
in slice run 60, the layout of release 2.1, read with the views' parasitics.

Partition crossings
~~~~~~~~~~~~~~~~~~~

Edge 3 to edge 4 (``lkp_`` and ``rb_`` into a slice), edge 8 to edge 9
(``prod_`` out of it) and ``rb_done`` to the sequencer each have one full clock
for up to about 2.2 mm of wire, and each is registered on both sides. The
budgets count from the mean clock arrival at the registers, and each crossing
gives half the period to each side. The slice constrains its inputs and
outputs with 3.333 ns outside in the 150 MHz grade and 3.125 ns in the
160 MHz grade. Each side's check also carries the 0.2 ns setup uncertainty, so
the top's flop and its wire have 3.13 or 2.93 ns, and so has the slice's path
to or from its own register. For hold, the slice takes the top's data as
arriving no earlier than 0.1 ns after the clock, and its own outputs change no
earlier than 0.1 ns before the top's capture edge less the uncertainty
(``-min 0.1`` on inputs, ``-min -0.1`` on outputs). The top uses the
complement. In ``shift`` the same split applies at 40 ns (20 ns each side) in
both grades. ``rst_n`` goes into the slice's own synchronizer, so it has only a bound of
half the period. Drivers are sg13g2_buf_2 and loads 10 fF.

Block ports
~~~~~~~~~~~

The pixel ports keep their budgets in ns at both grades. The chip takes
3.0 ns of an input path and 2.7 ns of an output path, counted from the mean
clock arrival at the block's registers, and the block keeps the rest of the
period.

==========================  ==============  ==============
path                        150 MHz grade   160 MHz grade
==========================  ==============  ==============
pixel input, in the block   3.666 ns        3.25 ns
pixel output, in the block  3.966 ns        3.55 ns
==========================  ==============  ==============

The register port takes 20 ns each way of the 40 ns ``reg_clk`` period at both
grades.

Table read
~~~~~~~~~~

A register read of a qualifier table runs from the 64x64 macro's ``A_DOUT``
through the read mux into the register core's read data in one ``clk``
period. The table macros are clocked early in the top's tree for this path,
and still little margin is left at 6.25 ns. A capacitance repair buffer on
``A_DOUT`` that is sized for 6.666 ns misses 6.25 ns (by 0.064 ns as an
sg13g2_buf_2), so the top's repair must run against the 6.25 ns period, as
the layout flow does.

Slice outline
~~~~~~~~~~~~~

The slice's die is 3031.68 x 492.2 um, 6316 sites across. Rows are whole
multiples of 3.78 um, so the core runs from y = 3.78 to 491.4 um (x = 0.48 to
3031.2 um), and the via stack on the top rail needs the 0.8 um above it.
Column A stands at x = 40 to 824.48 um and column B at x = 884.48 to 1668.96
um, 40 um from the west edge so that the strip west of the columns carries the
``rb_`` pins down to the channels. The column hangs from the core top, so
macro 0 starts at y = 3.06 um. With 5 um of rows cut beside every macro, the
shared channel has 90 um of rows, the top channel 25 um, the gap between the
columns 50 um and the west strip 35 um. Pins are on Metal3: ``scan_`` at the bottom of the west edge, then
``clk``, ``rst_n``, ``slice_id`` and ``lkp_`` level with the shared channel,
and ``rb_`` above them; ``prod_`` is on the middle 60% of the east edge. The
supply pins are vertical TopMetal1 straps, 2.2 um wide at a 72.96 um pitch,
VDD at x = 19.88 + 72.96 k (k = 0 to 41) and VSS at x = 56.36 + 72.96 k (k = 0
to 40), which the top's TopMetal2 straps cross.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that set the outline from 62% utilization.
The last changes before it came from failing runs: the core's read-data
register lost its reset (testbench run ``test=core_reset``), and the
assertion in ``slice_buffer`` waits for the slice's reset input (sign-off's
gate-level runs of the top). A later RTL change needs a reason from a report,
a review or a failing test.

Release 1.4 made two such changes. It took STATUS bit 6 (``bypass_active``)
into the RTL as release 1.2's change had defined it, and it made the
qualifier blend and the lookup multiply select a zero product for a zero
weight, because a four-state multiply gave X there (review item R3-1). The
second change leaves the function as it was. The equivalence checker proves
the slice's synthesized netlist equal to release 1.3's, and the top's equal
to that of release 1.3's patched top.

Area
~~~~

The first synthesis of both levels at full size (``make synth-lut_slice
synth-olivenite_lut``, slow corner, 6.666 ns) gives the figures below. Scan
replacement adds 14.5 um2 a flop (sg13g2_dfrbpq_1 at 49.0 um2 to
sg13g2_sdfrbpq_1 at 63.5 um2). The clock tree and repair are taken as 15 to
20% of the cell area until a layout measures them.

==========================  ===========  ===========  ============
figure                      lut_slice    top alone    whole block
==========================  ===========  ===========  ============
cells                       25,024       4,470        104,566
flops                       2,594        1,248        11,624
cell area (um2)             342,053      90,596       1,458,808
with scan flops (um2)       379,666      108,692      1,627,356
with tree and repair, 20%   455,599      130,430      1,952,826
macros (um2)                559,083      100,978      2,337,310
==========================  ===========  ===========  ============

Standard cells and macros come to about 4.21 to 4.29 mm2. At 62% that needs a
core of 6.79 to 6.92 mm2, which at 1.6:1 with the 10 um margin gives a die of
6.90 to 7.03 mm2. A first outline of 3340 x 2090 um (6.98 mm2) was used until
the layouts measured the real growth (slice runs 1 to 26, top runs 1 to 22).

The outline was set at RTL freeze from 62% utilization, which is the
standard-cell and macro area of all levels over the top's core area (its
rows). ``make check-utilization`` on the routed layouts of slice-route-26 and
top-route-22 measured 1,894,426 um2 of cells (scan, clock tree and repair
included, 16.4% over the synthesized cells with scan flops) and
2,337,311 um2 of macros, 4,231,737 um2 in all. At 62% that needs
6,825,382 um2 of core. The height is fixed by the slice column at 547 rows
(2067.66 um), so the rows must be 3301.02 um wide. They are rounded up to
6878 sites (3301.44 um), and the die becomes 10.08 + 3301.44 + 10 =
3321.52 um wide, which is on the 0.005 um manufacturing grid. The layouts
rerun on this outline measure the following.

====================  ==================  ==================
figure                first outline       frozen outline
====================  ==================  ==================
die (um)              3340 x 2090         3321.52 x 2090
die area (mm2)        6.98                6.94
slice die (um)        3050 x 492.2        3031.68 x 492.2
core (um2)            6,863,970           6,826,255
cells (um2)           1,894,426           1,879,553
macros (um2)          2,337,311           2,337,311
utilization           61.7%               61.8%
====================  ==================  ==================

The rerun needs 14,873 um2 fewer cells in the clock tree and repair, which
leaves the block 0.2 points under the aim. If a later layout pushes the
outline past 7 mm2, area is recovered first (synthesis for area, no oversized
cells) and only then is ``QUAL_UNITS`` lowered. With three units a slice
synthesizes to 36,608 cells, against 25,024 with two, so two units come
nearest the planned 29,000.

The cells that the layout adds to the synthesized netlist are counted by
the step that put them in (``make cell-steps``). In release 2.1 at 6.25 ns
the slice's come to the following (slice run 60):

============================================  ==========  ===========
group                                         cells       area (um2)
============================================  ==========  ===========
synthesized netlist                           25,328      345,066
placed cells                                  30,787      436,782
of them left from synthesis                   24,315      373,509
of them tie cells and port buffers            1,430       10,393
of them repair at placement                   2,742       24,835
of them clock tree, branches and advance      463         7,383
of them setup and hold repair after the       950         9,041
tree, after global route and after routing
of them spares with their tie cells, diodes   887         11,621
============================================  ==========  ===========

The placed slice holds 1.22 times the synthesized cells in 1.27 times their
area. Release 2.0 reached 33,418 cells and 463,142 um2, because its repairs
worked against wire estimates that read the qualifier units up to 0.65 ns
slower than sign-off's extraction. The bound on the slice is release 1.4's
31,220 cells and 446,977 um2 plus the 120 spare cells, 11 clock cells and
21 routed hold cells that the 160 MHz grade needed: 31,400 cells and
449,000 um2. The top stays at or under release 2.0's 9,999 cells.
