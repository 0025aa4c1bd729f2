Integration notes
=================

Adare-TCF is delivered as the hard block ``adare_tcf``, which holds four copies of the hardened partition ``tcf_partition``. The chip integrates the top level only. Its ports, registers and reset outcomes are specified in the interface specification, and its architecture, floorplan and budgets in the specification.

The figures in these notes come from the Release 1.2 run, ``make signoff`` on a clean clone of commit ``9e48197`` with an empty build folder, started at 23:29 UTC and ended at 03:12 UTC. It built partition-46 final (``build/flow/results/ihp-sg13g2/tcf_partition/final``), the partition after its three closure rounds, with its abstract and Liberty views, and top-35 final (``build/flow/results/ihp-sg13g2/adare_tcf/final``), the top after its four closure rounds, and it wrote the hand-off views from both. Two earlier Release 1.2 runs, on commits ``db4dc81`` and ``990434e``, built the same partition and no top; no figure of theirs or of an earlier release is repeated here. Figures that ``make signoff`` does not print were measured after the run on its databases, its sign-off reports and its cut of the kit, with the scripts that each table names. Trials of the top outside a release, among them top-34 with the clock on its own layers, are recorded in the run records, not here.

The Release 1.2 run is the first release of the root-gate revision (specification, RTL freeze). The revised RTL keeps every port, register and outcome of the interface specification apart from the stop rule for open clusters. In each partition the clock pin drives one ``sg13g2_buf_4``, and that buffer drives a main root gate and an always-on root gate side by side. At the top, the core, link and APB clocks each drive a root gate and an always-on gate. With acquisition stopped and no access in progress, only the clock pins, the root gates and the small always-on branches toggle at both levels.

Outline
-------

The outline and pins are read from top-35 final. Routing does not move the macros, the partitions or the pins. The die is 4,752.48 x 2,018.52 um. The four partitions (1,148.16 x 1,670.76 um each, orientation R0) stand in a row along the south edge in channel order, with their lower left corners at x = 20.16, 1,208.16, 2,396.16 and 3,584.16 um and y = 22.68 um. The top's logic fills the strip above them, and the two derandomizer macros stand at the east end of the strip against the north edge (x = 3,301.92 to 4,747.58 um). The top's database routes signals on Metal2 to TopMetal1, and TopMetal2 carries power only. Chip signals are not routed over the block.

Pins
----

Every signal pin of top-35 is a 0.2 x 0.8 um shape on Metal4 (north and south edges) or a 0.8 x 0.2 um shape on Metal3 (west edge). The east edge has no pins. Positions are pin centres, measured from the die's lower left corner.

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

The partition's own pins, in the LEF view that the run wrote from partition-46 final, are on Metal4. The south edge carries ``adc_data[0]`` to ``adc_data[79]`` and ``adc_valid`` from x = 139.20 to 1,008.96 um. The north edge carries, west to east from x = 135.84 to 1,012.32 um, ``filt_data[0]`` to ``filt_data[63]``, the request side of the ``cfg_`` bus, ``core_clk`` and ``core_rst_n`` (x = 573.12 and 575.52 um), ``filt_valid``, the response side of the ``cfg_`` bus, the scan pins and ``filt_data[64]`` to ``filt_data[127]``.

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

Latency
-------

The partition's bench in the Release 1.2 run's sign-off of partition-46 measured a frame every 28 cycles, a filtered sample leaving its partition 7 cycles after its ADC sample for every channel (7 at least and 7 at most, so no spread between channels), and an adaptation pass of 6,144 cycles. The specification allows 31 cycles of filtered latency. The top's bench in the sign-off of top-35 measured a frame every 28 cycles; sign-off's function checks of the top, the locked bench with its stream and register expectations among them, pass.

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

The three clocks are asynchronous to one another and must run while any reset is asserted. Outside resets ``link_clk`` may stop at any time and ``apb_clk`` between transfers. ``core_clk`` runs without pause. Each of them drives a root gate and an always-on gate at the top, and ``core_clk`` also drives the four partition clock pins through its own tree, never from below the top's gates.

