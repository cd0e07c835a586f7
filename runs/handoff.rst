Hand-off views
==============

``make handoff`` collects the routed layout, views, netlist, parasitics and
constraints of both levels in ``build/handoff/LEVEL/`` from the files that
sign-off judged, and ``make check-handoff`` reads them back into a fresh
OpenSTA session and compares the worst slack of every kind with sign-off's
report of the same layout. This record covers the change from one nominal
extraction of the flow's database to sign-off's own extraction, the SDC for
each mode and corner, and the checks on the GDS. Unless a line says
otherwise, the figures come from the rebuilt layouts of this change (slice
DEF ``fa13bfb4``, top DEF ``9e459267``) and from ``--only slack`` runs of
sign-off on them. The slice's whole sign-off of the same layout gives the
same slack items.

Parasitics
----------

Release 1.0 extracted the views' SPEF in the layout tool from the flow's
database, which prices each cut at a tenth of the technology LEF's
resistance. Sign-off sets every cut layer from the LEF (Cont 22, Via1 to
Via4 20, TopVia1 4 and TopVia2 2.2 ohm) and extracts the DEF with the kit's
rules, so a fresh timer with the hand-off read the top's reset recovery path
0.145 ns better than sign-off.

Three extractions were tried:

1. The cut resistances read from the derived kit's technology LEF, extraction
   still in the router. The top's reset recovery then read 0.064 ns worse than
   sign-off and the slice's setup 0.022 ns worse. The slice's SPEF held 4.6%
   more wire capacitance than sign-off's, with the total resistance within
   0.5%.
2. The router's extraction with sign-off's limits on resistor merging and
   coupling (tools, *Steps*). The slice's wire capacitance did not move.
3. ``scripts/extract_views.tcl`` in OpenROAD: the final DEF with the kit's
   LEFs, the cut layers set from the technology LEF (not typed in), one
   extraction with the kit's rules, and the slow, typ and fast SPEF written
   with ``*C_UNIT`` 1.12, 1 and 0.88, as sign-off writes them. The slice's
   slow SPEF equals sign-off's net for net in capacitance and resistance.

The third is now ``make views-LEVEL``. Each corner's Liberty view is written
from that SPEF in a session with that corner alone.

Because the slice's views feed the top's layout flow, every new set of views
restarted the top from its floorplan. Each extraction therefore has a top
layout of its own, and each was timed by its own sign-off run.

======================================  ===========  ============  ============
top layout, slice views                 top DEF      recovery      recovery
                                                     hand-off      sign-off
======================================  ===========  ============  ============
release 1.0, flow's cut resistances     645b13a4     +0.363 ns     +0.218 ns
extraction 1, LEF cuts in the router    e08c4af3     +0.328 ns     +0.392 ns
extraction 3, sign-off's extraction     9e459267     +0.2655 ns    +0.2655 ns
======================================  ===========  ============  ============

The recovery figures are the top's worst reset recovery check in the
functional mode at the slow corner, ``u_core_reset.u_sync.q`` into
``u_delay.pixel_stage[7][21]`` in release 1.0, into
``u_delay.pixel_stage[8][25]`` after extraction 1 and into
``u_front_end.in_rgb[5]`` now.

Constraints
-----------

The project's SDC files source the sign-off procedures and test
``SIGNOFF_MODE``, so a chip team's timer can't read them. Each hand-off SDC is
written by ``write_sdc`` from the final database with ``SIGNOFF_MODE`` set,
``clock_tree_built`` set, one corner's Liberty and SPEF loaded and the clocks
propagated. ``scripts/write_handoff_sdc.tcl`` then makes it plain SDC: derates
on one line each for cells and nets, the library dropped from
``set_driving_cell``, clock names and port lists as object queries, and
``set_units`` in place of the writer's header.

One SDC for all corners kept one reference register for the port budgets,
while the sign-off procedure picks the register nearest the mean clock
arrival at the corner that it reads. With the LEF's cut resistances that
moved the top's fast setup 0.018 ns off the project's SDC (top run 29, run
record *Sign-off*). Written per corner, the reference registers differ at
every corner, in both modes:

======  ====================================  ================================  =================================
corner  slice ``clk``                         top ``clk``                       top ``reg_clk``
======  ====================================  ================================  =================================
slow    ``g_unit[0].u_unit.sat_c[4]``         ``u_delay.pixel_stage[2][36]``    ``u_register_port.``
                                                                                ``u_acknowledge_sync.stage1``
typ     ``g_unit[0].u_unit.row_sum[0][7]``    ``u_front_end.sort_weight[30]``   ``u_register_port.reg_rdata[4]``
fast    ``g_unit[0].u_unit.step[2][0]``       ``u_front_end.sort_weight[10]``   ``u_register_port.reg_rdata[29]``
======  ====================================  ================================  =================================

