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
