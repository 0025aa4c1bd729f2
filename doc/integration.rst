Integration notes
=================

Adare-TCF is delivered as the hard block ``adare_tcf``, which holds four copies of the hardened partition ``tcf_partition``. The chip integrates the top level only. Its ports, registers and reset outcomes are specified in the interface specification, and its architecture, floorplan and budgets in the specification.

The figures in these notes come from the Release 1.6 run, ``make signoff`` on a clean clone of commit ``292ed02`` with an empty build folder, started at 22:14 UTC on 2026-12-28 and ended at 02:19 UTC on 2026-12-29. It built partition-54 final (``build/flow/results/ihp-sg13g2/tcf_partition/final``), the partition after its three closure rounds, with its abstract and Liberty views, and top-40 final (``build/flow/results/ihp-sg13g2/adare_tcf/final``), the top after its four closure rounds, and it wrote the hand-off views from both. Figures that ``make signoff`` does not print were measured after the run on its databases, its sign-off reports and its cut of the kit, with the scripts that each table names. Trials of the top outside a release are recorded in the run records, not here.

The Release 1.6 run builds the root-gate revision (specification, RTL freeze). The revised RTL keeps every port, register and outcome of the interface specification apart from the stop rule for open clusters. In addition, a channel's coefficient replacement now waits for the next accepted frame while the adaptation's load or store of that channel's set is part way (interface specification, Coefficient sets). In each partition the clock pin drives one ``sg13g2_buf_4``, and that buffer drives a main root gate and an always-on root gate side by side. At the top, the core, link and APB clocks each drive a root gate and an always-on gate. With acquisition stopped and no access in progress, only the clock pins, the root gates and the small always-on branches toggle at both levels.

Outline
-------

The outline and pins are read from top-40 final. Routing does not move the macros, the partitions or the pins. The die is 4,872.48 x 2,018.52 um (2.414:1, 9.84 mm2). The four partitions (1,148.16 x 1,670.76 um each, orientation R0) stand in a row along the south edge in channel order, with their lower left corners at x = 80.16, 1,268.16, 2,456.16 and 3,644.16 um and y = 22.68 um, which leaves side margins of 80.16 um. The top's logic fills the strip above them, and the two derandomizer macros stand at the east end of the strip against the north edge (x = 3,421.92 to 4,867.58 um). The top's database routes signals on Metal2 to TopMetal1, and TopMetal2 carries power only. The clock tree above the gates, with the branches to the partition clock pins, is routed at double spacing and almost entirely on Metal4 and Metal5 (``TOP_CLOCK_SPACING = 1``), while the leaf nets below the gates run mainly on Metal2 and Metal3. Chip signals are not routed over the block.

Pins
----

Every signal pin of top-40 is a 0.2 x 0.8 um shape on Metal4 (north and south edges) or a 0.8 x 0.2 um shape on Metal3 (west edge). The east edge has no pins. Positions are pin centres, measured from the die's lower left corner.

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
     - group g from x = 219.36 + 1,188 g to 1,089.12 + 1,188 g, neighbouring pins 10.56 to 11.04 apart
   * - north
     - Metal4
     - ``core_clk``, ``core_rst_n``
     - x = 2,435.04 and 2,437.44, at the die's centre
   * - north
     - Metal4
     - ``link_clk``, ``link_rst_n``, ``link_ready``, ``link_valid``, ``link_data[0]`` to ``link_data[31]``, west to east
     - x = 3,369.12 to 3,411.36, west of the derandomizer macros
   * - west
     - Metal3
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[38]``, ``scan_out[0]`` to ``scan_out[38]``, south to north
     - y = 1,714.44 to 1,853.04, pins 1.68 to 2.10 apart
   * - west
     - Metal3
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``, ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``, south to north
     - y = 1,855.14 to 2,013.90

Channel c (0 to 31) occupies ``adc_data[10c+9:10c]``. The south pins therefore follow the analog array's channel order with channel 0 at the west end, and each ADC pin stands directly below the partition pin that it feeds. The block has 525 signal pins.

