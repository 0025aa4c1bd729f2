Partition global route
======================

Partition-21 to partition-24 are the widened partition (1,412.16 x 1,455 um, 51.8% utilization after global placement) from its tree database onwards.

Partition-22: rounds of non-default-rule removal
------------------------------------------------

The first global route did not end its 30 congestion iterations with zero overflow, and the router then took the tree's double-spacing rule off a few clock nets and started 30 iterations again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_coef_store\/pending_clk\[21\]
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_adapt_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

After six such rounds (about 40 minutes) the run was stopped. The nets named are the coefficient store's gated clocks and the roots of the register trees. The rule is now taken off every net in a hook before global route (``flow/tcf_partition/pre_global_route.tcl``), so the clock nets are routed at default spacing. Their coupling is then left to the extracted timing.

Partition-23: overflow with the default rule
--------------------------------------------

One round of 30 iterations took 9 minutes and ended with 1,513 units of overflow:

.. code-block:: text

   Metal2          143303        112917           78.80%             0 /  2 / 128
   Metal3          260566        196930           75.58%             3 /  1 / 74
   Metal4          408471        259642           63.56%             0 /  3 / 872
   Metal5          534470        266936           49.94%             3 /  1 / 439
   Total          1346810        836425           62.10%             6 /  7 / 1513

Repair after global route then fixed 122 slew and 119 capacitance violations with 248 buffers. The incremental global route that follows repair had not ended after more than 20 minutes, longer than the first route, and the run was stopped. Partition-24 skips the repairs after global route (``SKIP_INCREMENTAL_REPAIR``), and leaves slew, capacitance and timing repair to an ECO on the routed database.

The overflow is less than the 2,028 of partition-16 on the narrower outline, but it is not zero, so detailed routing starts against the plan's rule. Metal4 still carries most of it. Not checked: where the remaining overflow lies on the widened outline.

Partition-24 and partition-25
-----------------------------

With the repairs skipped, partition-24 still ran the flow's incremental global route around power recovery, and that route does not allow overflow:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The partition's global-route hook now makes every global route of that step allow the overflow that the first route left. Partition-25 ran from synthesis again (the RTL assertions had changed) and was in global or detailed route when the session ended, so the partition has no routed database, GDS or sign-off run yet.
