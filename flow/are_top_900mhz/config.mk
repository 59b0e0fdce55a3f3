# the top of the 900 MHz speed grade: the 1.0 top's flow (the frozen RTL,
# outline, pins, floorplan, grid, scan and clock-tree plan) over the grade's
# lanes, with the grade's constraints and period; the grade builds in a
# folder of its own (make GRADE=_900mhz)
include $(dir $(DESIGN_CONFIG))../are_top/config.mk

export SDC_FILE = $(PROJECT)/constraints/900mhz/are_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export TOP_CTS_SDC = $(PROJECT)/constraints/900mhz/are_top.sdc
# 1.0's tree with two changes of the grade (cts.tcl beside this file)
export POST_CTS_TCL = $(FLOW_DIR)/are_top_900mhz/cts.tcl
# the repairs before routing keep 10 ps more hold at the lanes' inputs, as
# the hold ECO does (lane_hold.tcl beside this file, sourced by cts.tcl and
# around the global route's repair)
export FLOW_LANE_HOLD_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/are_top_900mhz/lane_hold.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/are_top_900mhz/lane_hold.tcl
