Olivenite-LUT interface
=======================

The block has a pixel stream in the ``clk`` domain, a register port in the
``reg_clk`` domain and scan ports. Functions and formats are defined in
:doc:`specification`.

Top-level ports
---------------

=======================  ===  ========  =====  ====================================
port                     dir  clock     edge   function
=======================  ===  ========  =====  ====================================
``clk``                  in             west   core clock, 150 or 160 MHz
``rst_n``                in             west   core reset, active low
``pix_in_valid``         in   clk       west   input pixel valid
``pix_in_sof``           in   clk       west   first pixel of a frame
``pix_in_eol``           in   clk       west   last pixel of a line
``pix_in_rgb[35:0]``     in   clk       west   R 35:24, G 23:12, B 11:0
``pix_out_valid``        out  clk       east   output pixel valid
``pix_out_sof``          out  clk       east   first pixel of a frame
``pix_out_eol``          out  clk       east   last pixel of a line
``pix_out_rgb[35:0]``    out  clk       east   corrected pixel
``reg_clk``              in             north  register port clock, 25 MHz
``reg_rst_n``            in             north  register port reset, active low
``reg_req``              in   reg_clk   north  request, four-phase
``reg_write``            in   reg_clk   north  1 write, 0 read
``reg_addr[11:0]``       in   reg_clk   north  register address
``reg_wdata[31:0]``      in   reg_clk   north  write data
``reg_ack``              out  reg_clk   north  acknowledge, four-phase
``reg_rdata[31:0]``      out  reg_clk   north  read data
``scan_mode``            in             south  test mode
``scan_en``              in             south  scan shift enable
``scan_in[8:0]``         in             south  chain inputs, 0 to 7 in clk, 8 in reg_clk
``scan_out[8:0]``        out            south  chain outputs
=======================  ===  ========  =====  ====================================

The pixel port has no backpressure: a pixel is taken in every cycle in which
``pix_in_valid`` is high.

Speed grades
~~~~~~~~~~~~

The block comes in a 150 MHz and a 160 MHz grade. Both have the ports above,
the register map below and a latency of 12 clocks from ``pix_in_*`` to
``pix_out_*``. Only the period of ``clk`` differs, which is 6.666 ns in the
150 MHz grade and 6.25 ns in the 160 MHz grade. ``reg_clk`` and the scan
shift clock run at 40 ns in both. The grades and the budgets that follow
from the period are defined in :doc:`specification`, section "Speed grades".

Register port
-------------

Handshake
~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. ``reg_rdata`` is
   valid from the cycle in which ``reg_ack`` rises (zero for a write) and holds
   until the next acknowledge.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``.

``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled once, in the
``reg_clk`` cycle in which the block accepts the request, into holding
registers that have no reset. The request then crosses to ``clk`` through one
request register and a synchronizer. The core copies the holding registers in
its first cycle of a synchronized request, performs the access from that copy
and returns an acknowledge level through a synchronizer. The ``reg_clk`` side
raises ``reg_ack`` when the synchronized acknowledge arrives, withdraws the
request, and accepts no new request until the core's acknowledge has fallen
again. Every access is performed in one ``clk`` cycle between the rise of
``reg_req`` and the rise of ``reg_ack``, and which cycle is not visible at the
port. An access whose transfer spans a frame start therefore acts before or
after it, and the order is free.

A request is accepted at the first ``reg_clk`` edge that samples it while the
port is idle: the ``reg_clk`` domain is out of reset, has no transfer open and
has seen, each through a synchronizer, the core ready, its acknowledge low and
no access under way in the core. The core is ready while it is out of reset.
It shows an access under way from the cycle in which it takes a request until
its acknowledge has fallen. The core's ready falls at the assertion of
``rst_n``, without a clock, and rises at the first rising edge of ``clk`` after
the register core has left reset. The port sees a core reset through the ready
synchronizer, so it still accepts at the first two ``reg_clk`` edges after
``rst_n`` is asserted, whether ``clk`` runs or not. After ``reg_rst_n``
the domain uses only core states sampled at the fifth rising edge of
``reg_clk`` after the release or later, because the core can still take the
request that the reset withdrew for three ``clk`` edges after the assertion.
This holds while ``clk`` is at least as fast as ``reg_clk``.

If ``rst_n`` is asserted while an accepted request still waits for its
acknowledge, ``reg_ack`` rises no later than the fourth ``reg_clk`` edge after
the core leaves reset. This assumes a ``reg_clk`` period of at least five
``clk`` periods (the nominal clocks give 6 in the 150 MHz grade and 6.4 in
the 160 MHz grade).

