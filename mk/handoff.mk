# hand-off views of the top, a folder for each revision, from its final
# database; nothing here builds a flow stage, so the databases come first
HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 2
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_LANE ?= $(LANE_RESULTS)

# each revision's results folder (6_final.odb, .v and .gds), its lane's
# results folder (netlist, parasitics, abstract and timing views), the
# signoff configuration whose modes give its SDC views, the SDC of its timing
# models and of its lane's, and its flow configuration
HANDOFF_A0_RESULTS ?= $(A0_RESULTS)
HANDOFF_A0_LANE ?= $(HANDOFF_LANE)
HANDOFF_A0_SIGNOFF ?= signoff/are_top.toml
HANDOFF_A0_MODEL_SDC ?= constraints/are_top.sdc
HANDOFF_A0_LANE_SDC ?= constraints/are_lane.sdc
HANDOFF_A0_CONFIG ?= flow/are_top/config.mk
HANDOFF_B0_RESULTS ?= $(B0_RESULTS)
HANDOFF_B0_LANE ?= $(HANDOFF_LANE)
HANDOFF_B0_SIGNOFF ?= signoff/are_top_b0.toml
HANDOFF_B0_MODEL_SDC ?= $(B0_CONSTRAINTS)/are_top.sdc
HANDOFF_B0_LANE_SDC ?= constraints/are_lane.sdc
HANDOFF_B0_CONFIG ?= flow/are_top/config.mk

# the 900 MHz grade's A0, from its own build folder whatever GRADE is
HANDOFF_G900_RESULTS ?= build/flow_900mhz/results/asap7/are_top/a0
HANDOFF_G900_LANE ?= build/flow_900mhz/results/asap7/are_lane/base
HANDOFF_G900_SIGNOFF ?= signoff/are_top_900mhz.toml
HANDOFF_G900_MODEL_SDC ?= constraints/900mhz/are_top.sdc
HANDOFF_G900_LANE_SDC ?= constraints/900mhz/are_lane.sdc
HANDOFF_G900_CONFIG ?= flow/are_top_900mhz/config.mk

# the two revisions with the clipped-group count, from A0's build folder
HANDOFF_CLIP_RESULTS ?= $(CLIP_RESULTS)
HANDOFF_CLIP_LANE ?= $(HANDOFF_LANE)
HANDOFF_CLIP_SIGNOFF ?= signoff/are_top_clip.toml
HANDOFF_CLIP_MODEL_SDC ?= constraints/are_top.sdc
HANDOFF_CLIP_LANE_SDC ?= constraints/are_lane.sdc
HANDOFF_CLIP_CONFIG ?= flow/are_top/config.mk
HANDOFF_B0CLIP_RESULTS ?= $(B0_CLIP_RESULTS)
HANDOFF_B0CLIP_LANE ?= $(HANDOFF_LANE)
HANDOFF_B0CLIP_SIGNOFF ?= signoff/are_top_b0_clip.toml
HANDOFF_B0CLIP_MODEL_SDC ?= $(B0_CONSTRAINTS)/are_top.sdc
HANDOFF_B0CLIP_LANE_SDC ?= constraints/are_lane.sdc
HANDOFF_B0CLIP_CONFIG ?= flow/are_top/config.mk

HANDOFF_REVISIONS := A0 B0 G900 CLIP B0CLIP
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEW_SCRIPTS := flow/scripts/top_views_layout.tcl flow/scripts/top_views.tcl \
	flow/scripts/top_views_sdc.tcl flow/scripts/handoff_clock_tree.tcl flow/scripts/handoff_modes.py
HANDOFF_READ_SCRIPTS := flow/scripts/handoff_check_abstract.tcl flow/scripts/handoff_check_models.tcl \
	flow/scripts/handoff_clock_tree.tcl flow/scripts/handoff_check_parasitics.tcl flow/scripts/handoff_check_gds.py

