Runs
====

Each run that decided something has a record in this folder. Setup and hold
are at the slow corner unless a second hold figure (fast corner) is given.
Figures before the clock tree use ideal clocks and placement wires, those of
the final stage the flow's own extraction (from ``012_two_mode_repair`` on, the
same extraction and corner scaling as sign-off's), and those of a sign-off run its own
extraction at its worst mode and corner. Area is the standard cells' area with
the utilization of the core, macros included. An overflow marked (a) is the
global route's before its repairs, the others after them.

=========================================  ================  =========  =======  ===============  ========  =======  =========================
Run                                        Stage reached     WNS (ns)   TNS      Hold (ns)        Overflow  DRC      Area (um2)
=========================================  ================  =========  =======  ===============  ========  =======  =========================
``001_tap_count``, TAPS 3 to 5             synthesis         n/a        n/a      n/a              n/a       n/a      897,742 at TAPS=3
``002_first_placement``, TAPS=4            8_detail_place    +0.825     0        -0.705           359       n/a      658,879 (60.17%)
``003_control_placement``, pinned          global route      +0.13      n/a      n/a              2,012     n/a      n/a
``004_three_tap_congestion``, first        8_detail_place    +1.121     0        -0.710           2,555     n/a      614,445 (60.33%)
``004_three_tap_congestion``, fixed        8_detail_place    +0.853     0        -0.709           0         n/a      619,480 (60.63%)
``005_clock_tree``                         9_clock_tree      +0.742     0        +0.185, +0.100   n/a       n/a      651,221 (62.49%)
``006_first_route``                        12_final, GDS     +0.566     0        +0.098, +0.088   0         0        658,166 (62.91%)
``008_first_signoff``, of 006              sign-off          -0.725     -7.93    +0.167, +0.082   0         0        658,166 (62.91%)
``007_reset_eco``                          13_final, GDS     +0.564     0        +0.098, +0.088   0         0        658,678 (62.94%)
``009_signoff_after_eco``, of 007          sign-off          +0.331     0        +0.167, +0.084   0         0        658,678 (62.94%)
``010_clean_signoff``, clean clone         sign-off          +0.331     0        +0.167, +0.084   0         0        658,678 (62.94%)
``011_frozen_outline``                     8_detail_place    n/a        n/a      n/a              n/a       n/a      507,168 (53.86%) at start
``012_two_mode_repair``                    13_final, GDS     +0.660     0        +0.149, +0.084   0         0        667,180 (63.45%)
``013_extraction``, of 012                 sign-off, slack   +0.660     0        +0.149, +0.084   n/a       n/a      667,180 (63.45%)
``016_clock_skew``, of 012                 sign-off          +0.660     0        +0.149, +0.084   0         0        667,180 (63.45%)
``016_clock_skew``, tree ECO               13_final, GDS     +0.512     0        +0.195, +0.083   0         0        643,247 (62.02%)
``017_release``, clean clone               sign-off          +0.512     0        +0.195, +0.083   0         0        643,247 (62.02%)
``018_budget_reread``, f9e79bc             hand-off fail     +0.512     0        +0.195, +0.081   0         0        n/a
``019_layout_hooks``, 58a6096              13_final, GDS     +0.512     0        +0.195, +0.083   0         0        643,247 (62.02%)
``020_saturated_eco``, mean aim            1.1 first query   -0.599     n/a      +0.201, +0.082   0         0        n/a
``020_saturated_eco``, final               1.1 13_final      +0.503     0        +0.201, +0.082   0         0        645,741 (62.17%)
``021_release_1_1``, clean clone           1.1 sign-off      +0.504     0        +0.201, +0.083   0         0        645,741 (62.17%)
``022_surviving_mutants``                  bench, mutants    n/a        n/a      n/a              n/a       n/a      n/a
``023_four_tap_outline``                   2.0 synthesis     n/a        n/a      n/a              n/a       n/a      988,178 at TAPS=4
``024_four_tap_floorplan``, first          global route      +0.484     0        +0.150, +0.100   3         n/a      712,615 (63.05%)
``024_four_tap_floorplan``, fixed          2.0 13_final      +0.520     0        +0.098, +0.071   0         0        708,256 (62.81%)
``025_four_tap_clock_tree``                2.0 13_final      +0.520     0        +0.098, +0.071   0         0        708,256 (62.81%)
``026_four_tap_signoff``                   2.0 sign-off      +0.521     0        +0.098, +0.076   0         0        708,256 (62.81%)
``027_release_2_0``, clean clone           2.0 sign-off      +0.521     0        +0.098, +0.076   0         0        708,256 (62.81%)
``028_clock_ratio_cases``                  bench, periods    n/a        n/a      n/a              n/a       n/a      n/a
``029_open_verification_items``            unit, proofs      n/a        n/a      n/a              n/a       n/a      n/a
``030_grade_timing_plan``, first           2.1 global rt.    +0.122     0        +0.106, +0.100   n/a       n/a      712,141 (63.02%)
``030_grade_timing_plan``, 7               2.1 13_final      +0.032     0        +0.069, +0.034   0         0        720,618 (63.49%)
``030_grade_timing_plan``, 8               2.1 13_final      +0.037     0        +0.132, +0.087   0         0        718,194 (63.36%)
``030_grade_timing_plan``, 8               2.1 timing        +0.038     0        +0.096 (worst)   n/a       n/a      718,194 (63.36%)
``031_release_2_1``, clean clone           2.1 sign-off      +0.038     0        +0.132, +0.096   0         0        718,194 (63.36%)
``032_spare_plan``, first                  2.2 12_eco        -0.473     n/a      -0.601, -0.358   0         0        n/a
``032_spare_plan``, second                 2.2 13_final      +0.046     0        +0.142, +0.086   0         0        735,217 (64.28%)
``033_gain_clip_eco``, first               2.3 sign-off      +0.041     0        +0.142, +0.086   0         0        735,217 (64.28%)
``033_gain_clip_eco``, second              2.3 13_final      +0.041     0        +0.142, +0.086   0         0        735,217 (64.28%)
``033_gain_clip_eco``, third               2.3 13_final      +0.041     0        +0.142, +0.086   0         0        735,217 (64.28%)
``034_release_2_2_2_3``, 2.2               2.2 sign-off      +0.046     0        +0.142, +0.086   0         0        735,217 (64.28%)
``034_release_2_2_2_3``, 2.3               2.3 sign-off      +0.041     0        +0.142, +0.086   0         0        735,217 (64.28%)
``035_power_baseline``, baseline           2.4 13_final      +0.135     0        +0.124, +0.079   1         0        732,778 (64.15%)
``036_power_recovery``, trial              2.4 13_final      +0.075     0        +0.189, +0.101   1         0        709,795 (62.90%)
``036_power_recovery``, released           2.4 13_final      +0.110     0        +0.199, +0.097   2         0        708,875 (62.85%)
``037_release_2_4``, clean clone           2.4 sign-off      +0.114     0        +0.199, +0.097   0         0        708,875 (62.85%)
``038_dwell32_banks_outline``, first       3.0 global route  -0.179     n/a      n/a              183       n/a      588,248 synthesized
``038_dwell32_banks_outline``              3.0 synthesis     n/a        n/a      n/a              n/a       n/a      584,781 synthesized
``039_dwell32_floorplan``, 62.7 um strip   3.0 global route  +0.209     0        +0.162, +0.100   129       n/a      758,675
``039_dwell32_floorplan``, 100.5 um strip  3.0 global route  +0.164     0        +0.122, +0.100   11        n/a      n/a
``040_dwell32_first_signoff``, flow        3.0 13_final      +0.076     0        +0.111, +0.072   11        0        764,245 (62.49%)
``040_dwell32_first_signoff``              3.0 sign-off      +0.077     0        +0.110, +0.072   11        0        764,245 (62.49%)
``041_release_3_0``, clean clone           3.0 sign-off      +0.077     0        +0.110, +0.072   11        0        764,245 (62.49%)
``041_release_3_0``, 3.0 cases             bench, periods    n/a        n/a      n/a              n/a       n/a      n/a
``042_five_taps_synthesis_outline``        4.0 synthesis     n/a        n/a      n/a              n/a       n/a      619,861 synthesized
``043_five_taps_floorplan``, trial A       4.0 global route  -0.168     n/a      +0.136, +0.100   17 (a)    n/a      817,678 (62.80%)
``043_five_taps_floorplan``, trial B       4.0 global route  -0.012     n/a      +0.158, +0.100   14 (a)    n/a      n/a (62.50%)
``043_five_taps_floorplan``, trial C       4.0 global route  -0.411     n/a      +0.206, +0.100   3 (a)     n/a      n/a (62.78%)
``044_five_taps_first_signoff``, pass 1    4.0 global route  -0.226     n/a      n/a              289       n/a      n/a
``044_five_taps_first_signoff``, pass 3    4.0 12_eco        -0.088     n/a      +0.175, +0.084   9         0        n/a
``044_five_taps_first_signoff``, pass 5    4.0 13_final      +0.058     0        +0.172, +0.062   5         0        806,094 (62.28%)
``044_five_taps_first_signoff``            4.0 sign-off      +0.057     0        +0.172, +0.061   5         0        806,094 (62.28%)
``046_release_4_0``, clean clone           4.0 sign-off      +0.057     0        +0.172, +0.061   5         0        806,094 (62.28%)
``047_response_reset_eco``, worst of 9     ECO 13_final      +0.037     0        +0.098, +0.062   0         0        as released
``048_release_response_reset``, of 9       sign-off          +0.038     0        +0.098, +0.061   0         0        as released
=========================================  ================  =========  =======  ===============  ========  =======  =========================
