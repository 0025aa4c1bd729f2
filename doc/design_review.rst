Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named as in ``designs/tcf_partition.json`` and ``designs/adare_tcf.json``. A row whose cover is not yet run says so.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - A track crosses channels 9 to 11. If channel 9's cluster holds the FIFO write stream for ten frames, channels 10 and 11 produce 20 samples with nowhere to wait, and a pointer published only at cluster end jumps (5 to 16 can be sampled as 21).
     - Channel-tagged words interleave. Clusters are capped at 16 samples and admitted by reserving 17 words. The write pointer moves one entry a cycle in Gray code.
     - top bench ``test=overlap``, word by word against the model
   * - O2
     - serious
     - Acquisition stops, the snapshot gate closes, and a register read of A0 gets no clock edge. A pass running at the stop freezes. A frame inside the cascade leaves only on restart.
     - The adaptation gate stays open while a pass, a swap or a snapshot access is pending, plus the read latency. The datapath gate closes only after the last frame has left.
     - partition bench ``test=stop_march`` (stop mid-pass and mid-frame, then a march); idle power from top ``test=idle``
   * - O3
     - serious
     - With six lanes, pass 0 ends, the write bank is full, and the swap rule swaps before pass 1 replays channels 6 and 7, so the ring overwrites B1 under the lanes.
     - Banks swap only when no recalibration is in progress.
     - partition bench ``test=recal`` (the shipped six lanes; banks frozen during pass 1)
   * - O4
     - moderate
     - A lone pulse 20 frames after a swap freezes a window whose first samples are from the previous window or from power-up. After a timeout swap, quiet channels are adapted on baseline noise.
     - The bank count rule (17 frames written before the edge) and per-channel valid flags; passes store only valid channels.
     - partition bench ``test=windows``
   * - O5
     - moderate
     - The receiver drops ``link_ready`` while D5 is presented, the block acts on a registered copy of ready, moves to D6, and D5 is lost.
     - A word moves only at an edge where ``link_valid`` and ``link_ready`` are both high at the pins.
     - top bench ``test=backpressure`` with random ``link_ready`` and a stream checker

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - With a toggle handshake and both toggles at 1, a core reset alone clears the acknowledge and the APB side completes a write that never executes. An APB reset alone makes the core execute a phantom access.
     - Four-phase level handshake. The core reset is synchronized into the APB domain, and every bridge access during a core reset ends with ``apb_pslverr``.
     - top bench ``test=apb_reset``; ``test=bridge_sweep`` of ``scripts/reset_tests.sh`` (each reset falling in each ``core_clk`` cycle of the handshake)
   * - L2
     - serious
     - A link reset alone with write pointer 300 and read pointer 290 resends entries 0 to 289. At 700 and 690 the writer sees 700 words and overwrites. A write-side reset drops six Gray bits at once into the link synchronizer.
     - A reset of either side clears both pointers. Each reset is synchronized into the other domain, and the other side is held until both have seen it. Open clusters are dropped and counted.
     - top bench ``test=stream_reset``; ``test=fifo_sweep`` and ``test=reset_first_cycle`` of ``scripts/reset_tests.sh``
   * - L3
     - serious
     - Same case as O2.
     - As O2.
     - As O2.
   * - L4
     - serious
     - With 505 of 512 entries used, a 17-word cluster starts and is cut after 7 words. A channel stuck above threshold opens a cluster that never closes.
     - As O1. The 16-sample cap also ends a stuck cluster, and its continuation is admitted as a new cluster.
     - top bench ``test=backpressure`` (``link_ready`` low until refusal, one channel held above threshold)
   * - L5
     - serious
     - A pole at 0.990 with a large early-tail regressor and step shift 6 moves 375 LSB a sample and wraps to -0.976 in three samples. A saturating format can reach 1.0 and ring.
     - Coefficients are clamped to 0 to 32704, a channel that reaches a bound is reported in ``BOUND`` and not stored, and only valid windows are stored.
     - partition bench ``test=bound``; model and RTL agree bit for bit
   * - L6
     - moderate
     - With y = 32767, x = -32768 and p = z = 0.99, the history term is 64,880. Stored saturated at section width it turns y(n+1) = 32,112 into -1.
     - History terms are 18 bits and never saturated. Only the section sum saturates, and the model does the same.
     - partition bench ``test=fullscale``
   * - L7
     - serious
     - A core reset that falls in the ``apb_clk`` cycle before the APB side takes a read's response clears the response to 0, while the acknowledge and the core's state are still in the APB side's two-flop synchronizer. Checked one cycle later, the read completed without an error and returned 0 (7 of 84 steps of the bridge reset sweep).
     - The APB side checks for three cycles after taking the response that the acknowledge is still seen and the core is out of reset, which covers the synchronizer's latency with a late first stage, and ends the access with ``apb_pslverr`` otherwise.
     - ``test=bridge_sweep +reset=core`` of ``scripts/reset_tests.sh``, which failed before the fix

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - About 3,900 flops at 63.5 um2 plus ten multipliers and the load muxes need about 22 um2 a cell, so 19,000 cells need about 809,000 um2 at 52%, more than a 900 x 1,250 um partition offers.
     - First cut at about 960 x 1,300 um. Register files load through clock gates. The outline is fixed from the placed area at RTL freeze.
     - first placement, ``scripts/check_floorplan.tcl``
   * - B2
     - serious
     - Four lanes and the pin-face registers need about 83,400 um2 against 53,000 um2 in a 150 um channel at 52%.
     - Channels hold only capture and write registers. The lanes sit south of the macros and in the side margins.
     - first placement: layout picture and congestion map
   * - B3
     - serious
     - About 4,060 partition flops cannot go into four chains of at most 1,000.
     - Six chains per partition, sized from the first synthesis.
     - scan chain count in ``scripts/check_floorplan.tcl``; shift simulation (not yet run)
   * - B4
     - moderate
     - 1,250 - 420 - 784 leaves 45 um for both end halos and the north registers, while the platform's default halo is 40 um.
     - Halos are set in the floorplan script (10 um at the short ends) and enter the height derivation.
     - ``scripts/check_floorplan.tcl`` in CI
   * - B5
     - moderate
     - A 6.2 ns stage ignores the 5% derate: (7.272 - 0.22 - 0.39) / 1.05 - 0.44 = 5.90 ns before skew.
     - Engine stages are budgeted at 5.8 ns of logic.
     - placed timing at the slow corner with scan flops, gates, derates and uncertainty
   * - B6
     - moderate
     - A parallel coefficient transfer between lanes and the store would put about 650 signals through a channel of about 625 vertical tracks.
     - Coefficients move over one 16-bit path, 48 cycles each way.
     - global route overflow at the first routed run (not yet run)