# one openroad session in the revision's flow setting: revision, script,
# log name, and another view folder than the revision's if one is given. The
# top's configuration has no typical corner, so its libraries are named here
handoff_run = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(HANDOFF_$(1)_CONFIG) WORK_HOME=$(CURDIR)/$(HANDOFF_DIR)/work/$(1) \
	NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS='$(DONT_USE)' LANE_VIEWS=$(abspath $(HANDOFF_$(1)_LANE)) \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(LANE_VIEWS)/are_lane_typ.lib' \
	HANDOFF_ODB=$(abspath $(HANDOFF_$(1)_RESULTS))/6_final.odb \
	HANDOFF_MODEL_SDC=$(HANDOFF_$(1)_MODEL_SDC) HANDOFF_LANE_SDC=$(HANDOFF_$(1)_LANE_SDC) \
	HANDOFF_DIR=$(or $(4),$(CURDIR)/$(HANDOFF_DIR)/$(1)) \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

# one sta session that writes the clock tree paths into the top's model at
# one corner (revision, corner), measured flat on the views' netlists and
# parasitics
handoff_tree = { HANDOFF_CLOCK_TREE=write HANDOFF_LEVEL=are_top HANDOFF_CORNER=$(2) \
	HANDOFF_CLOCK_SDC=$(HANDOFF_$(1)_MODEL_SDC) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR)/$(1) \
	HANDOFF_CLOCK_MODEL=$(CURDIR)/$(HANDOFF_DIR)/$(1)/are_top_$(2).lib FLOW_HOME=$(FLOW_HOME) \
	$(HANDOFF_STA) flow/scripts/handoff_clock_tree.tcl > $(HANDOFF_DIR)/work/$(1)/tree_$(2).log 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)/work/$(1)/tree_$(2).log; test $$status = 0; }

