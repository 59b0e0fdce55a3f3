# ECOs on the routed top. Each writes 6_1_fill.odb and its SDC into a flow
# variant of its own, and the final report and the GDS of that variant then
# follow as in the main flow: a0 is the A0 top after its last hold repair,
# and b0 the B0 stepping made on a0
A0_RESULTS := $(WORK_HOME)/results/asap7/are_top/a0
B0_RESULTS := $(WORK_HOME)/results/asap7/are_top/b0
# the grade runs the same sessions from a folder of its own; both levels
# take the setup repair of the grade's hold session
ECO_DIR := flow/are_top$(GRADE)
ECO_HOLD_SCRIPT := flow/are_top_900mhz/eco_hold.tcl
ECO_GRADE_STEPS := $(if $(GRADE), $(addprefix $(ECO_DIR)/,eco_steps.tcl eco_hold.tcl eco_route.tcl eco_route_repeats.tcl), $(ECO_HOLD_SCRIPT))
ECO_STEPS := flow/are_top/eco_steps.tcl$(ECO_GRADE_STEPS)

# slew and hold misses left on the routed top, repaired against its
# extracted wires
# 10 ps of hold margin at the lanes' inputs: flat timing at FF reads the
# paths into a lane's first scan flop about 5 to 7 ps worse than the lane's
# view. After the grade's first ECO it found -0.35 ps from scan_in[23] into
# lane 2 (run record 900 MHz top), and after A0's ECO with 5 ps on the
# layout with the tip rule -1.26 ps from scan_in[28] into lane 3 (run record
# Faults beyond signoff's windows)
ECO_LANE_HOLD := 10

# and 15% of slew margin: after the grade's first ECO, signoff found 20
# scan enables of clock-gate copies at up to 347 ps against 320, on one net
# of 42 sinks across 83 um, where the ECO's own extraction had found 2 nets
# over 304 ps (run record 900 MHz top), and after A0's ECO with 5% in the
# run of the AHB reset change, u_staging/_1070_/Y at 329.5 ps (run record
# AHB slave in a fabric reset)
ECO_SLEW := 15
# and setup repaired with 40 ps of margin ahead of hold (the grade's
# eco_hold.tcl): in the grade's clean run at commit f072f93 routing left
# four clock-gate enables of u_clipped_out, reached from gout_ready, at up
# to -16.3 ps at SS, and A0's in the run of the AHB reset change three at
# up to -15.5 ps. The ECO's view takes the nets at the cells it changes
# from placement, and on the grade's routed top it came out 25 ps above the
# extraction with a margin of 10 (+23.3 against -1.6 ps) and 43 ps above it
# with 40 (+48.2 against +4.8 ps; run record 900 MHz top)
ECO_SETUP := ECO_SETUP_MARGIN=40
TOP_ECO := ECO_SLEW_MARGIN=$(ECO_SLEW) ECO_HOLD_MARGIN=5 ECO_LANE_HOLD_MARGIN=$(ECO_LANE_HOLD) $(ECO_SETUP)

# routing sessions of an ECO: the steps allow 30 rounds
# (flow/are_top/eco_steps.tcl), and a round can take a session to route and
# one to check
ECO_SESSIONS := 60

# the grade's routing sessions route the whole block (flow/are_top_900mhz,
# eco_route_repeats.tcl), each pass through every window of the die, on 14
# threads, one core left to the machine; 1.0's scratch rounds keep the 8
# threads of release 1.0
ECO_WHOLE_ROUTE_CORES := 14
ECO_ROUTE_CORES = $(if $(GRADE),NUM_CORES=$(ECO_WHOLE_ROUTE_CORES))

# the routed top that the ECO waits for; empty, the ECO runs on the
# results already in BUILD (make BUILD=... ECO_ROUTED= top-eco)
ECO_ROUTED ?= $(STAMPS)/are_top/route.done

$(STAMPS)/are_top/eco.hash: FORCE $(STAMPS)/are_top/route.hash
	$(call rehash,$(STAMPS)/are_top/route.hash flow/are_top/eco_hold.tcl $(ECO_STEPS) flow/are_top/eco_route.tcl flow/are_top/final_report.tcl,$(DONT_USE) $(TOP_BACK) $(TOP_ECO)$(if $(GRADE), $(ECO_ROUTE_CORES)))

