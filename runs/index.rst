Runs
====

Every run that decided something is listed here, failed ones too, with a
record of its own below. Slacks are at the slow corner (1.08 V, 125 C) for
setup and the fast corner for hold, unless the row says otherwise. The
figures of a placed layout rest on the placer's wire estimates and ideal
clocks. Area is the die area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - `01 <01_trial_synthesis.rst>`_
     - lane, top
     - synthesis
     - +0.08, +0.004 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - `02 <02_lane_placement.rst>`_
     - lane
     - global placement
     - +0.288
     - 0
     - not timed
     - none (1% of bins over 100%)
     - 
     - 0.928
   * - `03 <03_top_placement.rst>`_
     - top
     - global placement
     - -0.433
     - -0.754
     - not timed
     - none (1% of bins over 100%)
     - 
     - 6.917
   * - `04 <04_models.rst>`_
     - top rules
     - model check
     - 
     - 
     - 
     - 
     - 
     - 
   * - `05 <05_bench.rst>`_
     - top, lanes
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - `06 <06_lane_route.rst>`_
     - lane
     - GDS, whole sign-off
     - +0.078
     - 0
     - +0.059
     - none
     - 0
     - 1.028
   * - `07 <07_mutants_baseline.rst>`_
     - top
     - mutants (baseline)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `08 <08_own_checks.rst>`_
     - both, flat
     - own checks
     - -0.033 (flat)
     - -0.237
     - +0.002
     - 
     - 
     - 
   * - `09 <09_final_layouts.rst>`_
     - lane
     - GDS, whole sign-off
     - +0.115
     - 0
     - +0.070
     - none
     - 0
     - 0.922
   * - `09 <09_final_layouts.rst>`_
     - top
     - GDS, whole sign-off
     - +0.136
     - 0
     - +0.035
     - none
     - 0
     - 6.904
   * - `10 <10_final_signoff.rst>`_
     - lane
     - SIGNOFF PASS
     - +0.115
     - 0
     - +0.070
     - none
     - 0
     - 0.922
   * - `10 <10_final_signoff.rst>`_
     - top
     - SIGNOFF PASS
     - +0.112
     - 0
     - +0.060
     - none
     - 0
     - 6.918
   * - `11 <11_lane_rejoin.rst>`_
     - top, lanes
     - RTL bench (fails)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `12 <12_reset_runs.rst>`_
     - top, lanes
     - RTL bench, resets
     - 
     - 
     - 
     - 
     - 
     - 
   * - `13 <13_mutants.rst>`_
     - top, lane
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `14 <14_flat_timing.rst>`_
     - top, lanes, flat
     - ECO, own checks
     - +0.057 flat (+0.244 top, sign-off)
     - 0
     - +0.042 flat
     - 
     - 
     - 6.918
   * - `15 <15_signoff_of_record.rst>`_
     - lane, top
     - whole sign-off of record
     - +0.113, +0.244
     - 0
     - +0.070, +0.056
     - none
     - 0
     - 0.922, 6.918
   * - `16 <16_release_1_0.rst>`_
     - lane, top
     - release 1.0
     - +0.113, +0.244
     - 0
     - +0.070, +0.056
     - none
     - 0
     - 0.922, 6.918
   * - `17 <17_flush_frame.rst>`_
     - top, lane
     - mutants, first frame after a flush
     - 
     - 
     - 
     - 
     - 
     - 
   * - `18 <18_eco1.rst>`_
     - top with ECO 1
     - sign-off of the ECO (third layout)
     - +0.244
     - 0
     - +0.056
     - none
     - 0
     - 6.918
   * - `19 <19_release_1_1.rst>`_
     - lane, top with ECO 1
     - release 1.1
     - +0.113, +0.244
     - 0
     - +0.070, +0.056
     - none
     - 0
     - 0.922, 6.918
   * - `20 <20_spares.rst>`_
     - lane, top with spares
     - sign-off checks of the layouts with spares (antenna, reset root,
       clock column, ``scan_en``)
     - +0.092, +0.062
     - 0
     - +0.071, +0.053
     - none
     - 0
     - 0.922, 6.918
   * - `21 <21_release_2_0.rst>`_
     - lane, top
     - release 2.0
     - +0.027, +0.413
     - 0
     - +0.066, +0.054
     - none
     - 0
     - 0.922, 6.918
   * - `22 <22_eco2_stage.rst>`_
     - ECO top
     - ECO 2's metal-only stage, first runs (the stage's own timing)
     - -2.98, then +0.64 on the patch paths (estimate)
     - 
     - +0.045
     - none
     - 
     - 6.918
   * - `23 <23_release_2_1.rst>`_
     - lane, top, ECO top
     - release 2.1
     - +0.027, +0.413, +0.412
     - 0
     - +0.066, +0.054, +0.054
     - none
     - 0
     - 0.922, 6.918, 6.918
   * - `24 <24_first_150mhz.rst>`_
     - lane, top
     - routed and extracted at 150 MHz with release 2.1's RTL; sign-off
       slack and electrical checks only
     - +0.132, -0.177
     - top 73 ends, 2.902
     - +0.066, +0.045
     - none
     - 
     - 0.922, 6.918
   * - `25 <25_lane_capture.rst>`_
     - lane
     - lane SRAM capture flops at their pins, four layouts; global route
       fails on the released channel
     - +0.252 (read paths, three-level read clock)
     - 
     - 
     - 225 tracks for up to 429 nets
     - 
     - 0.922
   * - `26 <26_rtl_150mhz.rst>`_
     - lane, top
     - RTL and base changes for 150 MHz, routed; sign-off slack and
       electrical checks only
     - top +0.444
     - 0
     - top +0.032
     - none
     - 
     - 0.922, 6.918
   * - `27 <27_eco_trial.rst>`_
     - ECO top (trial)
     - the metal-only stage on the new spares, a trial change
     - +0.32 on the patch paths (estimate)
     - 
     - +0.35
     - none
     - 
     - 6.918
   * - `28 <28_release_3_0.rst>`_
     - lane, top
     - release 3.0
     - +0.156, +0.251
     - 0
     - +0.056, +0.054
     - none
     - 0
     - 0.922, 6.918
   * - `29 <29_power_baseline.rst>`_
     - lane, top
     - release 3.0's power by group and register bank (run 28's sign-off)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `30 <30_gate_trees.rst>`_
     - top (trial)
     - the FIFO's entries gated, three ways to hang the gates on the tree;
       routed once for power
     - 
     - 
     - 
     - none
     - 
     - 6.918
   * - `31 <31_gated_closure.rst>`_
     - lane, top
     - both levels gated, four routed runs; sign-off slack, clocks, power,
       bench and mutants
     - top +0.186, +0.127
     - 0
     - top +0.056
     - none
     - 
     - 0.922, 6.918
   * - `32 <32_release_3_1.rst>`_
     - lane, top
     - release 3.1
     - +0.148, +0.231
     - 0
     - +0.066, +0.067
     - none
     - 0
     - 0.922, 6.918
   * - `33 <33_eco_trial_3_1.rst>`_
     - ECO top (trial)
     - the metal-only stage on release 3.1's top, binding by logic order
     - +1.467 on the patch paths (own flat check)
     - 
     - 
     - none
     - 
     - 6.918
   * - `34 <34_read_paths_3_1.rst>`_
     - lane (own check)
     - release 3.1's final lane against the read capture rule of release
       3.2 (fails, flops up to 1106.4 um behind 2 to 4 inverters); read
       paths at sign-off
     - +0.159, +0.214 (read paths of the even and odd SRAM)
     - 
     - 
     - 
     - 
     - 0.922
   * - `35 <35_power_reorder.rst>`_
     - lane, top
     - sign-off's power check of release 3.1 on the bench's reorder run,
       an estimate for reordering traffic: lane 10.96 mW, block 70.84 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - `36 <36_top_hold_by_class.rst>`_
     - top
     - hold cells by class, and chains stitched by clock net, routed
       through the ECO stage with sign-off's slack check only
     - -0.170 (flow), +0.076 (sign-off)
     - -0.719 (flow)
     - +0.071 (flow), +0.066 (sign-off)
     - none
     - 
     - 6.918
   * - `37 <37_lane_band_floorplan.rst>`_
     - lane (trials)
     - release 3.2's lane floorplan: parted SRAMs facing a band, read
       capture at the pins; candidates counted after the tree, trials
       through the routed ECO stage
     - -0.018 (flow, both corners), +0.046 (sign-off slack check)
     - -0.146 (flow)
     - +0.045 (flow), +0.071 (sign-off)
     - none
     - 0
     - 0.922
   * - `38 <38_release_3_2.rst>`_
     - lane, top (release run)
     - release 3.2: sign-off of record of both levels (PASS), own checks
       but flat timing, which misses func setup
     - lane +0.046, top +0.006 (sign-off); -0.188 (flat)
     - -0.889 (flat)
     - +0.071, +0.058 (sign-off)
     - none
     - 0
     - 0.922, 6.918
   * - `39 <39_rtl_faults_bench.rst>`_
     - top, lanes
     - RTL bench, seven runs for six faults of the RTL, before and after
       their mend (all pass after ``dd88156``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `40 <40_front_of_window.rst>`_
     - top, lane
     - RTL bench trials of the front-of-window engine, sign-off slack
       checks of trial layouts (lane trials through the routed ECO stage)
     - lane -0.053 to +0.090, top -0.144 to -0.097 (sign-off slack check)
     - 
     - lane +0.071 (sign-off slack check)
     - none
     - 
     - 0.922, 6.918
   * - `41 <41_release_3_3.rst>`_
     - lane, top (release run)
     - release 3.3: sign-off of record of both levels (PASS), release bars
       (PASS); own checks but flat timing and flat skew, which miss
     - lane +0.090, top +0.060 (sign-off); -0.110 (flat)
     - -0.179 (flat)
     - +0.071, +0.057 (sign-off)
     - none
     - 0
     - 0.922, 6.918
   * - `42 <42_skew_trial.rst>`_
     - lane, top (trials)
     - the lane's even read clock one level lower and wider routed ECO
       searches, own checks only
     - lane +0.096 (sign-off slack check); -0.036 to -0.048 (flat)
     - 
     - lane +0.069 (sign-off slack check)
     - none
     - 
     - 0.922, 6.918
   * - `43 <43_one_source_full_load.rst>`_
     - top (RTL), lane, top (trials)
     - RTL bench of one source at full load reordered within each slot,
       before and after the mend; sign-off slack checks and own checks of
       trial layouts
     - top -0.302 to +0.229 (sign-off slack check); -0.497 to +0.028
       (flat)
     - 
     - top +0.019 to +0.095 (sign-off slack check)
     - up to 203% (one trial, not routed on)
     - 
     - 0.922, 6.918
   * - `44 <44_release_3_4.rst>`_
     - lane, top (release run)
     - release 3.4: sign-off of record of both levels (PASS), release bars
       (PASS), every own check (PASS), hand-off (34 of 35, the top's
       abstract differs by the intended ``VSS`` foot strap)
     - lane +0.096, top +0.240 (sign-off); +0.033 (flat)
     - 0 (flat)
     - +0.069, +0.080 (sign-off)
     - none
     - 0
     - 0.922, 6.918
   * - `45 <45_release_3_5.rst>`_
     - top (RTL), lane, top (release run)
     - release 3.5: RTL bench of the merge's hold and the predictor's count
       before and after the mends; a first sign-off of the new top that
       failed one antenna; sign-off of record of both levels (PASS),
       release bars, every own check (PASS), hand-off
     - lane +0.096, top +0.195 (sign-off); +0.035 (flat)
     - 0 (flat)
     - +0.069, +0.107 (sign-off)
     - none
     - 0
     - 0.922, 6.918
