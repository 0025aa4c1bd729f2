Top from the clock tree to global route
=======================================

Top-4 to top-7 ran ``make top-final`` on partition views written from the partition's tree database (``make abstract PARTITION_VIEW_STAGE=4_cts``), so that the top could start while the partition routed.

Top-4: antenna diodes in a hook procedure
-----------------------------------------

The global-route step stopped at once:

.. code-block:: text

   source /work/main/flow/adare_tcf/antenna_diodes.tcl
   Error: global_route.tcl, 121 can't read "count": no such variable

The flow sources its hooks inside a procedure, so the diode count that the script's own procedure shares must be a global variable (``::diode_count``).

Top-5: repeaters in the partition channels
------------------------------------------

2,009 antenna diodes were placed at the partitions' edges. Repair after global route then added repeaters on nets that run through the 40 um channels between the partitions, where a hard placement blockage left no row, and the legalizer could not move them the 700 um to the nearest free row:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  wire11904
   [ERROR DPL-0036] Detailed placement failed.

The channel blockages are now soft, so the global placer still keeps logic out of the channels, while repair can place repeaters there.

Top-6: scan pins beside partition 0
-----------------------------------

On the die widened for scan (5,808.96 x 2,323.58 um), global route overflowed by 1,012 with 10.9% of the resources used:

.. code-block:: text

   Metal2          445505         57414           12.89%             0 /  2 / 458
   Metal3          788687        138611           17.57%             2 /  0 / 494
   Metal4         1103242         45751            4.15%             0 /  1 / 50
   TopMetal1       189857           448            0.24%             0 /  1 / 10
   Total          3888591        424422           10.91%             2 /  4 / 1012

Almost all of it lay within 400 um of the west edge between y = 1,100 and 1,500 um. The 80 scan pins stood on the west edge below the strip, beside partition 0, where only a 15 um margin separates the partition from the die edge, and every scan wire had to climb through it to the strip. The scan pins now stand on the west edge in the strip's lower half, and the APB pins above them.