Findings of the specification review
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - moderate
     - Each channel's window starts at its own address, so the four lanes of a group cannot share one macro read per sample.
     - Each macro is read once per lane of its group in every 24-cycle sample period, each lane at its own address.
     - partition bench ``test=workload``
   * - S2
     - serious
     - All 32 channels can want new clusters in one frame, 4 words each, while the FIFO takes one word a cycle, 28 in a frame. Without a word budget, words of admitted clusters would be lost at the next frame.
     - Open clusters write first, and a new cluster is admitted only if the frame's remaining cycles cover its words. This keeps the number of open clusters at 28 or fewer.
     - top bench ``test=overlap`` and ``test=backpressure``
   * - S3
     - minor
     - A channel that crosses its threshold right after a cluster's post-samples would repeat them as pre-samples of the next cluster.
     - Pre-samples leave out frames that were part of an earlier cluster of the channel.
     - top bench ``test=overlap``
   * - S4
     - minor
     - The plan's pass of 6,144 cycles leaves no room for loading the lanes' starting coefficients and storing the results over the 16-bit path.
     - A pass is specified as a 48-cycle load, the 6,144-cycle replay that ``PASS_CYCLES`` records, and a 48-cycle store. A recalibration every few thousand frames makes the 96 cycles immaterial.
     - partition bench ``test=workload`` (``FIGURE adapt_pass_cycles``)
   * - S5
     - moderate
     - The reset synchronizers' scan bypass makes the raw reset reach flops directly in shift mode, which the crossing rules reject.
     - The reset crossing entry is limited to the functional mode, and shift mode has its own entry.
     - ``signoff run`` crossings (not yet run)

