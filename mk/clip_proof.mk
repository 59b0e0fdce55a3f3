# proof of the clipped-group count on the patched scalar unit (Specification,
# Clipped-group count), then its any_state task on a copy whose count wraps,
# which must fail on the saturation assertion
CLIP_PROOF := build/clip_proof
CLIP_PROOF_SBY := formal/clipped_count/clipped_count.sby

# clip-sources rather than its stamp, because this file is read before the
# one that sets CLIP_SRC. the work folders link rtl/ and formal/, so the .sby
# names no build path
.PHONY: clip-proof
clip-proof: clip-sources
	rm -rf $(CLIP_PROOF)
	mkdir -p $(CLIP_PROOF)/wrap/rtl
	ln -s $(CURDIR)/$(CLIP_SRC)/rtl $(CURDIR)/formal $(CLIP_PROOF)/
	cd $(CLIP_PROOF) && sby -j 2 --prefix sby -f $(CLIP_PROOF_SBY)

	cp $(CLIP_SRC)/rtl/*.sv $(CLIP_PROOF)/wrap/rtl/
	patch -s -F0 -p0 -d $(CLIP_PROOF)/wrap < formal/clipped_count/wrap.patch
	ln -s $(CURDIR)/formal $(CLIP_PROOF)/wrap/
	cd $(CLIP_PROOF)/wrap && ! sby --prefix sby -f $(CLIP_PROOF_SBY) any_state
	test -f $(CLIP_PROOF)/wrap/sby_any_state/FAIL
	grep 'failed assertion .*saturate' $(CLIP_PROOF)/wrap/sby_any_state/logfile.txt
