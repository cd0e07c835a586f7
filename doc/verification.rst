Olivenite-LUT verification
==========================

The block is verified by one self-checking testbench of the top level,
``tb/olivenite_lut_tb.sv``, against vectors that the reference model
``model/`` writes into ``tests/cases/``. The testbench is written from
:doc:`specification` and :doc:`interface`, not from the RTL.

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
                         unaffected
``+test=core_reset``     rebuild timing against the specification, ``rst_n``
                         at 64 offsets of three kinds of transfer, a request
                         raised during reset, an access in the first cycle
                         after release, a rebuild cut short by reset
=======================  =====================================================

Results
-------

On the RTL all ten runs pass in about 4 s of simulation together (sign-off's
``bench`` check, 14 of 14 items). Coverage is 100% of lines and 99.7% of
branches; the branch not reached is the scan-mode arm of ``reset_sync``.
Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic. The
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

Slice testbench
---------------

The slice is also tested alone at its ports by ``tb/lut_slice_tb.sv``, which
is written from :doc:`specification` and :doc:`interface`. It covers what the
top level cannot show: the products around a slice reset, the edge at which
the slice takes its first lookup after release, and the slice addresses that
hold no vertex.

The testbench sends the parameters of every pass as :doc:`interface` states
and builds two tables, one in each buffer. In the first, every qualifier is
disabled with zero words, so every vertex holds its source color. In the
second, every qualifier but one is disabled with random words, and that one
has zero radii, -256 on the matrix diagonal and offsets of 1023, which turns
every component ``c`` into ``1023 - c``. The two buffers therefore differ,
and a lookup that reads the wrong buffer is seen. Each expected product is
computed from the grid point of ``L = 4 A + slice_id``.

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
  lookups stream and once in a random pass of each table, which is then
  rebuilt from pass 0. The outputs must be zero 0.1 ns after the assertion and
  stay zero until the first new lookup comes out, and the pass cut short must
  give no ``rb_done``. Lookups stream at full rate across most releases, so
  that a lookup taken at the first or second edge after release, or one lost
  at the third, is seen.

=================  ===========================================================
run                setting
=================  ===========================================================
``+slice_id=0``    slice 0, source table in buffer 0
``+slice_id=1``    slice 1, source table in buffer 1
``+slice_id=2``    slice 2, source table in buffer 0
``+slice_id=3``    slice 3, source table in buffer 1
=================  ===========================================================

``slice_id`` is an input, so the testbench ties it from the plusarg. ``+seed=N``
(default ``slice_id + 1``) draws the reset phases, the cut passes, the
inverting qualifier and the random lookups. A run takes 40,000 to 53,000
clocks and about 0.1 s. The runs are listed under ``[[extra_bench]]`` in the
slice's sign-off configuration, which counts them for coverage and mutants but
not at a release.

With the slice testbench, sign-off catches 27 of 30 mutants over all modules
and 19 of 20 in control logic, against 22 and 19 with the top-level testbench
alone. The bars are 26 and 14.

==========================================  =================================
survivor                                    reason no slice port shows it
==========================================  =================================
clock gate enable of buffer 0 stuck at 1    the buffer is clocked in idle
                                            cycles, in which the macros are
                                            not enabled and no valid lookup
                                            reads the vertex register, so only
                                            power changes
clock gate enable of qualifier unit 1       the unit is clocked outside passes,
stuck at 1                                  when nothing writes its result, so
                                            only power changes
bit 0 of ``29 * B`` in the luma stuck at 0  the luma is the same for all 4,913
                                            source colors, because no sum of
                                            the source values lands where the
                                            missing 1 changes ``>> 8``
luma delay line in the hue conversion       the line shifts in every clock and
without reset                               is refilled before the first vertex
                                            of a pass reads it
==========================================  =================================