Register map
~~~~~~~~~~~~

Addresses count 32-bit registers. Unused addresses read as zero and ignore
writes, and so do the unnamed bits of CONTROL, STATUS, COMMAND, STAGED_EN and
ACTIVE_EN. Writes to read-only registers are ignored and acknowledged.

=============  ==========  ====  ==============================================
address        name        type  contents
=============  ==========  ====  ==============================================
0x000          CONTROL     RW    bit 0 ``bypass``; other bits read zero
0x001          STATUS      RO    bit 0 ``commit_pending``, bit 1
                                 ``rebuild_busy``, bit 2 ``swap_pending``, bit
                                 3 ``table_valid``, bit 4 ``active_buf``, bit 5
                                 ``stage_error``, bit 6 ``bypass_active``
                                 (release 1.2 on, zero before)
0x002          COMMAND     WO    write 1 to bit 0 to commit, 1 to bit 1 to
                                 clear ``stage_error``; reads zero
0x003          IDENT       RO    0x4F4C0000 plus ``QUAL_UNITS``
0x010          STAGED_EN   RW    bits 15:0, staged qualifier enables
0x011          ACTIVE_EN   RO    bits 15:0, active qualifier enables
0x100-0x17F    STAGED      RW    staged table, qualifier q register r at
                                 ``0x100 + 8 q + r``
0x200-0x27F    ACTIVE      RO    active table, same layout at ``0x200``
=============  ==========  ====  ==============================================

``bypass`` takes effect at the next frame start. ``stage_error`` is set by a
write to STAGED or STAGED_EN that is refused (see below) and is cleared only
by COMMAND bit 1 or the core reset.

Bypass in effect
~~~~~~~~~~~~~~~~

CONTROL ``bypass`` reads back as written, so it does not tell software when
the pass-through has begun or ended. STATUS bit 6, ``bypass_active``, reads
the pass-through as the pixel path applies it. It is 1 while the pixels of
the current frame leave unchanged, which is ``frame_bypass | !table_valid`` in
the terms of :doc:`specification`, section "Frames, commit and swap": CONTROL
``bypass`` as it stood at the last frame start, or no built table swapped in
since the core reset. The current frame is the one whose pixels enter the
pipeline, and its outputs follow 12 clocks later.

If the frame-start pixel is sampled at rising edge ``n``, bit 6 takes its new
value at edge ``n + 1``, together with ``table_valid``, ``active_buf`` and
``swap_pending``. Only a frame start changes it, apart from the core reset.

===========================================  ==================================
event                                        ``bypass_active`` after it
===========================================  ==================================
``rst_n`` alone                              1, since no table is valid, until
                                             the first frame start that swaps
                                             in a built table with ``bypass``
                                             clear
``reg_rst_n`` alone                          unchanged, like all core state
frame start with a swap                      CONTROL ``bypass``
frame start without a swap, table valid      CONTROL ``bypass``
frame start without a swap, no valid table   1
frame start during a rebuild                 as without a swap
CONTROL write in mid-frame                   unchanged until the next frame
                                             start
===========================================  ==================================

A read takes STATUS in one ``clk`` cycle, as every access is performed (see
"Handshake"), so a read whose transfer spans a frame start returns the value
of either frame. Bits 2 to 4 behave alike. Software that must see
the new value waits for a read that starts after the frame start, plus one
``clk`` cycle. A read in the first cycle after either reset ends is performed
as described under "Resets" and returns bit 6 as the table above gives it.

Qualifier registers
~~~~~~~~~~~~~~~~~~~

Each qualifier has eight 32-bit registers. Registers ``2w`` and ``2w + 1``
are the low and high halves of table word ``w`` (macro address ``4 q + w``).
Bits not named read as written and have no function.

========  ========================================================
register  fields
========  ========================================================
0         hue_c 10:0, sat_c 20:11, luma_c 30:21
1         hue_k 7:0, sat_k 15:8, luma_k 23:16, soft 31:24
2         m[0][0] 11:0, m[0][1] 27:16
3         m[0][2] 11:0, off[0] 26:16
4         m[1][0] 11:0, m[1][1] 27:16
5         m[1][2] 11:0, off[1] 26:16
6         m[2][0] 11:0, m[2][1] 27:16
7         m[2][2] 11:0, off[2] 26:16
========  ========================================================