The partition's own pins, in the LEF view that the run wrote from partition-54 final, are on Metal4. The south edge carries ``adc_data[0]`` to ``adc_data[79]`` and ``adc_valid`` from x = 139.20 to 1,008.96 um. The north edge carries, west to east from x = 135.84 to 1,012.32 um, ``filt_data[0]`` to ``filt_data[63]``, the request side of the ``cfg_`` bus, ``core_clk`` and ``core_rst_n`` (x = 573.12 and 575.52 um), ``filt_valid``, the response side of the ``cfg_`` bus, the scan pins and ``filt_data[64]`` to ``filt_data[127]``.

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

The partition's bench in the Release 1.6 run's sign-off of partition-54 measured a frame every 28 cycles, a filtered sample leaving its partition 7 cycles after its ADC sample for every channel (7 at least and 7 at most, so no spread between channels), and an adaptation pass of 6,144 cycles. The specification allows 31 cycles of filtered latency. The top's bench in the sign-off of top-40 measured a frame every 28 cycles, and the locked bench with its stream and register expectations passes, as do the simulations of the synthesized and final netlists. Sign-off's function checks of the top pass, the mutation check included (26 of 30 mutants caught, 86.667% against at least 85%).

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

``scripts/clock_insertion.tcl``, the script behind ``make clock-insertion``, measures the arrival of the rising edge at every register and macro clock pin from the clock port. It was run after the Release 1.6 run in the run's clone, on partition-54 final and top-40 final with their sign-off extractions, one corner a session, with that corner's Liberty (the run's cut of the kit, the SRAM macros and, at the top, the partition's view of that corner) and sign-off's extraction of that corner. The 5% OCV derate of the constraints is left out, and the figures are the extracted delays. The partition is measured from its pin with the slew of the ``buf_4`` that its constraints assume. The rows for the partitions' registers at the top add the partition's own figures to the arrival at its clock pin, so they rest on that assumed slew too. Values are minimum, mean and maximum in ns, and the range for macro pins.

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
     - 2.082, 2.251, 2.399
     - 1.291, 1.400, 1.494
     - 0.840, 0.910, 0.970
   * - partition ``core_clk`` pin to the snapshot ``A_CLK``
     - 4
     - 1.825 to 1.877
     - 1.123 to 1.160
     - 0.723 to 0.751
   * - ``core_clk`` to the four partition clock pins
     - 4
     - 1.290, 1.297, 1.316
     - 0.798, 0.802, 0.813
     - 0.524, 0.527, 0.534
   * - ``core_clk`` to the partitions' registers (pin plus partition)
     - 27,596
     - 3.372, 3.548, 3.715
     - 2.089, 2.202, 2.307
     - 1.364, 1.437, 1.504
   * - ``core_clk`` to the top's registers
     - 4,144
     - 3.354, 3.493, 3.636
     - 2.081, 2.171, 2.260
     - 1.382, 1.438, 1.492
   * - ``core_clk`` to the derandomizer ``A_CLK``
     - 2
     - 3.017 to 3.086
     - 1.865 to 1.906
     - 1.230 to 1.256
   * - ``apb_clk`` to its registers
     - 101
     - 0.962, 1.060, 1.100
     - 0.605, 0.669, 0.696
     - 0.408, 0.449, 0.466
   * - ``link_clk`` to its registers
     - 132
     - 1.593, 1.794, 1.886
     - 0.992, 1.118, 1.175
     - 0.660, 0.739, 0.775
   * - ``link_clk`` to the derandomizer ``B_CLK``
     - 2
     - 1.473 to 1.567
     - 0.916 to 0.971
     - 0.607 to 0.640

Every port budget counts from the mean arrival of its clock at the top's own registers, because the constraints take the register nearest that mean as the reference pin of each input and output delay. The chip's registers that launch or capture at the block's ports must therefore be clocked at that mean: 3.493 ns after ``core_clk`` at the slow corner, 1.060 ns after ``apb_clk`` and 1.794 ns after ``link_clk`` (2.171, 0.669 and 1.118 ns at typical, 1.438, 0.449 and 0.739 ns at fast). Any difference between the chip's clock at those registers and this mean comes out of the port's budget or out of its hold margin. In top-40 the top's registers are clocked 0.055 ns before the partitions' registers on average at the slow corner and 0.031 ns before them at typical, and 0.001 ns after them at fast.

