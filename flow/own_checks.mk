# OWN CHECKS
# Targets that signoff does not measure: clock insertion and skew across both
# levels, tap spread, SLVT share, hold-buffer area and the metal revision that
# the top's layout encodes. Each corner is judged
# in a session of its own. A level's SPEF from sign-off is read when it
# exists, else parasitics are estimated from placement, and the output says
# which.

OWN_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
OWN_THREADS ?= 2
OWN_WORK = build/own_checks
OWN_ENGINE_ODB ?= build/ltj_engine/final.odb
OWN_TOP_ODB ?= build/saltpan_ltj/final.odb
OWN_ENGINE_VIEWS ?= $(ENGINE_VIEWS)
OWN_SPEF_NAME = $(if $(filter slow,$(1)),SS,FF)
OWN_ENGINE_SIGNOFF ?= build/signoff/ltj_engine
OWN_TOP_SIGNOFF ?= build/signoff/saltpan_ltj
OWN_ENGINE_SPEF = $(wildcard $(OWN_ENGINE_SIGNOFF)/parasitics/$(call OWN_SPEF_NAME,$(1)).spef)
OWN_TOP_SPEF = $(wildcard $(OWN_TOP_SIGNOFF)/parasitics/$(call OWN_SPEF_NAME,$(1)).spef)
OWN_CLOCK = FLOW_HOME=$(OWN_FLOW_HOME) python3 scripts/check_clock_tree.py --threads $(OWN_THREADS)
OWN_MIX = openroad -python -exit scripts/check_cell_mix.py
OWN_REVISION = openroad -python -exit scripts/check_metal_revision.py
METAL_REVISION ?= 0

.PHONY: own-checks own-checks-engine own-checks-top own-checks-selftest

own-checks: own-checks-engine own-checks-top

# Every check runs, and the target fails after them if one failed.
own-checks-engine:
	@mkdir -p $(OWN_WORK)
	@status=0; \
	for corner in slow fast; do \
	  spef=$$(test $$corner = slow && echo "$(call OWN_ENGINE_SPEF,slow)" || echo "$(call OWN_ENGINE_SPEF,fast)"); \
	  $(OWN_CLOCK) --corner $$corner --engine $(OWN_ENGINE_ODB) --engine-spef "$$spef" --work $(OWN_WORK)/engine || status=1; \
	done; \
	$(OWN_MIX) $(OWN_ENGINE_ODB) || status=1; \
	exit $$status

own-checks-top:
	@mkdir -p $(OWN_WORK)
	@status=0; \
	for corner in slow fast; do \
	  engine_spef=$$(test $$corner = slow && echo "$(call OWN_ENGINE_SPEF,slow)" || echo "$(call OWN_ENGINE_SPEF,fast)"); \
	  top_spef=$$(test $$corner = slow && echo "$(call OWN_TOP_SPEF,slow)" || echo "$(call OWN_TOP_SPEF,fast)"); \
	  $(OWN_CLOCK) --corner $$corner --engine $(OWN_ENGINE_ODB) --engine-spef "$$engine_spef" \
	    --top $(OWN_TOP_ODB) --top-spef "$$top_spef" --engine-lib $(OWN_ENGINE_VIEWS)/ltj_engine_$$corner.lib \
	    --work $(OWN_WORK)/top || status=1; \
	done; \
	$(OWN_MIX) $(OWN_TOP_ODB) --partition $(OWN_ENGINE_ODB) || status=1; \
	$(OWN_REVISION) $(OWN_TOP_ODB) --expect $(METAL_REVISION) || status=1; \
	exit $$status

