Sign-off
========

Release 1.1 was signed off from one clean clone of commit dff35d9, tagged
``v1.1``, with an empty home folder, 8 threads and the locked limits in reach,
so that ``lock`` was compared at both levels. ``make signoff NUM_CORES=8``
rebuilt both levels from the RTL (slice run 40, top run 40, whose layouts
equal slice run 29 and top run 38), wrote the views, and ran the project's own
checks. Its sign-off step had been given ``SIGNOFF_RECORD="--record
--release"``, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so neither level
was judged and the three checks that read sign-off's reports failed with it.
In the same build, the two runs that ``make signoff`` makes by default were
then started by hand, slice first, and the three checks after them:

::

  signoff run signoff/lut_slice.toml --record
  signoff run signoff/olivenite_lut.toml --record
  make check-ir-sum handoff check-handoff check-1024 NUM_CORES=8

The release bars were applied to the same build with ``signoff run
signoff/NAME.toml --release --out build/signoff/NAME.release``, the slice's
beside the top's recorded run and the top's after it. ``runs/signoff.csv`` is
the record that the two ``--record`` runs wrote and the release runs
compared. The whole took from 20:09 to 21:40, of which the flows were
11 minutes.

The slice's report:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  bench        8 of 8 items passed, 24 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  placement    3 of 3 items passed, 45 s
  PASS  antenna      1 of 1 items passed, 76 s
  PASS  grid         7 of 7 items passed, 80 s
  PASS  crossings    3 of 3 items passed, 92 s
  PASS  parasitics   3 of 3 items passed, 99 s
  PASS  electrical   19 of 19 items passed, 100 s
  PASS  macros       7 of 7 items passed, 101 s
  PASS  corners      12 of 12 items passed, 102 s
  PASS  slack        39 of 39 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 113 s
  PASS  equiv        6 of 6 items passed, 117 s
  PASS  mutants      2 of 2 items passed, 166 s
  PASS  clocks       10 of 10 items passed, 166 s
  PASS  constrained  19 of 19 items passed, 166 s
  PASS  exceptions   3 of 3 items passed, 167 s
  PASS  sdc          20 of 20 items passed, 167 s
  PASS  gatesim      10 of 10 items passed, 184 s
  PASS  power        3 of 3 items passed, 280 s
  PASS  routing      6 of 6 items passed, 325 s
  PASS  ir           2 of 2 items passed, 420 s
  PASS  lvs          10 of 10 items passed, 552 s
  PASS  rtl          7 of 7 items passed, 830 s
  PASS  drc          3 of 3 items passed, 1934 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lut_slice: 28 passed; not applicable: frozen, rebuilt, levels, go

The top's report, whose ``levels`` check reads the slice's passing run on the
same GDS and RTL:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    6 of 6 items passed, 6 s
  PASS  placement    3 of 3 items passed, 16 s
  PASS  crossings    7 of 7 items passed, 30 s
  PASS  antenna      1 of 1 items passed, 104 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 146 s
  PASS  electrical   19 of 19 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 149 s
  PASS  slack        48 of 48 items passed, 150 s
  PASS  corners      12 of 12 items passed, 151 s
  PASS  bench        14 of 14 items passed, 152 s
  PASS  macros       11 of 11 items passed, 180 s
  PASS  clocks       16 of 16 items passed, 180 s
  PASS  constrained  19 of 19 items passed, 180 s
  PASS  exceptions   3 of 3 items passed, 182 s
  PASS  sdc          23 of 23 items passed, 185 s
  PASS  coverage     3 of 3 items passed, 200 s
  PASS  gatesim      20 of 20 items passed, 275 s
  PASS  rtl          6 of 6 items passed, 315 s
  PASS  power        4 of 4 items passed, 315 s
  PASS  routing      6 of 6 items passed, 362 s
  PASS  ir           2 of 2 items passed, 696 s
  PASS  mutants      2 of 2 items passed, 733 s
  PASS  lvs          11 of 11 items passed, 789 s
  PASS  drc          3 of 3 items passed, 1184 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS olivenite_lut: 30 passed; not applicable: frozen, rebuilt, faults

