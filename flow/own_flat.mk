# SCAN FLUSH AND FLAT TIMING
# Both read netlists written from the databases. Each level's newest database
# is taken: the routed one when it exists, else the placed one.
FLAT_BUILD ?= build/flat
FLAT_THREADS ?= 2
FLAT_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
FLAT_ENGINE_ODB ?= $(firstword $(wildcard build/ltj_engine/final.odb) build/ltj_engine/placed.odb)
FLAT_TOP_ODB ?= $(firstword $(wildcard build/saltpan_ltj/final.odb) build/saltpan_ltj/placed.odb)
FLAT_ENGINE_NETLIST = $(FLAT_BUILD)/netlists/ltj_engine.v
FLAT_TOP_NETLIST = $(FLAT_BUILD)/netlists/saltpan_ltj.v

# Cell libraries of a corner ($(1) is SS or FF), as the platform lists them
FLAT_NLDM = $(FLAT_FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_CELL_LIBS = $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLAT_NLDM)/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
FLAT_SRAM_LIBS = $(addprefix $(FLAT_NLDM)/,fakeram_256x64.lib fakeram7_64x256.lib fakeram7_256x256.lib fakeram_256x128.lib)
FLAT_SRAM_MODELS = $(addprefix sim/models/,fakeram_256x64.sv fakeram7_64x256.sv fakeram7_256x256.sv fakeram_256x128.sv)

.PHONY: flat-netlists scan-flush-engine scan-flush-top scan-flush-selftest scan-flush-spares-selftest flat-timing \
  flat-timing-selftest

flat-netlists:
	@mkdir -p $(FLAT_BUILD)/netlists
	NETLIST_ODB=$(FLAT_ENGINE_ODB) NETLIST_OUT=$(FLAT_ENGINE_NETLIST) \
	  openroad -no_init -exit -threads 1 scripts/write_netlist.tcl > $(FLAT_BUILD)/netlists/ltj_engine.log 2>&1
	NETLIST_ODB=$(FLAT_TOP_ODB) NETLIST_OUT=$(FLAT_TOP_NETLIST) \
	  openroad -no_init -exit -threads 1 scripts/write_netlist.tcl > $(FLAT_BUILD)/netlists/saltpan_ltj.log 2>&1
	@echo "netlists: ltj_engine from $(FLAT_ENGINE_ODB), saltpan_ltj from $(FLAT_TOP_ODB)"

# SCAN FLUSH
# The cells are modelled from their Liberty functions, at the slow corner.
FLAT_SCAN = python3 scripts/scan_flush.py --threads $(FLAT_THREADS) \
  $(addprefix --liberty ,$(call FLAT_CELL_LIBS,SS)) $(addprefix --model ,$(FLAT_SRAM_MODELS))

scan-flush-engine: flat-netlists
	$(FLAT_SCAN) --top ltj_engine --netlist $(FLAT_ENGINE_NETLIST) --work $(FLAT_BUILD)/scan_engine

# The partitions are simulated from their own netlist inside the top.
scan-flush-top: flat-netlists
	$(FLAT_SCAN) --top saltpan_ltj --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_ENGINE_NETLIST) \
	  --work $(FLAT_BUILD)/scan_top

# Each case must fail, with its faults named and nothing else failing.
FLAT_SCAN_CASES = tests/cases/scan
FLAT_SELFTEST = $(FLAT_BUILD)/scan_selftest

