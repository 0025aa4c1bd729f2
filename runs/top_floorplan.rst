Top floorplan for the revised die
=================================

The revised partition (1,148.16 x 1,670.76 um) sets a die of about 4,752 um width. These runs placed the top on it with provisional partition views: a LEF written from partition-33's placed database, and the first pass's Liberty and GDS (same ports, old timing). Every figure here rests on those views.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Floorplan check
     - Global-route overflow
   * - top-10
     - strip of 58 rows, fences for zero suppression and the bridge, blockages below the strip
     - fails: zero suppression 1 and 2 pushed over their neighbours, 668 of the bridge's 1,072 cells away from the west end
     - --
   * - top-11
     - fences only (two-box fences)
     - passes at global placement; resize stopped with DPL-0036 on 37 cells placed over the derandomizer macros
     - --
   * - top-12
     - fences, removed after global placement
     - fails at detailed placement: 1,507 packer and FIFO cells in the channels below the strip
     - not finished
   * - top-13
     - rows removed in the channels and side margins below the strip, 58 rows
     - passes (strip 49.9% used)
     - 103,641
   * - top-14
     - the same with a strip of 68 rows
     - passes (41.0% used)
     - 58,694
   * - top-15
     - top-14 with lighter layer adjustments (a trial, not committed)
     - passes at global placement
     - 41,097

Global placement counts every placement blockage into each fence's own area and diverges (GPL-0304), and the legalizer takes a fence of two boxes as its bounding box, so the flow removes rows instead of adding blockages. The placement improver then reports about 25,000 site alignment problems (DPL-0314) on rows with gaps, while ``check_placement`` finds no violation.

The overflow lies over the partitions and at the derandomizer macros' west and east edges. At the top only Metal3 and Metal5 run east to west, the partitions block both, and the macros fill the middle of the strip, so every east-west wire passes the macros inside the strip. About 580 to 850 nets cross the macros' span against about 510 tracks at 58 rows and 640 at 68: the packer's 150 to 250 nets (its cells land east of the macros), about 150 register-bus nets from the bridge at the west end, and the top registers', FIFO's and macro pins' nets. Register-bus and packer timing at global route (cfg_addr and cfg_wdata -2.09 ns into partition 3, packer -28.49 ns) is made of detours over the partitions and is not a valid reading.

A strip that carries this traffic needs a decision at plan level: the packer's place against the macros, the bridge's place, a strip taller than about 260 um, or macros that do not stand side by side in the centre. The committed top flow is top-14's. The top was not built further.

East arrangement
----------------

Top-16 to top-19 measured the nets that cross vertical cuts through the derandomizer macros' span on the placed top, by the unit that drives them, against the east-west tracks left at each cut (Metal3 below the macros, Metal5 across the strip less the macro grid's straps, each less its global-route reserve). Global route was run on ``3_place.odb`` before the clock tree, on the provisional partition views.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Floorplan check
     - Overflow
   * - top-16
     - a column fence for each partition (zero suppression, packer group, register column, strobe copies), a centre fence under the macros for the packer's central part and the FIFO write side, 80 rows, layer reserves hidden from the placer
     - passes at global placement, 5 packer-group cells in the channels after legalization
     - 38,066
   * - top-17
     - 85 rows (321.3 um), the macro grid's Metal5 straps 30.24 um apart, columns to the middle of the channels
     - passes
     - 19,310
   * - top-18 (trial)
     - macros flush with the core's east edge, centre fence under their west end
     - fails only the rule that centred the macros
     - 11,996
   * - top-19 (trial)
     - as top-18, with the centre fence of full height directly west of the macros, and the columns above partitions 1 and 2 of full height
     - fails only the rules written for centred macros
     - 35

