Sign-off
========

Release 2.5
-----------

Release 2.5 changes only documents, and was signed off from one clean clone
of commit 5794ee7, tagged ``v2.5``, with an empty home folder and the locked
limits in reach, so that ``lock`` was compared in all four configurations.
``make signoff`` ran as committed, started once with no variable added at
00:16 UTC, and ended after 52 minutes with::

  make signoff: every check passed

It built slice run 91 and top run 92, whose final DEF files equal those of
release 2.4 (runs 89 and 90) byte for byte. A comparison of the hand-off GDS
files with release 2.4's in KLayout's layout diff found no difference in
geometry, and the SPEF files differ only in their date line. The four
``--record`` runs wrote the same ``runs/signoff.csv`` as release 2.4, and
the log of the build differs from release 2.4's only in run times and memory
figures, so every figure of the section below holds for release 2.5.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``lut_slice_160``, recorded                 SIGNOFF PASS lut_slice_160: 28 passed
``olivenite_lut``, recorded                 SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_160``, recorded             SIGNOFF PASS olivenite_lut_160: 30 passed
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``lut_slice_160``, release                  SIGNOFF PASS lut_slice_160: 29 passed
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 32 passed
``olivenite_lut_160``, release              SIGNOFF PASS olivenite_lut_160: 31 passed
own checks at both periods                  every one passed
==========================================  ===========================================

Release 2.4
-----------

Release 2.4 was signed off from one clean clone of commit 8e5bddf, tagged
``v2.4``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in all four configurations. ``make signoff`` ran as
committed, started once with no variable added at 22:46 UTC, and ended after
50 minutes with::

  make signoff: every check passed

