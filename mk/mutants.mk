# equivalence proofs of the mutants that signoff's mutation check leaves at
# are_top (Specification, Verification); each proof's .sby also runs one
# variant that must fail, and sby fails on any other verdict or a time-out
MUTANT_PROOFS := staging_group_reset issue_start_reset scalar_group_load sum_squares_inf
MUTANT_WORK ?= build/mutants

.PHONY: mutant-proofs $(MUTANT_PROOFS:%=mutant-proof-%)
mutant-proofs: $(MUTANT_PROOFS:%=mutant-proof-%)

# the lanes' part of the issue unit's proof, which times out undecided on
# out_data (Specification, Verification), so mutant-proofs leaves it out
MUTANT_OPEN_PROOFS := lane_idle_fields

.PHONY: $(MUTANT_OPEN_PROOFS:%=mutant-proof-%)

# formal/mutants/P-M.patch turns rtl/M.sv into the mutant M_mutant.sv, and
# P-broken-M.patch into the failing variant; the proof runs in the work
# folder, which links rtl/ and formal/, so the .sby names no build path
$(MUTANT_PROOFS:%=mutant-proof-%) $(MUTANT_OPEN_PROOFS:%=mutant-proof-%): mutant-proof-%:
	rm -rf $(MUTANT_WORK)/$*
	mkdir -p $(MUTANT_WORK)/$*/broken
	ln -s $(CURDIR)/rtl $(CURDIR)/formal $(MUTANT_WORK)/$*/
	set -e; for patch in $(wildcard formal/mutants/$*-*.patch); do \
	  name=$${patch#formal/mutants/$*-}; name=$${name%.patch}; folder=$(MUTANT_WORK)/$*; \
	  case $$name in broken-*) name=$${name#broken-}; folder=$$folder/broken;; esac; \
	  patch -s -F0 -o - rtl/$$name.sv $$patch > $$folder/$${name}_mutant.sv; \
	done
	cd $(MUTANT_WORK)/$* && sby -j 2 --prefix sby -f formal/mutants/$*.sby
