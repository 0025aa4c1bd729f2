Partition with root gates, global route to sign-off
====================================================

Partition-44 is the partition with the main and always-on root gates at its clock pin, placed and routed with the root-gate tree and judged by sign-off after its first closure round. Every flow step ran at 8 threads.

Main root enable at global route
--------------------------------

The first global route of this RTL read -0.78 ns of setup (TNS -0.81 ns) without overflow. The worst path was not the reset tree, whose recovery check met at +0.27 ns, but the main root enable in the always-on box at the north centre:

.. code-block:: text

   Startpoint: cfg_req (input port clocked by core_clk)
   Endpoint: u_root_enable/main_enable$_DFF_PN1_
        4.50    6.80 v input external delay
        0.17    6.99 v input937/X (sg13g2_buf_8)
        0.15    7.22 ^ u_root_enable/_18_/Y (sg13g2_nor2_2)
        1.74    8.96 v u_root_enable/_21_/Y (sg13g2_nand3_1)
        0.37    9.42 ^ u_root_enable/_22_/Y (sg13g2_nor2_2)
                                 -0.78   slack (VIOLATED)

Only the registers and gates of the always-on branch were fenced. The placer put the nand3_1 that forms the enable at y = 711 um, among the registers that drive its other terms, and it drove 0.16 pF of wire to the register at y = 1,622 um with 2.2 ns of slew. The kit has no stronger nand3, and repair_timing buffers no net with a single load, so the repair after the tree stopped at -1.000 ns on this endpoint after 1,500 passes, and the repair after global route at -0.800 ns.

The floorplan hook now fences every cell that forms an always-on register's input inside the register's own module (17 cells, the box grows from 108.48 to 113.28 um wide). The enable's terms from the centre have over 2 ns of slack, so the long wire now sits on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Partition-44
   * - repair after the tree: WNS (ns), endpoints under 0
     - -1.000, 69
     - -0.169, 3
   * - repair after the tree: hold (ns)
     - -0.256
     - +0.030
   * - global route: WNS / TNS (ns)
     - -0.78 / -0.81
     - -0.12 / -0.12
   * - global route: overflow, Metal2 usage
     - 0, 66%
     - 0, 65.9%
   * - reset recovery at global route (ns)
     - +0.27
     - +0.32

The one endpoint left at global route is ``u_part_regs/coef_word[11]``, behind a nand3_1 at the end of the coefficient read path (1.25 ns).

The reset tree is built by repair_design's fanout repair from sg13g2_buf_1 in groups of four to eight. Its slews of 1.0 to 1.2 ns stay under the Liberty limit of 2.5 ns, so no repair sizes it, and it now starts at the north edge. It met timing at every stage of this run, so it was left as built.

Tree
----

``make clock-report-cts`` passes: registers at 2.093 to 2.363 ns (mean 2.246 ns), a spread of 0.270 ns, 123 ps of clock pin slew at typical, macro leads 0.323 to 0.336 ns with the tap aimed at 0.45 ns, and no ``buf_8`` below a gate. The leads already lie near the lower bound of 0.3 ns, so the tap's aim was not lowered. The same report on the routed database after the ECO round (the partition's half of ``make clock-report``, run by hand) misses two targets: a spread of 0.381 ns and 186 ps of clock pin slew at typical. Insertion (2.050 to 2.431 ns) and macro leads (0.330 to 0.372 ns) are met.

.. image:: partition44_routed.png
   :alt: partition-44 after detailed routing and its first closure round, the flow's final picture

Routing and the first round
---------------------------

Detailed routing took 40 min 20 s to 0 violations, and its two antenna rounds left 3 nets. ``make partition-eco`` then ran on that database.

