Runs
====

.. role:: doc

Every run of the flow that decided something is listed here, failed ones too.
Figures are at the slow corner (1.08 V, 125 C) and 6.666 ns unless a column
says otherwise. Placement figures come from estimated parasitics with ideal
clocks, and hold is before any hold repair. From the routed runs on, slack
and hold are sign-off's figures on the final layout where the record says so. Cell area is standard cells without
macros or fill. Overflow at placement is the global placer's final overflow;
"gr" is the number of tracks over capacity in a trial global route.

.. csv-table::
   :header: run, level, stage, WNS ns, TNS ns, hold slow/fast ns, overflow, DRC, cell area um2, record

   synth-1, slice, synth, -0.857, n/a, n/a, n/a, n/a, "342,053", :doc:`first_synthesis`
   synth-1, top, synth, +0.251, n/a, n/a, n/a, n/a, "90,596", :doc:`first_synthesis`
   slice-place-1, slice, place, -1.969, -1922.5, -0.529/-0.219, 0.099, n/a, "407,090", :doc:`lut_slice_place`
   slice-place-4, slice, place, -3.078, -551.6, -0.514/-0.212, 0.100, n/a, "407,892", :doc:`lut_slice_place`
   slice-place-5, slice, place, +0.271, 0.0, -0.429/-0.180, "0.100, gr 532", n/a, "430,720", :doc:`lut_slice_place`
   slice-place-6, slice, place, +0.169, 0.0, -0.230/-0.091, "0.099, gr 84", n/a, "414,197", :doc:`lut_slice_place`
   slice-place-12, slice, place, +0.309, 0.0, -0.333/-0.138, "0.099, gr 30", n/a, "412,901", :doc:`lut_slice_place`
   top-place-1, top, place, -1.872, -66.8, -0.600/n/a, 0.083, n/a, "122,918", :doc:`olivenite_lut_place`
   top-place-4, top, place, +0.118, 0.0, -0.653/n/a, 0.088, n/a, "127,768", :doc:`olivenite_lut_place`
   top-place-5, top, place, -1.042, -4.6, -0.617/n/a, 0.090, n/a, "127,375", :doc:`olivenite_lut_place`
   top-place-7, top, place, -0.039, -0.039, -0.673/-0.280, 0.093, n/a, "128,015", :doc:`olivenite_lut_place`
   slice-route-16, slice, finish, -0.545, -2.993, n/a/+0.035, gr 144, 0, "424,918", :doc:`lut_slice_route`
   slice-route-17, slice, finish, -0.169, -0.585, n/a/+0.090, gr 27, 0, "422,674", :doc:`lut_slice_route`
   slice-route-22, slice, finish, +0.048, 0, +0.116/+0.056, gr 44, 0, "429,775", :doc:`lut_slice_route`
   slice-route-26, slice, finish, +0.215, 0, +0.138/+0.067, gr 51, 0, "435,502", :doc:`lut_slice_route`
   top-route-8, top, route, +0.076, 0, n/a, 3 / 2, 521, n/a, :doc:`olivenite_lut_route`
   top-route-10, top, finish, +0.094, 0, +0.234/+0.049, 0, 0, n/a, :doc:`olivenite_lut_route`
   top-route-15, top, finish, -0.060, -0.105, +0.060, 0 / 1, 0, n/a, :doc:`olivenite_lut_route`
   top-route-22, top, finish, +0.268, 0, +0.217/+0.071, 0, 0, "152,420", :doc:`olivenite_lut_route`
   slice-route-27, slice, finish, +0.224, 0, +0.174/+0.063, gr 54, 0, "432,627", :doc:`outline`
   top-route-26, top, finish, +0.342, 0, +0.257/+0.096, 0, 0, "149,044", :doc:`outline`
   slice-gr-1 to 17, slice, global route, n/a, n/a, n/a, "gr 28 to 139", n/a, n/a, :doc:`slice_closure`
   slice-route-28, slice, finish, +0.265, 0, +0.178/+0.075, "gr 32, 12 after repair", 0, "432,464", :doc:`slice_closure`
   top-route-27, top, finish, n/a, n/a, "flat +0.125 on pix_in", 0, n/a, n/a, :doc:`flat_timing`
   top-route-28, top, finish, +0.218, 0, +0.233/+0.078, 0, 0, "144,130", :doc:`signoff`
   top-route-29, top, finish, +0.392, 0, +0.258/+0.089, 0, 0, "138,471", :doc:`signoff`
   slice-route-29, slice, finish, +0.209, 0, +0.121/+0.037, "gr 42, 19 after repair", 0, "443,450", :doc:`spares`
   top-route-30, top, finish, +0.352, 0, +0.241/+0.091, 0, 0, "153,622", :doc:`spares`
   top-route-31, top, finish, +0.220, 0, "flat -0.218/-0.010", n/a, 0, n/a, :doc:`flat_timing`
   top-route-32, top, finish, +0.479, 0, "flat +0.024/+0.061", n/a, 0, n/a, :doc:`flat_timing`
   top-route-33, top, finish, n/a, n/a, "flat +0.075/-0.008", n/a, n/a, n/a, :doc:`flat_timing`
   top-route-34, top, finish, +0.036, 0, "flat +0.093/+0.033", n/a, 0, n/a, :doc:`flat_timing`
   top-route-35, top, finish, -0.117, n/a, "flat -0.043/+0.056", n/a, n/a, n/a, :doc:`flat_timing`
   top-route-36, top, finish, +0.595, 0, "flat +0.093/-0.062", n/a, n/a, n/a, :doc:`flat_timing`
   top-route-37, top, finish, -0.473, n/a, "flat +0.022/+0.061", n/a, n/a, n/a, :doc:`flat_timing`
   top-route-38, top, finish, +0.512, 0, "flat +0.093/+0.061", n/a, 0, n/a, :doc:`flat_timing`
   top-route-39, top, finish, +0.414, 0, "flat +0.093/+0.022", n/a, 0, n/a, :doc:`flat_timing`
   slice-route-40, slice, finish, +0.209, 0, +0.121/+0.037, "gr 42, 19 after repair", 0, "443,450", :doc:`signoff`
   top-route-40, top, finish, +0.512, 0, +0.536/+0.182, 0, 0, "166,894", :doc:`signoff`
   eco-1, top, ECO, +0.512, 0, +0.536/+0.182, 0, 0, "166,894", :doc:`eco`
   slice-route-41, slice, finish, +0.209, 0, +0.121/+0.037, "gr 42, 19 after repair", 0, "443,450", :doc:`signoff`
   top-route-41, top, finish, +0.512, 0, +0.536/+0.182, 0, 0, "166,894", :doc:`signoff`
   eco-2, top, ECO, +0.512, 0, +0.536/+0.182, 0, 0, "166,894", :doc:`eco`
   slice-route-42, slice, finish, +0.209, 0, +0.121/+0.037, "gr 42, 19 after repair", 0, "443,450", :doc:`signoff`
   top-route-42, top, finish, +0.512, 0, +0.536/+0.182, 0, 0, "166,894", :doc:`signoff`
   eco-3, top, ECO, +0.512, 0, +0.536/+0.182, 0, 0, "166,894", :doc:`signoff`
   slice-route-43, slice, finish, +0.271, 0, n/a/+0.049, n/a, 0, n/a, :doc:`lut_slice_route`
   top-route-43, top, finish, +0.426, 0, n/a/+0.124, n/a, 0, n/a, :doc:`olivenite_lut_route`
   top-route-44, top, finish, +0.353, 0, n/a/+0.168, n/a, n/a, n/a, :doc:`olivenite_lut_route`
   slice-route-44, slice, finish, +0.271, 0, +0.102/+0.049, "gr 43, 26 after repair", 0, "446,977", :doc:`lut_slice_route`
   top-route-45, top, finish, +0.353, 0, +0.574/+0.167, 1 / 1, 0, "170,541", :doc:`olivenite_lut_route`
   slice-route-46, slice, finish, "+0.070 at 6.25", 0, -0.032/+0.000, "gr 48, 18 after repair", 0, n/a, :doc:`lut_slice_route`
   slice-route-47, slice, finish, "+0.135 at 6.25", 0, +0.121/+0.055, "gr 3, 1 after repair", 0, "463,142", :doc:`lut_slice_route`
   top-route-48, top, finish, "+0.294 at 6.25", 0, +0.548/+0.207, 1 / 1, 0, "169,844", :doc:`olivenite_lut_route`
   slice-route-49, slice, finish, "+0.135 at 6.25", 0, +0.121/+0.055, "gr 3, 1 after repair", 0, "463,142", :doc:`signoff`
   top-route-50, top, finish, "+0.294 at 6.25", 0, +0.548/+0.207, 1 / 1, 0, "169,844", :doc:`signoff`
   slice-route-51, slice, finish, "+0.181 at 6.25 (flow)", 0, n/a/+0.031 (flow), "gr 4, 1 after repair", 0, "457,882", :doc:`area_recovery`
   slice-route-52, slice, finish, "+0.202 at 6.25", 0, n/a/+0.026 (flow), "gr 3, 2 after repair", 0, "451,528", :doc:`area_recovery`
   slice-route-53, slice, finish, "-0.304 at 6.25", n/a, n/a/+0.047 (flow), "gr 4, 1 after repair", 0, "432,727", :doc:`area_recovery`
   slice-route-54, slice, finish, n/a, n/a, n/a, n/a, n/a, n/a, :doc:`area_recovery`
   slice-route-55, slice, finish, "-0.039 at 6.25", n/a, n/a/+0.070 (flow), "gr 4, 3 after repair", 0, "435,971", :doc:`area_recovery`
   slice-route-56, slice, finish, "-0.150 at 6.25", n/a, n/a/+0.120 (flow), "gr 4, 3 after repair", 0, "436,151", :doc:`area_recovery`
   slice-route-57, slice, finish, "+0.065 at 6.25", 0, n/a/+0.064, "gr 4, 3 after repair", 0, "436,674", :doc:`area_recovery`
   slice-route-58, slice, finish, "+0.065 at 6.25", 0, n/a/+0.064, "gr 4, 3 after repair", 0, "436,674", :doc:`area_recovery`
   slice-route-59, slice, finish, "+0.162 at 6.25", 0, n/a/+0.114, "gr 0, 0 after repair", 0, "436,225", :doc:`area_recovery`
   slice-route-60, slice, finish, "+0.131 at 6.25", 0, n/a/+0.104, "gr 0, 0 after repair", 0, "436,782", :doc:`area_recovery`
   slice-route-61, slice, global route, n/a, n/a, n/a, "gr 2, 2 after repair", n/a, n/a, :doc:`area_recovery`
   slice-route-62, slice, finish, "+0.219 at 6.25", 0, n/a/+0.116, "gr 1, 1 after repair", 0, "436,566", :doc:`area_recovery`
   top-route-63, top, finish, "+0.295 at 6.25 (flow)", 0, n/a/+0.194 (flow), "gr 0, 1 after repair", 0, "164,047", :doc:`area_recovery`
   slice-route-64, slice, finish, "+0.131 at 6.25", 0, n/a/+0.104, "gr 0, 0 after repair", 0, "436,782", :doc:`signoff`
   top-route-65, top, finish, "+0.238 at 6.25", 0, n/a/+0.185, "gr 0, 1 after repair", 0, "164,047", :doc:`signoff`
   slice-route-66, slice, finish, "+0.273 at 6.25 (flow)", 0, n/a/+0.111 (flow), "gr 6, 1 after repair", 0, n/a, :doc:`rebuild_gate`
   slice-route-67, slice, finish, "+0.202 at 6.25 (flow)", 0, n/a/+0.109 (flow), "gr 1, 1 after repair", n/a, n/a, :doc:`rebuild_gate`
   slice-route-68, slice, global route, n/a, n/a, n/a, "gr 72, 2 after repair", n/a, n/a, :doc:`rebuild_gate`
   slice-route-69, slice, global route, n/a, n/a, n/a, "gr 75, 5 after repair", n/a, n/a, :doc:`rebuild_gate`
   slice-route-70, slice, global route, n/a, n/a, n/a, gr 46, n/a, n/a, :doc:`rebuild_gate`
   slice-route-71, slice, finish, "+0.238 at 6.25 (flow)", 0, n/a/+0.100 (flow), "gr 1, 0 after repair", 0, n/a, :doc:`rebuild_gate`
   slice-route-72, slice, global route, n/a, n/a, n/a, "gr 2, 1 after repair", n/a, n/a, :doc:`rebuild_gate`
   slice-place-73, slice, place, n/a, n/a, n/a, n/a, n/a, n/a, :doc:`rebuild_gate`
   slice-place-74, slice, place, n/a, n/a, n/a, n/a, n/a, n/a, :doc:`rebuild_gate`
   slice-route-75, slice, global route, n/a, n/a, n/a, "gr 3, 3 after repair", n/a, n/a, :doc:`rebuild_gate`
   slice-route-76, slice, finish, "+0.178 at 6.25", 0, n/a/+0.119, "gr 1, 0 after repair", 0, n/a, :doc:`rebuild_gate`
   top-route-77, top, finish, "+0.409 at 6.25", 0, n/a/+0.126, "gr 1, 1 after repair", 0, n/a, :doc:`rebuild_gate`
   slice-route-78, slice, finish, "+0.242 at 6.25 (flow)", 0, n/a/+0.115 (flow), "gr 4, 3 after repair", 0, n/a, :doc:`rebuild_gate`
   slice-route-79, slice, finish, "+0.222 at 6.25", 0, n/a/+0.118, "gr 4, 3 after repair", 0, "434,455", :doc:`rebuild_gate`
   top-route-80, top, finish, "+0.409 at 6.25", 0, n/a/+0.126, n/a, 0, n/a, :doc:`rebuild_gate`
   top-route-81, top, finish, "+0.324 at 6.25", 0, n/a/+0.119, "gr 1, 1 after repair", 0, "163,115", :doc:`rebuild_gate`
   slice-route-82, slice, finish, "+0.222 at 6.25", 0, n/a/+0.118, "gr 4, 3 after repair", 0, "434,455", :doc:`signoff`
   top-route-83, top, finish, "+0.324 at 6.25", 0, n/a/+0.119, "gr 1, 1 after repair", 0, "163,115", :doc:`signoff`
   slice-route-84, slice, finish, "+0.430", 0, n/a/+0.118, "gr 4, 3 after repair", 0, "434,450", :doc:`register_reset`
   top-route-85, top, finish, "+0.604", 0, +0.567/+0.176, gr 1, 0, "164,321", :doc:`register_reset`
   slice-route-86, slice, finish, "+0.222 at 6.25", 0, n/a/+0.118, "gr 4, 3 after repair", 0, "434,454", :doc:`signoff`
   top-route-87, top, finish, "+0.188 at 6.25", 0, n/a/+0.176, gr 1, 0, "164,321", :doc:`signoff`
   top-route-88, top, finish, "+0.750", 0, +0.429/+0.139, gr 0, 0, "164,415", :doc:`core_ready`
   slice-route-89, slice, finish, "+0.222 at 6.25", 0, n/a/+0.118, "gr 4, 3 after repair", 0, "434,454", :doc:`signoff`
   top-route-90, top, finish, "+0.334 at 6.25", 0, n/a/+0.139, gr 0, 0, "164,415", :doc:`signoff`
   slice-route-91, slice, finish, "+0.222 at 6.25", 0, n/a/+0.118, "gr 4, 3 after repair", 0, "434,454", :doc:`signoff`
   top-route-92, top, finish, "+0.334 at 6.25", 0, n/a/+0.139, gr 0, 0, "164,415", :doc:`signoff`

