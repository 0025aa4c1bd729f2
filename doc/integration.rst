Integration notes
=================

Adare-TCF is delivered as the hard block ``adare_tcf``, which holds four copies of the hardened partition ``tcf_partition``. The chip integrates the top level only. Its ports, registers and reset outcomes are specified in the interface specification, and its architecture, floorplan and budgets in the specification.

The figures in these notes come from the Release 1.0 run (``runs/release.rst``), which rebuilt both levels from a clean checkout: partition-39 final (``build/flow/results/ihp-sg13g2/tcf_partition/final``), the partition after its three closure rounds, and top-22 final (``build/flow/results/ihp-sg13g2/adare_tcf/final``), the top on partition-39's views after its three closure rounds. Both pass ``signoff run``. Where a table or sentence names partition-36 sized or top-21 final, the two databases signed off before the release run, its figure was not measured again; pins, outlines, supply grids, clock and reset ports and the scan chain map (8 chains a partition, 39 at the top, 862 flops at most) are built by the same scripts in both. Each table names the run or script that gave its figures. The Release 1.1 run (commit ``472e72b``: partition-41 and top-25, with the tree above the partition's gates on double spacing) was not measured again for these notes except where a table names it; its own figures stand in ``runs/release.rst``, and its clock insertion is 0.38 ns shorter inside the partition than partition-39's.

These figures describe the design before the root-gate revision (specification, RTL freeze). The revised RTL keeps every port, register and outcome of the interface specification apart from the stop rule for open clusters, and adds a root gate at each partition's clock pin and at the top's three clocks, which changes the clock insertion, the port timing views and the idle power. A release run of the revised design has not yet been made, so no figure below has been measured on it.

Outline
-------

The die of top-21 final is 4,752.48 x 2,018.52 um. The four partitions (1,148.16 x 1,670.76 um each, orientation R0) stand in a row along the south edge in channel order, with their lower left corners at x = 20.16, 1,208.16, 2,396.16 and 3,584.16 um and y = 22.68 um. The top's logic fills the strip above them, and the two derandomizer macros stand at the east end of the strip against the north edge (x = 3,301.92 to 4,747.58 um). The block routes signals on Metal2 to TopMetal1 and uses TopMetal2 for power only. Chip signals are not routed over it.

Pins
----

The pin positions are read from the block terms of top-21 final. Every signal pin is a 0.2 x 0.8 um shape on Metal4 (north and south edges) or a 0.8 x 0.2 um shape on Metal3 (west edge). The east edge has no pins. Positions are pin centres, measured from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - south
     - Metal4
     - four groups of 81, group g below partition g: ``adc_data[80g]`` to ``adc_data[80g+79]``, then ``adc_valid[g]``, west to east
     - group g from x = 159.36 + 1,188 g to 1,029.12 + 1,188 g, neighbouring pins 10.56 to 11.04 apart
   * - north
     - Metal4
     - ``core_clk``, ``core_rst_n``
     - x = 2,375.04 and 2,377.44, at the die's centre
   * - north
     - Metal4
     - ``link_clk``, ``link_rst_n``, ``link_ready``, ``link_valid``, ``link_data[0]`` to ``link_data[31]``, west to east
     - x = 3,249.12 to 3,291.36, west of the derandomizer macros
   * - west
     - Metal3
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[38]``, ``scan_out[0]`` to ``scan_out[38]``, south to north
     - y = 1,714.44 to 1,853.04, pins 1.68 to 2.10 apart
   * - west
     - Metal3
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``, ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``, south to north
     - y = 1,855.14 to 2,013.90

Channel c (0 to 31) occupies ``adc_data[10c+9:10c]``. The south pins therefore follow the analog array's channel order with channel 0 at the west end, and each ADC pin stands directly below the partition pin that it feeds. The block has 525 signal pins.

The partition's own pins, in its LEF view, are on Metal4. The south edge carries ``adc_data[0]`` to ``adc_data[79]`` and ``adc_valid`` from x = 139.20 to 1,008.96 um. The north edge carries, west to east from x = 135.84 to 1,012.32 um, ``filt_data[0]`` to ``filt_data[63]``, the request side of the ``cfg_`` bus, ``core_clk`` and ``core_rst_n`` (x = 573.12 and 575.52 um), ``filt_valid``, the response side of the ``cfg_`` bus, the scan pins and ``filt_data[64]`` to ``filt_data[127]``.

Connections
-----------

