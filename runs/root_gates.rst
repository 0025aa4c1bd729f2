Root gates in the clock trees
=============================

The root-gate revision (specification, Clocks and resets) puts a main root gate and an always-on root gate at each partition's clock pin and at the top's core, link and APB clocks. The flow's own clock scripts were changed to build the new trees. This record covers the trials that judged the trees at the clock tree and global route, before any closure round.

Partition
---------

The two root gates are found from the clock pin's net, the always-on one as the gate whose enable is tied high. Neither is cloned or given leaf buffers. They stand side by side under the clock pin, each driving one buffer: the main gate a ``buf_8`` at the head of the trunk, the always-on gate a ``buf_4`` into its branch. The always-on group gates and their registers are fenced beside the clock pin for placement, and the branch is balanced to the main branch's register mean by ``buf_2`` cells added at its root, one at a time after legalization, never at its leaves. A leaf buffer whose pins see more than 0.17 ns of slew at the slow corner on the placement estimate is split in two on its gate when the tree is built, and never made larger than ``buf_4``. The closure rounds no longer size clock leaves up. Their 0.21 ns step was the slow-corner stand-in for the 150 ps bound at the typical corner (the slow corner's clock slew was 1.51 times the typical one on partition-36), so the rounds now only count leaves over it.

partition-42 was a trial on a stand-in of the RTL (the two root gates with an enable register fed by ``RUN``, the frame and adaptation activity and ``cfg_req``, only the reset synchronizer and that register on the always-on branch), at 4 threads, to develop the scripts. It judged two faults in the first tree. Macro gates that waited on the trunk's last net during balancing made the whole tree 0.13 ns slower while it was balanced than after they were tapped, and the balance step counted every leaf as made smaller. Both were fixed. Three placements at 4 threads from the same floorplan gave byte-identical databases (HPWL 3,424,599.4 um), so the differences between earlier placements at the same thread count arise before global placement.

.. list-table:: partition-42, after the tree, slow corner, placement estimate
   :header-rows: 1

   * - Figure
     - First tree
     - After the fixes
   * - registers min / mean / max (ns)
     - 2.100 / 2.283 / 2.527
     - 2.135 / 2.299 / 2.404
   * - spread (ns)
     - 0.427
     - 0.269
   * - always-on branch (ns)
     - 2.526 (18 buffers)
     - 2.235 (16 buffers)
   * - worst clock pin slew, typical (ps)
     - 207
     - 123
   * - ``buf_8`` below a gate
     - 0
     - 0
   * - snapshot macro leads (ns)
     - 0.35 to 0.51
     - 0.481, 0.506, 0.507, 0.558

Three macro leads are 6 to 58 ps over the 0.5 ns bound, because ``flow/tcf_partition/clock_macros.tcl`` aims at 0.45 ns and expects repair to take 0.04 ns off, while the registers here got about 0.05 ns later. Global route had no overflow. Setup was -0.795 ns after repair at global route, at the stand-in's enable register, whose terms come from across the core.

partition-43 is the real RTL (``tcf_root_enable``, the request capture on the always-on branch) with the same scripts, at 8 threads. Global route had no overflow (Metal2 66.3%, Metal3 49.0%, Metal4 46.7%, 4.62 m of wire) and read WNS -0.78 ns, TNS -0.81 ns, at the main root enable: from ``cfg_req`` through a ``nand3_1`` that the placer had put among the registers driving the enable's other terms, 900 um from the enable register in the always-on fence at the north centre (1.74 ns in that cell). The reset tree, whose ``buf_1`` fanout stages show 1.0 to 1.2 ns of slew under the Liberty limit of 2.5 ns, met its recovery checks (+0.27 ns). The Release 1.1 run read -0.05 ns at the same stage. The fix, and the partition's routing, closure round and sign-off, are recorded as partition-44 in the record "Partition with root gates, global route to sign-off".

Top
---

The partition branch of the core tree is unchanged. A ``buf_2`` chain of 13 cells stands at the ``core_clk`` pin ahead of the core root gate and its always-on gate, which stand together there, each driving one ``buf_4``. The main gate's buffer feeds the halving tree to the top's group gates, the always-on gate's buffer a smaller tree of the same kind, balanced by ``buf_2`` cells at its root. The link and APB trees are built by the same script below their root gates, and the tree builder only joins each clock pin to its two root gates, since given the gates' output nets it builds a separate tree for each gate and does not balance them against each other. The core root enable's registers stand in the column fence under the ``core_clk`` pin. Placed 1.4 mm west of the root gates in a first trial, they pulled the stream-enable logic with them and setup after the tree's repair was -1.312 ns.

top-26 was run on the Release 1.1 partition's views as a stand-in, at 4 threads, with ``PARTITION_CLOCK_INSERTION`` at 2.50 ns: the Release 1.1 partition's 2.023 ns measured by the clock report, plus 0.48 ns for a root gate into one buffer and that buffer, estimated from the slow Liberty.

.. list-table:: top-26, after the tree, slow corner
   :header-rows: 1

   * - Clock and branch
     - Registers
     - Mean (ns)
     - Spread (ns)
   * - core, main
     - 3,874
     - 4.125
     - 0.299
   * - core, always-on
     - 258
     - 4.151
     - 0.267
   * - partitions' registers, estimated
     -
     - 3.947
     -
   * - link, main / always-on
     - 97 / 35
     - 1.866 / 1.681
     - 0.318 over both
   * - APB, main / always-on
     - 46 / 55
     - 1.494 / 1.564
     - 0.157 over both

The FIFO port A leads are 0.319 and 0.386 ns, the clock pin slew at typical 105 ps (link 78, APB 63), with 565 leaf buffers, no ``buf_8`` below a gate and no delay cells. After the tree setup read -0.200 ns at one endpoint (``u_packer/gen_group[3].history1_q[7]``) and hold +0.031 ns. Global route had no overflow (3.95 m of wire), setup -0.27 ns and hold -0.01 ns at the fast corner. The top's registers arrive 0.180 ns after the partitions' registers after the tree, against the clock report's 0.15 ns, and about 0.37 ns after them on the global routes, with the spread widened to 0.49 ns, so the chain must be set again on the new partition's measured insertion. The top's clock on Metal4 and Metal5 with the double spacing (``TOP_CLOCK_SPACING = 1``) routed globally without overflow and then stopped in timing repair with GRT-0183, so it was not judged.

Not run in these trials: detailed routing of the top, sign-off on either level with the root gates, and the clock report on a routed database.