The modes are one list,
``HANDOFF_MODES`` in ``scripts/handoff.mk``, and the project SDC of a mode is
``constraints/LEVEL.MODE.sdc`` (``LEVEL.sdc`` for ``func``). A scratch copy
of the shift SDC with ``scan_en`` held at 0, as a stand-in for the capture
mode, was written and checked with ``HANDOFF_MODES="func shift capture"``:
36 runs passed and the capture runs agreed with the scratch SDC within
0.006 ns. The scratch files were deleted and are not in the repository.

GDS
---

In release 1.0 ``make handoff`` built the top's views through the flow's
finish target, which merged the top's GDS again after the whole sign-off had
read it. ``make views-olivenite_lut`` no longer runs the flow, and ``make
handoff`` only collects. It stops when a file is missing, when a view is
older than its level's final database, or when a top view is older than the
slice's views. It writes ``SHA256SUMS`` over the hand-off and
``gds.sha256`` with each level's GDS as sign-off recorded it in
``report.json`` and as handed off, and fails when the two differ or the
report records no GDS.

Each flow run wrote the slice's GDS with other bytes although the DEF stayed
the same (``07400c43``, ``18e3a606``, ``57f3a30f`` for DEF ``fa13bfb4``). The
GDS is therefore compared with the checksum that sign-off recorded, not with
a rebuilt file.

Check
-----

For each level, mode and corner the check reads the kit's Liberty, the
hand-off netlist, SPEF and (at the top) the slice's Liberty, then the
hand-off SDC, in a session of its own. It fails on any warning while reading
the hand-off's files, an unfound object, a line that is no plain SDC command
or that calls the sign-off procedures, an ideal clock and any ``check_setup
-verbose`` finding, as before. The same session is repeated with the
project's SDC.

The worst slack of each kind of check is then compared with sign-off's item
of the same name in ``HANDOFF_REPORT_LEVEL`` (default
``build/signoff/LEVEL/report.json``) for the modes that sign-off times, and
with the project's SDC for every mode, within 0.010 ns:

================  ======================================================
check-handoff     sign-off item
================  ======================================================
setup             ``setup/MODE/CORNER``, register and macro endpoints
output setup      ``output_setup/MODE/CORNER``, output ports
recovery          ``recovery/MODE/CORNER``
hold              ``hold/MODE/CORNER``
output hold       ``output_hold/MODE/CORNER``
removal           ``removal/MODE/CORNER``
================  ======================================================

Setup and output setup are kept apart, and so are hold and output hold, so
that a port path can't hide behind a register path or the reverse. A kind
found on one side only fails, which covers an item missing from the report.
The report must be of the hand-off's layout: the ``inputs`` checksums of
``build/LEVEL/final.def``, of ``build/LEVEL/final.gds`` where the run read
it, and of any slice view that the top's run read must equal the hand-off's
copies. A run of the slack check alone reads no GDS, so only its DEF and
views are compared.

Results
-------

``make check-handoff
HANDOFF_REPORT_lut_slice=build/signoff/lut_slice.slack/report.json
HANDOFF_REPORT_olivenite_lut=build/signoff/olivenite_lut.slack/report.json``
passed all 24 runs with no unfound object and no ``check_setup`` finding::

  olivenite_lut.func.slow.handoff    PASS, 0 not found, 0 check_setup findings
  hand-off check passed: 24 runs, slack within 0.010 ns of sign-off and of the project's SDC

Worst slack in ns of the functional mode, hand-off against sign-off:

=============  ======  ================  ================  ================  ================
level          corner  setup             recovery          hold              removal
=============  ======  ================  ================  ================  ================
lut_slice      slow    0.2655 / 0.2655   1.5937 / 1.5937   0.1778 / 0.1781   1.4280 / 1.4280
lut_slice      typ     1.5889 / 1.5889   3.0831 / 3.0831   0.1283 / 0.1283   0.8342 / 0.8342
lut_slice      fast    2.0416 / 2.0415   3.1710 / 3.1710   0.0753 / 0.0753   0.5195 / 0.5195
olivenite_lut  slow    0.4332 / 0.4332   0.2655 / 0.2655   0.2790 / 0.2790   0.9102 / 0.9102
olivenite_lut  typ     1.8357 / 1.8352   2.6193 / 2.6193   0.1626 / 0.1626   0.5279 / 0.5279
olivenite_lut  fast    2.4341 / 2.4334   3.9073 / 3.9073   0.0846 / 0.0846   0.3208 / 0.3207
=============  ======  ================  ================  ================  ================

