Runs
====

Timing is at the slow corner, with ideal clocks up to placement, with the tree from the clock tree on, and from sign-off for routed runs that it judged. Overflow is the total from the global route before the clock tree, and from the flow's own global route from partition-23 on. Cell area is the standard-cell area at the stage reached, without macros. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - partition-1
     - global placement, stopped (GPL-0301)
     - --
     - --
     - --
     - --
     - --
     - 824,978
     - partition_outline.rst
   * - partition-2
     - global placement
     - -0.463
     - -17.14
     - -0.378
     - --
     - --
     - 819,376
     - partition_outline.rst
   * - partition-3
     - detailed placement, stopped (``bad optional access``)
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_placement.rst
   * - partition-5
     - detailed placement
     - -0.751
     - -40.98
     - -0.411
     - 15,298
     - --
     - 823,206
     - partition_placement.rst
   * - partition-6
     - detailed placement
     - -0.652
     - -55.97
     - -0.410
     - 13,504
     - --
     - 811,853
     - partition_routability.rst
   * - partition-7
     - detailed placement
     - -2.057
     - -1,821.61
     - -0.561
     - 13,360
     - --
     - 843,204
     - partition_routability.rst
   * - partition-8
     - detailed placement
     - -2.172
     - -2,149.09
     - -0.542
     - 17,260
     - --
     - 742,295
     - partition_routability.rst
   * - partition-9
     - detailed placement, TopMetal1 obstructed
     - --
     - --
     - --
     - 9,358
     - --
     - --
     - partition_routability.rst
   * - partition-10
     - global placement, stopped (GPL-0307, GPL-0305)
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_routability.rst
   * - partition-11
     - global placement, stopped (GPL-0305)
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_routability.rst
   * - partition-12
     - detailed placement, TopMetal1 obstructed
     - -0.679
     - -0.857
     - -0.585
     - 4,346
     - --
     - 724,225
     - partition_routability.rst
   * - partition-13
     - global placement, stopped (GPL-0305)
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_routability.rst
   * - partition-14
     - detailed placement, margin rows cut
     - -0.654
     - -5.065
     - -0.481
     - 4,029
     - --
     - 721,371
     - partition_routability.rst
   * - partition-15
     - detailed placement, 1,284 x 1,455 um
     - -0.506
     - -3.486
     - -0.512
     - 910
     - --
     - 722,806
     - partition_routability.rst
   * - partition-16
     - detailed placement, 1,284 x 1,455 um
     - -0.238
     - -1.860
     - -0.572
     - 2,028
     - --
     - 729,893
     - placed_outline.rst
   * - top-1
     - global placement, stopped (``check_setup``)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_placement.rst
   * - top-1, unchecked variant
     - detailed placement
     - -6.248
     - -1,164.85
     - -0.347
     - --
     - --
     - 370,731
     - top_placement.rst
   * - top-2
     - global placement, stopped (``check_setup``)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_placement.rst
   * - top-2, unchecked variant
     - detailed placement
     - -7.784
     - -1,378.58
     - -0.385
     - --
     - --
     - 371,261
     - top_placement.rst
   * - top-3
     - detailed placement, 5,296 x 2,119 um
     - 0.740
     - 0.000
     - -0.362
     - --
     - --
     - 376,682
     - placed_outline.rst
   * - partition-17
     - tree, stopped for the busy-flag fix (no scan)
     - -1.885
     - --
     - -0.025
     - --
     - --
     - --
     - partition_clock_tree.rst
   * - partition-18
     - tree, stopped for scan (no scan)
     - 0.000
     - 0.000
     - --
     - --
     - --
     - --
     - partition_clock_tree.rst
   * - partition-19
     - tree with scan, stopped (scan budgets)
     - -4.894
     - --
     - --
     - --
     - --
     - --
     - partition_clock_tree.rst
   * - partition-20
     - tree, 1,284 x 1,455 um, stopped (58.7% utilization)
     - -1.605
     - --
     - -0.054
     - --
     - --
     - --
     - partition_clock_tree.rst
   * - partition-21
     - tree, 1,412.16 x 1,455 um; global route stopped by mistake
     - -0.072
     - -0.084
     - 0.030
     - --
     - --
     - 838,578 (placed)
     - partition_clock_tree.rst
   * - partition-22
     - global route, stopped after six rounds of GRT-0273
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_routing.rst
   * - top-4
     - global route, stopped (hook variable)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_routing.rst
   * - top-5
     - global route, stopped (DPL-0036)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_routing.rst
   * - top-6
     - global route, stopped (scan pins)
     - --
     - --
     - --
     - 1,012
     - --
     - --
     - top_routing.rst
   * - top-7
     - routed, 0 router violations; GDS merge stopped (no partition GDS)
     - -1.057
     - --
     - -0.163
     - 0
     - 0
     - 543,040
     - top_signoff.rst
   * - partition-23
     - global route, overflow 1,513; incremental route stopped
     - --
     - --
     - --
     - 1,513
     - --
     - --
     - partition_routing.rst
   * - partition-24
     - global route, stopped (GRT-0116 in the incremental route)
     - --
     - --
     - --
     - 1,513
     - --
     - --
     - partition_routing.rst
   * - top-8
     - routed, 0 router violations; sign-off FAIL (21 checks pass)
     - -0.691
     - -13.27
     - -0.207
     - 0
     - 0
     - 550,150
     - top_signoff.rst
   * - partition-25
     - global route (overflow 1,811), stopped in antenna repair
     - --
     - --
     - --
     - 1,811
     - --
     - --
     - partition_routing.rst
   * - partition-26
     - global route again, stopped in antenna repair (updateDirtyRoutes)
     - --
     - --
     - --
     - 1,811
     - --
     - --
     - partition_routing.rst
   * - partition-27
     - global route without antenna repair, stopped for partition-28
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_routing.rst
   * - partition-28
     - detailed route, stopped at iteration 10 (929 violations)
     - --
     - --
     - --
     - 470
     - 929
     - --
     - partition_routing.rst
   * - partition-29
     - routed to GDS (20 iterations, no antenna repair); sign-off FAIL, 22 checks pass
     - -8.557
     - -990.1
     - -2.599
     - 470
     - 11
     - 926,396
     - partition_routing.rst
   * - partition-29 ECO
     - repair steps, stopped in legalization (DPL-0036, 556 cells)
     - -3.587
     - -188.0
     - -0.031
     - --
     - --
     - --
     - partition_eco.rst
   * - top-8 ECO trial
     - routed again after repair, 0 router violations
     - -0.507
     - --
     - +0.020
     - 0
     - 0
     - --
     - top_eco_trial.rst
   * - top trial
     - global route on partition-21's tree views
     - +0.003
     - 0
     - -0.110
     - 0
     - --
     - --
     - top_signoff.rst
   * - top-9
     - routed to GDS on partition-29's tree views; sign-off OPEN, 24 checks pass
     - -0.599
     - -10.35
     - -1.415
     - 0
     - 0
     - 543,950
     - top_signoff.rst
   * - partition-30
     - routed to GDS, 0 router violations, 2 antenna nets; not signed off
     - -3.06
     - -539.4
     - --
     - 464
     - 0
     - --
     - partition_routing.rst
   * - partition-31
     - global route before the tree, first pass's netlist on the revised floorplan
     - -0.308
     - --
     - --
     - 0
     - --
     - 833,967
     - partition_floorplan.rst
   * - partition-32
     - global route before the tree, revised RTL on the 1,160.16 x 1,689.66 um outline
     - -0.878
     - -5.07
     - --
     - 0
     - --
     - 768,275
     - partition_floorplan.rst
   * - partition-33
     - routed to GDS (revised RTL, 1,148.16 x 1,670.76 um), 0 router violations, 8 antenna nets; sign-off: routing, drc and lvs pass, antenna, slack, clocks and electrical open (global route after repair: -0.004 ns)
     - -1.080
     - -85.35
     - +0.008
     - 0
     - 0
     - 823,990
     - partition_signoff.rst
   * - top-10 to top-15
     - placement on the revised die with provisional partition views, global route overflowing
     - --
     - --
     - --
     - 41,097 at best
     - --
     - --
     - top_floorplan.rst
   * - partition-34
     - routed to GDS from partition-33's placement, test pins free in the flow without input delays (the committed SDC gives them the static-pin budget), clock balanced to 0.17 ns of slew; flow report only, not signed off
     - -0.80
     - -105.83
     - 0 misses
     - --
     - --
     - --
     - partition_signoff.rst
   * - partition-35
     - clock tree to global route from partition-33's placement: clusters of 32 registers within 400 um, enable buffers for gate clones; test pins free in the flow, so repair chased recovery paths through the reset synchronizer's test bypass
     - -1.025
     - --
     - --
     - 0
     - --
     - --
     - partition_closure.rst
   * - partition-36
     - routed to GDS from partition-33's placement, scan_mode held low in the flow and the test-enable net buffered after the tree; 0 router violations, 5 antenna nets; sign-off: setup, antenna, clock slew and electrical open, hold and the rest pass (flow report -0.43 ns)
     - -0.927
     - -35.34
     - +0.032
     - 0
     - 0
     - 824,270
     - partition_closure.rst
   * - partition-37
     - trial of the clock tree only: clusters within 800 um with a region buffer at each gate (420 gates); spread 0.391 ns and clock pin slew 286 ps after the tree, not routed
     - --
     - --
     - --
     - --
     - --
     - --
     - partition_closure.rst
   * - top-16 to top-19
     - top placement on the revised die with column and centre fences, strip of 80 and 85 rows, and trials with the derandomizer macros at the strip's east end; global route before the tree on provisional partition views
     - --
     - --
     - --
     - 38,066; 19,310; 11,996; 35
     - --
     - --
     - top_floorplan.rst
   * - top-20
     - routed to GDS on the east arrangement with the top's own core clock tree, on partition-36's views; 0 router violations, 0 antenna violations; sign-off's checks of layout and timing only: routing, antenna, clocks, IR and sdc pass, setup and electrical open
     - -2.028
     - -85
     - +0.004
     - 0
     - 0
     - 497,401
     - top_floorplan.rst
   * - top-20 ECO
     - repair on fresh global routes and routed again: the global routes read +0.001 ns where the top's extraction read -1.412 ns, so repair did little; flow report -1.46 ns, 42 slew misses; not signed off
     - -1.46
     - -31.60
     - 8 misses
     - --
     - 0
     - --
     - top_floorplan.rst
   * - partition-36 ECO
     - partition-36 after one round of the ECO stage (attempt 5 of runs/partition_closure.rst); sign-off SIGNOFF OPEN: DRC, LVS, routing, clocks, electrical pass, 2 antenna nets and 7 setup endpoints open; a second round was tried and not taken
     - -0.232
     - -0.68
     - met
     - --
     - 0
     - 830,020
     - partition_closure.rst
   * - partition-36 sized
     - sizing round on sign-off's extraction of the ECO result (``make partition-sizing``); SIGNOFF PASS, 29 checks
     - +0.216
     - 0
     - +0.026
     - --
     - 0
     - 830,206
     - partition_closure.rst
   * - top-21
     - detailed route on the signed-off partition's views, derandomizer trunk and read-data buffers; flow report
     - -1.69
     - -45.31
     - --
     - 0
     - --
     - --
     - top_floorplan.rst
   * - top-21 eco
     - ``make top-eco`` on sign-off's extraction over global-route estimates; sign-off's slack, electrical and clocks checks
     - -0.726
     - -11.5
     - +0.054
     - --
     - --
     - --
     - top_floorplan.rst
   * - top-21 sized
     - ``make top-sizing``; sign-off's slack, electrical and clocks checks
     - -0.056
     - -0.056
     - +0.054
     - --
     - --
     - --
     - top_floorplan.rst
   * - top-21 final
     - ``make top-eco-final`` (larger cells, four slow stages buffered); SIGNOFF PASS, 30 checks
     - +0.255
     - 0
     - +0.053
     - --
     - 0
     - 501,273
     - top_floorplan.rst
   * - partition-38 placement trials
     - a clean checkout's placement judged by a global route of its detailed placement: timing-driven as committed, per-cell inflation capped at 2.0 and at 1.6, the router's congestion in the routability loop (stopped, signal 8), and without timing-driven passes at 4 and 6 threads
     - --
     - --
     - --
     - 30,595; 44,831; 43,557; --; 0; 0
     - --
     - --
     - partition_closure.rst
   * - partition-38
     - ``make signoff`` on a clean clone of ``206caf9``, placement not timing-driven; routed with 0 router violations; flow report
     - -1.00
     - -36.13
     - 5 misses
     - 0
     - 0
     - --
     - partition_closure.rst
   * - partition-38 eco
     - ``make partition-eco``; flow report
     - -0.94
     - -9.38
     - met
     - --
     - 0
     - --
     - partition_closure.rst
   * - partition-38 sized
     - ``make partition-sizing``; sign-off SIGNOFF FAIL on setup (4 endpoints) and capacitance (6 pins), all else passes
     - -0.049
     - -0.112
     - +0.023
     - --
     - 0
     - 822,114
     - partition_closure.rst
   * - partition-38 final
     - ``make partition-eco-final`` (sizing, capacitance repair); SIGNOFF PASS, 28 checks
     - +0.246
     - 0
     - +0.023
     - --
     - 0
     - 822,431
     - partition_closure.rst
   * - partition-39 (release run)
     - ``make signoff`` on a clean clone of ``89fdf33``: the partition's flow and its three rounds; SIGNOFF PASS, 28 checks
     - +0.175
     - 0
     - +0.034
     - 0
     - 0
     - 822,484
     - release.rst
   * - top-22 (release run)
     - the same run: the top on partition-39's views and its three rounds; SIGNOFF PASS, 30 checks; flat timing -0.052 ns at the slow corner
     - +0.022
     - 0
     - +0.043
     - 0
     - 0
     - 505,486
     - release.rst
   * - top-23
     - top-22's routed base, the three rounds again with the rebuffers in series removed after the first round's setup repair; sign-off timing only (8 checks pass); flat timing passes at both corners (slow +0.024 ns)
     - +0.252
     - 0
     - +0.043
     - --
     - --
     - --
     - flat_timing.rst
   * - partition-40
     - partition-39's tree database routed again with the tree above the gates on double spacing, at 6 threads; flow's report before the closure rounds (stopped in its second round to free the machine for the release run)
     - -1.17
     - -36.06
     - --
     - 0
     - 0
     - --
     - clock_trees_routed.rst
   * - top-24
     - top-22's tree database routed again with clock nets on Metal4 and Metal5 and the top's tree above the gates on double spacing, at 6 threads; flow's report, no closure rounds
     - -1.15
     - -22.48
     - --
     - 0
     - 0
     - --
     - clock_trees_routed.rst
   * - partition-39 split
     - one sizing round on partition-39 final with the 58 ``buf_8`` leaves split into two ``buf_4``; flow's report; clock pin slew 158 ps at typical
     - +0.29
     - 0
     - --
     - --
     - 0
     - --
     - clock_trees_routed.rst
   * - partition-41 (Release 1.1 run)
     - ``make signoff`` on a clean clone of ``472e72b``: the partition's flow and its three rounds; SIGNOFF PASS, 29 checks
     - +0.157
     - 0
     - +0.033
     - 0
     - 0
     - 822,780
     - release.rst
   * - top-25 (Release 1.1 run)
     - the same run: the top on partition-41's views and its three rounds; SIGNOFF PASS, 30 checks; flat timing passes at both corners
     - +0.196
     - 0
     - +0.037
     - 0
     - 0
     - 506,236
     - release.rst
   * - partition-42 (stand-in)
     - a stand-in of the root-gate RTL through global route at 4 threads, to develop the partition's new tree; flow's report after repair at global route
     - -0.795
     - --
     - +0.030
     - 0
     - --
     - --
     - root_gates.rst
   * - partition-43
     - the root-gate RTL through global route at 8 threads with the new tree; flow's report at global route
     - -0.78
     - -0.81
     - --
     - 0
     - --
     - --
     - root_gates.rst
   * - top-26
     - the root-gate top on the Release 1.1 partition's views through global route at 4 threads; flow's report at global route
     - -0.27
     - -1.64
     - -0.01
     - 0
     - --
     - --
     - root_gates.rst
   * - partition-44
     - the partition with root gates at its clock pin, routed and one ECO round (``partition-eco``); SIGNOFF FAIL, 25 checks passing (setup, hold, capacitance, clock slew, the clock port's buffer, one antenna net)
     - -1.225
     - -28.17
     - -0.028
     - 0
     - 0
     - 819,810
     - partition_root_gates.rst
   * - partition-44 sized
     - partition-44 after ``partition-sizing``; SIGNOFF FAIL, 26 checks passing (setup at 2 endpoints, hold at the ADC and filtered-sample ports, one capacitance pin, clock slew at 37 pins, the clock port's buffer, record)
     - -0.066
     - -0.108
     - -0.026
     - 0
     - 0
     - 820,230
     - partition_root_gates.rst
   * - partition-45
     - global route
     - -0.05
     - -0.05
     - --
     - 0
     - --
     - 812,606
     - partition45.rst
   * - partition-46
     - sign-off (Release 1.2 run)
     - +0.128
     - 0
     - +0.007
     - 0
     - 0
     - 822,986
     - release.rst
   * - top-27
     - global-route repair, stopped (Release 1.2 run)
     - -2.431
     - -147.4
     - --
     - --
     - --
     - --
     - release.rst
   * - top-28
     - global-route repair, stopped (trial on partition-45's views)
     - -1.949
     - -75.3
     - --
     - --
     - --
     - --
     - release.rst
   * - partition-47
     - global route (tree trial)
     - -0.02
     - --
     - --
     - 0
     - --
     - --
     - partition45.rst
   * - top-29
     - the top with the stop logic retimed (commit 7d6b84d) on partition-45's views, through global route at 3 threads; flow's report at global route
     - -0.01
     - -0.01
     - --
     - 0
     - --
     - --
     - stop_retiming.rst
   * - top-30
     - global route, stopped in antenna repair (GRT-0232); retimed stop logic on partition-46's views
     - +0.018
     - 0.0
     - +0.004
     - 5
     - --
     - 497,002
     - release.rst
   * - top-29b
     - commit 1a34e2e on the same views; stopped in global route (GRT-0232 after the resizer's design repair); timing on the global routes before repair
     - -0.74
     - -30.60
     - --
     - 7
     - --
     - --
     - stop_retiming.rst
   * - partition-48
     - detailed route (tree trial: partition-47's tree with the macro taps' reach at 500 um, 4 threads); flow's final report on the routed base
     - -1.20
     - -43.07
     - --
     - 0
     - --
     - --
     - partition45.rst
   * - top-31
     - sign-off (trial, commit 1a34e2e with antenna repair after detailed routing, partition-46's views); rounds as of then
     - -0.346
     - -1.235
     - --
     - 5
     - --
     - --
     - top31.rst
   * - top-31, two sizing rounds
     - sign-off slack of the rounds of commit d0fcfeb on top-31's ECO result
     - -0.268
     - -1.095
     - +0.030
     - --
     - --
     - --
     - top31.rst
   * - top-32
     - clock tree (trial of the tie cells after the clones on top-31's placement); repair after the tree
     - -0.505
     - -3.9
     - --
     - --
     - --
     - --
     - top31.rst
   * - top-33
     - sign-off (trial: the packer's shared logic at the strip's middle, commit 9a0607f, partition-46's views, 4 threads, the Makefile's four rounds)
     - +0.075
     - 0.0
     - +0.024
     - 0
     - --
     - --
     - top31.rst
   * - top-34
     - sign-off (trial: top-33 with the clock on Metal4 and Metal5 and double spacing above the gates, TOP_CLOCK_SPACING = 1, 4 threads, the Makefile's four rounds as of 9e48197)
     - +0.150
     - 0.0
     - +0.030
     - 0
     - --
     - 508,550
     - top31.rst
   * - partition-46 (Release 1.2 run on 990434e)
     - sign-off, the same figures as the run on db4dc81
     - +0.128
     - 0.0
     - +0.007
     - 0
     - pass
     - 822,986
     - release.rst
   * - top (Release 1.2 run on 990434e)
     - first closure round, stopped (GRT-0228 in its incremental global route); -2.766 ns on sign-off's extraction of the routed base
     - -0.884
     - --
     - -0.022
     - 3
     - --
     - --
     - release.rst
   * - partition-46 (Release 1.2 run on 9e48197)
     - sign-off, the same figures as the runs on db4dc81 and 990434e
     - +0.128
     - 0.0
     - +0.007
     - 0
     - pass
     - 822,986
     - release.rst
   * - top-35 (Release 1.2 run on 9e48197)
     - sign-off (SIGNOFF OPEN, levels open on the partition's item); flat timing -0.009 ns at the slow corner
     - +0.155
     - 0.0
     - +0.023
     - 0
     - pass
     - 508,751
     - release.rst
   * - partition-49 (Release 1.3 run on 8624dba)
     - sign-off; SIGNOFF PASS once its spent pending row was removed (clock pin slew 129.94 ps)
     - +0.104
     - 0.0
     - +0.030
     - 0
     - pass
     - 832,403
     - release.rst
   * - top-36 (Release 1.3 run on 8624dba)
     - sign-off, clock on Metal4 and Metal5, die 4,872.48 um wide; SIGNOFF PASS on the second sign-off; flat timing +0.091 ns at the slow corner, -0.005 ns of hold at the fast corner
     - +0.113
     - 0.0
     - +0.030
     - 0
     - pass
     - 509,393
     - release.rst
   * - top-37 (on partition-49's views, commit 768ad18's top tree)
     - the four closure rounds; 41 early gates padded, chain of 9 ``buf_2`` sized last on legalized cells; its first tree stage, with the chain sized on cells that shared one point, was stopped in global routing; the clock report's top half passes (mean 3.536 ns against the partitions' 3.550 ns, spread 0.246 ns); byte-for-byte the same final database as top-38
     - +0.43 (flow)
     - 0.0
     - --
     - 0
     - --
     - 509,972
     - release.rst
   * - partition-51 (trial on partition-49's placement, not in the flow)
     - detailed route of the base; one ``buf_2`` ahead of the 26 group gates more than 0.1 ns ahead of the mean; the clock report on the flow's extraction reads a spread of 0.299 ns and 139 ps of slew, against 0.353 ns and 126 ps on partition-49's base; no closure round
     - -0.93 (flow)
     - -56.77
     - --
     - 0
     - --
     - 821,524
     - release.rst
   * - partition-50 (Release 1.4 run on 768ad18)
     - sign-off, SIGNOFF PASS; the same final netlist, views and insertion as partition-49, byte for byte
     - +0.104
     - 0.0
     - +0.030
     - 0
     - pass
     - 832,403
     - release.rst
   * - top-38 (Release 1.4 run on 768ad18)
     - sign-off (SIGNOFF FAIL on mutants alone in the run, SIGNOFF PASS on the second sign-off); the top's clock report passes; flat timing +0.048 ns at the slow corner, +0.026 ns of hold at the fast corner; byte-for-byte the same final database as top-37
     - +0.134
     - 0.0
     - +0.030
     - 0
     - pass
     - 509,972
     - release.rst
   * - partition-52 (first start of the Release 1.5 run, on 7a88c40)
     - detailed route of the base, stopped by hand: its closure rounds would have legalized the routed design around the diodes that the global-route hook placed (44 snapshot-macro inputs without one on its 5_1_grt.odb)
     - --
     - --
     - --
     - --
     - --
     - --
     - release.rst
   * - partition-53 (Release 1.5 run on 6d6145f)
     - sign-off, SIGNOFF FAIL on ``electrical`` alone (one register output at 302.6 fF against 300 fF); fill up to TopMetal1; 667 edge diodes before global route and 36 after the first round's repair; the strict antenna reading passes on its GDS
     - +0.068
     - 0.0
     - +0.020
     - 0
     - pass
     - 835,435
     - release.rst
   * - top-39 (Release 1.5 run on 6d6145f)
     - sign-off, SIGNOFF FAIL on ``slack`` (one endpoint at -0.094 ns), ``electrical`` (316.9 fF with the diodes counted) and ``levels``; 1,785 edge diodes before global route and 60, 49, 44, 43 after the rounds' repairs; the strict antenna reading passes on its GDS; flat timing -0.094 ns at the slow corner
     - -0.094
     - -0.094
     - +0.022
     - 0
     - pass
     - 509,690
     - release.rst
   * - partition-53 final-round trial (its ``sized`` result, commit 292ed02's scripts)
     - the last round again with drivers within 5% of their capacitance limit buffered (13); ``signoff run --only slack,electrical``, both pass; not a sign-off
     - +0.072
     - --
     - +0.021
     - --
     - --
     - --
     - release.rst
   * - top-39 final-round trial (its ``resized`` result, commit 292ed02's scripts)
     - the last round again with slow stages from 0.6 ns (9 buffered) and capacitance repair (``fanout5725`` one size larger); ``signoff run --only slack,electrical``, both pass; not a sign-off
     - +0.117
     - --
     - +0.023
     - --
     - --
     - --
     - release.rst
   * - partition-54 (Release 1.6 run on 292ed02)
     - sign-off, SIGNOFF PASS; capacitance repair in both sizing rounds (14 and 1 capture registers buffered), worst capacitance 284.0 fF; 667 edge diodes before global route and 36, 1, 1 after the rounds' repairs; clock report spread 0.311 ns
     - +0.072
     - 0.0
     - +0.021
     - 0
     - pass
     - 835,479
     - release.rst
   * - top-40 (Release 1.6 run on 292ed02)
     - sign-off, SIGNOFF PASS; slow stages from 0.6 ns (18 buffered in the sized round), macro taps aimed at 0.55 ns (leads 0.401 and 0.331 ns at the clock report); 1,782 edge diodes before global route and 68, 47, 45, 43 after the rounds' repairs; flat timing +0.058 ns at the slow corner, +0.029 ns of hold at the fast corner; layout-drc and layout-antenna pass
     - +0.153
     - 0.0
     - +0.029
     - 0
     - pass
     - 509,520
     - release.rst
