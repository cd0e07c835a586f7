Release 1.2 ECO
===============

Release 1.2 adds STATUS bit 6, ``bypass_active`` (:doc:`../doc/interface`,
section "Bypass in effect"), as a metal-only change of the routed release 1.1
top. ``make eco-olivenite_lut`` starts from the top's final database as make
rebuilds it (top run 40), reads sign-off's parasitics of that layout at the
slow, typical and fast corners, and wires the patch from spare cells that
release 1.1 placed. No cell is added, removed, moved or resized, and the
slice does not change. ECO run 1 was made in the development build on top run
40's database. ECO run 2 is the release build, a clean checkout that rebuilt
top run 41 (the same DEF as top run 40) and gave the same ECO DEF as run 1.

The patch
---------

The RTL change (``eco/01_rtl.patch``) ORs ``frame_bypass | !table_valid`` of
``frame_control`` into bit 6 of the STATUS read value. Synthesis of the
patched RTL gives 4,502 cells against 4,494 for release 1.1.
``tools/eco_patch.tcl`` pairs each synthesized netlist with the routed
database by register names, with the router's own netlist update in a trial
that it undoes (``tools/README.rst`` gives the router's counts of both
trials). The trial with the frozen RTL shows only what the layout added (scan,
hold and repair buffers, spares): no gate comes. The trial with the patched
RTL adds gates and moves one gate input beyond that, and the script
writes the difference::

  eco: 3 cells, 1 moved pins, 1 freed cells

The difference is an inverter, an o21ai and a nand2 in place of the inverter
``_03895_``. In the routed netlist ``_00659_`` is the inverse of ``_00658_``,
the enables term of bit 6 (STAGED_EN and ACTIVE_EN reads), and feeds the
a22oi ``_03896_`` that loads ``read_data[6]`` or holds it. The patch drives
``_00659_`` with ``!_00658_ | (S & (frame_bypass | !table_valid))``, where S
(``_00610_``) is the STATUS select that bits 0 to 5 already use. The new term
therefore joins beside the register value, not on the path from the table
macros, which enters ``read_data`` through other gates. Its only endpoint is
``u_register_core.read_data[6]``.

Spares
------

``flow/olivenite_lut_eco/eco.tcl`` finds the spares by the name prefix
``spare_``, keeps those whose output is still open, and compares functions by
their Liberty output function over the same pin names. Each patch cell takes
the nearest spare of its function from the centre of the pins that it joins
(the drivers of its inputs, its loads, and spares already chosen), the cell
with most placed neighbours first. All three came from group g04:

==================  ========  ==================  ========  ================================================
spare               replaces  place (um)          distance  nets
==================  ========  ==================  ========  ================================================
spare_g04_inv_8     inverter  (129.12, 1294.65)   32.0 um   ``table_valid`` in, ``eco_spare_g04_inv_8_Y`` out
spare_g04_o21ai_1   o21ai     (149.52, 1290.87)   61.5 um   ``frame_bypass``, ``_00610_``, the inverter in
spare_g04_nand2_1   nand2     (142.08, 1290.87)   107.8 um  ``_00658_``, the o21ai in, ``_00659_`` out
==================  ========  ==================  ========  ================================================

The distance is Manhattan, from the spare's centre to the centre of the
points it joins. The nearest inverter of the group is the inv_8, which loads
``table_valid`` with 21.1 fF at its input against 5.3 fF for the inv_2 (slow
Liberty). Every input
of the three spares came off its tie net. The freed inverter ``_03895_`` stays
in place with its output open and its input on ``spare_g35_tielo_0_net``, the
nearest tie-low net, so that it no longer loads ``_00658_``. Spare check of
ECO run 1: ``spare check: 62 groups, 3 spares used, 0 faults in final.def``.

Routing
-------

The edit ran between ``global_route -start_incremental`` and
``-end_incremental``. Eleven nets changed pins: the two new nets, the five
signal nets that the patch reads or drives (``_00610_``, ``_00658_``,
``_00659_``, ``frame_bypass``, ``table_valid``) and four tie nets
(``spare_g04_tielo_0_net`` to ``_2_net`` and ``spare_g35_tielo_0_net``).
Their wires were destroyed and routed again, and the detailed router cleared
five violations of its first pass in the second::

  eco: 11 nets touched
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  eco: 0 routing violations

