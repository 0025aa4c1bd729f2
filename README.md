# Adare-TCF

Adare-TCF is the 32-channel adaptive tail-cancellation filter bank of the GEM-TPC front-end ASIC, on IHP SG13G2 at 137.5 MHz. It takes 32 ADC channels at 10 bits and 4.9 MS/s, subtracts pedestals, cancels the detector's pulse tails with three pole-zero sections per channel, adapts the poles and zeros by sign-error LMS on frozen pulse windows, suppresses baseline samples and streams time-stamped clusters on a 32-bit valid/ready link. It is built in two levels: the top `adare_tcf` and four copies of the hardened partition `tcf_partition`, with 18 SRAM macros, on the approved subset of the kit's standard cells.

![Top level of the Release 1.6 run, top-40, after detailed routing and its four closure rounds](runs/release16_top_final.png)

**Both levels are signed off on the current layout, the Release 1.6 run.** It is `make signoff` on a clean clone of commit `292ed02` (4 h 6 min, `runs/release.rst`), which built both levels to GDS from the current RTL and ran every step. Sign-off reads SIGNOFF PASS on `tcf_partition` (partition-54, 29 checks, setup +0.072 ns, hold +0.021 ns) and on `adare_tcf` (top-40, 30 checks, setup +0.153 ns, hold +0.029 ns). Flat timing across both levels passes at both corners, `make layout-drc` and `make layout-antenna` pass on the top's GDS, and the block idles at 8.83% of its full load. The one step that failed is `make clock-report`, on the partition's register spread (0.311 ns against 0.3 ns), listed in `signoff/pending`. The figures of each level's sign-off are in `runs/signoff.csv`, the release runs in `runs/release.rst`, and every run in `runs/table.rst`.

![Partition of the Release 1.6 run, partition-54, after detailed routing and its three closure rounds](runs/release16_partition_final.png)

## Targets and results