It built slice run 89 and top run 90, whose final DEF files equal those of
the development runs 84 and 88 byte for byte. The slice's DEF is release
2.2's layout built again.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``lut_slice_160``, recorded                 SIGNOFF PASS lut_slice_160: 28 passed
``olivenite_lut``, recorded                 SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_160``, recorded             SIGNOFF PASS olivenite_lut_160: 30 passed
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``lut_slice_160``, release                  SIGNOFF PASS lut_slice_160: 29 passed
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 32 passed
``olivenite_lut_160``, release              SIGNOFF PASS olivenite_lut_160: 31 passed
own checks at both periods                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` holds the figures that the four ``--record`` runs wrote
and the release runs compared. The mutant draws at the release bars caught
28 of 30 and 19 of 20 in the slice and 30 of 30 and 20 of 20 at the top.
The ``faults`` check caught all 8 planted faults. Coverage was 100% of lines
and branches in the slice and 99.74% of lines and 99.66% of branches at the
top, where the one arm not reached is the ``default`` of the register core's
state, a code that no input reaches.

======================  ==========  ==========  ===============  ===============
figure                  lut_slice   lut_slice   olivenite_lut    olivenite_lut
                                    _160                         _160
======================  ==========  ==========  ===============  ===============
period                  6.666 ns    6.25 ns     6.666 ns         6.25 ns
setup slack             +0.430 ns   +0.222 ns   +0.750 ns        +0.334 ns
hold slack              +0.118 ns   +0.118 ns   +0.139 ns        +0.139 ns
power on the workload   15.74 mW    16.79 mW    79.91 mW         85.22 mW
throughput              n/a         n/a         149.37 Mpixel/s  159.32 Mpixel/s
static drop, VDD        0.076%      0.081%      0.168%           0.179%
clock slew, worst       80.5 ps     80.5 ps     96.1 ps          96.1 ps
placed cells            30,544      30,544      9,526            9,526
synthesized cells       25,484      25,484      4,628            4,628
======================  ==========  ==========  ===============  ===============

The top's worst setup path at both periods is a read of the staged table into
the register core's ``read_data``, and its worst hold figure is the removal
check of ``reg_rst_n`` at the port reset synchronizer in the shift mode at the
fast corner (run record *Register port ready through a core reset*).

The own checks ran in the same build:

* flow checks of both levels (0 router violations; the slice's global route
  4 tracks over at the first route and 3 after each repair, listed in
  ``signoff/pending``), and equivalence of each level's final netlist with
  its RTL (EQUIVALENT for each);
* ``check-cases``, ``check-reset-x``, and the scan shift through every chain
  of the slice (4 chains, 2,594 flops) and of the block (9 chains, 11,632
  flops);
* flat timing in func, shift and capture at slow and fast, worst setup
  +0.658 ns at 6.666 ns and +0.242 ns at 6.25 ns, hold +0.151 ns slow and
  +0.115 ns fast at both, and capture timing of each level alone at both
  periods (flat capture setup +5.010 ns and +4.594 ns);
* utilization (62.1% of the whole block), feed points, and the IR sum at each
  grade (VDD 0.2439% and 0.2602%, VSS 0.3115% and 0.3322%, against 3%);
* the spare check of both levels (52 and 62 groups, 0 spares used, 0 faults);
* the start-state and four-state checks of the top (48 of 48 and 12 of 12 on
  the RTL and on the netlists) and of the slice (netlists 20 of 20 and 5 of
  5, RTL 15 of 20 with the 5 listed misses of seed 3, and 5 of 5 from X), the
  slice's clock gate runs (netlist 16 of 16, RTL 12 of 16 with 4 listed
  misses), and ``check-register-watch`` (RTL 4 of 4, netlists 2 of 2);
* ``make timing-groups`` and ``make power-groups`` at both periods, ``make
  cell-steps``, ``make handoff`` and ``make check-handoff`` at both grades
  (36 runs, slack within 0.010 ns of sign-off and of the project's SDC), and
  ``make check-1024``.

Release 2.3
-----------

Release 2.3 was signed off from one clean clone of commit c0f0442, tagged
``v2.3``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in all four configurations. ``make signoff`` ran as
committed, started once with no variable added at 19:16 UTC, and ended after
55 minutes with::

  make signoff: every check passed

It built slice run 86 and top run 87, whose final DEF files equal those of
the development runs 84 and 85 byte for byte. The slice's DEF is release
2.2's layout built again.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``lut_slice_160``, recorded                 SIGNOFF PASS lut_slice_160: 28 passed
``olivenite_lut``, recorded                 SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_160``, recorded             SIGNOFF PASS olivenite_lut_160: 30 passed
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``lut_slice_160``, release                  SIGNOFF PASS lut_slice_160: 29 passed
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 32 passed
``olivenite_lut_160``, release              SIGNOFF PASS olivenite_lut_160: 31 passed
own checks at both periods                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` holds the figures that the four ``--record`` runs wrote
and the release runs compared. The mutant draws at the release bars caught
28 of 30 and 19 of 20 in the slice and 30 of 30 and 20 of 20 at the top.
Coverage was 100% of lines and branches in the slice and 99.74% of lines
and 99.66% of branches at the top, where the one arm not reached is the
``default`` of the register core's state, a code that no input reaches.

======================  ==========  ==========  ===============  ===============
figure                  lut_slice   lut_slice   olivenite_lut    olivenite_lut
                                    _160                         _160
======================  ==========  ==========  ===============  ===============
period                  6.666 ns    6.25 ns     6.666 ns         6.25 ns
setup slack             +0.430 ns   +0.222 ns   +0.604 ns        +0.188 ns
hold slack              +0.118 ns   +0.118 ns   +0.176 ns        +0.176 ns
power on the workload   15.74 mW    16.79 mW    79.94 mW         85.25 mW
throughput              n/a         n/a         149.37 Mpixel/s  159.32 Mpixel/s
static drop, VDD        0.076%      0.081%      0.158%           0.168%
clock slew, worst       80.5 ps     80.5 ps     68.5 ps          68.5 ps
placed cells            30,544      30,544      9,757            9,757
synthesized cells       25,484      25,484      4,628            4,628
======================  ==========  ==========  ===============  ===============

The top's worst setup path at both periods is the recovery check of the core
reset at a pixel-path register (run record *Register port and core reset*).

The own checks ran in the same build:

* flow checks of both levels (0 router violations; the slice's global route
  4 tracks over at the first route and 3 after each repair, listed in
  ``signoff/pending``), and equivalence of each level's final netlist with
  its RTL (EQUIVALENT for each);
