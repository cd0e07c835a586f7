Register port and core reset
============================

Release 2.3 mends three faults of release 2.2 in the register port and in the
way the core reset meets it (review items R7-1 to R7-3). All three were in the
RTL. The slice does not change, and the top was laid out again with the flow
of release 2.2: constraints, limits, floorplan, outline, macros, pins, grid,
spares and settings are unchanged. No ECO or metal change was made, so no
ECO script is left behind by this change.

Faults and fixes
----------------

*Port acceptance after reg_rst_n.* The ``reg_clk`` domain took a low
synchronized acknowledge as proof that the core had finished the last
request. ``reg_rst_n`` clears that synchronizer, while the core can still
finish the access that the reset cut and raise its acknowledge up to about
three ``clk`` periods after the request register was cleared. In capture mode
the port accepted the next request at the third edge after the release and
took the stale acknowledge and read data as its answer. The core now drives
``core_busy``, a register that is high from the cycle in which it takes a
request until its acknowledge has fallen, and the port takes it through a
third synchronizer. After a reset the port counts six ``reg_clk`` edges and
accepts only on a busy sample taken at the fifth edge after the release or
later, which is past the three ``clk`` edges in which the core can still take
a withdrawn request while ``clk`` is at least as fast as ``reg_clk``.

*Read data across a core reset.* The core's acknowledge was cleared by
``rst_n``, so after a short reset it found the request still raised, performed
the read again on the reset state and rewrote ``read_data`` at the
``reg_clk`` edge that loaded ``reg_rdata``. The acknowledge and the core's
request synchronizer now have no reset. An acknowledge raised before a core
reset stays up until the request falls, the ``reg_clk`` side always takes it
with its own read data, and the access is not performed again. ``read_data``
is written only while the acknowledge is low.

*Table macro inputs at a core reset.* The register core's and the
sequencer's asynchronous clear changed the staged and active macros' enable,
write enable, address, data and mask between clock edges. The register core,
the frame state and the rebuild sequencer now take the synchronized core
reset through ``reset_retime`` (a second two-flop synchronizer) as a
synchronous reset. The sequencer's clock gate is open while that reset is
low. In the test modes ``scan_mode`` bypasses ``reset_retime``.

From a random start the sequencer's check that a pass starts only after
every slice is done fired at the first clock edge, before the retimed reset
had cleared the sequencer (every run of random seed 2 in ``make
check-start-state-rtl-olivenite_lut``). The checks of the three modules now
also wait while ``core_rst_n`` is low (review item R7-5).

Runs
----

Slice run 84 and top run 85 were made in the development build at 8 threads.
Slice run 84 is release 2.2's slice, built again, and sign-off gives the same
figures as slice run 82 (setup +0.430 ns at 6.666 ns, hold +0.118 ns, 15.742
mW, 434,450 um2 of cells, global route 4 / 3 tracks over, which DR-02 still
misses). Top run 85 is the first layout of the new RTL, and sign-off of
``olivenite_lut`` passed every check but ``record``, whose recorded figures
were release 2.2's.

=========================  ====================  ====================
figure, top                release 2.2 (run 83)  release 2.3 (run 85)
=========================  ====================  ====================
synthesized cells          4,517                 4,628
registers                  1,248                 1,256
placed cells               9,416                 9,757
cell area                  163,115 um2           164,321 um2
setup at 6.666 ns          +0.740 ns             +0.604 ns
hold, fast corner          +0.119 ns             +0.176 ns
timed endpoints            8,724                 8,363
power on the workload      79.94 mW              79.94 mW
global route, tracks over  1 / 1                 1
=========================  ====================  ====================

The eight new registers are the two stages of ``reset_retime``, the busy
register and its synchronizer, and the port's three-bit count. About 360
registers of the table logic lost their reset pin, so their recovery and
removal checks left the timed endpoints. The worst setup path at 6.666 ns is
now the recovery check of the core reset at a pixel-path register
(``u_core_reset.u_sync.q`` to ``u_delay.lookup_stage[10]``, +0.604 ns through
a chain of 20 buffers), which was not the worst in release 2.2. The
synchronous reset of the table logic meets with more slack.

Checks
------

Sign-off's ``bench`` passes 16 of 16 items with the new tests, and ``faults``
7 of 7 with the planted fault ``port_accept_before_core_idle``. ``make
check-register-watch`` passes its four runs on the RTL and fails all four on
release 2.2's RTL. ``make check-start-state-rtl-olivenite_lut`` passes 48 of
48, ``check-reset-x`` and ``check-scan`` pass (9 chains, 11,632 flops).
Coverage of the top's RTL is 99.74% of lines and 99.66% of branches: the one
arm not reached is the ``default`` of the register core's state, whose fourth
code no longer occurs. Mutants: 30 of 30 and 20 of 20.

Release run
-----------

The clean-checkout ``make signoff`` of commit c0f0442 (tag ``v2.3``) built
slice run 86 and top run 87, whose DEF files equal those of runs 84 and 85,
and passed every sign-off run and own check (run record *Sign-off*). At 6.25
ns the top's setup slack is +0.188 ns against +0.324 ns in release 2.2, on
the same recovery path of the core reset, and the flat timing of the whole
block is unchanged (+0.658 ns at 6.666 ns, +0.242 ns at 6.25 ns), because its
worst path lies in a slice. The flat capture setup fell from +5.365 ns to
+5.054 ns at 6.666 ns and from +4.949 ns to +4.638 ns at 6.25 ns.

Not run: the register port's acceptance edge at clock ratios other than the
bench's (6 and 6.4 in the functional mode, 1 in capture mode), and the
timing of a core reset's assertion against the table macros' inputs in a
timer (the synchronous reset makes it an ordinary path from
``u_table_reset``, which sign-off times).

