FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
include $(FLOW_DIR)/../common/kit.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tcf_partition
export DESIGN_NICKNAME = tcf_partition

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tcf_partition.sdc
export CHECK_SDC_FILE = $(SDC_FILE)
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# snapshot macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SNAPSHOT_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SNAPSHOT_MACRO).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SNAPSHOT_MACRO)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(KIT_SLOW_LIB) $(SRAM_DIR)/lib/$(SNAPSHOT_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_FAST_LIB) $(SRAM_DIR)/lib/$(SNAPSHOT_MACRO)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_TYP_LIB) $(SRAM_DIR)/lib/$(SNAPSHOT_MACRO)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?= slow fast

# floorplan
# 2,392 sites by 442 rows: w = 1,148.16 um from 768,275 um2 of placed cells at 52% (the
# specification's floorplan derivation), and h = 1.6 w - 166 rounded down to whole rows
# (1,670.76 um), so that four partitions and the top strip make 2.5:1; the core keeps 10 sites
# and one row to the die edge
export DIE_AREA = 0 0 1148.16 1670.76
export CORE_AREA = 4.8 3.78 1143.36 1666.98
export MAKE_TRACKS = $(FLOW_DIR)/../common/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# scan: flops swapped before the power grid, chains stitched by location after the first
# placement and ordered again on the final global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/../common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/../common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0-7

# placement
export PLACE_DENSITY ?= 0.60
# Global placement is not timing-driven. Its worst slack at placement is about +1.0 ns, and
# its timing passes raise the placer's own congestion estimate from 2.49 to 3.42, which then
# asks for more inflation than the core holds: a clean checkout's placement kept none and
# overflowed global route (30,595 after detailed placement), where the same netlist placed
# without them routes with none (runs/partition_closure.rst, "Clean rebuild").
export GPL_TIMING_DRIVEN = 0
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/../common/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/../common/pre_resize.tcl
export MIN_ROUTING_LAYER = Metal2
# signals stay on Metal2 to Metal5: TopMetal1 is obstructed in POST_PDN_TCL
export MAX_ROUTING_LAYER = TopMetal1
export HOLD_SLACK_MARGIN ?= 0.03

# clock tree
# Gate clones, leaf buffers, the trunk and the tree to the gates are built before the tree
# builder runs, which then finds nothing left to build. The trunk's buffers stand up to
# CTS_BUF_DISTANCE apart on Metal4 and Metal5 wire. At 400 um the trunk of about 830 um took three
# buf_8 stages after the main root gate's buffer; at 450 um it takes two, which saves the 0.09 ns
# at the slow corner that the buffer at the clock port added (partition-45's tree built at 400 and
# at 450 um: latest register 2.461 and 2.369 ns).
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_DISTANCE = 450
export CLOCK_MACRO_TCL = $(FLOW_DIR)/clock_macros.tcl
# the port budgets follow the tree, so timing repair waits for the SDC to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/../common/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Repair after global route runs again (partition-29 skipped it and kept minimum-size
# drivers on detoured nets: setup -7.1 ns in the flow's final report). Overflow is 470
# units against the 1,513 at which its incremental routes had taken over 20 minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Antenna repair at global route reroutes every net that its diodes touch with the
# overflow still in place, and partition-25 and partition-26 spent over half an hour there
# (GlobalRouter::updateDirtyRoutes). Antennas are repaired after detailed routing instead,
# on the router's own wires, in at most two rounds (each reruns the detailed router).
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
# Metal fill stops at TopMetal1: TopMetal2 over the partition belongs to the top, whose
# supply straps and fill run there; the partition's own TopMetal2 fill, merged under the top's,
# breaks the kit's filler width and space rules (TM2Fil.a, TM2Fil.a1, TM2Fil.b, TM2Fil.c). The
# flow's fill rules are copied into the build folder without TopMetal2. The platform's
# configuration, read after this file, sets FILL_CONFIG unconditionally, so this is an override.
override export FILL_CONFIG = $(WORK_HOME)/tcf_partition_fill.json

# improve_placement takes the rotated snapshot macros at their unrotated
# outline and stops with "bad optional access"; the legalizer alone gives a
# clean check_placement
export ENABLE_DPO = 0

# inputs that the flow's own rules do not list
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(KIT_DONT_USE)
# the outline and the other settings here take effect from the floorplan on
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(MAKE_TRACKS) $(FLOW_DIR)/plan.tcl $(FLOW_DIR)/../common/pin_rows.tcl $(FASTROUTE_TCL)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/plan.tcl $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/../common/checks.tcl $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SDC_FILE) $(wildcard $(FLOW_DIR)/clock_*.tcl)
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/../common/clock_tree_spacing.tcl $(FLOW_DIR)/../common/allow_congestion.tcl \
  $(FLOW_DIR)/../common/edge_diodes.tcl
$(STAGE_RESULTS)/6_1_fill.odb: $(FILL_CONFIG)
$(FILL_CONFIG): $(FLOW_HOME)/platforms/$(PLATFORM)/fill.json $(FLOW_DIR)/config.mk
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@