* ``check-cases``, ``check-reset-x``, and the scan shift through every chain
  of the slice (4 chains, 2,594 flops) and of the block (9 chains, 11,632
  flops);
* flat timing in func, shift and capture at slow and fast, worst setup
  +0.658 ns at 6.666 ns and +0.242 ns at 6.25 ns, hold +0.151 ns slow and
  +0.115 ns fast at both, and capture timing of each level alone at both
  periods (flat capture setup +5.054 ns and +4.638 ns);
* utilization (62.1% of the whole block), feed points, and the IR sum at each
  grade (VDD 0.2336% and 0.2492%, VSS 0.2956% and 0.3153%, against 3%);
* the spare check of both levels (52 and 62 groups, 0 spares used, 0 faults);
* the start-state and four-state checks of the top (48 of 48 and 12 of 12 on
  the RTL and on the netlists) and of the slice (netlists 20 of 20 and 5 of
  5, RTL 15 of 20 with the 5 listed misses of seed 3, and 5 of 5 from X), the
  slice's clock gate runs (netlist 16 of 16, RTL 12 of 16 with 4 listed
  misses), and ``check-register-watch`` (RTL 4 of 4, netlists 2 of 2);
* ``make timing-groups`` and ``make power-groups`` at both periods, ``make
  cell-steps``, ``make handoff`` and ``make check-handoff`` at both grades
  (36 runs, slack within 0.010 ns of sign-off and of the project's SDC), and
  ``make check-1024``.

Release 2.2
-----------

Release 2.2 was signed off from one clean clone of commit 615a3dd, tagged
``v2.2``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in all four configurations. ``make signoff`` ran as
committed, started once with no variable added at 08:31 UTC, and ended at
10:01 UTC (90 minutes) with::

  make signoff: every check passed

It built slice run 82 and top run 83, whose final DEF files equal those of
the development runs 79 and 81 byte for byte.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``lut_slice_160``, recorded                 SIGNOFF PASS lut_slice_160: 28 passed
``olivenite_lut``, recorded                 SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_160``, recorded             SIGNOFF PASS olivenite_lut_160: 30 passed
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``lut_slice_160``, release                  SIGNOFF PASS lut_slice_160: 29 passed
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 32 passed
``olivenite_lut_160``, release              SIGNOFF PASS olivenite_lut_160: 31 passed
own checks at both periods                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` holds the figures that the four ``--record`` runs wrote
and the release runs compared. The mutant draws at the release bars caught
28 of 30 and 19 of 20 in the slice and 30 of 30 and 20 of 20 at the top, and
coverage was 100% of lines and branches at both levels.

======================  ==========  ==========  ===============  ===============
figure                  lut_slice   lut_slice   olivenite_lut    olivenite_lut
                                    _160                         _160
======================  ==========  ==========  ===============  ===============
period                  6.666 ns    6.25 ns     6.666 ns         6.25 ns
setup slack             +0.430 ns   +0.222 ns   +0.740 ns        +0.324 ns
hold slack              +0.118 ns   +0.118 ns   +0.119 ns        +0.119 ns
power on the workload   15.74 mW    16.79 mW    79.94 mW         85.25 mW
throughput              n/a         n/a         149.37 Mpixel/s  159.32 Mpixel/s
static drop, VDD        0.076%      0.081%      0.173%           0.184%
clock slew, worst       80.5 ps     80.5 ps     68.6 ps          68.6 ps
placed cells            30,544      30,544      9,416            9,416
synthesized cells       25,484      25,484      4,517            4,517
======================  ==========  ==========  ===============  ===============

The own checks ran in the same build:

* flow checks of both levels against the constraints of each grade (0
  router violations; the slice's global route 4 tracks over at the first
  route and 3 after each repair, listed in ``signoff/pending``; the rebuild
  gate clocking its 568 registers; the macro clock advance at least 0.451 ns
  against the 0.4 ns that placement assumed), and equivalence of each level's
  final netlist with its RTL (EQUIVALENT for each);
* ``check-cases``, ``check-reset-x``, and the scan shift through every chain
  of the slice (4 chains, 2,594 flops) and of the block (9 chains, 11,624
  flops);
* flat timing in func, shift and capture at slow and fast, worst setup
  +0.658 ns at 6.666 ns and +0.242 ns at 6.25 ns, hold +0.151 ns slow and
  +0.115 ns fast at both, and capture timing of each level alone at both
  periods (flat capture setup +5.365 ns and +4.949 ns);
* utilization (62.1% of the whole block), feed points, and the IR sum at each
  grade (VDD 0.2486% and 0.2652%, VSS 0.3069% and 0.3274%, against 3%);
* the spare check of both levels (52 and 62 groups, 0 spares used, 0 faults);
* the start-state and four-state checks of the top (48 of 48 and 12 of 12 on
  the RTL and on the netlists) and of the slice (netlists 20 of 20 and 5 of
  5, RTL 15 of 20 with the 5 listed misses of seed 3, and 5 of 5 from X), and
  the slice's clock gate runs (netlist 16 of 16, RTL 12 of 16 with 4 listed
  misses);
* ``make timing-groups`` and ``make power-groups`` at both periods, ``make
  cell-steps``, ``make handoff`` and ``make check-handoff`` at both grades
  (36 runs, slack within 0.010 ns of sign-off and of the project's SDC), and
  ``make check-1024``.

A first clean clone of commit 299604f, started at 06:53 UTC, built the same
layouts and passed all eight sign-off runs, but ``make signoff`` ended with::

  make signoff: failed: check-handoff, check-handoff GRADE=_160

The hand-off check times the hand-off again in a fresh timer, once with the
hand-off SDC and once with the project's SDC, and the project's SDC gave the
top 0.0111 ns less setup at the typical corner than the hand-off SDC
(tolerance 0.010 ns)::

  olivenite_lut func typ against the project's SDC: setup differs by -0.0111 ns, more than 0.010 ns

The project's SDC sets the pixel budgets against the register whose clock
arrives nearest the mean, through the sign-off procedures. Those leave
macros out of the mean only where the masters come from LEF. Over the
netlist in a plain timer the four slices and both SRAMs counted among clk's
1,231 registers, the mean came 4.1 ps lower than in sign-off's session over
1,225, and the nearest register was another one, 10.6 ps earlier than
sign-off's ``spare_g48_sdfrbpq_1``. The hand-off SDC, which holds sign-off's
choice, agreed with sign-off to 0.000 ns. The check now reads the project's
SDC back into openroad over the hand-off DEF and LEFs (commit e301f43), where
it agrees with the hand-off within 0.001 ns, and it still fails on a
hand-off SDC with 0.02 ns more setup uncertainty.

Release 2.1
-----------

Release 2.1 was signed off from one clean clone of commit 0f978fb, tagged
``v2.1``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in all four configurations. ``make signoff`` ran as
committed, started once with no variable added at 03:40 UTC, and ended at
05:01 UTC (81 minutes) with::

  make signoff: every check passed

It built slice run 64 and top run 65, whose final databases equal those of
the development runs 60 and 63 byte for byte, and ran the sign-off runs and
the own checks in the order of release 2.0.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``lut_slice_160``, recorded                 SIGNOFF PASS lut_slice_160: 28 passed
``olivenite_lut``, recorded                 SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_160``, recorded             SIGNOFF PASS olivenite_lut_160: 30 passed
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``lut_slice_160``, release                  SIGNOFF PASS lut_slice_160: 29 passed
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 32 passed
``olivenite_lut_160``, release              SIGNOFF PASS olivenite_lut_160: 31 passed
own checks at both periods                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` holds the figures that the four ``--record`` runs wrote
and the release runs compared. The mutant draws at the release bars caught
27 of 30 and 19 of 20 in the slice and 30 of 30 and 20 of 20 at the top, and
coverage was 100% of lines and branches at both levels.

======================  ==========  ==========  ===============  ===============
figure                  lut_slice   lut_slice   olivenite_lut    olivenite_lut
                                    _160                         _160
======================  ==========  ==========  ===============  ===============
period                  6.666 ns    6.25 ns     6.666 ns         6.25 ns
setup slack             +0.339 ns   +0.131 ns   +0.654 ns        +0.238 ns
hold slack              +0.104 ns   +0.104 ns   +0.185 ns        +0.185 ns
power on the workload   19.49 mW    20.79 mW    94.66 mW         100.95 mW
throughput              n/a         n/a         149.37 Mpixel/s  159.32 Mpixel/s
static drop, VDD        0.084%      0.090%      0.173%           0.185%
clock slew, worst       71.8 ps     71.8 ps     70.8 ps          70.8 ps
placed cells            30,787      30,787      9,494            9,494
synthesized cells       25,328      25,328      4,517            4,517
======================  ==========  ==========  ===============  ===============

The own checks ran in the same build:

* flow checks of both levels against the constraints of each grade (0
  router violations; the slice's global route with no overflow at the first
  route and after each repair; the macro clock advance at least 0.548 ns
  against the 0.4 ns that placement assumed), and equivalence of each level's
  final netlist with its RTL (EQUIVALENT for each);
* ``check-cases``, ``check-reset-x``, and the scan shift through every chain
  of the slice (4 chains, 2,594 flops) and of the block (9 chains, 11,624
  flops);
* flat timing in func, shift and capture at slow and fast, worst setup
  +0.707 ns at 6.666 ns and +0.291 ns at 6.25 ns, hold +0.231 ns slow and
  +0.108 ns fast at both, and capture timing of each level alone at both
  periods;
* utilization (62.2% of the whole block), feed points, and the IR sum at each
  grade (VDD 0.2578% and 0.2750%, VSS 0.2556% and 0.2726%, against 3%);
* the spare check of both levels (52 and 62 groups, 0 spares used, 0 faults);
* the start-state and four-state checks of the top (48 of 48 and 12 of 12 on
  the RTL and on the netlists) and of the slice (netlists 20 of 20 and 5 of
  5, RTL 15 of 20 with the 5 listed misses of seed 3, and 5 of 5 from X), and
  the slice's clock gate runs (netlist 16 of 16, RTL 12 of 16 with 4 listed
  misses);
