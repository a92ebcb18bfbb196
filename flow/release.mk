# SIGN-OFF OF BOTH LEVELS AND THE HAND-OFF VIEWS
# make signoff builds the partition to its ECO'd GDS, runs sign-off on it,
# writes its views (one corner a session), builds the top to GDS, runs
# sign-off on the top, then the project's own scripts: own checks, scan
# flush of both levels, the H-tree report and flat timing at both corners.
# Every step runs even when one before it failed; the target fails at the
# end if any did, and build/signoff/summary.txt lists each step's result.
RELEASE_THREADS ?= 8
SIGNOFF_SUMMARY = build/signoff/summary.txt

.PHONY: signoff signoff-engine signoff-top handoff

# $(1) step name, $(2) command
define release_step
	@mkdir -p build/signoff
	@echo "== $(1)"; if $(2); then echo "PASS $(1)" >> $(SIGNOFF_SUMMARY); else echo "FAIL $(1)" >> $(SIGNOFF_SUMMARY); fi
endef

signoff-engine:
	$(MAKE) engine-eco ENGINE_CORES=$(RELEASE_THREADS)
	signoff run signoff/ltj_engine.toml -j $(RELEASE_THREADS) --out build/signoff/ltj_engine

signoff-top:
	$(MAKE) top-engine-views NUM_CORES=$(RELEASE_THREADS)
	$(MAKE) top-final NUM_CORES=$(RELEASE_THREADS)
	signoff run signoff/saltpan_ltj.toml -j $(RELEASE_THREADS) --out build/signoff/saltpan_ltj

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_SUMMARY)
	$(call release_step,ltj_engine,$(MAKE) signoff-engine)
	$(call release_step,saltpan_ltj,$(MAKE) signoff-top)
	$(call release_step,own-checks,$(MAKE) own-checks)
	$(call release_step,htree-report,$(MAKE) top-htree-report)
	$(call release_step,scan-flush-engine,$(MAKE) scan-flush-engine)
	$(call release_step,scan-flush-top,$(MAKE) scan-flush-top)
	$(call release_step,flat-timing-slow,$(MAKE) flat-timing FLAT_CORNER=slow)
	$(call release_step,flat-timing-fast,$(MAKE) flat-timing FLAT_CORNER=fast)
	$(call release_step,handoff,$(MAKE) handoff)
	@cat $(SIGNOFF_SUMMARY); ! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# Views that chip integration takes, copied to build/handoff. The partition's
# Liberty views and abstract are those the top was built and signed off with.
HANDOFF = build/handoff
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ltj_engine $(HANDOFF)/saltpan_ltj
	for kind in gds v spef sdc; do cp build/ltj_engine/final.$$kind $(HANDOFF)/ltj_engine/ltj_engine.$$kind || exit 1; done
	cp $(ENGINE_VIEWS)/ltj_engine.lef $(ENGINE_VIEWS)/ltj_engine_slow.lib $(ENGINE_VIEWS)/ltj_engine_typical.lib \
	  $(ENGINE_VIEWS)/ltj_engine_fast.lib $(HANDOFF)/ltj_engine/
	for kind in gds v spef sdc; do cp build/saltpan_ltj/results/6_final.$$kind $(HANDOFF)/saltpan_ltj/saltpan_ltj.$$kind || exit 1; done
	cp constraints/saltpan_ltj.func.sdc constraints/saltpan_ltj.shift.sdc constraints/ltj_engine.func.sdc \
	  constraints/ltj_engine.shift.sdc $(HANDOFF)/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF)"