The constraints assume an ``sg13g2_buf_4`` driving every input, clocks included, and 20 fF on every output. Each port budget counts from the mean arrival of its clock at the top's own registers (see Clocks).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Interface
     - Clock
     - Integration rule
   * - ADC (``adc_data``, ``adc_valid``)
     - ``core_clk``
     - Captured in the partitions' south-edge registers behind buffers only, with 3.6 ns of outside delay at most and 0 ns at least. The four ``adc_valid`` bits are high in the same cycle, and frames are at least 28 cycles apart.
   * - APB (``apb_*``)
     - ``apb_clk``
     - APB3 slave with a 12-bit byte address, 20 ns of outside delay each way.
   * - stream (``link_*``)
     - ``link_clk``
     - Valid/ready with 5.6 ns of outside delay each way. ``link_data`` and ``link_valid`` leave from registers, and the receiver follows the rules under Stream receiver.
   * - scan (``scan_*``)
     - ``core_clk``, ``apb_clk``, ``link_clk``
     - ``scan_mode`` and ``scan_en`` are tied low in mission mode and ``scan_in`` is held at a constant. Each ``scan_out`` is then held low inside the block. The chains are listed under Scan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function mode
     - Shift mode
     - Logic
   * - ``core_clk``
     - 7.272 ns (137.5 MHz)
     - 40 ns (25 MHz)
     - partitions, zero suppression, cluster packer, FIFO write side, register bridge core side
   * - ``apb_clk``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - APB slave, register bridge APB side
   * - ``link_clk``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - FIFO read side, stream output

The three clocks are asynchronous to one another and must run while any reset is asserted.

Insertion delay
~~~~~~~~~~~~~~~

``make clock-insertion`` (``scripts/clock_insertion.tcl``) measures the arrival of the rising edge at every register and macro clock pin, from each clock port, on the release run's databases (top-22 final and partition-39 final). Each corner is a session of its own with that corner's Liberty (the kit's cells, the SRAM macro and, at the top, the partition's view) and sign-off's extraction of that corner from the release run's sign-off runs. The 5% OCV derate of the constraints is left out, and the figures are the extracted delays. Values are minimum, mean and maximum in ns, and the range for macro pins.

.. list-table::
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - From, to
     - Pins
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, −40 C)
   * - ``core_clk`` to the top's registers
     - 4,125
     - 3.566, 3.853, 4.051
     - 2.188, 2.377, 2.504
     - 1.427, 1.550, 1.634
   * - ``core_clk`` to the partitions' registers
     - 27,580
     - 3.705, 3.935, 4.157
     - 2.284, 2.436, 2.572
     - 1.476, 1.580, 1.668
   * - ``core_clk`` to the four partition clock pins
     - 4
     - 1.501, 1.528, 1.561
     - 0.926, 0.945, 0.967
     - 0.600, 0.615, 0.632
   * - partition ``core_clk`` pin to its registers
     - 6,895
     - 2.204, 2.407, 2.596
     - 1.358, 1.491, 1.605
     - 0.876, 0.965, 1.036
   * - ``core_clk`` to the derandomizer ``A_CLK``
     - 2
     - 3.414 to 3.565
     - 2.099 to 2.193
     - 1.365 to 1.424
   * - partition ``core_clk`` pin to the snapshot ``A_CLK``
     - 4
     - 1.950 to 2.011
     - 1.195 to 1.237
     - 0.767 to 0.795
   * - ``apb_clk`` to its registers
     - 98
     - 0.709, 0.830, 0.864
     - 0.438, 0.516, 0.534
     - 0.286, 0.334, 0.346
   * - ``link_clk`` to its registers
     - 129
     - 0.983, 1.164, 1.310
     - 0.610, 0.721, 0.799
     - 0.399, 0.466, 0.506
   * - ``link_clk`` to the derandomizer ``B_CLK``
     - 2
     - 1.000 to 1.066
     - 0.601 to 0.667
     - 0.377 to 0.439

The row for the partitions' registers adds the arrival at the partition clock pins to the partition's own insertion delay at the same corner. All four partitions come from one database, and the earliest and latest registers lie in the partitions with the earliest and latest clock pins. The partition's own figures are measured from its pin with the slew of the ``buf_4`` that its constraints assume, not with the top's tree driving it.

