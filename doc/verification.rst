Olivenite-LUT verification
==========================

The block is verified by a self-checking testbench of the top level,
``tb/olivenite_lut_tb.sv``, against vectors that the reference model
``model/`` writes into ``tests/cases/``, and the slice by a testbench of its
own (see `Slice testbench`_). Both are written from :doc:`specification` and
:doc:`interface`, not from the RTL.

Vector files
------------

Each case is a folder ``tests/cases/NAME/`` with three text files of hex
lines, read with ``$readmemh``.

``pixels.hex`` has one line per ``clk`` cycle, 40 bits (10 hex digits):

=====  ================================================================
bits   meaning
=====  ================================================================
39     ``rst_n`` is driven low for this cycle (the core reset)
38     ``pix_in_valid``
37     ``pix_in_sof``
36     ``pix_in_eol``
35:0   ``pix_in_rgb``
=====  ================================================================

Line ``n`` is applied before rising edge ``n`` of ``clk`` (edge 0 is the
first). ``rst_n`` is asserted and released at the same point as the pixel
inputs, half a cycle before the edge.

A line with bit 39 set and the two lines after it are in reset. Their pixels
are not taken, and their outputs are zero, as are those of the eleven lines
before the first of them. The line twelve lines before an assertion is always
an invalid cycle, because the assertion clears the outputs in the middle of
the cycle in which that line's output is shown. Every case starts with eight
lines in reset and ends with sixteen idle lines.

``expect.hex`` has one line per line of ``pixels.hex``, 39 bits
(``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_rgb`` from
bit 38 down). Line ``n`` is the output after rising edge ``n + 11``, which
the testbench compares in every cycle, valid or not. This checks the fixed
latency of 12 clocks on every pixel.

``regs.hex`` has one register operation a line, 80 bits (20 hex digits):

=====  ================================================================
bits   meaning
=====  ================================================================
79:48  ``clk`` cycle at which the operation may start
47:44  operation: 1 write, 2 read and compare, 3 read until equal
43:32  ``reg_addr``
31:0   write data, or the expected read data
=====  ================================================================

Operations run one at a time in file order on ``reg_clk`` (40 ns), each
starting at the first ``reg_clk`` edge at or after its cycle once the previous
one has ended. Operation 3 repeats the read until it matches, with a limit of
2,000 reads.

The cases depend neither on the crossing delays nor on the exact copy and
rebuild lengths. ``model/gen_cases.py`` simulates every case again with each
operation performed 1 to 96 ``clk`` cycles after it may start, with copies of
64 and 256 clocks and with rebuilds of 14,800 and 16,500 clocks, and refuses a
case whose outputs or read data change. Operations are therefore at least 128
cycles apart, and no write that matters comes within 96 cycles before a frame
start. Operation 3 is used where the number of reads depends on timing or
where the old value is a word that has not been written since power-up.

Runs
----

The testbench has ten runs, each a plusarg in ``design.json``. Every run
compares all outputs in every cycle, twelve clocks after their input, and a
monitor checks every register transfer: one ``reg_ack`` rise per request,
``reg_ack`` only while ``reg_req`` is high or until it falls, ``reg_rdata``
held between acknowledges and zero for a write, at most 2,000 ``reg_clk``
cycles a transfer, no acknowledge while either domain is in reset, and, for a
request accepted before a core reset, ``reg_ack`` by the fourth ``reg_clk``
edge after the core leaves reset.
Latency is measured on every valid pixel by matching it to the oldest valid
input still in flight, and printed as ``FIGURE latency_cycles``. Two watchdogs
end a stuck run with ``BENCH FAIL``.

=======================  =====================================================
run                      covers
=======================  =====================================================
``+case=workload``       sustained traffic through a commit, rebuild and swap
                         with pixels in flight; ``FIGURE mpixel_per_s`` from
                         the first to the last valid output, blanking included;
                         the activity for power
``+case=tetra``          grid corners, all six tetrahedra and tie orders, full
                         scale (4079 and 4095 on an identity table)
``+case=commit3``        commits in three frames, each shown two frame starts
                         later, and a commit while a swap is pending
``+case=staging``        refused staged writes and ``stage_error``, staging
                         during a rebuild
``+case=registers``      reset values, read-only and unused addresses, table
                         read-back, bypass written in mid-frame
``+case=bypass``         first frames after reset, bypass around a built table,
                         frame start during a rebuild, invalid cycles
``+case=qualifiers``     random soft and hard qualifiers, hue wrap, negative
                         coefficients, clamping, priority order
``+case=core_reset``     ``rst_n`` alone in mid-traffic, pixel-exact
``+test=reg_reset``      ``reg_rst_n`` alone at five points of a transfer, the
                         requester dropping or keeping ``reg_req``, an access
                         in the first ``reg_clk`` cycle after release, pixels
                         unaffected; in capture mode at 40 ns, 100 cuts of a
                         transfer that the core has taken, each followed by a
                         request at the first edge after the release
``+test=core_reset``     rebuild timing against the specification, ``rst_n``
                         at 64 offsets of three kinds of transfer, a request
                         raised during reset, an access in the first cycle
                         after release, a rebuild cut short by reset, a core
                         reset, a rebuild and lookups in capture mode, 40 short
                         core resets after a read's acknowledge reached
                         ``reg_clk``, and 17 core resets in STAGED writes,
                         each followed by a read-back of the staged table
=======================  =====================================================

Results
-------

On the RTL all ten runs pass in about 4 s of simulation together (sign-off's
``bench`` check, 14 of 14 items). Coverage is 100% of lines and of
branches in the release 1.3 run (99.7% of branches before the capture phase
of ``+test=core_reset`` reached the scan-mode arm of ``reset_sync``).
Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic, as
measured again with ``signoff run signoff/olivenite_lut.toml --only
lock,design,bench,mutants``. The
mutant that holds ``u_register_port.request`` low between acceptance and
acknowledge is caught by ``+test=core_reset``, because it acknowledges
requests accepted before a core reset 5 to 7 ``reg_clk`` edges after the core
leaves reset, where :doc:`interface` allows four.

On the first full-size RTL, ``+test=core_reset`` failed: when ``rst_n`` came
while a read's acknowledge was already in the ``reg_clk`` synchronizer, the
read returned zero instead of the staged word. The core's read-data register
no longer has a reset. The vector case ``core_reset`` did not catch this, only
the directed run.

From a random start of every flop (``+verilator+rand+reset+2``), the assertion
``idle_before_second_half`` in ``slice_buffer`` can fire at the first clock
edge, before the reset has reached the slice, because its inputs are random
until then. Runs from other random starts and from all ones pass. Gate-level
runs carry no assertion.

The testbench works around two behaviours of the simulator: it changes
register-port inputs 2 ns after the ``reg_clk`` edge and pixel inputs at the
falling ``clk`` edge, and it keeps every timed event off the clock edges.

Both speed grades
-----------------

The 160 MHz configurations (``lut_slice_160`` and ``olivenite_lut_160``) run
the same testbenches and vector files with ``clk`` at 6.25 ns, and their
``bench`` checks pass on the RTL: the slice's 8 of 8 items and the top's 16
of 16, with ``FIGURE mpixel_per_s`` at 159.32 (at least 154) and the latency
of 12 clocks on every pixel. The throughput is the workload's 0.9958 pixels
per clock at each period, 149.37 Mpixel/s at 6.666 ns. The mutants and the
planted faults are drawn from the RTL, which both grades share, so they run
in the 150 MHz configurations alone. ``make ci`` runs ``lock``, ``design`` and
``bench`` of all four configurations.

Release 1.2 testbench
---------------------

