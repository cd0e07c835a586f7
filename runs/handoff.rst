Hand-off views
==============

``make handoff`` collects the routed layout, views, netlist, parasitics and
constraints of both levels in ``build/handoff/LEVEL/`` and reads them back
into a fresh OpenSTA session (``make check-handoff``). The figures below are
from the release run, where ``make signoff`` ran ``make handoff`` on a clean
checkout of commit cde6026 after the whole sign-off of both levels.

Constraints
-----------

The project's SDC files source the sign-off procedures and test
``SIGNOFF_MODE``, so a chip team's timer can't read them. Each hand-off SDC is
therefore written by ``write_sdc`` from the final database, once per mode,
with ``SIGNOFF_MODE`` set as sign-off sets it, ``clock_tree_built`` set, the
extracted parasitics of all three corners loaded and the clocks propagated.
The port budgets then carry the reference register that the sign-off
procedure picks. ``scripts/write_handoff_sdc.tcl`` repairs what the writer
changes:

=========================  ===========================================  ==========================================
setting                    as written                                   in the hand-off SDC
=========================  ===========================================  ==========================================
clocks, uncertainty        per clock, uncertainty on a bare clock name  ``[get_clocks {...}]``
propagated clocks          only if set in the session, which the        set before writing, so every clock is
                           project's SDC leaves to sign-off             propagated
derates                    equal cell and net derates folded into one   one line each for ``-cell_delay`` and
                           line without a type                          ``-net_delay``, early and late
case analysis              kept, per port                               unchanged
port delays                per port with ``-add_delay`` and             unchanged
                           ``-reference_pin``
bounds and hold paths      kept with ``-ignore_clock_latency``,         ``[get_ports {reg_rst_n rst_n}]``
                           several ports as a Tcl ``list``
driving cells              per port, naming the slow library once       library dropped
                           several corners are loaded
loads                      per port as ``-pin_load``                    unchanged
header                     comments with the writer and its libraries   dropped, ``set_units -time ns
                                                                        -capacitance pF`` added
=========================  ===========================================  ==========================================

The library in ``set_driving_cell`` was found by the check itself: the first
SDC written with three corners loaded stopped every typical and fast run with
``library 'sg13g2_stdcell_slow_1p08V_125C' not found``.

The hand-off SDC keeps one reference register for all corners, while sign-off
picks the register nearest the mean clock arrival at the one corner that it
reads. Written from the slow corner alone, the top's SDC gave 30 ps less
setup slack than the project's SDC at the fast corner, on an input port. With
all three corners loaded the procedure picks the register that stays nearest
the mean at every corner: ``u_register_core.access_wdata[4]`` for ``clk`` and
``u_register_port.hold_wdata[4]`` for ``reg_clk`` at the top, and
``g_unit[1].u_unit.distance[0][1]`` in the slice.

Netlist
-------

The flow's ``final.v`` leaves out the antenna diodes on the ports (108 in the
slice, 726 at the top), which the extracted SPEF still names. Read with
``final.v``, the slow SPEF gave 370 warnings at the slice and 5,018 at the top
(``instance ... not found``, ``net ... not found``), and each diode's pin load
was lost. The hand-off netlist is written from the final database without the
fill and decap cells only. Compared statement by statement, it holds every
statement of ``final.v`` and the diode instances, nothing else.

Check
-----

For each level, mode and corner, the check reads the kit's Liberty, the
hand-off netlist, Liberty and SPEF, and then the hand-off SDC, in a session of
its own. It fails on any warning while reading the hand-off's files, on any
object of the SDC that is not found, on a line that is not a plain SDC
command or that calls the sign-off procedures, on an ideal clock, and on any
``check_setup -verbose`` finding. A port whose only bound is a
``set_max_delay -from`` (``rst_n``, ``reg_rst_n``) is listed as a note. The
same session is then repeated with the project's SDC, with ``SIGNOFF_MODE``
set and the clocks propagated after it as at sign-off, and the worst setup
and hold slack of the two must agree within 0.010 ns. A run that does not
finish leaves no result, which fails the check.

::

  lut_slice.func.slow.handoff        PASS, 0 not found, 0 check_setup findings
    note: rst_n has no input delay, only set_max_delay -from
  olivenite_lut.func.fast.handoff    PASS, 0 not found, 0 check_setup findings
    note: reg_rst_n has no input delay, only set_max_delay -from
    note: rst_n has no input delay, only set_max_delay -from
  olivenite_lut.shift.fast.handoff   PASS, 0 not found, 0 check_setup findings
  hand-off check passed: 24 runs, slack within 0.010 ns of the project's SDC

Worst slack in ns with the hand-off SDC against the project's SDC, on the same
netlist and SPEF:

