ECO trial on the routed top
===========================

The script ``flow/common/eco.tcl`` repairs a routed database on the flow's own extraction and routes the changes. It reads ``6_final.odb`` with its SDC and SPEF at both corners, removes the fill, opens an incremental global route, runs ``repair_design`` and setup and hold repair, legalizes only new and resized cells (the others are locked for the legalizer), destroys the wires of every net at a changed cell, closes the incremental global route, routes in detail, repairs antennas once, fills and connects the supplies. Its result is ``6_1_fill.odb`` of the variant ``eco``, from which the flow's own final report and GDS steps run (``make partition-eco``, ``make top-eco``).

It was tried on top-8's routed database (variant ``eco_test``, 3 threads, partition views of partition-21's tree database, the constraints of top-8), to see whether the steps work together. It was not run on a database that sign-off judges.

.. code-block:: text

   worst slack max -0.508
   worst slack min -0.285
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 313 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 350 hold buffers.
   eco: 369 new or resized cells
   eco: 714 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The detailed route started at 3,310 violations, since the new buffers sit in routed areas, and ended at 0 after nine iterations. Antenna repair then inserted 4 diodes. The run took 26 minutes.

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - top-8
     - top-8 after the ECO
   * - setup WNS (ns)
     - -0.508
     - -0.507
   * - hold WNS (ns)
     - -0.285
     - +0.020
   * - slew misses
     - 18
     - 18
   * - capacitance misses
     - 2
     - 0

Hold and capacitance are repaired. The setup miss is the path from the top's ``scan_in`` port to ``u_partition3/scan_in[1]`` in the functional mode, which no cell change can mend: the port's budget and 4.5 mm of wire leave too little of the cycle. The slew misses are the derandomizer inputs, which ``repair_design`` leaves alone at any stage. The top's flow now gives those pins buffers of their own before its first repair (``flow/adare_tcf/pre_resize.tcl``), and on a copy of top-8's global placement the repair then left no slew miss with placement parasitics.
