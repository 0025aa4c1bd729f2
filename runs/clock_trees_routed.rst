Clock trees of the routed levels
================================

``make clock-report`` reads each level's routed database with the flow's extraction at the slow corner and gives the insertion delay at the register clock pins, for the whole clock and for each branch below a clock gate or the root. The figures are from partition-29 and top-9, the top with the routed partition's slow view.

.. code-block:: text

   partition-29
   clock core_clk, insertion delay at the register clock pins (ns, rising edge)
   tree                                              sinks      min     mean      max     skew
   all registers                                      7214    4.009    5.839    7.242    3.233
     below core_clk                                    114    4.009    4.265    4.514    0.504
     below u_cascade/g_section\[0\].u_section_gate/u_cell    128    6.775    6.938    7.242    0.467
     below u_adapt/u_snapshot_ctrl/g_macro\[1\].u_gate/u_cell     12    6.913    6.915    6.916    0.004

   top-9
   clock core_clk, insertion delay at the register clock pins (ns, rising edge)
   all registers                                      4129    1.144    6.175    7.075    5.931
     below core_clk                                    204    2.017    6.091    6.296    4.279
   clock apb_clk
   all registers                                        95    0.739    0.784    0.801    0.062
   clock link_clk
   all registers                                       133    1.028    1.178    5.934    4.906

Within each gated branch the skew is small (a few picoseconds to 0.47 ns), but the branches sit 2.5 ns apart in the partition: the ungated registers at 4.0 to 4.5 ns and the gated branches at 6.1 to 7.2 ns. Partition-21 had 3.4 to 4.3 ns after the tree with placement parasitics. The root clock gates drive long nets before the tree's first buffer (0.40 pF at the datapath gate, 2.52 ns of slew), and no repair ran after global route. This skew drives the partition's 987 hold misses and the 7,770 hold buffers that the ECO asked for.

At the top, the core clock's minimum of 1.144 ns and the link clock's maximum of 5.934 ns are two sinks each that the report places below the other clock's root, which fits the derandomizer macros, whose two ports are clocked by ``core_clk`` and ``link_clk``. Not checked: which register sets the top's ungated minimum of 2.017 ns, and how far the top's own registers lie from the routed partition's mean arrival.

Partition-39 and partition-40: the tree above the gates as routed
-----------------------------------------------------------------

The release run's partition (partition-39) met the clock report's bounds on placement parasitics and missed them once routed. Each register's arrival at the slow corner splits into the tree from the clock pin to its gate's clock pin, the gate, the gate's output wire, the leaf buffer and the leaf wire (arrivals read by ``openroad`` from each database with the flow's extraction, or with the placement estimate on Metal4 and Metal5 that the tree is balanced on):

.. list-table::
   :header-rows: 1

   * - Stage (ns, slow): min, mean, max, spread
     - Partition-39 tree, estimate (``4_cts``)
     - Partition-39 routed (base)
     - Partition-40 routed (base)
   * - registers
     - 1.894, 2.080, 2.210, 0.317
     - 2.216, 2.420, 2.722, 0.506
     - 1.833, 2.029, 2.211, 0.378
   * - tree above the gates
     - 1.518, 1.627, 1.693, 0.174
     - 1.784, 1.947, 2.146, 0.362
     - 1.431, 1.563, 1.663, 0.232
   * - gate
     - 0.160, 0.215, 0.269, 0.109
     - 0.168, 0.228, 0.315, 0.147
     - 0.164, 0.221, 0.284, 0.120
   * - leaf buffer
     - 0.112, 0.233, 0.327, 0.215
     - 0.113, 0.240, 0.360, 0.248
     - 0.112, 0.240, 0.362, 0.251

The gates and leaves came out as estimated; the tree above them did not. Along the path to the latest gate (``u_part_regs/u_read_gate`` clone 380) every stage from the trunk down was 15 to 40% slower routed than estimated, and the extracted wire capacitance of those nets was 1.3 to 2 times the estimate's (0.234 against 0.136 pF behind the last trunk buffer, 0.240 against 0.179 pF behind the first tree buffer). The clock nets already route on Metal4 and Metal5, the layers of the estimate; the difference is the neighbours on a Metal4 at 54% use, since the global-route hook took every non-default rule off before routing (an earlier tree's rule on all 1,853 clock nets had made the router spend its congestion iterations taking it off net by net, GRT-0273).

