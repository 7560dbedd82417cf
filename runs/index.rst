Runs
====

One row a run that decided something, newest last. Figures are at the slow corner (SS) in ps. Overflow counts
global-route edges over their reduced capacity. Each record gives the commit of its scripts and RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 10 10 10 10 8 16

   * - Record
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01_first_synthesis
     - fse_lane
     - synthesis
     - -251.5 (estimate)
     - -258,186
     -
     -
     -
     - 21,094 with macros
   * - r01_first_synthesis
     - fse_front
     - synthesis
     - -246.0 (estimate)
     - -278,741
     -
     -
     -
     - 30,948 with macros
   * - r01_first_synthesis
     - fse_tile
     - synthesis
     - -24.1 (estimate)
     - -344
     -
     -
     -
     - 6,857
   * - r02_first_placement
     - fse_lane
     - placement
     - -217.4
     - -90,955
     -
     -
     -
     -
   * - r02_first_placement
     - fse_front
     - placement
     - +8.9
     - 0
     -
     -
     -
     -
   * - r02_first_placement
     - fse_tile
     - placement
     - -137.1
     - -209
     -
     -
     -
     -
   * - r03_placement_after_fixes
     - fse_lane
     - placement
     - +23.7
     - 0
     - +8.5
     -
     -
     - 10,730
   * - r03_placement_after_fixes
     - fse_front
     - placement
     - +10.1
     - 0
     - +7.5
     -
     -
     - 10,915
   * - r03_placement_after_fixes
     - fse_tile
     - placement
     - +6.1
     - 0
     - +12.1
     -
     -
     - 8,668
   * - r04_first_route
     - fse_lane
     - final (ECO)
     - -27.5
     - -6,281
     - 0.0
     - 181
     - 0
     - 11,483
   * - r04_first_route
     - fse_front
     - final
     - -119.3
     - -17,281
     - +0.4
     - 9
     - 0
     - 11,493
   * - r04_first_route
     - fse_tile
     - final (ECO)
     - +1.6
     - 0
     - +9.8
     - 11
     - 0
     - 9,923
   * - r06_second_route_and_flat
     - fse_lane
     - final (ECO)
     - -11.5
     - -79.7
     - +9.6
     - 155
     - 0
     - 11,565
   * - r06_second_route_and_flat
     - fse_front
     - final (ECO)
     - +4.2
     - 0
     - +8.9
     - 17
     - 0
     - 11,562
   * - r06_second_route_and_flat
     - fse_tile
     - final (ECO)
     - +19.6
     - 0
     - +7.0
     - 164
     - 0
     - 9,903
   * - r06_second_route_and_flat
     - flat tile
     - routed, extracted
     - -11.5
     - -247.9
     - -4.0 (FF)
     -
     -
     -
   * - r07_clean_checkout_ci
     - fse_lane
     - final (ECO)
     - -11.5
     - -79.7
     - +9.6
     - 155
     - 0
     - 11,565
   * - r07_clean_checkout_ci
     - fse_front
     - final (ECO)
     - +4.2
     - 0
     - +8.9
     - 17
     - 0
     - 11,562
   * - r07_clean_checkout_ci
     - fse_tile
     - final (ECO)
     - +6.8
     - 0
     - +8.3
     - 1,006
     - 0
     - 10,109
   * - r07_clean_checkout_ci
     - flat tile
     - routed, extracted
     - -26.3
     - -701.8
     - -11.3 (FF)
     -
     -
     -
   * - r08_first_signoff
     - fse_lane
     - final (ECO), signed off
     - +0.6
     - 0
     - +10.3
     - 437
     - 0
     - 11,372
   * - r08_first_signoff
     - fse_front
     - final (ECO), signed off
     - +0.4
     - 0
     - +10.7
     - 52
     - 0
     - 11,614
   * - r08_first_signoff
     - fse_tile
     - final (ECO)
     - +15.2
     - 0
     - +6.7
     - 1,002
     - 0
     - 9,910
   * - r08_first_signoff
     - flat tile
     - routed, extracted
     - +3.4
     - 0
     - +6.7 (FF)
     -
     -
     -
   * - r09_tile_drop
     - fse_tile
     - final (grid try 2, r08 outline)
     - -55.3
     - -4,520
     - +2.4
     - 1,229
     - 0
     -
   * - r09_outline_at_freeze
     - fse_lane
     - final (ECO)
     - +2.6
     - 0
     - +10.4
     - 202
     - 0
     - 11,437
   * - r09_outline_at_freeze
     - fse_front
     - final (ECO)
     - +0.8
     - 0
     - +7.7
     - 245
     - 0
     - 11,688
   * - r09_outline_at_freeze
     - fse_tile
     - final (ECO)
     - +44.7
     - 0
     - +10.0
     - 65
     - 0
     - 9,617
   * - r10_second_signoff
     - fse_lane
     - sign-off, SIGNOFF PASS
     - +0.4
     - 0
     - +10.2
     - 202
     - 0
     - 11,437
   * - r10_second_signoff
     - fse_front
     - sign-off, FAIL (hold at FF)
     - +10.6
     - 0
     - -1.6 (FF)
     - 245
     - 0
     - 11,688
   * - r10_second_signoff
     - fse_tile
     - sign-off, stopped (19 checks passed, DRC open)
     - +56.3
     - 0
     - +9.9 (FF)
     - 65
     - 0
     - 9,617
   * - r10_second_signoff
     - flat tile
     - routed, extracted
     - +1.2
     - 0
     - +10.0 (FF)
     -
     -
     -
   * - r11_third_signoff
     - fse_lane
     - sign-off, SIGNOFF PASS
     - +0.4
     - 0
     - +10.2
     - 202
     - 0
     - 11,437
   * - r11_third_signoff
     - fse_front
     - sign-off, SIGNOFF PASS
     - +10.7
     - 0
     - +0.6 (FF)
     - 245
     - 0
     - 11,688
   * - r11_third_signoff
     - fse_tile
     - sign-off, SIGNOFF PASS
     - +51.8
     - 0
     - +11.0 (FF)
     - 57
     - 0
     - 9,646
   * - r11_third_signoff
     - flat tile
     - routed, extracted
     - +1.6
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r12_release
     - fse_lane
     - release sign-off, SIGNOFF PASS
     - +0.4
     - 0
     - +10.2
     - 202
     - 0
     - 11,437
   * - r12_release
     - fse_front
     - release sign-off, SIGNOFF PASS
     - +10.7
     - 0
     - +0.6 (FF)
     - 245
     - 0
     - 11,688
   * - r12_release
     - fse_tile
     - release sign-off, SIGNOFF PASS
     - +51.8
     - 0
     - +11.0 (FF)
     - 57
     - 0
     - 9,646
   * - r12_release
     - flat tile
     - routed, extracted
     - +1.6
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r13_revision1_eco
     - fse_tile (revision 1 ECO)
     - ECO, first layout run
     - -192.0
     - -14,266
     - +2.3 (FF)
     -
     - 0
     - 9,671
   * - r13_revision1_eco
     - fse_tile (revision 1 ECO)
     - ECO, routed and extracted
     - +14.7
     - 0
     - +11.5 (FF)
     -
     - 0
     - 9,675
   * - r13_revision1_eco
     - flat tile (revision 1)
     - routed, extracted
     - +1.6
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r14_eco_rectification
     - fse_tile (revision 1 ECO)
     - ECO by rectification, first layout run
     - -65.5
     - -89.6
     - +11.5 (FF)
     -
     - 0
     - 9,723
   * - r14_eco_rectification
     - fse_tile (revision 1 ECO)
     - ECO, routed and extracted
     - +3.6
     - 0
     - +11.5 (FF)
     -
     - 0
     - 9,686
   * - r14_eco_rectification
     - flat tile (revision 1)
     - routed, extracted
     - +1.6
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r15_release_1_1
     - fse_lane
     - release 1.1 sign-off, SIGNOFF PASS
     - +0.4
     - 0
     - +10.2
     - 202
     - 0
     - 11,437
   * - r15_release_1_1
     - fse_front
     - release 1.1 sign-off, SIGNOFF PASS
     - +10.7
     - 0
     - +0.6 (FF)
     - 245
     - 0
     - 11,688
   * - r15_release_1_1
     - fse_tile
     - release 1.1 sign-off of release 1.0's tile, SIGNOFF PASS
     - +51.8
     - 0
     - +11.0 (FF)
     - 57
     - 0
     - 9,646
   * - r15_release_1_1
     - fse_tile (revision 1 ECO)
     - release 1.1 sign-off, SIGNOFF PASS
     - +7.9
     - 0
     - +11.3 (FF)
     -
     - 0
     - 9,686
   * - r15_release_1_1
     - flat tile (revision 1)
     - routed, extracted
     - +1.6
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r16_scan_enable_and_bumps
     - fse_lane
     - sign-off, SIGNOFF PASS
     - +0.4
     - 0
     - +10.2 (FF)
     - 202
     - 0
     - 11,445
   * - r16_scan_enable_and_bumps
     - fse_front
     - sign-off, SIGNOFF PASS
     - +10.3
     - 0
     - +2.7 (TT)
     - 245
     - 0
     - 11,691
   * - r16_scan_enable_and_bumps
     - fse_tile
     - sign-off, SIGNOFF FAIL (ir, VSS 2.82%)
     - +5.3
     - 0
     - +8.5 (FF)
     - 3
     - 0
     - 9,744
   * - r16_scan_enable_and_bumps
     - flat tile
     - routed, extracted
     - +1.0
     - 0
     - +8.4 (FF)
     -
     -
     -
   * - r17_west_strip_bridge
     - fse_tile
     - routed; sign-off levels, power and ir alone, ir fails (VDD 2.24%, VSS 3.03%); taken out
     - +1.7 (flow)
     - 0
     - +10.3 (flow, FF)
     - 2
     - 0
     - 9,616
   * - r17_west_strip_bridge
     - flat tile
     - routed, extracted
     - +1.0
     - 0
     - +10.3 (FF)
     -
     -
     -
   * - r18_west_strip_bridges (60171fe)
     - fse_tile
     - routed; sign-off levels, power and ir alone, ir fails on VDD (2.65%, VSS 1.78%)
     - +3.2 (flow)
     - 0
     - +11.6 (flow, FF)
     - 2
     - 0
     - 9,794
   * - r18_west_strip_bridges (3b4c4e2)
     - fse_tile
     - routed; whole sign-off, 28 checks pass, electrical fails (slew 0.3217 ns at 24 pins)
     - +3.5
     - 0
     - +10.4 (FF)
     - 6
     - 0
     - 9,637
   * - r18_west_strip_bridges (3b4c4e2)
     - flat tile
     - routed, extracted
     - +0.8
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r19_tile_slew_margin
     - fse_tile
     - routed; sign-off electrical, slack, levels, power and ir alone, all pass (drop 1.73%, 1.65%)
     - +4.9
     - 0
     - +11.2 (FF)
     - 3
     - 0
     - 9,488
   * - r19_tile_slew_margin
     - flat tile
     - routed, extracted
     - +0.1
     - 0
     - +10.4 (FF)
     -
     -
     -
   * - r20_tile_signoff
     - fse_tile
     - routed; whole sign-off of r19's layout, SIGNOFF PASS with 29 checks (drop 1.73%, 1.65%)
     - +4.9
     - 0
     - +11.2 (FF)
     - 3
     - 0
     - 9,488

Synthesis slacks are the synthesis tool's own estimate, with wire loads by fan-out and no repair. Placement slacks use
ideal clocks, and routed slacks the propagated clock. The bench's figures are in r05_bench_and_mutants.
