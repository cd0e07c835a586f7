Sign-off
========

``make signoff`` on a clean clone of commit c42087f, with an empty home
folder and 8 threads, rebuilt both levels from the RTL, ran the whole
sign-off at the slice and then at the top, and ran the project's own checks:
SIGNOFF PASS at both levels and "every check passed" in 36 min 51 s, with
the same figures as ``runs/signoff.csv``. The reports below are from the same
runs made in the working tree before it.

Both levels were signed off on the final outline, first the slice and then
the top, with the whole sign-off command (``signoff run signoff/LEVEL.toml
--record``) on the layouts that ``make final-lut_slice views-lut_slice
final-olivenite_lut`` builds from the committed files with 8 threads (slice
run 27, top run 26). A clean clone built by CI's command gave the same DEF
files byte for byte. The figures are in ``runs/signoff.csv``. The project's
own checks passed on the same layouts: ``make check-scan``, ``check-reset-x``,
``check-flat-timing``, ``check-utilization`` and ``check-1024``.

The slice's report (26 min 34 s):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  placement    3 of 3 items passed, 46 s
  PASS  bench        13 of 13 items passed, 53 s
  PASS  grid         7 of 7 items passed, 65 s
  PASS  crossings    3 of 3 items passed, 73 s
  PASS  macros       7 of 7 items passed, 84 s
  PASS  antenna      1 of 1 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 125 s
  PASS  parasitics   3 of 3 items passed, 129 s
  PASS  electrical   19 of 19 items passed, 132 s
  PASS  corners      12 of 12 items passed, 132 s
  PASS  slack        39 of 39 items passed, 133 s
  PASS  constrained  19 of 19 items passed, 205 s
  PASS  clocks       10 of 10 items passed, 207 s
  PASS  exceptions   3 of 3 items passed, 208 s
  PASS  sdc          20 of 20 items passed, 216 s
  PASS  gatesim      20 of 20 items passed, 293 s
  PASS  routing      6 of 6 items passed, 357 s
  PASS  power        3 of 3 items passed, 378 s
  PASS  mutants      2 of 2 items passed, 386 s
  PASS  ir           2 of 2 items passed, 424 s
  PASS  lvs          10 of 10 items passed, 502 s
  PASS  rtl          7 of 7 items passed, 779 s
  PASS  drc          3 of 3 items passed, 1589 s
  N/A   levels       no macro is a hardened block with a gds and no netlis
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not comp
  SIGNOFF PASS lut_slice: 28 passed; not applicable: frozen, rebuilt, leve

The top's report (16 min 7 s), whose ``levels`` check reads the slice's
passing run on the same GDS and RTL:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  structure    6 of 6 items passed, 8 s
  PASS  crossings    7 of 7 items passed, 22 s
  PASS  placement    3 of 3 items passed, 53 s
  PASS  antenna      1 of 1 items passed, 78 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  parasitics   3 of 3 items passed, 101 s
  PASS  bench        14 of 14 items passed, 104 s
  PASS  electrical   19 of 19 items passed, 104 s
  PASS  slack        48 of 48 items passed, 105 s
  PASS  corners      12 of 12 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 107 s
  PASS  constrained  19 of 19 items passed, 122 s
  PASS  clocks       16 of 16 items passed, 122 s
  PASS  exceptions   3 of 3 items passed, 123 s
  PASS  macros       11 of 11 items passed, 125 s
  PASS  sdc          23 of 23 items passed, 126 s
  PASS  gatesim      20 of 20 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 208 s
  PASS  rtl          6 of 6 items passed, 217 s
  PASS  routing      6 of 6 items passed, 239 s
  PASS  power        4 of 4 items passed, 252 s
  PASS  ir           2 of 2 items passed, 519 s
  PASS  mutants      2 of 2 items passed, 563 s
  PASS  lvs          11 of 11 items passed, 625 s
  PASS  drc          3 of 3 items passed, 962 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not comp
  SIGNOFF PASS olivenite_lut: 30 passed; not applicable: frozen, rebuilt, 

Main figures:

.. csv-table::
   :header: figure, lut_slice, olivenite_lut

   "setup slack, func slow (ns)", +0.224, +0.342
   "hold slack, worst corner (ns)", +0.063, +0.096
   "setup slack, shift slow (ns)", +15.41, +5.14
   "clock skew / port skew (ns)", 0.524 / 0.338, 0.568 / 0.436
   "clock slew at typical (ps)", 50.4, 59.3
   "static IR drop (%)", 0.055, 0.099
   "power on the workload (mW)", 18.1, 89.6 (whole block)
   "utilization (%)", 67.1, 91.1 (61.8 whole block)
   "router and DRC violations", 0 / 0, 0 / 0
   "throughput, latency", "149.37 Mpixel/s, 12 clocks", "149.37 Mpixel/s, 12 clocks"

Notes that the reports print and that stand as caveats:

* The static drop is computed with ideal supplies over every top-level pin
  shape of each rail (TopMetal1 at the slice, TopMetal2 at the top). The real
  bumps or pads are chosen at chip integration, so these figures are lower
  than the block will see there.
* Power is taken from activity without cell delays, so glitch power is left
  out.
* The macros are the kit's black boxes in ``drc`` and ``lvs``, and the density
  rules were not checked.
* The slice's mutant check passes with the slice testbench counted as an extra
  bench (27 of 30). The top's testbench alone catches 22 of 30 (73.3%), which
  is what binds at a release.
* ``rtl`` rests on 20,000 random cycles for 554 of 9,798 compare points of the
  slice (qualifier softness and excess registers), and the hue registers that
  synthesis simplified and the top's delay-line and product-sum registers are
  listed under ``[[retimed]]``, where the equivalence tool proves the netlist
  from reset.