``flow/tcf_partition/pre_global_route.tcl`` now gives the 169 nets from the clock pin to the gates (the trunk, the tree and the macro taps) a rule of twice the default spacing on every layer; gate outputs and leaf nets keep the default rule. Partition-40 is partition-39's tree database (``4_cts.odb`` of the release run) routed again with it, at 6 threads: global route without overflow (Metal4 55.2% against 54.4%), detailed route to 0 violations in 26 minutes and three antenna rounds. Before its closure rounds, ``make clock-report`` gives registers at 1.833 to 2.211 ns (within the 2.5 ns bound), a spread of 0.378 ns against 0.3, and a clock pin slew of 213 ps at typical against 150, which the closure rounds' clock-slew step then mends by sizing leaf buffers up. The worst setup slack before closure is -1.17 ns (partition-39: -0.96 ns), TNS -36.06 ns (-41.11 ns).

Top-24: the top's tree on Metal4 and Metal5 with the same spacing
-----------------------------------------------------------------

The top's core tree is estimated on Metal4 and Metal5 when it is built (``flow/adare_tcf/pre_cts.tcl``), but its global route left every layer from Metal2 to TopMetal1 open to clock nets, and its registers came out 0.464 ns apart after routing (top-22's routed base). With ``TOP_CLOCK_SPACING = 1`` (off by default in ``flow/adare_tcf/config.mk``), ``flow/adare_tcf/fastroute.tcl`` gives clock nets Metal4 and Metal5, and the top's global-route hook sources the same spacing rule as the partition's (``flow/common/clock_tree_spacing.tcl``, 152 nets at the top: the root, the branches to the four partition clock pins, the top's own tree, and the upper APB and link trees). Top-24 is top-22's tree database (the release run's ``adare_tcf/base/4_cts.odb``, on partition-39's views) routed again with both, at 6 threads; ``make clock-report``'s top half on each routed base, with partition-39's mean insertion of 2.406 ns:

.. list-table::
   :header-rows: 1

   * - Routed base, slow corner
     - Top-22 (release run)
     - Top-24
   * - global route
     - no overflow, 3.93 m
     - no overflow, 3.97 m (Metal4 12.6%, Metal5 39.0%)
   * - top registers: min, mean, max (ns)
     - 3.634, 3.913, 4.098
     - 3.459, 3.655, 3.806
   * - spread (ns)
     - 0.464
     - 0.347
   * - partitions' registers, mean (ns)
     - 3.939
     - 3.715
   * - latest register against the latest partition pin plus 2.5 ns
     - 4.098 against 4.066 ns
     - 3.806, within
   * - derandomizer ``A_CLK`` lead (ns)
     - not read on this database
     - 0.309, 0.380
   * - worst setup slack, TNS (flow's report, before the closure rounds)
     - -1.72, -33.88 ns
     - -1.15, -22.48 ns

The spread is still over the 0.3 ns bound. Top-24 stopped at its routed base: its closure rounds and sign-off were not run, and the release run of commit ``472e72b`` predates the change, so its top is built without it.

Partition-39 split: leaf buffers split instead of ``buf_8``
----------------------------------------------------------

The closure rounds' clock-slew step makes a leaf buffer one size larger where its pins see more than 0.21 ns at the slow corner; partition-39 ended with 58 ``buf_8`` leaves below gates, which the plan rules out. ``flow/common/clock_leaf_split.tcl`` (sourced by ``flow/common/eco.tcl`` when ``ECO_LEAF_SPLIT = 1``) takes each ``buf_8`` below a gate that drives fewer than four leaf buffers back to ``buf_4`` and gives half of its clock pins, on one side of their median, to a new ``buf_4`` beside it. The trial ran one sizing round (as ``partition-sizing``, margin 0.05 ns) on partition-39 final with sign-off's extraction of it, at 6 threads, written as the variant ``split`` and read by ``make clock-report``'s partition half:

.. code-block:: text

   eco: 58 buf_8 leaf buffers split into two buf_4, 0 kept
   all register clock pins                                      6897    1.955    2.158    2.361    0.406
   leaf buffers                                               1137
   buf_8 or stronger driven by a gate                            0
   worst clock pin slew at typical (ns)                      0.158
   CLOCK REPORT MISSED 2 targets
     core_clk register spread 0.406 ns above 0.300 ns
     core_clk clock pin slew 0.158 ns above 0.150 ns at typical

No ``buf_8`` is left below a gate, but the worst clock pin is 8 ps over sign-off's 150 ps bound at typical, so the split halves are not strong enough where a leaf's pins lie far from it, and the step stays off in the rounds. The trial's round ran with the spacing rule of the tree above the gates in its global-route hook, and the detailed router respaced part of that tree (10,357 violations in its first passes, none at the end): the registers arrive 0.25 ns earlier than in partition-39 final, so this trial does not measure the split's effect on insertion or spread. Setup in the flow's report: +0.29 ns (partition-39 final: +0.32 ns).