define handoff_revision
# sources, and the files of each mode as signoff reads them; stamps and logs
# stay out of the view folder
$(HANDOFF_DIR)/work/$(1)/source.hash: FORCE
	@test -n '$$(HANDOFF_$(1)_RESULTS)' || { echo "handoff $(1): HANDOFF_$(1)_RESULTS names no results folder"; exit 1; }
	@test -n '$$(HANDOFF_$(1)_MODEL_SDC)' || { echo "handoff $(1): HANDOFF_$(1)_MODEL_SDC names no SDC"; exit 1; }
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)
	@$$(PYTHON_EXE) flow/scripts/handoff_modes.py $$(HANDOFF_$(1)_SIGNOFF) -D results=$$(HANDOFF_$(1)_RESULTS) > $$(@D)/modes.txt
	$$(call rehash,$$(addprefix $$(HANDOFF_$(1)_RESULTS)/,6_final.odb 6_final.v 6_final.gds) \
		$$(addprefix $$(HANDOFF_$(1)_LANE)/,are_lane.lef 6_final.v 6_final.spef $$(HANDOFF_CORNERS:%=are_lane_%.lib)) \
		$$(HANDOFF_$(1)_SIGNOFF) $$(HANDOFF_$(1)_MODEL_SDC) $$(HANDOFF_$(1)_LANE_SDC) $$(HANDOFF_$(1)_CONFIG) \
		$$$$(cut -d' ' -f2- $$(@D)/modes.txt) $$(sort $$(wildcard constraints/*.sdc constraints/*/*.sdc eco/*.sdc)) \
		$$(HANDOFF_VIEW_SCRIPTS),$$(abspath $$(HANDOFF_$(1)_RESULTS) $$(HANDOFF_$(1)_LANE)) $$(TOOLS))

# abstract and parasitics
$(HANDOFF_DIR)/work/$(1)/layout.done: $(HANDOFF_DIR)/work/$(1)/source.hash
	$$(call handoff_run,$(1),top_views_layout.tcl,layout)
	touch $$@

# timing models, one corner a session, each followed by a session that
# writes its clock tree paths as measured flat through the lanes
$(HANDOFF_DIR)/work/$(1)/models.done: $(HANDOFF_DIR)/work/$(1)/layout.done $(HANDOFF_DIR)/work/$(1)/copies.done
	$$(foreach corner,$$(HANDOFF_CORNERS),$$(call handoff_run,$(1),top_views.tcl,model_$$(corner)) CORNERS=$$(corner) && \
		$$(call handoff_tree,$(1),$$(corner)) &&) true
	touch $$@

# constraints of each mode, with every corner loaded
$(HANDOFF_DIR)/work/$(1)/sdc.done: $(HANDOFF_DIR)/work/$(1)/layout.done
	set -e; for mode in $$$$(cut -d' ' -f1 $$(@D)/modes.txt); do \
	  $$(call handoff_run,$(1),top_views_sdc.tcl,sdc_$$$$mode) CORNERS='$$(HANDOFF_CORNERS)' \
	    HANDOFF_MODE=$$$$mode HANDOFF_SDC="$$$$(sed -n "s/^$$$$mode //p" $$(@D)/modes.txt)"; \
	done
	touch $$@

# layout and netlists as built, and the lane's parasitics, whose single
# extraction serves every corner as the top's does
$(HANDOFF_DIR)/work/$(1)/copies.done: $(HANDOFF_DIR)/work/$(1)/source.hash
	cp $$(HANDOFF_$(1)_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(1)/are_top.gds
	cp $$(HANDOFF_$(1)_RESULTS)/6_final.v $(HANDOFF_DIR)/$(1)/are_top.v
	cp $$(HANDOFF_$(1)_LANE)/6_final.v $(HANDOFF_DIR)/$(1)/are_lane.v
	for corner in $$(HANDOFF_CORNERS); do cp $$(HANDOFF_$(1)_LANE)/6_final.spef $(HANDOFF_DIR)/$(1)/are_lane_$$$$corner.spef; done
	touch $$@

# every view read back; all reads run, and a failed one fails the target
$(HANDOFF_DIR)/work/$(1)/readback.done: $(addprefix $(HANDOFF_DIR)/work/$(1)/,layout.done models.done sdc.done copies.done) \
		$(HANDOFF_READ_SCRIPTS)
	@rm -f $$(@D)/readback.failed
	$$(call handoff_run,$(1),handoff_check_abstract.tcl,check_abstract) || echo abstract >> $$(@D)/readback.failed
	$$(call handoff_run,$(1),handoff_check_models.tcl,check_models) || echo models >> $$(@D)/readback.failed
	for corner in $$(HANDOFF_CORNERS); do \
	  $$(call handoff_run,$(1),handoff_check_parasitics.tcl,check_are_top_$$$$corner) \
	    HANDOFF_LEVEL=are_top CORNERS=$$$$corner HANDOFF_MODE=func || echo "are_top $$$$corner" >> $$(@D)/readback.failed; \
	  $$(call handoff_run,$(1),handoff_check_parasitics.tcl,check_are_lane_$$$$corner) \
	    HANDOFF_LEVEL=are_lane CORNERS=$$$$corner || echo "are_lane $$$$corner" >> $$(@D)/readback.failed; \
	done
	for mode in $$$$(cut -d' ' -f1 $$(@D)/modes.txt | grep -vx func); do \
	  $$(call handoff_run,$(1),handoff_check_parasitics.tcl,check_are_top_slow_$$$$mode) \
	    HANDOFF_LEVEL=are_top CORNERS=slow HANDOFF_MODE=$$$$mode || echo "are_top slow $$$$mode" >> $$(@D)/readback.failed; \
	done
	$$(PYTHON_EXE) flow/scripts/handoff_check_gds.py $(HANDOFF_DIR)/$(1)/are_top.gds $(HANDOFF_DIR)/$(1)/are_top.lef \
		> $$(@D)/check_gds.log 2>&1 || echo gds >> $$(@D)/readback.failed; cat $$(@D)/check_gds.log
	@if [ -s $$(@D)/readback.failed ]; then echo "handoff $(1), failed reads:"; cat $$(@D)/readback.failed; exit 1; fi
	touch $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/work/$(1)/readback.done
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: $(HANDOFF_REVISIONS:%=handoff-%)

# one read against A0's database and the views in HANDOFF_READ_DIR, with
# its settings on the command line
.PHONY: handoff-read
handoff-read:
	$(call handoff_run,A0,handoff_check_$(HANDOFF_READ).tcl,bad_$(HANDOFF_READ),$(abspath $(HANDOFF_READ_DIR)))

# every read, shown failing on bad inputs made from A0's views
.PHONY: handoff-bad-inputs
handoff-bad-inputs: $(HANDOFF_DIR)/work/A0/readback.done
	$(PYTHON_EXE) flow/scripts/handoff_bad_inputs.py $(HANDOFF_DIR)/A0 $(HANDOFF_DIR)/bad