Release 1.2 adds STATUS bit 6, ``bypass_active`` (:doc:`interface`, section
"Bypass in effect"). The release 1.1 testbench, RTL and cases are kept as
released, so the release 1.2 testbench is the patch ``eco/02_bench.patch``,
which ``make eco-source`` applies after the RTL patch to the copy under
``build/olivenite_lut_eco/src``. The design file
``designs/olivenite_lut_eco.json`` names the patched copy.

The patched testbench reads its cases from ``tests/cases/release_1_2``, where
the model writes STATUS with bit 6. A release 1.2 folder holds only the files
that differ from release 1.1 (``regs.hex`` of the eight older cases), and the
testbench takes the others from the release 1.1 folder of the same case. Each directed run keeps the bit's value
as its frame model has it in every ``clk`` cycle. The new value of a frame
start counts from the edge after the one that sampled the frame-start pixel,
and a core reset counts from the cycle before the model sees it, because
``rst_n`` can fall anywhere in that cycle. Every STATUS read of a directed
run must return a value that the model held between the rise of ``reg_req``
and the rise of ``reg_ack``. The other bits are compared as in release 1.1.
A read in the middle of a frame thus fails if bit 6 follows CONTROL at once,
and a read between a core reset and the next frame start fails if bit 6 is
``frame_bypass`` alone.

Two runs are added to the ten of release 1.1:

========================  ====================================================
run                       covers
========================  ====================================================
``+case=bypass_active``   bit 6 before the first table with ``bypass`` clear
                          and set, at a frame start during a rebuild, at the
                          swap, after ``bypass`` is set and cleared in
                          mid-frame, at a rebuild started with ``bypass`` set,
                          and after ``rst_n`` in mid-traffic, read as soon as
                          the core leaves reset and in the first frames after
                          it
``+test=bypass_active``   the same events with the read timed to the
                          ``reg_clk`` cycle, 32 reads into which a frame start
                          that changes the bit may fall, and ``reg_rst_n`` and
                          ``rst_n`` alone in mid-traffic, each followed by a
                          STATUS read in the first cycle after the reset ends
========================  ====================================================

Where a read of ``+test=bypass_active`` names bit 6 itself, the frame model
must also hold that value over the whole read, so the test and the model
check each other.

Release 1.2 results
~~~~~~~~~~~~~~~~~~~

On the patched RTL all twelve runs pass, in about 13 s of simulation together
(``signoff run signoff/olivenite_lut_eco.toml --only
lock,design,bench,mutants``, ``bench`` 16 of 16 items). The directed runs
judge bit 6 on 1,206 STATUS reads, and 20 of the 32 reads of
``+test=bypass_active`` spanned a frame start that changed it.

Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic. None
of the drawn mutants lies on the lines that the RTL patch adds, and neither do
those of the draws with ``--seed 2`` and ``--seed 3``. The new logic is
therefore covered by four faults of its own, which the release 1.2 sign-off
configuration lists as ``[[fault]]`` entries. Each is a patch of
``eco/01_rtl.patch`` in ``tests/faults``, applied to a copy of the project
before ``make eco-source``, and must fail the bench:

================================================  ================================
fault                                             first failing read
================================================  ================================
``bypass_active = frame_bypass``                  before the first frame start
                                                  after a core reset (``tetra``)
``bypass_active = bypass | ~table_valid``         after a CONTROL write in
                                                  mid-frame (``registers``)
``bypass_active = frame_bypass | table_valid``    with a valid table and
                                                  ``bypass`` clear (``workload``)
STATUS bit 6 tied to 0                            the first STATUS read after
                                                  reset (``workload``)
================================================  ================================

By hand, on a copy of the patched sources, the first of these failed 8 of the
12 runs and the second 4 of them.

The draws with other seeds leave survivors in logic that release 1.2 does not
change: 25 of 30 and 18 of 20 with ``--seed 2``, and 28 of 30 and 19 of 20
with ``--seed 3`` after the capture phase of release 1.3 (27 of 30 before).
Each is answered below.

In four states from X, every lookup after the first swap of the RTL reads X,
in release 1.1 as well, so the runs that build a table fail there. The cause
is a multiply by a zero weight, and the routed netlists pass (section "Start
state and four-state runs" below).

Survivors of the seeded draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws of ``signoff run signoff/olivenite_lut_eco.toml --only mutants``
with ``--seed 2`` and ``--seed 3`` left the survivors below. Each is answered
by a run that now catches it or by the reason why no input at the block's
ports can show it. Numbers are those of the draw's ``mutants/mutants.csv``.

==========  ===========================================  ==========================================
mutant      change                                       test or reason
==========  ===========================================  ==========================================
2 of 2      ``u_slice0.u_convert.luma_delay[6]`` has     equivalent: flushed during every reset
            no reset
14 of 2     buffer 1 clock gate enable of ``u_slice2``   equivalent at the ports: clock activity
            stuck at 1                                   only
24 of 2     bit 0 of the divisor stuck at 1 in division  no presented color reaches it
            step 6 of ``u_slice0``                       (``model/hue_divisor_bit.py``)
26 of 2     bit 3 of ``luma_blue`` (``29 * B``)          no presented color reaches it
            inverted in ``u_slice3``                     (``model/luma_blue_bit.py``)
31 of 2     bit 28 of the last word of a pass written    equivalent at the ports: slice address
            as 1 in ``u_slice2`` buffer 0                1228 is never looked up
90 of 2     ``u_register_core.access_write`` loaded in   equivalent: read only outside IDLE
            every IDLE cycle
93 of 2     ``u_slice3`` reset synchronizer bypassed     equivalent at the ports: released two
            in the functional mode                       edges early while its inputs are idle
3 of 3      first stage of ``u_slice0``'s reset          equivalent at the ports: released one
            synchronizer stuck at 1                      edge early while its inputs are idle
15 of 3     test enable of ``u_slice1`` qualifier unit   equivalent at the ports: clock activity
            0's clock gate stuck at 0                    in capture mode only
16 of 3     ``u_slice3`` held in reset when              caught by ``+test=core_reset``
            ``scan_mode`` is high
93 of 3     ``u_sequencer.stage_valid`` has no reset     equivalent: its stale value loads zeros
                                                         that the next rebuild overwrites
==========  ===========================================  ==========================================

Capture mode
^^^^^^^^^^^^

``+test=core_reset`` ends in capture mode (``scan_mode`` = 1, ``scan_en`` = 0)
with both clocks running at their functional periods, as :doc:`interface`
states under "Resets". ``scan_mode`` is raised at a falling ``clk`` edge while
lookups of a built table stream. A core reset of 25 cycles follows in
mid-traffic, then STATUS and CONTROL are read, a table of a new offset color
is committed, rebuilt with the rebuild timing checked as in the functional
mode, swapped and looked up for two frames, and ``scan_mode`` is lowered
again. The pixel model takes the first pixel after the release at the first
``clk`` edge in capture mode and at the third in the functional mode. Every
directed run now drives valid pixels in the three cycles after each core
reset, so the edge at which the core leaves reset is always seen.

With ``u_slice3`` held in reset, the first lookups after ``scan_mode`` rises
lose slice 3's products, and the rebuild never ends, because slice 3 sends no
``rb_done``.

Reasons
^^^^^^^

A slice's reset released early (93 of seed 2, 3 of seed 3). Let ``rst_n``
rise before ``clk`` edge e1. The top's core reset synchronizer releases the
top's registers after e2, so they load from e3 on, and the slice's own
synchronizer releases the slice after e4, so its registers load from e5 on.
With its synchronizer bypassed, ``u_slice3`` loads from e3 on, and with the
first stage stuck at 1, ``u_slice0`` loads from e4 on. The slice inputs
sampled at e3 and e4 are the top's registers after e2 and e3. The first pixel
taken is sampled at e3 and reaches the distribution register at e5, so
``lkp_valid`` is sampled low at e3 to e5, and ``lkp_buffer``, ``lkp_addr`` and
``lkp_weight`` are still 0. The sequencer's registers are reset and its gated clock is off
until a commit, which the core can take only after its own request
synchronizer, so ``rb_start`` and ``rb_param_valid`` are low. With these
inputs the bank address registers, the lookup multiply, the rebuild control
and the clock-gated qualifier units keep their reset values at e3 and e4. The
one exception is the hue conversion, whose quotient bits take 1 from the
all-zero color of the grid walker's reset state (``0 - 0`` does not borrow).
They shift out within nine edges and reach only the hue, which is 0 while the
chroma is 0. The slice's outputs (``prod_*``, ``rb_done``) are therefore the
same on every edge, and the states are equal again long before the first
``rb_start``, which comes at least 67 clocks after a commit. Assertion of the
reset is asynchronous in both. In capture mode the synchronizers are bypassed
anyway, so neither mutant changes anything there.

``luma_delay[6]`` without reset (2 of seed 2). In the functional mode the
slice's reset stays asserted for at least four ``clk`` edges (two in each
synchronizer), and at each of them the stage loads ``luma_delay[5]``, which
is held at zero. It therefore holds its reset value when the slice leaves
reset. In capture mode a reset pulse may see no edge, but the line shifts on
every edge, so an old value leaves it within four edges, while the luma is
used only by a pass, which starts at least 67 clocks after a commit.

