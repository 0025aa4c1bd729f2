Integration notes
=================

Adare-TCF is delivered as the hard block ``adare_tcf``, which holds four copies of the hardened partition ``tcf_partition``. The chip integrates the top level only. Its ports, registers and reset outcomes are specified in the interface specification, and its architecture, floorplan and budgets in the specification.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Integration rule
   * - ADC (``adc_data``, ``adc_valid``)
     - south, channel 0 at the west end
     - registered in the analog array's clock domain on ``core_clk``; the block allows 3.6 ns of outside delay and captures with no logic in front; the four ``adc_valid`` bits must rise in the same cycle, at least 28 cycles apart
   * - APB
     - west
     - APB3 slave, 20 ns of outside delay each way on ``apb_clk``
   * - stream (``link_*``)
     - north
     - valid/ready, 5.6 ns of outside delay each way on ``link_clk``; the receiver discards an unfinished cluster when its link is reset
   * - ``core_clk``, ``core_rst_n``
     - north centre
     - the top's clock tree is balanced to the partitions' insertion delay; the chip's tree drives the pin with a ``buf_4`` or stronger
   * - scan
     - west
     - ``scan_mode`` and ``scan_en`` are tied low in mission mode; chains are listed in the interface specification

The three clocks are asynchronous to one another and must run while any reset is asserted. Each reset pin must stay low for the minimum time given in the interface specification. No reset sequencing between the domains is needed.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid uses TopMetal2 for power only, and the chip connects to its TopMetal2 straps. The static IR-drop limit of 3% per rail is shared as 2.0% inside a partition and 1.0% at the top, so the chip's grid must keep its own drop at the block's straps out of that budget.

Views
-----

The hand-off views of each level are GDS, LEF, Liberty for the slow, typical and fast corners (each written in a session of its own), the netlist, SPEF and the SDC of each mode, with the census of every netlist (``make handoff``, into ``build/handoff``). Both levels are routed and pass sign-off. The partition's views come from its final database; ``make handoff`` copies the top's GDS, netlist, SPEF and SDC from its last closure round, and writes no LEF or Liberty view of the top. The README states what is open against the specification.
