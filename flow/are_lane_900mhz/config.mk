# the lane of the 900 MHz speed grade: the 1.0 lane's flow (the frozen RTL,
# outline, pins, macros, grid and scan) with the grade's constraints and
# period; the grade builds in a folder of its own (make GRADE=_900mhz)
include $(dir $(DESIGN_CONFIG))../are_lane/config.mk

export SDC_FILE = $(PROJECT)/constraints/900mhz/are_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export LANE_CTS_SDC = $(PROJECT)/constraints/900mhz/are_lane.sdc
