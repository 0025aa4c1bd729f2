FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
KIT_DIR ?= $(BUILD)/kit

# fixed thread count, so that placement repeats exactly
NUM_CORES := 8

FLOW_WORK := $(BUILD)/flow
# The flow's makefile makes 1_2_yosys.v and 1_2_yosys.sdc by one rule that is not grouped, so
# under make -j it can run synthesis twice at once on the same files.
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) KIT_DIR=$(KIT_DIR)
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tcf_partition/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/adare_tcf/config.mk PARTITION_VIEWS=$(PARTITION_FINAL)
PARTITION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tcf_partition/base
TOP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/adare_tcf/base
TOP_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/adare_tcf/final
# the partition as signed off: the routed database after the ECO stage, with its views
PARTITION_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/tcf_partition/final
PARTITION_VIEWS = $(PARTITION_FINAL)/tcf_partition.lef \
  $(addprefix $(PARTITION_FINAL)/tcf_partition_,slow.lib fast.lib typ.lib)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: kit place-partition partition-placed abstract place-top top-synth
.PHONY: check-floorplan check-floorplan-top check-floorplan-case
.PHONY: partition-timing partition-congestion partition-image top-image top-timing

# through global placement of the partition, with the flow's own checks
# The flow's makefile has no rule for the floorplan step's SDC, so on an empty build folder the
# floorplan step is asked for by name first.
place-partition: kit
	$(PARTITION_FLOW) 2_1_floorplan
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/3_3_place_gp.odb

partition-placed: kit
	$(PARTITION_FLOW) 2_1_floorplan
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.sdc

# the partition to GDS
.PHONY: partition-final top-final
partition-final: kit
	$(PARTITION_FLOW) 2_1_floorplan
	$(PARTITION_FLOW) finish

# ECO on a routed database: repair on the flow's own extraction, incremental global and
# detailed route, fill; written as 6_1_fill of the variant eco, for the flow's final report
# and GDS
.PHONY: partition-eco top-eco
# Sign-off extracts the slow corner with its maximum RC, and on weakly driven paths reads about
# 0.5 ns worse than the flow's own extraction (partition-36: -0.927 ns against -0.43 ns in the
# flow's report, with a21oi_1 driving 178 fF at 2.28 ns of slew), so the ECO repairs to 0.4 ns of
# setup slack, 60% under the slew limit and 30% under the capacitance limit. At 40% and 20% the
# ECO left an inv_1 driving 229 fF at 1.49 ns and sign-off read -0.773 ns.
ECO_MARGINS = SETUP_SLACK_MARGIN=0.4 SLEW_MARGIN=60 CAP_MARGIN=30
partition-eco:
	$(PARTITION_FLOW) FLOW_VARIANT=eco ECO_BASE_RESULTS=$(PARTITION_RESULTS) $(ECO_MARGINS) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl run
	$(PARTITION_FLOW) FLOW_VARIANT=eco $(ECO_MARGINS) do-6_report do-gds

# Each sizing round also mends the drivers at or within 5% of their capacitance limit
# (cap_repair.tcl), since the antenna diodes, which sign-off counts as load, and the round's own
# routing come after its repair: the top's fanout5725 drove 316.9 fF through all of top-39's
# rounds, which had no such repair, and partition-53's last round left a capture register that
# sign-off then read at 302.6 fF.
ECO_CAP_REPAIR_ARGS = ECO_CAP_REPAIR=1 ECO_CAP_REPAIR_MARGIN=5

# A sizing round on sign-off's own extraction of the ECO result: cells are swapped and drivers at
# their capacitance limit buffered, so that every other net keeps its extracted wire. Written as
# the variant sized.
PARTITION_ECO_PARASITICS = $(BUILD)/signoff/tcf_partition_eco_parasitics
.PHONY: partition-sizing
partition-sizing:
	signoff run signoff/tcf_partition.toml -j $(NUM_CORES) -D partition_result=eco --only parasitics \
	  --out $(PARTITION_ECO_PARASITICS)
	$(PARTITION_FLOW) FLOW_VARIANT=sized ECO_BASE_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2/tcf_partition/eco \
	  ECO_SPEF_DIR=$(PARTITION_ECO_PARASITICS)/parasitics ECO_SIZING_ONLY=1 SETUP_SLACK_MARGIN=0.05 MAX_REPAIR_ANTENNAS_ITER_DRT=4 \
	  $(ECO_CAP_REPAIR_ARGS) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl run
	$(PARTITION_FLOW) FLOW_VARIANT=sized do-6_report do-gds

# A last round sizes again on sign-off's extraction of the sizing round's result, buffers the slow
# stages of paths within 0.15 ns as the top's last round does, and mends drivers over their
# capacitance limit (partition-38's sizing round: 4 endpoints short by up to 0.049 ns, a buf_1 at
# 333 fF and capture registers at up to 311 fF), and repairs hold on that extraction (partition-44's
# sizing round: ADC inputs at -0.026 ns and filtered-sample outputs at -0.017 ns). Written as the
# variant final, which sign-off, the views and the hand-off read.
PARTITION_SIZED_PARASITICS = $(BUILD)/signoff/tcf_partition_sized_parasitics
.PHONY: partition-eco-final
partition-eco-final:
	signoff run signoff/tcf_partition.toml -j $(NUM_CORES) -D partition_result=sized --only parasitics \
	  --out $(PARTITION_SIZED_PARASITICS)
	$(PARTITION_FLOW) FLOW_VARIANT=final ECO_BASE_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2/tcf_partition/sized \
	  ECO_SPEF_DIR=$(PARTITION_SIZED_PARASITICS)/parasitics ECO_SIZING_ONLY=1 SETUP_SLACK_MARGIN=0.15 \
	  ECO_SLOW_STAGE_NS=0.8 $(ECO_CAP_REPAIR_ARGS) ECO_HOLD_REPAIR=1 MAX_REPAIR_ANTENNAS_ITER_DRT=4 RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl run
	$(PARTITION_FLOW) FLOW_VARIANT=final do-6_report do-gds

# The top's ECO reads sign-off's extraction of the routed top over global-route estimates:
# the flow's estimates read top-20 at -0.02 ns where sign-off read -2.03 ns, since the strip's
# long nets route about a quarter longer than estimated. The top's global-route hook also
# places the antenna diodes at the partitions' and macros' edges, which the routed database has
# already, so the ECO takes the layer reserves alone and adds, after its repair, the diodes that
# the repaired nets need (edge_diodes.tcl).
TOP_ECO_MARGINS = SETUP_SLACK_MARGIN=0.1 SLEW_MARGIN=30 CAP_MARGIN=20

# one round on the top: sign-off's extraction of the variant $(1), the ECO script with the
# variables $(3), written as the variant $(2)
define top_round
	signoff run signoff/adare_tcf.toml -j $(NUM_CORES) -D top_result=$(1) --only parasitics --out $(BUILD)/signoff/adare_tcf_$(1)_parasitics
	$(TOP_FLOW) FLOW_VARIANT=$(2) ECO_BASE_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2/adare_tcf/$(1) \
	  ECO_SPEF_DIR=$(BUILD)/signoff/adare_tcf_$(1)_parasitics/parasitics MAX_REPAIR_ANTENNAS_ITER_DRT=4 \
	  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/adare_tcf/fastroute.tcl ECO_ROUTE_EACH_STEP=1 $(3) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl run
	$(TOP_FLOW) FLOW_VARIANT=$(2) $(3) do-6_report do-gds
