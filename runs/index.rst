Run log
=======

Each row is one flow or sign-off run that decided something. The record of a run is the file named in the
first column. Slack figures are in ns at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01_fifo_depth.rst
     - 8f76d4f
     - rdo_quadrant
     - synthesis
     -
     -
     -
     -
     -
     - 165,000 (synthesis)
   * - r02_quadrant_first_signoff.rst
     - 4ddd7ef
     - rdo_quadrant
     - sign-off
     - -1.203
     - -7.08
     - -0.131 (removal)
     - 0
     - 0
     - 257,095
   * - r03_quadrant_closure_first_route.rst
     - cd41b07
     - rdo_quadrant
     - sign-off
     - +1.091
     - 0
     - +0.068
     - 0
     - 0
     - 249,932
   * - r04_quadrant_clock_balance.rst
     - cd41b07
     - rdo_quadrant
     - global route
     - +0.614 (estimated)
     - 0
     - +0.100 (estimated)
     - 0
     - not routed
     - 253,098 (estimated, global route)
   * - r05_quadrant_closed.rst
     - cd41b07
     - rdo_quadrant
     - sign-off
     - +0.820
     - 0
     - +0.080
     - 0
     - 0
     - 253,917
   * - r06_top_first_placement.rst
     - 35db900
     - revati_rdo
     - placement, trial global route
     - -0.178
     - -0.933
     - +0.052
     - about 50,600
     - not routed
     - 189,000 (top's own cells)
   * - r07_top_congestion.rst
     - 1f65663
     - revati_rdo
     - global route, trials
     - -0.178 (best -0.077)
     - 
     - 
     - 21,898 to 62,458
     - not routed
     - 
   * - r08_top_cts_grt.rst
     - de9567b
     - revati_rdo
     - clock tree, global route
     - -0.001 (estimate)
     - 
     - +0.103 (estimate)
     - 33,444
     - not routed
     - 
   * - r09_top_routable_floorplan.rst
     - e4c5a2a
     - revati_rdo
     - placement, trial global routes
     - -0.281 (best -0.061)
     - -8.910
     - 
     - 171 (from 31,531)
     - not routed
     - 186,200 (top's own cells)
   * - r10_top_clock_and_routing.rst
     - eab1c17 to 6923122
     - revati_rdo
     - clock tree, global and detailed route
     - -0.103 (CTS estimate), -1.48 (global route estimate)
     - -134.3 (global route estimate)
     - +0.105 (CTS estimate)
     - 0 (from 488)
     - see the record
     - 189,100 (top's own cells, placed)
   * - r11_outline_three_to_one.rst
     - 2fb3358
     - rdo_quadrant
     - sign-off, 829.84 x 652.80 um
     - +0.739
     - 0
     - +0.076
     - 0
     - 0
     - 253,380
   * - r11_outline_three_to_one.rst (run A)
     - 2fb3358, scratch build
     - revati_rdo
     - global route, 3 to 1 floorplan
     - -7.912 (estimate)
     - -1,433
     - -1.254
     - 20,685
     - not routed
     - 190,443 (placed)
   * - r11_outline_three_to_one.rst (run B)
     - this record's commit, scratch build
     - revati_rdo
     - global route, routing views
     - -6.359 (estimate)
     - -505.2
     - -0.979
     - 6,970
     - not routed
     - 190,443 (placed)
   * - r11_outline_three_to_one.rst (run C)
     - scratch build, not kept
     - revati_rdo
     - global route, units held in regions
     - -17.167 (estimate)
     - -2,644
     - -0.715
     - 17,286
     - not routed
     - 205,573 (placed)
   * - r11_outline_three_to_one.rst (run B by make)
     - 8ee0c50
     - revati_rdo
     - global route
     - -5.333 (estimate)
     - -699.8
     - -0.881
     - 7,196
     - not routed
     - 190,434 (placed)
   * - r12_top_strips_and_repair.rst (v3)
     - scratch build, not kept
     - revati_rdo
     - global route, units held in regions, strips of r11
     - -12.314 (estimate)
     - -2,099
     - -0.529
     - 3,961
     - not routed
     - 209,515 (placed)
   * - r12_top_strips_and_repair.rst (v5)
     - scratch build
     - revati_rdo
     - global route, strips of 74.2 and 61.5 um, smallest buffers barred
     - -2.151 (estimate)
     - -152.4
     - -0.108
     - 683
     - not routed
     - 196,954 (placed)
   * - r12_top_strips_and_repair.rst (make)
     - 336e879
     - revati_rdo
     - detailed route, not converged
     - -7.875 (estimate, global route)
     - -521.4
     - -0.565
     - 460
     - 166 after 22 passes, stopped
     - 197,456 (placed)
   * - r13_wide_partition_middle_gap.rst (partition)
     - 2cffbd9
     - rdo_quadrant
     - sign-off, SIGNOFF PASS (28 checks), 869.86 x 622.88 um
     - +0.673
     - 0
     - +0.081
     - 0
     - 0
     - 253,980
   * - r13_wide_partition_middle_gap.rst (B)
     - scratch build
     - revati_rdo
     - global route, merge and chain registers anchored in the middle gap
     - -0.173 (estimate)
     - -0.3
     - -0.010
     - 0
     - not routed
     - 197,500 (placed)
   * - r13_wide_partition_middle_gap.rst (make)
     - c301c40
     - revati_rdo
     - detailed route: first route clean, antenna round stopped at 286
     - +0.647 (estimate, global route)
     - 0
     - +0.034
     - 0
     - 0 before antenna repair; 286 when stopped
     - 197,700 (placed)
   * - r13_wide_partition_middle_gap.rst (300 um limit)
     - 4229865
     - revati_rdo
     - detailed route: first route clean, 397 antenna nets
     - -1.101 (estimate, global route)
     - -15.9
     - +0.030
     - 78
     - 0 before antenna repair
     - 203,200 (placed)
   * - r13_wide_partition_middle_gap.rst (antenna rounds, no margin)
     - scratch, from c301c40
     - revati_rdo
     - detailed route and two antenna rounds, 29 antenna nets left
     -
     -
     -
     - 0
     - 0
     - 197,700 (placed)
   * - r13_wide_partition_middle_gap.rst (F)
     - scratch build
     - revati_rdo
     - global route, middle gap widened to 305.9 um
     - +0.122 (estimate)
     - 0
     - +0.032
     - 0
     - not routed
     - 198,600 (placed)
   * - r14_antenna_buffers_and_budgets.rst (antenna buffers)
     - 433431d
     - revati_rdo
     - detailed route: first route clean, 245 antenna nets; repair round in the first route's session stopped at 1,304
     - +0.135 (estimate, global route)
     - 0
     - -0.012
     - 0
     - 0 before antenna repair; 1,304 when stopped
     - 210,200 (global route)
   * - r14_antenna_buffers_and_budgets.rst (rounds in own sessions)
     - ed07ad9, partition of 2cffbd9
     - revati_rdo
     - first antenna round in a session of its own, stopped at 45
     - +0.135 (estimate, global route)
     - 0
     - -0.012
     - 0
     - 45 when stopped
     - 210,200 (global route)
   * - r14_antenna_buffers_and_budgets.rst (partition)
     - ed07ad9, clean checkout
     - rdo_quadrant
     - sign-off, SIGNOFF PASS (27 checks), ts 5.0 ns and rst_n 7.5 ns
     - +0.427
     - 0
     - +0.079
     - 0
     - 0
     - 254,170
   * - r14_antenna_buffers_and_budgets.rst (clean checkout, top)
     - ed07ad9, clean checkout
     - revati_rdo
     - first detailed route, stopped at 630 after 20 passes
     - -5.504 (estimate, global route)
     - -20.1
     - -0.044
     - 43
     - 630 when stopped
     - 210,600 (global route)
   * - r14_antenna_buffers_and_budgets.rst (routed antenna round)
     - ff9f0e4, scratch, routed top of r13
     - revati_rdo
     - one routed repair round on antennas alone, 29 antenna nets to 24
     - +1.025 (flow's extraction)
     -
     - -0.016
     - 0
     - 0
     - 197,700 (placed) and 832 diodes
   * - r14_antenna_buffers_and_budgets.rst (wider middle gap)
     - scratch from 8fff141, partition of ed07ad9
     - revati_rdo
     - global route, middle gap 305.9 um
     - +0.213 (estimate)
     - 0
     - -0.047
     - 28
     - not routed
     - 198,500 (placed)
   * - r15_middle_gap_mouth.rst (stalled route located)
     - ed07ad9, scratch route of the clean checkout's global route
     - revati_rdo
     - first detailed route to its fifth pass, violations written out
     -
     -
     -
     - 43
     - 1,636, of them 1,003 in one 100 x 50 um box
     - 210,600 (global route)
   * - r15_middle_gap_mouth.rst (routability-driven placement)
     - scratch from ed07ad9
     - revati_rdo
     - global route, then first detailed route stopped after seven passes
     - -1.226 (estimate, global route)
     - -12.2
     - -0.090
     - 62
     - 146 when stopped
     -
   * - r15_middle_gap_mouth.rst (one site of padding)
     - scratch from ed07ad9
     - revati_rdo
     - global route
     - -0.707 (estimate, global route)
     - -2.94
     - +0.076
     - 89
     - not routed
     -
   * - r15_middle_gap_mouth.rst (clean clone, padded)
     - clean clone of 2015877, pulled to b311e52 and b9d2241 before the top
     - revati_rdo
     - first route and three antenna rounds clean; routed repair stopped in its second round
     - -0.163 (flow's extraction, before repair); -25.5 after the first repair round (detoured nets)
     -
     - -0.013
     - 77
     - 0 after routing, 15 after the first repair round
     -
   * - r15_middle_gap_mouth.rst (first sign-off of the 2.99 to 1 top)
     - b9d2241, copy of the clean clone, finish with no repair rounds
     - revati_rdo
     - sign-off: FAIL (netlist names, supply pins, met4 at the blocks, slack, electrical)
     - -0.163
     - -0.378
     - +0.021
     - 77
     - 276 (m4.2)
     - 194,580
   * - r15_middle_gap_mouth.rst (diagnostic build with the fixes)
     - 1f118d6, copy of the clean clone, finish with no repair rounds
     - revati_rdo
     - sign-off: FAIL (met4 at the blocks, slack, electrical), 20 checks passed, ir passed on its own
     - -0.156
     - -0.595
     - +0.053
     - 77
     - 276 (m4.2)
     - 194,590
   * - r16_repair_on_global_routes.rst (partition in the clean clone)
     - 003c81f, clean clone
     - rdo_quadrant
     - sign-off: PASS, 28 checks
     - +0.427
     - 0
     - +0.079
     -
     - 0
     - 254,170
   * - r16_repair_on_global_routes.rst (blockages grown by 0.4 um)
     - 4ccfd7a and 95be457
     - revati_rdo
     - first route stopped at about 590 met4 spacing violations in its 14th pass
     - +0.004 (global route)
     - 0
     - +0.100
     - 28
     - 590 (router)
     -
   * - r16_repair_on_global_routes.rst (top, routed repair included)
     - eab7252 from the floorplan, ea0547c from global route
     - revati_rdo
     - finish; sign-off: FAIL (routing, record, and macros and slack only on their stale pending rows), open drc, lvs, electrical, goals; 22 checks passed
     - +0.025
     - 0
     - +0.101
     - 73
     - 540 (m4.2), 41 (router)
     - 199,321
   * - r16_repair_on_global_routes.rst (same route, finished with no routed repair round)
     - as above, ``ECO_ROUNDS=0``
     - revati_rdo
     - finish; sign-off: FAIL (macros and slack only on their stale pending rows, routing, levels, record), open drc, lvs, electrical, goals; 21 checks passed
     - +0.108
     - 0
     - +0.095
     - 73
     - 276 (m4.2), 39 (router)
     - 198,108
   * - r17_straps_across_blocks.rst
     - d4e43ee
     - revati_rdo
     - sign-off (make signoff, clean clone)
     - +0.065
     - 0
     - +0.065
     - 34
     - 0
     - 197,617
   * - r18_routed_clock_and_repair.rst (r17's routed top through the ECO stage, on a copy)
     - 02f6ebc from the routed database of d4e43ee
     - revati_rdo
     - finish; sign-off timing and electrical only: timing passes, electrical open (31 slew pins, one SRAM dout1 at 27.61 fF); flat timing 28 of 28 items pass
     - +0.254
     - 0
     - +0.101
     - 34 (r17)
     - not run
     - not measured
   * - r19_clean_clone_top_route.rst
     - 0dfa835 (make signoff, clean clone); top route again at 473135d
     - rdo_quadrant, revati_rdo
     - partition: sign-off PASS; top: first detailed route failed on one met4 spacing (0 with the met3 pin-band blockages, on a copy)
     - partition +0.427; top -0.127 (global route)
     - partition 0; top -0.182 (global route)
     - partition +0.079; top +0.105 (global route)
     - 0 (top)
     - 1 (top), 0 with the blockages
     - partition 254,170
   * - r20_routed_wire_factor.rst (single repair rounds on copies of the r18 and r17 routed tops)
     - 473135d with the change of this record
     - revati_rdo
     - routed repair rounds; each round's own report only
     - +0.245 (best round)
     - 0
     - +0.101
     - not measured
     - 0 (each kept round)
     - 3,524,887 (design area, with the macros)
   * - r21_clean_clone_routed_repair.rst
     - e8ad781 (make signoff, clean clone), later commits to a369deb pulled in before the stages that they change
     - rdo_quadrant, revati_rdo
     - partition: sign-off PASS; top: routed with no antenna left, stopped in the first routed repair round's route
     - partition +0.427; top -0.191 (routed, extracted)
     - partition 0; top -1.304 (routed, extracted)
     - partition +0.079; top +0.061 (routed, extracted)
     - 0 (top)
     - 0 (top route); repair round's route stopped at 268
     - partition 254,170
   * - r22_port_repeaters.rst
     - 064d1d8 (make signoff, clean clone); copy of r21's build with the top's scripts of 064d1d8 and f0b3430's antenna round
     - rdo_quadrant, revati_rdo
     - partition: sign-off PASS; top: routed, stopped in the first routed repair round; copy: five routed repair rounds, finish
     - partition +0.427; top -0.234 (routed, extracted); copy +0.172 (after the repair rounds, flow's report)
     - partition 0; top -1.540 (routed, extracted); copy 0
     - partition +0.079; top +0.038 (routed, extracted); copy +0.101
     - 0 (top)
     - 0 (top route; copy's repair rounds)
     - partition 254,170
   * - r23_reset_mends_full_run.rst
     - c3118c6 (make signoff in one clone; the partition built at e4aae85 and the top from 54967c1, with the same build inputs, and the routed repair stage again at c3118c6)
     - rdo_quadrant, revati_rdo
     - both levels to sign-off and own checks; partition: sign-off PASS; top: SIGNOFF FAIL on one output path (-0.096 ns) and 75 slew pins, open die area and burst
     - partition +0.427; top -0.096 (output port), +0.196 internal
     - partition 0; top -0.096
     - partition +0.079; top +0.100
     - 102 (top)
     - 0 (top)
     - partition 254,170; top 204,006
   * - r23_reset_mends_full_run.rst (r24 section)
     - 6ca0696 (make signoff in r23's clone; routed repair stage and everything after it rebuilt)
     - revati_rdo
     - top sign-off: every check passes but electrical (73 slew pins) and the two open goals; slack failed only on a pending row that r24 no longer needs, since removed
     - top +0.030 (output port), +0.268 internal
     - top 0
     - top +0.102
     - 102 (top)
     - 0 (top)
     - top 204,020
   * - r25_late_trailer_mend_global_route.rst
     - 3f22b72 and 034be82 (make signoff in one clone; the partition's build copied from r23's)
     - rdo_quadrant, revati_rdo
     - partition: sign-off PASS and own checks pass; top: stopped at global route twice (GRT-0228 in the incremental route after the repair), at placement density 0.55 and 0.50
     - top -5.473 and -2.613 (global routes, before repair)
     -
     -
     - 589 and 691 (top)
     - not routed
     - partition 254,170; top 100,046 at synthesis (r23: 94,732)
   * - r25_late_trailer_mend_global_route.rst (scratch builds)
     - 034be82 with the new flip-flops left to the placer, and with the clock tree script of ce9caae; and 034be82 with the RTL of ce9caae (control)
     - revati_rdo
     - global route
     -
     -
     -
     - 731, 754; 72 (control)
     - not routed
     -
   * - r28_widened_gap_first_build.rst
     - 9fd15ae, then bbb7bae from global route (make signoff in one clone; the partition's build copied from r23's)
     - rdo_quadrant, revati_rdo
     - partition: sign-off PASS and own checks pass; top: first detailed route stopped by hand in pass 60 at 1 violation, then again from global route with 30 passes and two retries, which left 4 shorts at one cell's inputs (FLW 63)
     - top -0.091 (global routes, estimate)
     - top -0.439
     - top -0.037
     - 0 (top)
     - top 1 after 43 to 59 passes; 3 after 30 passes, 4 after the retries
     - top 100,046 at synthesis