Insertion delay
~~~~~~~~~~~~~~~

``scripts/clock_insertion.tcl``, the script behind ``make clock-insertion``, measures the arrival of the rising edge at every register and macro clock pin from the clock port. It was run after the Release 1.2 run on partition-46 final and top-35 final, one corner a session, with that corner's Liberty (the run's cut of the kit, the SRAM macros and, at the top, the partition's view of that corner) and sign-off's extraction of that corner from the run's sign-off of each level. The 5% OCV derate of the constraints is left out, and the figures are the extracted delays. The partition is measured from its pin with the slew of the ``buf_4`` that its constraints assume. The rows for the partitions' registers at the top add the partition's own figures to the arrival at its clock pin, so they rest on that assumed slew too. Values are minimum, mean and maximum in ns, and the range for macro pins.

.. list-table::
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - From, to
     - Pins
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, −40 C)
   * - partition ``core_clk`` pin to its registers
     - 6,899
     - 2.057, 2.240, 2.477
     - 1.283, 1.395, 1.542
     - 0.836, 0.908, 0.997
   * - partition ``core_clk`` pin to the snapshot ``A_CLK``
     - 4
     - 1.893 to 1.998
     - 1.172 to 1.241
     - 0.764 to 0.810
   * - ``core_clk`` to the four partition clock pins
     - 4
     - 1.559, 1.594, 1.636
     - 0.958, 0.980, 1.009
     - 0.623, 0.635, 0.652
   * - ``core_clk`` to the partitions' registers (pin plus partition)
     - 27,596
     - 3.616, 3.834, 4.113
     - 2.241, 2.375, 2.551
     - 1.459, 1.543, 1.649
   * - ``core_clk`` to the top's registers
     - 4,144
     - 3.588, 3.962, 4.094
     - 2.210, 2.441, 2.523
     - 1.450, 1.591, 1.639
   * - ``core_clk`` to the derandomizer ``A_CLK``
     - 2
     - 3.531 to 3.640
     - 2.163 to 2.235
     - 1.400 to 1.452
   * - ``apb_clk`` to its registers
     - 101
     - 0.976, 1.088, 1.125
     - 0.611, 0.684, 0.707
     - 0.409, 0.456, 0.469
   * - ``link_clk`` to its registers
     - 132
     - 1.508, 1.790, 1.905
     - 0.938, 1.112, 1.184
     - 0.622, 0.726, 0.770
   * - ``link_clk`` to the derandomizer ``B_CLK``
     - 2
     - 1.469 to 1.515
     - 0.909 to 0.937
     - 0.594 to 0.612

Every port budget counts from the mean arrival of its clock at the top's own registers, because the constraints take the register nearest that mean as the reference pin of each input and output delay. The chip's registers that launch or capture at the block's ports must therefore be clocked at that mean: 3.962 ns after ``core_clk`` at the slow corner, 1.088 ns after ``apb_clk`` and 1.790 ns after ``link_clk`` (2.441, 0.684 and 1.112 ns at typical, 1.591, 0.456 and 0.726 ns at fast). Any difference between the chip's clock at those registers and this mean comes out of the port's budget or out of its hold margin. In top-35 the top's registers are clocked 0.128 ns after the partitions' registers on average at the slow corner (0.066 ns at typical, 0.048 ns at fast).

Clock latency between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's core clock tree brings its own registers to the mean arrival at the partition clock pins plus the partition's mean insertion delay. The Makefile measures that delay with the clock report on the routed partition whose views the top reads (``PARTITION_CLOCK_INSERTION``, written to ``clock_insertion.txt`` in partition-46 final), and in the Release 1.2 run it was 2.266 ns at the slow corner, the partition's port buffer and root gate included. The clock report reads the flow's own extraction (nominal RC) with the constraints' 5% derate. The rows below come from the run's ``make clock-report`` on partition-46 final and top-35 final.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item, slow corner (ns)
     - Release 1.2 run
   * - partition's mean insertion assumed by the top's tree (``PARTITION_CLOCK_INSERTION``)
     - 2.266
   * - partition's registers, partition-46 final (6,899 pins)
     - 2.086 to 2.499, mean 2.266, spread 0.412
   * - partition clock pins, top-35 final
     - 1.556 to 1.631
   * - partitions' registers (pin mean plus 2.266)
     - 3.856
   * - top's registers, top-35 final (4,144 pins)
     - 3.659 to 4.156, mean 4.027, spread 0.497
   * - always-on branch (263 registers) and main branch (3,881 registers), means
     - 3.852 and 4.039
   * - mean of the top's registers less mean of the partitions' registers
     - +0.172