endef

.PHONY: top-sizing top-resizing top-eco-final
top-eco:
	$(call top_round,base,eco,$(TOP_ECO_MARGINS))

# Resizing a cell puts its nets back on global-route estimates, so the ECO's repair read
# top-21 at +0.092 ns where sign-off then read -0.726 ns. A sizing round on sign-off's
# extraction of the ECO result follows, as in the partition; it left one endpoint at
# -0.056 ns behind an a21oi_2 and a nand2_2 driving 210 to 252 fF, which only buffers mend.
# The top of the retimed stop logic (top-31) left 178 endpoints under 0.1 ns after the ECO,
# the worst at -1.232 ns, each path with a stage of 1.2 to 1.8 ns where a small cell drives a
# wire between a column and the packer's centre; sizing alone gained 0.11 ns. Each sizing
# round therefore also buffers the slow stages of its failing paths, and a second one times
# those buffers on their own extraction before the last round. A stage counts as slow from
# 0.6 ns at the top: top-39's one failing path (-0.094 ns) ended in a nand3_1, which has no
# larger size in the kit, driving 66 fF at 0.799 ns, just under the 0.8 ns that the rounds used.
TOP_SIZING = ECO_SIZING_ONLY=1 SETUP_SLACK_MARGIN=0.05 ECO_SLOW_STAGE_NS=0.6 $(ECO_CAP_REPAIR_ARGS)
top-sizing:
	$(call top_round,eco,sized,$(TOP_SIZING))

top-resizing:
	$(call top_round,sized,resized,$(TOP_SIZING))

# A last round sizes again and buffers the slow stages of paths within 0.15 ns (a round with
# buffers from repair_timing stopped in global routing, RSZ-0074, as the partition's second
# round had). On top-31, with only this round buffering, sign-off read -0.346 ns on 10
# endpoints, each behind a stage that the round had not reached.
top-eco-final:
	$(call top_round,resized,final,ECO_SIZING_ONLY=1 SETUP_SLACK_MARGIN=0.15 ECO_SLOW_STAGE_NS=0.6 $(ECO_CAP_REPAIR_ARGS))

# one corner a session, or every view gets the slow clock-to-output
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_LIBS_slow = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(KIT_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
VIEW_LIBS_typ = $(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib

# the views come from the routed partition, or from an earlier stage named on the command
# line (PARTITION_VIEW_STAGE=4_1_cts), with the tree built
PARTITION_VIEW_STAGE ?= 6_final
PARTITION_VIEW_DB = $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),$(PARTITION_FINAL),$(PARTITION_RESULTS))/$(PARTITION_VIEW_STAGE).odb
PARTITION_VIEW_SPEF = $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),VIEW_SPEF=$(PARTITION_FINAL)/6_final.spef)

abstract: $(PARTITION_VIEWS)

# The LEF is replaced only when its content changes, since the top's flow starts again from
# synthesis whenever the LEF is newer than its results.
$(PARTITION_VIEWS) &: $(PARTITION_VIEW_DB) constraints/tcf_partition.sdc flow/tcf_partition/abstract.tcl
	$(foreach corner,slow fast typ,VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_DB=$(PARTITION_VIEW_DB) VIEW_CLOCK_TREE=1 \
	  $(PARTITION_VIEW_SPEF) VIEW_SDC=constraints/tcf_partition.sdc VIEW_LIB=$(PARTITION_FINAL)/tcf_partition_$(corner).lib \
	  VIEW_LEF=$(PARTITION_FINAL)/tcf_partition.lef.new $(OPENROAD) flow/tcf_partition/abstract.tcl &&) true
	if cmp -s $(PARTITION_FINAL)/tcf_partition.lef.new $(PARTITION_FINAL)/tcf_partition.lef; then \
	  rm $(PARTITION_FINAL)/tcf_partition.lef.new; \
	else \
	  mv $(PARTITION_FINAL)/tcf_partition.lef.new $(PARTITION_FINAL)/tcf_partition.lef; \
	fi

place-top: abstract
	$(TOP_FLOW) 2_1_floorplan
	$(TOP_FLOW) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc

# The top's core tree brings its registers to the partition clock pins' mean arrival plus the
# partition's mean register insertion at the slow corner, which the clock report measures on the
# routed partition whose views the top reads.
PARTITION_INSERTION = $(PARTITION_FINAL)/clock_insertion.txt
$(PARTITION_INSERTION): $(PARTITION_FINAL)/6_final.odb
	status=0; REPORT_LIBS="$(VIEW_LIBS_slow)" REPORT_TYP_LIBS="$(VIEW_LIBS_typ)" REPORT_DB=$(PARTITION_FINAL)/6_final.odb \
	  REPORT_SDC=constraints/tcf_partition.sdc REPORT_SPEF=$(PARTITION_FINAL)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  > $@.report || status=$$?; \
	test $$status -ne 2 && awk '/^all register clock pins/ {print $$7; exit}' $@.report > $@.new && test -s $@.new
	mv $@.new $@
	echo "partition mean register insertion at slow: $$(cat $@) ns"

top-final: abstract $(PARTITION_INSERTION)
	$(TOP_FLOW) 2_1_floorplan
	$(TOP_FLOW) PARTITION_CLOCK_INSERTION=$$(cat $(PARTITION_INSERTION)) finish

# the top's synthesis alone, with the partitions as black boxes; it needs no
# partition views, so sign-off's early run can judge the top's constraints
top-synth: kit
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

# floorplan targets on the placed databases
check-floorplan:
	FLOORPLAN_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	FLOORPLAN_DB=$(TOP_RESULTS)/3_3_place_gp.odb $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy of the partition with A0 turned the wrong way
check-floorplan-case:
	mkdir -p $(FLOW_WORK)/cases
	FLOORPLAN_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb BAD_DB=$(FLOW_WORK)/cases/wrong_orientation.odb \
	  $(OPENROAD) tests/cases/floorplan_wrong_orientation.tcl
	if FLOORPLAN_DB=$(FLOW_WORK)/cases/wrong_orientation.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a wrong macro orientation"; exit 1; \
	fi

# the top's check must fail on copies of the placed top, each breaking one of its rules
TOP_FLOORPLAN_CASES = floorplan_top_tall_strip floorplan_top_suppress_moved floorplan_top_adc_shifted \
  floorplan_top_scan_low floorplan_top_stream_far floorplan_top_logic_in_channel floorplan_top_group_moved \
  floorplan_top_register_column_moved floorplan_top_fifo_write_moved floorplan_top_packer_centre_moved \
  floorplan_top_macros_centred
.PHONY: check-floorplan-top-case
check-floorplan-top-case:
	mkdir -p $(FLOW_WORK)/cases
	for case in $(TOP_FLOORPLAN_CASES); do \
	  FLOORPLAN_DB=$(TOP_RESULTS)/3_3_place_gp.odb BAD_DB=$(FLOW_WORK)/cases/$$case.odb \
	    $(OPENROAD) tests/cases/$$case.tcl || exit 1; \
	  if FLOORPLAN_DB=$(FLOW_WORK)/cases/$$case.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "top floorplan check passed $$case"; exit 1; \
	  fi; \
	done

