First synthesis cell counts
===========================

Counted by Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the approved slow-corner Liberty, ``opt_clean``) on the RTL of commit ``db52b6f``, before placement, scan, clock tree and repair. The partition was synthesized with ``-G ADAPT_LANES`` set to each value.

.. list-table::
   :header-rows: 1

   * - Level
     - ``ADAPT_LANES``
     - Cells
     - Buffers and inverters
     - Cells without them
     - Flops
     - Area (um2)
   * - ``tcf_partition``
     - 8
     - 40,988
     - 859
     - 40,129
     - 7,410
     - 696,033
   * - ``tcf_partition``
     - 6
     - 35,882
     - 727
     - 35,155
     - 6,677
     - 614,483

A lane costs about 2,550 cells and 41,000 um2. The estimate of 19,000 cells a partition is missed by about 90% even at six lanes. The flops that the specification requires account for most of it: the active and pending coefficient sets (1,536 flops), the history file (432), the pipeline of the engine and the section registers, and the lanes' coefficients, state and products. Six lanes come nearest the estimate, so ``ADAPT_LANES`` is set to 6, and a recalibration takes two passes.

Cells in the flow
-----------------

The flow's synthesis maps for delay and keeps the buffers it needs, so it gives more cells than the count above. On commit ``8a74ee1`` (run partition-16 and top-3, see the placed outline record):

.. list-table::
   :header-rows: 1

   * - Level
     - After synthesis
     - After placement
     - Cell area after placement (um2)
   * - ``tcf_partition`` (six lanes)
     - 47,140
     - 50,782
     - 729,893
   * - ``adare_tcf``, partitions as blocks
     - 21,777
     - 24,199
     - 376,682

The top's own logic is about 70% over the estimate of 13,000 cells. Zero suppression for 32 channels holds about 2,100 flops, and the per-column copies that the strip's length needs add more.

Both levels stay within the planned sizes of the locked limits (38,000 cells a partition and 26,000 at the top, with 1.5 times allowed after synthesis). A multiplier shared by the four lanes of a group would fill the 24-cycle sample period and overrun the pass (the design review, case C4), so the revision after the first full pass shares one multiplier between two lanes. Its count follows.

Shared lane multipliers
-----------------------

After the first full pass each pair of lanes shares one multiplier, and every register and snapshot macro lies below exactly one clock gate, all at one level. Both changes are counted together. The counts come from the flow's synthesis alone (``make -f $FLOW_HOME/Makefile ... synth`` with ``NUM_CORES=4`` and the settings of ``flow/tcf_partition/config.mk``), read from its ``synth_stat.txt``. Placement was not run on the new RTL. Cells include the four snapshot macros, and the area is the standard-cell area without them. The eight-lane count was synthesized with ``VERILOG_TOP_PARAMS="ADAPT_LANES 8"``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ADAPT_LANES``
     - Cells
     - Buffers and inverters
     - Cells without them
     - Flops
     - Clock gates
     - Area (um2)
   * - commit ``e23010a``, one multiplier a lane
     - 6
     - 47,110
     - 6,874
     - 40,236
     - 7,210
     - 198
     - 694,761
   * - shared multipliers, one gate level
     - 6
     - 41,590
     - 6,041
     - 35,549
     - 6,895
     - 217
     - 631,047
   * - shared multipliers, one gate level
     - 8
     - 46,539
     - 6,752
     - 39,787
     - 7,673
     - 240
     - 706,540

A multiplier synthesizes to 1,953 cells. Six lanes now hold three instead of six, and the operand select of each pair adds 106 cells. With the gates of the new clock structure the partition falls by 5,520 cells at six lanes. A pair of lanes with its multiplier costs about 4,950 cells. The partition stays about 2.2 times over the estimate of 19,000 cells, and six lanes, the fewest that the requirements accept, remain nearest to it. ``ADAPT_LANES`` therefore stays at 6.

Root gates
----------

The root-gate revision adds two root gates, their enable registers and the always-on request capture to each partition, the core, link and APB root gates with their enables to the top, and the stop rule for open clusters to the packer. The counts come from the flow's synthesis of the merged revision (``synth_stat.txt``, the partition at ``NUM_CORES=3``, the top in ``make top-synth``), before placement. Cells include the macros, and the area is the standard-cell area without them.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers and inverters
     - Flops
     - Clock gates
     - Area (um2)
   * - ``tcf_partition`` (six lanes)
     - 41,652
     - 6,089
     - 6,899
     - 222
     - 648,524
   * - ``adare_tcf``, partitions as blocks
     - 21,728
     - 4,317
     - 4,372
     - 146
     - 358,296

The same synthesis of the partition before the revision (commit ``34efc3e``) gives 41,590 cells, 6,895 flops and 217 clock gates, so the partition grows by 62 cells. The top grows from 20,935 cells in the Release 1.1 run's synthesis to 21,728, by the three pairs of root gates, their enables, the always-on copies of the APB request and the decoded link write pointer, and the packer's stop logic. Both stay near the planned 42,000 and 21,000 cells.
