Olivenite-LUT design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case worked through the plan, and the plan was changed as
stated. A second review of the plan added R2-1 to R2-3. R3-1 to R3-7 come
from release 1.3's simulations of the start state and its mutant draws, and
R4-1 to R4-4 from release 1.4. DR-15 and DR-16 come from the design review of
the 160 MHz grade, and R5-1 to R5-3 from the area recovery of release 2.1.
DR-17 and DR-18 come from the design review of the rebuild clock gate,
R6-1 to R6-4 from release 2.2, and R7-1 to R7-5 from the register port and
core reset faults mended in release 2.3. The last column names
the bench run, script or layout run that covers the finding, and says where
that run does not exist yet.

Bench runs are the plusargs of ``tb/olivenite_lut_tb.sv`` listed in
``design.json``. Layout runs are recorded in ``runs/``.

Release 1.4 closes R3-1 with a change of the design. The qualifier blend and
the lookup multiply select a zero product for a zero weight, so the RTL
simulates from X as the netlists do, and the function is proved unchanged
against release 1.3's synthesized netlists. The checks that the row names
ran on the ECO top of releases 1.2 and 1.3. On the one top of release 1.4
they are ``make check-four-state-olivenite_lut``, which now fails on any run
from X that is not bit-exact, on the RTL as on the netlists, and ``make
check-start-state-olivenite_lut``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Macros plus 134,000 cells at 15 um2 needed a 7.01 mm2 core at 62%
       before any margin, with scan flops, the clock tree and repair left out.
     - high
     - Die 3340 x 2090 um with a 10 um margin and a cell budget of about
       1.92 mm2 that includes scan, tree and repair. ``QUAL_UNITS`` chosen
       from the first synthesis.
     - Area model in the specification, and ``make check-utilization`` on
       the routed levels: the outline set at RTL freeze from 62% is
       3321.52 x 2090 um (6.94 mm2), measured at 61.8% (``runs/``, outline).
   * - DR-02
     - A 40 um shared pin channel between two facing 256x64 macros could not
       take their 692 pins, the tie-offs, the select logic and the hold cells.
     - high
     - Shared channel 80 um, single channel 50 um, table macros moved to the
       west strip, bands of 492 um with 20 um channels. After routing: a
       shared channel of 100 um, a top channel of 30 um and a 60 um gap
       between the columns.
     - Slice global route in every routed run (``runs/``, slice routing and
       slice closure). A 60 um gap between the columns and a 100 um shared
       channel (30 um top channel) took the overflow from 54 to 32 tracks at
       the first global route and from 24 to 12 after repair. The 128 DIN and
       DOUT nets of each macro 2 cross macro 1 on TopMetal1, which the router
       counts at 109 tracks a column, so zero overflow is not met and the item
       stays open in ``signoff/pending``. The spare cells of release 1.1 raised
       it to 42 and 19 tracks (slice run 29), and the relayout of release 1.4
       gave 43 and 26 (slice run 44), release 2.0 3 and 1 (slice run 47).
       Release 2.1 ends with none at the first global route and none after
       repair (slice run 60 and its clean-checkout build), with fewer repair
       cells in the shared channel and macro 2's select nets held to their
       straight length. Detailed routing is clean. Overflow of 1 to 4 tracks
       came and went with small changes of the flow (run record *Area
       recovery after the 160 MHz grade*), so the zero has little margin.
       Release 2.2 does not meet it: 4 tracks over at the first global route
       and 3 after each repair (slice run 79), in the shared channel of
       column B, where cells of qualifier unit 1 sit. Three attempts at the
       cause missed (run record *Rebuild clock gate*), and the item is in
       ``signoff/pending`` again with its best figure, 1 and 0.
   * - DR-03
     - A core reset during a transfer let an acknowledge already in the
       synchronizer reach ``reg_ack``, after which every acknowledge came one
       transfer late.
     - high
     - Handshake state in the ``reg_clk`` domain, one request register, the
       core copies the transfer once. The core's read data has no reset, so
       an acknowledge in flight still returns the right data.
     - ``+test=core_reset`` (it failed on the first RTL with a read returning
       zero, which led to the read-data fix) and ``+case=core_reset``.
   * - DR-04
     - With ``reg_rst_n`` held low the core still saw ``reg_req`` and
       performed writes, and a request in the first cycle after release was
       taken at once.
     - high
     - The ``reg_clk`` request register, cleared by ``reg_rst_n``, is the only
       request that crosses. No transfer starts until the domain is out of
       reset and has seen the core ready.
     - ``+test=reg_reset``.
   * - DR-05
     - Enables written during a rebuild changed later passes but not pass 0.
     - high
     - Staged and active enables. The copy moves both, and the rebuild reads
       only the active set.
     - ``+case=staging``.
   * - DR-06
     - Buffer clock gates that followed the role shut the old buffer on the
       edge that loads its last pixel's vertex register.
     - medium
     - Each buffer's gate is enabled by activity.
     - ``+case=workload`` (swap with pixels in flight, bit-exact) on the RTL,
       and on the synthesized and final netlists through sign-off's
       ``gatesim`` check.
   * - DR-07
     - Slice scan ports on the south edge could not be reached for
       ``u_slice3``.
     - medium
     - Slice scan ports on the west edge, top scan ports on the south edge
       within the west strip.
     - ``scripts/check_floorplan.tcl`` (pin sides, both levels), the top's
       detailed route with no unrouted net (top routing run 22), and
       ``make check-scan`` through all nine chains of the top and the slices.
   * - DR-08
     - SRAM input hold needs 0.9 to 1.2 ns at the slow corner, and about 2000
       macro inputs missed it.
     - medium
     - Slow corner named as binding, a delay cell at each launching register,
       hold repair at both corners with 0.1 ns margin.
     - Sign-off hold at slow and fast on the routed slice: the worst
       macro-input hold is +0.211 ns at slow and +0.063 ns at fast (slice run
       27, rebank record).
   * - DR-09
     - The 1024x64 stayed reachable through the platform folder and through
       sign-off macro entries that named only the kit macro.
     - medium
     - One derived kit built by ``scripts/setup_kit.sh``, read by the flow and
       named in every sign-off macro entry.
     - ``make check-1024`` in CI, with its self-test that plants the macro
       and must fail.
   * - DR-10
     - With one commit a frame, the frame start that swaps also had a swap
       pending, so every second table was never built.
     - medium
     - At a frame start the pending swap is applied first and the commit is
       taken after it.
     - ``+case=commit3``.
   * - DR-11
     - The plan let the latency move between 10 and 14 clocks.
     - medium
     - Latency fixed at 12 clocks, slice output registered at its east edge.
     - Every bench run compares each output cycle 12 clocks after its input
       and prints ``FIGURE latency_cycles``. The limits' goals bound its
       maximum and spread.
   * - DR-12
     - The select budget used an 8 ps clock transition, which left 0.65 ns
       instead of 0.45 to 0.55 ns.
     - medium
     - Budget at the real transition, early macro clocks through one buffer
       after the buffer's gate.
     - Select-stage slack at each slice placement and routing run; +0.224 ns
       after routing at the slow corner on the final outline (slice run 27),
       with the macros clocked 0.47 and 0.30 ns early in slice runs 23 to 27
       (rebank record).
   * - DR-13
     - R0 and MX macros abutting, and columns touching, broke Metal2 and NWell
       spacing.
     - medium
     - 2 um gaps between macros in a column and between the columns.
     - ``scripts/check_floorplan.tcl`` holds the gaps, and sign-off's ``drc``
       passes on the slice's GDS.
   * - DR-14
     - A rebuild read through the lookup select gave one vertex per read, and
       taking the second half after a write relied on DOUT across a write.
     - medium
     - Each word is read once, its halves taken on the next two edges with no
       operation between, and written back whole.
     - An assertion in ``slice_buffer`` checks that no macro operation falls
       between a rebuild read and its second half. Every rebuild in the bench
       runs (``+case=commit3``, ``+case=qualifiers``) is bit-exact.
   * - R2-1
     - Staged writes after a commit but before the copy changed the committed
       set, so a mixture that nobody committed could be built.
     - medium
     - ``commit_pending`` stays readable and set until the last word is
       copied, and writes to the staged table or enables are refused and set
       ``stage_error`` until then.
     - ``+case=staging`` (write to qualifier 0 of the next set right after a
       commit, refused and flagged).
   * - R2-2
     - A reset of one domain during a transfer could corrupt or repeat a
       register write.
     - medium
     - Address, data and direction are held in ``reg_clk`` registers without
       reset, loaded only when a request is accepted. The interface states the
       outcome of each reset, and a repeated access is harmless.
     - ``+test=reg_reset`` and ``+test=core_reset``.
   * - R2-3
     - Bright pixels that no qualifier selects were darkened (4079 gave 4075)
       and full scale could not be reached.
     - medium
     - A stored 1023 is used as 1024, products and sums are 19 bits, and the
       rounded result is clamped to 4095.
     - ``+case=tetra`` (R = G = B = 4079 and 4095 on an identity table) and
       the model's self-test.
   * - R3-1
     - In a four-state simulation of the RTL, every lookup after the first
       swap read X on ``pix_out_rgb`` (``+test=core_reset`` and every run that
       builds a table), so a chip team could not tell a real dependence on the
       power-up state from the simulator's pessimism.
     - medium
     - No design change. The X starts in the qualifier blend, where a zero
       weight multiplies a step that is X for a disabled qualifier with
       unwritten words; the product is zero in the netlist and in silicon. The
       interface states that a disabled qualifier's words are never needed,
       and the integration notes tell a chip team what its simulations show.
     - ``make check-four-state-olivenite_lut_eco`` (netlists pass from X; the
       RTL runs are listed misses in ``signoff/pending``) and ``make
       check-start-state-olivenite_lut_eco`` (random and all-ones starts,
       RTL and netlists bit-exact); run record *Four-state lookups and start
       state*.
   * - R3-2
     - The slice's testbench never ran in the capture mode and never checked
       ``rb_done`` at a reset, so a slice held in reset in the capture mode,
       a reset synchronizer that is not bypassed there, and ``rb_done`` without
       a reset all survived (mutant draws with ``--seed 2`` and ``--seed 3``).
     - low
     - The interface states that ``rst_n`` clears ``rb_done`` at once and
       that the slice leaves reset as soon as ``rst_n`` rises in the capture
       mode. Each stress run of the slice ends in a capture phase with
       lookups, resets and a rebuild, and every reset must clear every output.
     - ``+slice_id=0`` to ``+slice_id=3`` of the slice testbench.
   * - R3-3
     - No table formed a qualifier target next to the clamp bounds, so a clamp
       of unit 1 at 1021 instead of 1023 survived (``--seed 3``).
     - low
     - A clamp edge table per slice, whose generator refuses it unless the
       targets -1, 1, 1022 and 1024 change the built table in every row of
       both units.
     - The slice testbench's fourth table (``tests/cases/slice_N/clamp``).
   * - R3-4
     - A buffer or qualifier unit clock gate held open, and a gate whose test
       enable is lost, change nothing at the slice's ports, so they survive
       the main testbench (default draw and ``--seed 3``).
     - low
     - None in the design. The ``+clock_gates`` runs check the activity that
       the specification states, now including every gated clock rising at
       every edge with ``scan_mode`` high. They run as sign-off's extra bench,
       which a release does not count.
     - ``+clock_gates`` runs of the slice testbench.
   * - R3-5
     - The luma delay line of the hue conversion without reset, and bit 0 of
       ``29 * B`` stuck at 0, survive every testbench.
     - low
     - None. No port can show either: the line is refilled before the first
       vertex reads it after every reset, and no grid color needs the bit.
     - The verification manual's line-by-line argument, and
       ``model/luma_blue_bit.py`` in ``make check-cases``.
   * - R3-6
     - The top's testbench never ran in the capture mode and did not always
       drive pixels in the cycles right after a core reset, so a slice held in
       reset with ``scan_mode`` high survived (``--seed 3``).
     - low
     - The interface states when the block leaves reset in the capture mode.
       ``+test=core_reset`` ends in a capture phase with a reset in
       mid-traffic and a table built, swapped and looked up, and every
       directed run drives valid pixels in the three cycles after a reset.
     - ``+test=core_reset`` of both top testbenches.
   * - R3-7
     - Ten survivors of the top's draws with ``--seed 2`` and ``--seed 3``
       change nothing at the block's ports: slices released one or two edges
       early, a luma delay stage and ``stage_valid`` without reset,
       ``access_write`` loaded while idle, a clock gate held open or its test
       enable lost, a bit written past slice 2's last vertex, and two hue
       conversion bits that no grid color reaches. ``--seed 2`` therefore
       stays at 25 of 30, under the bar of 26.
     - low
     - None in the design. Each is argued line by line in the verification
       manual, the hue bits are shown unreachable by script, and the slice
       testbench catches the slice faults among them.
     - ``model/luma_blue_bit.py`` and ``model/hue_divisor_bit.py`` in ``make
       check-cases``, the slice testbench and its ``+clock_gates`` runs.
   * - R4-1
     - STATUS bit 6 existed only as a metal-only change of the release 1.1
       top, so the main line held two RTL versions, two top testbenches and
       two top layouts. A fix to the RTL would have needed a patch of a patch.
     - low
     - The RTL and the top testbench take the release 1.2 patches, byte for
       byte, and the ECO stage leaves the main line. The four faults of
       bit 6 are planted in the RTL itself. Tag v1.3 still builds the ECO.
     - ``make equiv-release-olivenite_lut`` against release 1.3's patched
       top (equal register by register), the four ``[[fault]]`` entries of
       ``signoff/olivenite_lut.toml``, and ``+case=bypass_active`` and
       ``+test=bypass_active`` in ``design.json``.
   * - R4-2
     - A four-state multiply gives X for any unknown operand bit, so a zero
       weight times the unknown step of a disabled qualifier (R3-1), and a
       zero weight times the vertex of a never-written buffer in the slice's
       lookup multiply on idle cycles, read X in every RTL simulation from X.
     - medium
     - The qualifier blend and the lookup multiply select zero when the
       weight is zero. The function is unchanged, and synthesis gives the
       slice 175 more synthesized cells (25,199 against 25,024 in sign-off's
       count, slice run 44 against slice run 42).
     - ``make equiv-release-lut_slice`` against release 1.3's slice (equal
       register by register), ``make check-four-state-olivenite_lut``
       (every run from X on the RTL and the netlists), and the slice
       testbench from X.
   * - R4-3
     - Each reset synchronizer picks between its reset pin and its own output
       on ``scan_mode``. A change of ``scan_mode`` within two clock edges of a
       reset release resets or releases the domain with no clock edge, which
       no check times.
     - low
     - The interface manual allows ``scan_mode`` to change only while the
       reset is low or from the second edge after its release. The RTL is
       unchanged.
     - ``+test=reg_reset`` runs ``reg_rst_n`` pulsed in capture mode, and two
       planted faults of the selector are caught. A change of ``scan_mode``
       near a release is not run.
   * - R4-4
     - The tree builder hung spare flops in a channel between two slices on
       a leaf of their own, driven by the smallest buffer 450 um away, whose
       clock ramped in 229 ps at typ against the limit of 150 ps (top run 43
       failed sign-off on it alone).
     - medium
     - After the tree, a leaf buffer that drives only spare flops more than
       250 um away is resized to the strongest buffer. Four leaves were
       resized in top run 45.
     - sign-off's ``clocks`` check in the release run (top run 45, worst
       clock slew 129.25 ps).
   * - DR-15
     - At 6.25 ns the select stage missed setup at the slow corner by
       0.146 ns on all 240 vertex registers of the block (release 1.4's
       layouts, run record *Timing at 160 MHz*). The macro's clock to DOUT,
       5.474 ns with the late derate, leaves too little of the period for
       the select, and after the derates the macros were clocked together
       with their vertex registers.
     - high
     - After the tree, each buffer's gate takes its clock from a node of the
       same polarity nearer the root, through a chain of sg13g2_buf_2 that
       clocks the macros 0.3 ns earlier at the slow corner, and its register
       branch gets the same delay back. The tree builder balances the
       registers only. The RTL is unchanged. The macro inputs give up the
       advance from their setup, and each moved gate's enable must meet the
       earlier edge.
     - Sign-off of ``lut_slice_160`` (slice run 49, release 2.0): the
       select stage at +0.135 ns at the slow corner, and every clock gating
       check met, the worst with +0.587 ns (hold at the fast corner, buffer
       0). The rebank record gives the select stage at 6.25 ns.
   * - DR-16
     - Macro 2's half-selected bits cross macro 1 to the shared channel,
       about 240 um. A straight TopMetal1 run of that length is about 27 fF,
       but the worst of these nets carried 124 fF in release 1.4.
     - medium
     - The global route counted one TopMetal1 track a gcell over the macros,
       109 across a column for about 128 crossing nets, because the 15%
       derate of the lower layers rounded 2.2 tracks down, and it sent
       the rest round the column ends on Metal5. TopMetal1 is no longer
       derated, so two tracks a gcell count there, and no TopMetal1
       edge overflows.
     - The slice run record *Slice clock tree and routing*, with the routed
       capacitance and length of macro 2's crossing nets before (slice run
       46: worst 180 fF and 819 um, 14 nets over 100 fF) and after (slice
       run 47: worst 155 fF and 872 um, 2 nets over 100 fF). Those two nets
       still went round the east end of column B. Release 2.1 bounds the
       routed length of the 60 select nets that cross a column, which the
       router then routes first: every one crosses straight, the worst at
       78 fF (run record *Area recovery after the 160 MHz grade*, slice run
       60).
   * - R5-1
     - At 6.25 ns the repairs of release 2.0 put some 1,700 cells into the
       slice that sign-off did not need. On release 1.4's routed slice, the
       flow's placement estimates read the qualifier units 0.65 ns and the
       macro inputs 0.72 ns slower than extraction, and the global-route
       estimates 0.25 ns, while the select stage agreed within 0.04 ns.
     - medium
     - The router makes its estimates from the kit's extraction rules at
       every stage, placement repair times the macros with their planned
       advance, and a repair after routing reads extracted parasitics scaled
       as sign-off scales them.
     - ``make cell-steps`` and sign-off of ``lut_slice_160`` in the release
       run of 2.1: 30,787 placed cells against 33,418, setup and hold met
       with their margins.
   * - R5-2
     - The database held a tenth of the technology LEF's via resistance,
       which extraction reads. The routed repair saw the broadcast net of
       ``rb_start`` 0.35 ns faster than sign-off, and sign-off found
       +0.065 ns against the +0.10 ns margin (slice run 57).
     - medium
     - ``layer_rc.tcl`` gives the database's cuts the LEF's resistance at
       every stage of both levels.
     - Slice run 59 (+0.162 ns at sign-off) and the release run.
   * - R5-3
     - The routed repair's sizing shrank cells on paths that met: an inv_4
       became an inv_1 in front of 104 fF, and the lookup missed by 0.150 ns
       once extracted (slice run 56).
     - medium
     - The routed repair sizes up only and keeps the setup margin in its
       hold repair.
     - Slice run 57 on, and the release run.
   * - DR-17
     - The plan cleared the rebuild gate's enable once the pass's last word
       had left the hue conversion (edge 1856 of a pass at two units). The
       chain color, the chain output line and the even-half register behind
       the gate are needed until the last write: the last even half is
       captured at edge 1869 and written at 1870, so words 611 to 614 of
       every pass were written with word 610's even half, a wrong white
       corner in slice 0.
     - high
     - The enable is ``running``, which rises on the edge that samples
       ``rb_start`` and falls on the edge that registers the last write. No
       separate enable register.
     - The slice testbench's runs ``+slice_id=0`` to ``+slice_id=3`` read
       every address of every rebuilt table back at weight 256 and count the
       exact lookups of words 610 to 614, and fail otherwise. With the
       enable cleared 14 edges early they fail on the white corner (products
       262144 229376 163840 against 262144 each) and with 1225 of 1230
       addresses exact. With ``+clock_gates`` the watch checks the rebuild
       gate's edges against the specification's list. The locked top cases
       pass bit-exact on the RTL and the netlists in the release run.
   * - DR-18
     - An enable of ``rb_start`` OR a register put the ``rb_start``
       broadcast (460 fF, +0.162 ns at 6.25 ns to its endpoint in slice run
       59) on a clock gating check with the gate's clock-to-output and the
       gated branch, estimated at -0.1 to -0.3 ns.
     - medium
     - The grid walkers stay on ``clk``, so no gated register needs the edge
       that samples ``rb_start``, and the enable is the local ``running``
       register.
     - Sign-off of ``lut_slice_160`` with every clock gating check met. The
       rebuild gate's check in slice run 79: setup +2.590 ns at the slow
       corner and +4.767 ns at the fast, hold +2.916 ns and +1.054 ns (run
       record *Rebuild clock gate*, with the 150 MHz figures).
   * - R6-1
     - The crossing nets of the select stage were found among the nets
       within four gates of a macro's read data. Placement repair put two
       inverters into one select path, and the net that crossed column B
       lay at the fifth gate, had no length bound and carried 82 fF over
       247 um of Metal4 and Metal5 (slice run 76).
     - medium
     - The search runs from the read data to the registers. It finds 61
       crossing nets in place of 55.
     - Slice run 79: the worst select net from macro 2 is 72 fF.
   * - R6-2
     - The slice testbench cannot see which registers sit behind the
       rebuild gate. A converter left on ``clk`` passes every run, because
       only its power changes.
     - medium
     - The flow check fails unless the gate clocks exactly the hue
       conversion's registers and the chain color, chain output line and
       even-half registers.
     - ``make flow-check-lut_slice``: 568 registers, 508 of them the
       converter's, in slice run 79. Seen to fail with one converter
       register moved to ``clk`` in a copy of the database, and on release
       2.1's database, which has no gate.
   * - R6-3
     - A lookup of the buffer that a pass writes takes the macro, and the
       pass's write in that clock is lost without an error. The buffer's
       assertion covers only the edge between a read and its second half.
     - low
     - None in the design: the specification forbids such a lookup. The
       slice testbench fails when its own stimulus gives one.
     - Not covered in the design. A bench copy that looked up the buffer
       being rebuilt failed with ``the bench gave a lookup of buffer 1 while
       a pass writes it``.
   * - R6-4
     - ``make final-lut_slice`` does not write the slice's views again when
       they exist, so a development top built after a new slice layout
       stood on the old views (top run 80).
     - low
     - None in the flow. ``make signoff`` and CI start empty and write the
       views with ``make views-lut_slice``, and a development build runs that
       target after each slice layout.
     - Top run 81 on slice run 79's views, and the release run.
   * - R7-1
     - Capture mode, both clocks at 40 ns: ``reg_rst_n`` 2.1 to 2.9
       ``reg_clk`` periods after a read of STAGED_EN was raised, after the
       core had taken it. The port accepted the next request at the third
       edge after the release, before the core's acknowledge of the cut read
       had crossed, and answered a read of CONTROL with 0x0000970E and a
       write with the same word.
     - high
     - The core shows an access under way through a third synchronizer,
       from the cycle in which it takes a request until its acknowledge has
       fallen, and after ``reg_rst_n`` the port accepts only on a sample
       taken at the fifth ``reg_clk`` edge after the release or later.
     - ``+test=reg_reset``: 100 cuts in capture mode at 40 ns with four
       phases of ``clk``, each followed by a request at the first edge after
       the release; on release 2.2's RTL 71 of them fail. The planted fault
       ``port_accept_before_core_idle`` fails the bench in sign-off's
       ``faults`` check.
   * - R7-2
     - ``rst_n`` low for 30 to 50 ns after a read's acknowledge had entered
       the ``reg_clk`` synchronizer. The core performed the read again on
       the reset state and rewrote ``read_data`` 33 ps after the ``reg_clk``
       edge that loaded ``reg_rdata`` from it.
     - high
     - The acknowledge and the core's request synchronizer have no reset, so
       an acknowledge raised before a core reset completes its transfer with
       its own read data and the access is not performed again. The core
       writes ``read_data`` only while its acknowledge is low.
     - ``+test=core_reset``: 40 cuts of a CONTROL read's acknowledge, 10 of
       which fail at the port on release 2.2's RTL. ``make
       check-register-watch`` binds a watch to ``register_port`` that fails
       if ``read_data`` changes from the acknowledge's arrival in the first
       synchronizer stage until the edge after ``reg_ack`` rises (39 of 40
       cuts on release 2.2's RTL).
   * - R7-3
     - ``rst_n`` asserted in the cycle in which the core presents a STAGED
       write to the macro. The asynchronous clear of the register core
       changed the macro's enable, write enable, address, data and mask
       between clock edges, and the macro could write another row.
     - high
     - The register core, the frame state and the rebuild sequencer take the
       synchronized core reset through ``reset_retime`` as a synchronous
       reset, so both qualifier tables' inputs change only at ``clk`` edges.
     - ``+test=core_reset``: 17 cuts of STAGED writes, each followed by a
       read-back of all 128 staged words. ``make check-register-watch`` and
       ``check-register-watch-netlist`` bind a watch to both 64x64 macros
       that fails on any input change between rising edges of their clock
       (all 17 cuts on release 2.2's RTL and on its synthesized netlist).
       The read-back alone passes on release 2.2, because the macro model
       samples its inputs only at the edge.
   * - R7-4
     - A core reset in mid-pass clears the slices' rebuild controls
       asynchronously, so the write to a buffer's macros can go to another
       word.
     - low
     - None in the design. After a core reset no table is valid, a lookup's
       result reaches no output until a complete rebuild has been swapped
       in, and the other buffer is rebuilt in full before its next use.
     - Not covered by a test. The integration manual states it.
   * - R7-5
     - The table logic takes the core reset two ``clk`` edges late, so after
       power-up its flops hold random values until the third edge after the
       assertion. From a random start, the sequencer's check that a pass
       starts only after every slice is done fired at the first edge.
     - low
     - The table logic's checks wait while either reset is low. Without a
       power-on reset nothing can clear those flops sooner without an
       asynchronous clear, which is what R7-3 removes. No pixel output
       depends on them in that time, since the pixel path and the slices
       are in reset, and the power-up assertion of ``reg_rst_n`` holds the
       register port.
     - ``make check-start-state-olivenite_lut`` and
       ``check-four-state-olivenite_lut`` in the release run.