# slow-corner timing of the placed partition, with ideal clocks
partition-timing:
	SUMMARY_LIBS="$(VIEW_LIBS_slow)" SUMMARY_DB=$(PARTITION_RESULTS)/3_place.odb \
	SUMMARY_SDC=$(PARTITION_RESULTS)/3_place.sdc $(OPENROAD) flow/common/timing_summary.tcl

# slow-corner timing of the placed top on the partition's slow view, with ideal clocks
DERAND_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
top-timing:
	SUMMARY_LIBS="$(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(DERAND_LIB)_slow_1p08V_125C.lib $(PARTITION_FINAL)/tcf_partition_slow.lib" \
	SUMMARY_DB=$(TOP_RESULTS)/3_place.odb SUMMARY_SDC=$(TOP_RESULTS)/3_place.sdc $(OPENROAD) flow/common/timing_summary.tcl

# global route of the placed partition, before the clock tree
partition-congestion:
	SUMMARY_LIBS="$(VIEW_LIBS_slow)" SUMMARY_DB=$(PARTITION_RESULTS)/3_place.odb \
	SUMMARY_SDC=$(PARTITION_RESULTS)/3_place.sdc ROUTE_SETTINGS=flow/tcf_partition/fastroute.tcl CONGESTION_REPORT=$(FLOW_WORK)/partition_congestion.rpt \
	CONGESTION_IMAGE=$(FLOW_WORK)/partition_congestion.png IMAGE_PIXELS=700 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/route_estimate.tcl

# the final stage is read from each level's last closure round
IMAGE_STAGE ?= 6_final
partition-image:
	IMAGE_DB=$(if $(filter 6_final,$(IMAGE_STAGE)),$(PARTITION_FINAL),$(PARTITION_RESULTS))/$(IMAGE_STAGE).odb IMAGE_FILE=$(FLOW_WORK)/partition_$(IMAGE_STAGE).png IMAGE_PIXELS=700 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/layout_image.tcl

top-image:
	IMAGE_DB=$(if $(filter 6_final,$(IMAGE_STAGE)),$(TOP_FINAL),$(TOP_RESULTS))/$(IMAGE_STAGE).odb IMAGE_FILE=$(FLOW_WORK)/top_$(IMAGE_STAGE).png IMAGE_PIXELS=700 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/layout_image.tcl

# scan chains traced on a database, and the check seen failing on a copy with one chain cut
SCAN_CHECK_DB ?= $(PARTITION_RESULTS)/3_3_place_gp.odb
.PHONY: scan-check scan-check-case scan-shift scan-shift-top
scan-check:
	SCAN_DB=$(SCAN_CHECK_DB) $(OPENROAD) scripts/scan_chains.tcl

scan-check-case:
	mkdir -p $(FLOW_WORK)/cases
	SCAN_DB=$(SCAN_CHECK_DB) BAD_DB=$(FLOW_WORK)/cases/scan_chain_broken.odb $(OPENROAD) tests/cases/scan_chain_broken.tcl
	if SCAN_DB=$(FLOW_WORK)/cases/scan_chain_broken.odb $(OPENROAD) scripts/scan_chains.tcl; then \
	  echo "scan chain check passed a broken chain"; exit 1; \
	fi

# shift simulation through every chain of the routed partition, and of the whole chip
scan-shift:
	scripts/scan_shift.sh $(PARTITION_FINAL)/6_final.odb $(BUILD)/scan_shift/tcf_partition

scan-shift-top:
	SCAN_MACRO_DBS=$(PARTITION_FINAL)/6_final.odb scripts/scan_shift.sh $(TOP_FINAL)/6_final.odb $(BUILD)/scan_shift/adare_tcf

# shift simulation seen failing on copies of the routed partition, each shifted against the
# good database's lengths: one chain cut, two chains' scan inputs swapped, one clock gate
# held closed (which the chain check passes)
SCAN_SHIFT_DB ?= $(PARTITION_FINAL)/6_final.odb
SCAN_SHIFT_CASES = scan_chain_broken scan_shift_swapped scan_shift_gate_closed
.PHONY: scan-shift-case
scan-shift-case:
	mkdir -p $(BUILD)/scan_shift/case
	SCAN_DB=$(SCAN_SHIFT_DB) SCAN_LENGTHS=$(BUILD)/scan_shift/case/lengths.txt $(OPENROAD) scripts/scan_chains.tcl
	for case in $(SCAN_SHIFT_CASES); do \
	  SCAN_DB=$(SCAN_SHIFT_DB) BAD_DB=$(BUILD)/scan_shift/case/$$case.odb $(OPENROAD) tests/cases/$$case.tcl || exit 1; \
	  status=0; scripts/scan_shift.sh $(BUILD)/scan_shift/case/$$case.odb $(BUILD)/scan_shift/case/$$case \
	    $(BUILD)/scan_shift/case/lengths.txt || status=$$?; \
	  test $$status -eq 1 || { echo "scan shift did not fail on $$case"; exit 1; }; \
	done

# insertion delay and skew per clock branch and at the port registers, on each level's
# routed database and extraction, and the report failing on a missing database
.PHONY: clock-report clock-report-cts clock-report-case clock-report-tree-case clock-report-top-case \
  clock-report-diode-case
# The top's half holds its registers to the partitions' registers, whose mean insertion delay it
# takes from the partition's half.
CLOCK_REPORT_PARTITION = $(BUILD)/clock_report_partition.txt
CLOCK_REPORT_TOP = REPORT_LIBS="$(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(DERAND_LIB)_slow_1p08V_125C.lib $(PARTITION_FINAL)/tcf_partition_slow.lib" \
	  REPORT_TYP_LIBS="$(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(DERAND_LIB)_typ_1p20V_25C.lib $(PARTITION_FINAL)/tcf_partition_typ.lib" \
	  REPORT_CLOCKS=core_clk REPORT_DB=$(TOP_FINAL)/6_final.odb REPORT_SDC=constraints/adare_tcf.sdc \
	  REPORT_SPEF=$(TOP_FINAL)/6_final.spef $(OPENROAD) scripts/clock_report.tcl
clock-report:
	status=0; REPORT_LIBS="$(VIEW_LIBS_slow)" REPORT_TYP_LIBS="$(VIEW_LIBS_typ)" REPORT_DB=$(PARTITION_FINAL)/6_final.odb \
	  REPORT_SDC=constraints/tcf_partition.sdc REPORT_SPEF=$(PARTITION_FINAL)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_PARTITION) || status=1; \
	cat $(CLOCK_REPORT_PARTITION); \
	REPORT_BLOCK_INSERTION=$$(awk '/^all register clock pins/ {print $$7; exit}' $(CLOCK_REPORT_PARTITION)) \
	  $(CLOCK_REPORT_TOP) || status=1; \
	exit $$status

