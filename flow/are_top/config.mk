export PLATFORM = asap7
export DESIGN_NAME = are_top
export DESIGN_NICKNAME = are_top

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR := $(PROJECT)/flow

# synthesis; the lane is a hardened block, read from its own run's views
DESIGN_JSON ?= $(PROJECT)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(shell $(PYTHON_EXE) $(FLOW_DIR)/scripts/design_files.py $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT)/constraints/are_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_BLACKBOXES = are_lane
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/are_top/synth_canonicalize.tcl
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# macros: the register files, the lane's srams, which its RTL names, and the
# lane's abstract and slow view (LANE_VIEWS is none for the netlist alone,
# which needs no lane views)
LANE_VIEWS ?= $(WORK_HOME)/results/asap7/are_lane/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ifneq ($(LANE_VIEWS),none)
export ADDITIONAL_LEFS += $(LANE_VIEWS)/are_lane.lef
export ADDITIONAL_LIBS += $(LANE_VIEWS)/are_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
endif
export GDS_ALLOW_EMPTY = fake.*

# corners for repair from the clock tree on, each with its own lane view
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/are_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/are_lane_fast.lib

# floorplan: the frozen outline, 2:1 at 52% of the area of all cells and
# macros of every level (specification, Sizes and margins)
export DIE_AREA = 0 0 414.72 207.36
export CORE_AREA = 1.08 1.08 413.64 206.28
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/are_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/are_top/fence.tcl
export MACRO_PLACE_HALO = 2 2
# the row halo clears the lane channels of rows
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 2
# repeater rows for the nets across the lanes, in the channels under the
# scalar and AHB pins: 60 rows of two repeaters each
export POST_TAPCELL_TCL = $(FLOW_DIR)/are_top/channel_rows.tcl
export REPEATER_CHANNELS = 1 2
export REPEATER_ROWS = 60
export PDN_TCL = $(FLOW_DIR)/are_top/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/are_top/final_report.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# transmit output and credit registers, fenced at 40 to 55% of the width
export TRANSMIT_FENCE = u_transmit/*

# scan: chains 0 to 31 run through the lanes, 32 to 37 are the top's core_clk
# chains and 38 its fab_clk chain
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_DOMAINS = core_clk {32 33 34 35 36 37} fab_clk {38}
export SCAN_NOT_LAST = *first_stage*

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/are_top/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/are_top/global_placed.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export PLACE_DENSITY = 0.55

# clock tree: BUFx12 buffers, the lanes balanced by the insertion delay of
# their timing views, and timing repair after the constraints are read again
# on the built tree (cts.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/are_top/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# leaf clusters of 40 um at most: a leaf buffer of the first tree served
# registers 139 um apart, with 69 ps of clock slew at TT
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/are_top/cts.tcl
export TOP_CTS_SDC = $(PROJECT)/constraints/are_top.sdc