On the routed top, the clock report reads the top's registers 0.172 ns after the partitions' on average, against the 0.15 ns that it allows, and their spread at 0.497 ns against 0.3 ns (``CLOCK REPORT MISSED``, ``signoff/pending``). The top's core tree was routed on every layer from Metal2 to TopMetal1; with the clock on Metal4 and Metal5 and double spacing above the gates, as the scripts now build it, a trial top on the same placement read 0.079 ns and 0.355 ns (top-34, in the run records). The derandomizer ``A_CLK`` pins lead the registers at their A pins by 0.213 and 0.326 ns, against a target of 0.3 to 0.5 ns. The top's chain ahead of its root gates (30 buffers in top-35) is built of buffers rather than delay cells to follow the partitions' buffered trees across corners. The clock pin slew at the top is 104 ps at typical.

Root gates and wake-up
~~~~~~~~~~~~~~~~~~~~~~

A partition's main root gate closes when the partition has no work, and a register access wakes it. The edge that takes ``cfg_req`` into the always-on request register also opens the main gate for the next edge, at which the register slave decodes the request. An access to a sleeping partition therefore keeps the latency of an access to a running one: ``cfg_ack`` is high in the fourth cycle after ``cfg_req``, and the APB side sees no additional wait state (specification, Clocks and resets). With no other work the gate is closed again from the sixth edge after the one that took the request. The behaviour is the RTL's and does not depend on the layout. In the Release 1.2 run, ``make wake-tests`` passed its nine runs, among them the partition bench's accesses around stops, where every register access other than a snapshot command must be answered exactly four cycles after ``cfg_req``, and ``make prove-bus`` passed with partition 0's slave waking from a stopped clock.

Partition port timing
~~~~~~~~~~~~~~~~~~~~~

Sign-off of partition-46 in the Release 1.2 run times the partition's pins against the port budgets of its own constraints, which reserve 0.3 ns of setup and of hold for the tree that the partition and the top do not share. Slacks are in ns, at the corner that binds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Slack
     - Worst path
   * - setup, slow corner (whole partition)
     - +0.128
     - ``u_part_regs/coef_pending`` to ``u_part_regs/coef_word[30]``
   * - hold, fast corner (whole partition)
     - +0.007
     - ``adc_data[19]`` to ``u_capture/captured_data[19]``
   * - output setup, slow corner
     - +0.819
     - ``u_part_regs/cfg_rdata[17]`` to ``cfg_rdata[17]``
   * - output hold, fast corner
     - +0.029
     - ``u_output_align/filt_data[97]`` to ``filt_data[97]``
   * - clock skew at the port registers, slow corner
     - 0.177 (at most 0.5)
     - 303 port registers, mean arrival 2.214 ns

Sign-off of top-35 passes at both corners, with +0.155 ns of setup at the slow corner (``gen_suppress[3].u_zero_suppress/restarting`` to ``u_packer/gen_group[3].sample_q[4]``), +0.023 ns of hold at the fast corner, and the skew at its port registers within its limits (``core_clk`` 0.086 ns over 5 port registers, ``apb_clk`` 0.110 ns over 84, ``link_clk`` 0.111 ns). ``make flat-timing``, which times both levels' netlists together with sign-off's extraction of each, passes at the fast corner and misses setup at the slow corner by 0.009 ns on one path, from ``u_partition0/u_output_align/filt_valid`` to ``gen_suppress[0].u_zero_suppress/gen_channel[5].above`` in the column above that partition; every other group of paths between the levels passes (the ADC inputs with +0.382 ns of setup, the register bus with +1.736 ns or more, hold +0.098 ns at the slow corner).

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