# the top's half failing with the partitions' registers placed 1 ns later than measured (run in
# sign-off, since it needs both routed levels)
# The report must end in its list of misses with that mean among them, since a Tcl error also
# exits with status 1.
CLOCK_REPORT_TOP_CASE = $(BUILD)/clock_report_top_case.txt
clock-report-top-case:
	status=0; REPORT_BLOCK_INSERTION=$$(awk '/^all register clock pins/ {print $$7 + 1.0; exit}' $(CLOCK_REPORT_PARTITION)) \
	  $(CLOCK_REPORT_TOP) > $(CLOCK_REPORT_TOP_CASE) 2>&1 || status=$$?; test $$status -eq 1
	grep -q "^CLOCK REPORT MISSED" $(CLOCK_REPORT_TOP_CASE)
	grep -q "from the hardened blocks' registers' mean" $(CLOCK_REPORT_TOP_CASE)

# the partition's tree as built, before routing
clock-report-cts:
	REPORT_LIBS="$(VIEW_LIBS_slow)" REPORT_TYP_LIBS="$(VIEW_LIBS_typ)" REPORT_DB=$(PARTITION_RESULTS)/4_cts.odb \
	  REPORT_SDC=constraints/tcf_partition.sdc $(OPENROAD) scripts/clock_report.tcl

# the top's tree as built, before routing, held to the partition insertion that it was built for
.PHONY: clock-report-top-cts
clock-report-top-cts: $(PARTITION_INSERTION)
	REPORT_LIBS="$(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(DERAND_LIB)_slow_1p08V_125C.lib $(PARTITION_FINAL)/tcf_partition_slow.lib" \
	  REPORT_TYP_LIBS="$(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(DERAND_LIB)_typ_1p20V_25C.lib $(PARTITION_FINAL)/tcf_partition_typ.lib" \
	  REPORT_CLOCKS=core_clk REPORT_BLOCK_INSERTION=$$(cat $(PARTITION_INSERTION)) REPORT_DB=$(TOP_RESULTS)/4_cts.odb \
	  REPORT_SDC=constraints/adare_tcf.sdc \
	  $(OPENROAD) scripts/clock_report.tcl

# the report failing on a missing database, and on a copy of the built tree with one register
# moved onto the clock pin's net (that case needs the tree, so it runs in sign-off, not in CI)
clock-report-case:
	status=0; REPORT_LIBS="$(VIEW_LIBS_slow)" REPORT_TYP_LIBS="$(VIEW_LIBS_typ)" REPORT_DB=$(BUILD)/missing.odb \
	  REPORT_SDC=constraints/tcf_partition.sdc $(OPENROAD) scripts/clock_report.tcl || status=$$?; test $$status -eq 2

clock-report-tree-case:
	mkdir -p $(FLOW_WORK)/cases
	REPORT_DB=$(PARTITION_RESULTS)/4_cts.odb BAD_DB=$(FLOW_WORK)/cases/clock_register_ungated.odb \
	  $(OPENROAD) tests/cases/clock_register_ungated.tcl
	status=0; REPORT_LIBS="$(VIEW_LIBS_slow)" REPORT_TYP_LIBS="$(VIEW_LIBS_typ)" \
	  REPORT_DB=$(FLOW_WORK)/cases/clock_register_ungated.odb REPORT_SDC=constraints/tcf_partition.sdc \
	  $(OPENROAD) scripts/clock_report.tcl || status=$$?; test $$status -eq 1

# The report must count the same register clock pins on a copy of the built tree with an antenna
# diode on one register's leaf net as on the tree itself, and must count one more with its
# exclusion of diodes taken out of a copy of the script (that case needs the tree, so it runs in
# sign-off, not in CI).
CLOCK_DIODE_CASE = $(BUILD)/cases/clock_diode
CLOCK_REPORT_CTS = REPORT_LIBS="$(VIEW_LIBS_slow)" REPORT_TYP_LIBS="$(VIEW_LIBS_typ)" REPORT_SDC=constraints/tcf_partition.sdc
clock-report-diode-case:
	mkdir -p $(CLOCK_DIODE_CASE)
	REPORT_DB=$(PARTITION_RESULTS)/4_cts.odb BAD_DB=$(CLOCK_DIODE_CASE)/diode.odb $(OPENROAD) tests/cases/clock_diode_on_leaf.tcl
	sed 's/set kind none/set kind sink/' scripts/clock_report.tcl > $(CLOCK_DIODE_CASE)/clock_report_counting_diodes.tcl
	! cmp -s scripts/clock_report.tcl $(CLOCK_DIODE_CASE)/clock_report_counting_diodes.tcl
	$(CLOCK_REPORT_CTS) REPORT_DB=$(PARTITION_RESULTS)/4_cts.odb $(OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_DIODE_CASE)/tree.txt || true
	$(CLOCK_REPORT_CTS) REPORT_DB=$(CLOCK_DIODE_CASE)/diode.odb $(OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_DIODE_CASE)/diode.txt || true
	$(CLOCK_REPORT_CTS) REPORT_DB=$(CLOCK_DIODE_CASE)/diode.odb $(OPENROAD) $(CLOCK_DIODE_CASE)/clock_report_counting_diodes.tcl \
	  > $(CLOCK_DIODE_CASE)/counting.txt || true
	for f in tree diode counting; do \
	  awk '/^all register clock pins/ {print $$5}' $(CLOCK_DIODE_CASE)/$$f.txt > $(CLOCK_DIODE_CASE)/$$f.count; \
	  test -s $(CLOCK_DIODE_CASE)/$$f.count || { echo "$$f: no register pin count"; exit 1; }; \
	done
	test $$(cat $(CLOCK_DIODE_CASE)/diode.count) -eq $$(cat $(CLOCK_DIODE_CASE)/tree.count)
	test $$(cat $(CLOCK_DIODE_CASE)/counting.count) -eq $$(( $$(cat $(CLOCK_DIODE_CASE)/tree.count) + 1 ))
	echo "clock report diode case: $$(cat $(CLOCK_DIODE_CASE)/tree.count) register pins with and without the diode"

# insertion delay from each clock port at the slow, typical and fast corners, on both final
# databases with sign-off's extraction of each corner, one corner a session; first seen failing
# on an extraction without the clock nets. Sign-off's folder holds whichever run came last, so its
# copy of each layout must match the final database.
.PHONY: clock-insertion
clock-insertion:
	cmp -s $(SIGNOFF_PARTITION)/layout/final.odb $(PARTITION_FINAL)/6_final.odb
	cmp -s $(SIGNOFF_TOP)/layout/final.odb $(TOP_FINAL)/6_final.odb
	status=0; INSERTION_CORNER=typ INSERTION_LIBS="$(VIEW_LIBS_typ)" INSERTION_DB=$(PARTITION_FINAL)/6_final.odb \
	  INSERTION_SDC=constraints/tcf_partition.sdc INSERTION_SPEF=tests/cases/clock_insertion_bare.spef \
	  $(OPENROAD) scripts/clock_insertion.tcl || status=$$?; test $$status -eq 2
	$(foreach corner,slow typ fast,INSERTION_CORNER=$(corner) INSERTION_LIBS="$(VIEW_LIBS_$(corner))" \
	  INSERTION_DB=$(PARTITION_FINAL)/6_final.odb INSERTION_SDC=constraints/tcf_partition.sdc \
	  INSERTION_SPEF=$(firstword $(wildcard $(SIGNOFF_PARTITION)/parasitics/$(corner)_*.spef) missing.spef) \
	  $(OPENROAD) scripts/clock_insertion.tcl &&) true
	$(foreach corner,slow typ fast,INSERTION_CORNER=$(corner) \
	  INSERTION_LIBS="$(subst $(SRAM_LIB),$(DERAND_LIB),$(VIEW_LIBS_$(corner))) $(PARTITION_FINAL)/tcf_partition_$(corner).lib" \
	  INSERTION_DB=$(TOP_FINAL)/6_final.odb INSERTION_SDC=constraints/adare_tcf.sdc \
	  INSERTION_SPEF=$(firstword $(wildcard $(SIGNOFF_TOP)/parasitics/$(corner)_*.spef) missing.spef) \
	  $(OPENROAD) scripts/clock_insertion.tcl &&) true