The release runs:

::

  SIGNOFF PASS lut_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS olivenite_lut: 31 passed; not applicable: frozen, rebuilt, faults

At the release the slice's mutants are caught by its own testbench alone
(its extra bench with the clock-gate probes does not count there): 27 of 30,
and 19 of 20 in control logic. The top's bench catches 30 of 30 and 20 of
20.

The project's own checks on the same layouts:

=============================  ==================================================
check                          result
=============================  ==================================================
``make flow-check-LEVEL``      no router violation, no negative slack, every
                               spare group complete and tied at both levels
``make equiv-LEVEL``           both final netlists equivalent to the RTL
``make check-cases``           every generated test input equals the model's;
                               no grid color needs bit 0 of 29 * B
``make check-scan``            4 chains of 2,594 flops in the slice and 9 of
                               11,624 at the top shifted through as the scan
                               descriptions give them; 44 and 62 spare flops
                               exempt by name
``make check-reset-x``         no control output unknown after either reset
``make check-flat-timing``     ``func``: setup +0.222 ns (slow), hold +0.093 ns
                               (slow) and +0.061 ns (fast); ``shift`` and
                               ``capture``: setup +5.221 ns, hold as ``func``
``make check-capture-timing``  slice alone: setup +15.160 and +17.839 ns, hold
                               +0.093 and +0.061 ns; top on the slice's views:
                               setup +5.221 and +6.082 ns, hold +0.537 and
                               +0.168 ns (slow and fast)
``make check-utilization``     62.7% of the block (1,940,695 um2 of cells and
                               2,337,311 um2 of macros in 6,826,255 um2 of core)
``make check-power-sources``   the feed points match both layouts
``make check-ir-sum``          VDD 0.0676% + 0.1827% = 0.2503%, VSS 0.0612% +
                               0.1893% = 0.2504%, against 3%
``make handoff``               collected without running the flow; each GDS
                               equals the one sign-off judged
``make check-handoff``         36 fresh-timer sessions pass; worst difference
                               from sign-off 0.001 ns, from the project's SDC
                               0.007 ns
``make check-1024``            no RM_IHPSG13_1P_1024x64 in the kit or under
                               ``build/``
=============================  ==================================================

The GDS that sign-off read, as its reports record them, and the GDS in the
hand-off (``build/handoff/gds.sha256``):

==============  ==================================================================
level           sha256, signed off and handed off
==============  ==================================================================
lut_slice       ad444ddef59585a5b5289d71badf6a1713968eb245f40a8e07903f4a650c3b2e
olivenite_lut   8545efe6f8067aee18bd2f76da285a78c23e78f803213226b5907cbf6e91819b
==============  ==================================================================

Against release 1.0 (slice run 28, top run 28), from sign-off's figures:

================================  ==========  ==========
figure                            1.0         1.1
================================  ==========  ==========
slice setup, slow (ns)            +0.265      +0.209
slice hold, fast (ns)             +0.075      +0.037
slice cell area (um2)             432,464     443,450
slice power (mW)                  19.00       19.72
top setup, slow (ns)              +0.218      +0.512
top hold (ns)                     +0.078      +0.182
top cell area (um2)               144,130     166,894
whole block power (mW)            92.62       96.90
whole block utilization           61.7%       62.7%
static drop, VDD sum              0.2038%     0.2503%
================================  ==========  ==========

The slice lost setup and hold margin to its spare flops, which the clock tree
reaches across the rows (run record *Spare cells*). The top gained setup
because its estimates now price the vias of its reset tree as sign-off
extracts them, and hold because it is repaired 0.25 ns past zero (run record
*Flat timing across the hierarchy*). Not run: a second whole ``make signoff``
with the default settings from the start, which would have repeated the same
flows and runs in one command.