Clock latency between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's core clock tree brings its own registers to the mean arrival at the partition clock pins plus the partition's mean insertion delay. The Makefile measures that delay with the clock report on the routed partition whose views the top reads (``PARTITION_CLOCK_INSERTION``, written to ``clock_insertion.txt`` in partition-54 final), and in the Release 1.6 run it was 2.278 ns at the slow corner, the partition's port buffer and root gate included. The clock report reads the flow's own extraction (nominal RC) with the constraints' 5% derate. The rows below come from the run's ``make clock-report`` on partition-54 final and top-40 final.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item, slow corner (ns)
     - Release 1.6 run
   * - partition's mean insertion assumed by the top's tree (``PARTITION_CLOCK_INSERTION``)
     - 2.278
   * - partition's registers, partition-54 final (6,899 pins)
     - 2.111 to 2.422, mean 2.278, spread 0.311
   * - partition clock pins, top-40 final
     - 1.302 to 1.326
   * - partitions' registers (pin mean plus 2.278)
     - 3.587
   * - top's registers, top-40 final (4,144 pins)
     - 3.439 to 3.713, mean 3.574, spread 0.274
   * - always-on branch (263 registers) and main branch (3,881 registers), means
     - 3.531 and 3.577
   * - mean of the top's registers less mean of the partitions' registers
     - −0.013

On the routed top, the clock report reads the top's registers 0.013 ns before the partitions' on average and the main branch 0.010 ns before, within the 0.15 ns that it allows, and their spread at 0.274 ns, within 0.3 ns, so the top's half of the report passes (``CLOCK REPORT PASS``). The latest register, at 3.713 ns, stays within 2.5 ns of the latest partition clock pin (1.326 ns). In top-40 every group gate or clone whose registers lie more than 0.1 ns ahead of the mean of the top's registers has one ``sg13g2_buf_2`` in front of its clock pin (41 such buffers), and the chain ahead of the core root gates is sized last in the tree stage, on legalized cells. Top-40 is built with ``TOP_CLOCK_SPACING = 1``, so its tree above the gates is routed on Metal4 and Metal5 at double spacing. The derandomizer ``A_CLK`` pins lead the registers at their A pins by 0.401 ns (``u_derand_lo``) and 0.331 ns (``u_derand_hi``), within their target of 0.3 to 0.5 ns. The tree stage places their taps for a lead of 0.55 ns on placement estimates (``MACRO_CLOCK_LEAD``), because the lead read after routing is 0.12 to 0.17 ns shorter. The clock report counts 29 buffers in the ``core_clk`` tree above every gate, among them the chain of 9 ``buf_2`` cells ahead of the root gates, and no delay cell on a clock net. The chain is built of buffers rather than delay cells to follow the partitions' buffered trees across corners. The worst clock pin slew at the top is 116 ps at typical.

Root gates and wake-up
~~~~~~~~~~~~~~~~~~~~~~

A partition's main root gate closes when the partition has no work, and a register access wakes it. The edge that takes ``cfg_req`` into the always-on request register also opens the main gate for the next edge, at which the register slave decodes the request. An access to a sleeping partition therefore keeps the latency of an access to a running one: ``cfg_ack`` is high in the fourth cycle after ``cfg_req``, and the APB side sees no additional wait state (specification, Clocks and resets). With no other work the gate is closed again from the sixth edge after the one that took the request. The behaviour is the RTL's and does not depend on the layout. In the Release 1.6 run, ``make wake-tests`` passed its nine runs, among them the partition bench's accesses around stops, where every register access other than a snapshot command must be answered exactly four cycles after ``cfg_req``, and ``make prove-bus`` passed with partition 0's slave waking from a stopped clock.

Partition port timing
~~~~~~~~~~~~~~~~~~~~~

Sign-off of partition-54 times the partition's pins against the port budgets of its own constraints, which reserve 0.3 ns of setup and of hold for the tree that the partition and the top do not share. The worst paths below come from the Release 1.6 run's sign-off of partition-54. Slacks are in ns, at the corner that binds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Slack
     - Worst path
   * - setup, slow corner (whole partition)
     - +0.072
     - ``cfg_req`` to ``u_root_enable/main_enable``
   * - hold, fast corner (whole partition)
     - +0.021
     - ``adc_data[15]`` to ``u_capture/captured_data[15]``
   * - output setup, slow corner
     - +0.813
     - ``u_part_regs/cfg_rdata[28]`` to ``cfg_rdata[28]``
   * - output hold, fast corner
     - +0.035
     - ``u_output_align/filt_data[57]`` to ``filt_data[57]``
   * - clock skew at the port registers, slow corner
     - 0.137 (at most 0.5)
     - 303 port registers, mean arrival 2.225 ns