# gated clocks quiet while acquisition is stopped and the top's watched registers at their reset
# values while a reset is asserted, with the packer's write window as the frames set it, in every
# bench run; the checks failing with the partition's adaptation gate enable, its adaptation
# activity flag and its main root enable each held high, and with each net of
# tests/cases/mutants/cases.txt held
.PHONY: idle-check idle-check-case
idle-check:
	tb/idle_check.sh $(BUILD)/idle_check

idle-check-case:
	tests/cases/idle_gate_open.sh $(BUILD)/idle_check/case
	tests/cases/mutants/run_cases.sh $(BUILD)/idle_check/mutants

# four-state simulation: no control output unknown after reset, and the check failing on
# a copy of the capture stage with one reset removed
.PHONY: reset-xcheck reset-xcheck-case
reset-xcheck:
	scripts/reset_xcheck.sh tcf_partition --out $(BUILD)/reset_xcheck/tcf_partition
	scripts/reset_xcheck.sh adare_tcf --out $(BUILD)/reset_xcheck/adare_tcf

reset-xcheck-case:
	status=0; scripts/reset_xcheck.sh tcf_partition --case tests/cases/xcheck_spacing_reset \
	  --out $(BUILD)/reset_xcheck/case || status=$$?; test $$status -eq 1

# each reset alone and together in traffic, at its minimum length from a random state, and swept
# over the bridge handshake and a FIFO pointer crossing cycle by cycle, with their failing cases
.PHONY: reset-tests reset-tests-case
reset-tests:
	scripts/reset_tests.sh $(BUILD)/reset_tests

reset-tests-case:
	tests/cases/reset/run_cases.sh $(BUILD)/reset_tests/case

# accesses and frames around the partition's stop and start, and the top's stop, restart, resets
# after idle and stream drains at the ports, with their failing cases on forced port faults and a
# wrong expectation
.PHONY: wake-tests wake-tests-case
wake-tests:
	scripts/wake_tests.sh $(BUILD)/wake_tests

# The cases reuse the benches that wake-tests built, so the two must not run side by side: two
# builds in one folder corrupt each other's objects.
wake-tests-case:
	scripts/wake_tests.sh --cases tests/cases/wake/cases.txt --sims $(BUILD)/wake_tests $(BUILD)/wake_tests/case

# the retimed stop and restart logic against the top as it stood before, every output and every
# signal between the bridge, the packer and the columns compared in every cycle, with its failing
# cases on broken copies
.PHONY: stop-equivalence stop-equivalence-case
stop-equivalence:
	scripts/stop_equivalence.sh $(BUILD)/stop_equivalence

stop-equivalence-case:
	scripts/stop_equivalence.sh --cases tests/cases/stop_retiming/cases.txt $(BUILD)/stop_equivalence/case

# Metal1 pin shapes on the 5 nm grid in the top's GDS, outside the kit's SRAMs
# The kit's DRC deck reads the partitions' GDS flat at the top, so the SRAMs inside them are
# checked there, and their own pin shapes lie off the grid. This check stands in for the
# deck's metal1_pin_Offgrid rule on the project's own shapes.
.PHONY: offgrid-check offgrid-case
offgrid-check:
	klayout -b -r scripts/check_offgrid_macros.py -rd gds=$(TOP_FINAL)/6_final.gds -rd top=adare_tcf

offgrid-case:
	klayout -b -r tests/cases/offgrid_case.py -rd out=$(BUILD)/cases/offgrid
	klayout -b -r scripts/check_offgrid_macros.py -rd gds=$(BUILD)/cases/offgrid/offgrid_good.gds -rd top=case_top
	status=0; klayout -b -r scripts/check_offgrid_macros.py -rd gds=$(BUILD)/cases/offgrid/offgrid_bad.gds \
	  -rd top=case_top || status=$$?; test $$status -eq 1

# The kit's full DRC with its extra rules on windows of the top's GDS, partitions and macros
# included, since sign-off's DRC of the top takes the partition as a black box and leaves the
# extra rules out on a die of this size; and the antenna ratios on the whole GDS with the
# macros' metal and gates and with a diffusion counted only from the metal that joins it.
# Each case fails on layouts that break the rules.
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
LAYOUT_DRC_WINDOWS = flow/adare_tcf/drc_windows.txt
.PHONY: layout-drc layout-drc-case layout-antenna layout-antenna-case
layout-drc:
	$(KLAYOUT_PYTHON) scripts/layout_drc.py $(TOP_FINAL)/6_final.gds adare_tcf $(LAYOUT_DRC_WINDOWS) \
	  $(BUILD)/layout_drc $(CHECK_CORES)

layout-drc-case:
	rm -rf $(BUILD)/cases/layout_drc
	$(KLAYOUT_PYTHON) tests/cases/layout_drc_case.py $(BUILD)/cases/layout_drc
	$(KLAYOUT_PYTHON) scripts/layout_drc.py $(BUILD)/cases/layout_drc/layout_drc_good.gds case_top \
	  $(BUILD)/cases/layout_drc/layout_drc_case.txt $(BUILD)/cases/layout_drc/good
	status=0; $(KLAYOUT_PYTHON) scripts/layout_drc.py $(BUILD)/cases/layout_drc/layout_drc_bad.gds case_top \
	  $(BUILD)/cases/layout_drc/layout_drc_case.txt $(BUILD)/cases/layout_drc/bad || status=$$?; test $$status -eq 1

layout-antenna:
	$(KLAYOUT_PYTHON) scripts/layout_antenna.py $(TOP_FINAL)/6_final.gds adare_tcf $(BUILD)/layout_antenna \
	  $(CHECK_CORES)

layout-antenna-case:
	rm -rf $(BUILD)/cases/layout_antenna
	$(KLAYOUT_PYTHON) tests/cases/layout_antenna_case.py $(BUILD)/cases/layout_antenna
	$(KLAYOUT_PYTHON) scripts/layout_antenna.py $(BUILD)/cases/layout_antenna/antenna_joined.gds case_top \
	  $(BUILD)/cases/layout_antenna/joined
	for layout in bare high; do \
	  status=0; $(KLAYOUT_PYTHON) scripts/layout_antenna.py $(BUILD)/cases/layout_antenna/antenna_$$layout.gds case_top \
	    $(BUILD)/cases/layout_antenna/$$layout || status=$$?; test $$status -eq 1 || exit 1; \
	done

