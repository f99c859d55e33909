Runs
====

Each row is a run that decided something. Its record beside this file gives the
cause, the fix and the report lines. Slack is at SS with the aging derates and
uncertainty, in ps. Area is the standard-cell and macro area reported by the stage.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 10 10 10 14

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - synthesis, BANKS 6, 7, 8
     - see record
     - not timed
     - not timed
     - not routed
     - not routed
     - 114,765 at 6
   * - `r02 <r02_placement_outline.rst>`_
     - placement, 578.88 x 466.56 um
     - -148
     - -13,500
     - not timed
     - not routed
     - not routed
     - not recorded
   * - `r02 <r02_placement_outline.rst>`_
     - placement, 527.04 x 423.36 um
     - -9.1
     - -60
     - not timed
     - not routed
     - not routed
     - 122,080
   * - `r03 <r03_root_stage.rst>`_
     - detailed routing, without the root stage
     - +53.3
     - 0
     - -1.9
     - 0
     - not counted
     - 124,232
   * - `r04 <r04_first_route.rst>`_
     - GDS, run G (frozen RTL)
     - +26.1
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 124,098
   * - `r05 <r05_reserved_coupling.rst>`_
     - extraction with the reserved tracks filled, coupling x2
     - -69.0
     - -274.6
     - +3.7 (x1, FF)
     - 0
     - 0
     - 124,098
   * - `r06 <r06_first_signoff.rst>`_
     - whole sign-off on the layout of commit 561817a, stopped in DRC
     - passed
     - passed
     - passed
     - 0
     - not finished
     - 124,098
   * - `r07 <r07_reserved_neighbour.rst>`_
     - GDS, scan chains from scan_in, repair against the reserved-track neighbour
     - +2.5
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 124,361
   * - `r08 <r08_whole_signoff.rst>`_
     - whole sign-off on the layout of commit 5a8bd80
     - +8.5
     - 0
     - +13.2 (FF)
     - 0
     - 13 (V7.M7.EN.1)
     - 124,361
   * - `r09 <r09_strap_ends.rst>`_
     - power grid, M7 strap ends carried past their cuts
     - not timed
     - not timed
     - not timed
     - not routed
     - 0 cuts short (own count)
     - not placed
   * - `r10 <r10_coupling_eco.rst>`_
     - GDS, repair stage with the top's wires on the reserved tracks
     - +27.7 (flow)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 124,239
   * - `r11 <r11_signoff_stopped.rst>`_
     - whole sign-off on the layout of commit 59548d4, stopped in DRC
     - passed
     - passed
     - passed
     - 0
     - not finished
     - 124,239
   * - `r12 <r12_views.rst>`_
     - hand-off views and their checks
     - ports within 1.4 ps
     - not timed
     - ports within 1.4 ps
     - not routed
     - 0 tracks blocked
     - not placed
   * - `r13 <r13_release.rst>`_
     - release sign-off on the layout of commit 8ad0059: 28 passed, record failed
     - +34.8
     - 0
     - +11.7 (FF)
     - 0
     - 0 beyond stock rules
     - 124,240
   * - `r14 <r14_record.rst>`_
     - whole --record run on the layout of commit 8ad0059; record written, log lost with the machine
     - +34.8
     - 0
     - +11.7 (FF)
     - 0
     - not seen
     - 124,240
   * - `r15 <r15_clean_signoff.rst>`_
     - make signoff from a clean checkout of commit 9523414: SIGNOFF PASS, 29 checks
     - +34.8
     - 0
     - +11.7 (FF)
     - 0
     - 0 beyond stock rules
     - 124,240
   * - `r16 <r16_clock_eco.rst>`_
     - release 1.1 ECO on the release 1.0 database (three attempts), routed; reserved-coupling with clock couplings twice
     - +16.8 (flow); +2.1 with clock couplings twice
     - 0
     - +13.0 (FF); +5.8 with clock couplings twice
     - 0
     - 0 router violations
     - 124,338
   * - `r17 <r17_eco_record.rst>`_
     - whole --record sign-off of release 1.1 (--seed 2): 28 passed, mutants failed on the old testbench
     - +19.5
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond stock rules
     - 124,338
   * - `r18 <r18_release_1_1.rst>`_
     - make signoff from a clean checkout of 90bc1b7: release 1.1 SIGNOFF PASS, 29 checks (--release, --seed 2)
     - +19.5
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond stock rules
     - 124,338
   * - `r19 <r19_reset_ready_eco.rst>`_
     - release 1.2 ECO on the release 1.1 database (4 AND2 gates, 8 nets rerouted), routed; reserved-coupling, views, partial sign-off
     - +12.0 (flow); +18.4 (sign-off slack); +2.1 with clock couplings twice
     - 0
     - +13.0 (FF); +12.8 (sign-off); +5.8 with clock couplings twice
     - 0
     - 0 router violations
     - 124,338
   * - `r20 <r20_clean_build_record.rst>`_
     - make signoff from a clean checkout of 705b220: releases 1.0, 1.1 and 1.2 rebuilt to their DEF hashes, project scripts pass; release 1.2 figures recorded (--seed 3)
     - +18.4
     - 0
     - +12.8 (FF)
     - 0
     - 0 router violations
     - 124,338
   * - `r21 <r21_release_1_2.rst>`_
     - make signoff from a clean checkout of cb6235d: release 1.2 SIGNOFF PASS, 29 checks (--release, --seed 3)
     - +18.4
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond stock rules
     - 124,338
   * - `r22 <r22_power_window_1_2.rst>`_
     - release 1.2's power and IR on the workload run's traffic window: 172.2 mW (152.9 mW whole run), IR 1.08%
     - not timed
     - not timed
     - not timed
     - routed
     - not run
     - 124,338
   * - `r23 <r23_release_2_0_layout.rst>`_
     - release 2.0 layouts, routed: SRAM gate chains, release 1.2's pins, the repair after the clock repair; every reserved-track case met on the sixth
     - +30.8 (flow); +14.5 with clock couplings twice
     - 0
     - +12.4 (flow); +11.8 with clock couplings twice
     - 0
     - 0 router violations
     - 123,854
   * - `r24 <r24_power_window_2_0.rst>`_
     - partial sign-off of release 2.0's third layout: 110.2 mW on the window (64% of release 1.2's), IR 0.72%; frozen failed on pins, fixed in the sixth
     - +3.0 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 0
     - not run
     - 123,471
   * - `r25 <r25_release_2_0_signoff.rst>`_
     - whole sign-off of release 2.0's final layout in the working checkout (--seed 4, --record, no release bars): SIGNOFF PASS, 29 checks, 111.0 mW on the window
     - +31.2
     - 0
     - +12.3 (FF)
     - 0
     - 0 beyond stock rules
     - 123,854
   * - `r26 <r26_release_2_0.rst>`_
     - make signoff from a clean checkout of 5d397d7 (--release --seed 4), after make signoff-record: SIGNOFF PASS, 29 checks, 111.0 mW on the window; release 2.0 signed off
     - +31.2
     - 0
     - +12.3 (FF)
     - 0
     - 0 beyond stock rules
     - 123,854
   * - `r27 <r27_drc_windows.rst>`_
     - drc check alone on release 2.0's final layout at --seed 5 to --seed 8: all four pass; 1,008 of 2,279 windows with r25's draw
     - not timed
     - not timed
     - not timed
     - as r25
     - 0 beyond stock rules
     - as r25
   * - `r28 <r28_ready_mend_layout.rst>`_
     - release 2.0 laid out again with the ready mend: five layouts, the fifth with every SRAM chain at one tree depth; every reserved-track case met
     - +25.4 (flow); +26.2 with clock couplings twice
     - 0
     - +13.7 (flow); +10.2 with clock couplings twice
     - 0
     - 0 router violations
     - 123,450
   * - `r29 <r29_ready_mend_signoff.rst>`_
     - whole sign-off of the layout with the ready mend in the working checkout (--seed 4), record run then release run: SIGNOFF PASS, 30 checks, 108.5 mW on the window
     - +44.6
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond stock rules
     - 123,450
   * - `r30 <r30_clean_signoff.rst>`_
     - make signoff from a clean checkout of a3ac27b (release 2.0 with the ready mend, --seed 4): SIGNOFF PASS, 30 checks; final DEF equal to run r28's
     - +44.6
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond stock rules
     - 123,450
