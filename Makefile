FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# one 8-thread run at a time, so that runs repeat exactly
NUM_CORES := 8

# the speed grade: empty for release 1.0 at 800 MHz; GRADE=_900mhz names
# the 900 MHz grade's flow configurations (flow/are_*_900mhz), constraints
# (constraints/900mhz, written by scripts/grade_sdc.py) and signoff
# configurations, and its own build folder. With GRADE empty every command
# and stage input is that of release 1.0
GRADE ?=
CONSTRAINTS := constraints$(if $(GRADE),/$(patsubst _%,%,$(GRADE)))
CORE_PERIOD_NS := $(if $(GRADE),1.111,1.25)
# the grade's own checks read the grade's lane, not the default 1.0 one
FLAT_GRADE = $(if $(GRADE),FLAT_LANE_RESULTS=$(LANE_RESULTS) FLAT_LANE_ODB=$(LANE_RESULTS)/6_final.odb )

BUILD ?= build/flow$(GRADE)
WORK_HOME := $(CURDIR)/$(BUILD)
STAMPS := $(BUILD)/stamps
LANE_RESULTS := $(WORK_HOME)/results/asap7/are_lane/base
TOP_RESULTS := $(WORK_HOME)/results/asap7/are_top/base

# the platform rewrites DONT_USE_CELLS, so it goes on the command line;
# synthesis maps to LVT alone and leaves SLVT to timing repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
DONT_USE_SYNTH := $(DONT_USE) SDF* *_ASAP7_75t_SL

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)$(GRADE)/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(2)'

design_files = $(shell $(PYTHON_EXE) flow/scripts/design_files.py $(1))
LANE_RTL = $(call design_files,designs/are_lane.json)
TOP_RTL = $(call design_files,design.json)
TOOLS = $(shell yosys -V; openroad -version)