# idle standard-cell power against full load, from two sign-off power runs
IDLE_FULL_REPORT ?= $(BUILD)/signoff/adare_tcf/report.json
IDLE_REPORT ?= $(BUILD)/signoff/adare_tcf_idle/report.json
IDLE_PARTITION_FULL_REPORT ?= $(BUILD)/signoff/tcf_partition/report.json
IDLE_PARTITION_REPORT ?= $(BUILD)/signoff/tcf_partition_idle/report.json
.PHONY: idle-power idle-power-case
# the top's reports count the four partitions as macros, so their own cells are added
idle-power:
	scripts/idle_power.py $(IDLE_FULL_REPORT) $(IDLE_REPORT) \
	  --partition $(IDLE_PARTITION_FULL_REPORT) $(IDLE_PARTITION_REPORT) 4

# idle and full-load power of each level by clock-tree group, from sign-off's instance tables
POWER_GROUPS_PARTITION = GROUPS_DB=$(PARTITION_FINAL)/6_final.odb GROUPS_CLOCKS=core_clk \
  GROUPS_FULL=$(BUILD)/signoff/tcf_partition/power/instances.tsv GROUPS_IDLE=$(BUILD)/signoff/tcf_partition_idle/power/instances.tsv
POWER_GROUPS_TOP = GROUPS_DB=$(TOP_FINAL)/6_final.odb GROUPS_CLOCKS="core_clk link_clk apb_clk" \
  GROUPS_FULL=$(BUILD)/signoff/adare_tcf/power/instances.tsv GROUPS_IDLE=$(BUILD)/signoff/adare_tcf_idle/power/instances.tsv

.PHONY: power-groups power-groups-case
power-groups:
	$(POWER_GROUPS_PARTITION) $(OPENROAD) scripts/power_groups.tcl
	$(POWER_GROUPS_TOP) $(OPENROAD) scripts/power_groups.tcl

power-groups-case:
	status=0; GROUPS_DB=$(BUILD)/missing.odb GROUPS_CLOCKS=core_clk GROUPS_FULL=tests/cases/power_groups_header.tsv \
	  GROUPS_IDLE=tests/cases/power_groups_header.tsv $(OPENROAD) scripts/power_groups.tcl > $(BUILD)/power_groups_case.log || status=$$?; \
	  test $$status -eq 2 && grep -q "unexpected header" $(BUILD)/power_groups_case.log

idle-power-case:
	scripts/idle_power.py tests/cases/power_full.json tests/cases/power_idle_pass.json
	status=0; scripts/idle_power.py tests/cases/power_full.json tests/cases/power_idle_over.json || status=$$?; test $$status -eq 1
	status=0; scripts/idle_power.py tests/cases/power_full.json tests/cases/power_idle_missing.json || status=$$?; test $$status -eq 2
	scripts/idle_power.py tests/cases/power_top_full.json tests/cases/power_top_idle.json \
	  --partition tests/cases/power_full.json tests/cases/power_idle_pass.json 4
	status=0; scripts/idle_power.py tests/cases/power_top_full.json tests/cases/power_top_idle.json \
	  --partition tests/cases/power_full.json tests/cases/power_idle_over.json 4 || status=$$?; test $$status -eq 1