Findings of the first synthesis and placement
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The first synthesis gave 40,988 cells a partition at eight lanes and 35,882 at six, against the estimate of 19,000, and the 960 x 1,300 um first cut stopped global placement at 100.8% utilization.
     - Six lanes (nearest the estimate), two passes per recalibration. The partition and die outlines are derived again from the placed area at 52%.
     - ``runs/cells.rst``, ``runs/partition_outline.rst``, ``scripts/check_floorplan.tcl``
   * - P2
     - serious
     - With signals limited to Metal5, the global router treats Metal5 over the snapshot macros as blocked, because the layers below are obstructed and Metal5 is the top routing layer. North-south nets then crowd the channels, and global route overflows by 17,260.
     - TopMetal1 stays in the router's range under a routing obstruction over the whole partition, so Metal5 is usable over the macros and no signal reaches TopMetal1. The channels and margins are widened as the placed traffic requires.
     - ``runs/partition_routability.rst``, ``make partition-congestion``
   * - P3
     - serious
     - The ``core_rst_n`` input of a partition fans out to about 6,700 flops within a 4.0 ns port budget, and recovery fails by 2.2 ns after placement.
     - The partition re-times its reset through its own synchronizer at the clock pin and leaves reset two cycles after the pin rises.
     - partition bench ``test=reset`` (requests and ``adc_valid`` at the first three edges after the release); placed timing in ``runs/table.rst``
   * - P4
     - serious
     - The top register file spread along the 4.7 mm strip is read in one cycle, and the placed top misses by 7.8 ns.
     - The register file is split into a group above each partition, read in registered steps and merged in a final register. Resets and the link hold get a stage per column.
     - top bench ``test=registers``; placed timing in ``runs/table.rst``
   * - P5
     - serious
     - After the clock tree the partition's insertion delay is 3.1 to 3.9 ns, and the datapath gate at the clock pin is clocked 2.7 ns before the registers that drive its enable. The engine's busy flag, an OR over its token register, then reaches the root gates and every register-write clock gate through the register slave's refusal logic, and misses by up to 1.9 ns.
     - The engine registers its busy flag from the token's next value, so every gate enable starts at a flop and the busy flag keeps its timing. The tree's buffer distance is raised to 200 um to cut the repeater levels.
     - partition bench (every run); timing after the tree in ``runs/table.rst``
   * - P6
     - serious
     - The first synthesis counts 7,208 flops in a partition, which six chains of at most 1,000 cannot hold, and about 4,100 core flops at the top against two core chains.
     - Eight chains a partition and five core chains at the top, so ``N`` = 39.
     - ``scripts/scan_chains.tcl`` on the stitched databases; scan shift simulation

Cases from a second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A test pulse opens clusters on all 32 channels in one frame. If every cluster were admitted, the first frame would need 64 words and each later frame 32, against 28 write cycles a frame, and samples of admitted clusters would have no storage.
     - Already held by the admission rule. Open clusters write first and a new cluster needs its frame's words in the cycles left, so at most 28 clusters are open and each has its slot in the next frame. The rule and its bound are stated in the interface specification.
     - top bench ``test=burst32``
   * - R2
     - serious
     - Windows frozen before a stop stay valid. A memory test over the register bus then overwrites them, and after the restart the lanes replay the test patterns. A window filling when acquisition stops joins samples from both sides of the gap.
     - Starting acquisition treats the write bank as newly assigned: windows close, freezes clear, and the bank count and swap timeout restart. Snapshot access stays refused for a whole recalibration, including between its passes.
     - partition bench ``test=restart_windows`` and ``test=recal_access``
   * - R3
     - serious
     - A core reset alone clears the FIFO while a cluster is partly sent. The receiver, which is not reset, cannot tell the truncated cluster from a short one, and a cluster lost whole in the FIFO is not counted.
     - After every clear of the FIFO the write side first writes a restart word, on which the receiver discards every cluster whose last word has not arrived.
     - top bench ``test=core_reset_cluster``; ``test=fifo_sweep`` of ``scripts/reset_tests.sh``
   * - R4
     - serious
     - The ADC data may change 0 ns after the clock at the block port, but reach capture flops only after the top's tree and the partition's. Hold repair inside the partition would see only its own tree, and the top would have no room for hold buffers.
     - Already held by the port budgets. Both levels count input delays from the mean clock arrival at their registers, so the partition repairs ADC hold against its own registers' arrival, and the top's tree reaches each partition's clock pin at the insertion delay that its timing view gives.
     - flat timing across both levels at the fast corner (``scripts/flat_timing.tcl``), not yet run because the partition has no routed netlist

