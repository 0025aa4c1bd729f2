Partition-45: the clock port's buffer, wide leaves, port hold and the placement order
======================================================================================

Partition-45 is the partition of the revised RTL built again from synthesis at 8 threads, to judge the changes made after partition-44's sign-off (``runs/partition_root_gates.rst``) before the Release 1.2 run. Each change answers one of that sign-off's misses or one open question of the release plan. Timing is at the slow corner.

Placement order
---------------

The synthesized netlist of partition-45 is byte-identical to partition-44's (``1_2_yosys.v``), and so is the first floorplan database. The databases differ from the macro placement step on (``2_2_floorplan_macro.odb``). Written out as DEF, the two differ only in the order of the members of the fences ``register_column_0`` and ``register_column_1``; the members are the same 846 instances. ``flow/tcf_partition/regions.tcl`` sorted the members with ``lsort -unique`` on their instance handles, whose text holds a memory address, so each run listed them in a new order, and global placement follows that order. This is the cause of the HPWL differences between placements of one netlist at one thread count (3,283,105 against 3,283,182 um for partition-38 and the Release 1.0 run). The script now lists the members by instance name. Two builds from the same synthesis with the fixed script, run side by side at 8 threads, gave byte-identical databases for every step up to global placement (``2_2_floorplan_macro.odb`` to ``3_3_place_gp.odb``).

The clock port's buffer
-----------------------

Sign-off's ``port_buffers`` check wants a buffer at every port that switches, and partition-44's ``core_clk`` drove the two root gates directly. ``flow/tcf_partition/clock_trunk.tcl`` now puts one ``sg13g2_buf_4`` in the top row at the clock pin, driving only the two root gates in the row below it. The clock report counts it as the one buffer between the clock pin and the root gates. The buffer adds about 0.09 ns at the slow corner: with the trunk's buffers 400 um apart, the latest register after the tree came to 2.461 ns and the clock report after the tree (``make clock-report-cts``) read 2.501 ns, over the 2.5 ns bound. The trunk from the main root gate's buffer to the centre of the gates is about 830 um; at 450 um spacing (``CTS_BUF_DISTANCE``) it takes two ``buf_8`` stages instead of three, and the same placement's tree then reads a latest register of 2.369 ns.

Wide leaves
-----------

Partition-44's 37 register clock pins over 150 ps at sign-off's typical corner all lay below 13 leaf buffers whose pins spread 184 to 472 um (half perimeter), mostly the coefficient store's pending registers. On partition-44's routed leaves, read with sign-off's typical extraction against the placement estimate at the slow corner that the tree was built on, the typical slew was about 0.7 times the estimate for leaves within 200 um (median 0.68 over 1,082 leaves) and 0.9 to 1.2 times the estimate for wider ones. The same leaves set the routed spread. Register clock arrivals at the slow corner, after the tree on placement wires and routed with sign-off's extraction of partition-44's sized database, moved by +0.067 ns in the median (+0.020 to +0.139 ns for 80% of the registers), and by +0.19 to +0.22 ns below those wide leaves (``g_pending[34]``, ``[28]`` and ``[37]``), which became the latest registers (2.533 ns); the reset synchronizer's registers on the always-on branch moved by -0.080 ns and became the earliest (2.115 ns). The tree kept every leaf within 0.17 ns on the estimate, which is about 120 ps routed for a short leaf and up to 180 ps for a wide one. The balance step (``flow/tcf_partition/clock_balance.tcl``) now holds a net whose pins spread over 200 um to 0.13 ns, both when it splits leaves and when it makes buffers smaller. Partition-45 split 208 leaves (partition-44: 37) and left 19 over their limit, on gates that already drive four leaves.

Port hold on the routed tree
----------------------------

The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``). The flow chose it after the tree on placement wires and wrote it into every later SDC, so partition-44's rounds all counted from ``u_output_align/filt_data[23]``, while sign-off chose the register nearest the mean of the routed tree. The first round's hold repair therefore worked against another reference than sign-off's, and sign-off read the ADC inputs at -0.026 ns and the filtered-sample outputs at -0.017 ns of hold after the sizing round. Each round (``flow/common/eco.tcl``) now reads the project's SDC on its own extraction, so the reference is chosen on the routed tree as sign-off chooses it, and the last round also repairs hold on sign-off's extraction (``ECO_HOLD_REPAIR``).

Tried on partition-44's sized database with sign-off's extraction of it, at 4 threads: the round read setup -0.066 ns and hold -0.028 ns (sign-off had read -0.066 and -0.026 ns), sized to +0.157 ns setup, found 82 endpoints within the 0.03 ns hold margin, inserted 22 hold buffers and reached +0.030 ns hold, and buffered the one driver over its capacitance limit. The round then routed 161 nets again to 0 violations. Sign-off's timing groups on that result (``--only parasitics,timing``, its own ``--out``) read setup +0.156 ns and hold +0.005 ns at 42,812 endpoints, with slew, capacitance and fanout passing; the clock slew at typical stays at 184 ps on 36 pins, since partition-44's leaves are unchanged, and the clock port's buffer is missing, as in partition-44.

Partition-45 through global route
---------------------------------