Sign-off's ``frozen`` check counts 15 nets rerouted, against the goal of at
most 22 (each changed net and one neighbour). The four neighbours that the
router moved are ``_00955_``, ``_00979_``, ``net3791`` and ``net6461``, read
from a comparison of the two DEF files. The layers that changed were read
from a run of ``--only frozen`` on a copy of the configuration that listed
every layer (ECO run 1)::

  fail layer/Metal1: 7 changes: _00658_ (Via1_YY new at 153.12 1437.66), _00659_ (Via1_YY new at 142.08 1291.92), ...
  fail layer/Metal2: 15 changes: _00610_ (Via2_YX new at 144.48 1369.62), _00658_ (Via1_YY new at 153.12 1437.66), ...
  fail layer/Metal3: 14 changes: ...
  fail layer/Metal4: 3 changes: _00658_ (Via3_XY new at 144.48 1338.96), _00659_ (Via3_XY new at 143.04 1397.76), spare_g35_tielo_0_net (...)
  pass layer/Via4: 0 changes
  pass layer/Metal5: 0 changes
  pass layer/TopVia1 ... layer/TopMetal2: 0 changes

So Metal1 to Metal4 and Via1 to Via3 changed, and the configuration holds
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 (the grid's straps
among them) as released. The picture shows only the 11 nets' wires, over the
register core between x = 104 and 212 um and y = 1267 and 1573 um.

.. image:: pictures/olivenite_lut_eco.png
   :width: 240

Timing
------

``make patch-timing-olivenite_lut_eco`` times the paths through the patch's
join pin (``_03896_/A2``) and the worst path into every ``read_data``
register, with sign-off's parasitics of each layout and the SDC's 5% OCV::

  release top  slow max patch     2.511 from u_register_core.state[1] to read_data[6]
  release top  slow max read_data 0.512 from u_tables.u_active.u_macro to read_data[1]
  ECO          slow max patch     1.683 from u_register_core.access_write to read_data[6]
  ECO          slow max read_data 0.512 from u_tables.u_active.u_macro to read_data[1]
  ECO          fast min patch     0.466 from u_frame_control.frame_bypass to read_data[6]

Bit 6's path loses 0.83 ns to the three gates and their wires to group g04
and keeps 1.68 ns of setup slack at the slow corner. The read path from
the table macros, the top's tightest in ``clk``, is unchanged.

Before and after
----------------

Figures of sign-off at the slow corner unless named, release top from top run
40 and ECO from ECO run 1:

============================  ======================  ======================
figure                        release top             ECO
============================  ======================  ======================
setup slack, func             +0.5119 ns              +0.5120 ns
hold slack, slow / fast       +0.5355 / +0.1819 ns    +0.5356 / +0.1819 ns
reset recovery                +0.931 ns               +0.931 ns
bit 6 path, setup slow        +2.511 ns               +1.683 ns
bit 6 path, hold fast         +0.384 ns               +0.466 ns
power on the workload         96.897 mW               96.896 mW
placed cells                  9,797                   9,797
wire length                   1,031,831 um            1,032,461 um
vias                          72,575                  72,632
static drop, worse rail       0.1893%                 0.1893%
router violations, DRC        0, 0                    0, 0
antenna                       0 nets                  0 nets
============================  ======================  ======================

Before the patch bit 6's path ran through the freed inverter, so its slack
is that of the enables term alone. Power is 0.8 uW lower after the ECO.

On the way
----------

* The router's netlist update alone would have taken back the scan chains,
  the hold and repair buffers and the spares, which synthesis never saw
  (2,052 cells go and 1,273 come in the trial with the frozen RTL). The patch
  is therefore the difference of two trials.
* The first edit stopped at ``ODB-0369`` (the spares are dont_touch) and then
  at ``ODB-0372`` (so are their tie nets), and a net between two patch cells
  did not yet exist. The stage now lifts each flag for the one connection and
  creates the inner nets.
* The first sign-off of ECO run 1 ran with the release 1.1 testbench, and
  ``power`` and ``ir`` failed because their workload read STATUS as 0x41 where
  release 1.1 expects 0x01. The release 1.2 testbench (``eco/02_bench.patch``)
  fixed that. Sign-off's mutants then drew none of the new lines, so four
  faults of the new logic stand in the configuration (:doc:`../doc/verification`).
* Without a row in ``runs/signoff.csv`` the configuration's ``record`` check
  failed. ``make signoff`` records it before the release bars.
* The spare check first failed on ``spares_used.txt``, which named the patch
  cells where the check reads nets.

Not checked: the hand-off LEF of the ECO top is byte for byte the release
top's, and its Liberty views differ from the release top's by at most 6 ps.
They are read back only by ``make check-handoff``, against sign-off's figures.