Across both modes and all six kinds the largest difference from sign-off is
0.0015 ns (top, output setup, slow). The largest difference from the
project's SDC is 0.0056 ns, on the top's port paths (shift recovery and
output hold at the slow corner), where the project's SDC takes the mean clock
arrival in the check's own session.

Before and after, as hand-off / sign-off on the same layout:

============================================  ====================  ======================
figure                                        before (release 1.0)  after
============================================  ====================  ======================
top's reset recovery, func slow               +0.363 / +0.218 ns    +0.2655 / +0.2655 ns
slice's worst setup, func slow                +0.248 / +0.265 ns    +0.2655 / +0.2655 ns
largest difference from sign-off, any kind    not compared          0.0015 ns
top's GDS against the one sign-off read       merged again, not     checksum against
                                              compared              sign-off's report
============================================  ====================  ======================

Faults
------

Each new part of the check was seen to fail once on a planted fault:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - reported
   * - top report of another layout (release 1.0's whole sign-off) as ``HANDOFF_REPORT_olivenite_lut``
     - ``olivenite_lut/olivenite_lut.def is not the build/olivenite_lut/final.def that build/signoff/olivenite_lut/report.json was made from``, the same for the GDS and the three slice views
   * - slice report without ``recovery/func/slow_1p08V_125C``
     - ``lut_slice func slow against sign-off: recovery is 1.5937 with the hand-off, missing in the reference``
   * - copy of the hand-off with the slice's slow SPEF at ``*C_UNIT 1 PF``
     - ``lut_slice func slow against sign-off: recovery differs by +0.1417 ns, more than 0.010 ns`` and six more, while the project's SDC agreed within 0.001 ns
   * - ``make handoff`` against release 1.0's whole sign-off reports
     - ``handoff: olivenite_lut.gds is not the GDS in build/signoff/olivenite_lut/report.json``, the same for the slice
   * - slice's ``6_final.odb`` touched after its views were written
     - ``handoff: build/lut_slice/views/lut_slice.lef is older than the final database`` and six more
   * - ``make handoff`` against the ``--only slack`` reports
     - ``handoff: build/signoff/lut_slice.slack/report.json records no GDS, so it is no whole sign-off``, the same for the top

The faults ran in ``build/handoff_check/faults/`` with ``HANDOFF_DIR`` and
``HANDOFF_CHECK_DIR`` pointed there, and the date of ``6_final.odb`` was set
back afterwards.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - run
     - outcome
   * - ``make final-lut_slice views-lut_slice``, then ``make final-olivenite_lut views-olivenite_lut``, with extraction 1
     - top rebuilt, DEF ``e08c4af3``
   * - ``signoff run signoff/LEVEL.toml --only slack -j 4 --out build/signoff/LEVEL.slack``
     - slice setup +0.26545 ns, top recovery +0.392 ns
   * - ``make handoff`` and ``make check-handoff``
     - check failed, up to 0.157 ns from sign-off
   * - extraction 2, slice only
     - wire capacitance unchanged, 4.6% over sign-off's
   * - extraction 3, then the same builds at both levels
     - top rebuilt, DEF ``9e459267``
   * - ``signoff run ... --only slack`` at both levels
     - slice setup +0.26545 ns, top recovery +0.26552 ns
   * - ``make handoff``
     - collected, then failed on the GDS check, since a slack-only report records no GDS
   * - ``make check-handoff``
     - passed, 24 runs
   * - capture stand-in, ``HANDOFF_MODES="func shift capture"``
     - passed, 36 runs
   * - the faults above
     - each failed as listed
   * - ``signoff run signoff/lut_slice.toml -j 4``, whole sign-off of the rebuilt slice
     - SIGNOFF PASS, 28 passed, setup +0.26545 ns, hold +0.075318 ns
   * - ``make handoff`` and ``make check-handoff`` with that report and the top's slack-only report
     - slice's GDS equal to sign-off's record (``57f3a30f``), top's failed for want of a GDS in its report, 24 runs passed

Not checked
-----------

* The layouts above are those of this change, not the release's. The
  release build (slice run 40, top run 40, with spare cells and the top's
  new tree settings) passed ``make handoff`` with both GDS equal to sign-off's
  record and ``make check-handoff`` with 36 runs (capture included), worst
  difference 0.001 ns from sign-off and 0.007 ns from the project's SDC. The
  top's reset recovery read +0.9311 ns through the hand-off and at sign-off,
  and the slice's worst setup +0.2085 ns at both (run record *Sign-off*).
* The ``.odb`` files are the layout tool's own databases, which OpenROAD
  can't read. The DEF is included for that reason.
* LEF and the Liberty models are copied, not checked against the layout
  beyond the checksums that the top's sign-off recorded for the slice's
  views.
* A constraint whose loss changes neither ``check_setup`` nor any worst
  slack would still pass, for example the hold exception on ``rst_n``.
