Runs
====

Each row is one run of the flow. Slack is at the slow corner in ``func`` unless the
record says otherwise. A record of each run that decided something is beside this file.

``signoff.csv`` is generated: ``make signoff RECORD=1`` wrote it in run r20 (before that
r14 and r10, and release 1.2's rows, now removed, in r17), and its ``caledonia_seg-eco``
rows in run r23, both replaced in run r28 by release 1.5's, in run r32 by release 1.6's and
in run r35 by release 1.7's,
and the sign-off's ``record``
check compares every later whole run with it. The pictures up to r14 are the routed block
as ``flow/picture.tcl`` draws it, reduced to 1,000 pixels wide. ``r16_eco_cells.png`` was
drawn by release 1.2's ECO picture script with the signal wires hidden and a cross over
each cell of the ECO, and ``r20_spares.png`` by ``flow/spares_picture.tcl``, with every
spare cell marked in yellow on the routed block and the wires hidden. ``r23_eco.png`` was
drawn by release 1.4's ``eco/picture.tcl`` and reduced to 1,000 pixels and 64 colours: the
spares that release 1.4's fix uses are crossed and the nets that it routed again drawn in
yellow. ``r28_routed.png`` is the routed block of release 1.5 as ``flow/picture.tcl`` draws
it (the layout of run r28 with its slew fix, the one that run r29 rebuilt), reduced the same
way. ``r33_routed.png`` is the routed block of release 1.6 from run r33, and
``r36_routed.png`` that of release 1.7 from run r36, drawn and reduced the same way.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
   * - r01, ``NUM_CONTEXTS`` 8
     - 9ab1747
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 20,954
   * - r01, ``NUM_CONTEXTS`` 4
     - cad7897
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 19,843
   * - r02, first route
     - 54b67e7, with the earlier stitching
     - GDS, sign-off of the layout
     - +73 (sign-off)
     - 0
     - -118 (``shift``, SS); +3.6 elsewhere
     - 0 (428 gcell edges over the adjusted capacity)
     - 0
     - 23,188
   * - r03, M8 and M9 straps
     - 54b67e7, with the earlier stitching
     - clock tree, static IR estimate
     -
     -
     -
     -
     -
     -
   * - r04, shift clocks balanced
     - 54b67e7, with the earlier stitching
     - GDS, sign-off slack, electrical, clocks (all pass)
     - +54 (sign-off)
     - 0
     - +6.5 (FF, every mode)
     - 0 (456 gcell edges over the adjusted capacity)
     - 0
     - 23,209
   * - r05, first whole sign-off
     - 54b67e7, with the earlier stitching
     - whole sign-off, stopped before the last timing audits
     - met in ``func`` and every other mode at SS
     - 0
     - -118 (``shift``, the r02 hold miss)
     - 0
     - 0 (router); DRC deck clean
     - 23,209
   * - r06, regfile M5 straps
     - e804dff
     - GDS, sign-off power and IR
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - r07, second whole sign-off
     - 8c55669
     - whole sign-off (FAIL: crossings, slack, ir, faults, record)
     - +21.1
     - 0
     - -0.002 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,645 cells; die 45,253
   * - r08, regfile grid and 12 ps hold margin
     - 948ac4d
     - GDS; sign-off slack, electrical, power, ir, routing; own checks
     - +21.8
     - 0
     - +3.6
     - 0
     - 0 (router)
     - 
   * - r09, frozen outline, regfile and M7 supply, request queue moved
     - 5dc8b6c
     - GDS; sign-off ir, grid, drc, slack
     - +3.0
     - 0
     - +9.6 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,740 cells; die 44,911
   * - r10, whole sign-off from a clean checkout
     - 758f2d7
     - whole sign-off (FAIL: record, on a stale pending row; 29 passed); own checks pass
     - +3.0
     - 0
     - +9.6 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,740 cells; die 44,911
   * - r11, whole sign-off from a clean checkout
     - d089ac2
     - whole sign-off: SIGNOFF PASS (30 passed); own checks pass, rerun at 88c4450
     - +3.0
     - 0
     - +9.6 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,740 cells; die 44,911
   * - r12, release 1.0 from a clean checkout, eight CPUs
     - bf7882e
     - whole sign-off with the release bars: SIGNOFF PASS; own checks pass
     - +3.0
     - 0
     - +9.6 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,740 cells; die 44,911
   * - r13, hold-buffer recovery, seven builds
     - 60a55a9 to 20ce126, with the work in between
     - GDS; sign-off slack on r13.2 (FAIL, setup -68.5 ps) and r13.3 (pass); whole
       sign-off on r13.3 (FAIL: equiv, rtl)
     - +44.1 (r13.3, sign-off)
     - 0
     - +9.1 (r13.3, FF)
     - 0
     - 0 (router)
     - 10,853.7 (r13.7)
   * - r14, whole sign-off with recording
     - 3ca3a03
     - whole sign-off: SIGNOFF PASS (29 passed); own checks pass
     - +48.3
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 10,853.7 cells; die 44,911
   * - r15, release 1.1 from a clean checkout, eight CPUs
     - e9eb70e
     - whole sign-off with the release bars: SIGNOFF PASS; own checks pass
     - +48.3
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 10,853.7 cells; die 44,911
   * - r16, release 1.2 ECO on release 1.1's routed database
     - eb9aa9c
     - GDS and views; sign-off ``frozen``, ``placement`` and ``goals`` (frozen FAIL on an
       exception that matched nothing, then removed)
     - +60.6 (flow)
     - 0
     - +3.7 (flow, FF)
     - 0
     - 0 (router)
     - 10,856 cells; die 44,911
   * - r17, whole sign-off of the ECO with recording
     - eb9aa9c
     - whole sign-off of ``caledonia_seg-eco``: SIGNOFF PASS (30 passed); own checks pass;
       faults again at 8969d7d (7 of 7)
     - +49.3
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 10,856.2 cells; die 44,911
   * - r18, release 1.2 from a clean checkout, eight CPUs
     - 3007651
     - release 1.1 rebuilt (DEF of r14), the ECO, whole sign-off of ``caledonia_seg-eco``
       with the release bars: SIGNOFF PASS; own checks pass
     - +49.3
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 10,856.2 cells; die 44,911
   * - r19a, release 1.3's RTL without spares
     - 6753a80 with the locked RTL
     - GDS (flow only)
     - +33.3 (flow)
     - 0
     - +3.6 (flow, FF)
     - 0
     - 0 (router)
     - die 44,911
   * - r19, release 1.3 with the spare stage
     - b01a102 (working tree)
     - GDS, views, own checks; a subset of sign-off stopped by a full disk
     - +63.5 (flow)
     - 0
     - +3.6 (flow, FF)
     - 0
     - 0 (router)
     - 11,016.0 cells with 1,344 spares; die 44,911
   * - r20, whole sign-off of release 1.3 with recording
     - 6415a2a
     - whole sign-off, six modes: SIGNOFF PASS (29 passed); own checks pass; faults 18 of 18
     - +64.0
     - 0
     - +1.3 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,016.0 cells with 1,344 spares; die 44,911
   * - r21, release 1.3 from a clean checkout, eight CPUs
     - 1eec8fc
     - the flow to GDS (DEF of r20), views, whole sign-off with the release bars: SIGNOFF
       PASS; own checks pass
     - +64.0
     - 0
     - +1.3 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,016.0 cells with 1,344 spares; die 44,911
   * - r22, release 1.4's fix on release 1.3's spares, trial sign-off runs
     - 1280ff7 to 8b462c0
     - the edit, final database and views; sign-off with ``equiv`` and ``rtl`` failing on
       the first mapping, then passing
     - +64.0
     - 0
     - +2.0 (FF)
     - 0
     - 0 (router)
     - 11,016.0 cells, 103 spares used, none added; die 44,911
   * - r23, whole sign-off of release 1.4 with recording
     - 8b462c0
     - whole sign-off of the ECO's configuration, six modes: SIGNOFF PASS (30 passed); own
       checks pass; faults 26 of 26
     - +64.0
     - 0
     - +2.0 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,016.0 cells, 103 spares used, none added; die 44,911
   * - r24, release 1.4 from a clean checkout of 99277f8
     - 99277f8
     - the flow (DEF of r20), the fix (DEF of r23), own checks; sign-off FAIL: the build
       made no patched copy or its synthesis
     - +64.0
     - 0
     - +2.0 (FF)
     - 0
     - 0 (router)
     - 11,016.0 cells, 103 spares used; die 44,911
   * - r25, release 1.4 from a clean checkout
     - b32c373
     - the flow (DEF of r20), the fix (DEF of r23), views, whole sign-off with the release
       bars: SIGNOFF PASS (30 passed); own checks pass; faults 26 of 26
     - +64.0
     - 0
     - +2.0 (FF)
     - 0
     - 0 (router); DRC deck clean
     - 11,016.0 cells, 103 spares used, none added; die 44,911
   * - r26, first synthesis and layout at 800 ps (release 1.5)
     - ac38be5
     - GDS and views; sign-off stopped in its faults check, every finished check passing;
       own checks pass
     - +40.6 (sign-off); -86.7 at placement before repair
     - 0
     - +3.6 (FF)
     - 0 (265 gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,166 cells; die 44,911
   * - r27, the RTL fixes of r26's failing classes, whole sign-off
     - e6a9ef0
     - GDS, views, whole sign-off: SIGNOFF FAIL on ``record`` alone (29 passed, faults 23
       of 23); own checks pass
     - +36.6 (sign-off); +10.9 at placement before repair
     - 0
     - +2.3 (FF)
     - 0 (gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,049.7 cells; die 44,911
   * - r28, release 1.5's recording run: hold repair at FF, new spares, views
     - 75d9448
     - GDS, views, whole sign-off with recording: SIGNOFF FAIL on two slew misses at SS
       (28 passed, faults 23 of 23); own checks pass
     - +38.4 (sign-off)
     - 0
     - +3.6 (FF)
     - 0 (gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,129.3 cells, 1,668 spares; die 44,911
   * - r29, release 1.5 from a clean checkout
     - 09be5c9
     - the flow, views, own checks, whole sign-off with the release bars and the lock
       beside the checkout: SIGNOFF PASS (30 passed, lock 3 of 3, record 20 of 20, faults
       23 of 23); own checks pass; DEF and netlist equal the recorded hashes
     - +38.4
     - 0
     - +3.6 (FF)
     - 0 (gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,129.5 cells, 1,668 spares; die 44,911
   * - r30, release 1.6's RTL: rate repair and register-port reset; trial layout
     - 1acabed, e87ad91
     - bench 12 of 12 runs, rate sweep, reset check on RTL and synthesized netlist; trial
       layout of 1acabed to GDS, not signed off
     - +17.3 at global route (trial)
     - 0
     - not run
     - not recorded
     - 0 (router)
     - synthesis 19,977.4 with macros (trial)
   * - r31, release 1.6's first whole sign-off
     - e87ad91
     - GDS, views, whole sign-off with recording: SIGNOFF FAIL on slack (``reg_rst_n``'s
       new path), electrical (``reg_req`` without a port buffer) and faults (a patch that
       no longer applied); own checks pass
     - -4,597.5 on the one reset path; every other end met
     - -4,597.5
     - +3.6 (FF)
     - 0 (gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,099.8 placed cells; die 44,911
   * - r32, release 1.6's recording run
     - 2033472, then 8064d71
     - GDS, views, whole sign-off with recording: SIGNOFF FAIL on one lockup latch's
       clock slew at TT (28 passed, faults 23 of 23); own checks pass
     - +16.5
     - 0
     - +3.6 (FF)
     - 0 (gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,148.1 cells, 1,668 spares; die 44,911
   * - r33, release 1.6 from a clean checkout
     - 7cdd8d8
     - the flow with the lockup latch move, views, own checks, whole sign-off with the
       release bars and the lock beside the checkout: SIGNOFF PASS (30 passed, lock 3 of
       3, record 24 of 24, faults 23 of 23); own checks pass; DEF and netlist equal the
       recorded hashes
     - +16.5
     - 0
     - +0.5 (FF)
     - 0 (gcell edges over the adjusted capacity, with free tracks)
     - 0 (router); DRC deck clean
     - 11,148.5 cells, 1,668 spares; die 44,911
   * - r34, release 1.7's RTL: staging reads for early hosts; trial layouts and spare mix
     - 9da16a2, 0aebfbf, 1fa3dd0
     - bench 12 of 12 runs, rate sweep of 1,386 phases, reset check on RTL; trial layout to
       GDS (spare check failed), then again from the spare stage with 28-cell clusters
       (spare check passes); not signed off
     - +40.1, then +15.5 (the flow's own timing at SS)
     - 0
     - +3.1, then +3.6 (the flow's, FF)
     - not recorded
     - 0 (router)
     - synthesis 20,161.3 with macros; 1,892 spare and tie cells
   * - r35, release 1.7's recording run
     - 1fa3dd0, documents to 031f166
     - GDS, views, whole sign-off with recording: SIGNOFF PASS (29 passed, faults 23 of
       23); own checks pass
     - +14.9
     - 0
     - +3.6 (FF)
     - 0 (239 gcell edges over the adjusted capacity, all with free tracks; r33 had 182)
     - 0 (router); DRC deck clean
     - 11,338.3 cells, 1,892 spares and ties; die 44,911
   * - r36, release 1.7 from a clean checkout
     - b287bac
     - the flow, views, own checks, whole sign-off with the release bars and the lock
       beside the checkout: SIGNOFF PASS (30 passed, lock 3 of 3, record 33 of 33, faults
       23 of 23); own checks pass; DEF and netlist equal the recorded hashes
     - +14.9
     - 0
     - +3.6 (FF)
     - 0 (239 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (router); DRC deck clean
     - 11,338.3 cells, 1,892 spares and ties; die 44,911