``access_write`` loaded in every IDLE cycle (90 of seed 2). The register core
leaves IDLE only in a cycle that sees ``request_seen``, where both designs
load ``hold_write``, and keeps the value through ACCESS, READ and
ACKNOWLEDGE. Every use is qualified by the state: ``refused``,
``register_write``, ``core_staged_enable`` and ``core_active_enable`` through
``accessing`` (state ACCESS), and ``take_register`` by state ACCESS. The only
unqualified use is the staged table's write pin, and in IDLE the table is
enabled only by the sequencer, whose priority forces the write pin low
(``staged_write = ~sequencer_staged_enable & core_staged_write``). The reset
value is 0 in both.

``stage_valid`` without reset (93 of seed 3). A core reset in the clock after a
parameter read leaves ``stage_valid`` at 1. The sequencer's clock is gated
off until the next commit (in capture mode, until the next edge), and at that
edge ``rb_param_valid`` takes the stale 1 with unit 0, word 0, enable 0 and
zero data, because ``stage_unit``, ``stage_word``, ``stage_enable``,
``stage_in_use`` and the state are reset. Qualifier unit 0 of every slice
then loads zero centres, radii and softness and a clear enable, while no pass
runs. The rebuild that follows copies the table (66 clocks) and sends all four
words and the enable of every unit before the ``rb_start`` of pass 0, so the
stale load is overwritten before any pass reads it.

Buffer 1's clock gate always enabled (14 of seed 2). The first extra edge
after a lookup or a rebuild access loads the vertex register with zero,
because the select register is zero by then, where the gated design holds
the vertex. A lookup reads the vertex register only at its own
edge 7, after its own edge 6 has loaded it, and the product of an idle cycle
has weight zero. In a pass after pass 0 the gate is enabled on every edge
from the first read to the capture of the last half, which covers every edge
at which the chain takes a half from the vertex register, and pass 0 takes
the source color instead. The macros see the extra edges with
``A_MEN`` low and do nothing. Only the clock activity differs, which the
slice testbench checks with ``+clock_gates``.

The last word of a pass in ``u_slice2`` (31 of seed 2). Buffer 0 of slice 2
writes vertex bit 14 of slice address 1228 as 1 instead of 0. That half lies
past the slice's last vertex (``L`` = 4914), and the top sends slice 2 only
vertex indices up to 4910 (slice address 1227), so no lookup reads it. A
later pass reads the word, takes the half through the chain and writes it
again through the same fault, and nothing else depends on it, because every
half is its own item in the chain and the hue conversion takes its colors
from the grid walker.

Test enable of a qualifier unit's clock gate stuck at 0 (15 of seed 3). In
the functional mode ``scan_mode`` is low and nothing changes. In capture mode
the unit is clocked only while a pass runs or its parameters load, exactly as
in the functional mode, which gives the same results. The capture phase of
``+test=core_reset`` builds and looks up a table on this mutant without a
difference.

Hue conversion (24 and 26 of seed 2). The hue conversion takes its colors only
from the grid walker, whose components are ``64 i`` for ``i`` = 0 to 15 and
1023. ``model/hue_divisor_bit.py`` follows the restoring division step by step
over all 32,768 walker states and finds no color whose hue changes when bit 0
of the divisor is stuck at 1 in step 6. The bit matters only for an even
chroma, and then no component is 1023, so chroma ``64 k`` (``k`` at most 15)
and numerator ``64 a`` are multiples of 64. The fault changes a comparison
only where the fault-free trial difference is 0 in step 6, 7 or 8, that is
where ``256 a / k`` ends exactly there with quotient bit 2, 1 or 0 set, which
needs ``k`` divisible by 2^6. Steps 0 to 3 can be reached (360, 618, 384
and 192 colors) and steps 4 to 8 cannot. ``model/luma_blue_bit.py`` now also
inverts bit 3 of ``29 * B``, which adds 8 to the luma sum. The sum plus 128 is
congruent modulo 64 to one of 0, 13, 22, 29, 35, 42 and 51 for the walker's
colors, never to 56 or more, so the luma never changes. Neither script can
therefore place a qualifier edge that the mutant moves a vertex across, and
no vector case was added. Both exit non-zero when a color changes: with
``--component 17`` the divisor script finds 6 colors for step 6, and with
``--component 36`` the luma script finds 12 colors for bit 3.

The slice testbench catches the same faults of the slice when they are
applied by hand to a copy of ``rtl/``: 93 of seed 2 with ``+slice_id=3``
(``prod_valid=1 with no lookup taken at edge 3618``), 3 of seed 3 with
``+slice_id=0`` (``prod_valid=1 with no lookup taken at edge 26368``), 31 of
seed 2 with ``+slice_id=2`` (``lookup of buffer 0 address 1228 weight 256
sampled at edge 25728: products 0 4096 0, expected 0 0 0``) and 14 of seed 2
with ``+slice_id=2 +clock_gates`` (``buffer 1 clocked while idle`` at edge 1;
the same run without ``+clock_gates`` passes). The slice testbench's capture
phase catches 16 of seed 3, which is 5 and 6 of the slice's own draws, and
with 15 of seed 3 applied to qualifier unit 0 of a copy, ``+slice_id=1
+clock_gates`` fails with ``qualifier unit 0 not clocked with scan_mode high``
at edge 66162.

Each new check was seen to fail. The redrawn ``--seed 3`` catches 16 in
``+test=core_reset`` with ``output after clk cycle 80771: expected valid=1
sof=1 eol=0 rgb=2acaa83c0, got valid=1 sof=1 eol=0 rgb=37addd4e1``, the first
output after ``scan_mode`` rises. On a copy of the patched sources whose top
core reset synchronizer ignores ``scan_mode``, the capture phase fails with
``output after clk cycle 81044: expected valid=1 sof=0 eol=0 rgb=cab3c3322,
got valid=0`` and ``pixel taken at clk cycle 81033 came out after 14
cycles``. With the first stage of that synchronizer stuck at 1, so that the
core leaves reset one edge early, the valid pixels after the first reset give
``output after clk cycle 32 (core reset): expected valid=0 ..., got valid=1``.

