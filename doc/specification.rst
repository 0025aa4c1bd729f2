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
     - at most 8 cycles from the last shadow product of a sample to the readable coefficient
   * - adaptation pass
     - 6,144 cycles of replay, two passes a recalibration
   * - frame
     - 28 cycles
   * - die
     - rectangle of about 2.5:1, 52% standard-cell utilization in the partitions, channels between partitions at most 40 um
   * - routing
     - partitions Metal1 to Metal5, grid on Metal5 and TopMetal1; top signals up to TopMetal1, TopMetal2 for power only
   * - static IR drop
     - 3% per rail, shared as 2.0% in a partition and 1.0% at the top
   * - idle power
     - standard-cell power with acquisition stopped at most 15% of full load
   * - scan
     - chains of at most 1,000 flops
   * - cells
     - about 19,000 a partition and 13,000 at the top (the flow's synthesis gives 47,140 and 21,777 cells; see the run records)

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
     - six shadow cascades (``ADAPT_LANES`` = 6), each replaying one channel's window with sign-error LMS updates
   * - coefficient store
     - active and pending sets, swapped at a frame boundary
   * - register slave
     - the partition's registers on the ``cfg_`` bus
   * - clock gates
     - a root gate for the filter datapath and one for the snapshot and adaptation logic; register groups load through their own gates, because the kit has no enable flop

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

A lane replays 256 samples at 24 cycles a sample, so the replay takes 6,144 cycles. One multiplier per lane computes the six products of a sample. The error is the sign of the third section's output in the tail region (samples 48 to 255 of the window). Each coefficient moves by its regressor shifted right by ``LMS_STEP``, added or subtracted by the sign of the error, and is clamped to 0 to 32704. The update from sample n is written within 8 cycles of the last product of sample n and so acts on sample n+1. Coefficients move between the store and the lanes over one 16-bit path, 48 cycles each way, which keeps the transfer to 17 wires through the macro channels.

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

Clusters of different channels run at the same time, so their words interleave and the receiver sorts them by the channel tag. A cluster is admitted at its header only if the FIFO's free space, less what open clusters have reserved, covers its full capped length of 17 words, and only if the frame's remaining write cycles cover its first words. An admitted cluster therefore always completes. At 80 MHz the link moves 16.3 words per frame, so the sustained load that streams without loss is 14 words a frame on average.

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

``core_clk`` enters at the north centre of the die. The top's tree drives the four partition clock pins (at the north centre of each partition), the top's registers and the FIFO's port A. Inside a partition the two root clock gates (``sg13g2_slgcp_1``, test enable on ``scan_mode``) sit at the clock pin. The register slave and the gate enables stay on the ungated clock. The top's tree is built to the insertion delay that the partition's timing view gives, so that the five core trees act as one.

When acquisition stops, the datapath gate closes once the last frame has left the partition, and the adaptation gate closes once no pass, swap or snapshot access is pending. The top's zero suppression and packer have their own gate, open while frames are processed. This keeps the idle standard-cell power under 15% of full load.

Scan
----

Scan chains hold at most 1,000 flops and never mix clock domains, because no lockup latch is on the approved cell list. The first synthesis counted 7,208 flops in a partition and 4,343 in the top outside the partitions, about 4,100 of them in the core domain. A partition therefore has eight chains and the top seven of its own: five in the core domain, one in the APB domain and one in the link domain, so ``N`` = 39 at the top. The plan's estimate of five to seven chains a partition rested on about 4,000 flops and cannot hold the counted flops at 1,000 a chain. In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, the clock gates are held open through their test enable, the reset synchronizers pass the reset pins through, and the SRAM enables are held at 0.

Floorplan
---------

Partition
~~~~~~~~~

The snapshot macros (784.48 x 118.78 um each) are placed rotated, as two facing pairs in the north part of the partition: [A0 | channel | B0][A1 | channel | B1]. Each macro's pin face looks into a channel of 100 um, which holds its capture and write registers. B0 and A1 stand back to back. The macros block Metal1 to Metal4, and Metal5 runs over them from east to west. North-south routing uses the two channels and the side margins.

The first cut of 960 x 1,300 um came from the estimate of 19,000 cells. The first synthesis gave 35,882 cells at six lanes (47,140 with the flow's synthesis settings), and the outline was derived again from the placed cell area. The router treats the top routing layer above obstructed layers as blocked, so TopMetal1 stays in the router's range under an obstruction over the whole partition, which lets Metal5 cross the macros while no signal reaches TopMetal1.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - macro column
     - 118.78 x 784.48 um
     - rotated macro
   * - halo
     - 10 um
     - at the short ends and on the long sides that face no channel, set in the floorplan script
   * - placed standard cells
     - 841,640 um2
     - partition-20 after global placement, with its 7,210 scan flops, before the clock tree
   * - free core area
     - 1,618,538 um2
     - 841,640 / 0.52
   * - core area
     - 2,029,366 um2
     - free area plus 410,828 um2 of macros, halos and the cut margin rows, as partition-20 measured them
   * - height
     - 1,455 um
     - kept from the first derivation, the macro band and the south band
   * - width
     - 1,412.16 um
     - 2,029,366 / (1,455 − 7.56) + 9.6, on the site grid
   * - side margins
     - about 359 um each
     - beside the macro band; 40 of every 100 sites of their rows are left empty, so that less logic competes with the wires that pass there
   * - south band
     - about 640 um
     - capture, pedestal, cascade, engine, detectors, lanes, output alignment

The first derivation (1,284 x 1,455 um) rested on the placed area before scan. With the chains inserted, partition-20 held 841,640 um2 of cells over 1,433,952 um2 of free core, 58.7% utilization as the floorplan check measures it (the standard-cell area without fill and decap over the core area less the macros and their halos), so the partition was widened. The outline is measured again at RTL freeze.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - partitions
     - 4 x 1,412.16 + 3 x 40 = 5,768.64
     - in a row along the south edge in channel order
   * - die width
     - 5,808.96
     - partitions and 20 um margins, on the site grid
   * - die height
     - 2,323.58
     - width / 2.5
   * - strip
     - about 842
     - above the partitions, top logic and the derandomizer

The strip's height follows from the 2.5:1 rule and the width of four partitions, not from the top's logic, which filled 11.7% of the earlier, lower strip (run top-3). The two derandomizer macros (702.83 x 136.97 um each) sit in the centre of the strip against the north edge with their pins facing south, and the stream pins stand beside them on the north edge. The APB slave and the register bridge sit at the west end of the strip. Zero suppression for partition p sits above partition p. ADC pins lie on the south edge above each partition's own ADC pins, channel 0 at the west end.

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
     - at most 8 cycles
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
     - 4.0 / 0
     - the top's 3.6 ns input delay, its input buffer and about 50 um to the partition's south edge
     - 3.7
     - 0.5 (input buffer, capture flop setup)
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 4.5 / 0
     - bridge register at the west end of the strip, up to 3.5 mm to partition 3
     - 3.0
     - 1.2 (input buffer, up to 1 mm through the channel, setup)
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 4.5 / 0
     - up to 3.5 mm back, the bridge's four-way select, setup
     - 3.5
     - 1.4 (clock-to-output, output buffer, up to 1 mm)
   * - ``filt_data``, ``filt_valid``
     - 3.5 / 0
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

The register bus and the reset cross most of the die from the strip's west end, so the partition keeps the smaller share of their cycle. The bridge loads the bus's address, write data and write flag at least three core cycles before it raises a request, and holds them until every addressed partition has answered, so the top times the paths into ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` over two cycles (a formal proof on the bridge shows the bound). ``cfg_req`` keeps its single cycle. The filtered samples travel a few hundred micrometres and their cycle is split about evenly. Minimum delays are 0, so hold at a port is checked from the mean arrival at both levels. A scan flop keeps its setup check on the scan input while ``scan_en`` is held low, so in ``func`` mode the chain ports are budgeted within the core period as static pins (3.0 ns at a partition, 0.5 ns at the top, where the chains of partition 3 cross up to 4.5 mm of the strip) and need no exception. The 10 ns budgets hold in ``shift`` mode.

RTL freeze
----------

The RTL is frozen at the content of ``rtl/`` in commit ``e23010a``. The first full pass through layout and sign-off of both levels (partition-29 and top-9) called for no change to it: its misses lie in the layout and the flow, and the register bus's single-cycle miss at the top was settled in the constraints with a proof. Any later change to ``rtl/`` needs a reason from a report, a review or a failing test, and is recorded with it.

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

At 52% after global placement the partition's outline is 1,412.16 x 1,455 um, and the die is 5,808.96 x 2,323.58 um (13.50 mm2, 2.5:1, 40 um channels).
