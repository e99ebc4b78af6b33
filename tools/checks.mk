# ==========================================================================
# checks.mk: the project's own checks in Poppy and laypnr
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

CHECKS        := $(BUILD)/checks
CHECK_STAGE   ?= place
CHECK_TIMEOUT ?= 1800
SIGNOFF_OUT   ?= $(BUILD)/signoff
TOP_SIGNOFF   ?= $(SIGNOFF_OUT)/$(TOP_NAME)
PAIR_SIGNOFF  ?= $(SIGNOFF_OUT)/$(PAIR_NAME)
SIMULATOR     := poppy
SIM_FLAGS     := --timescale 1ns/1ps --threads 1
SRAM_MODEL    := sim/fakeregfile_64x64.sv

# The staging SRAM's macro in the flat checks, the configuration's unless a
# fault run names another
CHECK_SRAM_MASTER ?= $(SRAM_MASTER)

# Stages from the clock tree on time propagated clocks.
CHECK_TREE     = $(if $(filter cts grt route final,$(CHECK_STAGE)),1,0)

# Fast corner of the same libraries; the SRAM view is typical only.
CHECK_FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
CELL_MODELS     = $(PLATFORM)/verilog/stdcell

# The specification's chain counts, which the trace must find
PAIR_CHAIN_COUNT := 24
TOP_CHAIN_COUNT  := 114

PAIR_DB_DIR ?= $(PAIR)
TOP_DB_DIR  ?= $(TOP)
VIEWS       ?= $(CHECKS)/views/$(CHECK_STAGE)

.PHONY: check-models check-views-pair check-views-top
.PHONY: pair-scan-sim top-scan-sim reset-xcheck flat-timing clock-check cell-shares checks

# --------------------------------------------------------------------------
# Netlists, parasitics and cell models
# --------------------------------------------------------------------------

check-models:
	@python3 checks/kit_models.py --models $(CELL_MODELS) --out $(CHECKS)/models > /dev/null

# $(1) level, $(2) database folder, $(3) LEF files, $(4) Liberty files, $(5) SDC
define level_views
	@mkdir -p $(VIEWS)
	@test -f $(2)/$(CHECK_STAGE).odb \
	  || { echo "FAIL  no database $(2)/$(CHECK_STAGE).odb"; echo "0 passed, 1 failed"; exit 1; }
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
	  FLOW_SDC=$(5) FLOW_LEFS="$(3)" FLOW_LIBS="$(4)" FLOW_DONT_USE="$(DONT_USE)" \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_TREE=$(CHECK_TREE) \
	  CHECK_NETLIST=$(VIEWS)/$(1).v CHECK_SPEF=$(VIEWS)/$(1).spef \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit checks/level_views.tcl \
	  > $(VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1).log; echo "0 passed, 1 failed"; exit 1; }
endef

check-views-pair:
	$(call level_views,opn_pair,$(PAIR_DB_DIR),$(LEFS),$(SLOW_LIBS) $(SRAM_LIB),$(PAIR_SDC))

check-views-top:
	$(call level_views,opn_top,$(TOP_DB_DIR),$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC))

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

PAIR_SCAN_NETLIST ?= $(VIEWS)/opn_pair.v
TOP_SCAN_NETLIST  ?= $(VIEWS)/opn_pair.v $(VIEWS)/opn_top.v
SCAN_OUT          ?= $(CHECKS)/scan_sim/$(CHECK_STAGE)

# $(1) top, $(2) netlists, $(3) chains, $(4) clocks, $(5) ports held in shift
define scan_sim
	@rm -rf $(SCAN_OUT)/$(1)
	@mkdir -p $(SCAN_OUT)/$(1)
	@python3 checks/scan_chains.py trace --netlist $(2) --top $(1) --chains $(3) --clock $(4) \
	  --hold $(5) --table $(SCAN_OUT)/$(1)/chains.tsv --tb $(SCAN_OUT)/$(1)/scan_shift_tb.sv \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify $(SIM_FLAGS) -f $(CHECKS)/models/models.f \
	  $(SRAM_MODEL) $(2) $(SCAN_OUT)/$(1)/scan_shift_tb.sv --top scan_shift_tb \
	  > $(SCAN_OUT)/$(1)/sim.log 2>&1; \
	  echo "SHIFT EXIT $$?" >> $(SCAN_OUT)/$(1)/sim.log
	@python3 checks/scan_chains.py judge --table $(SCAN_OUT)/$(1)/chains.tsv \
	  --log $(SCAN_OUT)/$(1)/sim.log > $(SCAN_OUT)/$(1)/result.txt 2>&1; \
	  status=$$?; cat $(SCAN_OUT)/$(1)/result.txt; exit $$status
