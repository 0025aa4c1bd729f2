# Adare-TCF

Adare-TCF is the 32-channel adaptive tail-cancellation filter bank of the GEM-TPC front-end ASIC, on IHP SG13G2 at 137.5 MHz. It takes 32 ADC channels at 10 bits and 4.9 MS/s, subtracts pedestals, cancels the detector's pulse tails with three pole-zero sections per channel, adapts the poles and zeros by sign-error LMS on frozen pulse windows, suppresses baseline samples and streams time-stamped clusters on a 32-bit valid/ready link. It is built in two levels: the top `adare_tcf` and four copies of the hardened partition `tcf_partition`, with 18 SRAM macros, on the approved subset of the kit's standard cells.

![Top level after detailed routing, run top-20](runs/top_routed.png)

**This design is not signed off.** After the first full pass the design was revised: each pair of adaptation lanes shares one multiplier, every register and macro lies below exactly one clock gate at one level of the tree, the snapshot macros stand along the partition's west and east edges, the derandomizer macros stand at the east end of the top strip, and the die shrinks to the 10 mm2 goal (see the specification's RTL freeze, Clocks and resets, and Floorplan sections). The revised partition (partition-36 with its ECO stage) has been routed to GDS and through `signoff run`; the top (top-20, on partition-36's views) has been routed to GDS and judged by sign-off's layout and timing checks only. Open items stand in `signoff/pending`, the figures of the latest sign-off run of each level in `runs/signoff.csv`, and every run in `runs/table.rst`.

![Partition after detailed routing, run partition-36](runs/partition_routed.png)

## Targets and results

Partition figures come from partition-36 after its ECO stage (`make partition-final` from partition-33's placement, `make partition-eco`, `signoff run signoff/tcf_partition.toml`), top figures from top-20 (the east arrangement on partition-36's views, sign-off's layout and timing checks only). The commits are those named in `runs/partition_closure.rst` and `runs/top_floorplan.rst`. Timing is sign-off's, on the layout's own extraction.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| core clock | 137.5 MHz (7.272 ns), 5% OCV, 220 ps setup uncertainty | partition-36 after its ECO -0.232 ns (7 of 15,019 endpoints, at a gate enable); top-20 -2.028 ns in the packer (158 endpoints) | open |
| hold | 50 ps uncertainty, slow and fast corners | partition met; top-20 +0.004 ns | met |
| frame | 28 cycles | 28 (both benches) | met |
| filtered latency | at most 31 cycles, equal for all channels | 7 minimum, 7 maximum | met |
| LMS loop | at most 8 cycles | 8 (assertion in every lane) | met |
| adaptation pass | 6,144 cycles | 6,144 (two lanes a multiplier, last product at replay cycle 6,133) | met |
| cells | about 19,000 a partition | 41,586 after synthesis at six lanes (47,110 before the shared multipliers), `runs/cells.rst`; top 20,935 | over the estimate |
| utilization | 52% in the partitions | 51.9% after global placement, partition-33's placement (kept by partition-36) | met |
| die | about 2.5:1, channels at most 40 um, at most 10.0 mm2 | top-20 4,752.48 x 2,018.52 um (2.35:1, 9.59 mm2, 39.84 um channels) | met |
| routing | partition Metal2 to Metal5, top to TopMetal1, no overflow | no overflow at either level; 0 router violations; partition-36: routing, DRC and LVS pass; top-20: routing passes, DRC and LVS not run | met in the partition |
| antenna | ratio at most 200 | partition-36 after its ECO: 2 nets, worst 281.95; top-20 passes | open |
| clock tree | insertion at most 2.5 ns, branches within 0.3 ns, clock slew at most 150 ps typical | partition-36 routed before the ECO: 2.189 to 2.580 ns, spread 0.391 ns (`make clock-report`); sign-off's clock slew and port skew pass after the ECO; top-20: pins 1.53 ns, top registers mean 3.98 ns against 3.91 ns, spread 0.468 ns | open (insertion and spread) |
| scan | chains of at most 1,000 flops, never mixing domains | 8 chains a partition, 39 at the top, 825 flops at most (chain check on top-20's routed database); shift simulation not run on the revised levels | open |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the partition; equiv passes on top-20 | met |
| IR drop | 2.0% partition, 1.0% top | the partition passes sign-off's ir check; top-20 0.054% | met |
| idle power | at most 15% of full load | partition-36 alone 30.1% (7.25 of 24.10 mW, `test=idle`); both levels not measured on top-20 | open |
| sign-off | SIGNOFF PASS at every level | partition-36 after its ECO: SIGNOFF OPEN (27 checks pass; open: antenna, slack); top-20 not run in full | not signed off |

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on both levels, the eight-lane partition bench, the reset tests, the four-state reset simulation, the idle clock-gate check and the own checks' failing cases, the partition flow through global placement with the floorplan and scan chain checks and their failing cases, the top's synthesis, sign-off's early run on both levels, and the census |
| `make kit` | cuts the approved cell subset from the installed kit into `build/kit` |
| `make partition-final`, `make abstract`, `make top-final` | the partition to GDS, its views (one corner a session), and the top to GDS; each stage's database is kept under `build/flow` |
| `make place-partition`, `make partition-placed`, `make place-top` | the flow up to placement |
| `make signoff` | the whole sign-off: both levels rebuilt to GDS, `signoff run` on each level (recorded in `runs/signoff.csv`) and in the idle workload, and every script below; it fails if any step fails |
| `make partition-eco`, `make top-eco` | repair on a routed database, timed on fresh global routes, routed again and filled as the flow variant `eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level under `build/handoff`, and the census of every netlist |
| `make scan-check`, `make scan-shift`, `make scan-shift-top`, `make scan-shift-case` | the chains traced on a database, shifted through in simulation, and the simulation failing on three broken copies |
| `make clock-report`, `make clock-report-cts` | insertion delay and spread per gate branch, macro leads, gate loads and clock slew against the specification's clock tree targets, on each level's routed database, or on the partition's tree before routing |
| `make idle-check`, `make idle-check-case` | every bench run with a monitor on each clock gate: gates that the specification closes stay quiet while acquisition is stopped; and the check failing with the adaptation enable held high |
| `make prove-bus` | the formal proof behind the register bus's two-cycle paths at the top, and `make prove-bus-case` its failure on a bridge without the second checking cycle |
| `make reset-tests`, `make reset-tests-case` | each reset alone in traffic with an access in the first cycle after it, each at its minimum length from a random state, and each swept cycle by cycle over the bridge handshake and a FIFO pointer crossing, on both benches; and the same runs failing on wrong expectations and forced faults |
| `make reset-xcheck`, `make flat-timing`, `make idle-power` | the four-state reset simulation, flat timing across both levels, and the idle power share with the four partitions' own cells |
| `make offgrid-check`, `make offgrid-case` | Metal1 pin shapes on the 5 nm grid in the top's GDS outside the kit's SRAMs, and the check failing on a layout with one off-grid shape of its own |
| `make census` | checks every netlist against the approved cell list |

The kit's extra DRC rules are left out at the top, as in a release run of over 10,000 cells. Sign-off's deck reads the partitions' GDS flat at the top, so the kit's SRAMs inside them are checked there while the same macros at the top are black boxes, and their own Metal1 pin shapes lie off the 5 nm grid. That item stands open in `signoff/pending` as a tool row, and `make offgrid-check` checks the project's own shapes instead.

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