The draws of the release 1.2 configuration, before and after these changes:

========================  ==================  ==================
draw                      before              after
========================  ==================  ==================
default, all              30 of 30            30 of 30
default, control          20 of 20            20 of 20
``--seed 2``, all         25 of 30 (83.3%)    25 of 30 (83.3%)
``--seed 2``, control     18 of 20            18 of 20
``--seed 3``, all         27 of 30 (90.0%)    28 of 30 (93.3%)
``--seed 3``, control     19 of 20            19 of 20
========================  ==================  ==================

``--seed 2`` stays under the bar of 26 of 30, because none of its five
survivors over all modules can be seen at the block's ports. The top-level
testbench cannot check clock activity or macro contents, because sign-off's
bench may not reach inside the design, so 14 and 31 are caught only by the
slice testbench. The release is judged on the default draw.

``+test=reg_reset`` ends in capture mode. A read kept raised through a
``reg_rst_n`` pulse is acknowledged at the sixth ``reg_clk`` edge after the
release in capture mode and at the eighth in the functional mode, before and
after the capture phase. ``reg_ack`` and ``reg_rdata`` are zero 1 ns after
each assertion, three transfers cut by the reset end as in the functional
mode, CONTROL and the pixels are unchanged, and lowering ``scan_mode`` leaves
``reg_rdata`` as it was. Sign-off's ``bench`` check passes with this run (16
of 16 items, 35 s for all runs). Two planted faults of the port's reset
selector are caught by this run alone (``signoff run
signoff/olivenite_lut.toml --only faults``, 6 of 6 items): with the selector
held in the functional mode the read is acknowledged at edge 8 instead of 6
(``port_reset_bypass_lost``), and with ``reg_rst_n`` masked in capture mode
``reg_ack`` stays high after the assertion (``port_reset_held_in_capture``).
A change of ``scan_mode`` within two edges of a release is not run.

