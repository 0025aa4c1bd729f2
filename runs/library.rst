One library for sign-off
========================

Until the Release 1.1 run, sign-off timed the standard cells with its default corners, which read the Liberty copy that ships with the flow scripts (revision 0.1.3). Synthesis, the flow, its closure rounds, flat timing and the hand-off views read the approved cut of the kit's own Liberty (revision 0.1.4) in ``build/kit``. Both sign-off configurations now list the three corners with the cut's files as their Liberty, and take the SRAM views (LEF, GDS and the three Liberty corners) from the kit's ``sg13g2_sram`` folder, as the flow does. Nothing reads the 0.1.3 copy any more. Sign-off reports each corner as "takes the project's own build/kit/... as given".

To see what the library alone moves, sign-off's timing group was run with the new corners on the Release 1.1 databases (partition-41 and top-25, commit ``472e72b``, variant ``final``), each with its own ``--out``: ``signoff run signoff/tcf_partition.toml -j 4 --only timing`` and the same for ``signoff/adare_tcf.toml``. The "before" column is the Release 1.1 run's own sign-off report.

.. list-table:: Partition-41
   :header-rows: 1

   * - Figure
     - 0.1.3 (Release 1.1)
     - 0.1.4 (cut)
   * - setup, func, slow
     - +0.157 ns
     - +0.004 ns
   * - setup, func, typical / fast
     - +1.428 / +1.878 ns
     - +1.424 / +1.877 ns
   * - hold, func, fast
     - +0.033 ns
     - +0.012 ns
   * - hold, func, slow / typical
     - +0.125 / +0.071 ns
     - +0.103 / +0.053 ns
   * - hold, shift, fast
     - +0.042 ns
     - +0.012 ns
   * - clock latency / skew (slow)
     - 1.984 / 0.375 ns
     - 1.984 / 0.374 ns
   * - clock pin slew (typical)
     - 125.5 ps
     - 127.1 ps
   * - slew, capacitance, fanout
     - pass
     - pass
   * - timing group
     - pass
     - pass (8 checks)

.. list-table:: Top-25
   :header-rows: 1

   * - Figure
     - 0.1.3 (Release 1.1)
     - 0.1.4 (cut)
   * - setup, func, slow
     - +0.196 ns
     - +0.089 ns
   * - hold, func, fast
     - +0.037 ns
     - +0.023 ns
   * - hold, func, slow / typical
     - +0.137 / +0.076 ns
     - +0.113 / +0.057 ns
   * - clock latency / skew (slow)
     - 3.445 / 0.539 ns
     - 3.444 / 0.539 ns
   * - clock pin slew (typical)
     - 108.9 ps
     - 109.6 ps
   * - slew, capacitance, fanout
     - pass
     - pass
   * - timing group
     - pass
     - pass (8 checks)

The kit's 0.1.4 cells are slower at the slow corner, so the partition's setup margin nearly vanishes. Its worst path is unchanged, from ``u_capture/frame_spacing[2]`` to the enables of the pending-set gate clones (``u_coef_store/g_pending[35].u_pending_gate``), a gating check at +0.004 ns. Hold loses about 20 ps at the fast corner at both levels. Clock arrival and skew move by less than 1 ps, since the clock buffers' delays barely differ between the revisions. Every check of the timing group still passes at both levels, so the Release 1.1 databases would also sign off on the one library, with little margin in the partition. Flat timing already read the kit's Liberty, and its Release 1.1 figure (+0.004 ns at the slow corner, in partition 2 on the same path) agrees with the partition's new figure.

The databases are rebuilt for the root-gate revision, so these figures are the library's effect alone and are not carried into a release.
