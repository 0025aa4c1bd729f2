Partition routability at global route
=====================================

The placed partition was routed globally before the clock tree (``make partition-congestion``). That run uses the flow's own layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and allows overflow, so that the floorplan can be judged before any repair.

Where the overflow lies
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total overflow
   * - partition-5
     - 1,214
     - 4,066
     - 6,019
     - 3,999
     - 15,298
   * - partition-6
     - 994
     - 3,701
     - 4,781
     - 4,028
     - 13,504
   * - partition-6, grid vias over the macros deleted
     - 939
     - 3,707
     - 4,234
     - 3,412
     - 12,292
   * - partition-7
     - 1,213
     - 3,086
     - 6,377
     - 2,684
     - 13,360
   * - partition-7, Metal5 free over the macros
     - 230
     - 4
     - 1,425
     - 122
     - 1,781
   * - partition-8 (six lanes, 1,134 x 1,648 um)
     - 1,300
     - 4,378
     - 8,358
     - 3,224
     - 17,260
   * - partition-8, Metal5 free over the macros
     - 462
     - 6
     - 4,066
     - 119
     - 4,653

In partition-6, 11,210 of the 13,504 units of overflow lie over the macro columns, and 7,028 of those are on edges with no capacity at all. Deleting the grid's via stacks over the macros gains little, so the power grid is not the cause.

