Outline at RTL freeze
=====================

The first outline of 3340 x 2090 um was kept until both levels were routed. At RTL
freeze, ``make check-utilization`` on slice routing run 26 and top routing run
22 measured the whole block at 61.7%: 1,894,426 um2 of cells (scan, clock tree
and repair included) and 2,337,311 um2 of macros over a core of 6,863,970 um2.
The outline was then set from 62% as the specification derives (the height is
fixed by the slice's macro column): a die of 3321.52 x 2090 um (6.94 mm2) and
a slice of 3031.68 x 492.2 um (6316 sites). Both levels were rerun on it with
the same scripts (slice run 27, top run 26).

A width of 6315 sites was tried first. It passed every check at 61.9%, but the
slice's global route ended 96 tracks over capacity, 82 of them on TopMetal1,
against 51 in run 26. A probe at 6316 sites gave 54, so the difference is
placement noise rather than a cost of the width, and 6316 sites were kept.

============================  ===================  ===================
figure                        first (26, 22)       outline (27, 26)
============================  ===================  ===================
die (um)                      3340 x 2090          3321.52 x 2090
slice setup, func slow (ns)   +0.215               +0.224
slice hold, func fast (ns)    +0.067               +0.063
slice global-route overflow   51                   54
slice cell area (um2)         435,502              432,627
top setup, func slow (ns)     +0.268               +0.342
top hold, func fast (ns)      +0.071               +0.096
top cell area (um2)           152,420              149,044
whole block utilization       61.7%                61.8%
static drop, top VSS          0.066%               0.099%
============================  ===================  ===================

Setup and hold are sign-off's ``slack`` figures; the top's setup column is
the worst setup-type check, which moved from the reset recovery (+0.268 ns) to
the table read (+0.342 ns). The flat timing of the whole block, which missed
hold by 0.115 ns on input ports on the first outline, passes on the final one
(+0.207 ns setup, +0.021 ns hold at the fast corner). The scan shift, reset,
utilization, floorplan, flow, equivalence and 1024x64 checks pass on both
levels.

.. image:: pictures/olivenite_lut_routed.png