# $(1) case, $(2) arguments, $(3) lines that must be printed, separated by ';', $(4) a line that must not be
define flat_must_fail
	@mkdir -p $(FLAT_SELFTEST)
	@$(FLAT_SCAN) $(2) --work $(FLAT_SELFTEST)/$(1) > $(FLAT_SELFTEST)/$(1).log 2>&1; status=$$?; \
	missing=""; lines="$(strip $(3))"; IFS=';'; for line in $$lines; do grep -q -F -- "$$line" $(FLAT_SELFTEST)/$(1).log || missing="$$missing [$$line]"; done; \
	unwanted="$(4)"; if [ -n "$$unwanted" ] && grep -q -F -- "$$unwanted" $(FLAT_SELFTEST)/$(1).log; then missing="$$missing [not: $$unwanted]"; fi; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	  grep -E "FAULT|FAIL" $(FLAT_SELFTEST)/$(1).log; echo "selftest $(1): fails as it must"; \
	else \
	  tail -20 $(FLAT_SELFTEST)/$(1).log; echo "selftest $(1): exit $$status, wrong lines:$$missing"; exit 1; \
	fi
endef

scan-flush-selftest: flat-netlists scan-flush-spares-selftest
	$(call flat_must_fail,no_chains,--top ltj_engine --netlist $(FLAT_SCAN_CASES)/no_chains.v,has no scan_in port,)
	$(call flat_must_fail,black_box,--top saltpan_ltj --netlist $(FLAT_TOP_NETLIST),is a black box,)
	$(call flat_must_fail,engine_faults,--top ltj_engine --netlist $(FLAT_ENGINE_NETLIST) \
	  --faults $(FLAT_SCAN_CASES)/engine_faults.txt,chain 0: FAULT broken;chain 1: FAULT;chain 2: FAULT the shifted,chain 3: FAULT)

# A chain through a spare that an ECO has connected, an unconnected cluster
# and a tied scan flop named outside the prefix. The case needs no build, so
# CI runs it.
scan-flush-spares-selftest: check-spare-cases
	$(call flat_must_fail,spare_misnamed,--top ltj_engine --netlist $(SPARE_CASES)/scan_misnamed.v,\
	  1 connected spares$(OWN_COMMA) 1 unconnected spare flops left out;FAULT 1 scan flops are on no chain$(OWN_COMMA) first ['idle_flop'],chain 0: FAULT)

# FLAT TIMING
# One sta session for each mode at the corner given. A level without a
# routed database gets parasitics estimated from its placement.
FLAT_CORNER ?= slow
FLAT_RC_CORNER = $(if $(filter fast,$(FLAT_CORNER)),FF,SS)
FLAT_LIBERTY = $(call FLAT_CELL_LIBS,$(FLAT_RC_CORNER)) $(FLAT_SRAM_LIBS)
FLAT_ENGINE_SPEF ?= $(if $(wildcard build/ltj_engine/final.odb),build/ltj_engine/final.spef)
FLAT_TOP_SPEF ?= $(if $(wildcard build/saltpan_ltj/final.odb),build/saltpan_ltj/final.spef)
FLAT_CLOCK_TREE ?= $(if $(wildcard build/saltpan_ltj/final.odb),1,0)
FLAT_TIMING = $(FLAT_BUILD)/timing/$(FLAT_CORNER)

# Sets engine_spef, top_spef and parasitics in the recipe's shell
define flat_parasitics
	engine_spef="$(FLAT_ENGINE_SPEF)"; top_spef="$(FLAT_TOP_SPEF)"; \
	if [ -z "$$engine_spef" ]; then \
	  engine_spef=$(FLAT_TIMING)/ltj_engine_estimated.spef; parasitics="ltj_engine estimated from placement"; \
	  SPEF_LIBERTY="$(FLAT_LIBERTY)" SPEF_ODB=$(FLAT_ENGINE_ODB) SPEF_OUT=$$engine_spef FLOW_HOME=$(FLAT_FLOW_HOME) \
	    openroad -no_init -exit -threads $(FLAT_THREADS) scripts/estimate_spef.tcl > $(FLAT_TIMING)/ltj_engine_spef.log 2>&1 \
	    || { tail $(FLAT_TIMING)/ltj_engine_spef.log; exit 1; }; \
	else parasitics="ltj_engine extracted ($$engine_spef)"; fi; \
	if [ -z "$$top_spef" ]; then \
	  top_spef=$(FLAT_TIMING)/saltpan_ltj_estimated.spef; parasitics="$$parasitics, saltpan_ltj estimated from placement"; \
	  SPEF_LIBERTY="$(FLAT_LIBERTY)" SPEF_ODB=$(FLAT_TOP_ODB) SPEF_OUT=$$top_spef FLOW_HOME=$(FLAT_FLOW_HOME) \
	    openroad -no_init -exit -threads $(FLAT_THREADS) scripts/estimate_spef.tcl > $(FLAT_TIMING)/saltpan_ltj_spef.log 2>&1 \
	    || { tail $(FLAT_TIMING)/saltpan_ltj_spef.log; exit 1; }; \
	else parasitics="$$parasitics, saltpan_ltj extracted ($$top_spef)"; fi
