Adare-TCF specification
=======================

Adare-TCF is the 32-channel adaptive tail-cancellation filter bank of the GEM-TPC front-end ASIC. The analog half of the die digitizes 32 pad channels at 10 bits, each once every 28 core cycles (4.9 MS/s). Adare-TCF subtracts each channel's pedestal, cancels the detector's pulse tail with three cascaded first-order pole-zero sections per channel, adapts the poles and zeros to the measured tails, suppresses baseline samples, and sends time-stamped clusters of filtered samples off the block on a 32-bit valid/ready stream. Registers are reached through a 32-bit APB port.

The block is built on IHP SG13G2 at 137.5 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, on the approved subset of the kit's standard cells. It is implemented in two levels: the top ``adare_tcf`` and four instances ``u_partition0`` to ``u_partition3`` of the hardened partition ``tcf_partition``. Ports and registers are specified in the interface specification. This document gives the architecture, the floorplan, clocking, power and the budgets from which the sizes and margins follow.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock
     - 137.5 MHz (7.272 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty 220 ps, hold uncertainty 50 ps; hold also at the fast corner
   * - other clocks
     - APB 20 MHz and link 80 MHz, asynchronous; scan shift 25 MHz
   * - modes
     - ``func`` and ``shift``
   * - port budgets
     - ADC 3.6 ns input delay, stream 5.6 ns in and out, APB 20 ns in and out, 10 ns on every port in shift mode
   * - filtered latency
     - at most 31 cycles, equal for all channels (7 cycles in this design)
   * - LMS loop
     - at most 8 cycles from the cycle in which the last shadow product of a sample is valid, two cycles after it issues, to the cycle in which the updated coefficient is readable (10 cycles from the product's issue)
   * - adaptation pass
     - 6,144 cycles of replay, two passes a recalibration
   * - frame
     - 28 cycles
   * - die
     - rectangle of about 2.5:1, 52% standard-cell utilization in the partitions, channels between partitions at most 40 um, at most 10.0 mm2
   * - routing
     - partitions Metal1 to Metal5, grid on Metal5 and TopMetal1; top signals up to TopMetal1, TopMetal2 for power only
   * - static IR drop
     - 3% per rail, shared as 2.0% in a partition and 1.0% at the top
   * - idle power
     - standard-cell power with acquisition stopped at most 15% of full load
   * - scan
     - chains of at most 1,000 flops
   * - cells
     - about 89,000 placed in all, estimated at 19,000 a partition and 13,000 at the top (the Release 1.3 run: 41,435 and 21,921 after synthesis, 50,426 and 29,759 placed, 231,463 placed in all; see the run records)

Partition
---------

A partition takes eight channels. Frames arrive at least 28 cycles apart, each marked by a one-cycle ``adc_valid``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - capture
     - registers ``adc_data`` and ``adc_valid`` at the south edge, with no logic in front
   * - pedestal
     - subtracts the channel's 10-bit pedestal, giving an 11-bit signed sample
   * - cascade
     - three section adds per channel, y = x + h, saturated to 16 bits
   * - multiply-add engine
     - computes the history term h = p·y(n−1) − z·x(n−1) of all 24 channel-sections, one per cycle in 24 of 28 cycles
   * - output alignment
     - releases the eight filtered samples of a frame together, registered again at the north edge
   * - detectors
     - one per channel, find a lone pulse and freeze a 256-sample window around it in the write bank
   * - snapshot banks
     - two banks of two single-port 256 x 64 macros, one written as a ring while the other is replayed
   * - adaptation lanes
     - six shadow cascades (``ADAPT_LANES`` = 6), each replaying one channel's window with sign-error LMS updates; each pair of lanes shares one multiplier
   * - coefficient store
     - active and pending sets, swapped at a frame boundary
   * - register slave
     - the partition's registers on the ``cfg_`` bus
   * - clock gates
     - a main and an always-on root gate at the clock pin, and one level of group gates below them: the datapath enable, the snapshot and adaptation enable, the register groups' load enables, and gates held open for the free-running registers; register groups load through their own gates, because the kit has no enable flop

The cascade is computed in look-ahead form. The history term of sample n+1 depends only on sample n, so the engine computes it during frame n, and only the three section adds lie between an ADC sample and its filtered output. The multiplier is then in neither the sample-to-output latency nor the section-to-section dependency. The history term is kept at 18 bits and never saturated, and only the section sum saturates, so the result is bit-identical to the direct form.

The engine's operands come from the coefficient file and the section registers through a 24-way one-hot select, registered before two 16 x 16 multipliers (p·y and z·x). The kit has no full-adder cell, so the multipliers are built from partial products and carry-save compressors of XOR, AOI and OAI gates, split across two pipeline stages. A final stage subtracts, rounds and writes the history file. The engine issues the section-1 terms first, then sections 2 and 3, so each term is written before the next frame's add of that section reads it.

Frame timing, counted from the cycle in which ``adc_valid`` is high:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - capture register
   * - 2
     - pedestal, x1
   * - 3 to 5
     - section adds y1, y2, y3
   * - 6
     - output alignment
   * - 7
     - north-edge register, ``filt_valid``
   * - 3 to 30
     - engine: 24 operand selects and the pipeline, history terms for the next frame

Each snapshot word holds one sample of four channels as four 16-bit fields. The write bank is written at address (frame number mod 256), one field enable per channel, and a channel's field stops being written when its window is complete. The rules for windows, bank swaps and timeouts are in the interface specification. A recalibration replays the frozen bank through the lanes in two passes. Lanes 0 to 3 read group 0 (A0 or B0) and lanes 4 and 5 group 1. Pass 0 replays channels 0 to 5, and pass 1 replays channels 6 and 7 on lanes 4 and 5. The banks swap only when no recalibration is in progress, so the replay bank stays frozen until pass 1 has ended. Because every channel's window starts at its own address, each macro is read once for each lane of its group in every 24-cycle sample period.

A lane replays 256 samples at 24 cycles a sample, so the replay takes 6,144 cycles. Lanes 0 and 1, 2 and 3, and 4 and 5 (and 6 and 7 where built) share one multiplier. The even lane of a pair issues the six products of a sample in six consecutive cycles of the 24-cycle sample period and the odd lane in the six cycles after them, so each lane has 18 cycles between its last product of one sample and its first product of the next. Lanes 0 to 3 read the same macro, so the pair of lanes 2 and 3 starts one cycle after the pair of lanes 0 and 1 (read slots 0 and 6, then 1 and 7). The last product of a pass issues at replay cycle 6,133, its update is written in cycle 6,142 and is readable in cycle 6,143, inside the 6,144-cycle pass. A check cycle follows the replay, in which the last update's bound flag is read before the results are stored. Four lanes on one multiplier would fill all 24 slots, and the last lane's last update would be readable only after cycle 6,144. The error is the sign of the third section's output in the tail region (samples 48 to 255 of the window). Each coefficient moves by its regressor shifted right by ``LMS_STEP``, added or subtracted by the sign of the error, and is clamped to 0 to 32704. The last product of sample n is valid two cycles after it issues, and the updated coefficients are readable 8 cycles after that, 10 cycles after the issue, so the update from sample n acts on sample n+1. Coefficients move between the store and the lanes over one 16-bit path, 48 cycles each way, which keeps the transfer to 17 wires.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - APB slave
     - 32-bit APB3 slave with a 12-bit address on ``apb_clk``, with wait states while the core side completes
   * - register bridge
     - four-phase level handshake from the APB domain to the core domain, then the ``cfg_`` buses to the partitions and the top registers
   * - frame counter
     - counts processed frames for the time stamps
   * - zero suppression
     - one threshold per channel, two pre-samples and two post-samples, for all 32 channels
   * - cluster packer
     - writes the channel-tagged words of open and admitted clusters into the FIFO, one a cycle, within each frame's 28-cycle window
   * - derandomizer
     - 512 x 32 FIFO of two ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A on ``core_clk``, port B on ``link_clk``, Gray pointers through two-flop synchronizers
   * - link output
     - registered ``link_data`` and ``link_valid``

Clusters of different channels run at the same time, so their words interleave and the receiver sorts them by the channel tag. A cluster is admitted at its header only if the FIFO's free space, less what open clusters have reserved, covers its full capped length of 17 words, and only if the frame's remaining write cycles cover its first words. An admitted cluster therefore always completes.

The load that streams without loss follows from the 512 words, the 17-word reservation and the link rate. At 80 MHz the link moves 16.3 words in a 28-cycle frame. If any k consecutive frames need at most 16k + E words, the words written stay at most E + 16 ahead of the link at any time: E from the frames before, and up to 16 from the frame in progress, whose words are written before the link has moved its share. The write side counts a word until it has seen the word move at the pins, and the link starts on a new word a few cycles after it was written. Both lags together stay under 16 words, so the level that the write side sees stays at most E + 32. An open cluster holds at most 17 words between its reservation and its words still in the FIFO. With at most N clusters writing words in any two consecutive frames, which covers every reservation that the check can still see, a new cluster finds a level plus reservations of at most E + 32 + 17(N − 1), and it is admitted if that is at most 512 − 17 = 495. The condition is therefore E + 17N ≤ 480, and no frame may need more than the window's 28 words.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``core_clk``
     - 7.272 ns
     - partitions, zero suppression, packer, FIFO write side, register bridge core side
   * - APB
     - ``apb_clk``
     - 50 ns
     - APB slave, bridge APB side
   * - link
     - ``link_clk``
     - 12.5 ns
     - FIFO read side, stream output

The three clocks are asynchronous to one another. Every crossing goes through a two-flop synchronizer: the bridge's request and acknowledge levels, the FIFO's Gray pointers, and each reset into the domains that must see it. Data held in the bridge's registers is read only after its request has crossed. The crossings are bounded in the constraints by a maximum delay of one period of the faster clock with the hold check removed, rather than declared false.

``core_clk`` enters at the north centre of the die. The top's tree drives the four partition clock pins (at the north centre of each partition), the top's registers and the FIFO's port A. The five core trees act as one: the partitions' registers and the top's registers reach the same mean arrival, and the delay that this needs at the top is inserted once, high in the top's tree.

Inside a partition the clock pin drives one ``sg13g2_buf_4`` at the north centre, the buffer that the port needs at sign-off, and that buffer drives only the two root gates side by side below it, both ``sg13g2_slgcp_1`` with the test enable on ``scan_mode``. The main root gate (``u_root_gate``, clock ``main_clk``) feeds a buffered trunk to the middle of the core and, below it, every register and macro of the partition except the always-on set. The always-on root gate (``u_always_on_gate``, clock ``always_on_clk``) has its enable tied high and feeds a small branch beside the root gates to the few registers that decide whether the partition has work. Below the root gates every register and macro lies below exactly one group gate, so every register is exactly two gates below the clock pin. The RTL gives each group gate once and names its enable:

.. list-table::
   :header-rows: 1

   * - Gate enable
     - Registers
   * - datapath enable
     - capture, pedestal, cascade, engine pipeline, output alignment
   * - datapath enable and a load enable
     - the engine's history file and other register groups of the datapath that load through a gate
   * - adaptation enable
     - detectors, snapshot control, lanes, each snapshot macro's ``A_CLK``
   * - adaptation enable and a load enable
     - lane coefficient rings and other register groups of the adaptation logic that load through a gate
   * - a load enable alone
     - register slave fields and coefficient sets
   * - a captured register request
     - the register slave's address decode
   * - held high, below the main root gate
     - registers that need every edge while the partition has work: the register slave's decode strobe, handshake and answer flags, its bound flags and the coefficient swap requests
   * - held high, below the always-on root gate
     - the reset synchronizer, the register slave's request capture, and the main root enable with its reset hold

A register group that loads through its own gate takes the group enable into that gate's enable rather than sitting below a third gate. After placement, the flow clones each gate once for every cluster of at most 32 registers within 400 um (half perimeter), sharing the gate's enable. Each gate stands at its cluster's centre and drives one to four leaf buffers of at most eight registers beside it, never a ``buf_8`` or register pins directly. A leaf buffer is split in two where its gate has room when its pins see more than 0.17 ns of slew at the slow corner on placement wires, or more than 0.13 ns where they spread over 200 um, since routed wires of that length kept nearly all of the estimate at the typical corner (partition-44). A gate's delay at the slow corner is 0.18 ns into one ``buf_4`` and 0.53 ns into eight ``buf_8`` over 150 um, so equal loads keep the branches within the skew target. The clones of a gate get their enable through buffers of their own, one for each group of at most six clones within 400 um. A partition has about 690 gates (partition-36: 217 RTL gates and 472 clones). Below a gate the clock toggles only while the gate is open, so the number of gates sets the idle power of the tree: in partition-33, with clusters of 24 registers within 300 um and 840 gates, the gates and the 312 buffers above them took 6.0 of its 7.6 mW at idle. Clusters within 800 um with a region buffer at each gate (partition-37, a trial) gave 420 gates and 164 buffers above them, but a spread of 0.391 ns and 286 ps of clock pin slew after the tree, and were not taken further.

The main root enable is a register on the always-on branch (``u_root_enable``). It is set whenever a register below the main gate could change at the next edge, and it is formed from these terms, each as it stands before the edge that loads the enable:

.. list-table::
   :header-rows: 1

   * - Term
     - Signals
     - Covers
   * - acquisition running
     - ``RUN``
     - every frame, since ``adc_valid`` is taken only with ``RUN`` = 1
   * - a frame inside the partition
     - the busy flags of capture, pedestal, cascade, engine and output alignment
     - a frame until ``filt_valid`` has fallen, at most 31 cycles after its ADC sample, and the 28-cycle spacing count after an accepted frame
   * - adaptation work
     - the snapshot control's frame and swap steps, the recalibration start, the pass state and the snapshot read pipeline
     - bank swaps, recalibration passes, the move of a pass's results into the pending set, and the macro access of a snapshot access
   * - a register access
     - ``cfg_req`` at the pin, and the slave's request, decode strobe, start pulse, snapshot request and pending flag, answer flags, ``cfg_ack`` and ``cfg_err``
     - an access from ``cfg_req`` until ``cfg_ack`` and ``cfg_err`` are low again, and a snapshot access until it completes
   * - reset hold
     - the partition's reset and a 3-bit hold counter
     - the partition's reset while asserted and the first 4 cycles after its release

These are the union of the group gates' enables and the conditions under which the free-running registers below the main gate change. A pending coefficient swap needs no term of its own, because it replaces the active set only at an accepted frame, which needs ``RUN``. The enable resets to 1 and the hold counter to 4, so the main gate is open while the partition's reset is asserted. The partition leaves reset at the second edge after ``core_rst_n`` rises, the counter runs out at the sixth, and with no other term the gate is closed from the eighth edge on.

The gate's latch samples the enable while ``core_clk`` is low, so an enable register that changes at edge k opens or closes the gate for edge k+1. With every term low no register below the main gate changes, whatever its inputs do, because ``adc_valid`` counts only with ``RUN`` = 1 and the slave's decode loads only with a captured request. A term below the main gate can therefore rise at an edge only if some term was already set before it, and the enable loaded at that edge is then 1, so the gate is open at every edge that a register below it needs. A request is taken at edge k into the always-on request register, and ``cfg_req`` at the pin sets the enable at the same edge. The first edge of ``main_clk`` is therefore edge k+1, at which the slave's decode stage takes the request, so an access to a sleeping partition keeps the latency of an access to a running one: its write takes effect at edge k+2 and ``cfg_ack`` is high in the fourth cycle after ``cfg_req``, and the APB side sees no additional wait state. With no other work the gate stays open through edge k+5 and is closed from edge k+6 on. A simulation assertion in the partition checks at every edge that the main gate is never closed while a group enable or the access term is set, and ``make prove-bus`` proves the access's part formally.

.. list-table::
   :header-rows: 1

   * - Register on the always-on branch
     - Flops
   * - reset synchronizer (``u_reset_sync``)
     - 2
   * - register slave's request capture: ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 43
   * - main root enable and hold counter (``u_root_enable``)
     - 4

.. list-table::
   :header-rows: 1

   * - Clock tree target (partition, slow corner, routed)
     - Value
   * - insertion delay, clock pin to any register clock pin
     - at most 2.5 ns
   * - spread between register branches
     - at most 0.3 ns
   * - snapshot macro ``A_CLK`` lead over its registers
     - 0.3 to 0.5 ns
   * - clock pin slew (typical corner)
     - at most 150 ps
   * - delay cells on clock nets below the gates
     - none

The trunk to the far corner alone is about 1.2 ns, which sets the 2.5 ns bound. The trunk and the tree down to the gates are routed on Metal4 and Metal5 with twice the default spacing, and the closure rounds keep the clock nets above the leaf buffers that they route again on those layers (on partition-49 and top-36 the leaf nets, from the leaf buffers to the registers, run mainly on Metal2 and Metal3), since with the default rule their neighbours on a Metal4 at 54% use gave them 1.3 to 2 times the wire capacitance of the estimate that the tree is balanced on (partition-39: registers 2.216 to 2.722 ns as routed against 1.894 to 2.210 ns estimated; partition-40 with the spacing: 1.833 to 2.211 ns). Each snapshot macro has its own gate on ``A_CLK``, tapped higher in the tree, so it is clocked ahead of the registers that feed it. The macro's input hold time (0.85 to 0.94 ns at the slow corner) is then met with few delay cells, its input setup time is negative and absorbs the lead, and its read path gains it. The top's FIFO port A is clocked early in the same way.

The top's clock trees are built by the flow's own scripts before the tree builder runs, which then only joins the ``apb_clk`` and ``link_clk`` pins to their two root gates. A root buffer at the ``core_clk`` pin feeds two branches. The first is a tree of equal paths along the strip's bottom rows to the four partition clock pins, with ``buf_8`` repeaters at most 400 um apart. The second starts with a chain of ``buf_2`` cells at the pin, ahead of the core root gate and the core always-on gate, which stand together there and each drive one ``buf_4``. The main gate's buffer feeds a tree to the top's group gates that halves its regions at every level, and the group gates are cloned and drive leaf buffers as in the partition. The always-on gate's buffer feeds a smaller tree of the same kind to the always-on group gates, balanced to the main tree by ``buf_2`` cells at its root. A group gate, or clone, whose registers lie more than 0.1 ns ahead of the mean of the top's registers gets one ``buf_2`` in front of its clock pin: such gates clock one to eight registers through one light leaf buffer and set the register spread otherwise. The chain is sized last in the tree stage, after the link and APB trees, these buffers, the macro taps and legalization, and each of its measurements follows a legalization, so that it measures the tree that routing takes. It is sized so that the top's registers reach the mean arrival at the partition clock pins plus the partition's own mean insertion delay (``PARTITION_CLOCK_INSERTION``), which now includes the partition's port buffer and root gate and which the Makefile measures with the clock report on the routed partition whose views the top reads, so the delay that makes the five trees act as one is inserted once, at the root of the top's branch, and never at its leaves. Buffers rather than delay cells form the chain, so that it follows the partitions' buffered trees across corners. The link and APB trees below their root gates are built by the same halving script, each always-on branch balanced at its root. The top's configuration sets ``TOP_CLOCK_SPACING = 1``, with which the top's clock nets above the leaf buffers route on Metal4 and Metal5 from the tree stage through the closure rounds, and its tree above the gates, with the branches to the partition clock pins, on the partition's double spacing. The Release 1.3 and 1.4 runs built the top so. The FIFO's port A gates are tapped from the top's tree so that each macro's ``A_CLK`` leads the registers at its A pins by about 0.3 to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Top clock (slow corner)
     - Target
     - top-20 after the tree
     - top-20 routed
   * - partition clock pins
     - equal arrival
     - 1.153 ns
     - 1.524 to 1.545 ns
   * - top registers, mean (spread)
     - pins plus the partition's mean insertion (2.374 ns then)
     - 3.453 ns against 3.527 (0.269 ns)
     - 3.980 ns against 3.909 (0.468 ns)
   * - FIFO ``A_CLK`` lead, low and high macro
     - 0.3 to 0.5 ns
     - 0.307 and 0.399 ns
     - 0.246 and 0.328 ns

When acquisition stops, the datapath gates close once the last frame has left the partition (at most 31 cycles), and the snapshot and adaptation gates close once no pass, swap or APB snapshot access is pending. The partition's main root gate closes one edge after the last of its terms ends, and the whole trunk, every group gate and every register below it then stop. The top's core, link and APB logic stop below their own root gates, described below. In a quiet partition only the clock pin with its buffer, the two root gates and the always-on branch with its 49 flops then toggle, and at the top only the tree to the partition clock pins, the root gates and the always-on branches. The root gates are there to bring the idle standard-cell power under 15% of full load, which the Release 1.1 run missed (see RTL freeze). The part of the tree that partition and top registers do not share (about 3 ns) costs about 0.3 ns of setup and 0.3 ns of hold at the slow corner on every path between the levels at 5% OCV, because the launch and capture branches are derated in opposite directions in both checks. The partition's port budgets reserve both (see Partition port budgets).

Top root gates
~~~~~~~~~~~~~~

The top has the same two gate levels as the partition, in each of its three domains. Each clock port drives a root gate and an always-on gate side by side, both ``tcf_clock_gate`` with the test enable on ``scan_mode``. The always-on gate's enable is held high. The group gates of the first revision stand below the two, so every top register is exactly two gates below its clock port. The four partition clock pins are driven from ``core_clk`` itself and never from below the top's gates.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Gate
     - Gated clock
     - Registers and macro pins below it
   * - ``u_core_root_gate``
     - ``core_main_clk``
     - zero suppression, frame counter, packer, FIFO write side with the port A gates of both FIFO macros, top registers
   * - ``u_core_always_on_gate``
     - ``core_always_on_clk``
     - the central, column and write-side reset synchronizers, the hold synchronizer, the bridge's core side, the core root enable, the packer's own copy of ``RUN`` and each zero-suppression column's restart flag (each of the last two below a gate of its own that passes an edge only when its value changes)
   * - ``u_link_root_gate``
     - ``link_main_clk``
     - FIFO read side with the port B gates, sent pointer, skid and output registers
   * - ``u_link_always_on_gate``
     - ``link_always_on_clk``
     - link reset synchronizer, write-pointer synchronizer and its decoded register, the link root enable
   * - ``u_apb_root_gate``
     - ``apb_main_clk``
     - the APB slave's access logic: handshake state, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
   * - ``u_apb_always_on_gate``
     - ``apb_always_on_clk``
     - APB reset synchronizer, the synchronizer of the core reset and the acknowledge, the request level and the held command, the APB root enable

Each root enable is a register on its always-on branch (``tcf_domain_enable``). It resets to 1 and loads the OR of its terms at every edge, so the gate passes the edge after the one at which a term is first seen. Every term is therefore raised at least one cycle before the logic below the gate needs its first edge. A counter beside the register holds the gate open for a fixed number of edges after a reset is released and, in the core domain, after acquisition stops.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Root enable
     - Terms, any of which opens the gate
   * - core (``u_core_enable``)
     - the bridge's copy of any partition's ``RUN`` bit, and the 35 edges after it falls
   * - 
     - any ``filt_valid``, the frame counter's strobes, and the packer's plan, write window, word, drop or change of the link hold
   * - 
     - the FIFO write side's restart word or write, and a word that has not moved at the link pins as the write side sees it
   * - 
     - a request to the top registers, from the cycle before the bridge raises it until the bridge has taken the answer
   * - 
     - the central core reset, a column reset or the write side's reset asserted, and the first five edges after the last of them is released
   * - link (``u_fifo_read.u_link_enable``)
     - the synchronized write pointer, decoded and not yet registered, differs from the pointer of the last word moved at the pins
   * - 
     - ``link_valid``
   * - 
     - the link reset asserted (``link_rst_n`` and ``core_rst_n`` both assert it), and the first three edges after it is released
   * - APB (``u_bridge.u_apb_slave.u_apb_enable``)
     - ``apb_psel``
   * - 
     - the handshake state is not idle and does not return to idle at this edge
   * - 
     - the APB reset asserted or the core reset seen by the APB side, and the first three edges after the last of them is released

The central, column and write-side resets, the link reset and the APB reset are the enable registers' own asynchronous resets, so a gate opens as soon as one of them asserts, without waiting for an edge. The APB side's copy of the core reset is the output of its synchronizer and acts at the next edge.

The bridge's copy of ``RUN`` changes at the edge that issues the ``CTRL`` write, and a partition's own ``RUN`` at the third edge after it. A frame whose ``adc_valid`` is taken at that edge is still accepted and leaves its partition at most 31 cycles later, so the top takes its ``filt_valid`` at the 35th edge after the copy falls at the latest. From that edge on, the frame's own terms in the frame counter, the packer and the write side hold the gate until its last word has moved at the link pins. At a start the copy rises three edges before the partitions' ``RUN``, so the gate is open long before the first filtered frame. The stop count also covers a pulse that starts in the last accepted frame, which is sent or counted as after any other frame. The registers below the gate keep their values while it is closed. A cluster that is still open after a stop is ended by the stop rule of the interface specification (Zero suppression and clusters), which the packer applies while the gate is still open, so the outcome does not depend on the gate.

A top register answers four cycles after its request. The bridge raises the core enable's term in the cycle before the request, and keeps it until it has taken the answer, so the whole access, a drop-counter clear while acquisition is stopped included, runs below an open gate.

The link enable compares the write pointer before its decoded register, so the gate passes the edge after the one that loads a new pointer, which is the first edge that can issue a read. A word at port B, in the holding or skid register or in the output register has not moved at the pins, so the two pointers differ and the gate stays open until the edge that moves the last word. Nothing below the gate changes after that edge.

The APB side takes a setup phase on its always-on branch. The request level and the held command load at the setup edge exactly as on an awake side, and ``apb_psel`` opens the gate for the next edge, at which the access logic takes over the request raised while it slept. The acknowledge crosses back through a two-flop synchronizer, so it is never seen at the edge at which the access logic wakes, and the access ends at the same edge as on an awake side. The gate closes at the edge at which the handshake returns to idle.

Every reset synchronizer of the top, the copies of the other domains' resets included, is clocked on its domain's always-on branch, so no reset is released behind a closed gate. A root enable resets to 1, so the logic below it sees its reset and the first edges after the release. In the core domain the columns leave reset two edges after the central logic, and after a core reset the write side leaves it last, after the link domain. The packer then sees the write side's release at the third edge through the hold synchronizer, on the always-on branch, and one register in each column, below the gate, which the five edges cover. In ``shift`` mode every root gate is open through its test enable, and the core enable's reset then follows the ``core_rst_n`` and ``link_rst_n`` pins through the synchronizers' scan bypass.

Scan
----

Scan chains hold at most 1,000 flops and never mix clock domains, because no lockup latch is on the approved cell list. The first synthesis counted 7,208 flops in a partition and 4,343 in the top outside the partitions, about 4,100 of them in the core domain. A partition therefore has eight chains and the top seven of its own: five in the core domain, one in the APB domain and one in the link domain, so ``N`` = 39 at the top. The plan's estimate of five to seven chains a partition rested on about 4,000 flops and cannot hold the counted flops at 1,000 a chain. In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, the clock gates, root gates included, are held open through their test enable, the reset synchronizers pass the reset pins through, and the SRAM enables are held at 0.

Floorplan
---------

Partition
~~~~~~~~~

The snapshot macros (784.48 x 118.78 um each, every signal pin on one long edge) stand rotated along the partition's west and east edges with their pin faces toward the core. Group 0 (A0 above B0, channels 0 to 3) is on the west edge and group 1 (A1 above B1, channels 4 to 7) on the east edge. The core between them is free of blockages over its full height, so the data flow from the ADC pins on the south edge to the ``filt_`` pins on the north edge runs straight through it, and north-south routing is never forced through channels. The macros block Metal1 to Metal4 and need no Metal5 over them.

Each macro's address, write data, mask and read-data registers stand in a column along its pin face. Channels 0 to 3 and lanes 0 to 3 with their multipliers lie in the west half, channels 4 to 7 and lanes 4 and 5 with theirs in the east half, so each lane reads only the macros beside it. The engine, its register files and the coefficient store lie in the middle. The capture registers sit at the south edge, and the ``filt_`` outputs are registered again at the north edge. Macro halos are 10 um, set in the floorplan script.

The first pass placed the macros as a band across the north half (1,412.16 x 1,455 um). North-south traffic then passed through two 100 um channels and the side margins, global routing overflowed by 464 to 2,028 units, detailed routing took 2 h 19 min, and the logic sat in the south half at a local density well above 52%. The revised arrangement removes the channels and the cut margin rows beside them.

The outline follows from the placed area at 52% and from the die's shape. With four partitions of width w and height h in a row, 40 um channels and a top strip of height s, 4w + 160 = 2.5 (h + s). Below about 696,000 um2 of placed cells the stacked macros (two of 784.48 um and their halos) and not this equation set the height.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - placed standard cells
     - 768,275 um2
     - partition-32 after global placement, the revised RTL with its scan flops, before the clock tree
   * - free core area
     - 1,477,452 um2
     - 768,275 / 0.52
   * - macros with their cut rows
     - 413,886 um2
     - four rotated macros (118.78 x 784.48 um) with 10 um halos, as the floorplan script cuts them
   * - width
     - 1,148.16 um (2,392 sites)
     - (w − 9.6) (h − 7.56) at least 1,891,338 um2, rounded up to whole sites
   * - height
     - 1,670.76 um (442 rows)
     - h = 1.6 w − 166 from 4w + 160 = 2.5 (h + 230), rounded down to whole rows
   * - utilization
     - 51.9%
     - partition-33, ``make check-floorplan``
   * - register columns
     - 30.24 um
     - a fence along each group's pin faces for the address, enable, write data and mask registers

The top strip of 230 um in this derivation gives a die of about 4,752.64 x 1,901 um (9.03 mm2), within the die-area goal of 10.0 mm2.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - partitions
     - 4 x 1,148.16 + 3 x 39.84 = 4,712.16
     - in a row along the south edge in channel order, channels of 83 sites so that every partition stays on the site grid
   * - die width
     - 4,872.48
     - partitions and 80.16 um margins (167 sites), which bring the die to within 0.1 of 2.5:1
   * - strip
     - 321.3 (85 rows)
     - the top's east-west wiring, which only the strip's Metal3 and Metal5 can carry above the partitions, and each partition's column of top logic below the derandomizer macros
   * - die height
     - 2,018.52
     - partitions, five rows of ADC buffers below them, and the strip; 2.41:1, 9.84 mm2

The two derandomizer macros (702.83 x 136.97 um each) stand side by side at the east end of the strip against the north edge, with their pins facing south, and the stream pins stand west of them on the north edge. The FIFO's write side fills a narrow full-height fence directly west of the macros, and the packer's central part, with the frame counter, a full-height fence at the middle of the strip, between the columns above partitions 1 and 2. The packer's paths run from a column to its central part and back to a packer group in one cycle; with the central part beside the macros those from the western groups crossed about 2.6 mm of strip each way and missed setup by 0.35 ns, and at the middle no group lies more than about 1.6 mm from it (the top-31 and top-33 trials in the run records). Each partition has a column in the strip along its north edge that holds its zero suppression, its packer group, its register column and its frame-strobe copies, so that only the group's head and the register traffic leave the column. The columns above partitions 1 and 2 take the strip's full height, and those above partitions 0 and 3 the rows below the bridge and below the macros. The APB slave, the register bridge and the top registers' central part sit at the west end of the strip, and the APB and scan pins on the west edge beside it. ``core_clk`` and ``core_rst_n`` enter at the north centre. The rows in the channels between partitions and in the side margins are removed, so that top logic stays in the strip. ADC pins lie on the south edge below each partition's own ADC pins, channel 0 at the west end. The global router's layer adjustments apply at global routing only, so that the placer does not inflate the strip's cells.

The Adare-TCF architecture (section "Floorplan") puts the macros at the centre of the strip. There, only the rows below them carry the east-west wiring between the west and east halves: on a strip of 68 rows 520 to 780 nets crossed the macros' span against about 610 tracks and global routing overflowed by 58,694, and on 85 rows with the columns fenced 630 to 690 nets crossed against about 850 tracks and it overflowed by 19,310. At the east end only 210 to 460 nets pass under the macros, where the traffic from the west-end bridge and the packer groups is lightest, and the busiest cuts keep the strip's full height; global routing then overflowed by 35 (measured on the partition's provisional views). The requirements ask only that the stream pins lie on the north edge. The first pass's die (5,808.96 x 2,323.58 um) had a strip 868 um tall that its logic filled to 11.7%, because the wide partition fixed the die's height.

Power grid
----------

A partition has Metal1 rails, Metal5 straps and TopMetal1 straps, with its supply pins on TopMetal1. TopMetal1 straps over the rotated macros meet their Metal4 supply pins, which run east to west when rotated, and ``VDDARRAY!`` joins ``VDD``. The top routes signals up to TopMetal1, uses TopMetal2 for power only, and joins each partition from TopMetal2 to its TopMetal1 pins. The static IR drop limit of 3% per rail is shared as 2.0% inside a partition and 1.0% at the top, because their drops add.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - engine stage
     - 5.8 ns of logic: (7.272 − 0.22 − 0.39) / 1.05 − 0.44 = 5.90 ns before skew, with a scan flop's clock-to-output of 0.44 ns and setup of 0.39 ns
   * - snapshot read
     - 5.2 to 5.4 ns clock-to-output at the slow corner, so ``A_DOUT`` goes straight into the capture register beside the pin face
   * - ADC input
     - 3.6 ns input delay, so the capture flops sit at the south edge with no logic in front
   * - filtered latency
     - 7 cycles of the 31 allowed
   * - LMS loop
     - 8 cycles from the last product's valid cycle to the readable coefficient, 10 from its issue
   * - IR drop
     - 2.0% partition, 1.0% top, per rail

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port delays are the project's own. At both levels a port delay counts from the mean clock arrival at that level's registers, and the top's tree is built to the partition's insertion delay, so the two levels share one clock edge. A core cycle leaves 7.052 ns after the 0.22 ns setup uncertainty, which the table divides between the top (the outside delay in the partition's constraints) and the partition.

The estimates use the slow-corner Liberty with the 5% derate: a scan flop's clock-to-output of 0.41 ns into 20 fF, a setup time of 0.36 ns, a recovery time of 0.21 ns, and a ``buf_4`` repeater every 500 um at the platform's average wire resistance and capacitance, 0.37 ns a stage. They are estimates made before layout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay, max / min (ns)
     - Outside path
     - Outside estimate (ns)
     - Inside estimate (ns)
   * - ``adc_data``, ``adc_valid``
     - 4.0 / -0.3
     - the top's 3.6 ns input delay, its input buffer and about 50 um to the partition's south edge
     - 3.7
     - 0.5 (input buffer, capture flop setup)
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 4.5 / -0.3
     - bridge register at the west end of the strip, up to 3.5 mm to partition 3
     - 3.0
     - 1.2 (input buffer, up to 1 mm through the channel, setup)
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 4.5 / -0.3
     - up to 3.5 mm back, the bridge's four-way select, setup
     - 3.5
     - 1.4 (clock-to-output, output buffer, up to 1 mm)
   * - ``filt_data``, ``filt_valid``
     - 3.5 / -0.3
     - up to 500 um to the zero suppression above the partition, setup
     - 0.7
     - 0.6 (north-edge register, output buffer)
   * - ``core_rst_n``
     - 4.0 / 0
     - the top's core reset synchronizer, its scan bypass mux, up to 3.5 mm
     - 3.3
     - 0.6 (input buffer, the partition's own reset synchronizer at the clock pin, recovery)
   * - ``scan_*``
     - 3.0 / 0 (``func``), 10 / 0 (``shift``)
     - the top's scan pins, static in ``func`` mode; the tester in ``shift`` mode
     -
     -
   * - every port in ``shift``
     - 10 / 0
     - the tester, as at the top
     -
     -

The register bus and the reset cross most of the die from the strip's west end, so the partition keeps the smaller share of their cycle. The bridge loads the bus's address, write data and write flag at least three core cycles before it raises a request, and holds them until every addressed partition has answered, so the top times the paths into ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` over two cycles. A formal proof (``make prove-bus``) on the bridge and partition 0's register slave, root enable and root gates shows the bound: the slave's always-on copy of the bus is decoded exactly one cycle after its request, only after the bus has stood for at least two cycles, and always below an open main gate, also when the request wakes the partition. ``cfg_req`` keeps its single cycle. The filtered samples travel a few hundred micrometres and their cycle is split about evenly. The minimum delays of the ADC, register-bus and filtered-sample ports are -0.3 ns, so each partition closes hold at those ports 0.3 ns earlier than the mean arrival. That reserve is the hold cost of the unshared tree between the levels at the slow corner (see Clocks and resets), which flat timing would otherwise show as a miss at a boundary path that the partition closed with a few picoseconds. The reset and scan ports keep a minimum delay of 0. A scan flop keeps its setup check on the scan input while ``scan_en`` is held low, so in ``func`` mode the chain ports are budgeted within the core period as static pins (3.0 ns at a partition, 0.5 ns at the top, where the chains of partition 3 cross up to 4.5 mm of the strip) and need no exception. The 10 ns budgets hold in ``shift`` mode.

RTL freeze
----------

The RTL is frozen at the content of ``rtl/`` in commit ``e23010a``. The first full pass through layout and sign-off of both levels (partition-29 and top-9) called for no change to it: its misses lie in the layout and the flow, and the register bus's single-cycle miss at the top was settled in the constraints with a proof. Any later change to ``rtl/`` needs a reason from a report, a review or a failing test, and is recorded with it.

The revisions after the first full pass and after the release runs change the RTL in these places, each with its reason from a report or a failing test:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - each pair of lanes shares one multiplier
     - the cell count of the first synthesis (35,882 cells a partition at six lanes against the estimate of 19,000, about 1,700 cells in each lane's multiplier), ``runs/cells.rst``
   * - every register and macro below exactly one clock gate, at one level, with gates held open for the free-running registers and an own gate on each macro's ``A_CLK``
     - partition-30's clock tree (insertion delay 4.0 to 7.2 ns after routing, branches 2.5 ns apart, small gated groups balanced with ``buf_8`` chains) and the idle share of 36.7% from ``make idle-power`` on top-9, ``runs/partition_clock_tree.rst`` and ``runs/top_signoff.rst``
   * - the top's zero suppression, packer and FIFO write side gated in the same scheme
     - the same idle share, in which the top's ungated core flops are about half of the idle power
   * - the APB slave checks for three cycles after taking a response, not one, that the acknowledge is still seen and the core is out of reset
     - the bridge reset sweep of the top bench (``make reset-tests``): with ``core_rst_n`` falling in the ``apb_clk`` cycle before the response was taken, 7 of 84 reads completed without an error and returned 0
   * - root gates above the top's core, link and APB logic, with always-on branches for the reset synchronizers, the bridge's core side, the APB request capture, the write-pointer synchronizer and the root enables
     - the idle share of the Release 1.1 run (``make idle-power``, ``runs/release.rst``): 28.4% of full load against 15%, with the top's own cells at 5.054 of their 8.524 mW because the gates and the tree above them switched at every edge

The revision after the release runs changes the partition's RTL once more, as an exception to the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - a main root gate and an always-on root gate at the partition's clock pin, with the main root enable as a register on the always-on branch (``tcf_root_enable``), the register slave's request capture moved to the always-on branch and its address decode loaded only with a captured request
     - the idle standard-cell power of the Release 1.1 run, 28.4% of full load against 15% (27.92 mW against 98.28 mW from ``make idle-power`` on partition-41 and top-25, the ``idle_power`` row that ``signoff/pending`` held until the Release 1.2 run on commit ``9e48197`` measured 9.04%), with the partition alone at 5.717 of 22.44 mW (25.5%). Below a one-level tree the trunk, the tree down to the group gates and the gates switch at every edge whatever the gates' enables, and the Release 1.0 and 1.1 runs of that tree (29.8% and 28.4%) showed that no placement of the gates brings it near 15%
   * - the packer drops and counts every admitted cluster still open at the 63rd edge after the bridge's copy of ``RUN`` falls, writes the restart word after them, and the first frame after a start takes no cluster, continuation or pre-sample from before it
     - design review case D4 and the top gate bench's ``test=stop_restart``, which found a cluster open at a stop continuing after the restart under its old time stamp (5 errors on the RTL before the change)

The die-area goal follows from the partition's utilization as defined under Targets, standard cells over the core less macros and halos:

.. list-table::
   :header-rows: 1

   * - Level
     - Standard-cell area (um2)
     - Source
   * - partition, after global placement
     - 839,320 over 1,619,010, 51.8%
     - partition-29's placement, ``make check-floorplan``
   * - partition, routed
     - 926,396
     - partition-29, sign-off's ``cell_area_um2``, routed without repair after global route
   * - top, after detailed placement
     - 451,264
     - top-9, the flow's design area less the macros
   * - top, routed
     - 543,950
     - top-9, the flow's final report

At 52% after global placement the first pass's partition outline was 1,412.16 x 1,455 um, and its die 5,808.96 x 2,323.58 um (13.50 mm2, 2.5:1, 40 um channels). The revised outline is derived under Floorplan.
