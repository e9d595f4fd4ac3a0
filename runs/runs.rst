Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.21 ns setup uncertainty on ``clk_core``.
Placement runs use ideal clocks. Area is standard-cell area without the SRAMs
unless the column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - f2c598b
     - synthesis, LANES = 2 and 1
     - -0.82 (ideal, unbuffered)
     - -23.8
     - not run
     - not run
     - not run
     - 500,195 (LANES = 2), 407,014 (LANES = 1)
     - `R01 <r01_trial_synthesis.rst>`_
   * - R02
     - f2c598b
     - detailed placement
     - +1.025
     - 0.000
     - not run
     - 1 track at global route
     - not run
     - 584,181 after scan swap
     - `R02 <r02_first_placement.rst>`_
   * - R03
     - 74a5161, 886e990
     - detailed placement
     - -0.677, then +0.932
     - -0.695, then 0
     - not run
     - not run
     - not run
     - not measured
     - `R03 <r03_line_buffer_request_stage.rst>`_
   * - R04
     - 886e990
     - routing, whole sign-off
     - +0.410 (signed off, slow)
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 670,931 (38,124 cells)
     - `R04 <r04_first_full_pass.rst>`_
   * - R05
     - d742509
     - whole sign-off, SIGNOFF PASS
     - +0.518 (slow)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 665,050 (37,245 cells)
     - `R05 <r05_signoff_pass.rst>`_
   * - R06
     - f6ac7a9
     - whole sign-off, SIGNOFF PASS
     - +0.376 (slow)
     - 0
     - +0.051 (fast)
     - demand over reserve at the channel mouths
     - 0
     - 665,212 (37,178 cells)
     - `R06 <r06_clock_skew_fix.rst>`_
   * - R07
     - 5803dd1
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +0.940 (slow)
     - 0
     - +0.062 (fast)
     - 45 tracks over the reserve at the middle channel mouth
     - 0
     - 663,631 (37,391 cells)
     - `R07 <r07_closure.rst>`_
   * - R08
     - 24e0d5e
     - release 1.0 from a clean clone, SIGNOFF PASS with --release
     - +0.940 (slow)
     - 0
     - +0.062 (fast)
     - as R07
     - 0
     - 663,631 (37,391 cells)
     - `R08 <r08_release.rst>`_
   * - R09
     - f02f3ae
     - release 1.1, functional ECO on R08's layout, from a clean clone, SIGNOFF PASS with --release
     - +0.940 (slow)
     - 0
     - +0.062 (fast)
     - as R07
     - 0
     - 664,528 (37,495 cells)
     - `R09 <r09_release_1_1.rst>`_
   * - R10
     - f91f747
     - 160 MHz grade of release 1.1, new layout on release 1.1's outline and pins, from a clean clone, SIGNOFF PASS with --release
     - +0.450 (slow, 6.25 ns)
     - 0
     - +0.056 (fast)
     - 112 tracks over the reserve, no edge short
     - 0
     - 674,842 (38,531 cells)
     - `R10 <r10_grade_160.rst>`_
   * - R11
     - f58fa6c
     - release 1.3, release 1.1's function at 25.31 mW, new layout on release 1.1's outline and pins, from a clean clone, SIGNOFF PASS with --release
     - +0.883 (slow)
     - 0
     - +0.056 (fast)
     - 72 tracks over the reserve, no edge short
     - 0
     - 711,240 (40,395 cells)
     - `R11 <r11_release_1_3.rst>`_
   * - R12
     - 0fbad13
     - release 1.4, release 1.3 with 1,539 spare cells by a stage on its final database, and a trial metal fix, from a clean clone, SIGNOFF PASS with --release
     - +0.880 (slow)
     - 0
     - +0.056 (fast)
     - as R11; 75 tie nets routed
     - 0
     - 731,091 (41,934 cells)
     - `R12 <r12_release_1_4.rst>`_
   * - R13
     - 9bc9f82
     - release 1.5, a metal-only fix of two ERRORS flags and ID version 2 on 27 spares of release 1.4, from a clean clone; releases 1.4 and 1.5 SIGNOFF PASS with --release, older layouts held by SHA-256
     - +0.880 (slow)
     - 0
     - +0.056 (fast)
     - 47 tracks over the reserve in a fresh route (release 1.4: 51); 62 nets routed again
     - 0
     - 731,091 (41,934 cells)
     - `R13 <r13_release_1_5.rst>`_
   * - R14
     - 895a28f, 6f80eca
     - wide-line derivative: plan, review, RTL and bench patches, first synthesis, detailed placement on the grid floorplan
     - -0.167 (ideal clocks; line-buffer read capture only, next class +0.608)
     - -70.958 (448 read captures)
     - not run
     - 0 overflow; 60 tracks over the reserve in a fresh route (21 H, 39 V)
     - not run
     - 634,472 after scan swap (35,429 cells placed)
     - `R14 <r14_wide_plan_and_placement.rst>`_
   * - R15
     - 0100901, 934f252
     - wide-line derivative: first full pass to GDS with spares from a clean clone, SIGNOFF PASS (30 checks) and the own checks
     - +0.420 (slow), +1.384 (shift)
     - 0
     - +0.059 (fast)
     - 0 overflow; 107 tracks over the reserve in a fresh route (25 H, 82 V)
     - 0
     - 726,413 (40,878 cells)
     - `R15 <r15_wide_first_full_pass.rst>`_
   * - R16
     - d464585
     - release 2.0: one more attempt at the read multiplexer's demand (not kept), hand-off review and views, release run and make signoff from clean clones; SIGNOFF PASS with --release (31 checks)
     - +0.420 (slow), shift +1.384 (setup) and +1.168 (recovery)
     - 0
     - +0.059 (fast)
     - 0 overflow; 107 tracks over the reserve in a fresh route (best trial 47, at a cost of setup)
     - 0
     - 726,413 (40,878 cells)
     - `R16 <r16_wide_release.rst>`_
   * - R17
     - 6fd9dfc
     - crosstalk delay and noise, wire current and worst-cycle drop checks on the released layouts of releases 1.5 and 2.0 and the grade; spacing trial T1 on release 1.5 (not routed); no layout changed
     - crosstalk bound, func setup: -3.965 (1.5), -2.922 (grade), -5.188 (2.0); sign-off figures unchanged
     - -2,379, -2,994, -5,296 under the bound
     - crosstalk bound: -0.309, -0.328, -0.220 (shift)
     - not run (layouts unchanged)
     - not run (layouts unchanged)
     - unchanged
     - `R17 <r17_crosstalk_current_drop.rst>`_
   * - R18
     - ba8676b to 24bfa9c
     - release 2.1: sizing fix of release 2.0 against crosstalk noise (14 drivers at size 4, 2 nets with double width and spacing, 9 cells moved), views, sign-off with --release, the four analyses; switching windows in the crosstalk delay bound on all four layouts
     - +0.440 (slow, sign-off); crosstalk bound with windows -5.199 (2.1), -3.919 (1.5), -2.854 (grade), -5.171 (2.0)
     - 0 (sign-off); -5,347 under the bound (2.1)
     - +0.060 (fast, sign-off); crosstalk bound with windows -0.207 (2.1, shift)
     - not run
     - 0
     - 726,502
     - `R18 <r18_release_2_1.rst>`_
   * - R19
     - 6de179b to 47f38c5
     - releases 1.6, 2.2 and 1.2: metal-only change on releases 1.5, 2.1 and the grade that takes the asynchronous clear off the SRAM enable and write registers and the table's slot register and served flag (18 registers each, 0 cells changed), after two reviews; bench pin watch and reset run, gate-level reset sweep; SIGNOFF PASS with --release (32 checks each)
     - +0.880 (1.6), +0.437 (2.2), +0.449 (1.2, at 6.25 ns)
     - 0
     - +0.056 (1.6), +0.060 (2.2), +0.056 (1.2)
     - not run (metal change only)
     - 0
     - 731,090 (1.6), 726,500 (2.2), 674,840 (1.2)
     - `R19 <r19_sram_pins.rst>`_
   * - R20
     - 01330c1 to cc30d5a
     - releases 1.6, 2.2 and 1.2 again: the metal fix routes no net again (old nets cut back, edits outside the incremental global route), the line buffers' write registers keep their D; crosstalk check against the parent layout, with the parent's port reference registers; SIGNOFF PASS with --release
     - +0.880 (1.6), +0.437 (2.2), +0.451 (1.2, at 6.25 ns); crosstalk bound -3.919, -5.199, -2.854, no figure worse than the parent's
     - 0; -2,227 (1.6), -5,341 (2.2), -2,724 (1.2) under the bound
     - +0.056 (1.6), +0.060 (2.2), +0.056 (1.2)
     - not run (metal change only)
     - 0
     - 731,091 (1.6), 726,502 (2.2), 674,842 (1.2)
     - `R20 <r20_metal_fix_crosstalk.rst>`_