Sign-off of top-40 passes timing at both corners, with +0.153 ns of setup at the slow corner (``gen_suppress[1].u_zero_suppress/restarting`` to ``u_packer/gen_group[1].history2_q[2]``), +0.029 ns of hold at the fast corner (``u_bridge/partition_rdata[19]`` to the scan input of ``u_top_regs/read_data[30]``), and the skew at its port registers within its limits (``core_clk`` 0.083 ns over 5 port registers, ``apb_clk`` 0.095 ns over 84, ``link_clk`` 0.122 ns over 36). ``make flat-timing``, which times both levels' netlists together with sign-off's extraction of each, passes at both corners. At the slow corner it reads +0.058 ns of setup, from ``u_partition3/u_output_align/filt_valid`` to ``gen_suppress[3].u_zero_suppress/gen_channel[1].above`` in the column above that partition, and +0.158 ns of hold. At the fast corner it reads +2.283 ns of setup and +0.029 ns of hold, the latter from ``u_partition2/u_adapt/u_snapshot_ctrl/g_macro[1].address[3]`` to the address pins of snapshot macro a1 in the same partition. The flat run takes the reference of each port budget from the register nearest the mean clock arrival over both levels' registers, which the partitions' registers set, so a port path of the top alone can read tighter flat than in the top's sign-off. Every group of paths between the levels passes at both corners: the ADC inputs with +0.252 ns of setup, the register bus with +1.857 ns or more, the filtered samples with +0.058 ns and the resets with +3.384 ns at the slow corner, and hold of +0.267 ns or more at the fast corner.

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

The resets need no order between them. At power-up all three are held low together, with the three clocks running, for at least 200 ns, and are then released in any order. Every reset synchronizer is clocked from an always-on branch, and each root gate is open while its domain's reset is asserted and for a fixed number of edges after it ends, so the release cycles above hold whatever the gates were doing. The outcome of each reset alone is specified in the interface specification (section Clocks and resets). ``make reset-tests`` runs each reset alone in mid-traffic and all three together, at their minimum lengths, and all its runs passed in the Release 1.6 run (11 of 11). An APB access that starts in the first cycles after ``core_rst_n`` rises either completes normally or ends with ``apb_pslverr`` and has no effect, so software retries an access that ended with an error. SRAM contents are not reset. In shift mode the synchronizers pass the reset pins straight through, and the tester controls every reset directly.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, the clock gates, root gates included, are held open, the SRAM enables are held at 0, and each clock shifts its own chains at 25 MHz. The constraints of shift mode give every port 10 ns of outside delay. The map below comes from ``scripts/scan_chains.tcl`` in the Release 1.6 run, on partition-54 final (8 chains, 6,899 scan flops) and on top-40 final (39 chains, whose 4,377 flops of the top's own join the partitions' chains), the latter as ``make scan-shift-top`` traced it.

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
     - 829 (828 for chain 36)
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

No chain mixes clock domains. The longest holds 863 flops, and a full load or unload takes 863 shift cycles (34.52 us at 25 MHz). In the Release 1.6 run ``make scan-shift`` shifted through the 8 chains of partition-54 final in simulation (``SCAN SHIFT PASS: 8 chains, 6899 flops, longest 863, 1758 cycles``), and its failing cases failed. Sign-off's shift mode on partition-54 leaves +27.253 ns of setup at the slow corner and +0.036 ns of hold at the fast corner. ``make scan-shift-top`` shifted through all 39 chains of top-40 final with the partitions' netlists in (``SCAN SHIFT PASS: 39 chains, 31973 flops, longest 863, 1758 cycles``), and sign-off's shift mode on top-40 passes with +25.078 ns of setup at the slow corner and +0.029 ns of hold at the fast corner.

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
     - Grid and supply pins (top-40 final, partition-54 final)
   * - top pins
     - TopMetal2 straps running east to west across the whole die from x = 4.80 to 4,867.68 um, 5.0 um wide at a pitch of 75.6 um for each net, ``VDD`` and ``VSS`` 37.8 um apart. Two narrower straps lie below the regular ones (``VSS`` at y = 8.75 to 11.25 um, ``VDD`` at y = 15.27 to 17.27 um), which gives 27 ``VDD`` and 28 ``VSS`` straps.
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
     - ``VSS`` 0.097% (1.17 mV), ``VDD`` 0.045% (0.541 mV), partition-54 final
     - ideal supplies at its TopMetal1 pins, its own workload (23.15 mW)
   * - top
     - 1.0%
     - ``VDD`` 0.066% (0.786 mV), ``VSS`` 0.043% (0.511 mV), top-40 final
     - ideal supplies at its TopMetal2 pins, each partition drawing the power of its own run (101.58 mW in all)

