Runs
====

Each row is one run of the flow or of synthesis that decided something. The
record of the run gives the paths or report lines, the diagnosis and the fix
that followed. Slacks are at the slow corner with the level's SDC, in ps.
Areas are standard-cell area in um2 without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - :doc:`r01_sizing`
     - 4cd3264
     - lane
     - synthesis
     - 1 (estimate)
     -
     -
     -
     -
     - 32,214
     - 4,711
   * - :doc:`r01_sizing`
     - 4cd3264
     - voxel
     - synthesis
     - 1 (estimate)
     -
     -
     -
     -
     - 47,559
     - 7,129
   * - :doc:`r01_sizing`
     - 78aac20
     - lane
     - synthesis
     - 3 (estimate)
     -
     -
     -
     -
     - 22,858
     - 3,609
   * - :doc:`r01_sizing`
     - 78aac20
     - voxel
     - synthesis
     - 3 (estimate)
     -
     -
     -
     -
     - 32,589
     - 5,874
   * - :doc:`r01_sizing`
     - 78aac20
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 7,327
     - 1,097
   * - :doc:`r02_lane_route`
     - flow before fea9bcb
     - lane
     - detailed route
     - +18.5 (global route)
     - 0
     - +8.4
     - 0
     - 1,127
     - 32,214
     - 
   * - :doc:`r03_levels_route`
     - fea9bcb
     - lane
     - final
     - +41.7
     - 0
     - +12.8
     - 0
     - 0
     - 
     - 4,798
   * - :doc:`r03_levels_route`
     - fea9bcb
     - voxel
     - final
     - +18.9
     - 0
     - +12.4
     - 35 (first route)
     - 0
     - 
     - 8,203
   * - :doc:`r03_levels_route`
     - fea9bcb
     - top
     - final
     - +17.3
     - 0
     - +12.7
     - 0
     - 0
     - 
     - 2,144
   * - :doc:`r04_gds_merge`
     - 537d0f6
     - lane
     - sign-off checks
     - +49.3
     - 0
     - +12.4
     - 0
     - 0
     - 22,850
     - 4,798
   * - :doc:`r05_first_signoff`
     - c967f0f
     - lane
     - whole sign-off, PASS
     - +49.3
     - 0
     - +12.4
     - 0
     - 0
     - 22,850
     - 4,798
   * - :doc:`r05_first_signoff`
     - c967f0f
     - voxel
     - whole sign-off, PASS
     - +29.7
     - 0
     - +11.9
     - 0
     - 0
     - 38,327
     - 9,523
   * - :doc:`r05_first_signoff`
     - c967f0f
     - top
     - whole sign-off, FAIL (ir, drc, levels)
     - +37.8
     - 0
     - +12.9
     - 0
     - 0
     - 7,315
     - 2,343
   * - :doc:`r05_first_signoff`
     - 201b177
     - top
     - whole sign-off, FAIL (ir)
     - +28.5
     - 0
     - +12.6
     - 0
     - 0
     - 7,315
     - 2,322
   * - :doc:`r06_throughput`
     - after b9af01d
     - top
     - bench merge rate, revisions A and B
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r07_clock_balance`
     - 98caafa
     - lane
     - whole sign-off, PASS
     - +80.1
     - 0
     - +11.6
     - 0
     - 0
     - 22,850
     - 4,744
   * - :doc:`r07_clock_balance`
     - 98caafa
     - voxel
     - whole sign-off, PASS
     - +29.7
     - 0
     - +11.9
     - 0
     - 0
     - 38,327
     - 9,523
   * - :doc:`r07_clock_balance`
     - 98caafa
     - top
     - whole sign-off, PASS (global-route balance)
     - +53.6
     - 0
     - +12.1
     - 0
     - 0
     - 7,315
     - 2,358
   * - :doc:`r07_clock_balance`
     - 853e673
     - top
     - whole sign-off with --release, PASS (touch-up on extracted wires)
     - +48.4
     - 0
     - +4.7
     - 0
     - 0
     - 7,315
     - 2,431
   * - :doc:`r08_revision_b`
     - 9a47553
     - lane, revision B
     - whole sign-off, PASS
     - +80.1
     - 0
     - +11.7
     - 0
     - 0
     - 22,850
     - 4,744
   * - :doc:`r08_revision_b`
     - c405982
     - top, revision B
     - whole sign-off, PASS
     - +48.3
     - 0
     - +4.7
     - 0
     - 0
     - 7,315
     - 2,431
   * - :doc:`r09_release`
     - c405982
     - every level, both revisions
     - signoff run --release, PASS
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r10_revision_c`
     - dfd7c3a
     - voxel partition, revision C
     - whole sign-off, PASS; --release PASS at c524531
     - +29.7
     - 0
     - +11.9
     - 0
     - 0
     - 38,439
     - 9,523
   * - :doc:`r10_revision_c`
     - c524531
     - top, revision C
     - whole sign-off in the clean build, FAIL on faults alone; --release PASS at 45ebb89
     - +48.3
     - 0
     - +4.7
     - 0
     - 0
     - 7,297
     - 2,431
   * - :doc:`r11_clean_signoff`
     - dfd7c3a, c524531
     - every level, three revisions
     - make signoff from a clean checkout, as a graph
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r12_release_1_1`
     - 3ffd8be
     - every level, revisions B and C
     - own checks of revisions B and C (scan, SLVT, flat timing, clock trees, idle power, summed IR)
     - +23.6 (flat)
     - 0
     - +5.7 (flat)
     - 0
     - 0
     -
     -
   * - :doc:`r12_release_1_1`
     - 3a76706
     - every level, three revisions
     - make signoff from a clean checkout, start to end, with revision C's release runs: 25 of 25 targets passed in 11,710 s
     - +29.7 (voxel, revision C)
     - 0
     - +4.7 (top)
     - 0
     - 0
     -
     -
   * - :doc:`r13_latency_8533`
     - 14318d3 (grade sources before their commit)
     - top, grade 8533
     - bench at 100 and 107 cycles of read latency, 20 seeds: merge 951 and 945
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r14_speed_grade_8533`
     - b21d61b
     - lane, grade 8533
     - placement at 0.9375 ns
     - +27.4
     - 0
     -
     -
     -
     - 22,774
     -
   * - :doc:`r14_speed_grade_8533`
     - 2228544
     - voxel, grade 8533
     - placement at 0.9375 ns, prefix divider
     - +35.1
     - 0
     -
     -
     -
     - 39,396
     - 6,934
   * - :doc:`r14_speed_grade_8533`
     - 7b92795
     - lane, grade 8533
     - sign-off, whole run recorded
     - +74.7
     - 0
     - +11.3
     - 0
     - 0
     - 22,754
     - 4,751
   * - :doc:`r14_speed_grade_8533`
     - 7b92795
     - voxel, grade 8533
     - sign-off, whole run recorded
     - +34.3
     - 0
     - +10.0
     - 0
     - 0
     - 39,306
     - 9,634
   * - :doc:`r14_speed_grade_8533`
     - b21d61b
     - top, grade 8533
     - first routed top, --only slack
     - -7.3
     - -55
     - +4.6
     - 0
     - 0
     -
     -
   * - :doc:`r14_speed_grade_8533`
     - 7b92795
     - top, grade 8533
     - sign-off, whole run recorded
     - +1.3
     - 0
     - +3.3
     - 0
     - 0
     - 7,291
     - 2,491
   * - :doc:`r14_speed_grade_8533`
     - 7b92795
     - every level, grade 8533
     - flat timing (own check, missed)
     - -4.0 (flat)
     - -30
     - -12.2 (flat)
     - 0
     - 0
     -
     -
   * - :doc:`r15_released_rerun`
     - 14318d3, 1bd1fed
     - every level, three revisions
     - released sign-off runs, checks and own checks again: verdicts and figures of run 12
     - +29.7 (voxel, revision C)
     - 0
     - +4.7 (top)
     - 0
     - 0
     -
     -
   * - :doc:`r16_clean_signoff_8533`
     - 0c425dc
     - every level, grade 8533, and the released inputs
     - make signoff from a clean checkout: 19 of 19 targets passed in 4,885 s, the grade's three release runs SIGNOFF PASS
     - +1.3 (top, grade)
     - 0
     - +3.3 (top, grade)
     - 0
     - 0
     - 137,613
     -
   * - :doc:`r17_grade_closure`
     - d0b0ae0
     - top, grade 8533
     - delay buffers sized to the mean arrival (spread 27.0 ps); flat check and ECO read wires before constraints; Brent-Kung divider tried (58.9%, top missed by 17.6 ps, not kept)
     - +11.9 (top, grade)
     - 0
     - +2.9 (top, grade)
     - 0
     - 0
     - 137,613
     - 2,486
   * - :doc:`r18_grade_flat_hold`
     - 6c0c4c5
     - top, grade 8533
     - read data of the memory port slowed in place (RVT, hold buffers in their buffers' sites): flat hold +4.0 ps at FF, was -1.1; clean run of 1c2fcec failed only its record of power; Brent-Kung divider again, top tree 74 to 94 ps deeper
     - +11.9 (top, grade)
     - 0
     - +3.7 (top, grade)
     - 0
     - 0
     - 137,613
     - 2,486
   * - :doc:`r18_grade_flat_hold`
     - 672a6db
     - every level, grade 8533, and the released inputs
     - make signoff from a clean checkout: 19 of 19 targets passed in 4,569 s, the grade's three release runs SIGNOFF PASS
     - +11.9 (top, grade)
     - 0
     - +3.7 (top, grade)
     - 0
     - 0
     - 137,613
     - 2,486
   * - :doc:`r19_defects_relaid`
     - 6bbcdfb
     - bench, revision A's RTL before the mends
     - drain check restored and new cases: each fails (AR IDs 8, 12, 16 offered 9 to 227 cycles late; strobed W beats and two AWs about 3,000 cycles late; a 32-beat first read across 4 KB; pass 1 at 699, 873, 687)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r19_defects_relaid`
     - f0a2b57
     - voxel, revision A
     - whole sign-off, PASS, in the frozen die (sized 58.7%); a first run sized anew failed goals (14,262 um2)
     - +33.3
     - 0
     - +11.5
     - 0
     - 0
     - 38,329
     - 9,607
   * - :doc:`r19_defects_relaid`
     - bf07f44
     - top, revision A
     - whole sign-off, PASS; port hold step and delay sizing with a clock slew rule (a first run failed clocks, 67.7 ps at TT); clock spread 48.9 ps, a listed own-check miss
     - +31.6
     - 0
     - +3.3
     - 0
     - 0
     - 7,374
     - 2,469
   * - :doc:`r19_defects_relaid`
     - 3f5dfe1
     - voxel, grade 8533
     - whole sign-off, PASS; a port buffer given SLVT in place (a first run missed setup by 0.8 ps)
     - +9.2
     - 0
     - +9.6
     - 0
     - 0
     - 39,837
     - 9,667
   * - :doc:`r19_defects_relaid`
     - bf07f44
     - top, grade 8533
     - whole sign-off, PASS, 32 items; laid out again on the voxel partition's new views with the clock slew rule (spread 27.5 ps)
     - +12.4
     - 0
     - +4.9
     - 0
     - 0
     - 7,325
     - 2,438
   * - :doc:`r19_defects_relaid`
     - bf07f44
     - lane, revision B
     - whole sign-off, PASS, 29 items (revision B's lane change on the unchanged lane)
     - +80.1
     - 0
     - +11.7
     - 0
     - 0
     - 22,835
     -
   * - :doc:`r19_defects_relaid`
     - bf07f44
     - top, revision B
     - whole sign-off, PASS, 31 items; revision B's change re-made on revision A's new top (13 spare gates)
     - +32.7
     - 0
     - +3.3
     - 0
     - 0
     - 7,366
     - 2,469
   * - :doc:`r20_spare_clocks`
     - 0db5588
     - top, revision A
     - route stage and routed ECO (flow); spare flops moved to an ungated register group, clk_core spread 33.3 ps
     - +30.0
     - 0
     - +4.8
     - 0
     - 0
     - 7,374
     - 2,469
   * - :doc:`r20_spare_clocks`
     - fd15322
     - top, revision A
     - clean make signoff, whole run, PASS, 32 items (not recorded)
     - +31.2
     - 0
     - +3.6
     - 0
     - 0
     - 7,374
     - 2,469
   * - :doc:`r20_spare_clocks`
     - fd15322
     - top, revision B
     - clean make signoff, whole run, PASS, 32 items (not recorded); revision B's change on the new top
     - +31.2
     - 0
     - +3.6
     - 0
     - 0
     - 7,366
     - 2,469
   * - :doc:`r20_spare_clocks`
     - fd15322
     - all levels
     - clean make signoff, 24 of 24 targets passed in 7,766 s; other levels as run 19
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r21_gapped_reads`
     - 484c98d
     - top, revision A
     - clean make signoff, whole run, PASS, 32 items (not recorded); bench with gapped R frames
     - +31.2
     - 0
     - +3.6
     - 0
     - 0
     - 7,374
     - 2,469
   * - :doc:`r21_gapped_reads`
     - 484c98d
     - top, grade 8533
     - clean make signoff, release run, PASS, 33 items; faults check 4 of 4 with the two new faults
     - +12.4
     - 0
     - +4.9
     - 0
     - 0
     - 7,325
     - 2,438
   * - :doc:`r21_gapped_reads`
     - 484c98d
     - all levels
     - clean make signoff, 24 of 24 targets passed in 8,056 s; every figure as run 20
     -
     -
     -
     -
     -
     -
     -