* ``make timing-groups`` and ``make power-groups`` at both periods, ``make
  cell-steps``, ``make handoff`` and ``make check-handoff`` at both grades
  (36 runs, slack within 0.010 ns of sign-off), and ``make check-1024``.

Release 2.0
-----------

Release 2.0 was signed off from one clean clone of commit c4281cd, tagged
``v2.0``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in all four configurations. ``make signoff`` ran as
committed, started once with no variable added at 22:46 UTC, and ended at
00:07 UTC (81 minutes) with::

  make signoff: every check passed

It synthesized both levels against the 160 MHz constraints, laid out the
slice (slice run 49) and the top (top run 50), wrote their views one corner a
session from each grade's constraints, and ran at most three sign-off runs or
check sequences side by side: the recorded runs of the two slices together,
then each top beside its grade's slice, each release run after its recorded
run, and the own checks beside them.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``lut_slice_160``, recorded                 SIGNOFF PASS lut_slice_160: 28 passed
``olivenite_lut``, recorded                 SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_160``, recorded             SIGNOFF PASS olivenite_lut_160: 30 passed
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``lut_slice_160``, release                  SIGNOFF PASS lut_slice_160: 29 passed
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 32 passed
``olivenite_lut_160``, release              SIGNOFF PASS olivenite_lut_160: 31 passed
own checks at both periods                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` holds the figures that the four ``--record`` runs wrote
and the release runs compared. The top's six ``[[fault]]`` entries run in the
150 MHz configuration only, because they plant faults in the RTL that both
grades share, and the bench caught each. The mutant draws at the release bars
caught 27 of 30 and 19 of 20 in the slice and 30 of 30 and 20 of 20 at the
top, and coverage was 100% of lines and branches at both levels.

======================  ==========  ==========  ===============  ===============
figure                  lut_slice   lut_slice   olivenite_lut    olivenite_lut
                                    _160                         _160
======================  ==========  ==========  ===============  ===============
period                  6.666 ns    6.25 ns     6.666 ns         6.25 ns
setup slack             +0.551 ns   +0.135 ns   +0.710 ns        +0.294 ns
hold slack              +0.055 ns   +0.055 ns   +0.207 ns        +0.207 ns
power on the workload   19.88 mW    21.20 mW    97.27 mW         103.74 mW
throughput              n/a         n/a         149.37 Mpixel/s  159.32 Mpixel/s
static drop, VDD        0.092%      0.098%      0.178%           0.190%
clock slew, worst       52.6 ps     52.6 ps     131.6 ps         131.6 ps
placed cells            33,418      33,418      9,999            9,999
synthesized cells       25,328      25,328      4,517            4,517
======================  ==========  ==========  ===============  ===============

The own checks ran in the same build:

* flow checks of both levels against the constraints of each grade (0
  router violations), and equivalence of each level's final netlist with its
  RTL (EQUIVALENT for each);
* ``check-cases``, ``check-reset-x``, and the scan shift through every chain
  of the slice (4 chains, 2,594 flops) and of the block (9 chains, 11,624
  flops);
* flat timing in func, shift and capture at slow and fast, worst setup
  +0.558 ns at 6.666 ns and +0.142 ns at 6.25 ns, hold +0.095 ns slow and
  +0.059 ns fast at both, and capture timing of each level alone at both
  periods;
* utilization (63.9% of the whole block), feed points, and the IR sum at each
  grade (VDD 0.2698% and 0.2878%, VSS 0.2391% and 0.2550%, against 3%);
* the spare check of both levels (52 and 62 groups, 0 spares used, 0 faults);
* the start-state and four-state checks of the top (48 of 48 and 12 of 12 on
  the RTL and on the netlists) and of the slice (netlists 20 of 20 and 5 of
  5, RTL 15 of 20 with the 5 listed misses of seed 3, and 5 of 5 from X), and
  the slice's clock gate runs (netlist 16 of 16, RTL 12 of 16 with 4 listed
  misses);
* ``make timing-groups`` at both periods (run record *Timing at 160 MHz*),
  ``make handoff`` and ``make check-handoff`` at both grades, and ``make
  check-1024``.

Two earlier release runs did not pass. The first, of commit 8643786, ran its
recorded sign-off runs one after the other, and was stopped after the
slice's 150 MHz run had passed so that the two grades could run side by side;
one of its processes wrote into the next run's folder after the stop, so
that run was abandoned too and the next one started in a new folder. The
second, of commit 8dd0993, gave SIGNOFF PASS in seven of the eight runs and
passed every own check, but the 150 MHz top's release run failed ``record``::

  fail power_mw: 97.274, recorded as 102.56 (within 2.05)

The 150 MHz top's configuration named no slice report, so sign-off took the
newest one. In the recorded run that was the 160 MHz slice's, and the four
slices counted 21.20 mW each instead of 19.88 mW. Commit c4281cd names
``build/signoff/lut_slice/report.json`` for it.

Not run in this build: a second ``make signoff``.

Release 1.4
-----------

Release 1.4 was signed off from one clean clone of commit 368d313, tagged
``v1.4``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in both configurations. ``make signoff`` ran as
committed, started once with no variable added, and ended with::

  make signoff: every check passed
  real    34m24.384s

It synthesized both levels, laid out the slice (slice run 44) and the top
(top run 45) from the RTL, wrote their views one corner a session, and ran
sign-off in this order.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``olivenite_lut``, recorded, beside         SIGNOFF PASS olivenite_lut: 31 passed
the slice's release run
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
``olivenite_lut``, release, beside the      SIGNOFF PASS olivenite_lut: 32 passed
own checks
own checks                                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` holds the figures that the two ``--record`` runs wrote
and the release runs compared (``record`` 16 of 16 and 21 of 21 items). The
top's four ``[[fault]]`` entries, which plant faults of STATUS bit 6 in the
RTL, were each caught by the bench (``faults`` 4 of 4). The mutant draws at
the release bars caught 27 of 30 and 19 of 20 in the slice and 30 of 30 and
20 of 20 at the top, and coverage was 100% of lines and branches at both
levels.