Every port budget counts from the mean arrival of its clock at the top's own registers, because the constraints take the register nearest that mean as the reference pin of each input and output delay. The chip's registers that launch or capture at the block's ports must therefore be clocked at that mean, which follows the ``core_clk`` pin by 3.853 ns at the slow corner, 2.377 ns at typical and 1.550 ns at fast (``apb_clk`` 0.830, 0.516 and 0.334 ns, ``link_clk`` 1.164, 0.721 and 0.466 ns). Any difference between the chip's clock at those registers and this mean comes out of the port's budget or out of its hold margin. Flat timing across both levels in the release run gives a worst slack of +0.057 ns at the ADC inputs at the fast corner (``make flat-timing``).

Partition clock latency as placed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's core clock tree brings its own registers to the mean arrival at the partition clock pins plus the partition's mean insertion delay, which the top's flow took as 2.374 ns at the slow corner for the Release 1.0 run (``PARTITION_CLOCK_INSERTION`` in ``flow/adare_tcf/config.mk``, from ``make clock-report`` on partition-36 routed, before its ECO stage and sizing round), and as 2.029 ns from partition-40 for the Release 1.1 run. The Release 1.0 run's top was built on partition-39's views with the first figure. The table compares it with partition-39 as signed off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (ns)
     - Slow
     - Typical
     - Fast
   * - partition's mean insertion assumed by the top's tree
     - 2.374
     - 
     - 
   * - partition's mean insertion, partition-39 final (``make clock-insertion``)
     - 2.407
     - 1.491
     - 0.965
   * - mean of the top's registers less mean of the partitions' registers, top-22 final
     - -0.082
     - -0.059
     - -0.030

Partition-39's tree is 0.033 ns slower at the slow corner than the figure the top's tree was built for, and the top's registers are clocked 0.030 to 0.082 ns ahead of the partitions' on average. The top's chain is built of buffers rather than delay cells to follow the partitions' buffered trees across corners. The partition's views were written with the flow's own extraction (nominal RC) at every corner.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously and released through a two-flop synchronizer in each domain that sees it. The minimum low times cover four cycles of the slowest clock that must see each reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low time
     - Release
   * - ``core_rst_n``
     - 200 ns
     - The top's central core logic leaves reset two or three ``core_clk`` cycles after the pin rises, and the partitions and the top's zero-suppression and packer columns two cycles later. Acquisition stays stopped (``RUN`` = 0) until software starts it.
   * - ``apb_rst_n``
     - 200 ns
     - The APB slave leaves reset two or three ``apb_clk`` cycles after the pin rises. An access set up in the first ``apb_clk`` cycle after the rise completes normally.
   * - ``link_rst_n``
     - 50 ns
     - The link side leaves reset two or three ``link_clk`` cycles after the pin rises. The FIFO's write side stays held until the core domain has seen the link reset and the link side has left it.

The resets need no order between them. At power-up all three are held low together, with the three clocks running, for at least 200 ns, and are then released in any order. The outcome of each reset alone is specified in the interface specification (section Clocks and resets). ``make reset-tests`` runs each reset alone in mid-traffic and all three together, at their minimum lengths. An APB access that starts in the first cycles after ``core_rst_n`` rises either completes normally or ends with ``apb_pslverr`` and has no effect, so software retries an access that ended with an error. SRAM contents are not reset. In shift mode the synchronizers pass the reset pins straight through, and the tester controls every reset directly.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, the clock gates are held open, the SRAM enables are held at 0, and each clock shifts its own chains at 25 MHz. The constraints of shift mode give every port 10 ns of outside delay. The map below comes from ``scripts/scan_chains.tcl`` run on top-21 final and on partition-36 sized. Both runs pass, with 39 chains and 4,352 scan flops at the top and 8 chains and 6,895 scan flops in a partition.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 14 20

   * - Chains
     - Path from ``scan_in[k]`` to ``scan_out[k]``
     - Clock
     - Flops
     - Domain
   * - 0 to 31
     - chain k = 8p + j runs through chain j of partition p, with no flop of the top
     - ``core_clk``
     - 862 (861 for chains 7, 15, 23 and 31)
     - partition core
   * - 32 to 36
     - the top's own flops
     - ``core_clk``
     - 825 each
     - top core
   * - 37
     - the top's own flops
     - ``apb_clk``
     - 98
     - APB
   * - 38
     - the top's own flops
     - ``link_clk``
     - 129
     - link

No chain mixes clock domains. The longest holds 862 flops, and a full load or unload takes 862 shift cycles (34.48 us at 25 MHz). ``make scan-shift-top`` shifted through all 39 chains of top-22 final with partition-39 final in simulation in the release run (``SCAN SHIFT PASS: 39 chains, 31932 flops, longest 862``). Sign-off's shift mode on top-21 final leaves +24.878 ns of setup at the slow corner and +0.053 ns of hold at the fast corner.

