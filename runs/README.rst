Runs
====

``runs.csv`` holds one row for each run that decided something, and each
``rNN_*.rst`` file records its cause, result and what followed.

.. toctree::

   r01_synthesis
   r02_placement
   r03_clock_tree_route
   r04_clocks_electrical
   r05_power_grid
   r06_global_route
   r07_signoff
   r08_own_checks
   r09_signoff_pass
   r10_make_signoff
   r11_placement_repair
   r12_path_classes
   r13_signoff_r11_layout
   r14_make_signoff
   r15_make_signoff
   release_1.0
   r16_eco1_first_layout
   r17_eco1_layout
   r18_eco1_signoff
   r19_make_signoff
   release_1.1
   r20_bench_seed3
   r21_power_ir_ss
   r22_grade_first_layout
   r23_rebuild_released
   r24_grade_signoff
   r25_make_signoff
   r26_make_signoff
   release_1.2
   r27_compact_floorplan
   r28_compact_first_layout
   r29_compact_second_layout
   r30_compact_third_layout
   r31_compact_signoff
   r32_rebuild_released
   r33_make_signoff
   release_1.3
   r34_eco2_trial
   r35_eco2_signoff
   r36_eco2_signoff_record
   r37_release_attempt
   r38_release_summary_failure
   r39_make_signoff
   release_1.4
   r40_power_analysis
   r41_lp_signoff
   r42_make_signoff
   r43_stream_power
   r44_lp2_placement
   r45_lp2_first_signoff
   r46_lp2_second_layouts
   r47_lp2_config_gates
   r48_lp2_record
   r49_make_signoff
   release_1.6
   release_1.5
   views_check
   scheduled_skew
   rtl_freeze

``gray_report.txt`` is the per-bit Gray report of release 1.1 (run r19),
written by ``make gray-report-file``; the figures of release 1.0 (run r15)
agree with it within 0.1 ps.
``gray_report_1100mhz.txt`` is that of the 1.1 GHz grade, and
``gray_report_compact.txt`` that of the compact derivative, each written by
its own ``make gray-report-file-*`` target.  ``spares_compact.txt`` is the
derivative's spare cell report, written by ``make
spares-report-file-compact``.
``gray_report_lp.txt`` is the low-power revision's (run r41), written by
``make gray-report-file-lp``.  ``power_eco1.txt`` (run r40) and
``power_lp.txt`` (run r41) break the sign-off power of release 1.1 and of
the low-power revision down by class, unit, clock and macro duty, each
written by ``make power-report-file`` (``scripts/power_breakdown.py``).
``power_stream_eco1.txt`` and ``power_stream_lp.txt`` (run r43) give the
same breakdown, with the pair pipes by function, for releases 1.1 and 1.5
over the streaming window, written by the same target.