======================  ===========  ==============
figure                  lut_slice    olivenite_lut
======================  ===========  ==============
setup slack             +0.2712 ns   +0.3530 ns
hold slack              +0.0492 ns   +0.1675 ns
power on the workload   19.72 mW     97.05 mW
placed cells            31,220       10,083
synthesized cells       25,199       4,502
DRC, router violations  0, 0         0, 0
======================  ===========  ==============

The own checks ran in the same build, beside the top's release run:

* flow checks of both levels (0 router violations) and equivalence of each
  level's final netlist with its RTL (EQUIVALENT for each);
* ``check-cases``, ``check-reset-x`` (RESET X PASS), and the scan shift
  through every chain of the slice (4 chains, 2,594 flops) and of the block
  (9 chains, 11,624 flops);
* flat timing in func, shift and capture at slow and fast, worst setup
  +0.280 ns and hold +0.051 ns slow and +0.064 ns fast, and capture timing
  of each level alone;
* utilization (62.9% of the whole block), feed points, and the IR sum (VDD
  0.2924%, VSS 0.2669% against 3%);
* the spare check of both levels (44 and 62 groups, 0 spares used, 0
  faults);
* the start-state check of the top: 48 of 48 RTL runs and 48 of 48 netlist
  runs from random seeds 1 to 3 and all ones, and its four-state check: 12 of
  12 netlist runs and 12 of 12 RTL runs from X, with no listed miss;