Slice run 42, top run 42 and ECO run 3 are the clean-checkout build of
release 1.3, with the same DEF files as slice run 41, top run 41 and ECO run
2, the clean-checkout build of release 1.2, whose slice and top DEF files
equal those of runs 40. The ECO runs started from the top's final database
and changed only wires, so their cell area is the top's. ECO run 1 was made
in the development build on top run 40. The ECO stage left the main line in
release 1.4, which lays out both levels from the RTL, and tag ``v1.3`` still
builds it.

Slice run 44 and top run 45 are the clean-checkout build of release 1.4, and
sign-off passed at both levels. Slice run 43 and top runs 43 and 44 were made
in development builds that were not kept, so their overflow and cell area are
not known. Top run 43 failed sign-off on clock slew alone. Top run 44 was
checked with sign-off's clocks, slack and electrical checks only, so its DRC
is not known. Their hold is sign-off's worst over all corners, entered as the
fast figure because the fast corner holds the worst hold in runs 44 and 45.

Slice run 28 and top run 28 are the layouts of release 1.0, and slice run 29
and top run 30 add the spare cells of release 1.1. Top runs 31 to 39 put the
top on slice run 29 with its views extracted as sign-off extracts them; their
WNS is sign-off's worst setup-type slack and their hold column the flat
timing's at slow and fast. Run 38's settings are those of release 1.1, whose
clean-checkout build gave slice run 40 and top run 40. Top run 27 put the
top on slice run 28's views with its TopMetal2 straps still ending at the
core, and was stopped before its drc once run 28 had carried them to the die
edge. Top run 29 used views extracted with the technology LEF's cut
resistances; its commit was reverted (run record *Sign-off*). The slice's
placement runs use its synthesized netlist with 2,594 flops from run 7 on;
the top's runs 1 to 4 use a stand-in view of the slice, and runs 5 to 7 the
slice's own views written from slice-place-12.