endef

# $(1) mode, $(2) SDC, $(3) session name, $(4) other settings; sets result
define flat_session
	FLAT_CORNER=$(FLAT_CORNER) FLAT_MODE=$(1) FLAT_LIBERTY="$(FLAT_LIBERTY)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_TOP_SPEF=$$top_spef FLAT_ENGINE_SPEF=$$engine_spef FLAT_PARASITICS="$$parasitics" \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_SDC=$(2) FLAT_REPORTS=$(FLAT_TIMING)/$(3) $(4) \
	  sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_TIMING)/$(3).log 2>&1; \
	result=$$?; grep "^flat timing:" $(FLAT_TIMING)/$(3).log || tail -5 $(FLAT_TIMING)/$(3).log; \
	grep -q "^flat timing: PASS" $(FLAT_TIMING)/$(3).log || result=1
endef

flat-timing: flat-netlists
	@test "$(FLAT_CORNER)" = slow || test "$(FLAT_CORNER)" = fast || { echo "flat timing: FLAT_CORNER must be slow or fast"; exit 1; }
	@mkdir -p $(FLAT_TIMING)
	@$(flat_parasitics); \
	status=0; \
	for mode in func shift; do \
	  $(call flat_session,$$mode,constraints/saltpan_ltj.$$mode.sdc,$$mode); \
	  test $$result -eq 0 || status=1; \
	done; \
	echo "flat timing: databases $(FLAT_ENGINE_ODB) and $(FLAT_TOP_ODB)"; exit $$status

# Each case must fail with the line named.
FLAT_TIMING_CASES = tests/cases/flat

flat-timing-selftest: flat-netlists
	@mkdir -p $(FLAT_TIMING)
	@$(flat_parasitics); \
	status=0; \
	$(call flat_session,func,constraints/saltpan_ltj.func.sdc,selftest_unreadable,FLAT_ENGINE_SPEF=$(FLAT_TIMING_CASES)/truncated.spef); \
	if [ $$result -ne 0 ] && grep -q "FAIL, read_spef" $(FLAT_TIMING)/selftest_unreadable.log; then \
	  echo "selftest unreadable: fails as it must"; else echo "selftest unreadable: did not fail on read_spef"; status=1; fi; \
	$(call flat_session,func,constraints/saltpan_ltj.func.sdc,selftest_unannotated,FLAT_TOP_SPEF=$(FLAT_TIMING_CASES)/one_net.spef); \
	if [ $$result -ne 0 ] && grep -q "loaded nets have no parasitics" $(FLAT_TIMING)/selftest_unannotated.log; then \
	  echo "selftest unannotated: fails as it must"; else echo "selftest unannotated: did not fail on missing parasitics"; status=1; fi; \
	$(call flat_session,func,$(FLAT_TIMING_CASES)/tight.sdc,selftest_violation); \
	if [ $$result -ne 0 ] && grep -q "FAIL, violations" $(FLAT_TIMING)/selftest_violation.log; then \
	  echo "selftest violation: fails as it must"; else echo "selftest violation: did not fail on its violations"; status=1; fi; \
	exit $$status