In the four-state simulator of the project's scripts, ``+test=core_reset``
of both releases still stops at the first swap (clk cycle 17,771) with X on
every lookup, before the capture phase. With the design run in two states
from zero (the simulator's two-state mode on ``olivenite_lut``), it passes in both
releases with 97,459 cycles, as in sign-off's simulator.

Slice testbench
---------------

The slice is verified alone at its ports by ``tb/lut_slice_tb.sv``, which is
the main bench in the slice's design file and is written from
:doc:`specification` and :doc:`interface`. The top-level testbench still runs
all four slices as RTL at the top level, but it is no longer a bench of the
slice, because a bench of the slice must instantiate ``lut_slice`` itself.

The testbench sends the parameters of every pass as :doc:`interface` states
and builds four tables, each checked against every slice address.

==================  ==========================================================
table               contents
==================  ==========================================================
source colors       every qualifier disabled with zero words, so every vertex
                    holds its source color
inverted            every qualifier but one disabled with random words, and
                    that one with zero radii, -256 on the matrix diagonal and
                    offsets of 1023, which turns every component ``c`` into
                    ``1023 - c``
reference model     the configuration and built vertices that
                    ``model/gen_slice_tables.py`` writes for the run's slice
clamp edges         a second configuration from the same generator, whose
                    targets lie next to the clamp bounds in every row of both
                    qualifier units
==================  ==========================================================

The source and inverted tables go into different buffers, so a lookup that
reads the wrong buffer is seen. The third table is rebuilt over the first
while the inverted one is looked up at full rate, and the fourth over the
inverted one, in the capture mode, while the third is looked up.

Each folder ``tests/cases/slice_N/`` holds the reference table of slice N,
and its subfolder ``clamp`` the clamp edge table, both read with
``$readmemh``. The generator uses fixed seeds, and ``--check`` compares the
folders with the model. For the reference table it refuses a configuration
that leaves any of the following unexercised in the slice's own vertices: the
hue wrap, a partial membership in each qualifier unit, a clamp at 0 and at
1023, and a later qualifier overriding an earlier one. Each reference
configuration has four fixed qualifiers (a soft one across the hue wrap, a
hard one with a negative coefficient, a luma-only one whose offsets clamp and
a saturation-only one that maps every component to the luma) and eight random
ones drawn as in the vector case ``qualifiers``. Disabled qualifiers hold random words, and the
unnamed bits of enabled ones are set at random.

The clamp edge table enables qualifiers 8 to 15 only, each with zero radii,
so that every vertex has full membership, and with an identity matrix and the
offsets below. Each component therefore runs alone through eight steps.

=========  ====  ================
qualifier  unit  offsets R, G, B
=========  ====  ================
8          0     -1, +1, -1
9          1     -1, +1, -1
10         0     +1, -1, +1
11         1     0, 0, 0
12         0     +2, -2, +2
13         1     +1, -1, +1
14         0     -1, +1, -1
15         1     0, 0, 0
=========  ====  ================

A component that starts at 0 or 1023 forms targets of -1, 1, 1022 and 1024
in both units. The generator refuses the configuration unless, for every row
of both units and each of these four targets, some vertex of the slice changes
in the built table when the clamp decision at that target goes the wrong way
(1 and 1022 clamped to the bound, -1 and 1024 left unclamped and wrapped to
ten bits). Each of the 24 cases is met by at least 72 vertices of every slice.

================  ============================================================
file              contents
================  ============================================================
``words.hex``     64 table words of 64 bits, word ``w`` of qualifier ``q`` on
                  line ``4 q + w``
``enables.hex``   the 16 qualifier enables, one line
``vertices.hex``  the built vertex at each slice address 0 to 1229, 30 bits,
                  zero above the slice's last vertex
================  ============================================================

A run stops with ``BENCH FAIL`` when a file is missing or short.

The following is checked in every clock:

* ``prod_valid`` and the products appear exactly 4 clocks after the lookup is
  sampled (edge 4 to edge 8), and the products are zero while ``prod_valid``
  is low.
* ``rb_done`` comes exactly ``T`` = 1,871 clocks after ``rb_start`` for every
  pass and at no other time.
* Every slice address from 0 to 1229 is looked up in both buffers at weight
  256, followed by random addresses and weights at full and partial rate, with
  random values on ``lkp_addr``, ``lkp_weight`` and ``lkp_buffer`` while
  ``lkp_valid`` is low. Addresses above the last vertex (1229 in slice 0,
  1228 and 1229 in the others) must give zero products.
* One buffer is looked up at full rate while the other is rebuilt.
* ``rst_n`` is asserted at random phases for 1 to 8 clocks, six times while
  lookups stream and once in a random pass of each of the first two tables,
  which are then rebuilt from pass 0. The outputs, ``rb_done`` included, must
  be zero 0.1 ns after every assertion and stay zero until the first new
  lookup comes out, and the pass cut short must give no ``rb_done``. Lookups
  stream at full rate across most releases, so that a lookup taken at the
  first or second edge after release, or one lost at the third, is seen.
* The last phase of each stress run enters the capture mode. ``scan_mode``
  is raised while ``rst_n`` is asserted and lookups of both buffers stream at
  full rate, and ``rst_n`` is asserted four more times in that mode. A lookup
  sampled at the first edge after a release must then be taken. The clamp
  edge table is rebuilt in this mode, and its first attempt is cut by an
  assertion of ``rst_n`` in the second half of the clock in which the
  ``rb_done`` of pass 0 or 1 is high, which must clear ``rb_done`` at once.
  The phase leaves the capture mode again under ``rst_n`` while lookups
  stream.
* Each sweep after a rebuild must find every one of the 1,230 addresses of
  the rebuilt buffer exact at weight 256 since that rebuild, and at least ten
  exact lookups of words 610 to 614, whose even halves are captured after the
  hue conversion's last output (review item DR-17). Each sweep prints a line
  that starts ``readback of buffer``, and a run fails unless every table it
  rebuilt was read back so.
* The last phase of each stress run rebuilds the source colors over the clamp
  edge table in the functional mode with passes back to back. The parameters
  are sent before pass 0 only, and each later ``rb_start`` is driven in the
  clock after the slice's ``rb_done``. The first attempt is cut by ``rst_n``
  in pass 1 or 2, and the full rebuild is then swept. A run fails with fewer
  than 7 such starts.
* With ``+clock_gates``, each gated clock of the slice rises at the edges that
  the specification lists under clock gates and at no other edge, and at every
  edge at which ``scan_mode`` is high every gated clock must rise. A probe
  bound to every ``sg13g2_slgcp_1`` counts the rises of its gate and finds
  the gate by its instance name (``g_buffer[b]``, ``g_unit[u]``,
  ``u_rebuild_gate``). This is the one check that knows the RTL. A run with
  ``+clock_gates`` fails when a gate has no probe or a probe finds no gate,
  and when fewer than 7 back-to-back gaps were seen in which the rebuild gate
  rose at the edge of the last write and stayed idle at the next edge and at
  the next pass's edge 0.
* The bench reports an error when its own stimulus gives a lookup of the
  buffer that a running pass writes, which the slice does not flag (see
  below).

=========================  ===================================================
run                        setting
=========================  ===================================================
``+slice_id=0 +workload``  the top's vector case ``workload`` as one slice sees
                           it: a frame of pass-through with no lookup, the
                           reference table rebuilt in the next frame, then two
                           frames of lookups at 400 of 401 clocks. The slice's
                           power is taken from this run.
``+slice_id=0``            slice 0, first and third table in buffer 0, second
                           and fourth in buffer 1
``+slice_id=1``            slice 1, first and third table in buffer 1, second
                           and fourth in buffer 0
``+slice_id=2``            slice 2, as slice 0
``+slice_id=3``            slice 3, as slice 1
=========================  ===================================================

``slice_id`` is an input, so the testbench ties it from the plusarg. ``+seed=N``
(default ``slice_id + 1``) draws the reset phases, the cut passes, the
inverting qualifier and the random lookups. The workload run takes 70,810
clocks and the stress runs 99,211 to 110,514, about 0.5 s each, and each prints
``FIGURE cycles``.

The probe is a ``bind`` into the design, which sign-off's design check refuses
in the main bench (``bench/inside``). The four stress runs are therefore run
again with ``+clock_gates`` as an ``[[extra_bench]]`` in the slice's sign-off
configuration, which counts for coverage and mutants but not at a release.
Sign-off's gate-level build flattens the netlist into its cells' logic, where
no ``sg13g2_slgcp_1`` is left to bind to, so the probe runs at RTL only in
sign-off.

Each check of the rebuild gate and of the readback was seen to fail once on
a bad input, a copy of the RTL or of the testbench with one fault, in slice 0:

========================================  ==============================================================
bad input                                 first message
========================================  ==============================================================
enable cleared 14 edges early             rebuild gate not clocked for a lookup or pass, edge 1857 after
                                          the last rb_start (with +clock_gates)
the same, without +clock_gates            a lookup of the white corner gives products 262144 229376
                                          163840 against 262144 each, then: readback of buffer 0: 1225
                                          of 1230 addresses exact at weight 256, 5 exact lookups of
                                          words 610 to 614
gate open one edge too long               rebuild gate clocked while idle, edge 1871 after the last
                                          rb_start
gate open one edge too short              rebuild gate not clocked for a lookup or pass, edge 1870 after
                                          the last rb_start
gate also enabled by rb_start             rebuild gate clocked while idle, edge 0 after the last
                                          rb_start
test enable tied low                      rebuild gate not clocked with scan_mode high
bench sweep skips words 610 to 614        readback of buffer 0: 1220 of 1230 addresses exact at weight
                                          256, 0 exact lookups of words 610 to 614
bench's last sweep removed                4 of 5 rebuilt tables read back at every address
bench's rb_start one clock later          0 passes started in the clock after an rb_done, expected 7
bench looks up the buffer being rebuilt   the bench gave a lookup of buffer 1 while a pass writes it
========================================  ==============================================================

The testbench cannot tell which registers the rebuild gate clocks: with the
hue conversion left on ``clk`` every run passes. The flow check covers that
(``scripts/check_flow.tcl``). A lookup of the buffer that a pass writes drops
that write in the slice without an error, and only the testbench's own
stimulus is checked for it (design review R6-3).

Slice results
~~~~~~~~~~~~~

The figures below come from ``signoff run signoff/lut_slice.toml --only
lock,design,bench,coverage,mutants -j 4``, whose mutants are the default
draw, and from the draws of the same configuration with ``--seed 2`` and
``--seed 3``. The ``bench`` check passes with 8 of 8 items, and the five runs
of the main bench take 2.3 s of simulation together. Coverage is 100% of lines
(395 of 395) and of branches (156 of 156) with the main bench alone. The
capture phase reaches the scan-mode arm of ``reset_sync``, the one branch that
the runs missed before it.

The bars are 26 of 30 and 14 of 20 with the main bench alone, and the
release runs of the slice (run record *Sign-off*) gave 90.0% and 95.0% with
the bars applied. Before the slice testbench became the main bench, the top-level testbench caught 22 of 30 and
19 of 20 of the default draw as the slice's bench. The table gives each draw
before and after the capture phase, the clamp edge table and the ``rb_done``
check were added.

===============================  ==============  ==============  ==============  ==============
draw                             before, main    before, both    after, main     after, both
===============================  ==============  ==============  ==============  ==============
default, all modules             27 of 30        28 of 30        27 of 30        28 of 30
default, control logic           19 of 20        20 of 20        19 of 20        20 of 20
``--seed 2``, all modules        27 of 30        29 of 30        28 of 30        30 of 30
``--seed 2``, control logic      18 of 20        18 of 20        20 of 20        20 of 20
``--seed 3``, all modules        26 of 30        27 of 30        28 of 30        30 of 30
``--seed 3``, control logic      20 of 20        20 of 20        20 of 20        20 of 20
===============================  ==============  ==============  ==============  ==============

"Main" counts the main bench alone, which is what binds at a release, and
"both" adds the ``+clock_gates`` runs of the extra bench. Every mutant that
the main bench missed in these draws before the change is listed below with
its test, or with the reason why no test at the ports can see it. Each number
is the mutant's number in its draw.

==========================================  ========================================================
mutant                                      test or reason
==========================================  ========================================================
reset input of the scan-mode arm of         capture phase: the slice stays in reset with
``reset_sync`` stuck at 0 (``--seed 2``     ``scan_mode`` high, so the first lookup after entering
number 5, ``--seed 3`` number 6)            the mode gives no product
``scan_mode`` stuck at 0 as the condition   capture phase: the release still waits for the
of that mux (``--seed 2`` number 98,        synchronizer, so lookups sampled at the first and
control logic)                              second edge after it are lost
``rb_done`` without reset (``--seed 2``     every assertion of ``rst_n`` must clear ``rb_done``
number 109, control logic)                  within 0.1 ns, and one lands in the clock in which
                                            ``rb_done`` is high
clamp bound 1023 read as 1021 in unit 1     clamp edge table, whose targets of 1022 in unit 1 are
(``--seed 3`` number 4)                     clamped to 1023
test enable of unit 1's clock gate stuck    ``+clock_gates`` in the capture mode. No port shows it,
at 0 (``--seed 3`` number 8)                because the unit's gate is open at every edge that
                                            the unit's results depend on.
clock gate enable of buffer 0 stuck at 1    ``+clock_gates``. No port shows it, because a buffer
(default number 8)                          register clocked while idle takes a value that no
                                            product or macro write uses.
clock gate enable of qualifier unit 1       ``+clock_gates``. No port shows it, because the
stuck at 1 (default number 97, control      unit's pipeline is refilled at every edge of a pass
logic)                                      before its output is written.
bit 0 of ``29 * B`` in the luma stuck at 0  no color that the slice can present to the hue
(default number 18)                         conversion reaches it, as shown below
luma delay line in the hue conversion       equivalent at the ports, as argued below
without reset (default number 24)
==========================================  ========================================================

The draws of release 2.2 come from the RTL with the rebuild gate. With both
benches the default draw caught 28 of 30 over all modules and 20 of 20 in
control logic, and the ``--seed 2`` draw 30 of 30 and 20 of 20. The two
survivors of the default draw are the luma bit and the luma delay line of the
hue conversion, discussed below. The one mutant drawn in the new logic, the
rebuild gate's clock inverted, is caught. The release run's figures with the
main bench alone are in the run record *Sign-off*.

The three clock gate mutants are caught by the check of the gated clocks'
activity that :doc:`specification`, section "Clocks, resets and modes",
states, in the ``+clock_gates`` runs, which do not count at a release. The default draw therefore stays at 27 of 30 and 19 of
20 with the main bench alone.

The hue conversion takes its colors only from the grid walker of the rebuild
control, whose 15-bit register gives each component one of 17 values (``64 i``
for ``i`` = 0 to 15, and 1023). ``model/luma_blue_bit.py`` enumerates all
32,768 register values, which give 4,913 colors, and finds no color whose luma
changes when bit 0 of ``29 * B`` is cleared. Only B = 1023 makes ``29 * B``
odd, and then ``77 R + 150 G + 29 B + 128`` is never a multiple of 256. The
script checks its luma against the reference model and exits non-zero when a
color needs the bit. Adding the component value 17 with ``--component 17``
makes it find 8 such colors and fail.

The luma delay line mutant removes the reset of ``luma_delay[1]`` to
``luma_delay[9]``, the nine stages that carry the luma beside the restoring
steps of ``hsl_convert`` (stages 3 to 11). ``luma_delay[0]`` and the ``luma``
output register keep their reset. No port shows the difference, in either
mode, for the following reasons.

1. The line has no enable and shifts at every edge of ``clk``, in reset too.
   While ``rst_n`` is asserted, ``luma_delay[0]`` is held at zero, so the
   mutated line holds old values only in the stages that the zeros have not
   yet reached.
2. Let edge ``r`` be the first edge at which the slice's registers are out of
   reset, which is the third edge after ``rst_n`` rises in the functional mode
   and the first in the capture mode. At edge ``r + j``, stage ``k`` holds a
   value written since the reset for every ``k`` up to ``j + 1``. The ``luma``
   register takes stage 9, so it can differ from the unmutated one only at
   edges ``r`` to ``r + 8`` and agrees from edge ``r + 9`` on.
3. Only the qualifier units read ``luma``, each into its ``luma_diff``
   register. The first ``rb_start`` after a release is sampled at edge ``r``
   or later, and the pass schedule registers the luma of word 0, half 0 at the
   twelfth edge after it. Every luma that a vertex uses is therefore taken at
   edge ``r + 12`` or later, three edges after the line agrees again.
4. A parameter load at edges ``r`` to ``r + 8`` can clock an old luma into
   ``luma_diff``. Every membership stage of a unit, its delay line included,
   is clocked at every edge of a pass from edge 1, so that value has left the
   unit before the first vertex's membership is formed, and the macro writes
   take the chain output only at the write slots of the pass schedule.
5. At a pass start without a reset the two designs are in the same state. The
   grid walker restarts at edge 0, and the luma of the first vertex reaches
   the units at edge 12, ten edges after its color entered the line.

Sign-off's proof of equivalence does not settle this mutant, so the draw
keeps it as a survivor.

Each new check was seen to fail on its mutant. The repeated runs of the draws
stop with the messages below, and the same checks were run by hand on the
mutants of the earlier draws with the new testbench.

================================  ==================================================================
mutant                            first failure
================================  ==================================================================
``--seed 2`` 5, ``--seed 3`` 6    ``prod_valid low for the lookup of buffer 0 address 668 weight 90
                                  sampled at edge 58605`` (``+slice_id=3``), the first lookup
                                  after ``scan_mode`` rises
``--seed 2`` 98                   the same message at the same lookup
``--seed 2`` 109                  ``outputs not cleared by rst_n: rb_done=1`` at the power-up
                                  assertion, from sign-off's start of all ones. From a start of
                                  zeros, the same message at edge 66,293 of ``+slice_id=0``, at
                                  the reset in the clock of ``rb_done``.
``--seed 3`` 4                    ``lookup of buffer 0 address 68 weight 256 sampled at edge
                                  88938: products 768 261376 16640, expected 768 261120 16640``
                                  (``+slice_id=1``)
``--seed 3`` 8                    ``qualifier unit 1 not clocked with scan_mode high`` at the
                                  first edge in the capture mode
default 8                         ``buffer 0 clocked while idle`` at edge 1
default 97                        ``qualifier unit 1 clocked while idle`` at edge 1
================================  ==================================================================

A shortened ``clamp/vertices.hex`` stops the run with ``missing or short table
files``, and the generator refuses a clamp edge configuration whose fourth
step is changed to offsets of +1, listing the seven cases that no longer reach
the table. Built like sign-off's flattened gate-level runs, where the probes
cannot bind, the ``+clock_gates`` runs fail at the first lookup and parameter
word with ``not clocked for a lookup or pass``. The reference tables catch the
hue conversion and qualifier mutants that the slice testbench missed without
them, when it caught 21 of 30 and 12 of 20 alone. A shortened
``vertices.hex`` stops the run with ``missing or short table files``, and a
changed ``enables.hex`` fails ``gen_slice_tables.py --check``.

All five runs passed on the synthesized and the final netlist, from three
random starts and from all ones (``gatesim``, 10 of 10 items), and the
``+clock_gates`` runs passed once on both netlists as written, with the kit's
cell models and a random register start. Those runs were made before the
capture phase and the clamp edge table were added. Sign-off's ``gatesim`` in
the release 1.3 run passed again with both (10 of 10 items), but the
``+clock_gates`` runs on the netlists were not repeated in release 1.3.
Release 1.4 repeats them with ``make check-clock-gates-netlist`` (section on
the slice's start states).

Up to release 1.3, the lookups of a buffer that had not been written gave
unknown products in the four-state simulator while ``prod_valid`` was low,
because a weight of zero did not clear an unknown vertex in a four-state
product, and the run with ``+clock_gates`` of slice 2 failed there at edge 27.
Release 1.4's lookup multiply selects a zero product for a zero weight, and
the run passes from X on the RTL and on the netlist.

``signoff run`` with ``--release`` and ``--only`` stops with ``a release runs
every check: drop --only``, so the release bars are seen only in whole
release runs. Release 1.1's gave the slice 27 of 30 and 19 of 20 with its own
testbench alone. The slice's power and its bench figures come from its own
``workload`` run.

Release 1.4 seeded draws
------------------------

Release 1.4 adds STATUS bit 6 and the zero-weight guards of the qualifier
blend and the lookup multiply to the RTL. The seeded draws were made again on
it with ``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3`` for
both levels and seeds 2 and 3. The release 1.3 figures are those given above,
for the top from the release 1.2 configuration after the capture phase and
for the slice with both of its benches.

=================================  ==============  ==============
draw                               release 1.3     release 1.4
=================================  ==============  ==============
top, ``--seed 2``, all modules     25 of 30        25 of 30
top, ``--seed 2``, control logic   18 of 20        18 of 20
top, ``--seed 3``, all modules     28 of 30        28 of 30
top, ``--seed 3``, control logic   19 of 20        19 of 20
slice, ``--seed 2``, all modules   30 of 30        30 of 30
slice, ``--seed 2``, control       20 of 20        20 of 20
slice, ``--seed 3``, all modules   30 of 30        30 of 30
slice, ``--seed 3``, control       20 of 20        20 of 20
=================================  ==============  ==============

The top's survivors are the same mutants, under the same numbers, as in
release 1.3: 2, 14, 24, 26, 31, 90 and 93 of ``--seed 2`` and 3, 15 and 93 of
``--seed 3``. Each is answered in `Survivors of the seeded draws`_. No drawn mutant
lies on the guards' conditions. The one on a guarded line, bit 6 of the
blend product stuck at 0 in unit 1 of ``u_slice2`` (29 of ``--seed 3``), was
proved equivalent, so the draws leave no new survivor. The
top's ``--seed 2`` draw stays under the bar of 26 of 30 for the reasons given
there, and the release is judged on the default draw.

The slice's draws leave no survivor. With the main bench alone they give 28 of
30 and 20 of 20 for both seeds, as in release 1.3. The four mutants that only
the ``+clock_gates`` runs catch, each in ``+slice_id=3 +clock_gates``, are
listed below.

==================  =======================================================
mutant              change
==================  =======================================================
6 of ``--seed 2``   test enable of buffer 0's clock gate inverted
17 of ``--seed 2``  ``bank_enable`` of buffer 0 without reset
8 of ``--seed 3``   test enable of qualifier unit 1's clock gate stuck at 0
31 of ``--seed 3``  bit 1 of the constant ``3'b000`` inverted in buffer 1's
                    ``bank_enable``
==================  =======================================================

No testbench was changed, so the default draws and the ``bench`` check were
not run again for these figures.

Scan and test-mode timing
-------------------------

``make check-scan`` simulates the routed netlist of each level, the top with
the slices as their netlists, with the kit's cell models. It reads the chains
from the level's scan description (``build/LEVEL/LEVEL.scan``, described in
:doc:`integration`), which ``make scan-description-LEVEL`` traces in the
routed layout first, and sets ``scan_mode`` and ``scan_en`` as the
description gives them for the shift mode. A walking 1 and then a
maximal-length sequence are shifted into every chain at 40 ns. Each
``scan_out`` must repeat its input after exactly the chain's length, and over
the last cycles every flop must hold the one window of the sequence that its
position gives. One edge of each clock alone must then move exactly the
chains that the description gives that clock and leave the others. The check
fails on a description that names an instance the netlist lacks, lists a
flop twice, states a wrong length or clock, or leaves a scan flop off the
chains. Only scan flops whose instance names start with ``spare_`` are
exempt, and the check prints how many there are.

``make check-capture-timing`` times the capture mode of the slice alone and
of the top with the slices as their Liberty views, and ``make
check-flat-timing`` times the functional, shift and capture modes of the
whole block with both netlists. Each run reads the level's netlist and
parasitics at the slow and fast corner with propagated clocks, and fails on
negative setup, hold, recovery or removal slack, on any unconstrained
endpoint, on a loaded net without parasitics, on a run without a recovery or
a removal check, and on a missing input or result. ``PARASITICS=signoff``
takes sign-off's parasitics and the netlist that sign-off read, and fails
when they are older than the layout. The figures and the failures seen are in
the run record *Capture timing and scan descriptions*.

Start state and four-state runs
-------------------------------

``make check-start-state-LEVEL`` runs every run of the top's design file
(``design.json`` for ``olivenite_lut``, ``designs/olivenite_lut_eco.json`` for
the release top) from four start states: three random seeds and all ones.
The RTL runs in two states with every register and every macro word started
so by the simulator. The routed netlists (the top's and the slice's
``final.v``) run in four states with every flop and latch of the kit's cell
models started so by the simulator, and ``tb/macro_start_state.sv``, bound
into the kit's SRAM model, fills every word and the read register of each of
the 26 macros from the same seed before the first edge. A run passes on its
own ``BENCH PASS`` line with no ``ERROR`` or ``BENCH FAIL``, so every pixel
must stay bit-exact with the latency of 12 clocks. The check first counts
what the start state covers in the netlists (``scripts/count_start_state.py``):
flops, those whose reset pin is tied high by a tie cell, clock gate latches,
macros and words.

``make check-four-state-LEVEL`` runs the same runs in four states from X.
Every netlist run must pass. The RTL runs that fail on the qualifier blend's
multiply by a zero weight are listed misses (``signoff/pending``, key
``four_state_rtl_lookups``): the check fails when one of them passes, when a
listed run does not exist, or when any other run fails. A third part runs the
RTL from X with every macro word zero at the start, as after software has
written every staged word, and every run must pass. A listed miss that fails
for a second reason beside the known one is not told apart from it, so the
netlist runs are the ones that guard against a real unknown.

===================================  ====  ============  =============
release top (``olivenite_lut_eco``)  runs  passed        listed misses
===================================  ====  ============  =============
RTL, random 1 to 3 and ones          48    48            0
netlists, random 1 to 3 and ones     48    48            0
netlists from X                      12    12            0
RTL from X                           12    1             11
RTL from X, macro words zero         12    12            0
===================================  ====  ============  =============

Both checks were seen to fail. With the reset of ``table_valid`` taken out
of a copy of the release top's RTL, the start-state check failed
``case=workload`` and ``+test=core_reset`` from all ones, and
``+test=core_reset`` from random seed 1, each at its first lookup that used
the unbuilt buffer. Given a run that passes as a listed miss
(``test=reg_reset``) and a listed name that is no run, the four-state check
failed on both.


Slice start states and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same checks run the slice testbench (``designs/lut_slice.json``, five
runs) on the slice alone. ``make check-start-state-lut_slice`` and ``make
check-four-state-lut_slice`` take the RTL files that the design file lists,
started in two states at ``lut_slice``, and the slice's routed ``final.v``
with the package that the testbench imports. ``make check-clock-gates-rtl``
and ``make check-clock-gates-netlist`` run the four stress runs with
``+clock_gates`` and ``tb/clock_gate_probe.sv`` bound to every
``sg13g2_slgcp_1``, on the RTL from random seeds 1 to 3 and from X and on the
netlist from X and random seeds 1 to 3. The netlist's gate cells keep their
instance names, so the probe binds in the netlist as written.
``LAYOUT_lut_slice`` names the folder of the netlist.

The counts of the start state in the release 1.4 slice netlist are 2,594
flops (none with its reset tied high), 44 spare flops, 4 clock gate latches
and 6 macros of 256 words (1,536 words).

=====================  ====  ======  =============
part                   runs  passed  listed misses
=====================  ====  ======  =============
RTL, random 1 and 2    10    10      0
RTL, random 3          5     0       5
RTL, ones              5     5       0
RTL from X             5     5       0
netlist, random 1-3    15    15      0
netlist, ones          5     5       0
netlist from X         5     5       0
=====================  ====  ======  =============

The table gives ``make check-start-state-lut_slice`` and ``make
check-four-state-lut_slice`` with ``LAYOUT_lut_slice`` set to the release 1.4
slice layout.

=========================  ====  ======  =============
``+clock_gates`` runs      runs  passed  listed misses
=========================  ====  ======  =============
RTL, random 1 and 2        8     8       0
RTL, random 3              4     0       4
RTL from X                 4     4       0
netlist from X             4     4       0
netlist, random 1-3        12    12      0
=========================  ====  ======  =============

The table gives ``make check-clock-gates-rtl`` and ``make
check-clock-gates-netlist`` on the release 1.4 slice netlist.

Every RTL run from random seed 3 fails at the power-up assertion of
``rst_n`` with ``outputs not cleared by rst_n: rb_done=1 prod_valid=0
products 3539 216049 48667`` at 1.101 ns. The cause is the simulator's start
state, not the RTL. The seed starts the synchronizer's output register
(``u_reset.u_sync.q``) at 0, so the slice's internal reset is asserted from
time 0, while the registers behind it start at random values. They have seen
no falling edge of that reset, and the falling edge of ``rst_n`` at 1 ns
does not change it, so they keep their values until the first edge of
``clk`` at 3.333 ns. A register whose asynchronous clear is held low cannot
hold any other value, and the netlist's cell models clear at once, which is
why every netlist run passes from the same seed. These nine runs are listed
misses (``START_MISSES_lut_slice``).

Both checks were seen to fail on copies of the RTL. With the reset value of
``rb_done`` in ``rebuild_control.sv`` replaced by its own value, the
start-state check failed 14 runs with ``outputs not cleared by rst_n:
rb_done=1``. With the enable of ``clock_gate.sv`` tied high, the clock gate
check failed its 12 runs outside the listed misses with ``buffer 0 clocked
while idle`` at edge 1. The netlist parts were not run on a broken netlist.

Register port and core reset
----------------------------

Release 2.3 mends three faults of the register port and the core reset
(review items R7-1 to R7-3). Each has a test that fails on release 2.2's RTL
and passes on release 2.3's.

=====================================  ===========================================  ===================
test                                   checks                                       release 2.2's RTL
=====================================  ===========================================  ===================
``+test=reg_reset``, capture mode      100 cuts by ``reg_rst_n`` 2.05 to 2.95       71 of 100 cuts fail
                                       ``reg_clk`` periods after a read or write
                                       of STAGED_EN was raised, ``clk`` 1.0, 3.5,
                                       6.0 or 8.5 ns after ``reg_clk``; the next
                                       request, raised at the first edge after
                                       the release, reads CONTROL as 0x1 or
                                       writes it with ``reg_rdata`` zero
``+test=core_reset``, read cuts        40 ``rst_n`` pulses of 30 to 50 ns, 30.5 to  10 of 40 fail
                                       66.5 ns after a CONTROL read's
                                       acknowledge entered the synchronizer; the
                                       read returns 0x1, the value before the
                                       reset
``+test=core_reset``, staged cuts      17 ``rst_n`` assertions around a STAGED      0 of 17 fail
                                       write's macro cycle, each followed by a
                                       read-back of all 128 staged words
read watch (``register_port``)         ``read_data`` unchanged from the             39 of 40 cuts fail
                                       acknowledge's arrival in the first
                                       synchronizer stage until the edge after
                                       ``reg_ack`` rises
macro watch (64x64 macros)             every input of both table macros changes     17 of 17 cuts fail,
                                       only at a rising edge of the macro clock     RTL and netlist
=====================================  ===========================================  ===================

The watches (``tb/register_read_watch.sv`` and ``tb/macro_input_watch.sv``)
are bound into the design, which sign-off's bench may not reach, so ``make
check-register-watch`` runs ``+test=reg_reset`` and ``+test=core_reset`` on
the RTL with both bound, from a random start and from X, and ``make
check-register-watch-netlist`` runs them on the routed netlists with the
macro watch alone. Each watch prints a count at the end of a run and fails a
run in which it counted nothing, and the check fails on a log without the
count, so an unbound watch cannot pass. On release 2.3's RTL the read watch
followed 4,618 acknowledges in ``+test=core_reset`` and the macro watch
checked 6,440 input changes of the staged table and about 2,640 of the active
table, all at clock edges. ``CHECK_RTL=DIR`` points the RTL part at other
RTL, and with release 2.2's RTL it failed all four runs. The netlist part
failed on a synthesized netlist of release 2.2 with 200 and 196 input changes
between clock edges on the staged and active macros.

The planted fault ``tests/faults/port_accept_before_core_idle.patch`` takes
the wait for the core's idle state out of the port's acceptance, and sign-off's
``faults`` check requires the bench to fail on it.

The port reset's figures changed with the mend: a read kept raised through
``reg_rst_n`` is acknowledged at the twelfth ``reg_clk`` edge after the
release (tenth in capture mode), and the bench's ``ACK_AFTER_PORT_RESET``
follows.

Weaknesses of these tests:

* The read-back after the staged cuts cannot fail in simulation, because the
  macro model samples its inputs only at the clock edge. Only the macro watch
  catches fault R7-3, and it runs in ``make check-register-watch``, not in
  sign-off's bench.
* The staged cuts assume that the write reaches the macro in the ``clk``
  cycle after the third edge that follows the port's acceptance, which the
  port does not show. A probe of the RTL found 4 cuts before that cycle, 8
  inside it and 5 after.
* The read cuts place the reset from a calibration read just before them.
  A probe found all 40 resets asserted after the acknowledge had reached the
  first synchronizer stage and before the second.
* ``clk``'s phase changes every 25 capture-mode cuts, not at every cut, and
  the capture-mode section checks the data, not the edge of acceptance.


Core reset with the clock stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=core_reset`` also holds a CONTROL read or write at the port through
a core reset, in 192 cuts. The request is raised just after the k-th
``reg_clk`` edge after ``rst_n`` is asserted and kept until ``reg_ack``. For
k of 2 or more the port must not accept it before it has seen the core ready
again, so ``reg_ack`` must rise at the sixth to eighth ``reg_clk`` edge after
the core leaves reset. The ready rises three ``clk`` periods after the core
leaves reset, the port samples it at the first or second ``reg_clk`` edge
after that and accepts two edges later, and the access and its acknowledge
take three more edges, which gives the sixth or seventh edge. The eighth
allows one edge of margin. A request raised earlier may be accepted and must
be acknowledged by the eighth edge. Every cut must give exactly one
acknowledge, ``reg_rdata`` zero (CONTROL's reset value, or a write), and a
write must read back as 0x1.

=================================================  =====  ==========================
cuts                                               count  release 2.3's RTL
=================================================  =====  ==========================
``clk`` stopped low one ``clk`` period before the  120    all 80 cuts with k of 2 or
assertion and for 30 ``reg_clk`` periods, k from          more fail, acknowledged at
0 to 5, release 3 to 12 ``clk`` edges after the           the third or fourth edge
restart at 7 restart phases and 8 release phases
``clk`` running, assertion at 12 phases of         72     8 fail at 6.666 ns and 10
``reg_clk``, k of 2, 3 or 4, release 13 ns after          at 6.25 ns, all with k of 2
the seventh ``reg_clk`` edge
=================================================  =====  ==========================

Sign-off's bench stops a run at its tenth error, so on release 2.3's RTL it
reports only cuts with the clock stopped. The figures of the second row come
from a run with that limit raised. The planted fault
``tests/faults/core_ready_with_table_reset.patch`` clears the ready with the
register core's retimed reset again, and sign-off's ``faults`` check requires
the bench to fail on it.

Weaknesses of these cuts:

* Only CONTROL is accessed, so a table read across the reset is not among
  them, and ``clk`` is stopped only while low.
* Whether the port accepted a request first sampled at the first or second
  edge (k of 0 or 1) is not visible at the port, so those cuts check only the
  acknowledge, its data and the upper bound.
* The upper bound comes from simulation, in which clock edges never coincide
  and synchronizers never resolve late.
* The phases are drawn from the cut number and do not form a full product of
  the sweeps, and the release with ``clk`` running is always 13 ns after the
  seventh edge.