The global router takes Metal5 over the macros as blocked. With Metal5 as the top routing layer, the router treats a layer that is blocked below (Metal4, the macro's obstruction) and has no layer above it as unusable over the obstruction. Its own resource figures show this:

.. list-table::
   :header-rows: 1

   * - Metal5 resources
     - Original
   * - placed partition
     - 525,526
   * - the same with the four macros deleted
     - 623,455
   * - with TopMetal1 in the routing range
     - 595,240

The floorplan relies on Metal5 running east to west over the macro columns, and the router gives it almost none. Every net that crosses a macro column is therefore pushed into the channels, the 13.8 um above the macros or the south band.

Metal5 free over the macros
---------------------------

The rows marked "Metal5 free over the macros" are the same databases routed with TopMetal1 in the router's range and covered by an obstruction over the whole die, so that no signal can use it. On partition-7 overflow falls from 13,360 to 1,781. What remains lies in one row of gcells along the macros' south ends (y = 900 to 1,000 um), where all north-south traffic enters the channels and side margins. On the smaller six-lane outline of partition-8 it falls from 17,260 to 4,653. Of the remainder, 1,886 lies on vertical edges in the side margins, 803 in the channels and 1,769 on vertical edges over the macros. The north-south traffic past the macro band then exceeds what the two channels and the side margins carry. This setting was first tried on copies of the databases, and the flow has since taken it up (next section).

Timing after global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
   * - partition-5
     - -2.010
     - -1,214.3
   * - partition-6
     - -3.892
     - -1,326.1
   * - partition-7
     - -3.853
     - -5,596.3
   * - partition-8
     - -5.590
     - -17,772.1

These figures are from routes with overflow, and they count the detours around the macro band.

TopMetal1 obstruction in the flow
---------------------------------

The partition flow now sets ``MAX_ROUTING_LAYER`` to TopMetal1 and covers TopMetal1 over the whole die with a routing obstruction after the grid is built, so that signals stay on Metal2 to Metal5 in global and detailed routing while Metal5 stays open over the macros. The floorplan check fails if any routing layer above Metal5 is left open. Partition-9 is the six-lane outline placed with this flow (``make partition-placed``, then ``make partition-congestion``). The router's own resource lines show the obstruction:

.. code-block:: text

   Metal5     Horizontal     549159        447173          18.57%
   TopMetal1    Vertical            0             0          0.00%

.. code-block:: text

   Metal2          127512        102522           80.40%             0 /  4 / 890
   Metal3          230879        149534           64.77%             2 /  1 / 16
   Metal4          318302        198906           62.49%             0 /  9 / 8294
   Metal5          447173        166953           37.34%             3 /  1 / 158
   Total          1123866        617915           54.98%             5 / 15 / 9358

Horizontal overflow is gone (128 units). Of the 9,358 units, 9,230 lie on vertical edges, and nearly all in the gcell rows from y = 800 to 1,200 um, across the full width of the partition, where the channel registers and the cells in the side margins meet the south band. The worst rows, just north of the macros' south ends (y = 864 to 943 um), each carry 300 to 342 units of vertical overflow. With Metal2 at 0.35 and Metal4 at 0.85 of their tracks, the channels and margins give about 2.5 vertical tracks a micron, so these rows need about 140 um more width for north-south routing before any margin for the detailed router. Overflow after this run is about twice the 4,653 measured on the partition-8 database, because this placement is a new one of the same netlist.

Fences that failed
------------------

Two fences were tried on this outline and both stopped global placement, so neither is in the flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Fence
     - Result
   * - partition-10
     - lanes 0 and 1 with the west half of the north ``filt_`` registers in the west margin, lanes 4 and 5 with the east half in the east margin (exclusive regions beside the macro band)
     - GPL-0307 at a density of 0.60, GPL-0305 at 0.65
   * - partition-11
     - the 81 ADC capture registers in an exclusive band of eight rows along the south edge
     - GPL-0305

In partition-10 the placer read 76.1% in the west margin and 56.8% in the rest of the core, because exclusive regions leave the channels at 34% and take the rest of their area from everyone else. In partition-11 the placer's region summary for the band was itself wrong:

.. code-block:: text

   [INFO GPL-0014] Region name: adc_capture.
   [INFO GPL-0019] Utilization:                  -160.424 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Partition-12 is partition-9's flow again after the failed fences. Its synthesis read the partition RTL of the working tree while the partition-local reset synchronizer and the lane pipelining were being landed, so it is not known to match a committed RTL, and its figures are not comparable with partition-9's. ``make check-floorplan`` passes every item on it (utilization 50.3%, 721,540 um2 of cells over 1,434,513 um2), including the layer item:

.. code-block:: text

   PASS routing layers: router range up to level 6, plan Metal5 (level 5), open above it: none

The same check on a copy of this database with the obstruction deleted fails on that item (``open above it: TopMetal1``). ``make partition-timing`` gives a worst setup slack of -0.679 ns (TNS -0.857 ns) and a worst hold slack of -0.585 ns at the slow corner after detailed placement, with ideal clocks and placement parasitics. The early sign-off run on its global placement (``signoff run signoff/tcf_partition.toml --early``) ends in SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed.

The global route of partition-12 (``make partition-congestion``) ends with 4,346 units of overflow. Partition-13 to partition-15 reuse its netlist, so the three floorplan changes below are compared on one netlist.

Side margins held to a lower density
------------------------------------

On partition-12, 1,691 units of the vertical overflow lie in the two side margins, 667 in the channels and 1,901 on the vertical edges at the macros' south ends, all in the gcell rows between y = 850 and 1,000 um. The margins hold lanes and the north ``filt_`` registers, whose own wiring takes the margin tracks that the through traffic needs.

Partition-13 put a placement blockage with a maximum density of 40% over each side margin, from the macros' south halo to the core top. Global placement stopped:

.. code-block:: text

   [INFO GPL-0014] Region name: channel_a0_b0.
   [INFO GPL-0015] Region area:                 70414.925 um^2
   [INFO GPL-0017] Fixed instances area:       248641.747 um^2
   [INFO GPL-0019] Utilization:                    -6.533 %
   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0600.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer adds the filler of every blockage on the die to the fixed area of each fence region. The channel fences carry 36,241 um2 of fixed area without the margin blockages and 248,642 um2 with them, which is more than the region itself, and hard blockages in stripes over the margins give the same figure (252,662 um2). The same fault probably explains the -160% of partition-11's band. The legalizer is no way round it either. On a copy of partition-12's global placement, one blockage with a maximum density of 30% over 195 x 740 um of the west margin made ``detailed_placement`` fail on 2,425 instances (DPL-0036), so it takes a partial blockage as a full one.

Partition-14 therefore cuts the rows instead. The floorplan script keeps 40 of every 100 sites in each margin row beside the macro band, with the open segments starting at the core edge, and leaves the cut segments to routing. The placer does not count missing rows into the fence regions (34.1% in each channel, as before), and the legalizer keeps to the rows. The margins now give less room, so the placer's own utilization rises to 66.8% and ``PLACE_DENSITY`` was raised from 0.60 to 0.70. Overflow fell only from 4,346 to 4,029, and the rows at y = 850 to 950 um still carry 3,111 units.

Wider outline
-------------

The remaining overflow is in the rows where every north-south net must pass the macro band, so the band needs more width beside it rather than less logic in it. Partition-15 is the wider outline of the same core area (1,844,600 um2): 1,284 x 1,455 um against 1,134.24 x 1,648 um. The macro columns and channels keep their size, so each side margin grows from about 220 to about 295 um, which is the 140 um of north-south routing that partition-9's overflow called for, and the south band shrinks from about 830 to about 640 um. The margin rows keep their cut segments. The placer's utilization is now 72.0%, above the 0.70 that partition-15 asked for, and the placer raised its target to 0.72 itself (GPL-0302), so the flow now sets ``PLACE_DENSITY`` to 0.74.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Margin rows
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total overflow
   * - partition-12
     - 1,134.24 x 1,648
     - full
     - 493
     - 4
     - 3,755
     - 94
     - 4,346
   * - partition-14
     - 1,134.24 x 1,648
     - 40 of 100 sites
     - 435
     - 40
     - 3,347
     - 207
     - 4,029
   * - partition-15
     - 1,284 x 1,455
     - 40 of 100 sites
     - 87
     - 38
     - 554
     - 231
     - 910

.. code-block:: text

   Metal2          127346         99674           78.27%             1 /  2 / 87
   Metal3          231097        164384           71.13%             1 /  0 / 38
   Metal4          316232        191874           60.68%             1 /  2 / 554
   Metal5          448177        199671           44.55%             3 /  1 / 231
   Total          1122852        655603           58.39%             6 /  5 / 910

On partition-15, 131 units lie in the margins, 60 in the channels and 315 at the macros' south ends. The rest is spread through the south band, 266 units of it on horizontal edges, because the same logic now sits in a shorter band. Wire length after global route rose from 5.60 to 6.05 m, and the worst setup slack after global route from -2.683 to -3.682 ns (TNS -77.5 to -223.5 ns). After detailed placement, with placement parasitics, partition-15 reaches -0.506 ns (TNS -3.49 ns, hold -0.512 ns) against -0.654 ns (TNS -5.07 ns) on partition-14. The wider outline is taken into the flow, and the top's strip grows to keep the die at 2.5:1 (see the placed-outline record).

Not checked: detailed routing, and a fence for the ADC capture registers that the placer accepts.

The band at the macros' south ends
----------------------------------

Partition-16 was placed again on the current netlist and routed globally with ``make partition-congestion``. It repeats the figure exactly (2,028), and 1,707 of the units are on vertical edges between y = 640 and 750 um, a band across the whole width just north of the macros' south ends (about y = 655 um). Every net between the south band and the macro band turns north there, and only the two channels and the side margins have vertical tracks. The nets named in that band are mostly the snapshot controller's read data and write data, the engine and the lanes.

.. list-table::
   :header-rows: 1

   * - Experiment on the placed partition-16
     - Horizontal
     - Vertical
     - Total overflow
   * - flow settings (Metal4 and Metal5 adjusted by 0.15)
     - 321
     - 1,707
     - 2,028
   * - TopMetal1 open to signals from 120 um below to 160 um above the macros' south ends
     - 105
     - 69
     - 174
   * - Metal4 adjusted by 0.0
     - 115
     - 85
     - 200

The TopMetal1 band removes most of the overflow, but the specification keeps the partition's signals on Metal5 and below, so it was not taken. The second experiment shows that the overflow on Metal4 lies within its 15% reserve. Metal4 and Metal5 carry no cell pins, so the flow now reserves 5% of Metal4 and 10% of Metal5 for the detailed router, and keeps 65% of Metal2 and 50% of Metal3.
