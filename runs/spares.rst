Spare cells
===========

Release 1.1 adds groups of spare cells to both levels for metal-only changes.
The groups and their spread are derived in the specification (section
*Floorplan*, *Spare cells*). ``flow/spares.tcl`` places them from the clock
tree step's pre-tree hook, after detailed placement. It samples the rows
every 10 um, leaves out macros, slices, hard blockages and fences, sets the
groups on the level's lattice, adds groups until every sample lies within
reach, ties the inputs, legalizes, and prints the count by type and the
farthest sample from a group. The slice chains it behind
``macro_clocks.tcl`` through ``flow/pre_cts.tcl``. Slice run 29 and top run
30 are the layouts below, built with ``make final-lut_slice views-lut_slice``
and ``make final-olivenite_lut``.

Placement
---------

The first top trial left groups in the channels up to 443 um from where
they were set. The top's channels carry soft blockages, and the legalizer
moved new cells out of them, outwards from the middle of the die (a group
set at x = 483.7 um came to rest at 268.8 um). Ten cells in the same channel
row stayed put, and with the soft blockages deleted the largest move fell
to 24 um. The script therefore lifts the soft blockages while it legalizes
the spares, puts them back with the same boxes, and sets every spare inside
one FIRM, so that the legalizations after the tree leave it there. The slice
has no soft blockage, so this changes nothing there.

A dont_touch register stops the tree builder, so the spare flops are left
free and their clock pins joined to ``clk`` before the tree is built. The
gates, tie cells and tie nets are dont_touch.

::

  slice  spares: 36 groups on the lattice, 8 added for reach
         spares: 44 groups, 660 cells, 9340.5 um2, farthest point 149.5 um from a group at (755.5, 489.5)
  top    spares: 8 groups on the lattice, 54 added for reach
         spares: 485 cells FIRM in 4 soft blockages
         spares: 62 groups, 930 cells, 13161.7 um2, farthest point 148.2 um from a group at (333.7, 512.2)

=================  ==========  ====
cell               lut_slice   top
=================  ==========  ====
sg13g2_inv_2       44          62
sg13g2_inv_8       44          62
sg13g2_buf_2       44          62
sg13g2_buf_8       44          62
sg13g2_nand2_1     44          62
sg13g2_nor2_1      44          62
sg13g2_a21o_1      44          62
sg13g2_o21ai_1     44          62
sg13g2_mux2_1      44          62
sg13g2_sdfrbpq_1   44          62
sg13g2_tielo       176         248
sg13g2_tiehi       44          62
all                660         930
=================  ==========  ====

The same counts were read from each level's ``6_final.odb`` by
``flow/spare_count.tcl``, which ``make flow-check-LEVEL`` now runs on every
database from the tree on. It checks that every group still holds one cell
of each type, that the gates and tie cells are dont_touch, and that every
input but a flop's clock is on a spare tie net. It failed, as it must, on
four copies of the slice's final database made for the purpose: one spare
resized to sg13g2_nand2_2, one spare input taken off its tie net, one spare
removed, and every spare removed.

::

  spare count: spare_g05 holds sg13g2_a21o_1 ... sg13g2_nand2_2 ... sg13g2_sdfrbpq_1
  spare count: spare_g05_nand2_1/A is not on a spare tie net
  spare count: 0 groups, 0 cells in 6_final.odb, 0 faults
  FAIL lut_slice: spare cells missing, resized or untied in .../6_final.odb

Results
-------

Both whole sign-off runs passed, on the layouts that carry the spares
(``signoff run signoff/lut_slice.toml -j 5 --record`` and ``signoff run
signoff/olivenite_lut.toml -j 6 --record``):

::

  SIGNOFF PASS lut_slice: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS olivenite_lut: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The figures of release 1.0 are sign-off's own, from the whole runs of slice
run 28 and top run 28 (``report.json`` of the release build). Slack is the
functional mode's unless the line names the shift mode.

================================  ==========  ==========  ==========  ==========
figure                            slice 28    slice 29    top 28      top 30
================================  ==========  ==========  ==========  ==========
placed cells                      30,270      30,976      8,184       8,647
cell area (um2)                   432,464     443,450     144,130     153,622
utilization                       67.09%      67.84%      91.03%      91.17%
setup, slow (ns)                  +0.265      +0.209      +0.218      +0.352
hold, slow (ns)                   +0.178      +0.121      +0.233      +0.241
setup, fast (ns)                  +2.042      +2.075      +2.664      +2.619
hold, fast (ns)                   +0.075      +0.037      +0.078      +0.091
setup, shift, slow (ns)           +15.213     +15.183     +5.186      +5.163
clock latency, slow (ns)          1.435       1.463       2.525       2.481
clock skew (ns)                   0.297       0.363       0.393       0.518
power (mW)                        19.00       19.72       92.62       96.29
clock power (mW)                  3.48        3.88        5.15        5.67
wire length (um)                  1,469,736   1,488,514   981,758     988,272
static drop                       0.066%      0.068%      0.142%      0.181%
================================  ==========  ==========  ==========  ==========