Every figure comes from the Release 1.6 run on commit `292ed02` (partition-54 and top-40). Timing is sign-off's, on the layout's own extraction.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| core clock | 137.5 MHz (7.272 ns), 5% OCV, 220 ps setup uncertainty | partition +0.072 ns, top +0.153 ns (sign-off, slow corner); flat timing across both levels +0.058 ns at the slow corner | met |
| hold | 50 ps uncertainty, slow and fast corners; port budgets reserve 0.3 ns | partition +0.021 ns, top +0.029 ns at the fast corner (sign-off); flat timing +0.158 ns at the slow corner and +0.029 ns at the fast corner | met |
| frame | 28 cycles | 28 (both levels' benches) | met |
| filtered latency | at most 31 cycles, equal for all channels | 7 minimum, 7 maximum (partition bench) | met |
| LMS loop | at most 8 cycles from the cycle in which a sample's last shadow product is valid (two cycles after its issue) to the readable coefficient | 8, which is 10 from the product's issue (assertion in every lane) | met |
| adaptation pass | 6,144 cycles | 6,144 | met |
| cells | about 89,000 standard cells placed in all (estimates of 19,000 a partition and 13,000 at the top) | 233,689 placed in all (51,005 a partition and 29,669 at the top; 41,435 and 21,921 after synthesis), 2.6 times the requirements' figure. The registers that the function needs set the count (6,899 a partition, among them the coefficient sets, the cascade and lane state, and 4,144 at the top), with the lanes' shared multipliers; scan, the clock trees, timing repair and the antenna diodes add about a fifth after synthesis. No function is cut for size | differs (2.6 times) |
| utilization | 52% in the partitions | 49.5% after global placement (`make check-floorplan`) | met |
| die | about 2.5:1 (held as 2.5 within 0.1), channels at most 40 um, at most 10.0 mm2 | 4,872.48 x 2,018.52 um (2.414:1, 9.84 mm2, 39.84 um channels, 80.16 um side margins; `make check-floorplan-top`) | met |
| routing | partition Metal2 to Metal5, top to TopMetal1, no overflow | no overflow at either level, 0 router violations; sign-off's routing, DRC and LVS pass at both levels, its top DRC with the partition as a black box and without the kit's extra rules; `make layout-drc` passes on 17 windows of the top's GDS with the partitions' and macros' content and the kit's extra rules; the partition's fill stops at TopMetal1 | met |
| antenna | ratio at most 200 | sign-off's antenna check passes at both levels; `make layout-antenna` passes on the top's whole GDS, with the partitions' and macros' metal and gates counted and a diffusion counted only from the metal that joins it | met |
| clock tree | insertion at most 2.5 ns, branches within 0.3 ns, clock slew at most 150 ps typical, no `buf_8` below a gate; the top's registers at the partitions' registers' mean; FIFO macros' `A_CLK` lead 0.3 to 0.5 ns | partition 2.111 to 2.422 ns, spread 0.311 ns, slew 132 ps (sign-off 132.06 ps), no `buf_8` below a gate; top 3.439 to 3.713 ns, 0.013 ns ahead of the partitions' mean, spread 0.274 ns, slew 116 ps, derandomizer leads 0.401 and 0.331 ns (`make clock-report`) | open (partition spread) |
| scan | chains of at most 1,000 flops, never mixing domains | partition 8 chains, 6,899 flops; block 39 chains, 31,973 flops, longest 863, traced and shifted through on the routed databases | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv and rtl pass at both levels | met |
| IR drop | 2.0% partition, 1.0% top | partition 0.097%, top 0.066% (0.786 mV) | met |
| idle power | at most 15% of full load | 8.83% (8.876 of 100.5 mW in standard cells, `make idle-power`); partition alone 7.6% (1.742 of 23.01 mW) | met |
| bench, coverage, mutants | locked benches unchanged, 90%, 85% | partition: branches 97.9%, mutants 28 of 30, control 18 of 20; top: branches 97.2%, mutants 26 of 30, control 16 of 20, with the stop runs as an extra bench | met |
| sign-off | SIGNOFF PASS at every level | tcf_partition: SIGNOFF PASS (29 checks); adare_tcf: SIGNOFF PASS (30 checks) | met |

## Releases

Each release is `make signoff` on a clean clone of the named commit. Their records, causes and trials are in `runs/release.rst`.

| Release | Commit | Duration | Result |
| --- | --- | --- | --- |
| 1.6 | `292ed02` | 4 h 6 min | SIGNOFF PASS at both levels; `clock-report` failed on the partition's spread |
| 1.5 | `6d6145f` | 4 h 23 min | SIGNOFF FAIL at both levels (capacitance at both, setup at the top); `layout-drc` stopped by hand |
| 1.4 | `768ad18` | 4 h 23 min | SIGNOFF PASS on the partition; the top failed on its mutant score in the run and passed on a second sign-off of the same databases |
| 1.3 | `8624dba` | 3 h 40 min | SIGNOFF PASS at both levels once a spent pending row was removed; `flat-timing` and `clock-report` failed |
| 1.2 | `9e48197` | 3 h 44 min | SIGNOFF OPEN at both levels; `check-floorplan-top`, `clock-report` and `flat-timing` failed |
| 1.1 | `472e72b` | 3 h 26 min | SIGNOFF PASS at both levels; `clock-report` and `idle-power` failed |
| 1.0 | `89fdf33` | 2 h 42 min | SIGNOFF PASS at both levels; `clock-report`, `idle-power` and `flat-timing` failed |

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on both levels, the eight-lane partition bench, the coefficient replacement races (`make swap-race`) with their failing case, the reset tests, the four-state reset simulation, the idle clock-gate check, the retimed stop logic's cycle equivalence (`make stop-equivalence`) and the own checks' failing cases, the partition flow through global placement with the floorplan and scan chain checks and their failing cases, the top's synthesis, sign-off's early run on both levels, and the census |
| `make kit` | cuts the approved cell subset from the installed kit into `build/kit` |
| `make partition-final`, `make abstract`, `make top-final` | the partition to GDS, its views (one corner a session), and the top to GDS; each stage's database is kept under `build/flow` |
| `make place-partition`, `make partition-placed`, `make place-top` | the flow up to placement |
| `make signoff` | the whole sign-off: both levels rebuilt to GDS, `signoff run` on each level (recorded in `runs/signoff.csv`) and in the idle workload, and every script below; the checks without layout, the partition's checks and the top's layout run side by side (at most 15 threads), and the top's layout checks (`make layout-antenna` on one thread and `make layout-drc` on two, each in a stream of its own) beside sign-off of the top; every step runs, and it fails if any step fails (listed in `build/signoff_failed.txt`) |
| `make partition-eco`, `make partition-sizing`, `make partition-eco-final` | the partition's closure: repair timed on fresh global routes (variant `eco`), then larger cells on sign-off's own extraction of that result (variant `sized`), then larger cells and a buffer at each stage over 0.8 ns on paths within 0.15 ns, on the next extraction (variant `final`, which sign-off, the views and the hand-off read); both sizing rounds also mend each driver at or within 5% of its capacitance limit, by one size larger or a `buf_8` beside it |
| `make top-eco`, `make top-sizing`, `make top-resizing`, `make top-eco-final` | the top's closure: repair on sign-off's extraction over global-route estimates, with each repair step's nets routed globally before the next (`eco`), then two rounds of larger cells and a buffer at each stage over 0.6 ns on the failing paths, each on the extraction of the round before (`sized`, `resized`), then larger cells and such buffers on paths within 0.15 ns (`final`, which sign-off reads); a stage is counted from the launching register's clock pin on; each of the three sizing rounds also mends each driver at or within 5% of its capacitance limit |
| `make handoff` | the hand-off views of each level under `build/handoff` (listed under Contents) from its final database, and the census of every netlist of both levels. It stops on a missing input and on a sign-off extraction of another database; `make handoff-case` (in CI) shows both stops on stand-in inputs |
| `make scan-check`, `make scan-shift`, `make scan-shift-top`, `make scan-shift-case` | the chains traced on a database, shifted through in simulation, and the simulation failing on three broken copies |
| `make clock-report`, `make clock-report-cts` | insertion delay and spread per gate branch, macro leads (from the registers at each macro's port A), gate loads and clock slew against the specification's clock tree targets, on each level's routed database, or on the partition's tree before routing; the top's registers are held to the partitions' registers' mean taken from the partition's half, and `make clock-report-top-case` (in `make signoff`) fails that half with the mean moved 1 ns; `make clock-report-diode-case` (in `make signoff` after commit `9e48197`) counts the same register clock pins on the partition's tree with an antenna diode added on a leaf net, and one more with a copy of the report that counts diodes |
| `make clock-insertion` | insertion delay from each clock port to the registers at the slow, typical and fast corners on both final databases, with sign-off's extraction of each corner, and the script failing on an extraction without the clock nets |
| `make idle-check`, `make idle-check-case` | every bench run with a monitor on each clock gate: gates that the specification closes stay quiet while acquisition is stopped; the partition's main root gate is closed whenever the partition is quiet, apart from its reset hold; the top's synchronizers, frame counters, FIFO write side, the link side's decoded write pointer, the root enables and the packer hold their reset values while a reset is asserted, and the packer's write window lasts exactly 28 cycles after a plan; the checks failing with the partition's adaptation gate enable, its adaptation activity flag and its main root enable each held high, and with each net of `tests/cases/mutants/cases.txt` held |
| `make prove-bus` | the formal proof behind the register bus's two-cycle paths at the top, with partition 0's slave waking from a stopped clock and the APB side's root gate, and `make prove-bus-case` its failure on a bridge without the second checking cycle, on a root enable woken one edge late, on a slave that decodes one cycle early and on a slave whose bus copy sits below the main root gate |
| `make stop-equivalence`, `make stop-equivalence-case` | the packer's own `RUN` copy and the columns' registered restart flags against the logic they replace (the top as it stood at commit `db4dc81`, in `tests/cases/stop_retiming/reference`), every output and every signal between the bridge, the packer and the columns compared in every cycle over random stops, restarts and resets; and the same runs failing on four broken copies |
| `make reset-tests`, `make reset-tests-case` | each reset alone in traffic with an access in the first cycle after it, each at its minimum length from a random state, and each swept cycle by cycle over the bridge handshake and a FIFO pointer crossing, on both benches; and the same runs failing on wrong expectations and forced faults |
| `make swap-race`, `make swap-race-case` | coefficient replacements aimed at every edge of the adaptation's loads and stores that a frame can reach, each channel's set in `PENDING` and `ACTIVE` required to be one whole set, with references from the same bench; and the bench failing with split sets on a copy without the hold (`tests/cases/swap_race/unheld.patch`). The bench reads the coefficient store's transfer signals only to report which edge each frame met. Pass 0's loads of channels 0 to 2 and the first three load edges of channel 3 come before any frame can follow the swapping one, so they are not reached; replacements are always requested for all eight channels, with one pulse shape, `AUTO_LOAD` = 0 and no bound channel |
| `make reset-xcheck`, `make flat-timing`, `make idle-power` | the four-state reset simulation, flat timing across both levels, and the idle power share with the four partitions' own cells |
| `make offgrid-check`, `make offgrid-case` | Metal1 pin shapes on the 5 nm grid in the top's GDS outside the kit's SRAMs, and the check failing on a layout with one off-grid shape of its own |
| `make layout-drc`, `make layout-drc-case` | the kit's full DRC (`run_drc.py`, main and extra rules, density left out) on the 17 windows of 200 x 200 um in `flow/adare_tcf/drc_windows.txt`, cut from the top's GDS with the partitions' and macros' content and a 15 um border whose own markers are left out; markers wholly inside the kit's SRAMs are counted apart; and the check failing on TopMetal2 filler 4 um wide, 12 um long and 2 um from another |
| `make layout-antenna`, `make layout-antenna-case` | antenna ratios on the top's whole GDS, the metal and gates inside the partitions and macros included, with a copy of the kit's antenna deck (written into the build folder) in which a diffusion protects a gate only from the metal that joins it; any marker fails; and the check failing on a 200 um Metal2 input wire with no diode and on one whose diode only Metal3 joins |
| `make census` | checks every netlist against the approved cell list |

The kit's extra DRC rules are left out of sign-off at the top, as in a release run of over 10,000 cells. With the partition signed off, sign-off's top-level DRC and LVS take it as a black box, and the router's and sign-off's antenna checks read the partition's and the SRAMs' abstracts, which carry no antenna areas. `make layout-drc` stands in where the two levels' shapes meet, on 17 windows (0.68 of 9.84 mm2), not on the whole die; `make layout-antenna` reads the whole GDS. `make offgrid-check` checks that the project's own Metal1 pin shapes in the top's GDS lie on the 5 nm grid, since the kit's SRAM GDS has pin shapes 1 nm off it.

The top's mutant score sits at its bound. With the root gates and the stop rule (sign-off's function checks on the merged revision: 26 of 30, 86.7%, and 16 of 20 control mutants) four survivors change no value at the ports in the runs that the interface specification allows, while sign-off's proof, free of those rules, finds them not equivalent: the stream enable held open, the packer's write window held open (only the packer's clock keeps running, and the stop still acts at its 63rd edge), the write-side hold synchronizer without its reset, and the link side's decoded write pointer without its reset, which reloads from its synchronizer at the first edge of a reset. The bench may not look inside the design. A fifth, a packer group's pre-sample count without its reset, is replaced only when sign-off's proof settles it in time: the count is read only while its group's select bit is set, which implies a head loaded at an edge that also reloads the count, so the proof finds it equivalent when it ends, and it survived in one run under a full machine (83.3%). On a clean clone of commit `cbc6a1c` it survived twice more with the machine otherwise idle (`u_packer.gen_group[2].new_q` never reset, 25 of 30, 83.3%), once with the toml's `patience` at 8 instead of 4, which left the proof's CPU limit at 20 s; the Release 1.2 run's full sign-off of the same RTL proved it equivalent (26 of 30). The Release 1.3 run's sign-off proved it equivalent again (26 of 30), as did a local CI run on a clean clone of commit `5547430` beside that run. The CI's top function step can therefore fail on some runs without any change to the design or its tests; this stands as a known miss, not yet mended. The locked bench's stops let every cluster close first, so the stop rule is exercised by two runs of the top gate bench (`+test=stop_restart` and `+test=stop_flight`, under 5 s together) that sign-off runs as an extra bench for its coverage and mutants. Sign-off notes that the locked bench alone catches 80%, the figure that would bind under `--release`. `make idle-check` catches the power-only survivors from inside the design, with a forced net for each in `tests/cases/mutants/cases.txt`.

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
| `build/handoff/tcf_partition/tcf_partition.gds`, `build/handoff/adare_tcf/adare_tcf.gds` | GDS of each level, copied from its final database by `make handoff`. The top's holds the four partitions as placed |
| `build/handoff/tcf_partition/tcf_partition.v`, `build/handoff/adare_tcf/adare_tcf.v` | final netlist of each level, copied by `make handoff`. The top's instantiates the partition four times |
| `build/handoff/tcf_partition/tcf_partition.lef`, `build/handoff/adare_tcf/adare_tcf.lef` | LEF abstract of each level. The partition's is written by `make abstract` and copied by `make handoff`, and the top's is written by `make handoff` |
| `build/handoff/tcf_partition/tcf_partition_{slow,fast,typ}.lib`, `build/handoff/adare_tcf/adare_tcf_{slow,fast,typ}.lib` | Liberty of each level at the slow, fast and typical corners, each written with one corner loaded and the clock ports undriven. The partition's are written by `make abstract` and copied by `make handoff`, and the top's are written by `make handoff` on the partition's views |
| `build/handoff/tcf_partition/tcf_partition_{slow,fast,typ}.spef`, `build/handoff/adare_tcf/adare_tcf_{slow,fast,typ}.spef` | sign-off's extraction of each level at each corner, copied by `make handoff` |
| `build/handoff/tcf_partition/tcf_partition_{func,shift}.sdc`, `build/handoff/adare_tcf/adare_tcf_{func,shift}.sdc` | constraints of each level in modes `func` and `shift` as sign-off reads them on the built trees, with every port budget counted from a named register, written by `make handoff` |
| `build/handoff/census.log` | census of the synthesized, routed, ECO and final netlists of both levels, written by `make handoff` |