The build through global route used the trunk at 400 um; the Release 1.2 run builds it at 450 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - tree (trunk at 400 um)
     - 519 gates, 164 tree buffers, 122 taps; 208 leaves split, 19 over their limit; 109 tap and 849 leaf buffers made smaller; latest register 2.461 ns; always-on branch 12 buffers to a mean of 2.362 ns
   * - ``make clock-report-cts``
     - registers 2.216 to 2.501 ns (mean 2.362 ns), spread 0.285 ns, 0.123 ns clock pin slew at typical, macro leads 0.318 to 0.335 ns, 1,253 leaf buffers, none a ``buf_8``, one buffer between the pin and the root gates; missed: insertion 2.501 ns
   * - tree rebuilt at 450 um from the same placement (4 threads)
     - trunk of 3 buffers, latest register 2.369 ns, always-on branch 12 buffers to a mean of 2.270 ns; ``make clock-report-cts`` passes: registers 2.124 to 2.409 ns (mean 2.270 ns), spread 0.285 ns, 0.123 ns at typical, macro leads 0.318 to 0.335 ns
   * - repair after the tree (400 um)
     - 517 hold buffers
   * - global route
     - no overflow, 37.7% of the resources (Metal2 65.8%, Metal4 47.0%), 4.66 m; setup -0.05 ns after repair (partition-44: -0.12 ns), hold repaired at 47 endpoints, mostly ADC capture registers and filtered-sample outputs; standard-cell area 812,606 um2

Partition-47: wider leaves held harder (trial after the tree)
-------------------------------------------------------------

The Release 1.2 run's partition (partition-46, the same placement and tree as partition-45 at 450 um) still had 12 leaves over 150 ps at typical after its first round (sign-off's extraction of the variant ``eco``, up to 216 ps). Three were wide ``buf_4`` leaves (360 to 469 um) on gates that already drove four leaves, so the balance could not split them; eight were ``buf_2`` leaves of two or three pins spread 124 to 197 um that the balance had made smaller. Over all 2,335 leaves of partition-44 and partition-46, the routed typical slew was on average 0.67 to 0.79 times the placement estimate at the slow corner in every 50 um band of spread up to 400 um and about 0.95 times beyond it (12 leaves), and the largest ratio grew from 0.79 below 50 um to 1.03 to 1.38 from 100 um on. A global-route estimate (the release's ``5_1_grt.odb`` routed again with the flow's layer settings) predicted the routed slew no better (0.48 to 1.29 times). Every one of the 12 leaves lay among the 296 whose pins spread over 100 um with an estimate over 0.13 ns.

Partition-47 rebuilt the tree from partition-45's placement at 4 threads with the wide limit of 0.13 ns applied from 100 um of spread and gate regions of at most 300 um instead of 400 um. It made 615 gate instances (395 clones, against 307), 1,234 leaf buffers, split 176 leaves and left 30 over their limit, against 296 such leaves in partition-46. ``make clock-report-cts`` read registers at 2.088 to 2.371 ns (spread 0.284 ns, 0.123 ns at typical) and missed the macro leads, 0.264 to 0.288 ns against at least 0.3 ns, where partition-46 had 0.318 to 0.335 ns. Global route had no overflow and setup -0.02 ns. The change was not routed, so it is kept out of the scripts; with the macro taps aimed later it is the next tree to route.

Partition-48: partition-47's tree with the macro taps in reach, routed
----------------------------------------------------------------------

Partition-47's taps missed the macro leads because the tree nets of the right arrival (1.44 ns, four loads) lay 408 to 446 um from the snapshot macros' gates, outside the tap script's reach of 400 um, so each tap fell on a later net. Partition-48 is partition-47's tree with that reach at 500 um (``flow/tcf_partition/clock_macros.tcl``), built from partition-45's placement at 4 threads in a work tree of its own, through detailed routing; the closure rounds were started and then stopped, to give the machine to the release run. Every figure below is from the clock report (``scripts/clock_report.tcl``) on the stated database, on the flow's own extraction for the routed base; the same script on partition-46's routed base (the Release 1.2 run's) stands beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition-48
     - Partition-46 (Release 1.2 run)
   * - after the tree (``make clock-report-cts``)
     - CLOCK REPORT PASS: registers 2.113 to 2.387 ns, spread 0.274 ns, 0.123 ns at typical, macro leads 0.452 to 0.469 ns (each gate on a net at 1.18 ns through a ``buf_1``), 615 gate instances, 1,234 leaf buffers, 176 leaves split and 30 over their limit
     - registers 2.124 to 2.409 ns, spread 0.285 ns, 0.123 ns at typical, macro leads 0.318 to 0.335 ns (partition-45's tree, the same)
   * - global route
     - setup 0.000 ns and hold +0.030 ns after repair
     - setup -0.01 ns after repair
   * - detailed route
     - 1 h 14 min at 4 threads beside three other runs, to 0 violations
     - 45 min at 8 threads
   * - routed base, flow's final report
     - WNS -1.20 ns, TNS -43.07 ns
     - WNS -1.36 ns, TNS -44.38 ns
   * - routed base, clock report
     - registers 2.071 to 2.506 ns, spread 0.435 ns, clock pin slew 0.188 ns at typical, macro leads 0.334 to 0.438 ns; misses insertion, spread and slew
     - registers 2.091 to 2.502 ns, spread 0.411 ns, clock pin slew 0.215 ns at typical, macro leads 0.305 to 0.363 ns; misses insertion, spread and slew

The wider limit and the smaller regions lower the routed clock pin slew from 0.215 to 0.188 ns at typical, still over 150 ps, and the spread grows from 0.411 to 0.435 ns: the tree that met every target on placement wires (0.123 ns of slew) missed them once routed, as partition-44's and partition-46's had. The placement estimate of a leaf, however it is held, does not bound its routed slew here, so another way of holding the leaves at build time (a lower limit still, or a rule for the leaf nets as the tree above the gates has) is the next step, and the partition's rounds, sign-off and idle power were not measured on this tree. The macro taps now land within the specification's 0.3 to 0.5 ns, and that change (the reach) stands on its own; neither change is in the scripts, since the tree did not meet the slew it was built for.
