Top-29: the stop logic retimed
==============================

The stop rule for open clusters (interface specification, Zero suppression and clusters) made the packer's restart flag (``stopped && run``) a combinational input of every zero-suppression column. The top-28 trial on partition-45's views read setup -10.49 ns after the tree and stayed at -1.95 ns in the repair at global route, with 511 violating endpoints in the packer's group heads (``sample_q``, ``history1_q``, ``pre_count_q``). Its worst path after the tree ran from the bridge's RUN copy at the strip's west end through the OR of the four copies into the packer, into a column's plan (``open_now``, ``starts``, ``plan_open_word``) and back into the packer's pick logic:

.. code-block:: text

   Startpoint: u_bridge/run_copy[0]$_DFFE_PN0P_
       4.69 v u_bridge/_766_/Y (sg13g2_nand2_2)          acquisition_run
       7.13 v u_packer/_11198_/Y (sg13g2_inv_1)          restarting
      10.37 ^ gen_suppress[1].u_zero_suppress/_2281_/Y   plan_open_word[9]
   Endpoint: u_packer/gen_group[1].sample_q[14]$_DFF_PN0_
                                -10.49   slack (VIOLATED)

Retiming
--------

Each column now reads the restart flag from a register of its own, and the packer's stop logic reads RUN from a register of its own. The bridge gives the value that its RUN copies take at the next edge (``acquisition_run_next``), and the packer forms the flag's next value from it and from the next value of ``stopped``. Both are exact in every cycle, so every output, latency and outcome stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Register
     - Clock
     - Loads
   * - ``u_packer.run`` (kept)
     - ``core_always_on_clk`` below ``u_packer.u_run_gate``
     - ``acquisition_run_next`` at every edge where it differs from the register
   * - ``gen_suppress[n].u_zero_suppress.restarting``
     - ``core_always_on_clk`` below ``u_restart_gate`` of the column
     - ``restart_next`` at every edge where it differs from the register

``stopped`` loads only at edges that pass the packer's stop gate, so its next value is its load value where the gate's enable is set and its present value elsewhere. The enable is the stream enable and the stop terms (``stop_work``: RUN with a stop pending, or ``stop_live``), and each stop term raises the stream enable itself, so the stop terms alone decide, and the stream enable's path from the bridge and the partitions stays out of the flag. At every edge where they are set and ``stopped`` would change, the core root gate is open too: ``stopped`` rises at the first edge after RUN falls, which the root enable's RUN term still opens, and falls at a plan, which the frame's ``filt_valid`` term opens.

A start is written while the core root gate may be closed. The bridge's copies rise at edge E, and the root enable, a register, opens the gate for edge E+2. A register below the root gate would still hold the old flag at E+2, while ``stopped && run`` has been set since E. The two register groups therefore sit on the always-on branch, each below a gate that opens only when its value changes, so the gates stay closed while acquisition is stopped and the idle check is unaffected. Their resets are those of the expressions they replace: the packer's copy takes the central core reset, like the bridge's copies and ``stopped``, and a column's flag its column reset, which is asserted with the central one and released two edges later, while RUN is still 0.

Equivalence
-----------

``make stop-equivalence`` runs the retimed top and the top as it stood before (bridge, packer, zero suppression and top copied from commit db4dc81 into ``tests/cases/stop_retiming/reference``) side by side on the same pins, with stand-in partitions that have the partition's port timing. It compares every output at every clock's falling edge, and at every ``core_clk`` falling edge the restart flag of each column against the reference's ``stopped && run``, the packer's RUN copy against the reference's OR of the copies, ``stopped``, the stop count, the three root enables, the stream enable, and every signal between the packer and the columns. A run fails on any mismatch, and also when one of its scenarios was not reached.

.. list-table:: make stop-equivalence, 400,000 ``core_clk`` cycles a run, no mismatch
   :header-rows: 1

   * - Run
     - Stops
     - Restarts inside the stop count
     - Restarts after it
     - Starts with the root gate closed
     - Restart words
     - Core, APB, link and joint resets
     - Core resets in a stop count / while restarting
   * - ``+seed=1``
     - 77
     - 7
     - 56
     - 71
     - 64
     - 24, 18, 16, 27
     - 5 / 5
   * - ``+seed=2 +apb_period_ns=9``
     - 85
     - 37
     - 36
     - 71
     - 70
     - 21, 24, 23, 39
     - 5 / 1
   * - ``+seed=3 +latency=12``
     - 100
     - 7
     - 81
     - 61
     - 89
     - 23, 21, 25, 17
     - 5 / 1
   * - ``+seed=4 +apb_period_ns=23``
     - 104
     - 43
     - 49
     - 76
     - 92
     - 20, 19, 19, 28
     - 6 / 4

Six more runs of 1,000,000 cycles each (seeds 5 to 10, APB periods of 9 to 50 ns, partition latencies of 2 to 31 cycles), started by hand on the bench that ``make stop-equivalence`` built, also passed with no mismatch, with 27 to 142 restarts inside the stop count and 151 to 186 starts with the root gate closed each.

``make stop-equivalence-case`` builds the bench on four broken copies, and each fails with its own message:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - First mismatch (``+seed=1``)
   * - flag one cycle late (``restart_next = stopped && run``)
     - cycle 3842: restart flag of column 0 is 1, reference 0
   * - column flag below the core root gate
     - cycle 47891: restart flag of column 0 is 0, reference 1
   * - packer's RUN copy below the core root gate
     - cycle 2601: packer RUN copy is 0, reference 1
   * - next ``stopped`` without the stop gate
     - cycle 2601: restart flag of column 0 is 1, reference 0

Timing
------