Stream receiver
---------------

A cluster is a header word followed by 1 to 16 sample words of one channel, the last with its last flag set. Clusters of different channels interleave, and the receiver sorts words by the channel tag in bits 30:26. Words are defined in the interface specification (section Zero suppression and clusters).

After every clear of the FIFO (a core reset, a link reset, or both), the first word that the block sends is the restart word 0x8200_0000, before any cluster. On a restart word the receiver discards every cluster whose last word it has not received, because the rest of such a cluster was lost with the FIFO's contents. The restart word is told from a header by bit 25, which is 1 in the restart word and 0 in a header. Outside these resets the stream never carries a partial cluster.

A word moves at a rising edge of ``link_clk`` where ``link_valid`` and ``link_ready`` are both 1. A word that ``link_valid`` presented before a reset pulled it low can still move at the pins and then counts as sent. ``link_ready`` may fall at any time. A load that averages at most 14 words a frame over any 64 frames and needs at most 28 words in any frame streams without loss while ``link_ready`` stays high.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM macros' ``VDDARRAY!`` is joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid and supply pins (top-21 final, partition-36 sized)
   * - top pins
     - TopMetal2 straps running east to west across the whole die from x = 4.80 to 4,747.68 um, 5.0 um wide at a pitch of 75.6 um for each net, ``VDD`` and ``VSS`` 37.8 um apart. Two narrower straps lie below the regular ones (``VSS`` at y = 8.75 to 11.25 um, ``VDD`` at y = 15.27 to 17.27 um), which gives 27 ``VDD`` and 28 ``VSS`` straps.
   * - top grid
     - Metal1 rails, TopMetal1 straps running north to south (2.2 um wide, a pitch of 75.6 um for each net) and the TopMetal2 straps above, with vias from Metal1 to TopMetal1 and from TopMetal1 to TopMetal2.
   * - top to partitions
     - The top's TopMetal2 straps cross each partition's TopMetal1 supply pins and join them by TopVia2.
   * - top to derandomizer macros
     - Metal5 straps (1.2 um wide, 30.24 um apart) join the macros' Metal4 supply pins to the TopMetal1 straps.
   * - partition pins
     - TopMetal1 straps running north to south over the partition's full height, 2.2 um wide at a pitch of 50.4 um for each net, ``VDD`` and ``VSS`` 25.2 um apart (22 ``VDD`` and 23 ``VSS``).
   * - partition grid
     - Metal1 rails, Metal5 straps (1.2 um wide, a pitch of 45.36 um for each net) and the TopMetal1 straps above. The snapshot macros' Metal4 supply pins join the TopMetal1 straps through via stacks of one row of cuts.

The chip's grid joins the top's TopMetal2 straps, which end 4.8 um inside the west and east die edges. Because TopMetal2 is the kit's top metal, the chip continues the straps across the block's edges or meets their ends with a ring of its own.

The static IR-drop limit of 3% per rail is shared as 2.0% inside a partition and 1.0% at the top, because their drops add. The limit covers the block from its TopMetal2 pins inward. The drop in the chip's grid up to those pins is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 36

   * - Level
     - Share
     - Worst drop, sign-off's ir check
     - Conditions
   * - partition
     - 2.0%
     - 0.076% (0.913 mV) in the release run; partition-36 sized read ``VSS`` 0.069% (0.824 mV), ``VDD`` 0.048% (0.572 mV)
     - ideal supplies at its TopMetal1 pins, its own workload (23.05 mW in the release run)
   * - top
     - 1.0%
     - 0.065% (0.781 mV) in the release run; top-21 final read ``VSS`` 0.057% (0.686 mV), ``VDD`` 0.055% (0.665 mV)
     - ideal supplies at its TopMetal2 pins, each partition loading the grid with its own workload's power

Both analyses are static, at 1.20 V with the power of sign-off's workload run at the typical corner. The block draws 101.3 mW at full load by that run (the release run's top-22, each partition counted with its own run), of which 100.1 mW is in standard cells, and 29.85 mW in standard cells with acquisition stopped (``make idle-power``). These power figures are estimates at the typical corner only.

Views
-----

