Sign-off
========

Release 1.0 was signed off from one clean clone of commit cde6026. ``make
signoff NUM_CORES=8``, run with an empty home folder, rebuilt both levels from
the RTL (slice run 28, top run 28), ran the whole sign-off at the slice and
then at the top, ran the project's own checks and built the hand-off views. It
ended with "make signoff: every check passed" after 78 min 24 s. The release
bars were then applied to the same build with ``signoff run
signoff/NAME.toml --release``. The figures are in ``runs/signoff.csv``, which
that run wrote.

The slice's report (``signoff run signoff/lut_slice.toml --record``):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  bench        8 of 8 items passed, 30 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  placement    3 of 3 items passed, 44 s
  PASS  grid         7 of 7 items passed, 60 s
  PASS  antenna      1 of 1 items passed, 81 s
  PASS  macros       7 of 7 items passed, 104 s
  PASS  crossings    3 of 3 items passed, 106 s
  PASS  parasitics   3 of 3 items passed, 129 s
  PASS  electrical   19 of 19 items passed, 131 s
  PASS  corners      12 of 12 items passed, 134 s
  PASS  slack        39 of 39 items passed, 134 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  gatesim      10 of 10 items passed, 194 s
  PASS  mutants      2 of 2 items passed, 224 s
  PASS  clocks       10 of 10 items passed, 226 s
  PASS  constrained  19 of 19 items passed, 226 s
  PASS  exceptions   3 of 3 items passed, 226 s
  PASS  sdc          20 of 20 items passed, 227 s
  PASS  power        3 of 3 items passed, 308 s
  PASS  routing      6 of 6 items passed, 416 s
  PASS  ir           2 of 2 items passed, 500 s
  PASS  lvs          10 of 10 items passed, 675 s
  PASS  rtl          7 of 7 items passed, 955 s
  PASS  drc          3 of 3 items passed, 2591 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compare
  SIGNOFF PASS lut_slice: 27 passed; not applicable: lock, frozen, rebuilt, l

The slice's ``lock`` check is N/A in that run only, because the locked
limits were not yet in reach of the clone when it started. The top's run and
both release runs below compared them and passed.

The top's report, whose ``levels`` check reads the slice's passing run on the
same GDS and RTL:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    6 of 6 items passed, 17 s
  PASS  placement    3 of 3 items passed, 26 s
  PASS  crossings    7 of 7 items passed, 36 s
  PASS  grid         7 of 7 items passed, 81 s
  PASS  antenna      1 of 1 items passed, 112 s
  PASS  parasitics   3 of 3 items passed, 173 s
  PASS  equiv        6 of 6 items passed, 174 s
  PASS  electrical   19 of 19 items passed, 179 s
  PASS  slack        48 of 48 items passed, 183 s
  PASS  bench        14 of 14 items passed, 184 s
  PASS  corners      12 of 12 items passed, 184 s
  PASS  macros       11 of 11 items passed, 204 s
  PASS  coverage     3 of 3 items passed, 206 s
  PASS  clocks       16 of 16 items passed, 220 s
  PASS  constrained  19 of 19 items passed, 220 s
  PASS  exceptions   3 of 3 items passed, 225 s
  PASS  sdc          23 of 23 items passed, 230 s
  PASS  rtl          6 of 6 items passed, 251 s
  PASS  gatesim      20 of 20 items passed, 251 s
  PASS  power        4 of 4 items passed, 280 s
  PASS  routing      6 of 6 items passed, 461 s
  PASS  ir           2 of 2 items passed, 930 s
  PASS  mutants      2 of 2 items passed, 937 s
  PASS  lvs          11 of 11 items passed, 1124 s
  PASS  drc          3 of 3 items passed, 1578 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compare
  SIGNOFF PASS olivenite_lut: 30 passed; not applicable: frozen, rebuilt, fau

The project's own checks on the same layouts:

=============================  ==================================================
check                          result
=============================  ==================================================
``make check-cases``           every generated test input equals the model's;
                               no grid color needs bit 0 of 29 * B
``make check-scan``            4 chains of 2,594 flops in the slice and 9 of
                               11,624 at the top shifted through
``make check-reset-x``         no control output unknown after either reset
``make check-flat-timing``     setup +0.271 ns (slow), hold +0.084 ns (fast) in
                               ``func``, +5.247 and +0.084 ns in ``shift``
``make check-utilization``     61.7% of the block (1,873,987 um2 of cells and
                               2,337,311 um2 of macros in 6,826,255 um2 of core)
``make check-power-sources``   the feed points match both layouts
``make check-ir-sum``          VDD 0.0650% + 0.1388% = 0.2038%, VSS 0.0659% +
                               0.1424% = 0.2083%, against 3%
``make handoff``               24 fresh-timer sessions pass (``runs/`` hand-off)
``make check-1024``            no RM_IHPSG13_1P_1024x64 in the kit (367 files)
                               or in 87 netlists, 15 DEF files, 46 databases
                               and 14 GDS files under ``build/``
=============================  ==================================================