The slice grew by 706 cells and 10,986 um2, of which the spares are 660
cells and 9,341 um2. The rest is the tree's reach to the 44 spare flops and
repair. The top grew by 463 cells and 9,491 um2 with 930 spare cells and
13,162 um2 of spares, so its repair placed 467 fewer cells than in run 28.
``make check-utilization`` gives the outline's figure for the whole block as
62.5% (1,927,423 um2 of cells and 2,337,311 um2 of macros on 6,826,255 um2),
against 61.8% in the specification's outline table.

The spare flops cost timing margin in the slice. They sit in every part of
the rows, many far from the functional registers, and the tree that reaches
them spreads the arrivals: the slice's skew rose from 0.297 to 0.363 ns and
its fast hold slack fell from +0.075 to +0.037 ns, its slow setup from
+0.265 to +0.209 ns. Both still pass. The top gained setup margin on its
worst path, the reset recovery path into ``u_delay``, and its hold rose to
+0.091 ns. Power rose by 0.72 mW in each slice and 3.67 mW at the top
(slices included), mostly in the clock pins of the spare flops.

The slice's global route, listed as open under ``slice_global_route_overflow``,
moved from 32 tracks over at the first route and 12 after repair to 42 and
19:

::

  [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.
  [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.

The overflow stays on TopMetal1 over the macro edges (36 of the 42), where no
spare sits. The spares shift the placement and repair around it, which
moves the figure by about as much as the small trials of the slice's closure
record did. Detailed routing is clean at both levels (0 violations), and
the pending row gives the new figures.

What was run
------------

=============================================  ==============================================
command                                        result
=============================================  ==============================================
``make final-lut_slice views-lut_slice``       slice run 29, ``NUM_CORES=6``
``make final-olivenite_lut``                   top run 30 on run 29's views, ``NUM_CORES=1``
whole sign-off, both levels                    SIGNOFF PASS, 30 and 20 min
``make flow-check-LEVEL``                      passed, spares counted (44 and 62 groups)
``make check-floorplan-LEVEL``                 0 of 7 and 0 of 11 rules failed
``make early-LEVEL``                           PARTIAL, 3 of 3 passed at both levels
``make equiv-LEVEL``                           EQUIVALENT at both levels (``EQUIV_THREADS=1``)
``make check-utilization``                     measured, figures above
``make check-flat-timing``                     setup +0.222 ns, hold +0.056 ns, 0 unconstrained
``make check-scan``                            fails, on the spare flops alone
=============================================  ==============================================

``check-floorplan`` and ``early`` read the placed DEF, from before the clock
tree step that adds the spares. The early checks were therefore also run on
a DEF written from each level's ``4_cts.odb``, where the spares stand:
``constrained``, ``exceptions`` and ``sdc`` passed there too, so the spare
flops are clocked and leave no endpoint unconstrained.

``make check-scan`` stops before it shifts, because the spare flops are scan
flops on no chain. The chains are stitched after global placement, before
the spares exist. Shifting through the chains is therefore unchecked on these
layouts until the scan check exempts the ``spare_`` prefix:

::

  scan shift check FAILED
  build/lut_slice/final.v: 44 scan flops are on no chain, e.g. spare_g00_sdfrbpq_1, ...
  build/olivenite_lut/final.v: 62 scan flops are on no chain, e.g. spare_g00_sdfrbpq_1, ...

The whole runs were started with ``--record``, so their ``record`` check
wrote the figures to ``runs/signoff.csv`` and compared nothing. The hand-off
(``make handoff``, ``make check-handoff``), the feed-point checks, ``make
check-reset-x``, the release bars (``--release``) and ``make signoff`` from a
clean checkout were not run for these layouts.

Release
-------

The top of run 30 failed the flat timing once it was put on the slice's views
extracted as sign-off extracts them (top run 31): the tree that reached its
62 spare flops spread its registers and the pixel ports missed hold by
0.218 ns. The spare flops were kept. The top's tree is now held to 0.2 ns of
skew, and its hold is repaired 0.25 ns past zero (top run 38, run record
*Flat timing across the hierarchy*). The release build (slice run 40, top run
40) holds the same spares as runs 29 and 38, with the counts above, and
``make check-scan`` now exempts exactly the 44 and 62 spare flops by name and
shifts through every chain. Every check of the release run passed with them
(run record *Sign-off*).
