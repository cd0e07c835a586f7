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
