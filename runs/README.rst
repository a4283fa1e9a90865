Runs
====

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) with
estimated wire parasitics until routing, in ps. Area is the standard-cell area
in um2 without the SRAMs (6,320 um2). A record of each run that decided
something stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func_a / func_b / shift
     - TNS func_a
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - r01 (record: r01_first_synthesis.rst)
     - b87ba89
     - detailed placement
     - -82.0 / +160.5 / +759.3
     - -1,190
     - +32.1
     - not run
     - not run
     - 100,928 (synthesis), EQ_TAPS 6
     - 16,512
   * - r02 (record: r02_repair_and_clock_tree.rst)
     - 57b4d74 RTL, flow of 3574a32
     - placement with repair
     - +5.8 / +246.9 / +760.7
     - 0
     - +32.0
     - not run
     - not run
     - 89,460 (synthesis)
     - not recorded
   * - r03 (record: r02_repair_and_clock_tree.rst)
     - RTL before 57b4d74, flow of 3574a32
     - clock tree
     - +2.8 / +128.3 / +552.9
     - 0
     - +5.4 (shift, FF)
     - not run
     - not run
     - about 97,000 placed
     - not recorded
   * - r04 (record: r04_smaller_units.rst)
     - 3574a32
     - detailed placement (CI flow)
     - +6.3 / +248.8 / +759.6
     - 0
     - +32.1
     - not run
     - not run
     - 84,678 (synthesis), 95,247 placed
     - not recorded
   * - r05 (record: r05_clock_insertion.rst)
     - 244499e RTL, flow of 3574a32 with the trunk rule moved
     - global route
     - +13.0 / +167.9 / +459.1 (global route)
     - 0
     - +10.4 (shift, FF)
     - 0
     - not run
     - about 99,000 placed
     - not recorded
   * - r06 (record: r05_clock_insertion.rst)
     - 244499e RTL, strong leaves, SRAM buffers
     - global route
     - +20.6 / +186.6 / +458.3 (global route)
     - 0
     - +10.5 (shift, FF)
     - 0
     - not run
     - about 99,000 placed
     - not recorded
   * - r07 (record: r05_clock_insertion.rst)
     - 244499e RTL, SRAM clocks from the third level
     - GDS
     - +21.6 / +207.7 / +502.0 (extracted)
     - 0
     - +10.3 (func_a, FF)
     - 0
     - 0
     - 91,372 logic, 122,137 fill and taps
     - 14,526
   * - r08 (record: r08_first_full_signoff.rst)
     - 0aeebce
     - whole sign-off of r07
     - +34.8 / +199.8 / +500.5 (sign-off, SS)
     - 0
     - +10.8 (FF)
     - 0
     - 1 (V0.M1.AUX.3)
     - 91,372 placed
     - 14,526
   * - r09 (record: r09_equalizer_error.rst)
     - d273fe4
     - synthesis
     - +1.5 (synthesis estimate, one clock)
     - not run
     - not run
     - not run
     - not run
     - 89,060 (synthesis)
     - not recorded
   * - r11 (record: r11_v0_contact_overlap.rst)
     - ce79ace, r07 re-routed from its global route
     - GDS
     - +22.2 / +206.5 / +513.9 (extracted)
     - 0
     - +10.3 (FF)
     - 0
     - 0 router violations, 0 covered contacts (query); sign-off DRC not run
     - 91,372 placed
     - 14,526
   * - r12
     - 0b3b700 (clk_scan port buffer), RTL of 244499e
     - GDS
     - +10.4 / +189.8 / +501.4 (extracted)
     - 0
     - +8.0 (shift, FF)
     - 0
     - 0 router violations; sign-off electrical passes
     - not recorded
     - not recorded
   * - r13 (record: r13_common_phase_offset.rst)
     - c9ed1df (on a branch), statistics unit only
     - synthesis
     - +4.8 (synthesis estimate, one clock)
     - not run
     - not run
     - not run
     - not run
     - 85,700 (synthesis)
     - 18,895
   * - r14 (record: r09_equalizer_error.rst)
     - cd8c3c7, RTL of r09
     - detailed route
     - +16.5 / +189.1 / +576.9 (extracted)
     - 0
     - +8.2 (shift, FF)
     - 0
     - 0 router violations
     - 89,060 (synthesis)
     - not recorded
   * - r15 (record: r15_outline_after_review.rst)
     - 5f249aa
     - GDS, die 222.048 x 185.760 um (outline not kept)
     - +24.4 / +172.6 / +597.6 (extracted)
     - 0
     - +2.2 (shift, FF)
     - 0
     - 0 router violations
     - 89,679 (synthesis)
     - not recorded
   * - r16 (record: r16_reviewed_rtl_signoff.rst)
     - stage inputs of b70c8f5, views of bfce220
     - whole sign-off, written to runs/signoff.csv
     - +20.3 / +167.3 / +611.7 (sign-off, SS)
     - 0
     - +9.6 (shift, FF)
     - 0
     - 0
     - 97,086 placed
     - 15,490
   * - r17 (record: r17_release.rst), release 1.0
     - 334a3dc, clean checkout
     - release sign-off, SIGNOFF PASS; own outline check misses
     - +20.3 / +167.3 / +611.7 (sign-off, SS)
     - 0
     - +9.6 (shift, FF)
     - 0
     - 0
     - 97,086 placed
     - 15,490
   * - r18 (record: r18_core_margin.rst)
     - 1c8e083
     - whole sign-off with --record, SIGNOFF PASS
     - +29.8 / +188.9 / +604.6 (sign-off, SS)
     - 0
     - +11.5 (shift, FF)
     - 0
     - 0
     - 96,980 placed
     - 15,448
   * - r19 (record: r18_core_margin.rst), release 1.1
     - 6034588, clean checkout
     - release sign-off, SIGNOFF PASS; every own check passes
     - +29.8 / +188.9 / +604.6 (sign-off, SS)
     - 0
     - +11.5 (shift, FF)
     - 0
     - 0
     - 96,980 placed
     - 15,448
   * - r20 (record: r20_shared_equalizer.rst)
     - 1a705e8
     - synthesis, flat and with the units kept
     - not run (layout estimate met with 1 ps to spare)
     - not run
     - not run
     - not run
     - not run
     - 80,517 (synthesis)
     - not recorded
   * - r21 (record: r21_local_eco.rst)
     - 0f4c952 on the routed database of fcc64e8
     - ECO stage and make eco-bad; final DEF unchanged
     - +24.7 / +197.4 / +600.8 (router, SS)
     - 0
     - +12.0 (every mode, router, FF)
     - not recorded
     - 0
     - 96,987 placed
     - not recorded
   * - r22 (record: r22_release_1_2.rst)
     - f32a117 (layout), 0f41c27 (figures)
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - +49.2 / +204.9 / +504.6 (sign-off, SS)
     - 0
     - +9.3 (shift, FF)
     - 0
     - 0
     - 86,738 placed
     - 13,904
   * - r23 (record: r22_release_1_2.rst), release 1.2
     - 0f41c27, clean checkout
     - release sign-off, SIGNOFF PASS; every own check passes
     - +49.2 / +204.9 / +504.6 (sign-off, SS)
     - 0
     - +9.3 (shift, FF)
     - 0
     - 0
     - 86,738 placed
     - 13,904
   * - r24a (record: r24_clock_gating.rst)
     - trial: the gates of e13b9ca without the ring slicer's, release 1.2's outline
     - GDS and the power check alone
     - +39.1 / +185.1 / +578.9 (router, SS)
     - 0
     - +5.7 (shift, router, FF)
     - 0
     - 0
     - 76,984 (synthesis)
     - not recorded
   * - r24b (record: r24_clock_gating.rst)
     - trial as r24a with the ring slicer's gates and leaves sized by load
     - GDS and the power check alone
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - 76,984 (synthesis)
     - not recorded
   * - r25 (record: r25_release_1_3.rst)
     - 346ee91 (layout), 3a4cbb3 (figures)
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - +34.1 / +185.9 / +555.0 (sign-off, SS)
     - 0
     - +8.7 (every mode, FF)
     - 0
     - 0
     - 86,600 placed and 1,425 spares
     - 13,999.6 with the spares
   * - r26 (record: r25_release_1_3.rst), release 1.3
     - 89da1a2, clean checkout
     - release sign-off, SIGNOFF PASS; every own check passes
     - +34.1 / +185.9 / +555.0 (sign-off, SS)
     - 0
     - +8.7 (every mode, FF)
     - 0
     - 0
     - 86,600 placed and 1,425 spares
     - 13,999.6 with the spares
   * - r27 (record: r27_carrier_lock_metal.rst)
     - df4c347 (layout), 20bff90 (figures)
     - metal-only change on release 1.3's layout (0 cells added, removed,
       resized or moved, 23 nets rerouted), whole sign-off with --record,
       SIGNOFF PASS
     - +34.1 / +185.9 / +555.0 (sign-off, SS)
     - 0
     - +8.7 (every mode, FF)
     - 0 (only the 23 changed nets routed)
     - 0
     - 86,600 placed and 1,425 spares, 12 of them used
     - 13,999.6 with the spares
   * - r28 (record: r27_carrier_lock_metal.rst), release 1.4
     - 20bff90, clean checkout
     - release 1.3 rebuilt and checked by hash, the same change byte for
       byte, release sign-off SIGNOFF PASS (31 checks); every own check passes
     - +34.1 / +185.9 / +555.0 (sign-off, SS)
     - 0
     - +8.7 (every mode, FF)
     - 0 (only the 23 changed nets routed)
     - 0
     - 86,600 placed and 1,425 spares, 12 of them used
     - 13,999.6 with the spares
   * - r29a (record: r29_release_2_0.rst)
     - trial, flow not committed
     - clock tree, stopped (the limit capped its clusters)
     - -85.6 placed (func_a)
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - r29b (record: r29_release_2_0.rst)
     - trial, flow not committed
     - routed, sign-off slack and electrical only
     - +79.2 (sign-off func_a); global route clk_core +65.9
     - 0
     - +9.6 (FF)
     - 0
     - 0 router violations
     - not recorded
     - not recorded
   * - r29c, r29d, r29e, r29f (record: r29_release_2_0.rst)
     - trials, flow not committed
     - global route (r29d stopped after placement)
     - r29c +47.6 at global route; r29d -81.6 placed; r29e and r29f as r29b
     - not recorded
     - not recorded
     - 0 (r29c, r29e, r29f)
     - not run
     - r29d 79,725 (synthesis)
     - not recorded
   * - r29g (record: r29_release_2_0.rst)
     - trial, free pin placement, flow not committed
     - routed, sign-off slack and electrical only
     - +52.1 / not recorded / not recorded (sign-off, SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0 router violations
     - not recorded
     - not recorded
   * - r29h (record: r29_release_2_0.rst)
     - f6d710c (kept pins)
     - routed, sign-off slack and electrical only
     - +48.3 / not recorded / not recorded (sign-off, SS)
     - 0
     - +9.9 (FF)
     - 0
     - 0 router violations
     - not recorded
     - not recorded
   * - r29 (record: r29_release_2_0.rst), release 2.0 layout
     - 5e9bb36 (layout inputs and views)
     - routed with setup ECO, whole sign-off with --record, SIGNOFF PASS
       (30 checks), own checks pass
     - +54.1 / +178.9 / +504.6, capture +504.6 (sign-off, SS)
     - 0
     - +12.1 (every mode, FF)
     - 0
     - 0
     - 87,184 placed with 1,425 spares, all free
     - 13,841.5 with the spares
   * - r30 (record: r29_release_2_0.rst), release 2.0
     - 4381c79, clean checkout
     - release 1.3 rebuilt and checked by hash, the layout of record byte
       for byte r29's, release sign-off SIGNOFF PASS (30 checks, record and
       rebuilt among them); every own check passes
     - +54.1 / +178.9 / +504.6, capture +504.6 (sign-off, SS)
     - 0
     - +12.1 (every mode, FF)
     - 0
     - 0
     - 87,184 placed with 1,425 spares, all free
     - 13,841.5 with the spares
   * - r31a (record: r31_release_2_1.rst), speed grade 2 trial
     - the flow of 899c40a up to global route, of 67e6f35 from detailed
       route on (changes that read the same numbers, see the record)
     - routed, ECO unchanged (flow figures)
     - +101.2 / +226.8 / +499.2, capture +499.2; func_a_g2 +40.1, func_b_g2
       +164.3 (flow, SS)
     - 0
     - +5.6 (every mode, FF)
     - 0
     - 0 router violations
     - 79,758 (synthesis)
     - 14,059.5 with the spares
   * - r31 (record: r31_release_2_1.rst), release 2.1 layout
     - c6d1d43 (clean checkout, empty build folder), sign-off at a46bb6b
     - routed, ECO unchanged, release 1.3 rebuilt and checked by hash, whole
       sign-off with --record, SIGNOFF PASS (30 checks, frozen applied)
     - +97.5 / +223.2 / +506.0, capture +506.0; func_a_g2 +46.5, func_b_g2
       +160.7 (sign-off, SS)
     - 0
     - +5.3 (every mode, FF)
     - 0
     - 0
     - 89,534 placed with 1,425 spares, all free
     - 14,059.5 with the spares
   * - r32 (record: r31_release_2_1.rst), release 2.1
     - 1bb04c5, r31's checkout
     - release sign-off SIGNOFF PASS (31 checks, lock, frozen, rebuilt and
       record among them); every own check passes; layout r31's
     - +97.5 / +223.2 / +506.0, capture +506.0; func_a_g2 +46.5, func_b_g2
       +160.7 (sign-off, SS)
     - 0
     - +5.3 (every mode, FF)
     - 0
     - 0
     - 89,534 placed with 1,425 spares, all free
     - 14,059.5 with the spares
   * - r33a (record: r33_eco_aims.rst), ECO on planted misses
     - a0e96bb, on r31's routed database
     - ECO stage on a copy with misses planted in func_a, func_a_g2 and
       func_b_g2: every miss repaired, func_a_g2 +5.7 ps of its 6 ps aim
     - +55.7 / +181.4 / +499.4, capture +499.4; func_a_g2 +5.7, func_b_g2
       +118.9 (flow, SS, after the ECO)
     - 0
     - +8.1 (every mode, FF)
     - 0
     - 0 router violations
     - 212 cells added, 44 resized
     - not measured
   * - r33b (record: r33_eco_aims.rst), ECO on planted misses
     - 46c895a (repair aims plus 2 ps)
     - as r33a, func_a_g2 +5.7 ps of 6 ps (the repair's area price)
     - as r33a
     - 0
     - +8.1 (every mode, FF)
     - 0
     - 0 router violations
     - 212 cells added, 45 resized
     - not measured
   * - r34 (record: r34_release_2_2.rst), release 2.2
     - 17f0bf7 (clean checkout, empty build folder)
     - flow to GDS, ECO unchanged, release 1.3 rebuilt and checked by hash,
       release sign-off SIGNOFF PASS (31 checks, lock, frozen, rebuilt and
       record among them); every own check passes; routed DEF byte for byte
       r31's
     - +97.5 / +223.2 / +506.0, capture +506.0; func_a_g2 +46.5, func_b_g2
       +160.7 (sign-off, SS)
     - 0
     - +5.3 (every mode, FF)
     - 0
     - 0
     - 89,534 placed with 1,425 spares, all free
     - 14,059.5 with the spares
   * - r33c (record: r33_eco_aims.rst), ECO on planted misses
     - 17f0bf7 (area priced at 20% per 1% of period)
     - stopped after the setup repair, which ended 5.0 ps short of
       func_a_g2's aim plus 2; price taken back in 6ef863e
     - not measured after routing
     - not measured
     - not measured
     - 0
     - not run
     - 53 cells resized
     - not measured
   * - r33d (record: r33_eco_aims.rst), failing case of eco-bad
     - 6ef863e, shift's aim raised to 900 ps, same plant
     - misses left in func_a and func_a_g2, aims not reached there and in
       shift (+698.9 ps of 900 ps)
     - -85.9 / +95.1 / +698.9, capture +698.9; func_a_g2 -182.9, func_b_g2
       +32.6 (flow, SS, after the ECO)
     - -585.0
     - +8.1 (every mode, FF)
     - 0
     - 0 router violations
     - 211 cells added, 25 resized
     - not measured
   * - r35a (record: r35_release_2_3.rst), release 2.3 first layout
     - a9c9927 (the switch's hold-clear on both select flops)
     - clock tree; stopped for review item T1
     - +87.2 / +301.7 / +762.7 (placed), func_a_g2 -9.8
     - 0
     - +32.3 (placed)
     - not reached
     - not reached
     - not measured
     - not measured
   * - r35b (record: r35_release_2_3.rst), release 2.3 second layout
     - 9420209 (hold-clear on the first flop only)
     - global route; stopped, rst_clock_n's bound -43.9 ps in func_a_g2 after
       the clock tree
     - +6.7 / +130.7 / +547.3 (clock tree), func_a_g2 -43.9
     - 0
     - +7.4 (FF, clock tree)
     - not reached
     - not reached
     - not measured
     - not measured
   * - r35 (record: r35_release_2_3.rst), release 2.3 first layout,
       superseded (2,252 scan flops off the chains)
     - 650ad2d (layout), 442a3f1 (whole sign-off), eb7f11f (--only
       crossings)
     - flow to GDS, ECO unchanged; whole sign-off with --record SIGNOFF FAIL
       (29 passed, crossings 19 of 23), then --only crossings 24 of 24;
       every own simulation and check of make signoff as listed in the record
     - +98.3 / +223.8 / +569.4, capture +569.4; func_a_g2 +45.9, func_b_g2
       +161.3 (sign-off, SS)
     - 0
     - +6.4 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - 89,671 placed with 1,425 spares (79,331 synthesized)
     - 14,083.8
   * - r36 (record: r36_release_2_3_layout.rst), release 2.3 layout of
       record
     - 6d55320 (layout), 4fd6c4f (whole sign-off)
     - flow to GDS, ECO unchanged; whole sign-off with --record SIGNOFF PASS
       (30 passed)
     - +74.8 / +200.7 / +569.2, capture +569.2; func_a_g2 +24.8, func_b_g2
       +138.2 (sign-off, SS)
     - 0
     - +6.6 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - 90,500 placed with 1,425 spares (79,752 synthesized)
     - 14,178.8
   * - r37 (record: r36_release_2_3_layout.rst), release 2.3 release run
     - 2ad0067
     - whole sign-off in the release form on r36: SIGNOFF PASS (31 passed,
       record 22 of 22); power breakdown with grade 2's bounds
     - as r36
     - 0
     - +6.6 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - as r36
     - 14,178.8
   * - r38 (record: r38_release_2_4_layout.rst), release 2.4 layout of
       record
     - 914fa44 (layout), bca93f1 (whole sign-off)
     - flow to GDS, ECO unchanged; whole sign-off with --record SIGNOFF PASS
       (30 passed)
     - +62.3 / +185.5 / +565.9, capture +565.9; func_a_g2 +12.3, func_b_g2
       +123.0 (sign-off, SS)
     - 0
     - +4.7 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - 91,731 placed with 1,425 spares (80,612 synthesized)
     - 14,250.4
   * - r39 (record: r38_release_2_4_layout.rst), release 2.4 release run
     - 539f0c1
     - whole sign-off in the release form on r38: SIGNOFF PASS (31 passed,
       record 22 of 22); power breakdown with grade 2's bounds
     - as r38
     - 0
     - +4.7 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - as r38
     - 14,250.4
   * - r40 (record: r41_release_2_5_layout.rst), first layout of the
       trailer repair
     - 881213b
     - detailed routing, stopped by the machine's memory limit when a
       second flow ran beside it; superseded by r41
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - r41 (record: r41_release_2_5_layout.rst), release 2.5 layout of
       record
     - 1c7c7be (layout), f53fb34 (whole sign-off)
     - flow to GDS, ECO unchanged; whole sign-off with --record SIGNOFF PASS
       (30 passed)
     - +71.8 / +197.8 / +590.4, capture +590.4; func_a_g2 +21.8, func_b_g2
       +135.3 (sign-off, SS)
     - 0
     - +6.8 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - 91,622 placed with 1,425 spares (80,088 synthesized)
     - 14,279.5
   * - r42 (record: r41_release_2_5_layout.rst), release 2.5 release run
     - b4fcac2
     - whole sign-off in the release form on r41: SIGNOFF PASS (31 passed,
       record 22 of 22); power breakdown with grade 2's bounds
     - as r41
     - 0
     - +6.8 (every mode, FF)
     - 0
     - 0 router violations; sign-off DRC passed
     - as r41
     - 14,279.5
