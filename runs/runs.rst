Runs
====

One row for each run that decided something. Slack figures are at the slow corner with 5%
derates and the locked uncertainty. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold WNS, ns
     - Overflow
     - DRC
     - Area, mm2
   * - 01_sizing, HYPOTHESES 4 to 7
     - 71756cc
     - floorplan
     -
     -
     -
     -
     -
     - 6.27 to 6.89 (die)
   * - 02_first_pass, clock tree
     - f52104f
     - clock tree
     - +0.684
     - 0
     - +0.100 (fast)
     -
     -
     - 6.53 (die), 64% utilization
   * - 02_first_pass, global route
     - f52104f
     - global route
     - +0.687
     - 0
     - +0.101 (fast)
     - 7 gcell edges over the reduced capacity, 0 over real tracks
     -
     - 6.53 (die)
   * - 02_first_pass, final
     - f52104f
     - GDS
     - +0.747
     - 0
     - +0.115 (fast)
     - 0
     - 0 router, 0 kit deck
     - 6.53 (die), 2.167 of cells, 64.4% utilization
   * - 02_first_pass, full sign-off
     - dc9bbcb
     - sign-off
     - +0.751
     - 0
     - +0.103
     -
     - 0
     - SIGNOFF FAIL: mutants, crossings, parasitics, power, ir
   * - 03_clock_gating (not merged)
     - from c025a28
     - GDS
     - +0.227
     - 0
     - +0.114 (fast)
     - 0
     - 0 router
     - 2.139 of cells; insertion over 3.0 ns, idle power 31.2%
   * - 02_first_pass, second full sign-off
     - 05ac08e
     - sign-off
     - +0.751
     - 0
     - +0.103
     -
     - 0
     - SIGNOFF PASS
   * - 04_rate_change, RTL and final netlist
     - d9376b2
     - simulation, no delays and SDF at slow and fast
     -
     -
     -
     -
     -
     - no runt (shortest phase 4.428 ns), stops 26.6 to 66.6 ns over all seeds, no event lost
   * - 05_power_by_branch
     - a9202e8
     - power report on the final layout
     -
     -
     -
     -
     -
     - idle 29.94 mW, 29.75 mW of it in the always-on registers and trees
   * - 06_views, hand-off views
     - 2c91a4a
     - views
     -
     -
     -
     -
     -
     - models within 4.3 ps of the layout's port timing
   * - 07_root_gates, final
     - 296b278
     - GDS
     - +0.779
     - 0
     - +0.119 (fast)
     - 6 gcell edges, each one track over the reduced capacity
     - 0 router
     - 6.53 (die), 2.217 of cells, 65.2% utilization
   * - 07_root_gates, sign-off slack
     - 296b278
     - sign-off (sdc, constrained, exceptions, slack)
     - +0.800
     - 0
     - +0.117
     -
     -
     - slack 60 of 60 items
   * - 08_dropout_revision, trial with the earlier flow
     - 85f2aa7
     - GDS
     - +0.606
     - 0
     - +0.120 (fast)
     -
     - 0 router
     - idle power 10.8% of full load, insertion 2.753 ns
   * - 08_dropout_revision, final
     - efee03d
     - GDS
     - +0.621
     - 0
     - +0.119 (fast)
     -
     - 0 router
     - 6.53 (die), 2.217 of cells, 65.2% utilization, idle power 10.5%, insertion 3.551 ns
   * - 08_dropout_revision, capacitance margin trial (not merged)
     - from f545c49
     - GDS
     - +0.603
     - 0
     - +0.130 (fast)
     -
     - 0 router
     - insertion 3.187 ns (clk_hi), core_clk 2.961 ns
   * - 09_clock_lead, tree trials (lead 0.25, none, 0.05, 0.1, 0.15, 0.2 ns)
     - d59b90c
     - clock tree
     -
     -
     -
     -
     -
     - core_clk latest 3.516, 2.391, 2.341, 2.431, 3.100, 2.652 ns at placement estimates
   * - 09_clock_lead, lead 0.1 ns
     - d59b90c
     - GDS
     - +0.614
     - 0
     - +0.120 (fast)
     -
     - 0 router
     - 6.53 (die), 2.187 of cells, 64.7% utilization, idle power 9.2%, insertion 2.414 ns
   * - 09_clock_lead, lead 0.1 ns with the capacitance margin at routing
     - from d59b90c
     - GDS
     - +0.597
     - 0
     - +0.123 (fast)
     -
     - 0 router
     - electrical passes; one SRAM 0.005 ns behind its capture register
   * - 09_clock_lead, lead 0.2 ns with the capacitance margin, final
     - 3df9f57
     - GDS
     - +0.738
     - 0
     - +0.118 (fast)
     -
     - 0 router
     - 6.53 (die), 2.211 of cells, 65.1% utilization, insertion 2.672 ns
   * - 10_release, make signoff from a clean checkout
     - eceb923
     - sign-off
     - +0.737
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF OPEN (mutants listed), 29 checks passed, IR 0.092%, 95 minutes
   * - 11_release_1_0, make signoff from a clean checkout of release 1.0
     - 9b971c0
     - sign-off
     - +0.737
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF OPEN (mutants, the tool row), 30 checks passed, 94 minutes
   * - 11_release_1_0, mutants under sign-off 1.6d
     - 9b971c0
     - sign-off (mutants)
     -
     -
     -
     -
     -
     - 25 of 30, the same five survivors, proofs stopped at 20 s of processor time
   * - 12_grade_read, layout at 8.0 ns with the single-cycle read
     - b38154f
     - GDS
     - -0.198
     - -29.607
     - +0.128 (fast)
     -
     - 0 router
     - only the ring reads fail; the next path keeps +0.77 ns
   * - 12_grade_read, tree trials with delay cells and SRAM taps
     - d658779
     - clock tree
     -
     -
     -
     -
     -
     - worst read -0.285 to +0.125 ns; every trial that meets it has core_clk skew over 0.6 ns
   * - 12_grade_read, layout at 8.0 ns with the two-cycle read
     - 28a06fb
     - GDS
     - +1.029
     - 0
     - +0.123 (fast)
     -
     - 0 router
     - 6.53 (die), 2.217 of cells, 65.2% utilization, core_clk insertion 2.097 ns, skew 0.351 ns
   * - 13_release_1_1, make signoff from a clean checkout, 111 MHz
     - e757e73
     - sign-off
     - +1.488
     - 0
     - +0.109 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF OPEN (mutants, the tool row), 29 checks passed
   * - 13_release_1_1, make signoff from a clean checkout, 125 MHz
     - e757e73
     - sign-off
     - +1.013
     - 0
     - +0.109 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF OPEN (symbol rate goal, locked phase_sweep at 8.0 ns, mutants, coverage), 25 checks passed
   * - 14_rate_switch, layout with the move registered apart
     - 0c10b30
     - GDS
     - +0.956
     - 0
     - +0.120 (fast)
     -
     - 0 router
     - 128,235 cells; the first revision (e40532f), with the move computed each cycle, kept +0.466 ns and 131,506 cells
   * - 14_rate_switch, mutant check at 111 MHz with the sparse rate switch
     - 0457496
     - sign-off (mutants)
     -
     -
     -
     -
     -
     - 26 of 30 (86.7% by the locked testbench alone), 100% in control: passes
   * - 14_rate_switch, layout of the fix
     - 0457496
     - GDS
     - +0.926
     - 0
     - +0.121 (fast)
     -
     - 0 router
     - 6.53 (die), 127,774 cells, 65.3% utilization
   * - 15_release_1_1, sign-off in a clean checkout, 111 MHz
     - 559a303
     - sign-off
     - +1.379
     - 0
     - +0.114 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF PASS, 30 checks passed
   * - 15_release_1_1, sign-off in a clean checkout, 125 MHz
     - 559a303
     - sign-off
     - +0.905
     - 0
     - +0.114 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF OPEN (symbol rate goal, locked phase_sweep at 8.0 ns, mutants, coverage, gate simulation), 25 checks passed
   * - 16_grade_closure, revised locked testbench at 125 MHz (function checks)
     - 214e4cf
     - function
     -
     -
     -
     -
     -
     - bench 19 of 19, coverage 98.9% / 98.0%, mutants 86.7%; make phase_sweep_125 retired
   * - 16_grade_closure, core period fix (function checks)
     - 94c4109
     - function
     -
     -
     -
     -
     -
     - mutants 83.3% at both grades (random starts moved), resets_domains fails from 2 of 80
       random starts
   * - 16_grade_closure, layout of the core period fix
     - 94c4109
     - GDS
     - +0.794
     - 0
     - +0.118 (fast)
     -
     - 0 router
     - 130,361 cells, 65.7% utilization
   * - 16_grade_closure, acquisition gate open in reset
     - c143906
     - GDS
     - +0.813
     - 0
     - +0.121 (fast)
     -
     - 0 router
     - 128,646 cells, 65.5% utilization; mutants 90.0% at both grades, control 100%
   * - 16_grade_closure, sign-off of c143906, 111 MHz
     - c143906
     - sign-off
     - +1.261
     - 0
     - +0.110 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF PASS, 30 checks passed
   * - 16_grade_closure, sign-off of c143906, 125 MHz
     - c143906
     - sign-off
     - +0.787
     - 0
     - +0.110 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF OPEN (symbol rate goal), 29 checks passed
   * - 17_release_1_2, lock with the revised testbench (function checks)
     - 4c35203
     - function
     -
     -
     -
     -
     -
     - bench 19 of 19 at both grades, 111.11 Msymbol/s at 125 MHz; make bench_revision and its
       patch retired, since the lock holds the revision, and its bad cases kept in make
       bench_grade_bad
   * - 17_release_1_2, nominal core periods and free-run switch time (function checks)
     - 47f6c5b
     - function
     -
     -
     -
     -
     -
     - mutants 80.0% at both grades (24 of 30, bar 85%), listed in signoff/pending; coverage
       98.4% / 97.3% and 98.5% / 97.3%
   * - 17_release_1_2, layout with spare cells and the guarded SRAM lead
     - 8c3ff34
     - GDS
     - +0.611
     - 0
     - +0.121 (fast)
     -
     - 0 router
     - 128,756 cells and 1,340 spare and tie cells, 65.9% utilization; make clock_report passes
   * - 17_release_1_2, recording runs of ce3439e, 111 MHz
     - ce3439e
     - sign-off, figure checks
     - +1.055
     - 0
     - +0.112 (fast)
     -
     -
     - SIGNOFF PARTIAL, 15 checks passed, 17 figures recorded
   * - 17_release_1_2, recording runs of ce3439e, 125 MHz
     - ce3439e
     - sign-off, figure checks
     - +0.581
     - 0
     - +0.112 (fast)
     -
     -
     - SIGNOFF PARTIAL, 15 checks passed, 17 figures recorded
   * - 17_release_1_2, release run, 111 MHz
     - 4d65671
     - sign-off, release
     - +1.055
     - 0
     - +0.112 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF FAIL, 30 checks passed, mutants 80.0% (listed)
   * - 17_release_1_2, release run, 125 MHz
     - 4d65671
     - sign-off, release
     - +0.581
     - 0
     - +0.112 (fast)
     - 0
     - 0 router, 0 kit DRC
     - SIGNOFF FAIL, 30 checks passed, mutants 80.0% (listed)
   * - 18_bench_revision, testbench revision trial, 111 MHz (function checks)
     - 7ca37f5 with the revision patch
     - function
     -
     -
     -
     -
     -
     - mutants 83.3% (25 of 30, bar 85%), control 20 of 20; coverage 98.8% / 98.0%; bench 19 of 19
   * - 18_bench_revision, testbench revision trial, 125 MHz (function checks)
     - 7ca37f5 with the revision patch
     - function
     -
     -
     -
     -
     -
     - mutants 83.3% (25 of 30, bar 85%), control 20 of 20; coverage 98.9% / 98.0%; bench 19 of 19
   * - 18_bench_revision, whole sign-off of the release layout, 111 MHz
     - abcb5e7
     - sign-off
     - +1.055
     - 0
     - +0.112 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 29 checks passed, open: mutants
   * - 18_bench_revision, whole sign-off of the release layout, 125 MHz
     - abcb5e7
     - sign-off
     - +0.581
     - 0
     - +0.112 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 29 checks passed, open: mutants
   * - 19_eco, function checks of the released RTL with the locked testbench, 111 MHz
     - a235b8e, clean checkout
     - function
     -
     -
     -
     -
     -
     - mutants 83.3% (25 of 30, bar 85%), control 20 of 20; coverage 98.8% / 98.0%; bench 19 of 19; record renewed (143.9 ns)
   * - 19_eco, function checks of the released RTL with the locked testbench, 125 MHz
     - a235b8e, clean checkout
     - function
     -
     -
     -
     -
     -
     - mutants 83.3% (25 of 30, bar 85%), control 20 of 20; coverage 98.9% / 98.0%; bench 19 of 19
   * - 19_eco, enable chain, 125 MHz (frozen, slack, electrical and others)
     - b67f06d, working tree
     - ECO
     - -0.066
     -
     -
     -
     - 0 router
     - 32 hold multiplexers from 103 spares; setup missed from mapped_valid through seven enable buffers
   * - 19_eco, enable tree, 125 MHz (frozen, goals, slack, electrical)
     - a235b8e, working tree
     - ECO
     - +0.581
     - 0
     - +0.112 (fast)
     -
     - 0 router
     - 225 nets rerouted (203 planned), no cell added or moved, top metals and base layers kept
   * - 19_eco, whole sign-off of the changed layout, 111 MHz
     - a235b8e, clean checkout
     - sign-off
     - +1.055
     - 0
     - +0.112 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 28 checks passed, open: mutants, goals (225 nets rerouted, 203 planned)
   * - 19_eco, whole sign-off of the changed layout, 125 MHz
     - a235b8e, clean checkout
     - sign-off
     - +0.581
     - 0
     - +0.112 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 28 checks passed, open: mutants, goals (225 nets rerouted, 203 planned)
   * - 20_design_faults, RTL of release 1.2 with the register address change, 8.0 ns
     - 9416147, empty build folder
     - final
     - +0.723
     - 0
     - +0.123 (fast)
     - 0
     - 0 router
     - 65.8% utilization, 129,038 placed cells
   * - 20_design_faults, mended RTL, 8.0 ns
     - 967e5cc, empty build folder
     - final
     - +0.934
     - 0
     - +0.121 (fast)
     - 0
     - 0 router
     - 66.0% utilization, 129,839 placed cells
   * - 20_design_faults, whole sign-off, 111 MHz
     - d6a6aba, working tree
     - sign-off
     - +1.380
     - 0
     - +0.110 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 26 checks passed, open: bench, coverage, mutants, gatesim (listed)
   * - 20_design_faults, whole sign-off, 125 MHz
     - 2301c6e, working tree
     - sign-off
     - +0.906
     - 0
     - +0.110 (fast)
     - 0
     - 0 router, kit DRC not finished
     - not finished: 25 checks passed, bench, coverage, mutants, gatesim open and listed
   * - 20_design_faults, whole sign-off, 111 MHz, again
     - 8e72521
     - sign-off
     - +1.380
     - 0
     - +0.110 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 26 checks passed, open: bench, coverage, mutants, gatesim (listed)
   * - 20_design_faults, whole sign-off, 125 MHz, again
     - 132480a
     - sign-off
     - +0.906
     - 0
     - +0.110 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 26 checks passed, open: bench, coverage, mutants, gatesim (listed)
   * - 21_core_period, function checks of the mended RTL with the locked testbench
     - 78d5c29, working tree
     - function
     -
     -
     -
     -
     -
     - coverage 98.5% / 97.8% and 98.7% / 97.7%, mutants 76.7% at both grades (23 of 30, listed),
       control 95%
   * - 21_core_period, mended RTL, 8.0 ns
     - 78d5c29, working tree
     - final
     - +0.828
     - 0
     - +0.118 (fast)
     - 0
     - 0 router
     - 66.3% utilization (listed), 130,553 placed cells
   * - 21_core_period, whole sign-off, 111 MHz, stopped
     - 7228853
     - sign-off, DRC
     - +1.277
     - 0
     - +0.109 (fast)
     - 0
     - not finished
     - stopped at 1,700 s: parasitics failed on one net that the DEF reading splits (now a tool
       row), LVS clean
   * - 21_core_period, whole sign-off, 111 MHz
     - bd1ed31
     - sign-off
     - +1.277
     - 0
     - +0.109 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 28 checks passed, open: mutants, parasitics (listed)
   * - 21_core_period, whole sign-off, 125 MHz
     - 9989e86
     - sign-off
     - +0.778
     - 0
     - +0.109 (fast)
     - 0
     - 0 router, 0 kit DRC of 862 rules
     - SIGNOFF OPEN, 28 checks passed, open: mutants, parasitics (listed)