* ``make timing-160`` (run record *160 MHz grade*), ``make handoff`` and
  ``make check-handoff`` (18 of 18 views agree), and ``make check-1024``.

Not run in this build: a second ``make signoff``. The checks that came after
the release commit (the capture phase of ``+test=reg_reset`` and the checks
that the verification manual dates after release 1.4) were not part of it.

Release 1.3
-----------

Release 1.3 was signed off from one clean clone of commit 2ecf259, tagged
``v1.3``, with an empty home folder and the locked limits in reach, so that
``lock`` was compared in every configuration. ``make signoff`` ran as
committed, started once with no variable added, and ended with::

  make signoff: every check passed
  exit 0 after 5553 s

It rebuilt the slice and the release 1.1 top from the RTL (slice run 42 and
top run 42), wrote their views, applied the patches, made the ECO (ECO run 3)
and its views, and ran sign-off in this order. The DEF files of slice run
42, top run 42 and ECO run 3 equal those of slice run 41, top run 41 and ECO
run 2 of release 1.2, because release 1.3 changes only testbenches, tests,
checks and documents. A recorded run is ``signoff run signoff/NAME.toml
--record``, and a release run is ``signoff run signoff/NAME.toml --release
--out build/signoff/NAME.release``.

==========================================  ===========================================
step                                        verdict
==========================================  ===========================================
``lut_slice``, recorded                     SIGNOFF PASS lut_slice: 28 passed
``olivenite_lut``, recorded, beside         SIGNOFF PASS olivenite_lut: 30 passed
the slice's release run
``lut_slice``, release                      SIGNOFF PASS lut_slice: 29 passed
ECO stage and views                         3 spares used, 11 nets touched,
                                            0 routing violations