The resets need no order between them. At power-up all three are held low together, with the three clocks running, for at least 200 ns, and are then released in any order. Every reset synchronizer is clocked from an always-on branch, and each root gate is open while its domain's reset is asserted and for a fixed number of edges after it ends, so the release cycles above hold whatever the gates were doing. The outcome of each reset alone is specified in the interface specification (section Clocks and resets). ``make reset-tests`` runs each reset alone in mid-traffic and all three together, at their minimum lengths, and all its runs passed in the Release 1.2 run (11 of 11). An APB access that starts in the first cycles after ``core_rst_n`` rises either completes normally or ends with ``apb_pslverr`` and has no effect, so software retries an access that ended with an error. SRAM contents are not reset. In shift mode the synchronizers pass the reset pins straight through, and the tester controls every reset directly.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, the clock gates, root gates included, are held open, the SRAM enables are held at 0, and each clock shifts its own chains at 25 MHz. The constraints of shift mode give every port 10 ns of outside delay. The map below comes from ``scripts/scan_chains.tcl`` in the Release 1.2 run, on partition-46 final (8 chains, 6,899 scan flops) and on top-35 (39 chains, whose 4,377 flops of the top's own join the partitions' chains).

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
     - 863 for j = 0 to 2, 862 for j = 3 to 7
     - partition core
   * - 32 to 36
     - the top's own flops
     - ``core_clk``
     - 828 (827 for chain 36)
     - top core
   * - 37
     - the top's own flops
     - ``apb_clk``
     - 101
     - APB
   * - 38
     - the top's own flops
     - ``link_clk``
     - 132
     - link

No chain mixes clock domains. The longest holds 863 flops, and a full load or unload takes 863 shift cycles (34.52 us at 25 MHz). In the Release 1.2 run ``make scan-shift`` shifted through the 8 chains of partition-46 final in simulation (``SCAN SHIFT PASS: 8 chains, 6899 flops, longest 863``), and its failing cases failed. Sign-off's shift mode on partition-46 leaves +22.879 ns of setup at the slow corner and +0.032 ns of hold at the fast corner. ``make scan-shift-top`` shifted through all 39 chains of top-35 final with the partitions' netlists in (``SCAN SHIFT PASS: 39 chains, 31973 flops, longest 863, 1758 cycles``), and sign-off's shift mode on top-35 passes.

Stream receiver
---------------

A cluster is a header word followed by 1 to 16 sample words of one channel, the last with its last flag set. Clusters of different channels interleave, and the receiver sorts words by the channel tag in bits 30:26. Words are defined in the interface specification (section Zero suppression and clusters).

After every clear of the FIFO (a core reset, a link reset, or both), the first word that the block sends is the restart word 0x8200_0000, before any cluster. A stop that drops an open cluster also writes a restart word after the stop's last words. On a restart word the receiver discards every cluster whose last word it has not received, because the rest of such a cluster was lost with the FIFO's contents. The restart word is told from a header by bit 25, which is 1 in the restart word and 0 in a header. Outside these resets and a stop, the stream never carries a partial cluster.

A word moves at a rising edge of ``link_clk`` where ``link_valid`` and ``link_ready`` are both 1. A word that ``link_valid`` presented before a reset pulled it low can still move at the pins and then counts as sent. ``link_ready`` may fall at any time. While ``link_ready`` stays high, no cluster is dropped for space if no frame needs more than 28 words, any k consecutive frames need at most 16k + E words, and at most N clusters write words in any two consecutive frames, with E + 17N ≤ 480 (specification, Top). A new cluster of 12 samples on one channel in every frame, each channel in turn, meets it with E = 0 and N = 11.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM macros' ``VDDARRAY!`` is joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid and supply pins (top-35 final, partition-46 final)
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
     - Metal1 rails, Metal5 straps (1.2 um wide, a pitch of 45.36 um for each net) and the TopMetal1 straps above. The snapshot macros' Metal4 supply pins join the TopMetal1 straps through via stacks.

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
     - ``VSS`` 0.073% (0.880 mV), ``VDD`` 0.047% (0.568 mV), partition-46 final
     - ideal supplies at its TopMetal1 pins, its own workload (22.22 mW)
   * - top
     - 1.0%
     - ``VDD`` 0.068% (0.81 mV), ``VSS`` 0.044% (0.526 mV), top-35 final
     - ideal supplies at its TopMetal2 pins, each partition drawing the power of its own run (98.12 mW in all)