# flat timing across both levels from sign-off's final netlists and parasitics, one corner a session
SIGNOFF_PARTITION = $(BUILD)/signoff/tcf_partition
SIGNOFF_TOP = $(BUILD)/signoff/adare_tcf
.PHONY: flat-timing flat-timing-case
flat-timing:
	status=0; $(foreach corner,slow fast,FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v \
	  FLAT_TOP_SPEF=$(firstword $(wildcard $(SIGNOFF_TOP)/parasitics/*$(corner)*.spef) missing.spef) \
	  FLAT_PARTITION_NETLIST=$(SIGNOFF_PARTITION)/layout/final.v \
	  FLAT_PARTITION_SPEF=$(firstword $(wildcard $(SIGNOFF_PARTITION)/parasitics/*$(corner)*.spef) missing.spef) \
	  FLAT_CORNER=$(corner) KIT_DIR=$(KIT_DIR) sta -no_init -threads $(NUM_CORES) -exit scripts/flat_timing.tcl || status=1;) \
	exit $$status

flat-timing-case:
	status=0; FLAT_TOP_NETLIST=$(BUILD)/missing.v sta -no_init -exit scripts/flat_timing.tcl || status=$$?; test $$status -eq 2

include formal/prove.mk

# approved cell list, cut from the installed kit
KIT_STAMP = $(KIT_DIR)/approved.txt

kit: $(KIT_STAMP)

$(KIT_STAMP): scripts/cut_cells.tcl
	tclsh scripts/cut_cells.tcl $(KIT_DIR)

# census of every netlist at each level
CENSUS_NETLISTS ?= $(PARTITION_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v

.PHONY: census census-selftest
census-selftest: kit
	tests/cases/census_selftest.sh $(KIT_STAMP)

census: census-selftest
	status=0; for netlist in $(CENSUS_NETLISTS); do \
	  tclsh scripts/census.tcl $$netlist $(KIT_STAMP) || status=1; \
	done; exit $$status

# benches outside sign-off: the partition built with eight lanes
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PARTITION_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tcf_partition.json'))['files']))")
LANES8_RUNS = workload stop_march windows bound reset recal rounding limits restart_windows

.PHONY: bench-lanes8
bench-lanes8:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tcf_partition_lanes8_tb -Mdir $(BUILD)/bench_lanes8 -o sim -Itb $(PARTITION_RTL) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v tb/tcf_partition_lanes8_tb.sv > $(BUILD)/bench_lanes8.log 2>&1 \
	  || { tail -20 $(BUILD)/bench_lanes8.log; exit 1; }
	status=0; for test in $(LANES8_RUNS); do \
	  $(BUILD)/bench_lanes8/sim +test=$$test +period_ns=7.272 > $(BUILD)/bench_lanes8/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BUILD)/bench_lanes8/$$test.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/bench_lanes8/$$test.log; then \
	    echo "lanes8 $$test: pass"; else echo "lanes8 $$test: FAIL"; status=1; fi; \
	done; exit $$status

# replacements of a coefficient set racing the adaptation's load and store, frame by frame over
# each transfer, and the bench failing with a split set on a copy with the hold taken out
.PHONY: swap-race swap-race-case
swap-race:
	scripts/swap_race.sh $(BUILD)/swap_race

swap-race-case:
	tests/cases/swap_race/run_case.sh $(BUILD)/swap_race/case

# continuous integration: sign-off's function checks on both levels, the partition flow through
# global placement with its own checks, the floorplan checks and sign-off's early run on each level
CI = $(BUILD)/ci

.PHONY: ci ci-signoff-function ci-function ci-flow ci-early
ci:
	mkdir -p $(CI)
	rm -f $(CI)/*.pass
	$(MAKE) ci-signoff-function
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-early
	@echo "$$(ls $(CI)/*.pass | wc -l) passed, 0 failed"

# Sign-off's mutant proofs stop at a time limit, and the top's score sits at its bound with
# one mutant proved equivalent only when its proof ends in time (about 8 s of its 15 s under
# no other load, cut off beside the flow's placement), so these runs have the machine alone.
# The proofs are limited in CPU time, which grows when they share cores with each other: with
# every core in use the top's score fell to 83.3% on a clean clone of commit 1bb6610 with the
# machine otherwise idle, and passed on commit bb2f02c. The top's run uses four cores.
ci-signoff-function: kit
	mkdir -p $(CI)
	signoff run signoff/tcf_partition.toml --only lock,design,bench,coverage,mutants --out $(CI)/partition
	touch $(CI)/partition_function.pass
	signoff run signoff/adare_tcf.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/top
	touch $(CI)/top_function.pass

ci-function: kit
	mkdir -p $(CI)
	$(MAKE) bench-lanes8
	touch $(CI)/bench_lanes8.pass
	$(MAKE) swap-race swap-race-case
	touch $(CI)/swap_race.pass
	$(MAKE) reset-xcheck reset-xcheck-case
	touch $(CI)/reset_xcheck.pass
	$(MAKE) reset-tests reset-tests-case
	touch $(CI)/reset_tests.pass
	$(MAKE) idle-check idle-check-case
	touch $(CI)/idle_check.pass
	$(MAKE) idle-power-case power-groups-case flat-timing-case clock-report-case offgrid-case handoff-case \
	  layout-drc-case layout-antenna-case
	touch $(CI)/own_check_cases.pass
	$(MAKE) prove-bus prove-bus-case
	touch $(CI)/prove_bus.pass
	$(MAKE) stop-equivalence stop-equivalence-case
	touch $(CI)/stop_equivalence.pass
	status=0; $(MAKE) wake-tests || status=1; $(MAKE) wake-tests-case || status=1; exit $$status
	touch $(CI)/wake_tests.pass

ci-flow: kit
	mkdir -p $(CI)
	$(MAKE) census-selftest
	touch $(CI)/census_selftest.pass
	$(MAKE) place-partition
	touch $(CI)/place_partition.pass
	$(MAKE) check-floorplan check-floorplan-case
	touch $(CI)/check_floorplan.pass
	$(MAKE) scan-check scan-check-case
	touch $(CI)/scan_check.pass
	$(MAKE) top-synth
	touch $(CI)/top_synth.pass

ci-early:
	signoff run signoff/tcf_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb --out $(CI)/partition_early
	touch $(CI)/partition_early.pass
	signoff run signoff/adare_tcf.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/top_early
	touch $(CI)/top_early.pass
	$(MAKE) census
	touch $(CI)/census.pass

# hand-off views of each level: GDS, final netlist, LEF, Liberty and SPEF at the slow, fast and
# typical corners, and the SDC of each mode, with the census of every netlist
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift

# the top's views, one corner a session, on the partition's views
TOP_VIEW_LIBS_slow = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(DERAND_LIB)_slow_1p08V_125C.lib \
  $(PARTITION_FINAL)/tcf_partition_slow.lib
TOP_VIEW_LIBS_fast = $(KIT_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(DERAND_LIB)_fast_1p32V_m55C.lib \
  $(PARTITION_FINAL)/tcf_partition_fast.lib
TOP_VIEW_LIBS_typ = $(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(DERAND_LIB)_typ_1p20V_25C.lib \
  $(PARTITION_FINAL)/tcf_partition_typ.lib

# The SPEF of each corner is sign-off's own extraction, which scales the capacitance per corner
# and is what sign-off timed. It is taken only when sign-off's copy of the layout matches the
# final database, since sign-off's folder holds whichever run came last.
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
SIGNOFF_CORNER_typ = typ_1p20V_25C
PARTITION_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_PARTITION)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)

# every netlist of each level: synthesis, the routed base, each ECO round and the final one
# No stage writes a netlist between synthesis and routing: scan flops are swapped in and the
# chains stitched inside the database, so the routed base's netlist is the first with them.
HANDOFF_NETLISTS = $(PARTITION_RESULTS)/1_2_yosys.v $(PARTITION_RESULTS)/6_final.v \
  $(FLOW_WORK)/results/ihp-sg13g2/tcf_partition/eco/6_final.v $(FLOW_WORK)/results/ihp-sg13g2/tcf_partition/sized/6_final.v \
  $(PARTITION_FINAL)/6_final.v \
  $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.v $(FLOW_WORK)/results/ihp-sg13g2/adare_tcf/eco/6_final.v \
  $(FLOW_WORK)/results/ihp-sg13g2/adare_tcf/sized/6_final.v $(FLOW_WORK)/results/ihp-sg13g2/adare_tcf/resized/6_final.v \
  $(TOP_FINAL)/6_final.v

HANDOFF_INPUTS = $(addprefix $(PARTITION_FINAL)/6_final.,odb gds v) $(PARTITION_VIEWS) $(PARTITION_SPEFS) \
  $(addprefix $(TOP_FINAL)/6_final.,odb gds v) $(TOP_SPEFS) $(HANDOFF_NETLISTS) \
  $(SIGNOFF_PARTITION)/layout/final.odb $(SIGNOFF_TOP)/layout/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_LIBS_$(corner)) $(TOP_VIEW_LIBS_$(corner)))

# the SDC of each mode of level $(1) on database $(2), with the libraries $(3)_CORNER, as sign-off
# reads it in that mode
define mode_constraints
	$(foreach mode,$(HANDOFF_MODES),SIGNOFF_MODE=$(mode) MODE_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),MODE_LIBS_$(corner)="$($(3)_$(corner))" \
	  MODE_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) MODE_DB=$(2) MODE_SDC=constraints/$(1).sdc \
	  MODE_OUTPUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc $(OPENROAD) flow/common/mode_constraints.tcl &&) true
endef

.PHONY: handoff
handoff:
	status=0; for file in $(sort $(HANDOFF_INPUTS)); do \
	  test -s $$file || { echo "handoff: missing $$file"; status=1; }; \
	done; exit $$status
	cmp -s $(SIGNOFF_PARTITION)/layout/final.odb $(PARTITION_FINAL)/6_final.odb || \
	  { echo "handoff: sign-off's extraction in $(SIGNOFF_PARTITION) is not of $(PARTITION_FINAL)"; exit 1; }
	cmp -s $(SIGNOFF_TOP)/layout/final.odb $(TOP_FINAL)/6_final.odb || \
	  { echo "handoff: sign-off's extraction in $(SIGNOFF_TOP) is not of $(TOP_FINAL)"; exit 1; }
	rm -rf $(HANDOFF)/tcf_partition $(HANDOFF)/adare_tcf $(HANDOFF)/census.log
	mkdir -p $(HANDOFF)/tcf_partition $(HANDOFF)/adare_tcf
	$(MAKE) census CENSUS_NETLISTS="$(HANDOFF_NETLISTS)" > $(HANDOFF)/census.log 2>&1 || \
	  { grep 'CENSUS\|census:' $(HANDOFF)/census.log; exit 1; }
	grep 'CENSUS' $(HANDOFF)/census.log
	cp $(PARTITION_FINAL)/6_final.gds $(HANDOFF)/tcf_partition/tcf_partition.gds
	cp $(PARTITION_FINAL)/6_final.v $(HANDOFF)/tcf_partition/tcf_partition.v
	cp $(PARTITION_VIEWS) $(HANDOFF)/tcf_partition/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/adare_tcf/adare_tcf.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/adare_tcf/adare_tcf.v
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(SIGNOFF_PARTITION)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/tcf_partition/tcf_partition_$(corner).spef && \
	  cp $(SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/adare_tcf/adare_tcf_$(corner).spef &&) true
	$(foreach corner,$(HANDOFF_CORNERS),VIEW_LIBS="$(TOP_VIEW_LIBS_$(corner))" VIEW_DB=$(TOP_FINAL)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF)/adare_tcf/adare_tcf_$(corner).spef VIEW_SDC=constraints/adare_tcf.sdc \
	  VIEW_LIB=$(HANDOFF)/adare_tcf/adare_tcf_$(corner).lib VIEW_LEF=$(HANDOFF)/adare_tcf/adare_tcf.lef \
	  $(OPENROAD) flow/adare_tcf/abstract.tcl &&) true
	$(call mode_constraints,tcf_partition,$(PARTITION_FINAL)/6_final.odb,VIEW_LIBS)
	$(call mode_constraints,adare_tcf,$(TOP_FINAL)/6_final.odb,TOP_VIEW_LIBS)
	ls -l $(HANDOFF)/tcf_partition $(HANDOFF)/adare_tcf

# the hand-off stops on a missing input and on a sign-off extraction of another database
.PHONY: handoff-case
handoff-case:
	tests/cases/handoff_stops.sh $(BUILD)/cases/handoff

# the whole sign-off: both levels rebuilt to GDS, the floorplan check on each level's global
# placement, the command on each level and mode, and the project's own scripts; every step
# runs, and the target fails if any of them failed
# The streams run side by side: the checks that need no layout, the partition's layout and
# then its checks beside the top's layout, two streams of the top's checks and one each for
# the top's layout antenna and DRC checks; the idle power comes last. A stream beside a flow run takes CHECK_CORES threads, so that the two never exceed
# the machine's 15 cores.
SIGNOFF_EARLY_STEPS = reset-xcheck idle-check prove-bus reset-tests wake-tests swap-race swap-race-case
SIGNOFF_PARTITION_STEPS = check-floorplan check-floorplan-case signoff-partition signoff-partition-idle \
  scan-check-routed scan-shift scan-shift-case clock-report-tree-case clock-report-diode-case
SIGNOFF_TOP_STEPS = signoff-top flat-timing handoff
SIGNOFF_TOP_OTHER_STEPS = check-floorplan-top check-floorplan-top-case signoff-top-idle scan-shift-top clock-report \
  clock-report-top-case offgrid-check
SIGNOFF_LAYOUT_ANTENNA_STEPS = layout-antenna
SIGNOFF_LAYOUT_DRC_STEPS = layout-drc
SIGNOFF_LAST_STEPS = idle-power power-groups
SIGNOFF_STEPS = $(SIGNOFF_EARLY_STEPS) $(SIGNOFF_PARTITION_STEPS) $(SIGNOFF_TOP_STEPS) $(SIGNOFF_TOP_OTHER_STEPS) \
  $(SIGNOFF_LAYOUT_ANTENNA_STEPS) $(SIGNOFF_LAYOUT_DRC_STEPS) $(SIGNOFF_LAST_STEPS)
CHECK_CORES = 7
SIGNOFF_JOBS = $(NUM_CORES)

# Each step of a stream runs, and a failed step is listed in SIGNOFF_FAILED rather than
# failing its stream, since a failed stream would stop the streams that wait for it.
SIGNOFF_FAILED = $(BUILD)/signoff_failed.txt
define signoff_stream
	for step in $(1); do \
	  $(MAKE) -j1 $(2) $$step || { echo "sign-off step failed: $$step"; echo $$step >> $(SIGNOFF_FAILED); }; \
	done
endef

.PHONY: signoff $(SIGNOFF_STEPS) signoff-early signoff-partition-layout signoff-partition-checks
.PHONY: signoff-top-layout signoff-top-checks signoff-top-other-checks signoff-layout-antenna signoff-layout-drc
.PHONY: signoff-last-checks
signoff: kit
	mkdir -p $(BUILD)
	rm -f $(SIGNOFF_FAILED)
	status=0; $(MAKE) -j6 -k signoff-early signoff-partition-checks signoff-top-checks signoff-top-other-checks \
	  signoff-layout-antenna signoff-layout-drc signoff-last-checks || status=1; \
	  if test -s $(SIGNOFF_FAILED); then echo "sign-off steps failed:"; cat $(SIGNOFF_FAILED); status=1; fi; \
	  exit $$status

signoff-early:
	$(call signoff_stream,$(SIGNOFF_EARLY_STEPS),NUM_CORES=$(CHECK_CORES))

signoff-partition-layout:
	$(MAKE) -j1 partition-final
	$(MAKE) -j1 partition-eco
	$(MAKE) -j1 partition-sizing
	$(MAKE) -j1 partition-eco-final
	$(MAKE) -j1 abstract

signoff-partition-checks: signoff-partition-layout
	$(call signoff_stream,$(SIGNOFF_PARTITION_STEPS),NUM_CORES=$(CHECK_CORES))

signoff-top-layout: signoff-partition-layout
	$(MAKE) -j1 top-final
	$(MAKE) -j1 top-eco
	$(MAKE) -j1 top-sizing
	$(MAKE) -j1 top-resizing
	$(MAKE) -j1 top-eco-final

# flat timing and the hand-off read both levels' sign-off extractions
signoff-top-checks: signoff-top-layout signoff-partition-checks
	$(call signoff_stream,$(SIGNOFF_TOP_STEPS),)

signoff-top-other-checks: signoff-top-layout signoff-partition-checks
	$(call signoff_stream,$(SIGNOFF_TOP_OTHER_STEPS),NUM_CORES=$(CHECK_CORES))

# the layout checks of the top's GDS read no extraction; the antenna deck runs on one thread
# and the DRC windows two at a time, in streams of their own beside sign-off of the top (in one
# stream the two took 21 and about 25 minutes one after the other)
signoff-layout-antenna: signoff-top-layout
	$(call signoff_stream,$(SIGNOFF_LAYOUT_ANTENNA_STEPS),CHECK_CORES=1)

signoff-layout-drc: signoff-top-layout
	$(call signoff_stream,$(SIGNOFF_LAYOUT_DRC_STEPS),CHECK_CORES=2)

# the idle power reads the full-load and idle runs of both levels, so it waits for both streams
signoff-last-checks: signoff-top-checks signoff-top-other-checks
	$(call signoff_stream,$(SIGNOFF_LAST_STEPS),)

signoff-partition:
	signoff run signoff/tcf_partition.toml -j $(SIGNOFF_JOBS) --record

signoff-partition-idle:
	signoff run signoff/tcf_partition_idle.toml -j $(SIGNOFF_JOBS) --only power

signoff-top:
	signoff run signoff/adare_tcf.toml -j $(SIGNOFF_JOBS) --record

signoff-top-idle:
	signoff run signoff/adare_tcf_idle.toml -j $(SIGNOFF_JOBS) --only power

scan-check-routed:
	$(MAKE) scan-check SCAN_CHECK_DB=$(PARTITION_FINAL)/6_final.odb