On top-14, 520 to 780 nets crossed under the macros against 612 tracks: the packer gave 170 to 270 of them, the register bus and its read-back 80 to 150, the top registers 75 to 155, and about 360 nets were detoured over the partitions, where the top has no track. On top-17, 630 to 690 nets still crossed against about 850 tracks, since each column's packer group needs its own wiring under the macros. On top-19 only 210 to 460 nets pass under the macros, and the busiest cuts keep the strip's full height. The east arrangement was adopted and written into the specification's Floorplan section.

Top-20
------

Top-20 is the east arrangement in the committed scripts, on partition-36's views (LEF, Liberty at three corners and GDS, ``make abstract`` on partition-36 before its ECO), with the top's own core clock tree (specification, Clocks and resets) and the ``scan_out`` gates, built through ``finish``.

- Placement: the floorplan check passes at ``3_3_place_gp`` and ``3_place`` (strip 321.3 um, 35.8% used); ``make check-floorplan-top-case`` fails the check on all ten broken copies.
- Global route: overflow 20 at placement with a Metal3 reserve of 0.5, all in one gcell column beside a TopMetal1 strap at the packer's central fence; 0 with the partition's reserves (Metal3 0.4, Metal4 0.05, Metal5 0.1). Mission-mode timing at global route: setup -0.577 ns (packer), register bus into the partitions +4.313 ns, from them +2.769 ns, ADC inputs +1.601 ns, partition outputs +0.810 ns, hold +0.011 ns at the fast corner.
- Detailed route: 15 min 47 s, 0 violations, 0 antenna violations.
- Clock, routed: partition clock pins 1.524 to 1.545 ns, top registers 3.698 to 4.166 ns (mean 3.980 ns against a target of 3.909 ns, spread 0.468 ns), FIFO ``A_CLK`` leads 0.246 and 0.328 ns, clock pin slew 104 ps at typical; 222 gates (120 RTL gates, 102 clones), a chain of 12 ``buf_2`` at the root of the top's branch.
- ``signoff run`` with the checks of layout and timing only (not drc, lvs, bench, mutants, gatesim or power): routing, antenna, clocks, grid, structure, crossings, constrained, exceptions and sdc pass. Setup -2.028 ns (158 of 9,525 endpoints, 85 ns in all) from ``u_packer/gen_group[1].mask_new[7]`` to ``u_packer/select[3]``, on nets of 730 to 1,245 um driven by small cells, which repair at global route did not buffer. Electrical: the ``ram_write_data`` nets (one gate driving both macros' inputs about 1,245 um apart, up to 3.97 ns of slew), capacitance at packer group registers (329.9 fF), and 39 ``scan_out`` ports without a buffer after their gate, which ``flow/common/scan_out_gate.tcl`` now adds. Not rebuilt since.

``make top-eco`` on top-20 (the partition ECO stage's script, with the top's layer reserves and without its antenna-diode hook) read +0.001 ns of setup on a fresh global route against -1.412 ns on the top's own extraction, so its repair touched 111 cells; routed again, the flow's report gave -1.46 ns, 42 slew and 5 capacitance misses and 8 hold endpoints. At the top the global routes underestimate the long strip nets, so the top's ECO needs the extraction for the nets it keeps. Not signed off.

Top-21 and its closure rounds
-----------------------------

Top-21 is top-20's arrangement on the partition's signed-off views (``make abstract`` on the partition's sizing round), with three changes in ``flow/adare_tcf/pre_resize.tcl``: a ``buf_4`` beside the driver of every net into more than one derandomizer input buffer (52 nets; synthesis leaves some write-data bits constant, and repair_design skips a constant net), a ``buf_4`` at each derandomizer read-data pin (64), and the ``scan_out`` gates with their buffers (39).

- ``make top-final``: global-route overflow 0, detailed route 23 min 27 s with 0 violations; the flow's final report reads setup -1.69 ns.
- ``make top-eco`` (sign-off's extraction of top-21 over fresh global-route estimates): the session read -2.439 ns setup and -0.006 ns hold; repair_design mended 24 slew and 37 capacitance misses, repair_timing reached +0.092 ns with 94 buffers and 168 larger cells, hold repair added 41 buffers at the ADC inputs; 314 cells changed, 639 nets routed again, the antenna loop ended with 0 nets. Sign-off's slack, electrical and clocks checks then read setup -0.726 ns (45 endpoints), hold +0.054 ns, no electrical miss, clocks pass: the cells that repair resized had their nets timed on global-route estimates again.
- ``make top-sizing`` (sign-off's extraction of the ECO result, larger cells only): -0.838 ns read in the session, 85 cells larger, -0.096 ns left; 83 cells changed, 211 nets routed again. Sign-off: setup -0.056 ns at one endpoint (``gen_suppress[1].u_zero_suppress/gen_channel[7].above`` to ``u_packer/gen_group[1].history1_q[3]``, behind an ``a21oi_2`` driving 252 fF and a ``nand2_2`` driving 210 fF), hold +0.054 ns, electrical and clocks pass.
- A round with repair_timing's buffers on the sizing result stopped in the global-route estimate (RSZ-0074, "found route to 3 pins, expected 4"), as the partition's second round had. ``make top-eco-final`` therefore sizes again and puts a ``buf_8`` beside each driver whose stage takes over 0.8 ns on a path within 0.15 ns (``flow/common/slow_stages.tcl``).
- ``make top-eco-final`` on the sizing result: -0.171 ns read in the session (whose SDC is the flow's), 54 cells larger, then four stages of over 0.8 ns buffered (``_1529_`` of ``gen_suppress[1].u_zero_suppress`` at 1.212 ns, ``u_packer/_07673_`` at 1.518 ns, ``u_packer/_09774_`` and ``u_packer/_09950_`` at 1.14 to 1.15 ns); 57 cells changed, 127 nets routed again, 0 router violations, 0 antenna nets. Sign-off's slack, electrical and clocks checks: setup +0.25505 ns, hold +0.053488 ns, no electrical miss, clocks pass.

``make signoff-top`` on top-21's final round, recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, antenna, crossings, parasitics, electrical,
         slack (setup +0.25505 ns slow, hold +0.053488 ns), corners, clocks, constrained, exceptions,
         sdc, equiv, bench, routing, coverage, rtl, macros, lvs, gatesim, power, ir, mutants, drc,
         levels, goals
   SIGNOFF PASS adare_tcf: 30 passed; not applicable: frozen, rebuilt, faults, record

Die 9.593 mm2, standard-cell area 501,273 um2, power 105.8 mW at full load (each partition counted with its own 24.16 mW run), 27,842 timed endpoints. With the partition signed off, the top's DRC and LVS take it as a black box. The mutant check caught 26 of 30 (survivors 5, 9, 10 and 20; mutant 18 proved equivalent).

Own checks on the same databases: ``make flat-timing`` passes at both corners (slow: setup +0.088 ns, hold +0.114 ns; fast: setup +2.746 ns, hold +0.012 ns, ADC inputs +0.021 ns, filtered samples +0.059 ns); ``make scan-shift-top`` passes (39 chains, 31,932 flops, longest 862); ``make offgrid-check`` passes. ``make idle-power`` fails: 34.11 mW idle against 104.6 mW at full load in standard cells, 32.6% against 15%. ``make clock-report`` misses the partition's insertion (2.542 ns against 2.5 ns) and spread (0.357 ns against 0.3 ns); the top's registers arrive at 3.695 to 4.145 ns (mean 3.965 ns).

After the recorded run, ``constraints/adare_tcf.sdc`` gained a switch that leaves the clock ports undriven in the session that writes the top's timing views (``::timing_view``, as in the partition's SDC). Sign-off does not set it: its sdc, slack, constrained, exceptions and clocks checks on the same database read the same figures again (setup +0.25505 ns, hold +0.053488 ns, 27,842 timed endpoints).
