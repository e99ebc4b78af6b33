# ==========================================================================
# eco.mk: release 1.3 snapshot clear in metal on the 1.20 GHz top
# ==========================================================================

# Read with GRADE=1200 alone. The change's RTL, bench, model and constraint
# patches apply to a copy of the grade's sources, after the grade's own.
ECO13     := $(BUILD)/opn_top_1200_eco
ECO13_SRC := $(ECO13)/src

ECO13_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco_1200/*.patch))
ECO13_COPIED  := rtl tb model sim constraints

ECO13_RTL := $(ECO13_SRC)/rtl/opn_pkg.sv \
  $(addprefix $(ECO13_SRC)/,$(filter-out rtl/opn_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO13_SDC       := $(ECO13_SRC)/constraints/opn_top_1200.func.sdc
ECO13_SHIFT_SDC := $(ECO13_SRC)/constraints/opn_top_1200.shift.sdc

.PHONY: eco13-sources eco13-synth eco13-final eco13-signoff eco13-checks eco13-checks-faults eco13-mutants

eco13-sources: $(ECO13_SRC)/applied

eco13-synth:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(ECO13)/synth.v

eco13-final:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(ECO13)/final.gds

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

ECO13_SOURCE_FILES = $(ECO13_PATCHES) $(sort $(shell find $(ECO13_COPIED) -type f))

$(ECO13)/sources.sum: FORCE
	$(call update_sum,$@,$(ECO13_SOURCE_FILES))

$(ECO13_SRC)/applied: $(ECO13)/sources.sum
	@rm -rf $(ECO13_SRC)
	@mkdir -p $(ECO13_SRC)
	@cp -r $(ECO13_COPIED) $(ECO13_SRC)/
	@for patch in $(ECO13_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO13_SRC) < $$patch \
	    > $(ECO13)/patch.log 2>&1 || { cat $(ECO13)/patch.log; exit 1; }; \
	done
	@if find $(ECO13_SRC) -name '*.rej' | grep -q .; then echo "rejected hunks in $(ECO13_SRC)"; exit 1; fi
	@touch $@

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The netlist that the change's equivalence checks compare against
$(ECO13)/synth.sum: tools/synth.tcl $(ECO13_SRC)/applied $(PAIR_VIEWS) FORCE
	$(call update_sum,$@,tools/synth.tcl $(ECO13_RTL) $(ECO13_SDC) $(PAIR_VIEWS),$(SLOW_LIBS) $(SRAM_LIB) $(DONT_USE))

$(ECO13)/synth.v: $(ECO13)/synth.sum
	$(call run_synthesis,opn_top,$(ECO13_RTL),$(ECO13_SDC),$(SRAM_LIB) $(PAIR)/opn_pair_slow.lib,$(ECO13))

# --------------------------------------------------------------------------
# Spare plan
# --------------------------------------------------------------------------

# The change's edit on the placed top with spares, stopped after the spare
# plan: every gate of the change among spares of its kind within 30 um of
# the pins it joins, and as many of each kind left within that reach.
ECO13_REACH ?= 30
ECO13_PLAN  ?= $(ECO13)/plan

.PHONY: eco13-plan eco13-plan-run check-fault-spare-plan
eco13-plan:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final eco13-plan-run

eco13-plan-run: $(TOP)/place.odb $(ECO13_SRC)/applied
	$(call run_layout,opn_top,eco_1200/snapshot_clear,$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC),$(GRADE_ENV) FLOW_START_DB=$(TOP)/place.odb ECO_SPARE_REACH=$(ECO13_REACH) ECO_PLAN_ONLY=1,eco_plan,$(ECO13_PLAN))
	@grep -E '^(PASS|FAIL)' $(ECO13_PLAN)/reports/eco_spares.txt

# The plan must fail where the reach is shorter than the change needs.
FAULT_CHECKS += check-fault-spare-plan
check-fault-spare-plan:
	@rm -rf $(FAULTS)/spare_plan
	@mkdir -p $(FAULTS)
	@$(MAKE) --no-print-directory eco13-plan ECO13_REACH=2 ECO13_PLAN=$(FAULTS)/spare_plan > $(FAULTS)/spare_plan.log 2>&1 || true
	@if grep -Eq '^FAIL .* reaches' $(FAULTS)/spare_plan/reports/eco_spares.txt; then \
	  echo "pass  fault seen: $$(grep -E -m 1 '^FAIL .* reaches' $(FAULTS)/spare_plan/reports/eco_spares.txt)"; \
	else \
	  echo "FAIL  fault not seen in $(FAULTS)/spare_plan/reports/eco_spares.txt"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Metal-only stage
# --------------------------------------------------------------------------

# Edit on the grade's final database, route the touched nets with every
# other wire held, splice their wiring back, and write the final views.
ECO13_SCRIPTS := eco_1200/snapshot_clear.tcl eco_1200/route_held.tcl eco_1200/splice_routes.py \
  eco_1200/import.tcl eco_1200/finish.tcl
ECO13_INPUTS   = $(TOP)/final.odb $(TOP)/final.def $(ECO13_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) $(ECO13_SCRIPTS)

$(ECO13)/final.sum: $(TOP)/final.odb $(ECO13_SRC)/applied $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) $(ECO13_SCRIPTS) FORCE
	$(call update_sum,$@,$(ECO13_INPUTS),$(SLOW_LIBS) $(TOP_FAST_LIBS) $(LEFS) $(DONT_USE))

$(ECO13)/final.odb: $(ECO13)/final.sum
	@rm -f $@ $(ECO13)/eco_*.def $(ECO13)/eco_*.odb
	$(call run_layout,opn_top,eco_1200/snapshot_clear,$(TOP_LEFS),$(TOP_LIBS),$(ECO13_SDC),$(TOP_CORNERS) $(GRADE_ENV) FLOW_START_DB=$(TOP)/final.odb ECO_SPARE_REACH=$(ECO13_REACH),eco_edit,$(ECO13))
	$(call run_layout,opn_top,eco_1200/route_held,$(TOP_LEFS),$(TOP_LIBS),$(ECO13_SDC),$(GRADE_ENV),eco_route,$(ECO13))
	@python3 eco_1200/splice_routes.py --edited $(ECO13)/eco_edit.def --routed $(ECO13)/eco_routed.def \
	  --nets $(ECO13)/eco_nets.txt --output $(ECO13)/eco_spliced.def > $(ECO13)/logs/eco_splice.log 2>&1 \
	  || { cat $(ECO13)/logs/eco_splice.log; exit 1; }
	$(call run_layout,opn_top,eco_1200/import,$(TOP_LEFS),$(TOP_LIBS),$(ECO13_SDC),$(GRADE_ENV),eco_import,$(ECO13))
	$(call run_layout,opn_top,eco_1200/finish,$(TOP_LEFS),$(TOP_LIBS),$(ECO13_SDC),$(TOP_CORNERS) $(GRADE_ENV),final,$(ECO13))
	$(call run_pictures,opn_top,final,$(TOP_LEFS),0.1,$(ECO13))

$(ECO13)/stream.sum: $(ECO13)/final.odb $(PAIR)/final.gds flow/stream.py FORCE
	$(call update_sum,$@,$(ECO13)/final.def $(PAIR)/final.gds flow/stream.py,$(CELL_GDS) $(TOP_LEFS) $(EMPTY_CELLS))

$(ECO13)/final.gds: private CELL_GDS += $(PAIR)/final.gds
$(ECO13)/final.gds: $(ECO13)/stream.sum
	@rm -f $@
	$(call run_stream,opn_top,$(ECO13)/final.def,$(abspath $(TOP_LEFS)),$(EMPTY_CELLS),$(ECO13))

# --------------------------------------------------------------------------
# Sign-off and own checks
# --------------------------------------------------------------------------

eco13-signoff: eco13-final eco13-synth
	signoff run signoff/opn_top_1200_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/opn_top_1200_eco

# The project's own checks on the change's top and its patched sources
ECO13_CHECK_VARS = TOP_DB_DIR=$(ECO13) TOP_SDC=$(ECO13_SDC) TOP_SIGNOFF=$(SIGNOFF_OUT)/opn_top_1200_eco \
  XCHECK_RTL_DIR=$(ECO13_SRC)/rtl CHECKS=$(BUILD)/checks_1200_eco GRID_TOP_DEF=$(ECO13)/final.def \
  PORT_BUFFERS_CONFIG=signoff/opn_top_1200_eco.toml

eco13-checks: $(ECO13_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory eco13-mutants || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final $(ECO13_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory top-grid-share $(ECO13_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory port-buffers $(ECO13_CHECK_VARS) || status=1; \
	exit $$status

eco13-checks-faults: $(ECO13_SRC)/applied
	@$(MAKE) --no-print-directory fault-runs TOP_SDC=$(ECO13_SDC) TOP_SIGNOFF=$(SIGNOFF_OUT)/opn_top_1200_eco \
	  CHECKS=$(BUILD)/checks_1200_eco GRID_TOP_DEF=$(ECO13)/final.def

# Hand-written mutants of the change, each of which the bench's
# snapshot_clear run must fail on a copy of the patched sources, at the
# grade's period; the one listed survivor must survive (see its reason)
eco13-mutants: $(ECO13_SRC)/applied
	@MAKE="$(MAKE)" BENCH_PERIOD=0.833 timeout $(CHECK_TIMEOUT) bash checks/bench_mutants.sh $(ECO13_SRC) \
	  tests/cases/snapshot_clear_mutants $(ECO13)/mutants bench-sim snapshot_clear

# The survivor list must fail where it names a mutant that the bench
# catches.
FAULT_CHECKS += check-fault-mutant-list
.PHONY: check-fault-mutant-list
check-fault-mutant-list: $(ECO13_SRC)/applied
	@rm -rf $(FAULTS)/mutant_list
	@mkdir -p $(FAULTS)/mutant_list/cases
	@cp tests/cases/snapshot_clear_mutants/01_clear_not_stored_at_accept.patch $(FAULTS)/mutant_list/cases/
	@echo "01_clear_not_stored_at_accept  listed as a survivor for the fault run" > $(FAULTS)/mutant_list/cases/survivors
	@MAKE="$(MAKE)" BENCH_PERIOD=0.833 timeout $(CHECK_TIMEOUT) bash checks/bench_mutants.sh $(ECO13_SRC) \
	  $(FAULTS)/mutant_list/cases $(FAULTS)/mutant_list/work bench-sim snapshot_clear > $(FAULTS)/mutant_list/result.txt 2>&1 || true
	@if grep -Eq '^ERROR +01_clear_not_stored_at_accept is listed as a survivor but was caught' $(FAULTS)/mutant_list/result.txt; then \
	  echo "pass  fault seen: $$(grep -E -m 1 '^ERROR +01_' $(FAULTS)/mutant_list/result.txt | cut -c1-100)"; \
	else \
	  echo "FAIL  fault not seen in $(FAULTS)/mutant_list/result.txt"; exit 1; \
	fi