``olivenite_lut_eco``, recorded, beside     SIGNOFF PASS olivenite_lut_eco: 32 passed
the top's release run
``olivenite_lut``, release                  SIGNOFF PASS olivenite_lut: 31 passed
``olivenite_lut_eco``, release, beside      SIGNOFF PASS olivenite_lut_eco: 33 passed
the own checks
own checks                                  every one passed (below)
==========================================  ===========================================

``runs/signoff.csv`` is the record that the three ``--record`` runs wrote and
the release runs compared (``record`` 16, 21 and 21 of 21 items). The
recorded figures equal release 1.2's, so the file did not change. At the
release bars the mutants were 27 of 30 and 19 of 20 in the slice, and 30 of
30 and 20 of 20 at the top, both before and after the ECO. Coverage was 100%
of lines and branches at every level. The ECO's release run read the slice's
release report for its ``levels`` check.

The ECO's recorded report:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  structure    6 of 6 items passed, 13 s
  PASS  placement    3 of 3 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 68 s
  PASS  grid         7 of 7 items passed, 108 s
  PASS  crossings    7 of 7 items passed, 112 s
  PASS  parasitics   3 of 3 items passed, 117 s
  PASS  electrical   19 of 19 items passed, 120 s
  PASS  slack        48 of 48 items passed, 120 s
  PASS  bench        16 of 16 items passed, 121 s
  PASS  corners      12 of 12 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  clocks       16 of 16 items passed, 146 s
  PASS  constrained  19 of 19 items passed, 146 s
  PASS  exceptions   3 of 3 items passed, 147 s
  PASS  sdc          23 of 23 items passed, 148 s
  PASS  macros       11 of 11 items passed, 158 s
  PASS  frozen       13 of 13 items passed, 186 s
  PASS  coverage     3 of 3 items passed, 187 s
  PASS  gatesim      24 of 24 items passed, 315 s
  PASS  rtl          6 of 6 items passed, 316 s
  PASS  power        4 of 4 items passed, 353 s
  PASS  routing      6 of 6 items passed, 369 s
  PASS  ir           2 of 2 items passed, 706 s
  PASS  mutants      2 of 2 items passed, 755 s
  PASS  lvs          11 of 11 items passed, 788 s
  PASS  drc          3 of 3 items passed, 1180 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       4 of 4 items passed, 69 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS olivenite_lut_eco: 32 passed; not applicable: rebuilt, record