# the routed ECO database keeps, in 6_1_fill.hash, the hash of the inputs
# it was made from; a later make whose inputs have the same content goes on
# from it to the final report and the GDS, so that a stop between the
# ECO's routing and its GDS costs no second ECO
$(STAMPS)/are_top/eco.done: $(STAMPS)/are_top/eco.hash $(ECO_ROUTED)
	mkdir -p $(A0_RESULTS)
	if test -f $(A0_RESULTS)/6_1_fill.odb && cmp -s $(STAMPS)/are_top/eco.hash $(A0_RESULTS)/6_1_fill.hash; then \
	  echo "$(A0_RESULTS)/6_1_fill.odb: routed from inputs of the same content"; \
	else \
	  rm -f $(A0_RESULTS)/6_1_fill.odb $(A0_RESULTS)/6_1_fill.hash && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(A0_RESULTS)/ && \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=a0 RUN_SCRIPT=$(CURDIR)/$(ECO_HOLD_SCRIPT) \
	    RUN_LOG_NAME_STEM=6_0_eco_hold ECO_ODB=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(CONSTRAINTS)/are_top.sdc \
	    $(TOP_BACK) $(TOP_ECO) || exit 1; \
	  for session in $$(seq $(ECO_SESSIONS)); do \
	    test -f $(A0_RESULTS)/6_1_fill.odb && break; \
	    $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=a0 RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/eco_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_route_$$session $(TOP_BACK) $(ECO_ROUTE_CORES) || exit 1; \
	  done; \
	  test -f $(A0_RESULTS)/6_1_fill.odb || exit 1; \
	  cp $(STAMPS)/are_top/eco.hash $(A0_RESULTS)/6_1_fill.hash; \
	fi
	$(call orfs,are_top,$(DONT_USE)) do-6_report do-gds FLOW_VARIANT=a0 $(TOP_BACK)
	touch $@

# B0 constraints: a copy of A0's with the link budgets of the patch, whose
# mode files source the copy's port constraints
B0_CONSTRAINTS := $(BUILD)/results/asap7/are_top/b0/constraints
B0_SDC := $(addprefix $(B0_CONSTRAINTS)/,are_top.sdc are_top_shift.sdc are_top_ports.sdc func_scan_held.sdc)

$(B0_SDC) &: $(TOP_SDC) constraints/func_scan_held.sdc eco/b0_link_budgets.patch
	rm -rf $(B0_CONSTRAINTS)
	mkdir -p $(B0_CONSTRAINTS)
	cp $(TOP_SDC) constraints/func_scan_held.sdc $(B0_CONSTRAINTS)/
	patch -p2 -d $(B0_CONSTRAINTS) --no-backup-if-mismatch < eco/b0_link_budgets.patch
	sed -i 's|^source constraints/|source $(B0_CONSTRAINTS)/|' $(B0_SDC)

.PHONY: b0-constraints
b0-constraints: $(B0_SDC)

# B0 on the A0 top: the link transmit pins to the west half of the north
# edge, the link paths repaired within 1,500 changed cells
B0_ECO := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_MAX_CHANGED=1500

# then the A0 ECO's slew and hold step once more on B0's routed database,
# timed on its own fresh extraction: the B0 step times every net it leaves
# alone with A0's extraction, and in the release run of 0d86255 a receive
# link input lost 5 fF of coupling (and 7.9 ps) when the transmit nets
# beside it went to the north edge, a hold miss of -1.10 ps at FF that the
# B0 step could not see
B0_HOLD := $(TOP_ECO)

$(STAMPS)/are_top/b0.hash: FORCE $(STAMPS)/are_top/eco.hash
	$(call rehash,$(STAMPS)/are_top/eco.hash flow/are_top/eco_b0.tcl flow/are_top/eco_hold.tcl $(ECO_STEPS) flow/are_top/eco_route.tcl eco/b0_link_budgets.patch,$(DONT_USE) $(TOP_BACK) $(B0_ECO) B0_HOLD $(B0_HOLD))

$(STAMPS)/are_top/b0.done: $(STAMPS)/are_top/b0.hash $(STAMPS)/are_top/eco.done $(B0_SDC)
	rm -f $(B0_RESULTS)/6_1_fill.odb
	cp $(A0_RESULTS)/1_2_yosys.v $(B0_RESULTS)/
	$(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0 RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_b0.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_b0 ECO_ODB=$(A0_RESULTS)/6_final.odb ECO_SDC=$(B0_CONSTRAINTS)/are_top.sdc \
		$(TOP_BACK) $(B0_ECO)
	for session in $$(seq $(ECO_SESSIONS)); do \
	  test -f $(B0_RESULTS)/6_1_fill.odb && break; \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0 RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$session $(TOP_BACK) || exit 1; \
	done
	test -f $(B0_RESULTS)/6_1_fill.odb
	mv -f $(B0_RESULTS)/6_1_fill.odb $(B0_RESULTS)/6_b0_routed.odb
	$(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0 RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_b0_hold ECO_ODB=$(B0_RESULTS)/6_b0_routed.odb ECO_SDC=$(B0_CONSTRAINTS)/are_top.sdc \
		$(TOP_BACK) $(B0_HOLD)
	for session in $$(seq $(ECO_SESSIONS)); do \
	  test -f $(B0_RESULTS)/6_1_fill.odb && break; \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0 RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_hold_route_$$session $(TOP_BACK) || exit 1; \
	done
	test -f $(B0_RESULTS)/6_1_fill.odb
	$(call orfs,are_top,$(DONT_USE)) do-6_report do-gds FLOW_VARIANT=b0 $(TOP_BACK)
	touch $@

.PHONY: top-b0
top-b0: $(STAMPS)/are_top/b0.done
