export PLATFORM = asap7
export DESIGN_NAME = are_lane
export DESIGN_NICKNAME = are_lane

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR := $(PROJECT)/flow

# synthesis
DESIGN_JSON ?= $(PROJECT)/designs/are_lane.json
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(shell $(PYTHON_EXE) $(FLOW_DIR)/scripts/design_files.py $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT)/constraints/are_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fakeram.*

# corners for the timing views, written one a session
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: four lanes and three channels span the frozen top core, and
# the lane's height leaves the top a north strip of 65 um (specification,
# Floorplan)
export DIE_AREA = 0 0 99.36 135.00
export CORE_AREA = 1.08 1.08 98.28 133.92
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/are_lane/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/are_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan: the lane's chains are all on core_clk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_DOMAINS = core_clk {0 1 2 3 4 5 6 7}

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/are_lane/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export PLACE_DENSITY = 0.60

# clock tree: BUFx12 buffers, and timing repair after the constraints are
# read again on the built tree (cts.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/are_lane/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/are_lane/cts.tcl
export LANE_CTS_SDC = $(PROJECT)/constraints/are_lane.sdc