The run record :doc:`start_state` changes no layout. It traces the unknown
values of the four-state simulations of the release 1.2 top and runs its
testbench from random and all-ones start states, on the RTL and on the routed
netlists of slice run 41 and ECO run 2.

The run record :doc:`grade_160` changes no layout either. It times slice run
44 and top run 45 of release 1.4 at a core clock of 6.25 ns with the grouping
analysis (then ``make timing-160``) and finds the select stage 0.146 ns short, from macro 2 of each
buffer, and the top's table read 0.064 ns short on 2 endpoints, from the
staged table.

Slice runs 46 and 47 and top run 48 close the layouts at 6.25 ns for the 160
MHz grade and were made in the development build. Their WNS is sign-off's at
6.25 ns (``lut_slice_160`` and ``olivenite_lut_160``, timing checks only), and
at 6.666 ns the same layouts give +0.551 ns for the slice and +0.710 ns for
the top. Run 46 failed hold by 0.032 ns at the slow corner on one macro input,
and its cell area was not read. Top run 48 stands on slice run 47. Slice run 49 and top run 50 are the
clean-checkout build of release 2.0 (commit c4281cd), with the figures of
runs 47 and 48, and sign-off passed in all four configurations.

Slice runs 51 to 62 and top run 63 recover the area of release 2.0 and were
made in the development build. WNS is sign-off's at 6.25 ns (slack and
electrical checks only) where the hold column gives a figure without
"(flow)", the project's grouping of the extracted layout for runs 52, 53, 55
and 56, and the flow's final report where it says so. Run 54's repair after
global route put in 1,466 buffers, and the run was not counted further. Run
61 was read at global route only. Runs 61 and 62 were dropped for their
overflow, and slice run 60 with top run 63 is the committed layout. Slice run
64 and top run 65 are the clean-checkout build of release 2.1 (commit
0f978fb), with the same final databases as runs 60 and 63, and sign-off
passed in all four configurations; at 6.666 ns they give +0.339 ns for the
slice and +0.654 ns for the top.