Revision after the first full pass
----------------------------------

The first full pass (partition-29, partition-30 and top-9) changed the floorplan, the clock structure and the lane multipliers. The revision was reviewed against the requirements, the plan and the kit's Liberty and LEF data in the same way, and the four cases below were fixed in the specification before the new RTL and scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - With the snapshot macros' data and mask registers in a column at the pin face, a register's clock-to-output of 0.44 ns meets a macro input hold time of 0.85 to 0.94 ns. Each pin is 0.46 to 0.55 ns short at zero skew and 0.85 ns short if the macro clock arrives 0.3 ns late. Filling that with ``dlygate4sd1_1`` (0.24 to 0.27 ns each) takes about 1,000 to 1,600 delay cells a partition in 30 um columns.
     - Each macro's ``A_CLK`` has its own gate, tapped higher in the tree, so the macro is clocked 0.3 to 0.5 ns ahead of its registers. Its negative input setup time absorbs the lead and its read path gains it. The top's FIFO port A is treated the same way.
     - ``scripts/clock_report.tcl`` (macro leads and delay cells at the macro pins): leads of 0.37 to 0.39 ns and 0 to 10 delay cells a macro after the tree (run cts-5 in ``runs/partition_clock_tree.rst``); not yet run on the routed partition
   * - C2
     - serious
     - A gate's delay depends on its load: 0.18 ns into one ``buf_4`` and 0.53 ns into eight ``buf_8`` over 150 um (0.55 ns output slew) at the slow corner, a spread of 0.49 ns between two legal branches. A gate that drives eight register pins directly gives 148 to 160 ps of clock slew at the typical corner against the 150 ps bound.
     - Every gate drives one to four leaf buffers, never a ``buf_8`` or register pins, with about 32 registers a gate and 350 gates a partition, and the tree bound is 2.5 ns because the trunk to the far corner alone is about 1.2 ns.
     - ``scripts/clock_report.tcl`` (insertion delay and slew per branch): 1.90 to 2.19 ns, spread 0.297 ns, 0.147 ns slew after the tree (run cts-5); not yet run on the routed partition
   * - C3
     - serious
     - The idle estimate counted only the partitions. The top's 4,000 to 5,000 core flops on ungated branches cost about 23 to 29 mW at idle (about 5.8 uW a flop) and each partition about 4 mW more, so idle would be 40 to 46 mW, within 15% only at a full load above 270 mW.
     - The top's zero suppression, packer and FIFO write side use the same one-level gating and close when acquisition stops and the last frame has left the top.
     - ``make idle-check`` (every bench run, gated clocks quiet while acquisition is stopped) and its failing case ``make idle-check-case``; ``make idle-power`` with both levels' cells, not yet run on the revised design
   * - C4
     - serious
     - Four lanes on one multiplier need 256 x 4 x 6 = 6,144 product slots, so lane 3's last product issues at cycle 6,143 and its update is readable only at cycle 6,148 to 6,155, after the pass.
     - Two lanes a multiplier, in slots 0 to 5 and 6 to 11, so the last product issues at cycle 6,131 and its update is readable before cycle 6,144. At six lanes that is three multipliers, which saves about 5,100 cells a partition.
     - partition bench ``FIGURE adapt_pass_cycles`` and the LMS-loop assertion in every lane

The die-area goal of 10.0 mm2 leaves about 5% at the first pass's cell area. The part of the core tree that the partition and top registers do not share (about 3 ns) costs about 0.3 ns of setup and 0.1 ns of hold on paths between the levels at 5% OCV, which the port budgets reserve.

Revision after the release runs
-------------------------------

