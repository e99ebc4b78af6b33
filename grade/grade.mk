# ==========================================================================
# grade.mk: sources and settings of the 1.20 GHz speed grade
# ==========================================================================

# The grade is release 1.1's function: its copy of rtl/, tb/, model/ and
# sim/ (Makefile) takes the credit guard and its bench run, and the
# grade's own RTL patches after them. It has no core reset fix.
GRADE_PATCHES := eco/rtl.patch eco/bench.patch $(sort $(wildcard grade/*.patch))

# Layout scripts read flow/LEVEL_GRADE.tcl after the level's own settings.
GRADE_ENV := FLOW_GRADE=$(GRADE)

.PHONY: grade-sources
grade-sources: $(RTL_READY)

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

# The project's own checks on the grade's routed levels and their sign-off
# runs, in a folder of their own, and the floorplan and scan rules on the
# placed levels, read with the final partition views that the top was built
# with. The grade's RTL is the ECO's, whose hand mutants eco-checks runs.
GRADE_CHECK_VARS = CHECKS=$(BUILD)/checks$(GRADE_SUFFIX)

.PHONY: grade-checks grade-checks-faults
grade-checks: $(RTL_READY)
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory top-grid-share $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory port-buffers $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final pair-check top-check || status=1; \
	exit $$status

# The own checks' fault runs on the grade's placed levels and sign-off runs
grade-checks-faults: $(RTL_READY)
	@$(MAKE) --no-print-directory fault-runs $(GRADE_CHECK_VARS)

# The grade's partition constraints give budgets by variable: flat timing
# must fail where a budget names a variable that the file does not set.
FAULT_CHECKS += check-fault-budget-variable

.PHONY: check-fault-budget-variable
check-fault-budget-variable:
	@rm -rf $(FAULTS)/budget_variable
	@mkdir -p $(FAULTS)/budget_variable
	@cp -r constraints $(FAULTS)/budget_variable/constraints
	@patch -s -d $(FAULTS)/budget_variable -p1 < tests/cases/flat_budget_unset$(GRADE_SUFFIX).patch
	@$(MAKE) --no-print-directory flat-timing FLAT_PAIR_SDC=$(FAULTS)/budget_variable/constraints/$(PAIR_NAME).func.sdc \
	  FLAT_OUT=$(FAULTS)/budget_variable/result > $(FAULTS)/budget_variable/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/budget_variable/result/result.txt,^FAIL +partition constraints +unread +delay of group spine_out names)

# Spare cells in both placed levels: one kind removed, spare pins cut or
# misconnected, and at the top the ring-clock spares moved from the stations.
FAULT_CHECKS += check-fault-spares

# $(1) level, $(2) build folder, $(3) LEF files, $(4) Liberty files, $(5) SDC
define spares_fault
	$(call run_layout,$(1),tests/cases/spares_fault,$(3),$(4),$(5),FAULT_FROM=$(2)/place.odb FAULT_TO=$(FAULTS)/spares/$(1),$(1)_fault,$(FAULTS)/spares)
	@python3 flow/check_floorplan.py --level $(1) --build $(2) --def $(FAULTS)/spares/$(1).def \
	  --dont-touch $(FAULTS)/spares/$(1)_dont_touch.txt $(3) > $(FAULTS)/spares/$(1).txt 2>&1 || true
endef

.PHONY: check-fault-spares
check-fault-spares:
	@rm -rf $(FAULTS)/spares
	@mkdir -p $(FAULTS)/spares
	$(call spares_fault,opn_pair,$(PAIR),$(LEFS),$(SLOW_LIBS) $(SRAM_LIB),$(PAIR_SDC))
	$(call spares_fault,opn_top,$(TOP),$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC))
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare count)
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare kinds .*aoi21 0 of)
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare inputs tied .*spare_001_buf0/A)
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare outputs open .*spare_002_nand20/Y)
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare dont_touch .*spare_000_inv0)
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare flip-flop clocks .*spare_004_sdff0)
	$(call expect_failure,$(FAULTS)/spares/opn_pair.txt,^FAIL +spare flip-flops stitched .*spare_005_sdff0)
	$(call expect_failure,$(FAULTS)/spares/opn_top.txt,^FAIL +ring-clock spares)
