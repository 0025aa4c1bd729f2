# Adare-TCF

Adare-TCF is the 32-channel adaptive tail-cancellation filter bank of the GEM-TPC front-end ASIC, on IHP SG13G2 at 137.5 MHz. It takes 32 ADC channels at 10 bits and 4.9 MS/s, subtracts pedestals, cancels the detector's pulse tails with three pole-zero sections per channel, adapts the poles and zeros by sign-error LMS on frozen pulse windows, suppresses baseline samples and streams time-stamped clusters on a 32-bit valid/ready link. It is built in two levels: the top `adare_tcf` and four copies of the hardened partition `tcf_partition`, with 18 SRAM macros, on the approved subset of the kit's standard cells.

![Top level after detailed routing, run top-8](runs/top_routed.png)

**This design is not signed off.** Both levels now run the whole flow, with scan insertion, clock trees, routing, fill and GDS. The top is routed with no overflow and no router violation and has had a full sign-off run (SIGNOFF FAIL, 21 checks passing). The partition's global route still overflows, and its routed database, GDS and sign-off run are the next work. Open items stand in `signoff/pending`.

## Targets and results

Figures come from commit `e23010a` and later, and name their run in `runs/table.rst`. Timing is at the slow corner. Partition figures come from partition-21 after its clock tree (placement parasitics). Top figures come from sign-off's run on top-8, which was routed on partition views written from the partition's tree database, so they are estimates.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| core clock | 137.5 MHz (7.272 ns), 5% OCV, 220 ps setup uncertainty | partition after the tree WNS -0.072 ns (reset recovery), TNS -0.084 ns; top routed -0.691 ns (register bus to partition 3, 48 endpoints) | open |
| hold | 50 ps uncertainty, slow and fast corners | partition after the tree +0.030 ns (922 hold buffers); top routed -0.207 ns slow, -0.118 ns fast | open at the top |
| frame | 28 cycles | 28 (both benches) | met |
| filtered latency | at most 31 cycles, equal for all channels | 7 minimum, 7 maximum | met |
| LMS loop | at most 8 cycles | 8 (assertion in every lane) | met |
| adaptation pass | 6,144 cycles | 6,144 replay cycles a pass, two passes at six lanes | met |
| utilization | 52% in the partitions | 51.8% after global placement with scan (partition-21, 1,412.16 x 1,455 um) | met at placement |
| die | about 2.5:1, channels at most 40 um | 5,808.96 x 2,323.58 um, 2.50:1, 40 um channels | met |
| routing | partition Metal2 to Metal5, top to TopMetal1, no overflow | top routed with no overflow and no router violation (top-8); partition global route overflows by 1,513 (partition-23) | open in the partition |
| scan | chains of at most 1,000 flops, never mixing domains | 8 chains of 901 or 902 a partition, 5 core chains of 824 or 825, 95 APB and 129 link flops at the top; chain check passes | met; shift simulation of the routed levels not yet run |
| equivalence | final netlist equal to the synthesized one and to the RTL | top-8: equiv and rtl pass | met at the top |
| IR drop | 2.0% partition, 1.0% top | not run (needs the partition's GDS) | open |
| idle power | at most 15% of full load | not run (needs the partition's GDS) | open |
| sign-off | SIGNOFF PASS at every level | top-8 SIGNOFF FAIL: gatesim, slack, clocks and electrical fail, power, ir, drc, lvs and levels wait for the partition; partition: function checks only | not signed off |

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on both levels, the eight-lane partition bench, the four-state reset simulation and the own checks' failing cases, the partition flow through global placement with the floorplan and scan chain checks and their failing cases, the top's synthesis, sign-off's early run on both levels, and the census |
| `make kit` | cuts the approved cell subset from the installed kit into `build/kit` |
| `make partition-final`, `make abstract`, `make top-final` | the partition to GDS, its views (one corner a session), and the top to GDS; each stage's database is kept under `build/flow` |
| `make place-partition`, `make partition-placed`, `make place-top` | the flow up to placement |
| `make signoff` | the whole sign-off: both levels rebuilt to GDS, `signoff run` on each level (recorded in `runs/signoff.csv`) and in the idle workload, and every script below; it fails if any step fails |
| `make partition-eco`, `make top-eco` | repair on a routed database with its extraction, routed again and filled as the flow variant `eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level under `build/handoff`, and the census of every netlist |
| `make scan-check`, `make scan-shift`, `make scan-shift-top`, `make scan-shift-case` | the chains traced on a database, shifted through in simulation, and the simulation failing on three broken copies |
| `make clock-report` | insertion delay and skew per clock branch and at the port registers, on each level's routed database |
| `make prove-bus` | the formal proof behind the register bus's two-cycle paths at the top, and `make prove-bus-case` its failure on a bridge without the second checking cycle |
| `make reset-xcheck`, `make flat-timing`, `make idle-power` | the four-state reset simulation, flat timing across both levels, and the idle power share |
| `make census` | checks every netlist against the approved cell list |

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Contents

| Path | Contents |
| --- | --- |
| `doc/specification.rst` | the specification: architecture, floorplan, clocking, power and budgets |
| `doc/interface.rst` | ports, registers and every outcome seen at them |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | benches, the bit-exact reference model and the vectors it generates |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `formal/` | the register bus proof and its make targets |
| `flow/`, `scripts/` | flow configuration and hooks, the cell cut, census and floorplan check |
| `signoff/` | sign-off configuration of both levels with the locked limits |
| `runs/` | run table, run records, pictures |