=============  =====  ======  ======  =======  ======  ======  ======
level          mode   corner  setup   project  diff    hold    diff
=============  =====  ======  ======  =======  ======  ======  ======
lut_slice      func   slow    0.248   0.248    +0.000  0.175   +0.000
lut_slice      func   typ     1.670   1.670    +0.000  0.118   +0.000
lut_slice      func   fast    2.146   2.146    +0.001  0.064   +0.000
lut_slice      shift  slow    15.218  15.218   +0.000  0.175   +0.000
lut_slice      shift  typ     17.097  17.097   +0.000  0.118   +0.000
lut_slice      shift  fast    18.146  18.146   +0.000  0.064   +0.000
olivenite_lut  func   slow    0.363   0.363    +0.000  0.212   +0.000
olivenite_lut  func   typ     2.164   2.165    -0.001  0.119   +0.000
olivenite_lut  func   fast    2.703   2.695    +0.008  0.058   +0.000
olivenite_lut  shift  slow    5.201   5.201    +0.000  0.212   +0.000
olivenite_lut  shift  typ     5.792   5.792    +0.000  0.119   +0.000
olivenite_lut  shift  fast    6.116   6.116    +0.000  0.058   +0.000
=============  =====  ======  ======  =======  ======  ======  ======

Hold agrees exactly. The small setup differences are input port paths,
where the two SDC files measure from different reference registers: the
hand-off SDC keeps one register for every corner, and the project's SDC picks
the one nearest the mean clock arrival at the corner that is read.

Before and after:

=========================================  ================  ================
figure                                     before            after
=========================================  ================  ================
SPEF warnings with the hand-off netlist    370 / 5,018       0 / 0
top func setup difference, typ / fast      +0.023 / -0.030   0.000 / +0.006
typical and fast runs of the check         stopped by the    pass
                                           library named in
                                           set_driving_cell
=========================================  ================  ================

The setup difference before was with the SDC written at the slow corner only.

The check was seen to fail on a copy of the hand-off
(``make check-handoff HANDOFF_DIR=build/handoff_check/bad
HANDOFF_CHECK_DIR=build/handoff_check/bad_check``) with one fault in each SDC:

=================================================  ==========================================================
fault                                              reported
=================================================  ==========================================================
slice func: input delay on a port ``lkp_bogus``    ``not found: Warning 366: lut_slice.func.sdc line 522,
                                                   port 'lkp_bogus' not found.``
slice shift: output delays of ``rb_done`` removed  ``check_setup: output port missing set_output_delay:
                                                   rb_done`` and ``unconstrained endpoint: rb_done``
top func: ``source /opt/signoff/sdc.tcl`` added    ``SDC line 2: source is no plain SDC command``
top shift: case analysis on ``scan_en`` removed    setup -10.981 ns against +5.162 ns, ``slack differs from
                                                   the project's SDC``
=================================================  ==========================================================

A first version of the make rule passed an empty SDC name to the project's
runs. They left no result and the check failed on each of them.

Layout flow
-----------

The earlier hand-off rule ran ``views-lut_slice`` every time. The slice's views
came out byte for byte the same, but with new dates, and the top's floorplan
step depends on those dates, so the first ``make handoff`` on the built
layouts restarted the top's layout flow from its first stage. Its
``6_final.odb``, DEF and netlist came out identical. The merged GDS files of
both levels were written again with other bytes, which were not compared
further. The rule now runs the flow only where a layout or view is
missing or older than its database, and a repeated ``make handoff`` leaves
``build/lut_slice`` and ``build/olivenite_lut`` untouched.

Not checked
-----------

* The ``.odb`` files are the layout tool's own databases, which OpenROAD
  can't read. The DEF is included for that reason.
* The three SPEF files are one nominal extraction of the flow's database,
  whose capacitance is scaled by 1.12, 1.0 and 0.88, with resistance
  unscaled and with the flow's cut resistances, a tenth of the technology
  LEF's. Sign-off extracts with the LEF's values. With the same netlist and
  SDC, a plain timer reads the slice's slow setup as +0.248 ns with the
  hand-off SPEF and +0.265 ns, sign-off's own figure, with sign-off's SPEF.
  At the top the hand-off views read the worst setup, the reset recovery
  path from ``u_core_reset.u_sync.q`` to ``u_delay.pixel_stage[7][21]``, as
  +0.363 ns against +0.218 ns at sign-off, because the reset tree is many
  vias deep. The views are therefore optimistic, and the item is open in
  ``signoff/pending``. Extracting the views with the LEF's values (top run
  29, run record *Sign-off*) made the hand-off SDC's single reference
  register read the top's fast setup 0.018 ns below the project's SDC, so
  that fix also needs a hand-off SDC for each corner.
* Only the worst setup and hold slack are compared. A constraint whose loss
  changes neither ``check_setup`` nor the worst slack would pass, for example
  the hold exception on ``rst_n``, which has no input delay. The writer
  itself fails if a kind of constraint of the source SDC is missing from its
  output.
* LEF, GDS and the Liberty models were copied, not checked against the
  layout.
* ``make handoff`` builds the top's views through the flow's finish target,
  which merged the top's GDS again from the same database in the release
  run, so the top's ``final.gds`` got new dates after the top's whole
  sign-off had read it.