# SELF-TEST
# Each check runs on a bad case and must exit nonzero with the named misses.
OWN_CASES = tests/cases/own_checks
OWN_LEF = $(OWN_FLOW_HOME)/platforms/asap7/lef
OWN_CASE_LEFS = --lef $(OWN_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,--lef $(OWN_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --lef $(OWN_CASES)/stand_in_engine.lef
OWN_SELFTEST = $(OWN_WORK)/selftest
OWN_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py
OWN_FLOORPLAN_LEFS = $(OWN_CASE_LEFS) --lef $(OWN_CASES)/stand_in_ram.lef
OWN_COMMA := ,

# $(1) case, $(2) command, $(3) lines that must be printed, separated by ';'
# (a line may begin on a continuation line)
define own_must_fail
	@mkdir -p $(OWN_SELFTEST)
	@$(2) > $(OWN_SELFTEST)/$(1).log 2>&1; status=$$?; \
	missing=""; \
	misses="$(strip $(3))"; IFS=';'; for miss in $$misses; do miss="$${miss#"$${miss%%[! ]*}"}"; \
	  grep -q -F -- "$$miss" $(OWN_SELFTEST)/$(1).log || missing="$$missing [$$miss]"; done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	  echo "selftest $(1): fails as it must"; \
	else \
	  tail -20 $(OWN_SELFTEST)/$(1).log; \
	  echo "selftest $(1): exit $$status, not printed:$$missing"; exit 1; \
	fi
endef

# Spare cases, written by tests/cases/spares/make_cases.py. The committed
# files must be what the script writes.
SPARE_CASES = tests/cases/spares
SPARE_TOP_LEFS = --lef $(OWN_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,--lef $(OWN_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --lef $(SPARE_CASES)/stand_in_partition.lef

.PHONY: spare-cases check-spare-cases

spare-cases:
	python3 $(SPARE_CASES)/make_cases.py --out $(SPARE_CASES)

check-spare-cases:
	rm -rf $(OWN_SELFTEST)/spare_cases && mkdir -p $(OWN_SELFTEST)/spare_cases
	python3 $(SPARE_CASES)/make_cases.py --out $(OWN_SELFTEST)/spare_cases
	diff -r -x make_cases.py $(SPARE_CASES) $(OWN_SELFTEST)/spare_cases

own-checks-selftest: check-spare-cases
	$(call own_must_fail,clock_late_tree,$(OWN_CLOCK) --corner slow --engine $(OWN_CASES)/late_tree.def \
	  --engine-sdc $(OWN_CASES)/late_tree.sdc $(OWN_CASE_LEFS) --work $(OWN_SELFTEST)/clock_late_tree,\
	  FAIL partition clk insertion;FAIL partition clk skew)
	$(call own_must_fail,clock_taps_slow,$(OWN_CLOCK) --corner slow --engine $(OWN_CASES)/small_engine.def \
	  --engine-sdc $(OWN_CASES)/small_engine.sdc --top $(OWN_CASES)/top_taps.def --top-sdc $(OWN_CASES)/top_taps.sdc \
	  --engine-lib $(OWN_CASES)/stand_in_engine.lib $(OWN_CASE_LEFS) --work $(OWN_SELFTEST)/clock_taps_slow,\
	  FAIL tap arrival spread;FAIL clk skew$(OWN_COMMA) both levels;FAIL clk and ctrl_clk together)
	$(call own_must_fail,clock_taps_fast,$(OWN_CLOCK) --corner fast --engine $(OWN_CASES)/small_engine.def \
	  --engine-sdc $(OWN_CASES)/small_engine.sdc --top $(OWN_CASES)/top_taps.def --top-sdc $(OWN_CASES)/top_taps.sdc \
	  --engine-lib $(OWN_CASES)/stand_in_engine.lib $(OWN_CASE_LEFS) --work $(OWN_SELFTEST)/clock_taps_fast,\
	  FAIL tap arrival spread)
	$(call own_must_fail,clock_no_taps,$(OWN_CLOCK) --corner slow --engine $(OWN_CASES)/small_engine.def \
	  --engine-sdc $(OWN_CASES)/small_engine.sdc --top $(OWN_CASES)/small_engine.def --top-sdc $(OWN_CASES)/small_engine.sdc \
	  --engine-lib $(OWN_CASES)/stand_in_engine.lib $(OWN_CASE_LEFS) --work $(OWN_SELFTEST)/clock_no_taps,\
	  CLOCK TREE FAIL: the check could not run: no ltj_engine clk pin)
	$(call own_must_fail,clock_missing_database,$(OWN_CLOCK) --corner slow --engine $(OWN_CASES)/absent.odb \
	  --work $(OWN_SELFTEST)/clock_missing_database,\
	  CLOCK TREE FAIL: the check could not run: missing database)
	$(call own_must_fail,cell_mix_slvt_heavy,$(OWN_MIX) $(OWN_CASES)/slvt_heavy.def $(OWN_CASE_LEFS),\
	  FAIL SLVT share;FAIL hold buffers)
	$(call own_must_fail,cell_mix_missing_partition,$(OWN_MIX) $(OWN_CASES)/top_taps.def \
	  --partition $(OWN_CASES)/absent.odb $(OWN_CASE_LEFS),\
	  CELL MIX FAIL: the check could not run: missing database)
	$(call own_must_fail,floorplan_keepout,$(OWN_FLOORPLAN) saltpan_ltj $(OWN_CASES)/keepout_top.def \
	  flow/saltpan_ltj/config.mk --final -v $(OWN_FLOORPLAN_LEFS),\
	  pass placement blockage covers the thermal-sensor keep-out;pass routing blockages over the keep-out;\
	  FAIL 1 instances inside the keep-out;FAIL 4 routed signal shapes below M8 inside the keep-out;\
	  FAIL 2 special signal shapes below M8 inside the keep-out;\
	  FAIL west channel 15.000 um wide;pass east channel 12.000 um wide;FAIL east channel plain)
	$(call own_must_fail,floorplan_outline_final,$(OWN_FLOORPLAN) ltj_engine $(OWN_CASES)/outline_engine.def \
	  flow/ltj_engine/config.mk --final $(OWN_FLOORPLAN_LEFS),\
	  FAIL outline 19.980 x 19.980 um;FAIL utilization 50.57% on the final layout)
	$(call own_must_fail,floorplan_outline_placed,$(OWN_FLOORPLAN) ltj_engine $(OWN_CASES)/outline_engine.def \
	  flow/ltj_engine/config.mk -v $(OWN_FLOORPLAN_LEFS),\
	  FAIL outline 19.980 x 19.980 um;pass utilization 50.57% on the placed layout)
	$(call own_must_fail,floorplan_missing_database,$(OWN_FLOORPLAN) saltpan_ltj $(OWN_CASES)/absent.odb \
	  flow/saltpan_ltj/config.mk --final,\
	  FLOORPLAN FAIL: the check could not run: missing database)
	$(call own_must_fail,metal_revision_pair_removed,$(OWN_REVISION) $(OWN_CASES)/metal_revision_pair_removed.def \
	  --expect 0x21 $(OWN_CASE_LEFS),\
	  FAIL pair 5: TIEHI missing;FAIL pair 5: TIELO missing;FAIL metal revision unreadable: 1 of 8 bits unknown)
	$(call own_must_fail,metal_revision_value,$(OWN_REVISION) $(OWN_CASES)/metal_revision_21.def \
	  --expect 0 $(OWN_CASE_LEFS),\
	  pass 8 tie pairs$(OWN_COMMA) each side by side;FAIL metal revision 0x21$(OWN_COMMA) expected 0x00)
	$(call own_must_fail,metal_revision_missing_database,$(OWN_REVISION) $(OWN_CASES)/absent.odb --expect 0,\
	  METAL REVISION FAIL: the check could not run: missing database)
	$(call own_must_fail,floorplan_spare_misnamed,$(OWN_FLOORPLAN) ltj_engine $(SPARE_CASES)/engine_misnamed.def \
	  flow/ltj_engine/config.mk -v $(OWN_FLOORPLAN_LEFS),\
	  9 unconnected spare flip-flops left out;FAIL chains hold 2 of 3 flip-flops;\
	  pass 9 spare clusters$(OWN_COMMA) at least 9;pass 0 of 8 grid points;pass largest distance 15.00 um)
	$(call own_must_fail,floorplan_spare_removed,$(OWN_FLOORPLAN) ltj_engine $(SPARE_CASES)/engine_removed.def \
	  flow/ltj_engine/config.mk -v $(OWN_FLOORPLAN_LEFS),\
	  pass chains hold 2 of 2 flip-flops;FAIL 8 spare clusters$(OWN_COMMA) at least 9;\
	  FAIL 1 of 8 grid points on the region's rows without their cluster (first: ['spare_x2_y1']);\
	  FAIL 1 spare clusters without one cell of each of the 10 kinds;FAIL 1 spare clusters in a macro halo;\
	  FAIL largest distance 21.66 um)
	$(call own_must_fail,floorplan_spare_top,$(OWN_FLOORPLAN) saltpan_ltj $(SPARE_CASES)/top_misplaced.def \
	  flow/saltpan_ltj/config.mk -v $(SPARE_TOP_LEFS),\
	  pass 0 spare clusters in a macro halo;FAIL 1 spare clusters in the keep-out;\
	  FAIL 1 spare clusters in a horizontal channel)
	$(call own_must_fail,clock_spare_misnamed,$(OWN_CLOCK) --corner slow --engine $(SPARE_CASES)/clock_misnamed.def \
	  --engine-sdc $(OWN_CASES)/small_engine.sdc $(OWN_CASE_LEFS) --work $(OWN_SELFTEST)/clock_spare_misnamed,\
	  1 unconnected spare clock pins left out;FAIL partition: 1 clock pins reached by no clock (first idle_flop/CLK))
	@echo "OWN CHECKS SELFTEST PASS: every check failed on its bad case"