``make handoff`` writes the hand-off views into ``build/handoff/tcf_partition`` and ``build/handoff/adare_tcf`` and checks every netlist of both levels (synthesis, the routed base, each closure round and the final one) against the approved cell list, with the result in ``build/handoff/census.log``. Each level gets its GDS, final netlist, LEF abstract, Liberty views for the slow, fast and typical corners (each written in a session with one corner loaded, from an SDC without a driving cell on the clock ports), SPEF for each corner, and one SDC for each mode (``func``, ``shift``) as sign-off reads it. The SPEF of each corner is sign-off's own extraction, which scales the capacitance by 1.12 at the slow and 0.88 at the fast corner; the target stops when sign-off's copy of a layout is not the final database. The partition's Liberty views come from ``make abstract`` and rest on the flow's nominal extraction at every corner, while the top's rest on sign-off's extraction of each corner. The top's GDS holds the four partitions as placed.

Every step that times or maps cells reads the approved cut of the kit's own standard-cell Liberty (revision 0.1.4) in ``build/kit``: synthesis, the flow and its closure rounds, flat timing, the hand-off views and sign-off, whose three corners name the cut's files. The SRAM views come from the kit's ``sg13g2_sram`` folder at every step. The Release 1.0 and 1.1 runs were signed off on the flow scripts' older copy (0.1.3). On the Release 1.1 databases the cut reads the partition's setup at +0.004 ns and fast hold at +0.012 ns, and the top's at +0.089 and +0.023 ns, against +0.157, +0.033, +0.196 and +0.037 ns on the older copy (run record "One library for sign-off").

Abstract and typical views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell and macro in the block has slow, typical and fast Liberty views, the two SRAM macros included. No timing figure rests on a typical-only SRAM view. The figures below rest on the partition's abstract or on the typical corner alone.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Figure
     - Rests on
     - Cross-check or status
   * - the top's timing in sign-off (release run, top-22 final: setup +0.022 ns slow, hold +0.043 ns fast)
     - The partition's Liberty views, written from partition-39 final with the flow's nominal extraction at every corner.
     - ``make flat-timing`` times both levels' netlists with sign-off's extraction. It gives setup +0.088 ns and hold +0.114 ns at the slow corner, and setup +2.746 ns and hold +0.012 ns at the fast corner. The typical corner was not timed flat.
   * - the top's placement, routing, DRC and LVS
     - The partition's abstract LEF. Sign-off's DRC and LVS of the top take the partition as a black box.
     - The partition's own DRC and LVS pass in its sign-off run.
   * - antenna ratios at the partition pins
     - The abstract carries no antenna areas, so the top places a diode beside each partition input and beside each gate that a partition output drives.
     - Sign-off's antenna check passes at both levels.
   * - the top's power and IR drop
     - Each partition counts as one instance drawing the 24.16 mW of its own run, at the typical corner.
     - Estimate.
   * - the idle power share
     - Both levels' own idle and workload runs, at the typical corner.
     - Estimate.
   * - the insertion delay to the partitions' registers under Clocks
     - The top's pin arrival is added to the partition's insertion from a pin driven by a ``buf_4``.
     - The partitions' mean lies within 0.022 ns of the top's registers at every corner.

Known limits
------------

Both levels pass sign-off, and the design is not yet complete against its specification. The misses below stand in ``signoff/pending`` and in the README's table of targets.

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - Item
     - Specification
     - Measured
     - Source
   * - idle standard-cell power
     - at most 15% of full load
     - 29.8% (29.85 of 100.1 mW), the partition alone 27.1% (6.2 of 22.9 mW). The clock gates of each partition and the tree buffers above them toggle at idle.
     - ``make idle-power`` on the sign-off workload and idle runs of the release run
   * - partition insertion delay, slow corner
     - at most 2.5 ns
     - 2.201 to 2.591 ns
     - ``make clock-report`` on partition-39 final (release run)
   * - partition register spread, slow corner
     - at most 0.3 ns
     - 0.391 ns
     - ``make clock-report`` on partition-39 final (release run)
   * - top core clock, slow corner
     - insertion at most 2.5 ns and spread at most 0.3 ns, as the clock report applies them
     - top registers at 3.631 to 4.106 ns (mean 3.914 ns), spread 0.475 ns
     - ``make clock-report`` on top-22 final (release run)

``make clock-report`` reads the flow's own extraction (nominal RC) at the slow corner with the constraints' 5% derate. On sign-off's extraction without the derate, ``make clock-insertion`` gives 2.204 to 2.596 ns (spread 0.391 ns) inside partition-39 at the slow corner, and both reports miss the same targets. The clock report also counts 58 ``buf_8`` leaf buffers below gates in partition-39, which the ECO rounds made one size larger for clock pin slew. The clock pin slew (128 ps at typical) meets its target, and sign-off's clocks check passes at both levels.
