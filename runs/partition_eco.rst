ECO on the routed partition
===========================

Partition-29 was routed with the repairs after global route skipped, and its final report shows setup at -7.128 ns and hold at -2.260 ns (see the partition routing record). ``make partition-eco`` ran the ECO script on its routed database with 4 threads, as a first try of the script at the partition's size. The repair steps read the flow's own extraction:

.. code-block:: text

   [INFO RSZ-0034] Found 240 slew violations.
   [INFO RSZ-0036] Found 235 capacitance violations.
   [INFO RSZ-0038] Inserted 60 buffers in 419 nets.
   [INFO RSZ-0094] Found 398 endpoints with setup violations.
       final |       0 |     557 |        0 |      0 |   120 |    +0.2% |   -3.587 |     -188.0 |     -140.3 |    186 | u_adapt_gate/u_cell/GATE
   [INFO RSZ-0046] Found 4687 endpoints with hold violations.
       final |       0 |    7770 |            0 |    +8.7% |  -0.031 |  -0.031 | cfg_rdata[13]
   [INFO RSZ-0032] Inserted 7770 hold buffers.
   Total Placement Failures:        556
   Error: eco.tcl, 45 DPL-0036

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition-29
     - After the repair steps, before legalization
   * - setup WNS / TNS (ns)
     - -7.128 / -772.3
     - -3.587 / -188.0
   * - hold WNS (ns)
     - -2.260
     - -0.031
   * - cells added or resized
     -
     - 60 buffers, 647 resized, 7,770 hold buffers (+8.7% area)

The legalizer, with every cell but the new and resized ones locked, could not place 556 of them, and the script stopped, so the ECO wrote no database. The 7,770 hold buffers answer the clock skew rather than the data paths. Partition-21 already had about 1 ns of skew between gated branches after the tree, and the routed partition adds long clock nets, such as the 0.40 pF at the datapath's root clock gate. The remaining setup miss ends at the adaptation clock gate's enable.

Not done: the routed database was not repaired. The next partition run takes the repairs after global route back into the flow, now that global route leaves 470 units of overflow instead of 1,811, and needs the clock skew between gated branches brought down before hold repair. The ECO then only has to mend what detailed routing changes.
