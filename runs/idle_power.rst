Idle power by clock-tree group
==============================

``make power-groups`` splits each level's standard-cell power into the groups of its clock structure, at full load and with acquisition stopped. ``scripts/power_groups.tcl`` walks each clock tree of the routed database from its port: a gate with no gate above it whose name marks it as a root gate is a root gate, buffers and registers below an always-on root gate form the always-on branch, buffers above the group gates form the trunk, and buffers below a group gate are leaf buffers. It then adds up sign-off's per-instance power tables (``power/instances.tsv``) of the full-load run and of the idle run on that database. Fill, tap and antenna cells are counted apart, and the macros are left out of the standard-cell total, as ``make idle-power`` leaves them out.

Before the root gates
---------------------

The Release 1.1 databases (partition-41 and top-25, commit ``472e72b``) with that run's own sign-off power tables. The partition's full load is its workload run, and its idle figure the ``test=idle`` run. Power is at the typical corner.

.. list-table:: Partition-41 (one partition)
   :header-rows: 1

   * - Group
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - root gates
     - 0
     - --
     - --
   * - always-on branches and their registers
     - 0
     - --
     - --
   * - trunk and tree above the gates
     - 168
     - 2.910
     - 2.910
   * - group gates
     - 605
     - 1.576
     - 1.260
   * - leaf buffers
     - 1,079
     - 2.332
     - 0.248
   * - flops
     - 6,895
     - 10.851
     - 1.015
   * - other cells
     - 40,101
     - 4.769
     - 0.284
   * - standard cells
     - 48,848
     - 22.439
     - 5.717 (25.5%)

