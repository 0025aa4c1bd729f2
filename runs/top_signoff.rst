First sign-off run of the top
=============================

Top-7 was routed with no overflow and no router violation on partition views written from the partition's tree database. Its GDS merge then stopped, because the partition's GDS did not exist yet:

.. code-block:: text

   [ERROR] LEF Cell 'tcf_partition' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now takes the partition's GDS. ``signoff run signoff/adare_tcf.toml`` on top-7 was stopped after 23 checks, when the flow had to run again. The checks that had finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - lock, design, size, structure, crossings, placement, parasitics, corners, antenna, routing, bench, constrained, exceptions, sdc, coverage, grid, macros
     - pass
     -
   * - equiv
     - fail
     - 886 of 4,345 registers' next states and 878 resets differ from the synthesized netlist, 42 derandomizer data inputs too
   * - rtl
     - fail
     - the same registers against the RTL
   * - gatesim
     - fail
     - ``tcf_engine.sv:138: Assertion failed`` in every run, from random starts
   * - slack
     - fail
     - setup -1.057 ns (``u_bridge/cfg_wdata[18]`` to ``u_partition3``, 41 endpoints), hold -0.163 ns (zero suppression into the packer's scan inputs, 16 endpoints)
   * - electrical
     - fail
     - 19 slew misses (derandomizer ``A_DIN[18]`` at 3.73 ns against 0.60), 2 capacitance misses, fanout 16 at two clock-tree roots of the packer's gated clocks
   * - clocks
     - fail
     - port skew 0.632 ns at ``u_bridge/response_data[12]`` against 0.5 ns

Equivalence
-----------

The column-1 reset synchronizer's scan bypass read the wrong signal in the final netlist. Its NAND input that should carry ``stage2`` was driven by a buffer of ``gen_suppress[1].gen_channel[4].u_zero_suppress/last_q``:

.. code-block:: text

   net9740 <- sg13g2_buf_2 place9748 {'A': '\gen_suppress[1].gen_channel[4].u_zero_suppress/last_q'}
   \gen_column_reset[1].u_column_reset_sync/_1_ <- sg13g2_nand2_2 ..._5_ {'A': ..._0_, 'B': 'net9740'}

The scan hook orders the chains again on the final global placement. It walks back from each ``scan_out`` port through buffers and moves the first buffer's input to the new last flop. A buffer that drove both the port and the old last flop's logic was moved with it, so that logic now read the new last flop. The walk now stops at a net with any load other than the chain's own, and only the port or a buffer that serves the chain alone is moved (``flow/common/scan_stitch.tcl``). The partition uses the same hook, so both levels run again from the first placement. Not yet shown: a committed case that exercises the shared buffer.

Gate-level simulation
---------------------

Sign-off simulates netlists from random register states, and several RTL assertions were evaluated at clock edges before the first reset had acted. Each assertion on sequential state now holds only out of reset, and the snapshot wrapper's check of its own enables, which repeated the controller's check of the same enables one cycle earlier, was removed. Synthesis ignores assertions, so the netlists do not change.

Top-8: after the fixes
----------------------

Top-8 ran the whole flow again with the corrected scan hook, on the same partition views. ``signoff run signoff/adare_tcf.toml`` ended with SIGNOFF FAIL: 21 checks pass (lock, design, size, structure, crossings, equiv, rtl, bench, coverage, mutants, placement, macros, grid, antenna, routing, parasitics, corners, constrained, exceptions, sdc, goals), and equiv and rtl now pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - gatesim
     - fail
     - ``tcf_engine.sv:138`` still fires at time 0: the guard reads the partition's own synchronized reset, which is random before the first reset too
   * - slack
     - fail
     - setup -0.691 ns (``u_bridge/command_address[6]`` to ``u_partition3/cfg_addr[6]``, 48 endpoints, -13.27 ns in all); hold -0.207 ns at the slow corner (``u_partition1/filt_data[3]`` into zero suppression, 57 endpoints), -0.118 ns at the fast corner (52 endpoints)
   * - clocks
     - fail
     - port skew 0.863 ns at ``u_bridge/response_data[12]`` (0.5 ns allowed); clock slew 186 ps at six bridge registers at the typical corner (150 ps allowed)
   * - electrical
     - fail
     - 22 slew misses (derandomizer ``A_DIN[21]`` at 3.43 ns against 0.60 ns), 3 capacitance misses (``place8906`` 378.7 fF), fanout 16 at ``clkbuf_0_u_packer/gen_group[2].head_clk`` and ``clkbuf_0_u_packer/sequence_clk``
   * - power, ir, drc, lvs, levels
     - error
     - the routed partition's GDS did not exist yet, so the top's GDS was not merged
   * - record
     - error
     - ``runs/signoff.csv`` had no row for the top

The open items stand in ``signoff/pending``. The derandomizer data inputs are driven by one net per bit for both macros, placed 360 um apart, and repair after global route did not buffer them. The bridge's register bus crosses the 5.8 mm strip to partition 3 in one cycle.
