# The clipped-group count (Specification, Clipped-group count): are_top_clip
# is a functional ECO on A0's routed top, and are_top_b0_clip release 1.0's
# B0 ECO on its result. Neither changes a file that the stages of release
# 1.0 or 1.1 read: the RTL and bench changes are patches in eco/, applied
# here to copies in build/clip, and the results go to flow variants of
# their own (clip and b0_clip) beside a0 and b0 in A0's build folder

CLIP_SRC := build/clip
CLIP_JSON := designs/are_top_clip.json
CLIP_TB_PATCH := $(wildcard eco/clipped_count_tb.patch)

# the patched copies of rtl/ and tb/; the bench patch joins once it exists
$(CLIP_SRC)/sources.done: $(wildcard rtl/*.sv) tb/are_tb.sv $(wildcard tb/models/*) eco/clipped_count.patch $(CLIP_TB_PATCH)
	rm -rf $(CLIP_SRC)/rtl $(CLIP_SRC)/tb
	mkdir -p $(CLIP_SRC)
	cp -r rtl tb $(CLIP_SRC)/
	patch -p1 -d $(CLIP_SRC) --no-backup-if-mismatch < eco/clipped_count.patch
	$(if $(CLIP_TB_PATCH),patch -p1 -d $(CLIP_SRC) --no-backup-if-mismatch < $(CLIP_TB_PATCH))
	touch $@

.PHONY: clip-sources
clip-sources: $(CLIP_SRC)/sources.done

# the patched top synthesized with release 1.0's synthesis script and
# settings: the reference netlist of the ECO and signoff's files.synth
CLIP_RESULTS := $(WORK_HOME)/results/asap7/are_top/clip
CLIP_RTL = $(call design_files,$(CLIP_JSON))
clip_orfs = $(call orfs,are_top,$(1)) FLOW_VARIANT=clip DESIGN_JSON=$(CURDIR)/$(CLIP_JSON)

$(STAMPS)/are_top/clip_netlist.hash: FORCE $(CLIP_SRC)/sources.done $(CLIP_JSON)
	$(call rehash,$(CLIP_JSON) $(CLIP_RTL) $(TOP_FLOW) $(TOP_SDC),$(DONT_USE_SYNTH) $(TOOLS))

$(STAMPS)/are_top/clip_netlist.done: $(STAMPS)/are_top/clip_netlist.hash
	$(call clip_orfs,$(DONT_USE_SYNTH)) do-yosys-canonicalize do-yosys LANE_VIEWS=none
	touch $@

.PHONY: clip-netlist
clip-netlist: $(STAMPS)/are_top/clip_netlist.done

# the fan-in cones of the registers that the change touches, from the
# reference netlist flattened by yosys: the 24 new flops, the status word,
# its request, refresh and busy flags, which compare the whole word, and
# bits 15 to 8 of the AHB read data
CLIP_REGISTERS := u_scalar/clipped\[\d\]\$$.* u_run_control/status_word\[\d+\]\$$.* \
	u_run_control/(status_req|refresh_q|core_busy)\$$.* u_ahb_regs/status_clipped_q\[\d\]\$$.* \
	u_ahb_regs/ahb_hrdata\[(8|9|1[0-5])\]\$$.*
CLIP_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	fakeram_256x128.lib fakeregfile_128x64.lib) $(LANE_RESULTS)/are_lane_slow.lib

$(CLIP_RESULTS)/clip_cones.tcl: $(STAMPS)/are_top/clip_netlist.done flow/scripts/eco_cones.py $(STAMPS)/are_lane/abstract.done
	yosys -q -p "$(foreach lib,$(CLIP_LIBS),read_liberty -lib $(lib);) read_verilog $(CLIP_RESULTS)/1_2_yosys.v; \
	  hierarchy -top are_top; setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo -separator /; \
	  write_json $(CLIP_RESULTS)/clip_reference.json"
	$(PYTHON_EXE) flow/scripts/eco_cones.py --json $(CLIP_RESULTS)/clip_reference.json --prefix clip_eco \
	  --out $@ --registers $(foreach register,$(CLIP_REGISTERS),'$(register)')

# the functional ECO on A0's routed top, its routing rounds, then the A0
# ECO's slew and hold step on its own fresh extraction, as B0 has it. The
# rounds are those of the grade's ECO (flow/are_top_900mhz), which reroute
# the held nets beside a short that comes back, with 50 rounds
# (flow/are_top_clip/eco_steps.tcl): in the
# first trials 1.0's rounds ended at their bound of ten, once with 159
# markers of the router's checker and once with one M3 spacing to VDD and
# one M2 short repeated from round 2 to round 10 (run record Clipped-group
# count)
CLIP_ECO := ECO_SLEW_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_LANE_HOLD_MARGIN=5 ECO_SETUP_MARGIN=10
CLIP_ROUTE := flow/are_top_clip/eco_route.tcl
CLIP_ROUTE_STEPS := flow/are_top_clip/eco_steps.tcl flow/are_top_900mhz/eco_steps.tcl flow/are_top_900mhz/eco_route.tcl \
	flow/are_top_900mhz/eco_route_repeats.tcl
CLIP_SESSIONS := 100
# the clip's routing sessions route the whole block, on the threads of the
# grade's (mk/eco.mk)
CLIP_ROUTE_CORES := NUM_CORES=$(ECO_WHOLE_ROUTE_CORES)

$(STAMPS)/are_top/clip.hash: FORCE $(STAMPS)/are_top/eco.hash $(STAMPS)/are_top/clip_netlist.hash
	$(call rehash,$(STAMPS)/are_top/eco.hash $(STAMPS)/are_top/clip_netlist.hash flow/scripts/eco_cones.py flow/are_top/eco_clip.tcl flow/are_top/eco_hold.tcl $(ECO_STEPS) flow/are_top/eco_route.tcl $(CLIP_ROUTE) $(CLIP_ROUTE_STEPS) flow/are_top/final_report.tcl,$(DONT_USE) $(TOP_BACK) $(CLIP_ECO) $(CLIP_REGISTERS) CLIP_HOLD $(TOP_ECO) $(CLIP_SESSIONS) $(CLIP_ROUTE_CORES))

$(STAMPS)/are_top/clip.done: $(STAMPS)/are_top/clip.hash $(STAMPS)/are_top/eco.done $(CLIP_RESULTS)/clip_cones.tcl
	rm -f $(CLIP_RESULTS)/6_1_fill.odb
	$(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=clip RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_clip.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_clip ECO_ODB=$(A0_RESULTS)/6_final.odb ECO_SDC=$(CONSTRAINTS)/are_top.sdc \
		ECO_CONES=$(CLIP_RESULTS)/clip_cones.tcl $(TOP_BACK) $(CLIP_ECO)
	for session in $$(seq $(CLIP_SESSIONS)); do \
	  test -f $(CLIP_RESULTS)/6_1_fill.odb && break; \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=clip RUN_SCRIPT=$(CURDIR)/$(CLIP_ROUTE) \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$session $(TOP_BACK) $(CLIP_ROUTE_CORES) || exit 1; \
	done
	test -f $(CLIP_RESULTS)/6_1_fill.odb
	mv -f $(CLIP_RESULTS)/6_1_fill.odb $(CLIP_RESULTS)/6_clip_routed.odb
	$(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=clip RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_clip_hold ECO_ODB=$(CLIP_RESULTS)/6_clip_routed.odb ECO_SDC=$(CONSTRAINTS)/are_top.sdc \
		$(TOP_BACK) $(TOP_ECO)
	for session in $$(seq $(CLIP_SESSIONS)); do \
	  test -f $(CLIP_RESULTS)/6_1_fill.odb && break; \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=clip RUN_SCRIPT=$(CURDIR)/$(CLIP_ROUTE) \
	    RUN_LOG_NAME_STEM=6_0_eco_hold_route_$$session $(TOP_BACK) $(CLIP_ROUTE_CORES) || exit 1; \
	done
	test -f $(CLIP_RESULTS)/6_1_fill.odb
	$(call orfs,are_top,$(DONT_USE)) do-6_report do-gds FLOW_VARIANT=clip $(TOP_BACK)
	touch $@

.PHONY: top-clip
top-clip: $(STAMPS)/are_top/clip.done

# B0 with the count: release 1.0's B0 ECO and its hold step, run unchanged on
# are_top_clip's routed top, with B0's constraints
B0_CLIP_RESULTS := $(WORK_HOME)/results/asap7/are_top/b0_clip

$(STAMPS)/are_top/b0_clip.hash: FORCE $(STAMPS)/are_top/clip.hash
	$(call rehash,$(STAMPS)/are_top/clip.hash flow/are_top/eco_b0.tcl flow/are_top/eco_hold.tcl $(ECO_STEPS) flow/are_top/eco_route.tcl eco/b0_link_budgets.patch,$(DONT_USE) $(TOP_BACK) $(B0_ECO) B0_HOLD $(B0_HOLD))

$(STAMPS)/are_top/b0_clip.done: $(STAMPS)/are_top/b0_clip.hash $(STAMPS)/are_top/clip.done $(B0_SDC)
	mkdir -p $(B0_CLIP_RESULTS)
	rm -f $(B0_CLIP_RESULTS)/6_1_fill.odb
	cp $(CLIP_RESULTS)/1_2_yosys.v $(B0_CLIP_RESULTS)/
	$(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0_clip RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_b0.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_b0 ECO_ODB=$(CLIP_RESULTS)/6_final.odb ECO_SDC=$(B0_CONSTRAINTS)/are_top.sdc \
		$(TOP_BACK) $(B0_ECO)
	for session in $$(seq $(ECO_SESSIONS)); do \
	  test -f $(B0_CLIP_RESULTS)/6_1_fill.odb && break; \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0_clip RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$session $(TOP_BACK) || exit 1; \
	done
	test -f $(B0_CLIP_RESULTS)/6_1_fill.odb
	mv -f $(B0_CLIP_RESULTS)/6_1_fill.odb $(B0_CLIP_RESULTS)/6_b0_routed.odb
	$(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0_clip RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_b0_hold ECO_ODB=$(B0_CLIP_RESULTS)/6_b0_routed.odb ECO_SDC=$(B0_CONSTRAINTS)/are_top.sdc \
		$(TOP_BACK) $(B0_HOLD)
	for session in $$(seq $(ECO_SESSIONS)); do \
	  test -f $(B0_CLIP_RESULTS)/6_1_fill.odb && break; \
	  $(call orfs,are_top,$(DONT_USE)) run FLOW_VARIANT=b0_clip RUN_SCRIPT=$(CURDIR)/flow/are_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_hold_route_$$session $(TOP_BACK) || exit 1; \
	done
	test -f $(B0_CLIP_RESULTS)/6_1_fill.odb
	$(call orfs,are_top,$(DONT_USE)) do-6_report do-gds FLOW_VARIANT=b0_clip $(TOP_BACK)
	touch $@

.PHONY: top-b0-clip
top-b0-clip: $(STAMPS)/are_top/b0_clip.done

# the project's own checks of one revision with the count (name, results
# and SDC folder), as for A0 and B0, each gate-level simulation in a work
# folder of its own so that both revisions' checks can run side by side
define own_checks_clip
	$(PYTHON_EXE) scripts/gatesim/scan_shift.py --lane $(LANE_RESULTS)/6_final.v --top $(2)/6_final.v --work build/gatesim/scan_shift_$(1) \
	  || echo "scan_shift $(1)" >> $(FAILED_CLIP)/own_$(1)
	$(PYTHON_EXE) scripts/gatesim/reset_x.py --lane $(LANE_RESULTS)/6_final.v --top $(2)/6_final.v --work build/gatesim/reset_x_$(1) \
	  || echo "reset_x $(1)" >> $(FAILED_CLIP)/own_$(1)
	for mode in func shift; do for corner in slow fast; do \
	  sdc=$(3)/are_top.sdc; test $$mode = shift && sdc=$(3)/are_top_shift.sdc; \
	  FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb FLAT_SDC=$$sdc FLAT_OUT=build/flatsta/$(1) \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl \
	    || echo "flat_timing $(1) $$mode $$corner" >> $(FAILED_CLIP)/own_$(1); \
	done; done
	for corner in slow fast; do \
	  FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb FLAT_SDC=$(3)/are_top.sdc FLAT_OUT=build/flatsta/$(1) \
	    FLAT_CORNER=$$corner $(STA) scripts/flat_clock.tcl || echo "flat_clock $(1) $$corner" >> $(FAILED_CLIP)/own_$(1); \
	done
	FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb FLAT_OUT=build/flatsta/$(1) \
	  $(OPENROAD) scripts/flat_vt.tcl || echo "flat_vt $(1)" >> $(FAILED_CLIP)/own_$(1)
	FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb FLAT_OUT=build/flatsta/$(1) \
	  $(OPENROAD) scripts/flat_utilization.tcl || echo "flat_utilization $(1)" >> $(FAILED_CLIP)/own_$(1)
	$(PYTHON_EXE) scripts/tip_gaps.py --gds $(2)/6_final.gds --out build/tip_gaps/$(1) --threads 4 \
	  || echo "tip_gaps $(1)" >> $(FAILED_CLIP)/own_$(1)
	$(PYTHON_EXE) scripts/scalar_equiv.py --netlist $(2)/1_2_yosys.v --design $(CLIP_JSON) --out build/scalar_equiv/$(1) \
	  || echo "scalar_equiv $(1)" >> $(FAILED_CLIP)/own_$(1)
endef

# both revisions with the count rebuilt from A0's routed top, in A0's build
# folder, signoff's run of each, recorded, and the project's own checks on
# both; every part runs, and the target fails at the end if any failed.
# The top's levels check reads the lane's whole run, which make signoff
# leaves behind: it runs again only where the last one did not pass on the
# present content of its inputs
FAILED_CLIP := build/signoff/failed_clip

.PHONY: signoff-clip signoff-clip-parts signoff-clip-lane signoff-clip-a0 signoff-clip-b0 own-clip-a0 own-clip-b0
signoff-clip:
	@rm -rf $(FAILED_CLIP) && mkdir -p $(FAILED_CLIP)
	$(MAKE) --no-print-directory -j3 signoff-clip-parts
	@if ls $(FAILED_CLIP)/* >/dev/null 2>&1; then echo "failed:"; cat $(FAILED_CLIP)/*; exit 1; fi

signoff-clip-parts: signoff-clip-a0 signoff-clip-b0 own-clip-a0 own-clip-b0

signoff-clip-lane: lane-final lane-abstract
	@mkdir -p $(FAILED_CLIP)
	if $(lane_passed); then \
	  echo "are_lane: signoff's last run passed on these inputs"; \
	else \
	  $(SIGNOFF_RUN) signoff/are_lane.toml || echo "signoff are_lane" > $(FAILED_CLIP)/signoff_lane; \
	fi

signoff-clip-a0: signoff-clip-lane top-clip power-sources
	$(SIGNOFF_RUN) signoff/are_top_clip.toml || echo "signoff are_top_clip" > $(FAILED_CLIP)/signoff_clip_a0

signoff-clip-b0: signoff-clip-lane b0-constraints top-b0-clip power-sources
	$(SIGNOFF_RUN) signoff/are_top_b0_clip.toml || echo "signoff are_top_b0_clip" > $(FAILED_CLIP)/signoff_clip_b0

own-clip-a0: lane-final top-clip signoff-clip-a0
	@mkdir -p $(FAILED_CLIP) && rm -f $(FAILED_CLIP)/own_clip
	$(call own_checks_clip,clip,$(CLIP_RESULTS),$(CONSTRAINTS))

own-clip-b0: lane-final top-b0-clip b0-constraints
	@mkdir -p $(FAILED_CLIP) && rm -f $(FAILED_CLIP)/own_b0_clip
	$(call own_checks_clip,b0_clip,$(B0_CLIP_RESULTS),$(B0_CONSTRAINTS))

# CI for the count: signoff's lock, design and bench checks of are_top_clip
# on the patched RTL and bench, and the proof of the count's saturation
# (mk/clip_proof.mk); coverage, mutants and the layout checks are left to
# make signoff-clip
.PHONY: test-clip
test-clip: clip-sources
	$(SIGNOFF) run signoff/are_top_clip.toml --only lock,design,bench --out build/signoff/are_top_clip.bench
	$(MAKE) --no-print-directory clip-proof
