Top-31: the retimed stop logic routed and closed
================================================

Top-31 is the first top of the revised RTL (root gates, the stop rule and its retiming) taken through detailed routing, the closure rounds and sign-off. It starts from top-30's database after the tree (commit ``1a34e2e``, 8 threads, partition-46's views from the Release 1.2 run's first start, ``PARTITION_CLOCK_INSERTION`` 2.266 ns), with the partition-46 GDS and views of that run beside it, and was built by hand with the flow's own make calls in a work tree of its own.

Global and detailed route
-------------------------

Top-30 had stopped in the antenna repair at global route: that repair reroutes the nets its diodes touch with the first route's overflow still in place (5 units on Metal3 and Metal5), and stops on it (GRT-0232); the overflow allowance of the main route does not reach it. The top now skips antenna repair at global route and repairs antennas after detailed routing, on the router's own wires, as the partition does (``SKIP_ANTENNA_REPAIR = 1``, ``MAX_REPAIR_ANTENNAS_ITER_DRT = 2`` in ``flow/adare_tcf/config.mk``, commit ``0d8ece1``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading (top-31)
   * - global route
     - 4 min; 5 units of overflow left by the first route (Metal3 2, Metal5 3, at 32.1% use), allowed; setup +0.018 ns after repair and hold +0.004 ns on the flow's estimates, as top-30
   * - detailed route
     - 20 min 21 s at 8 threads to 0 violations; the antenna check after it found 0 net and 0 pin violations
   * - routed base, flow's own extraction
     - WNS -1.58 ns, TNS -70.69 ns

Closure rounds as they stood (``top-eco``, ``top-sizing``, ``top-eco-final``)
------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Reading
   * - ``top-eco``
     - sign-off's extraction of the base read -2.219 ns; ``repair_design`` and ``repair_timing`` on fresh global routes stopped at -1.095 ns on their own estimate after 1,617 passes (264 buffers inserted, 394 cells resized)
   * - ``top-sizing``
     - read -1.232 ns on sign-off's extraction of the ECO result, sized to -1.124 ns
   * - ``top-eco-final``
     - read -1.108 ns, sized to -1.106 ns, then buffered 42 slow stages (``buf_8`` beside each driver whose stage took over 0.8 ns)
   * - sign-off of the last round (``signoff run``, own output folder)
     - setup -0.346 ns at the slow corner, 10 of 9,587 endpoints, 1.235 ns in all; hold and every other timing check passed. ``electrical`` failed on slew: 21 pins over 2.507 ns, all on one tie net (below). ``lvs`` gave an error only because this trial's build folder held no sign-off record of the partition

After the ECO, 178 endpoints were under 0.1 ns on sign-off's extraction, 97 from the zero-suppression columns' ``restarting`` registers, 74 inside the packer and 7 from the frame counter, all ending in the packer's group heads or the gate enables of the packer and the columns. Each path had one stage of 1.2 to 1.8 ns in which a small cell drives a long wire: a column's ``nor2b_2`` driving 240 fF to the packer's centre (1.17 ns), a ``mask_open`` register driving 212 fF (1.25 ns), a ``nand3_1`` driving 164 fF to a group head's D pin (1.82 ns). The packer's groups stand beside their columns (``flow/adare_tcf/regions.tcl``) and its central part west of the derandomizer, so these paths cross the strip from a column to the centre and back in one cycle. The first round's repair worked on global-route estimates and left those stages; the sizing rounds cannot mend a stage whose cell is already at its largest size.

The worst path at sign-off (-0.346 ns) ran from ``gen_suppress[1].u_zero_suppress/restarting`` through the column's ``nor2b_2`` (240 fF, 1.17 ns) into the packer and to ``u_packer/gen_group[1].history1_q[7]``: that stage had not been on the worst path of any endpoint when the last round chose its stages.

The tie net
-----------

The 21 slew misses lay on one ``sg13g2_tiehi`` net: the top registers' free-running gate has a constant enable, and its twelve clones along the strip (``flow/tcf_partition/clock_gates.tcl``) shared the tie cell's net, about 4 mm long. The antenna repair after detailed routing hung 28 diodes on it, and sign-off read 2.861 ns of slew at the slow corner against 2.507 ns. The top's tree script now runs ``repair_tie_fanout`` again once the clones exist, so that each load of a tie net gets a tie cell of its own beside it (``flow/adare_tcf/pre_cts.tcl``, commit ``990434e``), as the flow does at the floorplan. Top-32 ran the tree step with it on top-31's placement: every tie net at a gate enable has one load (35 nets), 118 ``tiehi`` and 453 ``tielo`` cells were placed anew, and the repair after the tree ended exactly where top-31's did (setup -0.505 ns on 46 endpoints, 56 hold buffers). The partition's one shared constant enable (two pins of ``u_part_regs/u_request_gate``) is left as it is; partition-46 passed ``electrical``.

Two sizing rounds
-----------------

Since sizing alone gained 0.11 ns, each sizing round now also buffers the slow stages of its failing paths, and a second sizing round (variant ``resized``) times those buffers on their own extraction before the last round (``Makefile``, commit ``d0fcfeb``). Rerun on top-31's ECO result (same base, same ECO):

.. list-table::
   :header-rows: 1

   * - Round
     - Reading
   * - ``top-sizing``
     - read -1.232 ns, sized to -1.124 ns, buffered 42 slow stages
   * - ``top-resizing``
     - read -0.351 ns on sign-off's extraction, sized to -0.266 ns, buffered 1 slow stage
   * - ``top-eco-final``
     - read -0.270 ns, sizing gained nothing, buffered 1 slow stage (the column's ``nor2b_2`` above, 1.144 ns)
   * - sign-off slack (``signoff run --only slack``)
     - setup -0.268 ns, 9 of 9,587 endpoints, 1.095 ns in all; hold +0.030 ns

After ``top-resizing``, 9 endpoints were under 0 ns on sign-off's extraction: the column path above (-0.232 ns) and 7 paths of packer group 0 from ``mask_open[1]``, whose register drives 225 fF (0.89 ns) into a ``buf_8`` driving 313 fF, then a chain of stages of 0.3 to 0.78 ns, each under the 0.8 ns at which a stage is buffered. Sign-off's worst path after the last round is the first of those (-0.268 ns).

The register's own stage was never buffered: a path's points begin at the launching register's output, so ``flow/common/slow_stages.tcl`` had no arrival before it and skipped it. The script now counts that stage from the arrival at the register's clock pin (standard cells only: a partition's or macro's output carries its own clock-to-output, 3.5 ns at ``u_partition0/filt_valid``), and it reads every path's points before it asks any pin for its arrival, since such a question may time the design again and free the path ends (OpenROAD stopped with signal 11 in ``PathExpanded::expand`` until it did). Run on ``top-resizing``'s result and its extraction without inserting anything, it chose ``mask_open[1]``'s output (0.892 ns) and the column's ``nor2b_2`` (1.144 ns).

With the launching register's stage counted (commit ``980f5eb``), the same three rounds rerun on top-31's ECO result:

.. list-table::
   :header-rows: 1

   * - Round
     - Reading
   * - ``top-sizing``
     - read -1.232 ns, sized to -1.124 ns, buffered 43 slow stages
   * - ``top-resizing``
     - read -0.363 ns, sized to -0.250 ns, buffered 2 slow stages
   * - ``top-eco-final``
     - read the next extraction, sized, buffered 1 slow stage
   * - sign-off slack (``signoff run --only slack``)
     - setup -0.184 ns, 6 of 9,587 endpoints, 0.512 ns in all; hold +0.031 ns

The worst path now runs from ``gen_suppress[0].u_zero_suppress/restarting`` at the strip's west end through three ``buf_8`` repeaters to the packer's centre (0.77 ns of wire), through the packer's pick logic, back through two more repeaters (0.68 ns), and ends in a ``nand3_1`` that drives 68 fF into ``u_packer/gen_group[0].history2_q[2]`` in 0.78 ns, just under the 0.8 ns at which a stage is buffered. The launch register sits on the core always-on branch (3.751 ns) and the capture register on a group gate of the main branch (3.621 ns, one cycle earlier).

A last trial ran ``top-eco-final`` again on the same ``resized`` result with stages buffered from 0.7 ns instead of 0.8 ns (by hand, not in the Makefile): sign-off slack read -0.149 ns on 5 endpoints (0.330 ns in all), the worst from ``gen_suppress[0].u_zero_suppress/restarting`` to ``u_packer/gen_group[0].sample_q[7]``. Each round buys less; the paths are long because they cross the strip twice in one cycle, from a column to the packer's centre and back to the column's group, which the rounds cannot shorten. The threshold stays at 0.8 ns. Shortening that round trip is a placement or RTL matter, and neither was tried. The placement log of top-31 gives the fences: the centre fence (2,202 cells: the packer's shared logic, the FIFO write side and the frame counter) is 214 um wide, directly west of the derandomizer halo (x about 3,076 to 3,290 um), while the packer's groups sit in the column fences, whose centres lie near x = 600, 1,780, 2,720 and 3,880 um. Group 0's paths thus run about 2.6 mm to the centre and 2.6 mm back, and every failing path above is group 0's or group 1's. A packer centre at about x = 2,240 um, with the FIFO write side left beside the derandomizer, would bring the farthest group within about 1.6 mm, about 2 mm less per round trip.

Figures in this record come from runs in work trees of their own, outside ``make signoff``; they are not a release's.

Top-33: the packer's centre at the strip's middle
-------------------------------------------------

Top-33 tries that placement. ``flow/adare_tcf/regions.tcl`` splits the centre fence in two: the FIFO write side with its two synchronizers (244 cells, a fence 33.12 um wide) stays directly west of the derandomizer halo, and the packer's shared logic with the frame counter (1,958 cells, 180.96 x 321.30 um at 49.9%) stands at the middle of the core's width, between partitions 1 and 2; the columns beside each fence are cut back to it as before. It was built from top-31's synthesis and floorplan (commit ``f613de9`` with the fence change, partition-46's views, ``PARTITION_CLOCK_INSERTION`` 2.266 ns) at 4 threads, with the Makefile's own rounds, in a work tree of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-33
     - Top-31
   * - repair after the tree, flow's estimate
     - +0.003 ns, 0 endpoints
     - -0.505 ns, 46 endpoints
   * - global route
     - no overflow, 30.3% of the resources, 3.85 m of wire; +0.005 ns after repair
     - 5 units of overflow, 32.1%, 4.08 m; +0.018 ns after repair
   * - detailed route
     - 25 min at 4 threads to 0 violations
     - 20 min at 8 threads
   * - routed base, flow's final report
     - WNS -0.79 ns
     - WNS -1.58 ns
   * - ``top-eco``
     - -1.270 ns on sign-off's extraction of the base, +0.102 ns after repair on its own estimate (67 buffers, 36 hold buffers, no chained rebuffers)
     - -2.219 ns, -1.095 ns
   * - ``top-sizing``
     - read -0.401 ns, sized to -0.064 ns, 5 slow stages buffered
     - (first rerun) -1.232 ns, -1.124 ns, 43 stages
   * - ``top-resizing``
     - read +0.009 ns, sized to +0.028 ns, 1 slow stage buffered
     - -0.363 ns, -0.250 ns, 2 stages
   * - ``top-eco-final``
     - read +0.013 ns, 3 slow stages buffered
     - 1 stage
   * - sign-off slack (``signoff run --only slack``)
     - PASS: setup +0.075 ns, hold +0.024 ns, 39 of 39 items
     - setup -0.184 ns on 6 endpoints, hold +0.031 ns

With the packer's centre in the middle, the top meets setup at sign-off on the revised RTL. The fence change is in the scripts from commit ``9a0607f`` on; no release run has built it yet.

Top-33's own sign-off and flat timing were then run by hand in its work tree (``make signoff-top`` and ``make flat-timing``, with partition-46's sign-off outputs of the run on ``db4dc81`` beside it):

.. code-block:: text

   SIGNOFF FAIL adare_tcf (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
   fail tcf_partition: build/signoff/tcf_partition/report.json says FAIL
   figures: synth_cells=21921 die_area_um2=9.593e+06 cell_area_um2=5.0877e+05 wire_length_um=3.2523e+06 power_mw=98.124
            period_ns=7.272 setup_slack_ns=0.075045 hold_slack_ns=0.024105 timed_endpoints=28008
   FLAT TIMING PASS: no negative slack at the slow corner   (setup +0.026 ns at the filtered-sample paths, hold +0.100 ns)
   FLAT TIMING PASS: no negative slack at the fast corner   (setup +2.336 ns, hold +0.024 ns)

Every check of the top's own passes, DRC, LVS, mutants (80.0% by the locked bench alone, the extra stop bench counted as in CI), coverage and gate-level simulation among them. ``levels`` fails because the partition report beside it is that of the run on ``db4dc81``, which failed on the clock slew and on a stale pending row; pointed at the run on ``990434e``'s partition report instead (SIGNOFF OPEN), the check reads that no run of the partition's own has judged the GDS that top-33 holds, since top-33 was built on the earlier run's copy. A release run builds and judges both in one folder.

Top-34: the top's clock on Metal4 and Metal5
--------------------------------------------

Top-34 judges ``TOP_CLOCK_SPACING = 1``: the top's clock nets route on Metal4 and Metal5, the layers that its tree is estimated on, and every clock net above the gates takes double spacing (``flow/adare_tcf/fastroute.tcl``, ``flow/common/clock_tree_spacing.tcl``). It starts from top-33's synthesis and floorplan (commit ``a519208`` with the variable set, the same RTL and scripts as top-33; partition-46's views and GDS of the run on ``990434e``, ``PARTITION_CLOCK_INSERTION`` 2.266 ns) at 4 threads, with the Makefile's four rounds as of commit ``9e48197`` (global routes after each repair step), in a work tree of its own. Its own sign-off and flat timing were run by hand with the same run's partition sign-off outputs beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-34 (clock on Metal4 and Metal5, spaced)
     - Top-33
   * - repair after the tree, flow's estimate
     - +0.003 ns, 126 buffers, 377 cells resized
     - +0.003 ns
   * - global route
     - no overflow, 31.0% of the resources, 3.89 m of wire, 199 clock nets on double spacing; +0.041 ns after repair
     - no overflow, 30.3%, 3.85 m; +0.005 ns
   * - detailed route
     - 34 min at 4 threads to 0 violations
     - 25 min at 4 threads
   * - routed base, flow's final report
     - WNS -0.88 ns
     - WNS -0.79 ns
   * - ``top-eco``
     - -1.477 ns on sign-off's extraction of the base, -0.074 ns after setup repair on its own estimate (100 buffers, 12 hold buffers, 1 chained rebuffer)
     - -1.270 ns, +0.102 ns
   * - ``top-sizing``
     - read -0.560 ns, sized to -0.494 ns, 9 slow stages buffered
     - -0.401 ns, -0.064 ns, 5 stages
   * - ``top-resizing``
     - read -0.040 ns, sized to +0.047 ns, 2 slow stages buffered
     - +0.009 ns, +0.028 ns, 1 stage
   * - ``top-eco-final``
     - read +0.056 ns, sized to +0.093 ns, 3 slow stages buffered
     - +0.013 ns, 3 stages
   * - sign-off (``make signoff-top``)
     - SIGNOFF OPEN, 29 passed, open: ``levels`` (the partition's report beside it is OPEN on its clock slew); setup +0.150 ns, hold +0.030 ns, 97.70 mW, 3.29 m of wire
     - 29 passed, ``levels`` failed on an earlier partition report; setup +0.075 ns, hold +0.024 ns, 98.12 mW, 3.25 m
   * - flat timing (``make flat-timing``)
     - PASS; slow: setup +0.069 ns, hold +0.141 ns; fast: setup +2.357 ns, hold +0.030 ns
     - PASS; slow +0.026 ns, +0.100 ns; fast +2.336 ns, +0.024 ns
   * - top half of ``make clock-report`` (routed, flow's extraction, slow)
     - 4,144 register pins 3.412 to 3.767 ns, mean 3.653 ns, spread 0.355 ns; 0.079 ns after the partitions' registers' mean (3.574 ns); always-on branch 263 pins, spread 0.267 ns; main branch 3,881 pins, spread 0.288 ns; derandomizer leads 0.297 and 0.404 ns; clock pin slew 109 ps at typical
     - 3.660 to 4.156 ns, mean 4.028 ns, spread 0.497 ns; 0.172 ns after the partitions' mean (3.856 ns); insertion 4.156 ns over its bound of 4.133 ns; leads 0.213 and 0.324 ns; 104 ps
   * - misses of the top half
     - spread 0.355 ns against 0.3 ns; ``u_derand_lo`` lead 0.297 ns against 0.3 to 0.5 ns
     - spread, register mean, main branch mean, insertion, ``u_derand_lo`` lead

The clock on its own layers with double spacing brings the top's registers 0.375 ns earlier and 0.142 ns closer together, to within 0.08 ns of the partitions' registers, and every timing figure improves: sign-off setup by 0.075 ns, flat timing's slow setup by 0.043 ns. The top's half of the clock report still misses its spread (0.355 ns) and one derandomizer lead by 3 ps. The variable is on by default from the commit after this record; the Release 1.2 run on ``9e48197`` was started before top-34 ended and builds the top with it off.