The staged and active tables are each one RM_IHPSG13_1P_64x64_c2_bm_bist. A
32-bit write writes one half of a word through the bit mask. Macro contents
are undefined after power-up, and the core reset does not clear them; the
enables are flops and the core reset clears both sets.

A rebuild sends the four words of all 16 qualifiers, enabled or not, but a
qualifier whose enable is clear has a membership weight of zero, so the built
table does not depend on its words. Software therefore does not need to write
the words of a qualifier that it leaves disabled, and after power-up it can
commit a configuration in which only the enabled qualifiers were written. An
enabled qualifier uses every named field of its four words, and a field that
was never written after power-up gives an undefined table. A read of a
staged or active word that was never written returns an undefined value.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================  =====================================
case                                      outcome
========================================  =====================================
write to STAGED or STAGED_EN while        refused: no effect, ``stage_error``
``commit_pending``                        set, acknowledged normally
read of STAGED or STAGED_EN while         performed; returns the staged value
``commit_pending``                        (the copy does not change it)
read of ACTIVE or ACTIVE_EN during a      waits for a cycle in which the copy
copy                                      and sequencer leave the macro free;
                                          the order is free, so it returns the
                                          old or the new word
read of ACTIVE while the sequencer        waits for a free cycle; the value is
broadcasts parameters                     the stable active word
COMMAND commit while ``commit_pending``   no further effect
COMMAND commit while ``rebuild_busy``     pending; taken at the first frame
                                          start at which no rebuild runs
COMMAND commit while ``swap_pending``     taken at the next frame start, after
                                          the swap
frame start during a rebuild              no swap and no commit taken
CONTROL write in mid-frame                ``bypass`` acts from the next frame
                                          start
========================================  =====================================

Software stages a configuration by writing STAGED and STAGED_EN, commits, and
must then wait for ``commit_pending`` to clear in STATUS before staging the
next configuration. A write made before that is refused and flagged, so a
committed configuration is built exactly as it stood at the commit.

Resets
------

=================================  ==========================================
event                              outcome
=================================  ==========================================
``rst_n`` alone, any time          core state cleared: pipeline, frame state,
                                   CONTROL, enables, ``stage_error``,
                                   sequencer. Pixel outputs are zero
                                   from the assertion until 12 clocks after
                                   the first input after release. The
                                   register port accepts no new request from
                                   the third ``reg_clk`` edge after the
                                   assertion until it has seen the core
                                   ready again (see "Handshake").
``rst_n`` during a transfer        an acknowledge that the core raised before
                                   its reset stays raised through it and
                                   completes the transfer with its read data,
                                   which the core holds without reset, and
                                   the access is not performed again.
                                   Otherwise the request stays raised in the
                                   ``reg_clk`` domain, and after release the
                                   core performs it (again, if a table read
                                   was under way) on the reset state. Either
                                   way it is acknowledged once.
``reg_rst_n`` alone, any time      ``reg_ack``, ``reg_rdata`` and the request
                                   register cleared; the holding registers
                                   keep their contents; the core is unchanged
``reg_rst_n`` during a transfer    a request the core has already seen is
                                   performed once with the held address and
                                   data; one not yet seen is dropped. A
                                   requester that keeps ``reg_req`` raised
                                   through the reset has it accepted again
                                   after release, so the access may be
                                   performed twice with the same data
access in the first cycle after    ``rst_n``: the core leaves reset at the
each reset ends                    second rising edge of ``clk`` after
                                   ``rst_n`` rises, so pixels sampled at that
                                   edge or earlier are not taken and their
                                   outputs are zero. The first pixel taken is
                                   the one sampled at the third edge. The
                                   register core, the frame state and the
                                   rebuild sequencer leave reset at the
                                   fourth edge.
                                   ``reg_rst_n``: the request waits
                                   until the domain has seen the core ready
                                   and idle, at the ninth rising edge of
                                   ``reg_clk`` after the release at the
                                   earliest, then is performed once
=================================  ==========================================

A repeated access is harmless: a register write repeats the same value, and
a read returns the current value. A commit repeated after ``reg_rst_n``
rebuilds the same staged configuration, because staging stays refused until
the first copy has ended. After ``rst_n``, a commit performed again commits
the cleared enables, so no qualifier acts in its table, and staging is refused
until its copy has ended.

A core reset keeps the contents of the staged and active tables. The register
core, the frame state and the rebuild sequencer, which drive the tables'
macros, take ``rst_n`` at clock edges: they are cleared at the third rising
edge of ``clk`` after the assertion (the first in the capture mode), so a
table write under way at the assertion either completes or is not made.