Slice runs 66 to 76, 78 and 79 and top runs 77, 80 and 81 add the rebuild
clock gate of release 2.2 and were made in the development build. WNS is sign-off's at
6.25 ns (slack and electrical checks only) where the hold column gives a
figure without "(flow)", and the flow's final report where it says so. Runs
68 to 70, 72 and 75 were read at global route, and runs 73 and 74 stopped in
global placement. Top run 80 stood on slice run 76's views and was dropped.
Slice run 79 with top run 81 is the committed layout. At 6.666 ns they give
+0.430 ns for the slice and +0.740 ns for the top. Slice run 82 and top run
83 are the clean-checkout build of release 2.2 (commit 615a3dd), with the same
final databases as runs 79 and 81. A first clean-checkout build of commit
299604f gave the same layouts and failed only the hand-off check (run record
*Sign-off*).

Slice run 84 and top run 85 carry the register port and core reset mends of
release 2.3 and were made in the development build. Their WNS and hold are
sign-off's at 6.666 ns (``lut_slice`` and ``olivenite_lut``). Slice run 84 is
release 2.2's slice built again, with the figures of run 82. Slice run 86 and
top run 87 are the clean-checkout build of release 2.3 (commit c0f0442), with
the same final databases as runs 84 and 85, and sign-off passed in all four
configurations.

Top run 88 carries the mend of the core's ready in release 2.4 and was made
in the development build on the views of slice run 84. Its WNS and hold are
sign-off's at 6.666 ns. Slice run 89 and top run 90 are the clean-checkout
build of release 2.4 (commit 8e5bddf), with the same final databases as runs
84 and 88, and sign-off passed in all four configurations.

Slice run 91 and top run 92 are the clean-checkout build of release 2.5
(commit 5794ee7), which changed only documents. Their final DEF files equal
those of runs 89 and 90, and sign-off passed in all four configurations.
