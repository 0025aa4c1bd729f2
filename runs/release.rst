Release runs
============

Release 1.4 run on commit 768ad18
---------------------------------

``make signoff`` on a clean clone of commit ``768ad18``, with an empty build folder and the locked limits beside the clone, started 00:10 and ended 04:33 (4 h 23 min), at 8 threads for every flow run and 7 for the checks beside it; trials at 4 to 8 threads shared the machine for most of the run. Against the run on ``8624dba`` below it changes only the top's core clock tree (``768ad18``): group gates whose registers lie more than 0.1 ns ahead of the top's mean get one ``buf_2`` in front of their clock pin, and the chain ahead of the root gates is sized last in the tree stage, each measurement after a legalization. Its partition is partition-50, which repeats partition-49 byte for byte (the same final netlist, Liberty views and measured insertion of 2.240 ns), and its top is top-38.

.. code-block:: text

   SIGNOFF PASS tcf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL adare_tcf (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
   FAIL  mutants      2 of 3 items passed, 1540 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FLAT TIMING PASS: no negative slack at the slow corner
   FLAT TIMING PASS: no negative slack at the fast corner
   IDLE POWER PASS adare_tcf: idle standard-cell power is 8.87 % of full load, at most 15 %
   sign-off steps failed: clock-report signoff-top

Sign-off of the top failed only on its mutant score, which sits at its bound (README, Use). The RTL and the benches are those of the Release 1.3 run, whose sign-off read 26 of 30. Here the proofs of equivalence of two mutants, ``u_packer.gen_group[2].new_q`` and ``u_packer.gen_group[1].pre_count_q`` left without a reset, each ended at their limit of 8 time frames without a result, so both count as survivors, while the mutant that survived in the Release 1.3 run (``u_fifo_read.write_binary`` without its reset) was decided. The proofs run under a CPU-time limit, and here they shared the machine with the other check stream and with a trial's sign-off of the same database, which failed the same way.

``clock-report`` failed on the partition's spread alone, 0.368 ns against 0.3 ns, as in the Release 1.3 run. Its top half passes for the first time. ``flat-timing`` passes at both corners: the slow corner with +0.048 ns of setup in the ``filt`` group and +0.153 ns of hold, the fast corner with +0.026 ns of hold. Every other step passed, as in the Release 1.3 run, with ``make swap-race`` and its case now inside the run.

Sign-off of the top again on the run's databases, in its clone at commit ``768ad18`` (RTL, scripts and databases as built), ``make signoff-top`` at 8 jobs with the machine otherwise idle, 04:36 to 05:01:

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 1493 s
   SIGNOFF PASS adare_tcf: 30 passed; not applicable: frozen, rebuilt, faults, record

Its survivors are those of the Release 1.3 run (``u_hold_sync.sync_out`` and ``u_fifo_read.write_binary`` without their resets, the stream enable and the packer's write window held open), and ``runs/signoff.csv`` as it wrote it is the same, line for line, as the run's.

The cause of the top's late registers in top-36 was read on its databases. The chain had been sized to 3.391 ns on the placement estimate before the link and APB trees, the macro taps and the final legalization, with its ten cells stacked on one point, and 4_cts.odb read 3.536 ns on the same estimate. Routing then moved the top's registers and the partition clock pins by about the same amount (0.17 and 0.16 ns). In the first tree stage of top-37, with the chain sized last but still on stacked cells, the chain read 3.437 ns and the same database legalized read 3.509 ns, so each measurement now follows a legalization. Top-37's second tree stage, built as top-38 is, sized the chain to 3.386 ns against a target of 3.402 ns, and 4_cts.odb reads 3.387 ns.

.. list-table::
   :header-rows: 1

   * - Top's core clock, slow corner (ns)
     - top-36 (Release 1.3)
     - top-38 (Release 1.4)
   * - chain ahead of the root gates
     - 10 ``buf_2``
     - 9 ``buf_2``
   * - early gates with a ``buf_2`` ahead
     - --
     - 41
   * - top's registers at the chain's sizing
     - 3.391
     - 3.386
   * - top's registers on 4_cts.odb (placement estimate)
     - 3.536
     - 3.387
   * - top's registers, final (clock report)
     - 3.479 to 3.826, mean 3.706
     - 3.404 to 3.651, mean 3.536
   * - partitions' registers (pin mean plus 2.240)
     - 3.552
     - 3.550
   * - top's mean less the partitions'
     - +0.154
     - -0.014
   * - spread of the top's registers
     - 0.347
     - 0.246
   * - derandomizer leads (``u_derand_lo``, ``u_derand_hi``)
     - 0.320, 0.393
     - 0.313, 0.390
   * - clock pin slew, typical
     - 0.108
     - 0.111

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv`` as the run wrote it)
     - tcf_partition (partition-50)
     - adare_tcf (top-38)
   * - setup slack, slow corner (ns)
     - +0.104
     - +0.134
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.030
   * - cells after synthesis
     - 41,435
     - 21,921
   * - placed standard cells (sign-off's placement survey, fill and taps apart)
     - 50,426
     - 29,808
   * - standard-cell area (um2)
     - 832,403
     - 509,972
   * - wire length (m)
     - 4.18
     - 3.33
   * - power at full load (mW, sign-off's workload run, typical)
     - 23.14
     - 101.52 (each partition counted at its own figure)
   * - idle (``make idle-power``)
     - 1.752 of 23 mW
     - 8.91 of 100.4 mW in standard cells, 8.87%
   * - clock pin slew, typical
     - 129.94 ps
     - 111 ps (``make clock-report``)

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - partition
     - every stage as in the Release 1.3 run below, with the same netlists after each round
   * - top tree stage
     - 41 early gates padded; chain of 9 ``buf_2``, top's registers 3.386 ns against 3.402 ns
   * - top global route
     - no overflow, 27.1% of the resources
   * - top detailed route
     - 0 violations; the routed base read -0.88 ns in the flow's final report
   * - ``top-eco``
     - -1.462 ns on sign-off's extraction of the base (top-36: -1.337 ns); 9 chained rebuffers removed, 10 hold buffers, 418 new or resized cells, -0.541 ns in its final report
   * - ``top-sizing``
     - read -0.881 ns, sized to -0.664 ns, 15 slow stages buffered, 58 new or resized cells
   * - ``top-resizing``
     - read +0.055 ns, no change
   * - ``top-eco-final``
     - read +0.055 ns, sized to +0.107 ns with 4 slow stages buffered, 24 new or resized cells; sign-off then read +0.134 ns

Partition-51, a trial outside the flow on partition-49's placement, put one ``buf_2`` ahead of the 26 partition group gates whose registers lay more than 0.1 ns ahead of the mean, as the top now does. On its routed base the clock report reads a register spread of 0.299 ns and 139 ps of clock pin slew at typical, against 0.353 ns and 126 ps on partition-49's routed base, and partition-49's closure rounds had taken that spread to 0.368 ns. The trial ran no closure round and no sign-off, and the step is not in the partition's flow.

Release 1.3 run on commit 8624dba
---------------------------------

``make signoff`` on a clean clone of commit ``8624dba``, with an empty build folder and the locked limits beside the clone, started 15:20 and ended 19:00 (3 h 40 min), at 8 threads for every flow run and 7 for the checks beside it; sign-off's function checks of both levels at 4 threads and a local CI run shared the machine for part of its partition half. Against the run on ``9e48197`` below it adds the coefficient store's hold of a replacement while its channel's set is part moved (``7de66ab``), the partition's closure rounds keeping the database's clock layers (``a43b10e``), the top built with its clock on Metal4 and Metal5 and double spacing (``TOP_CLOCK_SPACING`` = 1, on by default from ``a18bcd7``), and the top's die widened to 4,872.48 um by 80.16 um side margins (``8624dba``). Its partition is partition-49 and its top top-36.

.. code-block:: text

   SIGNOFF FAIL tcf_partition (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  pending/slew/*: nothing fails under the pending row tcf_partition:clocks:slew/*: remove the row
   SIGNOFF FAIL adare_tcf (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING PASS: no negative slack at the slow corner
   FLAT TIMING FAIL: negative slack at the fast corner
   IDLE POWER PASS adare_tcf: idle standard-cell power is 8.84 % of full load, at most 15 %
   sign-off steps failed: signoff-partition clock-report signoff-top flat-timing

The partition's clock pin slew, open since the Release 1.1 run, now reads 129.94 ps at typical with no pin over 150 ps; partition-46 read 215.73 ps there. Two things changed under the tree at once: clock nets above the leaf buffers that a round routes again now stay on Metal4 and Metal5, and the coefficient store's new logic moved the placement. Which of them brought the slew down was not isolated. Sign-off failed the partition's ``clocks`` check only on its pending row, which had nothing left to cover, and the top's ``levels`` only because the partition's run was not a pass. The row was removed (commit ``bfa0ad6``) and sign-off was run again on the same databases in the run's clone (below).

Two of the project's own steps failed:

- ``flat-timing``: the slow corner passes (setup +0.091 ns in the ``filt`` group, hold +0.153 ns), and the fast corner misses hold by 0.005 ns from ``scan_in[32]`` to ``gen_suppress[0].u_zero_suppress/gen_channel[2].sample_q[4]/SCD``, a path inside the top whose scan input is timed in mission mode against a 0.5 ns budget. Sign-off of the top alone reads +0.030 ns of hold at the fast corner. The constraints take a port's budget from the register nearest the mean clock arrival. Sign-off of the top picks a top register; the flat run picks one nearest the mean over both levels' 31,740 registers, which the partitions' registers set, and the top's registers arrive 0.154 ns after that mean at the slow corner (the clock report below), so top-only port paths read tighter flat. Every path between the levels passes at both corners.
- ``clock-report``: the partition's half misses only the spread, 0.368 ns against 0.3 ns (registers 2.057 to 2.425 ns, slew 0.130 ns). The top's half misses the registers' mean, 3.706 ns against the partitions' registers' 3.552 ns (0.154 ns after, at most 0.15), the core root gate's branch (0.157 ns after) and the spread, 0.347 ns against 0.3 ns. The latest register, both derandomizer leads (0.320 and 0.393 ns) and the slew (0.108 ns) are met. The top's tree is sized to the partition's measured insertion (2.240 ns), and with the clock on Metal4 and Metal5 it lands 4 ps over the mean's bound.

Every other step passed: ``reset-xcheck`` at both levels, ``idle-check`` (0 failed), ``prove-bus``, ``reset-tests`` 11 of 11, ``wake-tests`` 9 of 9, the partition's floorplan check and its case, the top's floorplan check (aspect ratio 2.414:1 against 2.5 within 0.1) and its eleven cases, the scan trace and shift of the partition (8 chains, 6,899 flops, longest 863) and of the top (39 chains, 31,973 flops, longest 863, 1,758 cycles) with their cases, the clock report's tree, diode and top cases, both idle runs, the off-grid check, the hand-off views with the census of all eleven netlists, ``idle-power`` and ``power-groups``. ``make swap-race`` and its case came after the commit that the run built; they ran on the same RTL in the local CI run on ``5547430`` and passed.

Sign-off again on the run's databases, in its clone at commit ``bfa0ad6`` (the pending row removed; RTL, scripts and databases as built), ``make signoff-partition`` and then ``make signoff-top`` at 12 jobs, 19:01 to 19:33:

.. code-block:: text

   SIGNOFF PASS tcf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adare_tcf: 30 passed; not applicable: frozen, rebuilt, faults, record

``runs/signoff.csv`` as this second sign-off wrote it is the same, line for line, as the file that the run itself wrote.

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv`` as the second sign-off wrote it)
     - tcf_partition (partition-49)
     - adare_tcf (top-36)
   * - setup slack, slow corner (ns)
     - +0.104
     - +0.113
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.030
   * - cells after synthesis
     - 41,435
     - 21,921
   * - placed standard cells (sign-off's count)
     - 50,426
     - 29,759
   * - standard-cell area (um2)
     - 832,403
     - 509,393
   * - wire length (m)
     - 4.18
     - 3.33
   * - power at full load (mW, sign-off's workload run, typical)
     - 23.14
     - 101.41 (each partition counted at its own figure)
   * - idle (``make idle-power``)
     - 1.752 of 23 mW
     - 8.872 of 100.3 mW in standard cells, 8.84%
   * - IR drop
     - 1.116 mV (0.093%)
     - 1.338 mV (0.112%)
   * - clock pin slew, typical
     - 129.94 ps
     - 108 ps (``make clock-report``)

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - partition placement to global route
     - no overflow, 42.4% of the resources; -0.09 ns after repair at global route
   * - partition detailed route
     - 32 min to 0 violations; the routed base read -0.75 ns in the flow's final report (partition-46: -1.365 ns)
   * - partition rounds
     - ``partition-eco`` -0.751 ns read, -0.54 ns in its final report, 31 hold buffers; ``partition-sizing`` read -1.135 ns on sign-off's extraction, sized to -0.236 ns; ``partition-eco-final`` read -0.223 ns, sized to +0.050 ns with 5 slow stages and 6 overloaded drivers buffered, 18 hold buffers; sign-off then read +0.104 ns
   * - top placement and tree
     - the floorplan check passes every rule on the placed top, the packer's centre and the FIFO write side included
   * - top global route
     - no overflow, 27.1% of the resources; -0.04 ns after repair
   * - top detailed route
     - 18 min to 0 violations; the routed base read -0.87 ns in the flow's final report
   * - ``top-eco``
     - -1.337 ns on sign-off's extraction of the base (top-35: -1.270 ns); 23 buffers, 9 chained rebuffers removed, 13 hold buffers, the global route closed after each repair step; 430 new or resized cells
   * - ``top-sizing``
     - read -0.596 ns, sized to -0.426 ns, 6 slow stages buffered
   * - ``top-resizing``
     - read +0.039 ns, sized to +0.046 ns, 1 slow stage buffered
   * - ``top-eco-final``
     - read +0.053 ns, 3 slow stages buffered; sign-off then read +0.113 ns

The coefficient store's hold adds a compare of the coefficient path's index to each channel's active-set gate enable. The partition's last round buffered five slow stages on that path (``u_coef_store`` gates and ``u_adapt/u_lane_control/coef_index[2]``), and sign-off reads it with slack. No earlier layout needs a metal or ECO patch of its own: this is a new run from the RTL.

Release 1.2 run on commit 9e48197
---------------------------------

``make signoff`` on a clean clone of commit ``9e48197``, with an empty build folder and the locked limits beside the clone, started 23:29 and ended 03:12 (3 h 44 min), at 8 threads for every flow run and 7 for the checks beside it; trials at 2 to 4 threads shared the machine for most of the run. Against the run on ``990434e`` below it adds the packer's shared logic and the frame counter in a fence at the strip's middle (``9a0607f``), the launching register's own stage counted among the slow stages (``980f5eb``), and the top's first round routing globally after each repair step (``9e48197``). A start on ``a519208`` at 23:13 was stopped by hand at 23:29, in the partition's global route, once the top's GRT-0228 had been reproduced and avoided on the run on ``990434e``'s databases (see that run below). The top of this run is top-35; its partition is partition-46 again.

.. code-block:: text

   SIGNOFF OPEN tcf_partition (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN adare_tcf (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING FAIL: negative slack at the slow corner
   FLAT TIMING PASS: no negative slack at the fast corner
   IDLE POWER PASS adare_tcf: idle standard-cell power is 9.04 % of full load, at most 15 %
   sign-off steps failed: check-floorplan-top clock-report flat-timing

Both levels finished, and every check of sign-off passed at both levels apart from the partition's clock pin slew (215.73 ps at typical at 32 of 6,899 pins, its pending row); the top's ``levels`` is open only because the partition is. Three of the project's own steps failed:

- ``check-floorplan-top``: its rule for the packer's centre still held the earlier plan (within 300 um west of the derandomizer), and 208 of the packer's 439 central cells stood at the strip's middle, where the fence of ``9a0607f`` puts them. The check and the specification's floorplan now hold the FIFO write side beside the macros and the packer's central registers within 300 um of the core's middle (commit ``6ac1ab1``); run on this run's placed top afterwards, every rule passes, and each of the eleven top cases, among them a new one with the packer's centre moved 1,000 um east, fails.
- ``flat-timing``: -0.009 ns of setup at the slow corner, from ``u_partition0/u_output_align/filt_valid`` to ``gen_suppress[0].u_zero_suppress/gen_channel[5].above`` in the column above it (the ``filt`` group); every other group and the fast corner pass (slow hold +0.098 ns; fast setup and hold pass). Top-33, the same top placement with the first round in one incremental session, read +0.026 ns there, and top-34 with the clock on its own layers +0.069 ns.
- ``clock-report``: the partition's half misses spread (0.412 ns) and clock pin slew (0.216 ns), as before. The top's half misses five targets: its registers' mean 4.027 ns is 0.172 ns after the partitions' registers' mean (3.856 ns), the latest register at 4.156 ns is over the latest partition pin plus 2.5 ns (4.131 ns), the spread is 0.497 ns, the main branch's mean is 0.183 ns after the partitions', and ``u_derand_lo``'s lead is 0.213 ns. Top-34 (``runs/top31.rst``) met the first, second and fourth of these with the clock on Metal4 and Metal5 and double spacing, which is on by default from commit ``a18bcd7``, after this run started.

Every other step passed: ``reset-xcheck`` at both levels, ``idle-check`` (0 failed), ``prove-bus``, ``reset-tests`` 11 of 11, ``wake-tests`` 9 of 9, the partition's floorplan check and its case, the scan trace and shift of the partition (8 chains, 6,899 flops, longest 863) and of the top (39 chains, 31,973 flops, longest 863, 1,758 cycles) with their cases, the clock report's tree case and its top case, the top's floorplan cases, both idle runs, the off-grid check, the hand-off views with the census of all eleven netlists, ``idle-power`` and ``power-groups``.

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv`` as this run wrote it)
     - tcf_partition (partition-46)
     - adare_tcf (top-35)
   * - setup slack, slow corner (ns)
     - +0.128
     - +0.155
   * - hold slack, fast corner (ns)
     - +0.007
     - +0.023
   * - cells after synthesis
     - 41,648
     - 21,921
   * - standard-cell area (um2)
     - 822,986
     - 508,751
   * - wire length (m)
     - 3.69
     - 3.25
   * - power at full load (mW, sign-off's workload run, typical)
     - 22.22
     - 98.12 (each partition counted at 22.22)
   * - idle run (mW)
     - 1.677
     - 90.955 with each partition at its full-load figure; ``make idle-power``: 8.772 of 97.02 mW in standard cells, 9.04%
   * - IR drop
     - 0.88 mV (0.07%)
     - 0.81 mV on ``VDD`` (0.068%), 0.53 mV on ``VSS``

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - partition
     - partition-46 again, with the same rounds and figures as the runs on ``db4dc81`` and ``990434e`` (setup +0.12782 ns, hold +0.007287 ns in ``runs/signoff.csv``); mean register insertion 2.266 ns at slow
   * - top placement and tree
     - the packer's centre fence at the strip's middle; +0.003 ns after the repair after the tree (126 buffers, 377 cells resized)
   * - top global route
     - no overflow, 30.3% of the resources; +0.005 ns after repair
   * - top detailed route
     - 14 min to 0 violations; the routed base read -0.79 ns in the flow's final report
   * - ``top-eco``
     - -1.270 ns on sign-off's extraction of the base, as top-33's; 67 buffers, no chained rebuffers, 36 hold buffers, with the global route closed after each of the four repair steps; 269 new or resized cells
   * - ``top-sizing``
     - read -0.391 ns, sized to -0.060 ns, 5 slow stages buffered
   * - ``top-resizing``
     - read +0.019 ns, sized to +0.062 ns, no stage to buffer
   * - ``top-eco-final``
     - read +0.040 ns, 3 slow stages buffered; sign-off then read +0.155 ns


Release 1.2 run on commit 990434e
---------------------------------

``make signoff`` on a clean clone of commit ``990434e``, with an empty build folder and the locked limits beside the clone, started 16:30 and ended 19:44 (3 h 15 min), at 8 threads for every flow run and 7 for the checks beside it; for most of its partition half, trials at 4 to 8 threads shared the machine. Against the stopped run on ``db4dc81`` below, it adds the retimed stop logic, antenna repair after detailed routing at the top, the top's tree with a tie cell for each load of a tie net after the gate clones, and the top's rounds with slow stages buffered in each sizing round and a second sizing round (``top-resizing``). Two earlier starts the same afternoon were stopped by hand, one on ``0d8ece1`` (14:40 to 16:13) and one on ``d0fcfeb`` (16:13 to 16:30), each still in its partition half, when a trial of the top (top-31, ``runs/top31.rst``) showed that its rounds as they stood would miss setup by 0.35 ns and that one tie net missed the slew limit.

The command failed in the top's first round. ``top-eco`` repaired the routed base from -2.766 ns on sign-off's extraction to -0.884 ns on its own estimate (382 buffers inserted, 424 cells resized, 64 chained rebuffers removed), and then its incremental global route stopped:

.. code-block:: text

   eco: 677 new or resized cells
   eco: 1155 nets routed again
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (108, 249) usage=65535 limit=3400
   SIGNOFF OPEN tcf_partition (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

A usage of 65535 is an edge count that went below zero in the router's incremental update, a kind of fault the router's project has mended before (OpenROAD pull requests 2640 and 4864); its cause here was not traced. Top-31's and top-33's first rounds, with the same script, passed that step (4 and 0 chained rebuffers removed, against 64 here); whether the removals are the cause was not tried at the time. The round was run again by hand on this run's databases (its routed base and sign-off's extraction of it), with the script as it stood and three changes, one at a time:

.. list-table::
   :header-rows: 1

   * - Round on this run's top base
     - Threads
     - Result
   * - as in the run
     - 4
     - GRT-0228 at the same edge (108, 249), after the same repair (382 buffers, 64 chained rebuffers removed)
   * - chained rebuffers left in
     - 4
     - GRT-0228 at the same edge
   * - the four clock nets' non-default rules (``CTS_NDR_0`` and ``CTS_NDR_1`` on ``apb_clk``, ``link_clk`` and their first tree nets) taken off before the global route
     - 2
     - GRT-0228 at the same edge
   * - the incremental global route closed and opened again after ``repair_design``, setup repair, the chain removal and hold repair
     - 4
     - routed through: -0.882 ns after setup repair on the round's estimate, 667 new or resized cells, 1,131 nets routed again, detailed route to 0 violations, 7 antenna nets mended in two passes to 0

On this database the fault goes with keeping every repair step's nets in one incremental session, and not with the chain removal or the tree's rules; which step's nets bring the count below zero was not traced. The top's rounds now route globally after each repair step (``ECO_ROUTE_EACH_STEP``, commit ``9e48197``), and the partition's rounds, which have not met the fault, keep one session. No step after the top's first round ran: the top's sign-off and idle run, flat timing, the hand-off views, the top's floorplan and scan checks, the clock report, the off-grid check, the block's idle power and the power groups.

The partition half ran to the end and gave partition-46 again, byte for byte in every figure that ``runs/signoff.csv`` holds (the file this run wrote equals the one of the run on ``db4dc81``), with the same rounds (-1.365 ns at the base, -0.239, -1.174, -0.118, -0.105 and +0.153 ns, 19 and 6 hold buffers) and the partition's mean register insertion of 2.266 ns. ``tcf_partition`` is SIGNOFF OPEN with 28 checks passing: ``clocks`` is open on clock pin slew (215.73 ps at typical at 32 of 6,899 pins, the pending row), and ``electrical`` now passes. Every check before layout passed (``reset-xcheck`` at both levels, ``idle-check`` with 0 failed, ``prove-bus``, ``reset-tests`` 11 of 11, ``wake-tests`` 9 of 9), as did the partition's floorplan check and its case, the scan trace and shift (8 chains, 6,899 flops, longest 863) and its cases, the clock report's tree case and the partition's idle power run (1.677 mW with its macros).

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - top placement and tree
     - fences as in top-31; 118 ``tiehi`` and 453 ``tielo`` cells placed again after the clones
   * - top global route
     - 3 units of overflow left by the first route and allowed; setup +0.003 ns and hold -0.022 ns after repair on the flow's estimates
   * - top detailed route
     - 15 min to 0 violations; the routed base read -2.05 ns in the flow's final report
   * - ``top-eco``
     - -2.766 ns on sign-off's extraction of the base, -0.884 ns after repair on its own estimate, then GRT-0228 (above)


Release 1.2 run on commit db4dc81 (stopped)
-------------------------------------------

``make signoff`` on a clean clone of commit ``db4dc81``, with an empty build folder and the locked limits beside the clone, started 08:27, at 8 threads for every flow run and 7 for the checks beside it. It was stopped at 11:18, during the top's global-route repair, and did not reach the top's layout, so only the checks before layout and the partition's half ran to the end. The partition of this run is partition-46 and the top is top-27. A first start on commit ``df045f4`` at 07:49 was stopped at 08:27, with the partition in detailed routing, once a trial of the top's flow on partition-45's views (top-28) had stopped in the tree script: the check that ``core_clk`` drives exactly two root gates, written for the partition, also ran at the top (fixed in ``db4dc81``). Against the Release 1.1 run it builds the revised RTL with the root gates and the stop rule, on one library for every step, with the buffer at the partition's clock port, the trunk's buffers 450 um apart, wide leaves held to 0.13 ns, each round's port budgets counted on its own extraction with hold repaired in the last partition round, the fences' members in name order, and the top's tree set by the partition's measured insertion.

.. code-block:: text

   SIGNOFF FAIL tcf_partition (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   sign-off steps not reached: the top's layout and every step that reads it

``electrical`` failed only because the pending row for the clock port's buffer had nothing left under it (the buffer is in); the row is removed. ``clocks`` failed on clock pin slew: 215.7 ps at typical against 150 ps, at 32 of 6,899 register clock pins.

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv`` as this run wrote it)
     - tcf_partition (partition-46)
   * - setup slack, slow corner (ns)
     - +0.128
   * - hold slack, fast corner (ns)
     - +0.007 (+0.032 in shift mode)
   * - outline (um)
     - 1,148.16 x 1,670.76
   * - standard-cell area (um2)
     - 822,986
   * - wire length (m)
     - 3.69
   * - power at full load (mW)
     - 22.22 (sign-off's power check, workload bench)
   * - timed endpoints
     - 42,812
   * - clock latency and skew (ns), clock pin slew (ps)
     - 2.214, 0.414, 215.7
   * - IR drop
     - 0.88 mV (0.07%)
   * - cells after synthesis
     - 41,648
   * - mutants
     - 28 of 30 (all), 18 of 20 (control)

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - partition placement
     - byte-identical to partition-45's from synthesis through detailed placement (HPWL 2,954,114 um); utilization 49.6% after global placement (``make check-floorplan``)
   * - partition tree
     - trunk of 3 buffers over 833 um, 519 gates, 208 leaves split and 19 over their limit; latest register 2.369 ns after the tree
   * - partition global and detailed route
     - no overflow, 37.7% of the resources; setup -0.01 ns after repair at global route; detailed route 45 min to 0 violations, then 3 antenna nets mended; the base read -1.365 ns in the flow's final report
   * - partition rounds
     - ``partition-eco`` repaired on fresh global routes (-0.239 ns before repair, 658 cells changed, 19 hold buffers); ``partition-sizing`` read -1.174 ns on sign-off's extraction and sized to -0.118 ns; ``partition-eco-final`` read -0.105 ns and -0.038 ns of hold, sized to +0.153 ns, inserted 6 hold buffers to +0.030 ns and buffered 2 drivers over their capacitance limit. Each round counted 14 to 30 leaf buffers over 0.21 ns at the slow corner and left them as built
   * - partition's mean register insertion at slow (clock report on the routed partition, for the top's tree)
     - 2.266 ns
   * - top
     - synthesis, placement and tree done; global-route repair at -2.43 ns on 540 endpoints in the packer after 2,100 passes when the run was stopped, on paths from the bridge's RUN copy through the stop logic (below)

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``reset-xcheck``, ``idle-check``, ``prove-bus``, ``reset-tests``, ``wake-tests``
     - pass
   * - ``check-floorplan``, ``check-floorplan-case``
     - pass; the failing case fails
   * - ``signoff-partition``
     - FAIL: clock pin slew and the stale pending row (above); setup, hold, slew, capacitance, DRC, LVS, antenna, IR drop, equivalence, gate-level simulation, coverage (branches 97.9%) and mutants pass
   * - ``signoff-partition-idle``
     - pass (power only)
   * - ``scan-check-routed``, ``scan-shift``, ``scan-shift-case``
     - pass: 8 chains and 6,899 flops, longest 863; the failing cases fail
   * - ``clock-report-tree-case``
     - pass (the broken tree is caught)
   * - partition half of ``make clock-report`` (run by the Makefile for the top's tree, flow extraction)
     - registers 2.086 to 2.499 ns (insertion met), spread 0.412 ns and clock pin slew 0.216 ns at typical (both missed), macro leads 0.303 to 0.366 ns, one buffer between the pin and the root gates
   * - partition half of ``make power-groups``, run by hand on this run's databases and sign-off's power tables
     - 1.674 of 22.079 mW in standard cells, 7.6% (table in ``runs/idle_power.rst``); ``scripts/idle_power.py`` on the partition's two sign-off reports: IDLE POWER PASS tcf_partition, 7.58%
   * - top's layout, ``signoff-top``, ``signoff-top-idle``, ``flat-timing``, ``handoff``, ``check-floorplan-top``, ``scan-shift-top``, ``clock-report``, ``offgrid-check``, ``idle-power``, ``power-groups``
     - not run (stopped)

The top's stop path
~~~~~~~~~~~~~~~~~~~

The stop rule for open clusters (specification, RTL freeze) added ``restarting = stopped && run`` to the packer, and every zero-suppression column gates its plan decision with it. The bridge's RUN copy at the strip's west end therefore reaches each column's plan logic and, through the columns' plan outputs, the packer's pick logic in the same cycle: a round trip packer, column, packer across the 4.7 mm strip. top-28, on partition-45's views from global route, read -10.49 ns after the tree (before repair) and stayed at -1.95 ns in repair at global route; in this run top-27 was at -2.43 ns when stopped. The top of the previous RTL (top-26, before the stop rule) read -0.27 ns at global route. The columns must read the restart flag from a register of their own. After the run, each column registers the flag from a value that the packer forms before the edge, and the packer keeps its own copy of ``RUN``, with every cycle unchanged (``make stop-equivalence``: four runs of 400,000 cycles with random stops, restarts and resets, no mismatch against the logic it replaces; four broken copies fail). Top-30, that RTL on partition-46's views (commit ``1a34e2e``, 8 threads, ``PARTITION_CLOCK_INSERTION`` 2.266 ns), read -0.720 ns on 100 endpoints before repair at global route and +0.018 ns after it, with hold repaired to +0.004 ns. Its first global route left 5 units of overflow (Metal3 and Metal5); the incremental route after ``repair_design`` stopped on it (GRT-0232) until every global route of the step was allowed its overflow (``flow/common/allow_congestion.tcl``), and the run then stopped on it again in the antenna repair's own incremental route, so top-30 has no database after global route. The release run's own top-27 did not reach that step.

Release 1.1 run
---------------

``make signoff`` on a clean clone of commit ``472e72b``, with an empty build folder and the locked limits beside the clone, started 15:44 and ended 19:10 (3 h 26 min) on the 15-core machine: every flow run at 8 threads, the checks beside a flow run at 7; for its first 65 minutes an experiment at 6 threads shared the machine. The partition of this run is partition-41 and the top is top-25. Against the Release 1.0 run it adds the removal of rebuffer chains after each round's setup repair (``flow/common/rebuffer_chains.tcl``), the double-spacing rule on the partition's tree above the gates (``flow/tcf_partition/pre_global_route.tcl``) and the top's tree set for the faster partition (``PARTITION_CLOCK_INSERTION`` 2.029 ns). The command ends in failure, because two of the project's own steps fail (below); both levels pass ``signoff run`` in full, and flat timing now passes.

.. code-block:: text

   SIGNOFF PASS tcf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adare_tcf: 30 passed; not applicable: frozen, rebuilt, faults, record
   sign-off steps failed:
   clock-report
   idle-power

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv`` as this run wrote it)
     - tcf_partition (partition-41)
     - adare_tcf (top-25)
   * - setup slack, slow corner (ns)
     - +0.157
     - +0.196
   * - hold slack, fast corner (ns)
     - +0.033
     - +0.037
   * - outline (um)
     - 1,148.16 x 1,670.76
     - 4,752.48 x 2,018.52 (9.593 mm2)
   * - standard-cell area (um2)
     - 822,780
     - 506,236
   * - wire length (m)
     - 4.10
     - 3.33
   * - power at full load (mW)
     - 22.58
     - 99.49 (the four partitions by their views, and 18 macros)
   * - timed endpoints
     - 42,938
     - 27,844
   * - mutants
     - 28 of 30 (all), 18 of 20 (control)
     - 26 of 30 (survivors 5, 9, 10, 20)

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - partition placement
     - HPWL 3,283,094 um after detailed placement (Release 1.0: 3,283,182)
   * - partition global and detailed route
     - no overflow, 41.7% of the resources (Metal4 55.2%); detailed route 1,488 s to 0 violations (Release 1.0: 742 s), then antenna rounds
   * - partition rounds, on sign-off's extraction
     - ``partition-sizing`` read -1.184 ns and sized to -0.078 ns; ``partition-eco-final`` read -0.177 ns, sized to +0.030 ns and buffered three capture registers over their capacitance limit; clock buffers made one size larger: 36, 29, 2
   * - top rounds, on sign-off's extraction
     - -2.264 ns after the base run; ``top-eco`` removed 1 rebuffer in series and reached +0.103 ns on its estimate; ``top-sizing`` read -0.801 ns and sized to +0.044 ns; ``top-eco-final`` read -0.017 ns, sized to +0.068 ns and buffered 3 slow stages; sign-off then read +0.196 ns (Release 1.0: +0.022 ns)

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``reset-xcheck``, ``idle-check``, ``prove-bus``
     - pass
   * - ``scan-check-routed``, ``scan-shift``, ``scan-shift-case``, ``scan-shift-top``
     - pass: 8 chains and 6,895 flops in the partition, 39 chains and 31,932 flops in the top, longest 862; the failing cases fail
   * - ``clock-report-tree-case``, ``offgrid-check``
     - pass
   * - ``handoff``
     - pass; the census passes on all ten netlists
   * - ``flat-timing``
     - pass. Slow corner: setup +0.004 ns (inside partition 2, from ``u_capture/frame_spacing[2]`` to the enable of a coefficient-store gate clone, with the top's tree driving the partition's clock pin), hold +0.103 ns, ADC inputs +1.629 / +0.265 ns, filtered samples +0.043 / +0.549 ns. Fast corner: setup +2.759 ns, hold +0.020 ns, ADC inputs hold +0.051 ns
   * - ``clock-report``
     - FAIL. Partition-41: registers 1.827 to 2.207 ns (bound 2.5 ns, met; partition-39: 2.201 to 2.591), spread 0.380 ns against 0.3, 61 ``buf_8`` leaf buffers below gates, clock pin slew 127 ps at typical, macro leads 0.373 to 0.425 ns. Top-25, with this commit's report: registers 3.212 to 3.744 ns, spread 0.532 ns, derandomizer leads -0.858 and -0.669 ns, and the partition's 2.5 ns bound applied to the top. The report as corrected after this run (commit ``688bf6d``: top's registers held to the partitions' registers, leads from port A alone), run by hand on the same databases with the partition's mean of 2.023 ns: top mean 3.514 ns against the partitions' registers' 3.590 ns (met), latest 3.744 ns against 4.090 ns (met), spread 0.532 ns (missed), derandomizer leads 0.383 and 0.572 ns (the second missed)
   * - ``idle-power``
     - FAIL: 27.92 mW idle against 98.28 mW at full load in standard cells, 28.4% against 15% (Release 1.0: 29.8%); the partition alone 5.717 of 22.44 mW (25.5%), the top's own cells 5.054 of 8.524 mW

Top-25 was built without the top's own tree spacing (commit ``4db57f6``, after this run, and off by default since; ``runs/clock_trees_routed.rst``, top-24). Pictures of this run: ``partition_routed.png`` and ``top_routed.png`` (``make partition-image`` and ``make top-image`` with ``IMAGE_STAGE=6_final``).

Release 1.0 run
---------------

``make signoff`` on a clean clone of commit ``89fdf33``, with an empty build folder, started 10:12 and ended 12:54 (2 h 42 min) on the 15-core machine: every flow run at 8 threads, the checks beside a flow run at 7. The partition of this run is partition-39 and the top is top-22. The command ends in failure, because three of the project's own steps fail (below); both levels pass ``signoff run`` in full.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS tcf_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adare_tcf: 30 passed; not applicable: frozen, rebuilt, faults, record
   sign-off steps failed:
   clock-report
   idle-power
   flat-timing

The partition's lock check is not applicable because its sign-off ran before the clone had the locked limits beside it; the top's lock check passes on the same clone. The figures below are from ``runs/signoff.csv`` as this run wrote it.

.. list-table::
   :header-rows: 1

   * - Figure
     - tcf_partition (partition-39)
     - adare_tcf (top-22)
   * - setup slack, slow corner (ns)
     - +0.175
     - +0.022
   * - hold slack, fast corner (ns)
     - +0.034
     - +0.043
   * - outline (um)
     - 1,148.16 x 1,670.76
     - 4,752.48 x 2,018.52 (9.593 mm2)
   * - standard-cell area (um2)
     - 822,484
     - 505,486
   * - wire length (m)
     - 4.09
     - 3.33
   * - power at full load (mW)
     - 23.05
     - 101.34 (the four partitions by their views, and 18 macros)
   * - timed endpoints
     - 42,938
     - 27,847
   * - mutants killed
     - 93.3%
     - 86.7% (26 of 30; survivors 5, 9, 10, 20)

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - partition placement
     - utilization 49.5% after global placement (``make check-floorplan``); HPWL 3,283,182 um after detailed placement
   * - partition global route
     - no overflow, 42.0% of the resources on the placement (``make partition-congestion``)
   * - partition rounds
     - ``partition-eco``, ``partition-sizing``, ``partition-eco-final``: on sign-off's extraction the last round read -0.158 ns before and +0.093 ns after sizing, buffered one slow stage (0.817 ns) and one capture register over its capacitance limit
   * - top rounds
     - on sign-off's extraction: -2.473 ns after the base run, -1.093 ns after ``top-eco``, -0.165 ns after sizing in ``top-sizing``, -0.280 ns read and -0.061 ns after sizing in ``top-eco-final`` (no stage over 0.8 ns); sign-off then read +0.022 ns

The partition's placement is not bit-identical to partition-38's at the same thread count (HPWL 3,283,182 against 3,283,105 um after detailed placement, from the same netlist and routability loop), so each run of ``make signoff`` builds a slightly different partition; this run's closed by the same rounds.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``reset-xcheck``, ``idle-check``, ``prove-bus``
     - pass
   * - ``scan-check-routed``, ``scan-shift``, ``scan-shift-case``, ``scan-shift-top``
     - pass: 8 chains and 6,895 flops in the partition, 39 chains and 31,932 flops in the top, longest 862; the failing cases fail
   * - ``clock-report-tree-case``, ``offgrid-check``
     - pass
   * - ``handoff``
     - pass; the census passes on all ten netlists
   * - ``flat-timing``
     - FAIL at the slow corner: setup -0.052 ns on a path inside the top's zero suppression (``gen_suppress[0]``, ``above`` to ``post_left[0]``) through a chain of 49 ``rebuffer`` cells (about 5 ns) that the top's first round (``top-eco``) added and the later sizing rounds kept, with the launch clock 0.55 ns later than the capture clock, timed with the kit's Liberty (sign-off, with the flow scripts' copy, reads the top at +0.022 ns); hold +0.118 ns. The fast corner passes (setup +2.716 ns, hold +0.017 ns, ADC inputs +0.057 ns)
   * - ``clock-report``
     - FAIL: partition insertion 2.201 to 2.591 ns against 2.5 ns, register spread 0.391 ns against 0.3 ns, and 58 ``buf_8`` leaf buffers below gates (the ECO rounds make a clock buffer one size larger where its slew exceeds 0.21 ns at the slow corner); clock pin slew 128 ps at typical. The recipe stopped after the partition's report; run again by hand, the top's registers read 3.631 to 4.106 ns (mean 3.914 ns, spread 0.475 ns)
   * - ``idle-power``
     - FAIL: the step ran before the top's full-load sign-off report existed (the two streams of the top's checks raced; fixed in the Makefile after this run). Run again by hand on the same reports: 29.85 mW idle against 100.1 mW at full load in standard cells, 29.8% against 15%; the partition alone 6.2 of 22.9 mW (27.1%)

Pictures
~~~~~~~~

Partition-39 after placement (``make partition-image IMAGE_STAGE=3_place``) and the global router's usage on that placement (``make partition-congestion``):

.. image:: partition39_placed.png

.. image:: partition39_congestion.png

Both levels of this run after routing and their closure rounds were drawn into ``partition_routed.png`` and ``top_routed.png``, which now hold the Release 1.1 run's (``make partition-image`` and ``make top-image`` with ``IMAGE_STAGE=6_final``).