Both analyses are static, at 1.20 V with the power of sign-off's workload run at the typical corner. Partition-46 draws 22.22 mW in sign-off's workload run, of which 22.08 mW is in standard cells, and 1.674 mW in standard cells in the idle run with acquisition stopped, 7.6% of full load (``scripts/idle_power.py`` on the partition's two reports). The block draws 97.02 mW in standard cells at full load, the four partitions' and the top's own, and 8.772 mW idle, 9.04% of full load (``make idle-power``, ``IDLE POWER PASS``); the top's own cells draw 8.709 and 2.074 mW. These power figures are estimates at the typical corner only.

``scripts/power_groups.tcl`` (``make power-groups``) splits partition-46's standard-cell power by clock tree group, from sign-off's instance power tables of the two runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Group, partition-46 final
     - Cells
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - root gates
     - 2
     - 0.011
     - 0.007
     - 64.4%
   * - always-on branches
     - 74
     - 0.477
     - 0.463
     - 97.1%
   * - trunk (port buffer and the tree to the group gates)
     - 172
     - 2.714
     - 0.084
     - 3.1%
   * - group gates
     - 523
     - 1.392
     - 0.034
     - 2.5%
   * - leaf buffers
     - 1,245
     - 2.181
     - 0.028
     - 1.3%
   * - flops
     - 6,850
     - 10.292
     - 0.356
     - 3.5%
   * - other cells
     - 40,426
     - 5.011
     - 0.702
     - 14.0%
   * - standard cells
     -
     - 22.079
     - 1.674
     - 7.6%

The same script splits top-35's own standard-cell power (the partitions excluded) by group.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Group, top-35 final
     - Cells
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - root gates
     - 6
     - 0.016
     - 0.012
     - 77.1%
   * - always-on branches
     - 498
     - 1.418
     - 1.410
     - 99.4%
   * - trunk (port buffers and the tree to the group gates)
     - 158
     - 2.524
     - 0.585
     - 23.2%
   * - group gates
     - 209
     - 0.482
     - 0.008
     - 1.7%
   * - leaf buffers
     - 538
     - 0.799
     - 0.009
     - 1.1%
   * - flops
     - 4,024
     - 2.751
     - 0.029
     - 1.1%
   * - other cells
     - 21,858
     - 0.720
     - 0.020
     - 2.8%
   * - standard cells
     -
     - 8.709
     - 2.074
     - 23.8%

The top's trunk keeps 0.585 mW when idle: it holds the chain of buffers between ``core_clk`` and the top's root gates and the branches to the four partition clock pins, which stand above every gate. With the partitions' 1.674 mW each, the block idles at 9.04% of full load.

Views
-----

``make abstract`` wrote partition-46's LEF abstract and its Liberty views for the slow, fast and typical corners in the Release 1.2 run, each in a session with one corner loaded, from the flow's own extraction (nominal RC) at every corner. These are the views that top-35 was built on. ``make handoff`` writes the hand-off views into ``build/handoff/tcf_partition`` and ``build/handoff/adare_tcf`` and checks every netlist of both levels against the approved cell list, with the result in ``build/handoff/census.log``. Each level gets its GDS, final netlist, LEF abstract, Liberty views for the slow, fast and typical corners, SPEF for each corner from sign-off's extraction, and one SDC for each mode (``func``, ``shift``) as sign-off reads it. The Release 1.2 run wrote them from partition-46 final and top-35 final, and the census passed on all eleven netlists of both levels (synthesized, routed and each closure round).

Every step that times or maps cells reads the approved cut of the kit's own standard-cell Liberty (revision 0.1.4) in ``build/kit``: synthesis, the flow and its closure rounds, flat timing, the hand-off views and sign-off, whose three corners name the cut's files. The SRAM views come from the kit's ``sg13g2_sram`` folder at every step.

Abstract and typical views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell and macro in the block has slow, typical and fast Liberty views, the two SRAM macros included. No timing figure rests on a typical-only SRAM view. The figures below would rest on the partition's abstract or on the typical corner alone.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Figure
     - Rests on
     - Status in the Release 1.2 run
   * - the top's timing in sign-off
     - The partition's Liberty views, written from partition-46 final with the flow's nominal extraction at every corner.
     - Sign-off passes (setup +0.155 ns, hold +0.023 ns). ``make flat-timing``, which times both levels' netlists with sign-off's extraction, misses setup by 0.009 ns at the slow corner on one path from a partition's ``filt_valid``.
   * - the top's placement, routing, DRC and LVS
     - The partition's abstract LEF. Sign-off's DRC and LVS of the top take the partition as a black box.
     - Pass at the top; the partition's own DRC and LVS pass in its sign-off run.
   * - antenna ratios at the partition pins
     - The abstract carries no antenna areas, so the top places a diode beside each partition input and beside each gate that a partition output drives.
     - Sign-off's antenna check passes at both levels. The kit's stricter reading across the partition edge was not run.
   * - the top's power and IR drop
     - Each partition counts as one instance drawing the power of its own run, at the typical corner.
     - 98.12 mW; drop 0.068% at the top.
   * - the idle power share
     - Both levels' own idle and workload runs, at the typical corner.
     - 9.04% for the block.
   * - the insertion delay to the partitions' registers under Clocks
     - The top's pin arrival added to the partition's insertion from a pin driven by a ``buf_4``.
     - Measured on sign-off's extraction as the sum; the partition's pins see the top's tree instead of a ``buf_4``.

Known limits
------------

The design is not signed off. The Release 1.2 run leaves the misses below, and ``signoff/pending`` lists the project's open items.

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - Item
     - Specification
     - Measured
     - Source
   * - sign-off of both levels
     - SIGNOFF PASS
     - ``tcf_partition`` SIGNOFF OPEN, 28 checks passed, clocks open on clock pin slew; ``adare_tcf`` SIGNOFF OPEN, 29 checks passed, ``levels`` open on the partition's item
     - ``signoff run`` on partition-46 final and top-35 final
   * - flat timing across both levels, slow corner
     - no negative slack
     - -0.009 ns of setup from ``u_partition0/u_output_align/filt_valid`` to ``gen_suppress[0].u_zero_suppress/gen_channel[5].above``; hold +0.098 ns; the fast corner passes
     - ``make flat-timing``
   * - partition clock pin slew, typical corner
     - at most 150 ps
     - 215.73 ps at ``u_coef_store/g_pending[34].value[2]``, 32 of 6,899 pins over
     - sign-off's clocks check on partition-46 final
   * - partition register spread, slow corner
     - at most 0.3 ns
     - 0.412 ns (2.086 to 2.499 ns, mean 2.266 ns)
     - ``make clock-report`` on partition-46 final
   * - top registers against the partitions' registers, slow corner
     - mean within 0.15 ns, spread at most 0.3 ns, latest at most 2.5 ns after the latest partition pin
     - 0.172 ns after, spread 0.497 ns, latest 4.156 ns against 4.131 ns; derandomizer ``u_derand_lo`` lead 0.213 ns against 0.3 to 0.5 ns
     - ``make clock-report`` on top-35 final

``make clock-report`` reads the flow's own extraction (nominal RC) at the slow corner with the constraints' 5% derate. On sign-off's extraction without the derate, ``scripts/clock_insertion.tcl`` gives 2.057 to 2.477 ns (spread 0.420 ns) inside partition-46 at the slow corner, so both readings meet the 2.5 ns insertion bound and miss the spread. The clock report finds no ``buf_8`` leaf buffer below a gate, one buffer between the clock pin and the root gates, and snapshot macro leads of 0.303 to 0.366 ns, within their 0.3 to 0.5 ns target.