# stamps: a .hash file is rewritten only when the content of its inputs
# changes, so a stage reruns on new content, never on new dates or a moved
# build folder alone; a stage's hash names the one before it, which is then
# always computed first
define rehash
@mkdir -p $(@D)
@set -e; { for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all lane top
all: top
lane: lane-place
top: top-place

# lane
LANE_FLOW := $(strip flow/are_lane$(GRADE)/config.mk $(if $(GRADE),flow/are_lane/config.mk) flow/scripts/design_files.py)
LANE_SDC := $(CONSTRAINTS)/are_lane.sdc $(CONSTRAINTS)/are_lane_shift.sdc $(CONSTRAINTS)/are_lane_ports.sdc

$(STAMPS)/are_lane/synth.hash: FORCE designs/are_lane.json
	$(call rehash,designs/are_lane.json $(LANE_RTL) $(LANE_FLOW) $(LANE_SDC),$(DONT_USE_SYNTH) $(TOOLS))

$(STAMPS)/are_lane/synth.done: $(STAMPS)/are_lane/synth.hash
	$(call orfs,are_lane,$(DONT_USE_SYNTH)) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/are_lane/floorplan.hash: FORCE $(STAMPS)/are_lane/synth.hash
	$(call rehash,$(STAMPS)/are_lane/synth.hash flow/are_lane/macros.tcl flow/are_lane/pdn.tcl flow/scripts/scan_swap.tcl,$(DONT_USE))

$(STAMPS)/are_lane/floorplan.done: $(STAMPS)/are_lane/floorplan.hash $(STAMPS)/are_lane/synth.done
	$(call orfs,are_lane,$(DONT_USE)) do-floorplan
	touch $@

$(STAMPS)/are_lane/place.hash: FORCE $(STAMPS)/are_lane/floorplan.hash
	$(call rehash,$(STAMPS)/are_lane/floorplan.hash flow/are_lane/pins.tcl flow/scripts/scan_stitch.tcl,$(DONT_USE))

$(STAMPS)/are_lane/place.done: $(STAMPS)/are_lane/place.hash $(STAMPS)/are_lane/floorplan.done
	$(call orfs,are_lane,$(DONT_USE)) do-place
	touch $@

# clock tree, routing and the final layout; the slow and fast corners, the
# hold margin and the repair moves go on the command line, because the
# floorplan's repair would read them from the configuration too. Repair keeps
# every buffer: at global route it took one out of the scan_en tree for a
# clock gate's enable, and left 54 scan flops with 436 ps of slew

# the grade's lane also repairs setup with 25 ps of margin: with none, its
# rescale multiplier's middle stage had +0.01 ps at global route and -1.35
# ps on the routed lane (run record 900 MHz lane)
LANE_GRADE_BACK := $(if $(GRADE), SETUP_SLACK_MARGIN=25)

# the detailed router of a lane and of the top keeps the design rule
# manual's tip spacing on M2 and M3, which the technology LEF leaves out
# (flow/scripts/tip_spacing.tcl); the rule stays in the routed database
TIP_SPACING := flow/scripts/tip_spacing.tcl
ROUTE_HOOK := PRE_DETAIL_ROUTE_TCL=$(CURDIR)/$(TIP_SPACING)
LANE_BACK := CORNERS="slow fast" HOLD_SLACK_MARGIN=15 SKIP_BUFFER_REMOVAL=1$(LANE_GRADE_BACK)

$(STAMPS)/are_lane/cts.hash: FORCE $(STAMPS)/are_lane/place.hash
	$(call rehash,$(STAMPS)/are_lane/place.hash flow/are_lane/cts_prepare.tcl flow/are_lane/cts.tcl,$(DONT_USE) $(LANE_BACK))

$(STAMPS)/are_lane/cts.done: $(STAMPS)/are_lane/cts.hash $(STAMPS)/are_lane/place.done
	$(call orfs,are_lane,$(DONT_USE)) do-cts $(LANE_BACK)
	touch $@

$(STAMPS)/are_lane/grt.hash: FORCE $(STAMPS)/are_lane/cts.hash
	$(call rehash,$(STAMPS)/are_lane/cts.hash,$(DONT_USE) $(LANE_BACK))

$(STAMPS)/are_lane/grt.done: $(STAMPS)/are_lane/grt.hash $(STAMPS)/are_lane/cts.done
	$(call orfs,are_lane,$(DONT_USE)) do-grt $(LANE_BACK)
	touch $@

$(STAMPS)/are_lane/route.hash: FORCE $(STAMPS)/are_lane/grt.hash
	$(call rehash,$(STAMPS)/are_lane/grt.hash $(TIP_SPACING),$(DONT_USE) $(LANE_BACK))

$(STAMPS)/are_lane/route.done: $(STAMPS)/are_lane/route.hash $(STAMPS)/are_lane/grt.done
	$(call orfs,are_lane,$(DONT_USE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(LANE_BACK) $(ROUTE_HOOK)
	touch $@

$(STAMPS)/are_lane/final.hash: FORCE $(STAMPS)/are_lane/route.hash
	$(call rehash,$(STAMPS)/are_lane/route.hash,$(DONT_USE) $(LANE_BACK))

$(STAMPS)/are_lane/final.done: $(STAMPS)/are_lane/final.hash $(STAMPS)/are_lane/route.done
	$(call orfs,are_lane,$(DONT_USE)) do-finish do-gds $(LANE_BACK)
	touch $@

.PHONY: lane-cts lane-route lane-final
lane-cts: $(STAMPS)/are_lane/cts.done
lane-route: $(STAMPS)/are_lane/route.done
lane-final: $(STAMPS)/are_lane/final.done

# the lane's abstract and timing views, one corner a session, from the
# routed lane and its extracted parasitics
LANE_VIEW_SOURCE := 6_final
lane_view = $(call orfs,are_lane,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl \
	RUN_LOG_NAME_STEM=lane_views_$(1) VIEW_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=$(1)

$(STAMPS)/are_lane/abstract.hash: FORCE $(STAMPS)/are_lane/final.hash
	$(call rehash,$(STAMPS)/are_lane/final.hash flow/scripts/lane_views.tcl,$(LANE_VIEW_SOURCE))

$(STAMPS)/are_lane/abstract.done: $(STAMPS)/are_lane/abstract.hash $(STAMPS)/are_lane/final.done
	$(call lane_view,slow)
	$(call lane_view,fast)
	$(call lane_view,typ)
	touch $@

.PHONY: lane-synth lane-floorplan lane-place lane-abstract
lane-synth: $(STAMPS)/are_lane/synth.done
lane-floorplan: $(STAMPS)/are_lane/floorplan.done
lane-place: $(STAMPS)/are_lane/place.done
lane-abstract: $(STAMPS)/are_lane/abstract.done

# top: the netlist alone needs no lane views
TOP_FLOW := $(strip flow/are_top$(GRADE)/config.mk $(if $(GRADE),flow/are_top/config.mk) flow/are_top/synth_canonicalize.tcl flow/scripts/design_files.py)
TOP_SDC := $(CONSTRAINTS)/are_top.sdc $(CONSTRAINTS)/are_top_shift.sdc $(CONSTRAINTS)/are_top_ports.sdc

$(STAMPS)/are_top/netlist.hash: FORCE design.json
	$(call rehash,design.json $(TOP_RTL) $(TOP_FLOW) $(TOP_SDC),$(DONT_USE_SYNTH) $(TOOLS))

$(STAMPS)/are_top/netlist.done: $(STAMPS)/are_top/netlist.hash
	$(call orfs,are_top,$(DONT_USE_SYNTH)) do-yosys-canonicalize do-yosys LANE_VIEWS=none
	touch $@

$(STAMPS)/are_top/synth.hash: FORCE $(STAMPS)/are_top/netlist.hash $(STAMPS)/are_lane/abstract.hash
	$(call rehash,$(STAMPS)/are_top/netlist.hash $(STAMPS)/are_lane/abstract.hash,)

$(STAMPS)/are_top/synth.done: $(STAMPS)/are_top/synth.hash $(STAMPS)/are_top/netlist.done $(STAMPS)/are_lane/abstract.done
	$(call orfs,are_top,$(DONT_USE_SYNTH)) do-1_synth
	touch $@

# the supply grid's strap pieces under the deck's 44 nm go after pdngen
# (flow/are_top/pdn_stubs.tcl)
TOP_PDN_HOOK := POST_PDN_TCL=$(CURDIR)/flow/are_top/pdn_stubs.tcl

$(STAMPS)/are_top/floorplan.hash: FORCE $(STAMPS)/are_top/synth.hash
	$(call rehash,$(STAMPS)/are_top/synth.hash flow/are_top$(GRADE)/config.mk flow/are_top/macros.tcl flow/are_top/fence.tcl flow/are_top/channel_rows.tcl flow/are_top/pdn.tcl flow/are_top/pdn_stubs.tcl flow/scripts/scan_swap.tcl,$(DONT_USE))

$(STAMPS)/are_top/floorplan.done: $(STAMPS)/are_top/floorplan.hash $(STAMPS)/are_top/synth.done
	$(call orfs,are_top,$(DONT_USE)) do-floorplan $(TOP_PDN_HOOK)
	touch $@

$(STAMPS)/are_top/place.hash: FORCE $(STAMPS)/are_top/floorplan.hash
	$(call rehash,$(STAMPS)/are_top/floorplan.hash flow/are_top/pins.tcl flow/are_top/global_placed.tcl flow/scripts/scan_stitch.tcl,$(DONT_USE))

$(STAMPS)/are_top/place.done: $(STAMPS)/are_top/place.hash $(STAMPS)/are_top/floorplan.done
	$(call orfs,are_top,$(DONT_USE)) do-place
	touch $@

.PHONY: top-netlist top-synth top-floorplan top-place
top-netlist: $(STAMPS)/are_top/netlist.done
top-synth: $(STAMPS)/are_top/synth.done
top-floorplan: $(STAMPS)/are_top/floorplan.done
top-place: $(STAMPS)/are_top/place.done

# clock tree, routing and the final layout of the top, as for the lane but
# with 10 ps of hold margin: at 15 ps, 5,574 endpoints (scan inputs between
# registers of different clock branches, and the input ports) took more than
# repair's limit of buffers, and at 5 ps signoff found 12 misses of up to
# 4.3 ps at the register files' inputs at FF. Repair also keeps 10 ps of
# setup margin and 30% of slew margin, since signoff's extraction gave 16.7
# ps less setup and 64 pins over the slew limit where the flow's estimate
# found none (run record Top closure)
TOP_BACK := CORNERS="slow fast" HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 SLEW_MARGIN=30 SKIP_BUFFER_REMOVAL=1

# the grade's tree runs 1.0's cts.tcl through a wrapper of its own, and its
# repairs of the tree and the global route keep more hold at the lanes'
# inputs (flow/are_top_900mhz/lane_hold.tcl)
TOP_CTS_FILES := $(strip flow/are_top/cts_prepare.tcl flow/are_top/cts.tcl $(if $(GRADE),flow/are_top$(GRADE)/cts.tcl flow/are_top$(GRADE)/lane_hold.tcl) flow/scripts/scan_restitch.tcl)

$(STAMPS)/are_top/cts.hash: FORCE $(STAMPS)/are_top/place.hash
	$(call rehash,$(STAMPS)/are_top/place.hash $(TOP_CTS_FILES),$(DONT_USE) $(TOP_BACK))

$(STAMPS)/are_top/cts.done: $(STAMPS)/are_top/cts.hash $(STAMPS)/are_top/place.done
	$(call orfs,are_top,$(DONT_USE)) do-cts $(TOP_BACK)
	touch $@

$(STAMPS)/are_top/grt.hash: FORCE $(STAMPS)/are_top/cts.hash
	$(call rehash,$(STAMPS)/are_top/cts.hash,$(DONT_USE) $(TOP_BACK))

$(STAMPS)/are_top/grt.done: $(STAMPS)/are_top/grt.hash $(STAMPS)/are_top/cts.done
	$(call orfs,are_top,$(DONT_USE)) do-grt $(TOP_BACK)
	touch $@

# the top's detailed route alone runs on 12 threads, since nothing else runs
# beside it in a sign-off build; it repeats exactly at that count, which its
# hash names
TOP_ROUTE_CORES := 12

$(STAMPS)/are_top/route.hash: FORCE $(STAMPS)/are_top/grt.hash
	$(call rehash,$(STAMPS)/are_top/grt.hash $(TIP_SPACING),$(DONT_USE) $(TOP_BACK) $(TOP_ROUTE_CORES))

# a top's detailed route peaks at about 25 GB (24.8 GB in release 1.1's
# run), so two makes in one build folder, such as make signoff beside make
# signoff-900mhz, take turns at it
ROUTE_LOCK ?= build/top_route.lock

$(STAMPS)/are_top/route.done: $(STAMPS)/are_top/route.hash $(STAMPS)/are_top/grt.done
	flock $(ROUTE_LOCK) $(call orfs,are_top,$(DONT_USE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_BACK) $(ROUTE_HOOK) NUM_CORES=$(TOP_ROUTE_CORES)
	touch $@

$(STAMPS)/are_top/final.hash: FORCE $(STAMPS)/are_top/route.hash
	$(call rehash,$(STAMPS)/are_top/route.hash flow/are_top/final_report.tcl,$(DONT_USE) $(TOP_BACK))

$(STAMPS)/are_top/final.done: $(STAMPS)/are_top/final.hash $(STAMPS)/are_top/route.done
	$(call orfs,are_top,$(DONT_USE)) do-finish do-gds $(TOP_BACK)
	touch $@

.PHONY: top-cts top-grt top-route top-eco top-final
top-cts: $(STAMPS)/are_top/cts.done
top-grt: $(STAMPS)/are_top/grt.done
top-route: $(STAMPS)/are_top/route.done
top-eco: $(STAMPS)/are_top/eco.done
top-final: $(STAMPS)/are_top/final.done

# the bump feed points of the top's supplies, from its floorplan
.PHONY: power-sources
power-sources: $(STAMPS)/are_top/floorplan.done
	POWER_ODB=$(TOP_RESULTS)/2_floorplan.odb POWER_TOML=signoff/are_top$(GRADE)_power.toml \
		openroad -no_init -exit scripts/power_sources.tcl

# placed timing, congestion and layout picture of each level
.PHONY: lane-report top-report
lane-report: $(STAMPS)/are_lane/place.done
	$(call orfs,are_lane,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl \
		RUN_LOG_NAME_STEM=report_placed PICTURE=$(CURDIR)/runs/lane_place.png
top-report: $(STAMPS)/are_top/place.done
	$(call orfs,are_top,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl \
		RUN_LOG_NAME_STEM=report_placed PICTURE=$(CURDIR)/runs/top_place.png

# layout picture of the routed top, at 0.5 um a pixel
.PHONY: top-picture
top-picture: $(STAMPS)/are_top/final.done
	$(call orfs,are_top,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl \
		RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(TOP_RESULTS)/6_final.odb \
		PICTURE=$(CURDIR)/runs/top_route.png PICTURE_RESOLUTION=0.5

# layout picture of the A0 top after its ECO, the database that signoff
# judges (the grade's as runs/top_900mhz_a0_route.png)
.PHONY: a0-picture
a0-picture: $(STAMPS)/are_top/eco.done
	$(call orfs,are_top,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl \
		RUN_LOG_NAME_STEM=picture_a0 PICTURE_ODB=$(A0_RESULTS)/6_final.odb \
		PICTURE=$(CURDIR)/runs/top$(GRADE)_a0_route.png PICTURE_RESOLUTION=0.5

# CI: the lane through placement, held to its constraints, macros and grid
.PHONY: ci-flow
ci-flow: $(STAMPS)/are_lane/place.done
	$(call orfs,are_lane,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_placed

# CI: signoff's early checks, on the placed lane and the top's netlist
.PHONY: early
early: $(STAMPS)/are_lane/place.done $(STAMPS)/are_top/netlist.done
	$(SIGNOFF) run signoff/are_lane$(GRADE).toml --early $(LANE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/are_top$(GRADE).toml --early $(TOP_RESULTS)/1_2_yosys.v

# CI: the floorplan and scan targets, on every placed level
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top
check-floorplan: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(STAMPS)/are_lane/place.done
	$(call orfs,are_lane,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(LANE_RESULTS)/3_place.odb
check-floorplan-top: $(STAMPS)/are_top/place.done
	$(call orfs,are_top,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
		LANE_ODB=$(LANE_RESULTS)/6_final.odb

# what CI runs on every landing: release 1.0's checks, the 900 MHz grade's,
# and those of the clipped-group count (mk/eco_clip.mk)
.PHONY: test test-800mhz
test: test-800mhz test-900mhz test-clip
test-800mhz: bench ci-flow early check-floorplan-lane tip-gaps-bad-inputs scalar-equiv scalar-equiv-bad-inputs

# further stages, each in a file of its own
-include mk/*.mk

.PHONY: model
model:
	$(MAKE) -C murphi

.PHONY: bench
bench:
	$(SIGNOFF) run signoff/are_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/are_lane.bench
	$(SIGNOFF) run signoff/are_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/are_top.bench

# the whole sign-off, outside CI: every level rebuilt to GDS, A0 through its
# hold ECO and B0 on it, signoff's run of are_lane, are_top and are_top_b0,
# each recorded in runs/signoff.csv, then the project's own checks on both
# steppings. Three parts run side by side (the lane's sign-off beside the
# top's build, A0's beside the B0 ECO), each flow stage with its own eight
# threads and one make (-j1) of the flow, whose goals run in order; every
# part runs, and the target fails at the end if any part failed
FAILED := build/signoff/failed$(GRADE)
SIGNOFF_CORES := 6
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_CORES) --record
STA := sta -no_init -no_splash -threads 3 -exit
OPENROAD := openroad -no_init -no_splash -threads 3 -exit

# each of the project's own checks, shown failing on a bad input of its own
.PHONY: own-bad-inputs
own-bad-inputs: tip-gaps-bad-inputs scalar-equiv-bad-inputs
	scripts/flat_bad_inputs.sh

# the scalar unit's synthesized registers against the RTL, through the map of
# its one-hot state recoding; it stands in for signoff's rtl registers item
# (signoff/pending) and needs only the top's netlist, so CI runs it too
.PHONY: scalar-equiv scalar-equiv-bad-inputs
scalar-equiv: $(STAMPS)/are_top/netlist.done
	$(PYTHON_EXE) scripts/scalar_equiv.py --netlist $(TOP_RESULTS)/1_2_yosys.v --out build/scalar_equiv/base$(GRADE)

scalar-equiv-bad-inputs: $(STAMPS)/are_top/netlist.done
	$(PYTHON_EXE) tests/cases/scalar_equiv_bad.py --netlist $(TOP_RESULTS)/1_2_yosys.v --out build/scalar_equiv_bad$(GRADE)

# the check of gaps at short edges needs no layout of the design, so CI runs
# its bad inputs too
.PHONY: tip-gaps-bad-inputs
tip-gaps-bad-inputs:
	PYTHON_EXE=$(PYTHON_EXE) scripts/tip_gaps_bad_inputs.sh

# the own checks of one stepping: its name, results folder and SDC folder
define own_checks
	$(PYTHON_EXE) scripts/gatesim/scan_shift.py --lane $(LANE_RESULTS)/6_final.v --top $(2)/6_final.v$(if $(GRADE), --work build/gatesim/scan_shift_$(1)) \
	  || echo "scan_shift $(1)" >> $(FAILED)/own_$(1)
	$(PYTHON_EXE) scripts/gatesim/reset_x.py --lane $(LANE_RESULTS)/6_final.v --top $(2)/6_final.v$(if $(GRADE), --work build/gatesim/reset_x_$(1) --period $(CORE_PERIOD_NS)) \
	  || echo "reset_x $(1)" >> $(FAILED)/own_$(1)
	for mode in func shift; do for corner in slow fast; do \
	  sdc=$(3)/are_top.sdc; test $$mode = shift && sdc=$(3)/are_top_shift.sdc; \
	  FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb $(FLAT_GRADE)FLAT_SDC=$$sdc FLAT_OUT=build/flatsta/$(1) \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl \
	    || echo "flat_timing $(1) $$mode $$corner" >> $(FAILED)/own_$(1); \
	done; done
	for corner in slow fast; do \
	  FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb $(FLAT_GRADE)FLAT_SDC=$(3)/are_top.sdc FLAT_OUT=build/flatsta/$(1) \
	    FLAT_CORNER=$$corner $(STA) scripts/flat_clock.tcl || echo "flat_clock $(1) $$corner" >> $(FAILED)/own_$(1); \
	done
	FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb $(FLAT_GRADE)FLAT_OUT=build/flatsta/$(1) \
	  $(OPENROAD) scripts/flat_vt.tcl || echo "flat_vt $(1)" >> $(FAILED)/own_$(1)
	FLAT_TOP_RESULTS=$(2) FLAT_TOP_ODB=$(2)/6_final.odb $(FLAT_GRADE)FLAT_OUT=build/flatsta/$(1)$(if $(GRADE), FLAT_UTILIZATION_FROZEN=1) \
	  $(OPENROAD) scripts/flat_utilization.tcl || echo "flat_utilization $(1)" >> $(FAILED)/own_$(1)
	$(PYTHON_EXE) scripts/tip_gaps.py --gds $(2)/6_final.gds --out build/tip_gaps/$(1) --threads 4 \
	  || echo "tip_gaps $(1)" >> $(FAILED)/own_$(1)
	$(PYTHON_EXE) scripts/scalar_equiv.py --netlist $(2)/1_2_yosys.v --out build/scalar_equiv/$(1) \
	  || echo "scalar_equiv $(1)" >> $(FAILED)/own_$(1)
endef

.PHONY: signoff signoff-parts signoff-lane signoff-a0 signoff-b0 own-a0 own-b0
signoff:
	@rm -rf $(FAILED) && mkdir -p $(FAILED)
	$(MAKE) --no-print-directory -j3 signoff-parts
	@if ls $(FAILED)/* >/dev/null 2>&1; then echo "failed:"; cat $(FAILED)/*; exit 1; fi

signoff-parts: signoff-lane signoff-a0 signoff-b0 own-a0 own-b0

# the top's levels check reads the lane's whole run, so the lane comes first;
# it runs again only where the last one did not pass on the present content
# of every input that its report names (the bench's RTL among them)
lane_passed = $(PYTHON_EXE) -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
	sys.exit(not (report.get("verdict") == "PASS" and all(hashlib.sha256(open(name, "rb").read()).hexdigest() == digest \
	for name, digest in report["inputs"].items())))' build/signoff/are_lane$(GRADE)/report.json 2>/dev/null

signoff-lane: lane-final lane-abstract
	@mkdir -p $(FAILED)
	if $(lane_passed); then \
	  echo "are_lane$(GRADE): signoff's last run passed on these inputs"; \
	else \
	  $(SIGNOFF_RUN) signoff/are_lane$(GRADE).toml || echo "signoff are_lane" > $(FAILED)/signoff_lane; \
	fi

signoff-a0: signoff-lane top-eco power-sources
	$(SIGNOFF_RUN) signoff/are_top$(GRADE).toml || echo "signoff are_top" > $(FAILED)/signoff_a0

signoff-b0: signoff-lane b0-constraints top-b0 power-sources
	$(SIGNOFF_RUN) signoff/are_top_b0.toml || echo "signoff are_top_b0" > $(FAILED)/signoff_b0

# A0's own checks follow its sign-off, beside the B0 ECO and B0's sign-off
own-a0: lane-final top-eco signoff-a0
	@mkdir -p $(FAILED) && rm -f $(FAILED)/own_a0$(GRADE)
	$(call own_checks,a0$(GRADE),$(A0_RESULTS),$(CONSTRAINTS))

own-b0: lane-final top-b0 b0-constraints
	@mkdir -p $(FAILED) && rm -f $(FAILED)/own_b0
	$(call own_checks,b0,$(B0_RESULTS),$(B0_CONSTRAINTS))

# the 900 MHz speed grade (A0 only), from its own configurations, constraints
# and build folder: the lane to its views and signoff's run, the top through
# its hold ECO and signoff's run, then the project's own checks on the
# grade; every part runs, and the target fails at the end if any failed
.PHONY: signoff-900mhz signoff-grade signoff-grade-parts
signoff-900mhz:
	$(MAKE) --no-print-directory GRADE=_900mhz signoff-grade

signoff-grade:
	@test -n '$(GRADE)' || { echo "signoff-grade: no GRADE given"; exit 1; }
	$(PYTHON_EXE) scripts/grade_sdc.py --check
	@rm -rf $(FAILED) && mkdir -p $(FAILED)
	$(MAKE) --no-print-directory -j2 signoff-grade-parts
	@if ls $(FAILED)/* >/dev/null 2>&1; then echo "failed:"; cat $(FAILED)/*; exit 1; fi

signoff-grade-parts: signoff-lane signoff-a0 own-a0

# CI for the grade: its constraints against their generator, signoff's
# lock, design and bench checks on both grade levels, the grade's lane
# through placement held to its constraints, floorplan and scan targets, and
# signoff's early checks on both grade levels
.PHONY: test-900mhz bench-grade
test-900mhz:
	$(PYTHON_EXE) scripts/grade_sdc.py --check
	$(MAKE) --no-print-directory GRADE=_900mhz bench-grade ci-flow early check-floorplan-lane

bench-grade:
	$(SIGNOFF) run signoff/are_lane$(GRADE).toml --only lock,design,bench --out build/signoff/are_lane$(GRADE).bench
	$(SIGNOFF) run signoff/are_top$(GRADE).toml --only lock,design,bench --out build/signoff/are_top$(GRADE).bench
