FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
include $(FLOW_DIR)/../common/kit.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = adare_tcf
export DESIGN_NICKNAME = adare_tcf

# partition views, from the partition's own run in the same work area
PARTITION_VIEWS ?= $(WORK_HOME)/results/$(PLATFORM)/tcf_partition/$(or $(FLOW_VARIANT),base)

# synthesis, with the partition a black box that takes its ports from its
# RTL, so that the top synthesizes before the partition has views; the
# views join the corner libraries, which the stages from the floorplan on read
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/adare_tcf.sdc
export CHECK_SDC_FILE = $(SDC_FILE)
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = tcf_partition
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/canonicalize.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# derandomizer macros and the partition
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DERAND_MACRO).lef $(PARTITION_VIEWS)/tcf_partition.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(DERAND_MACRO).gds $(PARTITION_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(DERAND_MACRO)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(KIT_SLOW_LIB) $(SRAM_DIR)/lib/$(DERAND_MACRO)_slow_1p08V_125C.lib \
  $(PARTITION_VIEWS)/tcf_partition_slow.lib
export FAST_LIB_FILES = $(KIT_FAST_LIB) $(SRAM_DIR)/lib/$(DERAND_MACRO)_fast_1p32V_m55C.lib \
  $(PARTITION_VIEWS)/tcf_partition_fast.lib
export TYP_LIB_FILES = $(KIT_TYP_LIB) $(SRAM_DIR)/lib/$(DERAND_MACRO)_typ_1p20V_25C.lib \
  $(PARTITION_VIEWS)/tcf_partition_typ.lib

# synthesis parses the partition's sources too, which name the snapshot macro
export LIB_FILES = $(KIT_SLOW_LIB) $(ADDITIONAL_LIBS) $(SRAM_DIR)/lib/$(SNAPSHOT_MACRO)_slow_1p08V_125C.lib
export CORNERS ?= slow fast

# floorplan, about 2.5:1
# Four partitions of 1,148.16 um with three channels of 83 sites (39.84 um) and margins of
# 167 sites (80.16 um) make the die 4,872.48 um wide. Above the partitions and the five rows
# of ADC buffers under them lies a strip of 85 rows (321.3 um), which sets the die's height
# to 2,018.52 um. The margins bring the die to 2.41:1 (9.84 mm2), within 0.1 of the 2.5:1
# that the requirements ask for and within the die-area goal of 10.0 mm2. Only Metal3 and
# Metal5 run east to west in the strip, and the partitions block both, so the strip alone
# carries the top's east-west wiring. The derandomizer macros stand at the strip's east end,
# and the packer's central part and the FIFO write side in a fence of the strip's full height
# west of them, so that no wire has to pass the macros. With the macros in the centre, 630 to
# 690 nets crossed under them against about 850 tracks.
export DIE_AREA = 0 0 4872.48 2018.52
export CORE_AREA = 4.8 3.78 4867.68 2014.74
export MAKE_TRACKS = $(FLOW_DIR)/../common/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan: flops swapped before the power grid, chains stitched by location after the first
# placement and ordered again on the final global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/../common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/../common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:32-36 apb_clk:37 link_clk:38

# placement
# The timing-driven passes of global placement rebuffer nets inside the fences and stop on
# the column reset nets (RSZ-2008), so timing repair waits for the resize step.
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/../common/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export HOLD_SLACK_MARGIN ?= 0.03
# Repair aims below the library's limits. On top-9, repair after global route found 4 slew
# misses, while sign-off's extraction found 60 at the partitions' cfg_wdata inputs (3.63 ns
# against 2.507 ns, one sg13g2_buf_4 driving 4.4 mm to four partitions and their antenna
# diodes) and 7 capacitance misses up to 324.8 fF against 300 fF.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# clock trees
# The core clock's tree is built before the tree builder runs: gate clones and leaf buffers as
# in the partition, equal paths to the four partition clock pins, and a delay chain ahead of the
# top's two root gates that brings the top's registers to the partitions' mean register
# arrival. The tree builder's own answer honours the views' insertion delay with chains at the
# leaves (top-9: top registers at 6 ns). PARTITION_CLOCK_INSERTION is the partition's mean
# insertion delay at the slow corner, its root gates included; the Makefile measures it with the
# clock report on the routed partition whose views the top reads and passes it to the tree.
# The tree below the link and APB root gates is built before the tree builder too, which then
# joins each pin to its two root gates.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# The derandomizer macros' port A leads fall between the tap, timed on placement estimates, and
# sign-off: on top-39 the low macro's from 0.437 ns to 0.269 ns, the high one's from 0.446 to
# 0.322 ns, against the specification's 0.3 to 0.5 ns. The taps aim at the window's middle plus
# that loss of 0.12 to 0.17 ns.
export MACRO_CLOCK_LEAD = 0.55
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/../common/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)

# routing
# The layer adjustments are set before global routing only. Set at the floorplan, they
# also reach the placer's routability passes, which then inflate the strip's cells.
export ROUTING_LAYER_ADJUSTMENT = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# the top's clock on Metal4 and Metal5 with the tree above the gates on double spacing
# (fastroute.tcl). Top-34, built so through its rounds and sign-off beside top-33 built
# without it: register spread 0.355 against 0.497 ns, register mean 0.079 against 0.172 ns
# after the partitions' mean, sign-off setup +0.150 against +0.075 ns (runs/top31.rst).
export TOP_CLOCK_SPACING ?= 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Antenna repair at global route reroutes the nets that its diodes touch and stops on any
# overflow left by the first route (GRT-0232), which the allowance above does not reach:
# top-30 stopped there on 5 units of overflow on Metal3 and Metal5. As in the partition,
# antennas are repaired after detailed routing, on the router's own wires, in at most two
# rounds; the diodes beside the partitions' and macros' pins (antenna_diodes.tcl) stay before
# global route, and each round adds those that its repairs make necessary.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1

# findings of the post-placement check_setup that are expected by design
# The reset pins are asynchronous and carry set_max_delay in the SDC in
# place of an input delay.
export CHECK_EXEMPT_INPUT_DELAY = apb_rst_n core_rst_n link_rst_n

# inputs that the flow's own rules do not list
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(KIT_DONT_USE) $(SYNTH_CANONICALIZE_TCL)
# the outline and the other settings here take effect from the floorplan on
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(MAKE_TRACKS)
# the partition's timing views steer every repair from the floorplan on
$(STAGE_RESULTS)/2_1_floorplan.odb: $(addprefix $(PARTITION_VIEWS)/tcf_partition_,slow.lib fast.lib typ.lib)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/../common/pin_rows.tcl $(POST_MACRO_PLACE_TCL)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/../common/checks.tcl $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL) $(FLOW_DIR)/../common/pre_resize.tcl \
  $(FLOW_DIR)/../common/scan_out_gate.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(POST_CTS_TCL) $(SDC_FILE) $(PRE_CTS_TCL) $(wildcard $(FLOW_DIR)/clock_*.tcl) \
  $(FLOW_DIR)/../tcf_partition/clock_gates.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/antenna_diodes.tcl \
  $(FLOW_DIR)/../common/edge_diodes.tcl \
  $(FLOW_DIR)/../common/clock_tree_spacing.tcl $(FLOW_DIR)/../common/allow_congestion.tcl
