# ==========================================================================
# eco.mk: release 1.1 credit guard on the routed release 1.0 top
# ==========================================================================

ECO     := $(BUILD)/opn_top_eco
ECO_SRC := $(ECO)/src

# The frozen sources stay as they are: the patches apply to a copy, the
# core reset fix of release 1.7 first, as on the top that the ECO starts
# from.
ECO_PATCHES := reset_fix/rtl.patch eco/rtl.patch eco/constraints.patch eco/bench.patch
ECO_COPIED  := rtl tb model sim constraints

ECO_RTL := $(ECO_SRC)/rtl/opn_pkg.sv \
  $(addprefix $(ECO_SRC)/,$(filter-out rtl/opn_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_SDC       := $(ECO_SRC)/constraints/opn_top.func.sdc
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/opn_top.shift.sdc

.PHONY: eco-sources eco-synth eco-final eco-signoff eco-checks eco-checks-faults eco-mutants

eco-sources: $(ECO_SRC)/applied
eco-synth:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(ECO)/synth.v
eco-final:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(ECO)/final.gds

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

ECO_SOURCE_FILES = $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f))

$(ECO)/sources.sum: FORCE
	$(call update_sum,$@,$(ECO_SOURCE_FILES))

$(ECO_SRC)/applied: $(ECO)/sources.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "rejected hunks in $(ECO_SRC)"; exit 1; fi
	@touch $@

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The netlist that the ECO's equivalence checks compare against. The
# partition stays the one of release 1.0, through its final views.
$(ECO)/synth.sum: tools/synth.tcl $(ECO_SRC)/applied $(PAIR_VIEWS) FORCE
	$(call update_sum,$@,tools/synth.tcl $(ECO_RTL) $(ECO_SDC) $(PAIR_VIEWS),$(SLOW_LIBS) $(SRAM_LIB) $(DONT_USE))

$(ECO)/synth.v: $(ECO)/synth.sum
	$(call run_synthesis,opn_top,$(ECO_RTL),$(ECO_SDC),$(SRAM_LIB) $(PAIR)/opn_pair_slow.lib,$(ECO))

# --------------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------------

# The change list runs on release 1.0's final database, places its cells
# in free sites, routes incrementally and repairs only the new paths.
ECO_LAYOUT_INPUTS = $(TOP)/final.odb $(ECO_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) eco/credit_guard.tcl

$(ECO)/final.sum: $(TOP)/final.odb $(ECO_SRC)/applied $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) eco/credit_guard.tcl FORCE
	$(call update_sum,$@,$(ECO_LAYOUT_INPUTS),$(SLOW_LIBS) $(TOP_FAST_LIBS) $(LEFS) $(DONT_USE))

$(ECO)/final.odb: $(ECO)/final.sum
	@rm -f $@
	$(call run_layout,opn_top,eco/credit_guard,$(TOP_LEFS),$(TOP_LIBS),$(ECO_SDC),$(TOP_CORNERS) FLOW_START_DB=$(TOP)/final.odb,credit_guard,$(ECO))
	$(call run_pictures,opn_top,final,$(TOP_LEFS),0.1,$(ECO))

$(ECO)/stream.sum: $(ECO)/final.odb $(PAIR)/final.gds flow/stream.py FORCE
	$(call update_sum,$@,$(ECO)/final.def $(PAIR)/final.gds flow/stream.py,$(CELL_GDS) $(TOP_LEFS) $(EMPTY_CELLS))

$(ECO)/final.gds: private CELL_GDS += $(PAIR)/final.gds
$(ECO)/final.gds: $(ECO)/stream.sum
	@rm -f $@
	$(call run_stream,opn_top,$(ECO)/final.def,$(abspath $(TOP_LEFS)),$(EMPTY_CELLS),$(ECO))

# --------------------------------------------------------------------------
# Sign-off and own checks
# --------------------------------------------------------------------------

# One whole sign-off run at a time on the machine: it takes 8 threads.
eco-signoff: eco-final eco-synth
	signoff run signoff/opn_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/opn_top_eco

# The project's own checks, on the ECO's top and its patched sources
ECO_CHECK_VARS = TOP_DB_DIR=$(ECO) TOP_SDC=$(ECO_SDC) TOP_SIGNOFF=$(SIGNOFF_OUT)/opn_top_eco \
  XCHECK_RTL_DIR=$(ECO_SRC)/rtl CHECKS=$(BUILD)/checks_eco GRID_TOP_DEF=$(ECO)/final.def \
  PORT_BUFFERS_CONFIG=signoff/opn_top_eco.toml

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-mutants || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory top-grid-share $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory port-buffers $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final pair-check top-check || status=1; \
	exit $$status

# The own checks' fault runs with the ECO's sign-off run and final DEF. The
# stock-tree fault builds its trees on release 1.0's placed top, which the
# ECO shares.
eco-checks-faults:
	@$(MAKE) --no-print-directory fault-runs TOP_SDC=$(ECO_SDC) TOP_SIGNOFF=$(SIGNOFF_OUT)/opn_top_eco \
	  CHECKS=$(BUILD)/checks_eco GRID_TOP_DEF=$(ECO)/final.def

# Hand-written mutants of the change, each of which the bench's credit
# guard run must fail on a copy of the patched sources
MUTANT_CASES  ?= tests/cases/credit_guard_mutants
MUTANT_BUILD  ?= $(ECO)/mutants
MUTANT_TARGET ?= bench-sim
MUTANT_RUN    ?= credit_guard

eco-mutants: $(ECO_SRC)/applied
	@MAKE="$(MAKE)" timeout $(CHECK_TIMEOUT) bash checks/bench_mutants.sh $(ECO_SRC) \
	  $(MUTANT_CASES) $(MUTANT_BUILD) $(MUTANT_TARGET) $(MUTANT_RUN)