endef

pair-scan-sim: check-models check-views-pair
	$(call scan_sim,opn_pair,$(PAIR_SCAN_NETLIST),$(PAIR_CHAIN_COUNT),clk,rst_n=1 scan_en=1 test_mode=1)

top-scan-sim: check-models check-views-pair check-views-top
	$(call scan_sim,opn_top,$(TOP_SCAN_NETLIST),$(TOP_CHAIN_COUNT),clk ring_clk,rst_n=1 ring_rst_n=1 scan_en=1 test_mode=1)

# --------------------------------------------------------------------------
# Four-state reset simulation
# --------------------------------------------------------------------------

XCHECK_RTL_DIR      ?= rtl
XCHECK_SIM_DIR      ?= sim
XCHECK_PAIR_NETLIST ?= $(VIEWS)/opn_pair.v
XCHECK_OUT          ?= $(CHECKS)/reset_xcheck
XCHECK_TOP_OUTPUTS  := op_ready,fma_valid,fma_a_data,fma_b_data,ring_out
XCHECK_PAIR_OUTPUTS := fma_valid,status_conflict,fma_a_data,fma_b_data

reset-xcheck: check-models check-views-pair
	@rm -rf $(XCHECK_OUT)
	@mkdir -p $(XCHECK_OUT)
	@timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim $(SIM_FLAGS) $(XCHECK_RTL_DIR)/opn_pkg.sv \
	  $(filter-out %/opn_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv))) $(XCHECK_SIM_DIR)/*.sv \
	  checks/reset_xcheck_top_tb.sv --top reset_xcheck_top_tb > $(XCHECK_OUT)/opn_top.log 2>&1; \
	  echo "XCHECK EXIT $$?" >> $(XCHECK_OUT)/opn_top.log
	@timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify $(SIM_FLAGS) -f $(CHECKS)/models/models.f \
	  $(SRAM_MODEL) $(XCHECK_PAIR_NETLIST) checks/reset_xcheck_pair_tb.sv --top reset_xcheck_pair_tb \
	  > $(XCHECK_OUT)/opn_pair.log 2>&1; \
	  echo "XCHECK EXIT $$?" >> $(XCHECK_OUT)/opn_pair.log
	@python3 checks/reset_xcheck.py \
	  --run opn_top $(XCHECK_OUT)/opn_top.log $(XCHECK_TOP_OUTPUTS) \
	  --run opn_pair $(XCHECK_OUT)/opn_pair.log $(XCHECK_PAIR_OUTPUTS) \
	  > $(XCHECK_OUT)/result.txt 2>&1; \
	  status=$$?; cat $(XCHECK_OUT)/result.txt; exit $$status

# --------------------------------------------------------------------------
# Flat timing and clock insertion
# --------------------------------------------------------------------------

# Routed levels take the sign-off run's netlists and extracted parasitics,
# earlier stages the estimates of their placement.
ifeq ($(CHECK_STAGE),final)
FLAT_TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PAIR_NETLIST ?= $(PAIR_SIGNOFF)/layout/final.v
FLAT_PARASITICS   := extracted by the sign-off run
FLAT_VIEWS        :=
flat_spef          = $(if $(filter opn_top,$(1)),$(TOP_SIGNOFF),$(PAIR_SIGNOFF))/parasitics/$(2).spef
else
FLAT_TOP_NETLIST  ?= $(VIEWS)/opn_top.v
FLAT_PAIR_NETLIST ?= $(VIEWS)/opn_pair.v
FLAT_PARASITICS   := estimated from placement, not extracted
FLAT_VIEWS        := check-views-pair check-views-top
flat_spef          = $(VIEWS)/$(1).spef
endif

FLAT_PAIR_SDC ?= $(PAIR_SDC)
FLAT_OUT      ?= $(CHECKS)/flat_timing/$(CHECK_STAGE)
CLOCK_OUT     ?= $(CHECKS)/clock_check/$(CHECK_STAGE)

# $(1) script, $(2) corner, $(3) Liberty files, $(4) kit corner, $(5) output folder
define flat_run
	@CHECK_CORNER=$(2) CHECK_STAGE=$(CHECK_STAGE) CHECK_TREE=$(CHECK_TREE) CHECK_SRAM_GATES=$(CHECK_SRAM_GATES) \
	  CHECK_SRAM_MASTER=$(CHECK_SRAM_MASTER) \
	  CHECK_PARASITICS="$(FLAT_PARASITICS)" CHECK_RESULTS=$(5)/$(2).txt CHECK_REPORTS=$(5) \
	  CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) \
	  CHECK_TOP_SPEF=$(call flat_spef,opn_top,$(4)) CHECK_PAIR_SPEF=$(call flat_spef,opn_pair,$(4)) \
	  CHECK_SDC=$(TOP_SDC) CHECK_PAIR_SDC=$(FLAT_PAIR_SDC) CHECK_LIBS="$(3) $(SRAM_LIB)" \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit checks/$(1).tcl \
	  > $(5)/$(2).log 2>&1 || true
endef

flat-timing: $(FLAT_VIEWS)
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	$(call flat_run,flat_timing,slow,$(SLOW_LIBS),SS,$(FLAT_OUT))
	$(call flat_run,flat_timing,fast,$(CHECK_FAST_LIBS),FF,$(FLAT_OUT))
	@python3 checks/results.py $(FLAT_OUT)/slow.txt $(FLAT_OUT)/fast.txt > $(FLAT_OUT)/result.txt; \
	  status=$$?; cat $(FLAT_OUT)/result.txt; exit $$status

clock-check: $(FLAT_VIEWS)
	@rm -rf $(CLOCK_OUT)
	@mkdir -p $(CLOCK_OUT)
	$(call flat_run,clock_check,slow,$(SLOW_LIBS),SS,$(CLOCK_OUT))
	$(call flat_run,clock_check,fast,$(CHECK_FAST_LIBS),FF,$(CLOCK_OUT))
	@python3 checks/results.py $(CLOCK_OUT)/slow.txt $(CLOCK_OUT)/fast.txt > $(CLOCK_OUT)/result.txt; \
	  status=$$?; cat $(CLOCK_OUT)/result.txt; exit $$status

# --------------------------------------------------------------------------
# Cell shares
# --------------------------------------------------------------------------

SHARES_PAIR_DB ?= $(PAIR_DB_DIR)/$(CHECK_STAGE).odb
SHARES_TOP_DB  ?= $(TOP_DB_DIR)/$(CHECK_STAGE).odb
SHARES_OUT     ?= $(CHECKS)/cell_shares/$(CHECK_STAGE)

# $(1) level, $(2) database
define shares_run
	@CHECK_LEVEL=$(1) CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=$(2) CHECK_RESULTS=$(SHARES_OUT)/$(1).txt \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit checks/cell_shares.tcl \
	  > $(SHARES_OUT)/$(1).log 2>&1 || true
endef

cell-shares:
	@rm -rf $(SHARES_OUT)
	@mkdir -p $(SHARES_OUT)
	$(call shares_run,opn_pair,$(SHARES_PAIR_DB))
	$(call shares_run,opn_top,$(SHARES_TOP_DB))
	@python3 checks/results.py $(SHARES_OUT)/opn_pair.txt $(SHARES_OUT)/opn_top.txt \
	  > $(SHARES_OUT)/result.txt; \
	  status=$$?; cat $(SHARES_OUT)/result.txt; exit $$status

# --------------------------------------------------------------------------
# All checks
# --------------------------------------------------------------------------

OWN_CHECKS := pair-scan-sim top-scan-sim reset-xcheck flat-timing clock-check cell-shares

# Every check runs, also after a failure, and the last line counts them.
checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Checks on bad inputs
# --------------------------------------------------------------------------

# Each check runs once on an input with a known fault and must fail on the
# item that the fault breaks. These runs pass when the check fails so.
FAULTS := $(CHECKS)/faults
comma  := ,
FAULT_CHECKS := check-fault-scan check-fault-reset check-fault-budget check-fault-group check-fault-clock check-fault-shares

# Levels with spare cells, which the grade alone has
ifneq ($(GRADE),)
FAULT_CHECKS += check-fault-shares-spares
endif

# $(1) result file, $(2) pattern of the line that must fail
define expect_failure
	@if tail -n 1 $(1) 2>/dev/null | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	    && grep -Eq '$(2)' $(1); then \
	  echo "pass  fault seen: $$(grep -E -m 1 '$(2)' $(1) | tr -s ' ')"; \
	else \
	  echo "FAIL  fault not seen in $(1)"; exit 1; \
	fi
endef

.PHONY: fault-runs $(FAULT_CHECKS)

check-fault-scan: check-models check-views-pair
	@rm -rf $(FAULTS)/scan
	@mkdir -p $(FAULTS)/scan
	@python3 tests/cases/scan_swap.py $(VIEWS)/opn_pair.v $(FAULTS)/scan/opn_pair.v
	@$(MAKE) --no-print-directory pair-scan-sim PAIR_SCAN_NETLIST=$(FAULTS)/scan/opn_pair.v \
	  SCAN_OUT=$(FAULTS)/scan > $(FAULTS)/scan/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/scan/opn_pair/result.txt,FAIL reaches scan_out)

check-fault-reset:
	@rm -rf $(FAULTS)/reset
	@mkdir -p $(FAULTS)/reset
	@cp -r $(XCHECK_RTL_DIR) $(FAULTS)/reset/rtl
	@patch -s -d $(FAULTS)/reset -p1 < tests/cases/reset_xcheck_fault.patch
	@$(MAKE) --no-print-directory reset-xcheck XCHECK_RTL_DIR=$(FAULTS)/reset/rtl \
	  XCHECK_OUT=$(FAULTS)/reset/result > $(FAULTS)/reset/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/reset/result/result.txt,^opn_top +fma_valid .*FAIL)

check-fault-budget:
	@rm -rf $(FAULTS)/budget
	@mkdir -p $(FAULTS)/budget
	@cp -r constraints $(FAULTS)/budget/constraints
	@patch -s -d $(FAULTS)/budget -p1 < tests/cases/flat_budget_fault$(GRADE_SUFFIX).patch
	@$(MAKE) --no-print-directory flat-timing FLAT_PAIR_SDC=$(FAULTS)/budget/constraints/$(PAIR_NAME).func.sdc \
	  FLAT_OUT=$(FAULTS)/budget/result > $(FAULTS)/budget/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/budget/result/result.txt,^FAIL +u_pair_a spine_in arrival$(comma) latest)

# A partition port outside every group of the partition's constraints
check-fault-group:
	@rm -rf $(FAULTS)/group
	@mkdir -p $(FAULTS)/group
	@cp -r constraints $(FAULTS)/group/constraints
	@patch -s -d $(FAULTS)/group -p1 < tests/cases/flat_group_fault$(GRADE_SUFFIX).patch
	@$(MAKE) --no-print-directory flat-timing FLAT_PAIR_SDC=$(FAULTS)/group/constraints/$(PAIR_NAME).func.sdc \
	  FLAT_OUT=$(FAULTS)/group/result > $(FAULTS)/group/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/group/result/result.txt,^FAIL +u_pair_a ports in no group +8 .*config_bank_map)

# A stock tree built at each level alone, with the placed databases
check-fault-clock:
	@rm -rf $(FAULTS)/clock
	@mkdir -p $(FAULTS)/clock
	@FLOW_LEVEL=opn_pair FLOW_BUILD=$(PAIR_DB_DIR) FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
	  FLOW_SDC=$(PAIR_SDC) FLOW_LEFS="$(LEFS)" FLOW_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" \
	  FLOW_DONT_USE="$(DONT_USE)" FAULT_TO=$(FAULTS)/clock/opn_pair \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit tests/cases/clock_stock_tree.tcl \
	  > $(FAULTS)/clock/opn_pair_tree.log 2>&1
	@FLOW_LEVEL=opn_top FLOW_BUILD=$(TOP_DB_DIR) FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
	  FLOW_SDC=$(TOP_SDC) FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
	  FLOW_DONT_USE="$(DONT_USE)" FAULT_TO=$(FAULTS)/clock/opn_top \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit tests/cases/clock_stock_tree.tcl \
	  > $(FAULTS)/clock/opn_top_tree.log 2>&1
	@$(MAKE) --no-print-directory clock-check CHECK_STAGE=cts PAIR_DB_DIR=$(FAULTS)/clock/opn_pair \
	  TOP_DB_DIR=$(FAULTS)/clock/opn_top VIEWS=$(FAULTS)/clock/views CLOCK_OUT=$(FAULTS)/clock/result \
	  > $(FAULTS)/clock/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/clock/result/result.txt,^FAIL +partition clock pins$(comma) spread)

check-fault-shares:
	@rm -rf $(FAULTS)/shares
	@mkdir -p $(FAULTS)/shares
	@FAULT_FROM=$(PAIR_DB_DIR)/$(CHECK_STAGE).odb FAULT_TO=$(FAULTS)/shares/opn_pair.odb \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit tests/cases/cell_shares_fault.tcl \
	  > $(FAULTS)/shares/fault.log 2>&1
	@$(MAKE) --no-print-directory cell-shares SHARES_PAIR_DB=$(FAULTS)/shares/opn_pair.odb \
	  SHARES_OUT=$(FAULTS)/shares/result > $(FAULTS)/shares/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/shares/result/result.txt,^FAIL +opn_pair SLVT share)
	$(call expect_failure,$(FAULTS)/shares/result/result.txt,^FAIL +opn_pair hold-buffer share)

# Both shares lie over their limits on the functional cells and under them
# with the spares counted, so a count that takes the spares in passes them.
check-fault-shares-spares:
	@rm -rf $(FAULTS)/shares_spares
	@mkdir -p $(FAULTS)/shares_spares
	@FAULT_FROM=$(PAIR_DB_DIR)/$(CHECK_STAGE).odb FAULT_TO=$(FAULTS)/shares_spares/opn_pair.odb \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit tests/cases/cell_shares_spares_fault.tcl \
	  > $(FAULTS)/shares_spares/fault.log 2>&1 || { tail -5 $(FAULTS)/shares_spares/fault.log; exit 1; }
	@$(MAKE) --no-print-directory cell-shares SHARES_PAIR_DB=$(FAULTS)/shares_spares/opn_pair.odb \
	  SHARES_OUT=$(FAULTS)/shares_spares/result > $(FAULTS)/shares_spares/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/shares_spares/result/result.txt,^FAIL +opn_pair SLVT share .*spares left out)
	$(call expect_failure,$(FAULTS)/shares_spares/result/result.txt,^FAIL +opn_pair hold-buffer share .*spares left out)

# Derivative R's partition constraints read by the router on the stage,
# in both modes: with the configuration's macro they must read, and with a
# macro name that matches no library cell the derate's guard must stop them.
ifeq ($(GRADE),rf128)
FAULT_CHECKS += check-fault-sram-derate
SRAM_NONE    := fakeregfile_none

# $(1) mode, $(2) macro, $(3) result name
define derate_read
	@SRAM_MASTER=$(2) CHECK_STAGE=$(CHECK_STAGE) CHECK_RESULTS=$(FAULTS)/sram_derate/$(3).txt \
	  FLOW_LEVEL=opn_pair FLOW_BUILD=$(PAIR_DB_DIR) FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
	  FLOW_SDC=constraints/$(PAIR_NAME).$(1).sdc FLOW_LEFS="$(LEFS)" FLOW_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" \
	  FLOW_DONT_USE="$(DONT_USE)" \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -threads $(THREADS) -exit tests/cases/sram_derate_rf128.tcl \
	  > $(FAULTS)/sram_derate/$(3).log 2>&1 || true
	@python3 checks/results.py $(FAULTS)/sram_derate/$(3).txt > $(FAULTS)/sram_derate/$(3)_result.txt || true
endef

.PHONY: check-fault-sram-derate
check-fault-sram-derate:
	@rm -rf $(FAULTS)/sram_derate
	@mkdir -p $(FAULTS)/sram_derate
	$(call derate_read,func,$(SRAM_MASTER),func_read)
	@tail -n 1 $(FAULTS)/sram_derate/func_read_result.txt | grep -q '^1 passed, 0 failed$$' \
	  || { cat $(FAULTS)/sram_derate/func_read_result.txt; echo "FAIL  constraints not read with $(SRAM_MASTER)"; exit 1; }
	$(call derate_read,func,$(SRAM_NONE),func)
	$(call expect_failure,$(FAULTS)/sram_derate/func_result.txt,^FAIL +partition constraints +stopped .*SRAM derate: no library cell $(SRAM_NONE))
	$(call derate_read,shift,$(SRAM_NONE),shift)
	$(call expect_failure,$(FAULTS)/sram_derate/shift_result.txt,^FAIL +partition constraints +stopped .*SRAM derate: no library cell $(SRAM_NONE))
endif

fault-runs:
	@passed=0; failed=0; \
	for fault in $(FAULT_CHECKS); do \
	  echo "== $$fault"; \
	  if $(MAKE) --no-print-directory $$fault; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