Its ``frozen`` items were ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and the layers Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes. Its goals::

  cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
  cells_resized 0 (at most 0), nets_rerouted 15 (at most 22)

and its four faults were each caught by the bench (``status_bit6_zero`` and
``bypass_active_table_inverted`` in ``case=workload``,
``bypass_active_frame_only`` in ``case=tetra``, ``bypass_active_control`` in
``case=registers``).

Main figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===========  ==============  ===============
figure                  lut_slice    olivenite_lut   olivenite_lut_eco
======================  ===========  ==============  ===============
setup slack             +0.2085 ns   +0.5119 ns      +0.5120 ns
hold slack, slow        +0.1214 ns   +0.5355 ns      +0.5356 ns
hold slack, fast        +0.0366 ns   +0.1819 ns      +0.1819 ns
power on the workload   19.72 mW     96.90 mW        96.90 mW
placed cells            30,976       9,797           9,797
synthesized cells       25,024       4,494           4,502
DRC, router violations  0, 0         0, 0            0, 0
======================  ===========  ==============  ===============

Own checks of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

In the same build, after the ECO's recorded run and beside its release run:

* flow checks of both levels, and equivalence of the slice, the release 1.1
  top and the ECO top with their RTL (the equivalence checker's verdict EQUIVALENT for each);
* ``check-cases`` (with the proofs for bit 0 and bit 3 of ``29 * B`` and for
  the hue divisor), ``check-reset-x`` (RESET X PASS), and the scan shift
  through every chain of the slice (4 chains, 2,594 flops) and of both tops
  (9 chains, 11,624 flops each);
* flat timing in func, shift and capture at slow and fast with either top,
  worst setup +0.222 ns and hold +0.093 ns slow and +0.061 ns fast, and
  capture timing of each level alone;
* utilization (62.7% of the whole block), feed points, and the IR sum with
  either top (VDD 0.2503%, VSS 0.2504% against 3%);
* the spare check of the ECO (62 groups, 3 spares used, 0 faults);
* the four-state check of the release 1.1 top: 10 of 10 netlist runs from X,
  1 of 10 RTL runs with 9 listed misses, 10 of 10 RTL runs with the macro
  words zero;
* the start-state check of the release top: 48 of 48 RTL runs and 48 of 48
  netlist runs from random seeds 1 to 3 and all ones, over 11,624 flops (77
  without reset), 17 latches and 6,272 macro words; and its four-state check:
  12 of 12 netlist runs from X, 1 of 12 RTL runs with 11 listed misses, 12 of
  12 RTL runs with the macro words zero;
* ``make handoff`` of the slice and the ECO top, whose GDS checksums equal
  those that sign-off recorded, and ``make check-handoff``: 36 runs within
  0.010 ns of sign-off and of the project's SDC;
* ``make check-1024``: no RM_IHPSG13_1P_1024x64 in the kit or under
  ``build/``.

Not run in this build: a second ``make signoff``, the hand-off of the release
1.1 top (``make handoff HANDOFF_TOP=olivenite_lut``), which the release 1.1
record covers, and the start-state check of the release 1.1 top's netlists.
