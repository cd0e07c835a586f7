Capture timing and scan descriptions
====================================

The capture mode (``scan_mode`` = 1, ``scan_en`` = 0, both clocks at 40 ns)
had no SDC in release 1.0 and was never timed. It now has its own SDC at both
levels, and ``make check-capture-timing`` and ``make check-flat-timing`` time
it at the slow and fast corners. The scan chains are handed off as one scan
description per level, traced in the routed layout, and ``make check-scan``
shifts through that file. Every figure below was made on commit 36fd34a with
the release 1.0 layouts (slice run 28, top run 28).

Capture timing
--------------

The runs below used sign-off's parasitics of the release run
(``PARASITICS=signoff``), which are newer than both layouts::

  make check-capture-timing PARASITICS=signoff
  make check-flat-timing PARASITICS=signoff

``check-capture-timing`` times the slice alone, and the top with the slices
as their Liberty views, as sign-off does. ``check-flat-timing`` times the
whole block with both netlists. All 10 runs passed with no unconstrained
endpoint and no loaded net without parasitics. Slack in ns:

=============  ======  ===========  ======  ========  =======
timing         corner  setup        hold    recovery  removal
=============  ======  ===========  ======  ========  =======
slice alone    slow    +14.970      +0.178  +14.970   +0.236
slice alone    fast    +17.851      +0.075  +17.851   +0.131
top, views     slow    +5.186       +0.233  +21.026   +0.551
top, views     fast    +6.109       +0.077  +26.097   +0.186
flat           slow    +5.186       +0.164  +19.171   +0.551
flat           fast    +6.109       +0.075  +25.537   +0.186
=============  ======  ===========  ======  ========  =======

At the top and flat the worst setup path is the crossing from
``u_register_core.read_data[16]`` to ``u_register_port.reg_rdata[16]``,
bounded to 6.666 ns as in the other modes. In the slice alone it is the
recovery check of ``rst_n`` into ``u_control.pass_zero``, whose input delay
is half the period. The worst hold paths are those of the functional mode,
into the table and buffer macros. The worst removal check is the first stage
of a reset synchronizer, whose reset now comes straight from the pin::

  u_reset.u_sync.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   1.388   1.624   0.236 (MET)

With the parasitics that the check extracts itself (the default, as in
``make signoff``) all 10 runs passed as well. The capture mode then read
+15.079 and +17.779 ns of setup in the slice alone and +5.247 and +6.093 ns
at the top and flat, and its worst hold at the fast corner was +0.082 ns in
the slice alone and +0.084 ns flat. The flat ``func`` and ``shift`` runs gave
the setup and hold figures of the release run (+0.271 ns of setup at slow and
+0.084 ns of hold at fast in ``func``), with recovery and removal now
reported apart (in ``func`` +0.385 ns of recovery at slow and +0.387 ns of
removal at fast).

The scan inputs of the flops are still timed in capture, because the cell
library's checks on SCD carry no condition on ``scan_en``. The slice's worst
hold at the slow corner (+0.178 ns) is such a path, from ``scan_in[1]`` into
``g_buffer[0].u_buffer.vertex[0]``. This is pessimistic and was met, so no
exception was written for it. No capture path missed, so nothing was added
to ``signoff/pending``.

Scan descriptions
-----------------

``make scan-description-lut_slice scan-description-olivenite_lut`` traced 4
chains of 649, 649, 648 and 648 flops in the slice and 9 chains of 1438,
1436, 1438, 1478, 1438, 1438, 1438, 1435 and 85 at the top, in the same order
as the flow's ``scan_chains.txt``. ``make check-scan`` then passed at both
levels (2,594 and 11,624 flops), and one edge of each clock alone moved
exactly the chains that the descriptions give that clock.

Failures seen
-------------

Each new check was run once on a bad input and failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - two flops of slice chain 1 swapped (positions 100 and 101)
     - ``g_buffer[1].u_buffer.vertex[0]$_DFF_PP0_ is position 100 of chain
       scan_in[1] -> scan_out[1], and holds the bit of position 101``, and the
       same for the other flop
   * - top chain 8 given a length of 84
     - ``chain scan_in[8] -> scan_out[8] is said to be 84 long, and lists 85
       flops``
   * - top chain 8 given clock ``clk``
     - ``is given clock clk, and did not shift on its edge alone`` and
       ``changed on an edge of reg_clk alone``
   * - an extra unconnected sg13g2_sdfrbpq_1 named ``extra_scan_flop_0`` in
       the slice
     - the writer: ``1 scan flops or block chains are on no chain, e.g.
       extra_scan_flop_0 (only scan flops named spare_* may be)``.
       check-scan: ``1 scan flops are on no chain, e.g. extra_scan_flop_0``,
       also when it is listed as ``spare``
   * - the slice's capture SDC at a 2 ns period
     - slice alone: setup and recovery -1.149 ns (fast)
   * - the top's capture SDC with ``rst_n`` at 39.5 ns and ``scan_out[8]``
       left out
     - top on views: setup and recovery -8.474 ns (slow) and the unconstrained
       ``scan_out[8]``. Flat: -10.329 ns and the same endpoint
   * - capture SDC missing
     - ``can't be read``, and ``no result`` for each run

The same unconnected flop named ``spare_scan_flop_0`` passed: the writer
listed it as ``spare``, and ``make check-scan`` reported ``1 scan flops named
spare_* exempt from the chains``. The bad inputs were given through
``SCAN_DESCRIPTION_LEVEL``, ``LAYOUT_lut_slice`` and ``CHECK_SDC_capture`` on
the make command line, with copies outside the repository.

Not checked
-----------

The capture settings of the descriptions come from the capture SDC and were
not simulated. ``check-scan`` shifts the routed netlists of the flow, whose
instance names were not compared with those of the hand-off netlist. No
test patterns were generated.

The hand-off does not yet carry a capture SDC. Run by hand on the release
databases, ``scripts/write_handoff_sdc.tcl`` wrote the top's capture SDC with
558 constraints, and ``scripts/check_handoff.tcl`` read it back in a fresh
timer at the slow corner with no unfound object and no ``check_setup``
finding, at +5.201 ns of setup and +0.212 ns of hold, as with the project's
SDC. On the slice's capture SDC the writer stops with ``the written SDC has no
bounds on crossings and resets, hold exceptions``, because that file has one
clock and a clocked reset and so no exception at all.