The slice's release run (``signoff run signoff/lut_slice.toml --release``,
22 min 16 s with 4 threads), where only the slice's own testbench counts:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  crossings    3 of 3 items passed, 124 s
  PASS  placement    3 of 3 items passed, 150 s
  PASS  bench        8 of 8 items passed, 154 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  grid         7 of 7 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  macros       7 of 7 items passed, 345 s
  PASS  parasitics   3 of 3 items passed, 363 s
  PASS  electrical   19 of 19 items passed, 364 s
  PASS  corners      12 of 12 items passed, 366 s
  PASS  slack        39 of 39 items passed, 366 s
  PASS  antenna      1 of 1 items passed, 401 s
  PASS  power        3 of 3 items passed, 536 s
  PASS  exceptions   3 of 3 items passed, 572 s
  PASS  clocks       10 of 10 items passed, 572 s
  PASS  constrained  19 of 19 items passed, 572 s
  PASS  sdc          20 of 20 items passed, 572 s
  PASS  routing      6 of 6 items passed, 1021 s
  PASS  gatesim      10 of 10 items passed, 1113 s
  PASS  ir           2 of 2 items passed, 1140 s
  PASS  lvs          10 of 10 items passed, 1149 s
  PASS  drc          3 of 3 items passed, 1217 s
  PASS  mutants      2 of 2 items passed, 1305 s
  PASS  rtl          7 of 7 items passed, 1330 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS lut_slice: 29 passed; not applicable: frozen, rebuilt, levels,

The top's release run (``signoff run signoff/olivenite_lut.toml --release``,
24 min 49 s with 6 threads):

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    6 of 6 items passed, 12 s
  PASS  crossings    7 of 7 items passed, 28 s
  PASS  antenna      1 of 1 items passed, 44 s
  PASS  placement    3 of 3 items passed, 144 s
  PASS  grid         7 of 7 items passed, 146 s
  PASS  parasitics   3 of 3 items passed, 148 s
  PASS  electrical   19 of 19 items passed, 149 s
  PASS  equiv        6 of 6 items passed, 151 s
  PASS  slack        48 of 48 items passed, 151 s
  PASS  corners      12 of 12 items passed, 151 s
  PASS  clocks       16 of 16 items passed, 204 s
  PASS  constrained  19 of 19 items passed, 204 s
  PASS  exceptions   3 of 3 items passed, 205 s
  PASS  sdc          23 of 23 items passed, 207 s
  PASS  coverage     3 of 3 items passed, 330 s
  PASS  bench        14 of 14 items passed, 366 s
  PASS  macros       11 of 11 items passed, 369 s
  PASS  routing      6 of 6 items passed, 378 s
  PASS  power        4 of 4 items passed, 383 s
  PASS  rtl          6 of 6 items passed, 388 s
  PASS  gatesim      20 of 20 items passed, 632 s
  PASS  ir           2 of 2 items passed, 821 s
  PASS  lvs          11 of 11 items passed, 946 s
  PASS  drc          3 of 3 items passed, 1483 s
  PASS  mutants      2 of 2 items passed, 1485 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS olivenite_lut: 31 passed; not applicable: frozen, rebuilt, fau

Top run 29
----------

After the release run, the views were extracted once more with the
technology LEF's cut resistances (commit 152af8e), because the flow's
database prices each cut at a tenth of that and the hand-off views read the
top's reset recovery path 0.145 ns better than sign-off. A clean checkout of
that commit rebuilt the top on the new slice views (top run 29: setup
+0.392 ns, hold +0.089 ns) and ``make signoff`` ended with two failures:

* The top's whole sign-off stopped in ``mutants``: "the bench did not start:
  prlimit: failed to execute .../bench0/case=workload.sh: Text file busy".
  Every other check passed. The run was not repeated.
* ``make check-handoff`` failed on the top's ``func`` fast corner, where the
  hand-off SDC read setup 0.018 ns below the project's SDC (2.655 against
  2.672 ns). The hand-off SDC keeps one reference register for every corner,
  and on this layout that register sits further from the fast corner's mean
  clock arrival than the check's 0.010 ns allows.

The commit was reverted, so the release stays on the layouts and figures
above, and the optimism of its views is listed in ``signoff/pending``.

What the reports leave out
--------------------------

* The macros are the kit's black boxes in ``drc`` and ``lvs``, and density
  was not checked. At a release of over 10,000 cells sign-off does not run the
  kit's extra rules, which the whole sign-off runs and passes.
* The slice's ``rtl`` check compares the RTL with the final netlist, and 554
  of its 9,798 compare points rest on 20,000 random cycles rather than a
  proof. The equivalence tool proves both levels' netlists equal to the RTL in
  CI (``make equiv-LEVEL``).
* The gate-level runs have no cell delays, and power leaves out glitches.
* The slice's clock-gate probes run only in the extra bench, which a release
  does not count (``doc/verification.rst``).
* ``make handoff`` wrote the top's views, and through the flow's finish target
  that merged the top's GDS again from the same database, so the top's
  ``final.gds`` was rewritten with new dates after the top's whole sign-off had
  read it. The release run of the top read the rewritten file.
* The slice's global route ends 32 tracks over the router's derated capacity
  (``signoff/pending``, ``runs/`` slice closure).
* The views and the hand-off SPEF are optimistic on via-heavy nets, by up to
  0.145 ns on the top's reset recovery path (``signoff/pending``, the run
  record *Hand-off views*). Sign-off and ``make check-flat-timing`` extract
  with the technology LEF's values and are not affected.