The Release 1.0 and 1.1 runs signed off both levels but missed the idle power (28.4% of full load against 15%) and the clock tree's spread and leaf sizes. The clock structure was revised to a main root gate and an always-on root gate at each partition's clock pin and at the top's core, link and APB clocks, and one library cut now serves every step. The revision was reviewed by reading, against the requirements and the plan, and the five cases below were fixed before the new RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - At power-up, or with ``link_rst_n`` pulsed alone, the FIFO is empty and ``link_valid`` low, so a link gate enable that resets to closed leaves a reset synchronizer below it without the two edges that release it, and the stream never starts. A core reset alone reaches the link side through its copy in the same way, and the APB side's copy of the core reset stays asserted until the next access, which then ends with ``apb_pslverr``.
     - Every reset synchronizer, the copies of other domains' resets included, is clocked on its domain's always-on branch. Every root enable resets to open and keeps its gate open while its domain's reset or a copy of another domain's reset is asserted, and for a stated number of edges after (specification, Top root gates).
     - top gate bench ``test=idle_resets`` (each reset alone and all together at minimum length after 3,000 idle cycles, an APB access and a stream word in the first cycle after, ``make wake-tests``) and its failing case with ``link_valid`` held low; ``make reset-tests``; the root enables' reset monitors of ``make idle-check``
   * - D2
     - serious
     - With one word W and ``link_ready`` high, a registered "FIFO empty and ``link_valid`` low" enable closes the link gate while W sits in the output register. The receiver takes W, the output stage gets no edge, and W is taken again when the gate reopens. A combinational enable on the same condition leaves the last word at port B.
     - The link gate stays open while the synchronized write pointer, before its decoded register, differs from the pointer of the last word moved at the pins, and while ``link_valid`` is high.
     - top gate bench ``test=stream_drain`` (208 bursts drained to an empty stream with ``link_ready`` high, alternating, patterned and random, every word exactly once against the model) and its failing case with a word shown twice at the pins
   * - D3
     - serious
     - A frame sampled one cycle before a stop leaves a partition up to 30 cycles later and reaches a top whose gate closed two cycles after the stop, so a pulse that starts in it is neither sent nor counted. A write to a zero-suppression threshold or a drop-counter clear while stopped completes without error and changes nothing.
     - The top's core gate is open for 35 edges after the bridge's copy of ``RUN`` falls, while a frame, cluster or FIFO word is inside the top, for every top register access, and during and after the core-domain resets.
     - top gate bench ``test=stop_pulse`` (33 stop offsets against the last frame) and ``test=stopped_registers`` (every writable top register written and read back while stopped, and its effect after a restart), each with a failing case
   * - D4
     - serious
     - A window with samples still to write at a stop, completed after the restart, would replay a tail that jumps between runs. A cluster open at a stop would continue after the restart under its old time stamp, and a new cluster could take pre-samples from before the stop.
     - Every open window already ends when acquisition starts. At the 63rd edge after the bridge's copy of ``RUN`` falls, the packer drops and counts every admitted cluster that has not completed and writes the restart word after the stop's last words; no cluster, continuation or pre-sample reaches across a stop (interface specification, Zero suppression and clusters). The restart flag that keeps the first frame of a start from the old run's clusters is registered in each zero-suppression column, from a value that the packer forms before the edge, and the packer keeps its own copy of ``RUN``: formed from the bridge's copies within the cycle, the flag made a path from the bridge through every column and back into the packer that missed setup by about 2 ns at the top's global route (Release 1.2 run, ``runs/release.rst``).
     - partition bench ``test=restart_windows``; top gate bench ``test=stop_restart`` at the nominal period and at 12 ns and ``test=stop_flight`` (two stops with their last frame in flight and sixteen clusters open at each), both also an extra bench of the top's sign-off so that its mutants see them, with failing cases on a packer without the stop rule, one that acts at the stop and one that loses a channel's drop; ``make stop-equivalence`` (the registered flag and ``RUN`` copy against the logic they replace, every cycle, with failing cases)
   * - D5
     - minor
     - With about 3 ns of unshared tree on each side, 5% OCV costs 0.3 ns for hold as for setup at the slow corner, because launch and capture are derated in opposite directions in both checks. The earlier plan reserved 0.1 ns, so a boundary path closed with 0.05 ns of hold slack inside a partition reads -0.15 ns in flat timing at slow.
     - The partition's port budgets reserve 0.3 ns for hold as for setup: the mission-mode minimum delays of the ``adc_``, ``cfg_`` and ``filt_`` ports are -0.3 ns, and sign-off's port entries agree.
     - flat timing across both levels at the slow and fast corners (``make flat-timing``), not yet run on the revised design
