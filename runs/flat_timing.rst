Flat timing across both levels
==============================

``make flat-timing`` links sign-off's final netlists of both levels, reads each level's extraction (the partition's once for each instance), and times the top's constraints with the partitions as their own netlists, one corner a session. It reports the worst slack overall and at each group of partition pins. The figures are from partition-29 and top-9.

.. code-block:: text

   worst slack, slow corner          worst slack, fast corner
   all      setup    -8.620 ns       all      setup     1.887 ns
   all      hold     -2.664 ns       all      hold     -1.316 ns
   adc      setup    -0.072 ns       adc      setup     1.939 ns
   adc      hold     -0.799 ns       adc      hold     -0.152 ns
   cfg_in   setup     2.492 ns       cfg_in   setup     5.352 ns
   cfg_in   hold      0.595 ns       cfg_in   hold      0.201 ns
   cfg_out  setup     0.336 ns       cfg_out  setup     4.416 ns
   cfg_out  hold      1.307 ns       cfg_out  hold      0.533 ns
   filt     setup    -1.217 ns       filt     setup     4.125 ns
   filt     hold      2.208 ns       filt     hold      0.773 ns
   reset    setup     1.685 ns       reset    setup     4.880 ns
   reset    hold      1.927 ns       reset    hold      0.764 ns

The worst figures overall are the partition's own, as in its sign-off run. Across the boundary, the ADC inputs miss hold at both corners. This is the case that the design review raised: each level counts its port budgets from the mean clock arrival at its own registers, and the partition's ADC capture registers are clocked later than that mean.

.. code-block:: text

   Startpoint: adc_data[93] (input port clocked by core_clk)
   Endpoint: u_partition1/u_capture/captured_data[13]$_DFF_PN0_
      6.96    6.96   clock network delay (propagated)
      0.00    6.96 v input external delay
      0.09    7.05 v input846/X (sg13g2_buf_1)
      0.23    7.28 v u_partition1/hold16423/X (sg13g2_dlygate4sd1_1)
      0.19    7.46 v u_partition1/input848/X (sg13g2_buf_1)
      7.47   data arrival time
      8.42    8.42   clock network delay (propagated)
     -0.20    8.27   library hold time
     -0.80   slack (VIOLATED)

The capture register's clock arrives 1.46 ns after the mean arrival from which the input's minimum delay counts. Partition-29 has no repair after global route and its tree spreads from 4.0 to 7.2 ns, so the figure measures this layout rather than the budget split alone. The run also showed two faults in the script, both mended before these figures were taken: it counted the tree's dummy loads and unused SRAM outputs as unannotated drivers (1,547 of them), and the target stopped after the slow corner.

Top-23: rebuffer chains removed after the first round
-----------------------------------------------------

In the release run (``runs/release.rst``) the slow corner failed at -0.052 ns on a path inside the top's zero suppression, from ``gen_channel[1].above`` to ``post_left[0]``, through 49 buffers in series. In ``top-eco``'s log, ``repair_timing -setup`` spent about 500 passes on that one endpoint, each adding a ``rebuffer`` cell in front of the last, while its slack on the round's estimate stayed at +0.003 ns against the 0.1 ns margin. The 47 ``buf_1`` cells stood within 40 um of the ``nor3`` they fed, 270 um from the launching register, each driving only the next: about 5.9 ns of delay that the estimate did not show, since every new net was timed on its global route while the nets around it carried sign-off's extraction.

``flow/common/rebuffer_chains.tcl``, sourced by ``flow/common/eco.tcl`` after the setup repair of a round that adds buffers, removes every ``rebuffer`` that the round added and that drives nothing but another one; the last before the real load stays. Top-23 ran the top's three rounds again from top-22's routed base (the release run's ``adare_tcf/base``, on partition-39's views), at 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Top-22 (release run)
     - Top-23
   * - ``top-eco``: rebuffers in series removed
     - --
     - 46 (slack on the round's estimate +0.003 to -0.089 ns)
   * - ``top-sizing``: sign-off's extraction of the round before, then after sizing
     - -1.093, -0.165 ns
     - -1.055, -0.154 ns
   * - ``top-eco-final``: the same
     - -0.280, -0.061 ns
     - -0.155, +0.055 ns
   * - sign-off timing (``--only timing``, 8 checks pass): setup, hold
     - +0.022, +0.043 ns
     - +0.252, +0.043 ns
   * - ``make flat-timing``, slow corner: setup, hold
     - -0.052, +0.118 ns
     - +0.024, +0.118 ns
   * - ``make flat-timing``, fast corner: setup, hold, ADC inputs
     - +2.716, +0.017, +0.057 ns
     - +2.719, +0.017, +0.060 ns

Flat timing passes at both corners on top-23. Its worst slow path now crosses the boundary: from ``u_partition0/u_output_align/filt_valid`` through the top's buffers to the enable of a packer gate clone, +0.024 ns, with the gate clocked 0.85 ns ahead of the partition's register. Top-23 is a trial on the release run's databases; the next release run builds both levels with the step in place.