With ``scan_mode`` high and ``scan_en`` low (the capture mode of
:doc:`specification`), both resets bypass their synchronizers. The core and
the slices then leave reset as ``rst_n`` rises, and the ``reg_clk`` domain as
``reg_rst_n`` rises. The first pixel taken after a core reset is the one
sampled at the first rising edge of ``clk`` after ``rst_n`` rises. Every clock
gate is open, and pixels, registers, rebuilds and swaps otherwise behave as in
the functional mode, with the same latency and rebuild length.

In the capture mode an assertion of ``reg_rst_n`` clears ``reg_ack``,
``reg_rdata``, the request register, the synchronizers of the ``reg_clk``
domain and its count of edges since the release at once, as in the functional
mode, and leaves the holding registers, the core and the pixels unchanged.
Transfers cut by it end as the table above states. The domain leaves reset as
``reg_rst_n`` rises, so the release must meet the recovery and removal checks
of ``reg_clk``. A request raised at the release is accepted at the seventh
rising edge of ``reg_clk`` after it, against the ninth in the functional mode.
With the functional clock periods a register read raised through the release
is acknowledged at the tenth edge (twelfth in the functional mode).

``scan_mode`` must change only while ``reg_rst_n`` is low or at least two
rising edges of ``reg_clk`` after it rose, because the reset bypass selects
between the pin and the synchronizer output. A change inside that window
asserts or releases the ``reg_clk`` domain without a clock, and the same
holds for ``rst_n`` and ``clk``.

Slice ports
-----------

=============================  ===  =====  ===========================================
port                           dir  edge   function
=============================  ===  =====  ===========================================
``clk``, ``rst_n``             in   west   core clock; the top's synchronized reset
``slice_id[1:0]``              in   west   tied at the top
``lkp_valid``                  in   west   lookup valid (edge 3 register in the top)
``lkp_buffer``                 in   west   buffer tag
``lkp_addr[10:0]``             in   west   slice address ``L >> 2``
``lkp_weight[8:0]``            in   west   weight 0 to 256
``rb_start``                   in   west   one-cycle pulse: start a pass
``rb_buffer``                  in   west   buffer that the pass writes
``rb_pass[3:0]``               in   west   pass number; 0 starts from the source
``rb_param_valid``             in   west   parameter word valid
``rb_param_unit[1:0]``         in   west   qualifier unit
``rb_param_word[1:0]``         in   west   table word 0 to 3
``rb_param_enable``            in   west   qualifier enable, with every word
``rb_param_data[63:0]``        in   west   table word
``rb_done``                    out  west   one-cycle pulse: the pass has ended
``prod_valid``                 out  east   products valid (edge 8 register)
``prod_r[18:0]``               out  east   R product
``prod_g[18:0]``               out  east   G product
``prod_b[18:0]``               out  east   B product
``scan_mode``, ``scan_en``     in   west   test mode, shift enable
``scan_in[3:0]``               in   west   chain inputs
``scan_out[3:0]``              out  west   chain outputs, tied low until stitched
=============================  ===  =====  ===========================================

Parameters for a pass are sent before its ``rb_start``, and a unit keeps them
until new ones arrive. ``rb_start`` is given only after the previous pass's
``rb_done``.

The ``4 * QUAL_UNITS`` parameter words of a pass are sent on consecutive
clocks, unit 0 first and word 0 first within a unit, and ``rb_start`` is high
in the clock after the last word. Every ``lkp_`` and ``rb_`` input of a slice
is driven straight from a register in the top. ``lkp_addr``, ``lkp_weight``
and ``lkp_buffer`` follow the pixel stream also while ``lkp_valid`` is low, so
the slice must qualify them with ``lkp_valid``. The top loads each slice's
products only in clocks in which its ``prod_valid`` is high.

An assertion of ``rst_n`` clears ``rb_done``, ``prod_valid`` and the
products at once, also in the clock in which ``rb_done`` is high. It drops
every lookup in flight and ends a running pass without ``rb_done``. The slice
leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, so
lookups sampled at that edge or earlier are not taken and the first lookup
taken is the one sampled at the third edge.

In the capture mode (``scan_mode`` high, ``scan_en`` low) the slice's
synchronizer is bypassed and ``rst_n`` is timed as an input of ``clk``. The
slice then leaves reset when ``rst_n`` rises, and the first lookup taken is
the one sampled at the first rising edge after the release. Lookups and passes
give the same results, on the same edges, as in the functional mode.
