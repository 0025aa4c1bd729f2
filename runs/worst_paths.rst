Worst paths at sign-off
=======================

Excerpts of the worst setup path at the slow corner and the worst hold path at the fast corner of each level, from the ``timing/func`` reports of ``make signoff-partition`` (the partition's sizing round) and ``make signoff-top`` (top-21's final round), the runs recorded in ``runs/signoff.csv``. The clock tree's buffer lines between the clock port and the last gate are left out; the clock arrival at each register is kept.

Partition, setup, slow corner
-----------------------------

.. code-block:: text

   Startpoint: u_engine/busy$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_adapt/u_lane_control/u_gate_data/u_cell
             (rising clock gating-check end-point clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   11.0777    0.0882    0.2186    2.2204 ^ u_engine/u_pipeline_gate/u_cell_clone435/GCLK (sg13g2_slgcp_1)
                       0.1590    0.0075    2.4981 ^ u_engine/busy$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2   50.0518    0.3276    0.6053    3.1034 ^ u_engine/busy$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    6.1770    0.0811    0.1288    3.2322 v _21_/Y (sg13g2_nor2_2)
        1  122.6233    0.3997    0.3211    3.5533 ^ _23_/Y (sg13g2_nand2_2)
        1  191.1393    0.3141    0.5240    4.0773 ^ place9152/X (sg13g2_buf_4)
        3   26.3863    0.1478    0.3386    4.4159 v _24_/Y (sg13g2_nor2_2)
        2    6.9651    0.0894    0.1224    4.5383 ^ _29_/Y (sg13g2_nand3_1)
        6  109.6763    0.3551    0.3749    4.9132 ^ u_adapt/place8981/X (sg13g2_buf_2)
        2  235.1774    0.7488    0.7133    5.6265 ^ u_adapt/place8978/X (sg13g2_buf_2)
        8   77.0288    0.4903    0.6430    6.2695 ^ u_adapt/fanout14893/X (sg13g2_buf_1)
        7  146.7577    0.9227    0.9027    7.1722 ^ u_adapt/place8977/X (sg13g2_buf_1)
        1   14.1362    0.2768    0.4311    7.6033 v u_adapt/u_lane_control/_0916_/Y (sg13g2_nand2_1)
        3  191.7121    0.6162    0.5553    8.1586 ^ u_adapt/u_lane_control/_0917_/Y (sg13g2_inv_2)
        2   33.5041    0.0996    0.4635    8.6221 ^ clock_enable_buffer41/X (sg13g2_buf_4)
                       0.0996    0.0022    8.6243 ^ u_adapt/u_lane_control/u_gate_data/u_cell/GATE (sg13g2_slgcp_1)
                                           8.6243   data arrival time
                                 7.2720    7.2720   clock core_clk (rise edge)
                                 0.0000    7.2720   clock source latency
                       0.1322    0.0031    9.1130 ^ u_adapt/u_lane_control/u_gate_data/u_cell/CLK (sg13g2_slgcp_1)
                                -0.2200    8.8930   clock uncertainty
                                 0.0790    8.9720   clock reconvergence pessimism
                                -0.1321    8.8399   library setup time
                                           8.8399   data required time
   -------------------------------------------------------------------------------------
                                           8.8399   data required time
                                          -8.6243   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2156   slack (MET)

Top, setup, slow corner
-----------------------

.. code-block:: text

   Startpoint: u_frame_counter/head_strobe[3]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_packer/gen_group[3].sample_q[2]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.5438    0.0786    0.1992    3.9221 ^ u_frame_counter/u_strobe_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.1691    0.0163    4.2029 ^ u_frame_counter/head_strobe[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        2    8.4173    0.0737    0.4306    4.6336 ^ u_frame_counter/head_strobe[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        8   57.4706    0.1911    0.2583    4.8918 ^ fanout3422/X (sg13g2_buf_2)
        8   45.8018    0.1589    0.2900    5.1818 ^ u_packer/fanout3421/X (sg13g2_buf_2)
        5   32.0797    0.1432    0.1847    5.3665 v u_packer/_06012_/Y (sg13g2_nor2_2)
        4   97.1955    0.1711    0.1993    5.5658 ^ u_packer/_06027_/Y (sg13g2_inv_4)
        2   10.1209    0.1404    0.1342    5.7000 v u_packer/_06028_/Y (sg13g2_nor3_2)
        1   31.1793    0.1693    0.2660    5.9661 v u_packer/rebuffer5155/X (sg13g2_buf_1)
        1   10.4101    0.1524    0.1450    6.1111 ^ u_packer/_06109_/Y (sg13g2_nand2_1)
        2  108.7999    0.5393    0.4980    6.6091 v u_packer/_06111_/Y (sg13g2_nand2_2)
        8   95.9326    0.2609    0.4846    7.0937 v u_packer/fanout1713/X (sg13g2_buf_2)
        8   82.0536    0.4264    0.5193    7.6131 v u_packer/fanout1712/X (sg13g2_buf_1)
        8   76.8974    0.2119    0.4306    8.0436 v u_packer/fanout1711/X (sg13g2_buf_2)
        1    4.7978    0.0806    0.1272    8.1708 ^ u_packer/_06389_/Y (sg13g2_nand2_1)
        1    3.1619    0.0993    0.1435    8.3143 v u_packer/_06390_/Y (sg13g2_nand3_1)
        1   40.0329    0.5389    0.4822    8.7964 ^ u_packer/_06391_/Y (sg13g2_a21oi_1)
        1    2.9295    0.1303    0.1727    8.9691 v u_packer/_06392_/Y (sg13g2_o21ai_1)
        1    4.1754    0.1210    0.1453    9.1144 ^ u_packer/_06393_/Y (sg13g2_a21oi_1)
        1   72.6784    0.9974    0.8783    9.9927 v u_packer/_06397_/Y (sg13g2_nand3_1)
        1   86.0095    0.1090    0.4309   10.4237 v u_packer/wire1295/X (sg13g2_buf_8)
                       0.1127    0.0162   10.4398 v u_packer/gen_group[3].sample_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          10.4398   data arrival time
                                 7.2720    7.2720   clock core_clk (rise edge)
                                 0.0000    7.2720   clock source latency
        2    8.7465    0.0740    0.1813   10.7960 ^ u_packer/gen_group[3].u_head_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.1231    0.0035   11.0090 ^ u_packer/gen_group[3].sample_q[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2200   10.7890   clock uncertainty
                                 0.2440   11.0330   clock reconvergence pessimism
                                -0.3381   10.6949   library setup time
                                          10.6949   data required time
   -------------------------------------------------------------------------------------
                                          10.6949   data required time
                                         -10.4398   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2551   slack (MET)

Partition, hold, fast corner
----------------------------

.. code-block:: text

   Startpoint: cfg_wdata[18] (input port clocked by core_clk)
   Endpoint: u_part_regs/coef_data[18]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        4   16.7622    0.0514    0.0854    0.7894 ^ u_engine/u_pipeline_gate/u_cell_clone434/GCLK (sg13g2_slgcp_1)
                       0.0504    0.0059    0.8831 ^ u_engine/u_pole_multiplier/stage_rows[85]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.8831 v input external delay
        1    3.8981    0.0116    0.0019    0.8850 v cfg_wdata[18] (in)
        1   40.8921    0.0904    0.0897    0.9747 v input944/X (sg13g2_buf_1)
                       0.0910    0.0061    0.9808 v u_part_regs/coef_data[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.9808   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.0022    0.0349    0.1002    0.9006 ^ u_part_regs/u_free_running_gate/u_cell_clone453/GCLK (sg13g2_slgcp_1)
                       0.0611    0.0112    1.0070 ^ u_part_regs/coef_data[18]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0570   clock uncertainty
                                 0.0000    1.0570   clock reconvergence pessimism
                                -0.1022    0.9548   library hold time
                                           0.9548   data required time
   -------------------------------------------------------------------------------------
                                           0.9548   data required time
                                          -0.9808   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0260   slack (MET)

Top, hold, fast corner
----------------------

.. code-block:: text

   Startpoint: gen_suppress[1].u_zero_suppress/gen_channel[5].sample_q[4]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: gen_suppress[1].u_zero_suppress/gen_channel[5].sample_q[11]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        4   22.6780    0.0657    0.0962    1.3570 ^ gen_suppress[1].u_zero_suppress/u_capture_gate/u_cell_clone24/GCLK (sg13g2_slgcp_1)
                       0.0390    0.0024    1.4478 ^ gen_suppress[1].u_zero_suppress/gen_channel[5].sample_q[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   20.0434    0.0548    0.1592    1.6070 v gen_suppress[1].u_zero_suppress/gen_channel[5].sample_q[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0548    0.0009    1.6079 v gen_suppress[1].u_zero_suppress/gen_channel[5].sample_q[11]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           1.6079   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        4   21.0330    0.0621    0.1072    1.5715 ^ gen_suppress[1].u_zero_suppress/u_capture_gate/u_cell_clone26/GCLK (sg13g2_slgcp_1)
                       0.0398    0.0028    1.6711 ^ gen_suppress[1].u_zero_suppress/gen_channel[5].sample_q[11]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.7211   clock uncertainty
                                -0.0703    1.6508   clock reconvergence pessimism
                                -0.0964    1.5544   library hold time
                                           1.5544   data required time
   -------------------------------------------------------------------------------------
                                           1.5544   data required time
                                          -1.6079   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0535   slack (MET)