The retimed RTL was built twice through global route on partition-45's views (``PARTITION_CLOCK_INSERTION`` = 2.27 ns), each from synthesis at 3 threads. Top-29 is commit 7d6b84d, top-29b commit 1a34e2e, which differs from it only in how the packer forms the next value of ``stopped`` (see Retiming).

.. list-table:: slow corner
   :header-rows: 1

   * - Stage
     - top-28
     - top-29
     - top-29b
   * - after the tree, flow's report (``4_cts_final.rpt``)
     - WNS -10.49 ns, TNS -3,160.82 ns
     - WNS -10.33 ns, TNS -1,376.19 ns
     - WNS -7.09 ns, TNS -1,496.88 ns
   * - end of the tree step's repair
     - --
     - -1.054 ns
     - -0.372 ns
   * - global route overflow
     - --
     - 0
     - 7 (Metal3 3, Metal5 4)
   * - repair at global route, start and end
     - stayed at -1.95 ns, 511 endpoints
     - -0.587 ns at 85 endpoints, then +0.016 ns
     - not reached (GRT-0232)
   * - after global route
     - stopped in repair
     - WNS -0.01 ns, TNS -0.01 ns at one endpoint, hold met (``5_global_route.rpt``)
     - WNS -0.74 ns, TNS -30.60 ns before repair, from the tree's database on the flow's global route by a script of its own
   * - worst path through ``restart_next``
     - --
     - +0.01 ns, after repair
     - +1.08 ns, before repair

Top-29's worst path after the tree no longer involves the stop logic. It runs from ``u_partition0/filt_valid`` through the stream enable and the packer's clock enable, where a ``nor2_1`` drives 0.52 pF at 6.67 ns of slew, to the enable of a clone of ``u_packer/gen_group[0].u_head_gate``. The tree step's own repair had brought it to -1.054 ns before the gates were cloned, and repair at global route removed it. Top-29's worst path after global route starts at a column's own restart register and stays within column 2:

.. code-block:: text

   Startpoint: gen_suppress[2].u_zero_suppress/restarting$_DFF_PN0_
       4.22 v gen_suppress[2].u_zero_suppress/restarting$_DFF_PN0_/Q
       5.72 ^ gen_suppress[2].u_zero_suppress/_2355_/Y (sg13g2_nor2b_1)
   Endpoint: u_packer/gen_group[2].history1_q[1]$_DFF_PN0_
                                 -0.01   slack (VIOLATED)

Read on top-29's ``5_1_grt.odb`` with the flow's global-route parasitics, the paths from the bridge through ``acquisition_run_next`` to the columns' restart gates met with +1.15 ns and those to the packer's RUN copy with +2.23 ns. The paths through ``restart_next`` met with only +0.01 ns: they started at a column's admitted flag and ran through ``stop_live``, the packer's busy, the top's stream enable and the stop gate's enable. Top-29b takes ``stopped``'s next value from the stop terms alone, and its worst path through ``restart_next`` starts at the bridge again (+1.08 ns before repair).

Top-29b's first global route ended with an overflow of one track in each of seven gcells at x = 2,960 um, y = 1,740 to 1,890 um, among nets of packer groups 1 and 2 and partition 2's filtered samples, none of them a net of the stop logic. The incremental route after the resizer's design repair then stopped the flow:

.. code-block:: text

   Total          1477183        475992           32.22%             2 /  0 /  7
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its worst path after the tree runs from column 1's restart register through the column's plan into packer group 1's pick logic (``gen_group[1].sample_q[0]``), on unbuffered nets of 0.8 to 0.9 ns slew that the tree step's repair had brought to -0.372 ns. On its global routes before repair, the worst endpoints are packer group 2's heads (-0.74 ns) and ``u_top_regs/misalign_count`` (-0.72 ns).

Checks
------

Sign-off's function groups (``signoff run signoff/adare_tcf.toml -j 3 --only lock,design,bench,coverage,mutants``) pass on commit 1a34e2e, as they did on commit 7d6b84d. The mutant draw is that of the RTL before the retiming, with the same survivors, and the stop rule's own mutant (the packer's RUN copy stuck at 1 in ``start_early``) is caught by the stop_flight run of the gate bench.

.. list-table:: commit 1a34e2e
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench
     - pass (12 bench runs and the two stop runs of the gate bench)
   * - coverage
     - lines 98.4% (1,614 of 1,640), branches 97.2% (583 of 600)
   * - mutants
     - 26 of 30 caught (86.7%; 3 proved equivalent, 1 set aside), control 16 of 20 (80.0%; 2 proved equivalent)
   * - ``make stop-equivalence``, ``make stop-equivalence-case``
     - 4 runs pass with no mismatch; 4 cases fail as they must
   * - ``make wake-tests``, ``make wake-tests-case``
     - 9 runs pass, among them stop_restart, stop_restart at 12 ns and stop_flight; 11 cases fail as they must
   * - ``make reset-tests``, ``make reset-tests-case``
     - 11 runs pass; 12 cases fail as they must
   * - ``make idle-check``, ``make idle-check-case``
     - 24 runs pass with no gate pulse in an idle window; the three forced enables and the six held nets fail as they must
   * - ``make reset-xcheck``
     - passes at both levels, no control output unknown after reset
   * - ``make prove-bus``, ``make prove-bus-case``
     - the bus proof passes; its four cases fail as they must

Open
----

Top-29b has no global route, so the retimed RTL as committed has no timing after repair at global route. Whether its overflow follows the change or only the placement's sensitivity to any change was not checked. The specification's table of the top's root gates names the packer's RUN copy and the columns' restart flags on the core always-on branch. Detailed routing, flat timing and sign-off timing were not run.