Both analyses are static, at 1.20 V with the power of sign-off's workload run at the typical corner. Partition-54 draws 23.15 mW in sign-off's workload run, of which 23.01 mW is in standard cells, and 1.742 mW in standard cells in the idle run with acquisition stopped, 7.6% of full load (``scripts/idle_power.py`` on the partition's two reports). The block draws 100.5 mW in standard cells at full load, the four partitions' and the top's own, and 8.876 mW idle, 8.83% of full load (``make idle-power``, ``IDLE POWER PASS``). The top's own cells draw 8.430 and 1.906 mW. These power figures are estimates at the typical corner only.

``scripts/power_groups.tcl`` (``make power-groups``) splits partition-54's standard-cell power by clock tree group, from sign-off's instance power tables of the two runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Group, partition-54 final
     - Cells
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - root gates
     - 2
     - 0.011
     - 0.007
     - 64.2%
   * - always-on branches
     - 75
     - 0.480
     - 0.466
     - 97.1%
   * - trunk (port buffer and the tree to the group gates)
     - 166
     - 3.049
     - 0.093
     - 3.1%
   * - group gates
     - 600
     - 1.561
     - 0.039
     - 2.5%
   * - leaf buffers
     - 1,283
     - 2.208
     - 0.028
     - 1.3%
   * - flops
     - 6,850
     - 10.309
     - 0.356
     - 3.5%
   * - other cells
     - 40,480
     - 5.394
     - 0.753
     - 14.0%
   * - standard cells
     -
     - 23.012
     - 1.742
     - 7.6%

The same script splits top-40's own standard-cell power (the partitions excluded) by group.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Group, top-40 final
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
     - 510
     - 1.349
     - 1.340
     - 99.4%
   * - trunk (port buffers and the tree to the group gates)
     - 185
     - 2.286
     - 0.486
     - 21.3%
   * - group gates
     - 208
     - 0.488
     - 0.008
     - 1.7%
   * - leaf buffers
     - 539
     - 0.811
     - 0.009
     - 1.1%
   * - flops
     - 4,024
     - 2.747
     - 0.029
     - 1.1%
   * - other cells
     - 21,906
     - 0.733
     - 0.020
     - 2.8%
   * - standard cells
     -
     - 8.430
     - 1.906
     - 22.6%

The top's trunk keeps 0.486 mW when idle, because it holds the chain of buffers between ``core_clk`` and the top's root gates and the branches to the four partition clock pins, which stand above every gate. With the partitions' 1.742 mW each, the block idles at 8.83% of full load.

Views
-----

``make abstract`` wrote partition-54's LEF abstract and its Liberty views for the slow, fast and typical corners in the Release 1.6 run, each in a session with one corner loaded, from the flow's own extraction (nominal RC) at every corner. These are the views that top-40 was built on. ``make handoff`` writes the hand-off views into ``build/handoff/tcf_partition`` and ``build/handoff/adare_tcf`` and checks every netlist of both levels against the approved cell list, with the result in ``build/handoff/census.log``. Each level gets its GDS, final netlist, LEF abstract, Liberty views for the slow, fast and typical corners, SPEF for each corner from sign-off's extraction, and one SDC for each mode (``func``, ``shift``) as sign-off reads it. The Release 1.6 run wrote them from partition-54 final and top-40 final, and the census passed on all eleven netlists of both levels (synthesized, routed and each closure round).

Every step that times or maps cells reads the approved cut of the kit's own standard-cell Liberty (revision 0.1.4) in ``build/kit``: synthesis, the flow and its closure rounds, flat timing, the hand-off views and sign-off, whose three corners name the cut's files. The SRAM views come from the kit's ``sg13g2_sram`` folder at every step.

Abstract and typical views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell and macro in the block has slow, typical and fast Liberty views, the two SRAM macros included. No timing figure rests on a typical-only SRAM view. The figures below would rest on the partition's abstract or on the typical corner alone.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Figure
     - Rests on
     - Status in the Release 1.6 run
   * - the top's timing in sign-off
     - The partition's Liberty views, written from partition-54 final with the flow's nominal extraction at every corner.
     - Sign-off's timing passes (setup +0.153 ns, hold +0.029 ns). ``make flat-timing``, which times both levels' netlists with sign-off's extraction, passes at both corners (setup +0.058 ns at the slow corner, hold +0.029 ns at the fast corner).
   * - the top's placement, routing, DRC and LVS
     - The partition's abstract LEF. Sign-off's DRC and LVS of the top take the partition as a black box, and its DRC leaves the kit's extra rules out. The partition's metal fill stops at TopMetal1, and the top fills TopMetal2 over the partitions. ``make layout-drc`` runs the kit's full deck with its extra rules on 17 windows of the top's GDS with the partitions' content, where the two levels' shapes meet.
     - Sign-off's DRC and LVS pass at the top, and the partition's own DRC and LVS pass in its sign-off. Partition-54's final GDS holds no TopMetal2 shape, drawn or filler (a KLayout count of layer 134 after the run). ``make layout-drc`` passes on the 17 windows of top-40's GDS with no marker outside the kit's SRAMs. Inside the SRAMs the deck reports only ``metal1_pin_Offgrid`` on the kit's own pin shapes. ``make offgrid-check`` holds the project's own Metal1 pin shapes to that rule, and it passes.
   * - antenna ratios at the partition pins
     - Neither the partition's abstract nor the SRAMs' carry antenna areas, so each level places a diode beside each input of a partition or SRAM macro and beside each gate that one of their outputs drives, before the first global route and again after each closure round's repair. ``make layout-antenna`` reads the whole GDS with the macros' metal and gates, counting a diffusion only from the metal that joins it.
     - Sign-off's antenna check passes at both levels, at the top without the partitions' inputs, for want of their gate area. ``make layout-antenna`` passes on top-40's whole GDS with no marker. The run placed 667 diodes in the partition before its first global route and 36, 1 and 1 after its three rounds' repair, and 1,782 at the top before its first global route and 68, 47, 45 and 43 after its four rounds' repair.
   * - the top's power and IR drop
     - Each partition counts as one instance drawing the power of its own run, at the typical corner.
     - 101.58 mW, drop 0.066% at the top.
   * - the idle power share
     - Both levels' own idle and workload runs, at the typical corner.
     - 8.83% for the block.
   * - the insertion delay to the partitions' registers under Clocks
     - The top's pin arrival added to the partition's insertion from a pin driven by a ``buf_4``.
     - Measured on sign-off's extraction as the sum; the partition's pins see the top's tree instead of a ``buf_4``.

Known limits
------------

Both levels are signed off in the Release 1.6 run: ``tcf_partition`` reads SIGNOFF PASS with 29 checks passed on partition-54 final, and ``adare_tcf`` reads SIGNOFF PASS with 30 checks passed on top-40 final (``signoff run`` in ``make signoff``). ``make flat-timing``, ``make layout-drc`` and ``make layout-antenna`` pass, and ``make clock-report`` misses only the partition's register spread, the one step of the run that failed. The table lists the miss, and ``signoff/pending`` lists the project's open items.

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - Item
     - Specification
     - Measured
     - Source
   * - partition register spread, slow corner
     - at most 0.3 ns
     - 0.311 ns (2.111 to 2.422 ns, mean 2.278 ns)
     - ``make clock-report`` on partition-54 final

``make clock-report`` reads the flow's own extraction (nominal RC) at the slow corner with the constraints' 5% derate. On sign-off's extraction without the derate, ``scripts/clock_insertion.tcl`` gives 2.082 to 2.399 ns (spread 0.317 ns) inside partition-54 at the slow corner, so both readings meet the 2.5 ns insertion bound and miss the spread. The clock report finds no ``buf_8`` leaf buffer below a gate, one buffer between the clock pin and the root gates, snapshot macro leads of 0.344 to 0.396 ns, within their 0.3 to 0.5 ns target, and a worst clock pin slew of 0.132 ns at typical.
