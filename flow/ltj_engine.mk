# JOIN ENGINE PARTITION
# A stage runs only when the hash of its inputs differs from the one stored
# beside its result, so file dates never matter. The inputs of a stage are its
# own files, its part of config.mk (from its heading to the next stage's;
# everything above FLOORPLAN belongs to synthesis), the tool's version and the
# stored hash of the stage before.
include flow/common/asap7.mk

ENGINE_BUILD = build/ltj_engine
ENGINE_CONFIG = flow/ltj_engine/config.mk
ENGINE_CORES ?= 4
ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/ltj_engine/base
ENGINE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ENGINE_CONFIG)) WORK_HOME=$(abspath $(ENGINE_BUILD)) \
  NUM_CORES=$(ENGINE_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# SYNTHESIS
ENGINE_HASH_synth = { yosys -V; \
  cat $(sort $(wildcard rtl/engine/*.sv)) rtl/common/ltj_clock_gate.sv rtl/common/ltj_trie_bank.sv \
    rtl/common/ltj_stack_ram.sv constraints/ltj_engine.func.sdc flow/common/asap7.mk flow/common/check_sdc.tcl; \
  sed '/^\# FLOORPLAN$$/,$$d' $(ENGINE_CONFIG); } | sha256sum
ENGINE_RUN_synth = rm -f $(ENGINE_RESULTS)/clock_period.txt && \
  $(ENGINE_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
  cp $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_BUILD)/synth.v && \
  cp $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_BUILD)/synth.odb

# FLOORPLAN
ENGINE_HASH_floorplan = { openroad -version; \
  cat $(ENGINE_BUILD)/synth.done flow/ltj_engine/floorplan.tcl flow/ltj_engine/macros.tcl \
    flow/ltj_engine/pdn.tcl flow/common/scan_swap.tcl flow/common/check_supplies.tcl; \
  sed -n '/^\# FLOORPLAN$$/,/^\# PLACEMENT$$/p' $(ENGINE_CONFIG); } | sha256sum
ENGINE_RUN_floorplan = $(ENGINE_ORFS) do-floorplan && \
  cp $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_BUILD)/floorplan.odb

# PLACEMENT
ENGINE_HASH_place = { openroad -version; \
  cat $(ENGINE_BUILD)/floorplan.done flow/ltj_engine/report_place.tcl \
    flow/common/scan_stitch.tcl flow/common/check_placed.tcl \
    flow/common/spares.tcl flow/common/spares_fix.tcl flow/common/spares_list.tcl; \
  sed -n '/^\# PLACEMENT$$/,$$p' $(ENGINE_CONFIG); } | sha256sum
ENGINE_RUN_place = $(ENGINE_ORFS) do-place && \
  cp $(ENGINE_RESULTS)/3_place.odb $(ENGINE_BUILD)/placed.odb && \
  ENGINE_REPORTS=$(abspath $(ENGINE_BUILD)) $(ENGINE_ORFS) run RUN_SCRIPT=$(abspath flow/ltj_engine/report_place.tcl)

# Stages after placement read route.mk, which includes config.mk and adds
# their own settings, so the hashes of the stages above do not change.
ENGINE_ROUTE_CONFIG = flow/ltj_engine/route.mk
ENGINE_ORFS_ROUTE = ENGINE_REPORTS=$(abspath $(ENGINE_BUILD)) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ENGINE_ROUTE_CONFIG)) WORK_HOME=$(abspath $(ENGINE_BUILD)) \
  NUM_CORES=$(ENGINE_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# CLOCK TREE
ENGINE_HASH_cts = { openroad -version; \
  cat $(ENGINE_BUILD)/place.done flow/ltj_engine/cts_pre.tcl flow/ltj_engine/cts_post.tcl \
    flow/ltj_engine/clock_gates.tcl flow/ltj_engine/report_stage.tcl; \
  sed '/^\# ROUTING$$/,$$d' $(ENGINE_ROUTE_CONFIG); } | sha256sum
ENGINE_RUN_cts = $(ENGINE_ORFS_ROUTE) do-cts && \
  cp $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_BUILD)/cts.odb

# GLOBAL ROUTE
ENGINE_HASH_grt = { openroad -version; \
  cat $(ENGINE_BUILD)/cts.done flow/ltj_engine/grt_post.tcl flow/common/spares_check.tcl flow/common/spares_list.tcl; \
  sed -n '/^\# ROUTING$$/,/^\# FINISHING$$/p' $(ENGINE_ROUTE_CONFIG); } | sha256sum
ENGINE_RUN_grt = $(ENGINE_ORFS_ROUTE) do-grt

# DETAILED ROUTE
ENGINE_HASH_route = { openroad -version; cat $(ENGINE_BUILD)/grt.done; } | sha256sum
ENGINE_RUN_route = $(ENGINE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
  cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_BUILD)/routed.odb

# FINISHING
ENGINE_HASH_final = { openroad -version; klayout -v; \
  cat $(ENGINE_BUILD)/route.done flow/common/spares_check.tcl flow/common/spares_list.tcl; \
  sed -n '/^\# FINISHING$$/,$$p' $(ENGINE_ROUTE_CONFIG); } | sha256sum
ENGINE_RUN_final = $(ENGINE_ORFS_ROUTE) do-finish do-gds && \
  for kind in odb gds spef v sdc; do cp $(ENGINE_RESULTS)/6_final.$$kind $(ENGINE_BUILD)/6_final.$$kind || exit 1; \
    ln -sf 6_final.$$kind $(ENGINE_BUILD)/final.$$kind; done

# ECO
# Judged on the base run's extracted parasitics and made on its routed
# database, as a variant of its own: only the nets on changed cells are
# routed again. The variant's final files then stand as the partition's.
ENGINE_ECO = $(ENGINE_BUILD)/results/asap7/ltj_engine/eco
ENGINE_ORFS_ECO = $(subst $(abspath $(ENGINE_ROUTE_CONFIG)),$(abspath flow/ltj_engine/eco.mk),$(ENGINE_ORFS_ROUTE)) \
  FLOW_VARIANT=eco
ENGINE_HASH_eco = { openroad -version; klayout -v; \
  cat $(ENGINE_BUILD)/final.done flow/common/eco_routed.tcl flow/ltj_engine/eco.mk; } | sha256sum
ENGINE_RUN_eco = rm -rf $(ENGINE_ECO) && mkdir -p $(ENGINE_ECO) && \
  cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_ECO)/eco_in.odb && \
  cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO)/eco_in.sdc && \
  ECO_SPEF=$(abspath $(ENGINE_RESULTS)/6_final.spef) $(ENGINE_ORFS_ECO) run \
    RUN_SCRIPT=$(abspath flow/common/eco_routed.tcl) && \
  if [ -f $(ENGINE_ECO)/eco_empty ]; then \
    echo "eco: nothing to mend, the base run's final files stand"; \
  else \
    $(ENGINE_ORFS_ECO) do-finish do-gds && \
    for kind in odb gds spef v sdc; do cp $(ENGINE_ECO)/6_final.$$kind $(ENGINE_BUILD)/6_final.$$kind || exit 1; \
      ln -sf 6_final.$$kind $(ENGINE_BUILD)/final.$$kind; done; \
  fi

# Runs stage $(1) when its hash differs from the stored one
define engine_stage
	@mkdir -p $(ENGINE_BUILD)
	@$(ENGINE_HASH_$(1)) > $(ENGINE_BUILD)/$(1).want
	@if cmp -s $(ENGINE_BUILD)/$(1).want $(ENGINE_BUILD)/$(1).done; then \
	  echo "ltj_engine $(1): inputs unchanged"; \
	else \
	  rm -f $(ENGINE_BUILD)/$(1).done; \
	  echo "ltj_engine $(1): running, log in $(ENGINE_BUILD)/$(1).log"; \
	  ( $(ENGINE_RUN_$(1)) ) > $(ENGINE_BUILD)/$(1).log 2>&1 || { tail -30 $(ENGINE_BUILD)/$(1).log; exit 1; }; \
	  mv $(ENGINE_BUILD)/$(1).want $(ENGINE_BUILD)/$(1).done; \
	  echo "ltj_engine $(1): done"; \
	fi
endef

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final engine-eco engine-clean

engine-synth:
	$(call engine_stage,synth)

engine-floorplan: engine-synth
	$(call engine_stage,floorplan)

engine-place: engine-floorplan
	$(call engine_stage,place)

engine-cts: engine-place
	$(call engine_stage,cts)

engine-grt: engine-cts
	$(call engine_stage,grt)

engine-route: engine-grt
	$(call engine_stage,route)

engine-final: engine-route
	$(call engine_stage,final)

engine-eco: engine-final
	$(call engine_stage,eco)

engine-clean:
	rm -rf $(ENGINE_BUILD)/*