.. list-table::
   :header-rows: 1

   * - Stage (flow's report)
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Antenna nets
   * - routed
     - -1.34
     - -40.87
     - 4 endpoints, -0.02 ns
     - 3
   * - ``partition-eco``
     - -0.65
     - -4.95
     - 6 endpoints
     - 1
   * - ``partition-sizing``, on sign-off's extraction of the ECO result
     - +0.23
     - 0
     - 7 endpoints, -0.02 ns
     - 0

Sign-off of the ECO result (``signoff run signoff/tcf_partition.toml -D partition_result=eco``) ends in SIGNOFF FAIL with 25 checks passing, DRC and LVS among them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2254 ns (at least 0), u_engine/token[3]$_DFF_PN0_/Q to u_engine/output_operand[2]$_DFF_PN0_/D; 72 of 14870 endpoints miss, by 28.17 ns in all
   fail hold/func/fast_1p32V_m40C: -0.028275 ns (at least 0), adc_data[0] to u_capture/captured_data[0]$_DFF_PN0_/D; 14 of 14870 endpoints miss, by 0.1483 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.014365 ns (at least 0), u_output_align/filt_data[125]$_DFF_PN0_/Q to filt_data[125]; 5 of 171 endpoints miss, by 0.03931 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_adapt/u_snapshot_ctrl/u_snapshot_a1/read_data[58]$_DFF_P_/Q 328.9 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
   fail slew/func/typ_1p20V_25C: 185.75 ps (at most 150), u_coef_store/g_pending[25].value[14]$_DFF_PN0_/CLK; 37 of 6899 pins over
   fail nets: 1 nets break an antenna rule: coef_write_data[4] on Metal4 at u_coef_store/_9018_/B (ratio 251.13, at most 200.00)

The worst setup path runs through the engine's slot-select fanout tree, sg13g2_buf_1 stages at 0.9 to 1.2 ns of slew, which is what the sizing rounds mend on sign-off's extraction. The capacitance, hold and clock slew misses are of the kinds that ``partition-eco-final`` mends. The port buffer miss comes with the root gates: both are driven from ``core_clk`` directly, as the clock report requires, and sign-off wants a buffer at every port that switches.

Idle power
----------

Sign-off's power of the ECO result, the partition alone, with ``make power-groups``' script on its instance tables:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Full (mW)
     - Idle (mW)
     - Idle / full
   * - root gates
     - 2
     - 0.012
     - 0.007
     - 64.0%
   * - always-on branches
     - 75
     - 0.480
     - 0.466
     - 97.2%
   * - trunk
     - 172
     - 2.636
     - 0.074
     - 2.8%
   * - group gates
     - 523
     - 1.386
     - 0.034
     - 2.5%
   * - leaf buffers
     - 1,074
     - 2.161
     - 0.028
     - 1.3%
   * - flops
     - 6,850
     - 10.294
     - 0.356
     - 3.5%
   * - other cells
     - 40,341
     - 4.957
     - 0.650
     - 13.1%
   * - standard cells
     -
     - 21.926
     - 1.615
     - 7.4%

Against partition-41 (5.717 of 22.44 mW, 25.5%), the stopped partition now draws 7.4% of its full-load power.

``partition-sizing`` then read -1.225 ns on sign-off's extraction of the ECO result and sized to +0.032 ns on it, and its detailed route and antenna rounds ended with 0 violations and 0 antenna nets.

Sign-off of the sizing round's database (``signoff run signoff/tcf_partition.toml -j 6 -D partition_result=sized``) ends in SIGNOFF FAIL with 26 checks passing, DRC (0), LVS, antenna, routing, equivalence, IR drop (0.071%) and the function checks among them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.066203 ns (at least 0), u_part_regs/coef_pending$_DFF_PN0_/Q to u_part_regs/coef_word[1]$_DFF_PN0_/D; 2 of 14870 endpoints miss, by 0.1079 ns in all
   fail hold/func/fast_1p32V_m40C: -0.026154 ns (at least 0), adc_data[0] to u_capture/captured_data[0]$_DFF_PN0_/D; 12 of 14870 endpoints miss, by 0.1344 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.016744 ns (at least 0), u_output_align/filt_data[125]$_DFF_PN0_/Q to filt_data[125]; 6 of 171 endpoints miss, by 0.05345 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_adapt/u_snapshot_ctrl/u_snapshot_a1/read_data[58]$_DFF_P_/Q 328.9 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
   fail slew/func/typ_1p20V_25C: 181.55 ps (at most 150), u_coef_store/g_pending[27].value[4]$_DFF_PN0_/CLK; 37 of 6899 pins over

The record check fails as well, since its figures are partition-41's. The hold misses at the ADC and filtered-sample ports come from the 0.3 ns reserve of the port budgets, and with the capacitance miss they are of the kinds that ``partition-eco-final`` mends. The clock slew miss is not: 37 register pins behind leaf buffers see 182 ps at typical once routed, and the rounds no longer size clock leaves, so the tree must meet it by design, with more leaves split when it is built. Clock latency is 2.185 ns and skew 0.395 ns. Power at full load is 22.07 mW.

Not run: the base run's GDS, ``partition-eco-final``, and the idle sign-off beyond its power check (``--only power``, as ``make idle-power`` runs it). Not checked: the top on this partition.
