Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at the
SS corner unless noted. The SRAM views are typical only, so every timing figure
that involves an SRAM pin is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 9 10 9 9 8 10 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Cells
   * - r01
     - 1cba1ba
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 15,965
     - 33,772
   * - r02
     - bcd4484
     - detailed placement
     - −8.2
     - −45.7
     - −3.6
     -
     -
     - 16,898
     - 35,764
   * - r03
     - 5b779e4
     - sign-off on sources
     -
     -
     -
     -
     -
     -
     -
   * - r04
     - f9c6e41
     - final views
     - 0 (+26.8 slack)
     - 0
     - +11.0
     - 0
     - 1,147
     - 17,166
     - 38,031
   * - r05
     - f9c6e41
     - whole sign-off
     - 0 (+32.5 slack)
     - 0
     - +10.7
     - 0
     - 1,142 router, 3 KLayout
     - 17,166
     - 38,031
   * - r08
     - ac31b77
     - whole sign-off
     - 0 (+34.2 slack)
     - 0
     - +7.1
     - 0
     - 1,499 router at the turned tables, 0 KLayout
     - 17,166
     - 38,031
   * - r10
     - draft of ae4961d
     - layout and timing sign-off
     - 0 (+39.1 slack)
     - 0
     - +6.5
     - 0
     - 0 router, 0 KLayout
     - 17,130
     - 38,517
   * - r11
     - ae4961d
     - whole sign-off, PASS
     - 0 (+41.7 slack)
     - 0
     - +9.8
     - 0
     - 0 router, 0 KLayout
     - 17,118
     - 38,352
   * - r12
     - d41c6d0
     - timing models against the block
     -
     -
     -
     -
     -
     -
     -
   * - r13
     - 68f9b09
     - whole sign-off, PASS, 21 faults caught
     - 0 (+41.7 slack)
     - 0
     - +9.8
     - 0
     - 0 router, 0 KLayout
     - 17,118
     - 38,352
   * - r14
     - 703793e
     - release 1.0, clean clone, PASS
     - 0 (+41.7 slack)
     - 0
     - +9.8
     - 0
     - 0 router, 0 KLayout
     - 17,118
     - 38,352
   * - r15
     - bdc4221
     - shift models, model check at nine points
     -
     -
     -
     -
     -
     -
     -
   * - r16
     - fecc468
     - release 1.1 ECO, whole sign-off, PASS
     - 0 (+41.7 slack)
     - 0
     - +9.8
     - 0
     - 0 router, 0 KLayout
     - 17,126
     - 38,415
   * - r17
     - 0501b87
     - release 1.1, clean clone, PASS
     - 0 (+41.7 slack)
     - 0
     - +9.8
     - 0
     - 0 router, 0 KLayout
     - 17,126
     - 38,415
   * - r18
     - 3913aae
     - release 1.1, power and slack baseline
     - 0 (+41.7 slack)
     - 0
     - +9.8
     -
     -
     - 17,126
     - 38,415
   * - r19
     - 90447f7
     - release 1.2, sign-off, faults failed
     - 0 (+13.4 slack)
     - 0
     - +9.9
     - 0
     - 0 router, 0 KLayout
     - 17,126
     - 38,415
   * - r20
     - 15d8f9f
     - releases 1.0 to 1.2, clean clone
     - 0 (+13.4 slack)
     - 0
     - +9.9
     - 0
     - 0 router, 0 KLayout
     - 17,126
     - 38,415
   * - r21
     - 3cb74e8
     - release 1.2, corridor survey
     - 0 (+13.4 slack)
     - 0
     - +9.9
     -
     -
     - 17,126
     - 38,415
   * - r22
     - 406ca53
     - release 1.3, sign-off, routing and record failed first
     - 0 (+13.4 slack)
     - 0
     - +9.9
     - 0
     - 0 router, 0 KLayout
     - 17,126
     - 38,415
   * - r23
     - db8b7f7
     - releases 1.0 to 1.3, clean clone
     - 0 (+13.4 slack)
     - 0
     - +9.9
     - 0
     - 0 router, 0 KLayout
     - 17,126
     - 38,415
   * - r24
     - 8b9aef2
     - release 2.0 baseline, clock tree (flow's timer)
     - −27.9
     - −643.1
     - +12.0
     -
     -
     - 17,361
     - 39,856
   * - r25
     - aa4e9ba
     - release 2.0 RTL, clock tree (flow's timer)
     - 0 (+17.3 slack)
     - 0
     - +12.0
     -
     -
     - 18,795
     - 47,168
   * - r26
     - aa4e9ba
     - release 2.0, sign-off, faults failed
     - 0 (+26.5 slack)
     - 0
     - +10.5
     - 0
     - 0 router, 0 KLayout
     - 18,925
     -
   * - r27
     - 0928b2a, one strap pair added by hand
     - release 2.0, sign-off, faults and landing drop failed
     - 0 (+39.2 slack)
     - 0
     - +9.9
     - 0
     - 0 router, 0 KLayout
     -
     - 47,658
   * - r28
     - 302c8f5
     - release 2.0, sign-off
     - 0 (+27.0 slack)
     - 0
     - +9.1
     - 0
     - 0 router, 0 KLayout
     - 18,840
     - 47,400
   * - r29
     - 63ff1e8
     - releases 1.0 to 1.3 and 2.0, clean clone
     - 0 (+27.0 slack)
     - 0
     - +9.1
     - 0
     - 0 router, 0 KLayout
     - 18,840
     - 47,400
   * - r30
     - 1d0de36
     - release 2.0 rebuilt, power and area tables
     - 0 (+23.2 slack, flow's timer)
     - 0
     -
     - 0
     - 0 router
     - 18,840
     - 47,400
   * - r31
     - 7c6ada7
     - release 2.1 attempt 1, routed
     - 0 (+21.9 slack, flow's timer)
     - 0
     - +9.1
     - 0
     - 0 router
     - 18,156
     - 43,242
   * - r32
     - ea72194
     - release 2.1 attempt 2, routed
     - 0 (+24.1 slack, flow's timer)
     - 0
     - +9.8
     - 0
     - 0 router
     - 17,802
     - 41,574
   * - r33
     - 73bf7d2
     - release 2.1 attempt 3, routed
     - 0 (+22.4 slack, flow's timer)
     - 0
     - +10.6
     - 0
     - 0 router
     - 17,579
     - 39,410
   * - r34
     - 0af29f5
     - release 2.1, sign-off
     - 0 (+28.5 slack)
     - 0
     - +10.1
     - 0
     - 0 router, 0 KLayout
     - 17,579
     - 39,401
   * - r35
     - 0af29f5
     - releases 1.0 to 2.0 signed off, 2.1 cut off, clean clone
     - 0 (+27.0 slack, 2.0)
     - 0
     - +9.1
     - 0
     - 0 router, 0 KLayout
     - 18,840
     - 47,400
   * - r36
     - 120fc53
     - detailed placement, equivalence of 2.0 and 2.1
     -
     -
     -
     -
     -
     -
     -
   * - r37
     - f271294
     - releases 1.0 to 2.1, clean clone
     - 0 (+28.5 slack, 2.1)
     - 0
     - +10.1
     - 0
     - 0 router, 0 KLayout
     - 17,579
     - 39,401
   * - r38
     - 379c4e2
     - releases 1.0 to 2.1 side by side, clean clone; 1.0, 1.3, 2.0 and 2.1 signed off, 1.1 failed, 1.2 stopped
     - 0 (+28.5 slack, 2.1)
     - 0
     - +10.1
     - 0
     - 0 router, 0 KLayout
     - 17,579
     - 39,401
   * - r39
     - 3835593
     - sign-off of releases 1.1 and 1.2 on r38's layouts
     - 0 (+13.4 slack, 1.2)
     - 0
     - +9.8
     - 0
     - 0 router, 0 KLayout
     -
     - 38,415
   * - r40
     - 41c2545
     - layouts of releases 1.0 to 2.1 rebuilt (final DEFs equal r37's); view sums, ingress reset bench and the grade's two reset mutants
     -
     -
     -
     -
     -
     -
     -
   * - r41
     - 41c2545
     - releases 1.0 to 2.1 side by side, clean clone; all six signed off
     - 0 (+28.5 slack, 2.1)
     - 0
     - +10.1
     - 0
     - 0 router, 0 KLayout
     -
     - 39,401
   * - r42
     - b739895
     - sign-off's design and bench checks only, with a thirteenth bench run (the ``reset_ingress_bench`` row tried again)
     -
     -
     -
     -
     -
     -
     -

Records
-------

- ``r01_first_synthesis.rst``: cell count at the first synthesis and the lane count.
- ``r02_first_placement.rst``: the scan enable budget and placed timing.
- ``r03_function_signoff.rst``: bench, coverage and mutants on the RTL.
- ``r04_routing.rst``: clock tree, routing, port buffers and the final figures.
- ``r05_full_signoff.rst``: the first whole sign-off.
- ``r06_turned_table_access.rst``: the attempts to route the turned pulse tables.
- ``r07_stall_net.rst``: the stall net's slack and depth, and the peak-list-limit symbol.
- ``r08_final_signoff.rst``: the whole sign-off after the ECO stage, with the recorded figures.
- ``r09_own_checks.rst``: each of the project's own checks failing on a bad input.
- ``r10_upright_macro_row.rst``: all macros upright in one north row; routing clean.
- ``r11_signoff_pass.rst``: the 1.2:1 die, kept port buffers and the first passing whole sign-off.
- ``r12_model_check.rst``: the timing models timed against the routed block at SS, TT and FF.
- ``r13_closing_signoff.rst``: the outline goal, planted faults, committed views and the worst paths.
- ``r14_release_1_0.rst``: release 1.0 rebuilt and signed off from a clean clone.
- ``r15_model_check_wide.rst``: shift-mode timing models, and the model check at three slews and three loads.
- ``r16_last_symbol_eco.rst``: LAST_SYMBOL as a functional ECO on release 1.0's layout, and its sign-off.
- ``r17_release_1_1.rst``: releases 1.0 and 1.1 rebuilt and signed off from a clean clone.
- ``r18_power_baseline.rst``: release 1.1's power by part, unit, kind and flavour, its cell slack, and the guard bands.
- ``r19_leakage_recovery.rst``: the Vt swaps of release 1.2, their power and slack, and what failed on the way.
- ``r20_release_1_2.rst``: releases 1.0, 1.1 and 1.2 rebuilt and signed off from a clean clone.
- ``r21_corridor_survey.rst``: the nets and slack of every monitor corridor position, and the choice.
- ``r22_monitor_stage.rst``: the monitor corridor and landings of release 1.3, their timing, drop and checks, and what failed on the way.
- ``r23_release_1_3.rst``: releases 1.0 to 1.3 rebuilt and signed off from a clean clone.
- ``r24_grade_baseline.rst``: release 1.1's sources at 678.168 ps through the clock tree, the worst endpoints by unit and the stall's enables.
- ``r25_grade_rtl.rst``: the grade's RTL and clock gate copies, placed and clocked, before and after by unit, and the cycle budget.
- ``r26_grade_layout.rst``: the grade's first layout and sign-off, with the faults missed and the drop east of the buffers.
- ``r27_grade_grid.rst``: the grade with a strap pair east of the buffers, and the landing drop 0.02 mV over on ``VSS``.
- ``r28_grade_release_layout.rst``: the grade's layout with both strap pairs, signed off.
- ``r29_release_2_0.rst``: releases 1.0 to 1.3 and 2.0 rebuilt and signed off from a clean clone.
- ``r30_area_baseline.rst``: release 2.0's cell area, registers, register slack and power by unit and class, and the goals of release 2.1.
- ``r31_area_lanes.rst``: attempt 1, the apply lanes' products in radix-4 digits and carry-save rows.
- ``r32_area_scan.rst``: attempt 2, the scan's squares as column sums of the squaring rows.
- ``r33_area_delay.rst``: attempt 3, the scan's delay stage moved to its outputs and synthesis at high effort; the best, at 53.7%.
- ``r34_area_release_layout.rst``: release 2.1's layout, its sign-off, own checks and figures against release 2.0's.
- ``r35_release_interrupted.rst``: the release run of 0af29f5, cut off in release 2.1's sign-off when its machine was replaced.
- ``r36_merged_equivalence.rst``: the placed netlists of releases 2.0 and 2.1 proved with their clock gate copies merged back.
- ``r37_release_2_1.rst``: releases 1.0 to 2.1 rebuilt and signed off from a clean clone.
- ``signoff.csv``: the figures of r11 (``gannet_cfr``, unchanged by r13), of r16
  (``gannet_cfr_last_symbol``), of r19 (``gannet_cfr_low_power``), of r22
  (``gannet_cfr_monitor_access``), of r28 (``gannet_cfr_fast``) and of r34 (``gannet_cfr_fast_area``),
  written by the sign-off command's ``--record``.
- ``r38_release_side_by_side.rst``: the six releases' sign-offs side by side from a clean clone, their time, memory and disk, and a trial with a failing release.
- ``r39_releases_1_1_1_2.rst``: releases 1.1 and 1.2 signed off again on r38's layouts once the make rule that hid a planted fault was gone.
- ``r40_ingress_reset_views.rst``: the ingress reset bench on four releases, the grade's two reset mutants caught, and the view sums of releases 2.0 and 2.1.
- ``r41_release_run.rst``: the six releases signed off side by side from a clean clone of 41c2545, and r42, the sign-off's bench check tried again.