.. list-table:: Top-25 (top's own cells)
   :header-rows: 1

   * - Group
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - root gates
     - 0
     - --
     - --
   * - always-on branches and their registers
     - 0
     - --
     - --
   * - trunk and tree above the gates
     - 149
     - 3.053
     - 3.053
   * - group gates
     - 237
     - 0.667
     - 0.553
   * - leaf buffers
     - 596
     - 0.955
     - 0.367
   * - flops
     - 4,352
     - 3.093
     - 1.061
   * - other cells
     - 21,414
     - 0.756
     - 0.019
   * - standard cells
     - 26,748
     - 8.524
     - 5.054 (59.3%)

With four partitions the block drew 27.92 mW idle against 98.28 mW at full load in standard cells, 28.4%. In each partition the trunk and the tree above the gates switch at every edge whether or not any gate is open, and the gates themselves still toggle on their clock pins, so 4.17 of the partition's 5.72 mW idle are spent above and in the gates. The top's trunk, which also carries the branches to the four partition clock pins, takes 3.05 mW of its 5.05 mW idle. A root gate at each partition's clock pin stops the partition's trunk and gates, while the top's branch to the partition pins stays.

With the root gates
-------------------

Partition-44 (the root-gate RTL, routed, after its first closure round ``partition-eco``) with sign-off's power of that database at full load and in the idle run (``signoff run ... -D partition_result=eco``, the idle run with ``--only power``). Power is at the typical corner. The database is not signed off (record "Partition with root gates, global route to sign-off").

.. list-table:: Partition-44 (one partition)
   :header-rows: 1

   * - Group
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - root gates
     - 2
     - 0.012
     - 0.007
   * - always-on branches and their registers
     - 75
     - 0.480
     - 0.466
   * - trunk and tree above the gates
     - 172
     - 2.636
     - 0.074
   * - group gates
     - 523
     - 1.386
     - 0.034
   * - leaf buffers
     - 1,074
     - 2.161
     - 0.028
   * - flops
     - 6,850
     - 10.294
     - 0.356
   * - other cells
     - 40,341
     - 4.957
     - 0.650
   * - standard cells
     - 49,037
     - 21.926
     - 1.615 (7.4%)

The stopped partition draws 1.615 mW against partition-41's 5.717 mW. The trunk, the group gates and the leaf buffers fall from 4.418 to 0.136 mW, and the always-on branch (the reset synchronizer, the request capture and the root enable, with their balancing buffers) takes 0.466 mW of what is left.

The top with its root gates has not been routed on the new partition, so the block's idle share has not been measured. As an estimate from two runs, the four partitions of partition-44 (6.46 mW idle of 87.70 mW) with the top's own cells still at their Release 1.1 figures (5.05 of 8.52 mW) would give 11.5 of 96.2 mW, 12.0%. The top's root gates stop its own trunk and gates as well, which that estimate leaves out.

Release 1.2 partition
---------------------

Partition-46 final, the partition of the Release 1.2 run (commit ``db4dc81``), with that run's sign-off power tables of the full-load and idle runs; ``scripts/power_groups.tcl`` was run by hand on them, since the run was stopped before its ``power-groups`` step. Power is at the typical corner. The port buffer at ``core_clk`` counts in the trunk. This partition is signed off apart from its clock pin slew (``runs/release.rst``).

.. list-table:: Partition-46 (one partition)
   :header-rows: 1

   * - Group
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - root gates
     - 2
     - 0.011
     - 0.007
   * - always-on branches and their registers
     - 74
     - 0.477
     - 0.463
   * - trunk and tree above the gates
     - 172
     - 2.714
     - 0.084
   * - group gates
     - 523
     - 1.392
     - 0.034
   * - leaf buffers
     - 1,245
     - 2.181
     - 0.028
   * - flops
     - 6,850
     - 10.292
     - 0.356
   * - other cells
     - 40,426
     - 5.011
     - 0.702
   * - standard cells
     - 49,292
     - 22.079
     - 1.674 (7.6%)

``scripts/idle_power.py`` on the partition's two sign-off reports reads the same 7.58%. The block's share is still not measured, since the run built no top. With the four partitions of partition-46 (6.70 mW idle of 88.32 mW) and the top's own cells at their Release 1.1 figures (5.05 of 8.52 mW), the estimate is 11.75 of 96.84 mW, 12.1%.

Top-31 with partition-46
------------------------

Top-31 is the first top with its root gates routed and closed through its rounds (``runs/top31.rst``; the database after its last trial round, which misses setup by 0.149 ns and is not signed off). Sign-off's power was run on it by hand at full load and in the idle run (``signoff run signoff/adare_tcf.toml --only power`` and ``signoff run signoff/adare_tcf_idle.toml --only power``, each with its own output folder), and ``scripts/power_groups.tcl`` on their instance tables. Power is at the typical corner. The branches from the top's tree to the four partition clock pins count in the trunk, and the always-on branches of the core, link and APB clocks with their registers (reset synchronizers, root enables, the bridge's request capture, each column's restart flag) in the always-on group.

.. list-table:: Top-31 (top's own cells)
   :header-rows: 1

   * - Group
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - root gates
     - 6
     - 0.016
     - 0.012
   * - always-on branches and their registers
     - 500
     - 1.428
     - 1.418
   * - trunk and tree above the gates
     - 164
     - 2.573
     - 0.578
   * - group gates
     - 209
     - 0.489
     - 0.008
   * - leaf buffers
     - 541
     - 0.825
     - 0.009
   * - flops
     - 4,024
     - 2.695
     - 0.029
   * - other cells
     - 22,317
     - 0.791
     - 0.020
   * - standard cells
     - 27,761
     - 8.817
     - 2.076 (23.5%)

``scripts/idle_power.py`` on top-31's two reports and partition-46's two (the Release 1.2 run's first start) reads 8.774 mW idle of 97.13 mW at full load in standard cells, 9.03% (``IDLE POWER PASS``, at most 15%). Before the root gates the top's own cells idled at 5.05 of 8.52 mW (Release 1.1); with them, 2.076 of 8.817 mW. Of what the stopped top still draws, 1.418 mW is the always-on branches, which run at every edge by design, and 0.578 mW the trunk, most of it the branches to the partition clock pins, which the plan keeps running so that a partition can wake. This figure comes from trial databases built outside ``make signoff``; the release run's own figure is in ``runs/release.rst``.

``make idle-power`` was also run by hand in top-33's work tree, on top-33's own sign-off power and idle run with partition-46's two reports beside them: the top's own cells at 2.074 of 8.712 mW, the block at 8.772 of 97.03 mW in standard cells, 9.04% (``IDLE POWER PASS``). Top-33 differs from top-31 in its floorplan (``runs/top31.rst``), not in its clock structure.

Release 1.2 run on commit 9e48197
---------------------------------

The release run's ``make idle-power`` on top-35's and partition-46's sign-off reports (workload and idle runs, typical corner):

.. code-block:: text

   adare_tcf: 8.709 mW at full load (test=workload), 2.074 mW idle (test=idle)
   tcf_partition: 22.08 mW at full load (test=workload), 1.674 mW idle (test=idle)
   tcf_partition: 4 instances
   standard cells in all: 97.02 mW at full load, 8.772 mW idle
   IDLE POWER PASS adare_tcf: idle standard-cell power is 9.04 % of full load, at most 15 %

Its ``make power-groups`` gave the partition's table of partition-46 unchanged and, for top-35's own cells: root gates 6 cells, 0.016 and 0.012 mW; always-on branches 498, 1.418 and 1.410 mW; trunk 158, 2.524 and 0.585 mW; group gates 209, 0.482 and 0.008 mW; leaf buffers 538, 0.799 and 0.009 mW; flops 4,024, 2.751 and 0.029 mW; other cells 21,858, 0.720 and 0.020 mW; standard cells 8.709 and 2.074 mW (23.8%), at full load and idle. Against the Release 1.1 run (28.4%, one gate level) the block's idle share falls to 9.04%, within the specification's 15%.
