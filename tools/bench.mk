# ==========================================================================
# bench.mk: testbench and model check in Poppy and Verilator
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
BENCH_BUILD   ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 0.893
BENCH_SEEDS   ?= 1
BENCH_RUNS    ?= workload classes edges conflicts credits hazards ring core_reset ring_reset op_port
BENCH_FILES   := tb/opn_tb.f
BENCH_SOURCES := $(shell cat $(BENCH_FILES)) $(BENCH_FILES)

MODEL_VECTORS := tests/cases/conversion_vectors.txt
MODEL_SOURCES := rtl/opn_pkg.sv model/opn_model_pkg.sv tb/opn_model_check_tb.sv

POPPY         ?= poppy
VERILATOR     ?= verilator
PYTHON        ?= python3

POPPY_FLAGS     := --timescale 1ns/1ps --threads 1
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS)

.PHONY: bench bench-copy bench-sim bench-verilator model-vectors model-check

# From the project's root, the whole bench runs on the configuration's
# patched copy of the sources, in its own folder.
bench: $(RTL_READY)
	@$(MAKE) --no-print-directory -f $(CURDIR)/tools/bench.mk -C $(GRADE_SRC) bench-copy \
	  BENCH_BUILD=$(abspath $(BUILD))/bench$(GRADE_SUFFIX) BENCH_PERIOD=$(BENCH_PERIOD) \
	  MODEL_VECTORS=$(CURDIR)/$(MODEL_VECTORS)

bench-copy: model-check bench-sim bench-verilator

# --------------------------------------------------------------------------
# Model check
# --------------------------------------------------------------------------
# The vectors are regenerated and must match the committed file. The SV
# model must pass them in both simulators and fail once a bit is flipped.
model-vectors:
	$(PYTHON) model/check_conversions.py

model-check: $(MODEL_SOURCES) $(MODEL_VECTORS)
	mkdir -p $(BENCH_BUILD)/model
	$(PYTHON) model/check_conversions.py --output $(BENCH_BUILD)/model/vectors.txt
	cmp $(BENCH_BUILD)/model/vectors.txt $(MODEL_VECTORS)
	$(POPPY) sim $(POPPY_FLAGS) $(MODEL_SOURCES) --top opn_model_check_tb +vectors=$(MODEL_VECTORS) \
	  > $(BENCH_BUILD)/model/poppy.log 2>&1 || true
	$(POPPY) sim $(POPPY_FLAGS) $(MODEL_SOURCES) --top opn_model_check_tb +vectors=$(MODEL_VECTORS) +corrupt=1 \
	  > $(BENCH_BUILD)/model/poppy_corrupt.log 2>&1 || true
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD)/model/verilator --top-module opn_model_check_tb \
	  -o opn_model_check_tb $(MODEL_SOURCES) > $(BENCH_BUILD)/model/verilator_build.log 2>&1
	$(BENCH_BUILD)/model/verilator/opn_model_check_tb +vectors=$(MODEL_VECTORS) > $(BENCH_BUILD)/model/verilator.log 2>&1 || true
	$(BENCH_BUILD)/model/verilator/opn_model_check_tb +vectors=$(MODEL_VECTORS) +corrupt=1 > $(BENCH_BUILD)/model/verilator_corrupt.log 2>&1 || true
	@status=0; \
	for simulator in poppy verilator; do \
	  good=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(BENCH_BUILD)/model/$$simulator.log); \
	  bad=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(BENCH_BUILD)/model/$${simulator}_corrupt.log); \
	  echo "$$simulator: $$good; with +corrupt=1: $$bad"; \
	  echo "$$good" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || status=1; \
	  echo "$$bad" | grep -Eq ' passed, 1 failed$$' || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Testbench runs
# --------------------------------------------------------------------------
# A run passes when its last line is BENCH PASS and it printed no error.
# Verilator's own closing lines start with a dash and are left out.
define check_runs
	@status=0; \
	for log in $(1)/*.log; do \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -Eq 'ERROR|%Error|Assertion failed' $$log; then \
	    echo "pass  $$log"; \
	  else \
	    echo "FAIL  $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

bench-sim: $(BENCH_SOURCES)
	rm -rf $(BENCH_BUILD)/poppy
	mkdir -p $(BENCH_BUILD)/poppy
	@for seed in $(BENCH_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    echo "poppy +test=$$run +seed=$$seed"; \
	    $(POPPY) sim $(POPPY_FLAGS) -f $(BENCH_FILES) --top opn_tb --seed $$seed \
	      +test=$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	      > $(BENCH_BUILD)/poppy/$$run.$$seed.log 2>&1 || true; \
	  done; \
	done
	$(call check_runs,$(BENCH_BUILD)/poppy)

$(BENCH_BUILD)/verilator/opn_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD)/verilator --top-module opn_tb -o opn_tb \
	  -f $(BENCH_FILES) > $(BENCH_BUILD)/verilator_build.log 2>&1

bench-verilator: $(BENCH_BUILD)/verilator/opn_tb
	rm -rf $(BENCH_BUILD)/verilator_runs
	mkdir -p $(BENCH_BUILD)/verilator_runs
	@start=$$(date +%s.%N); \
	for seed in $(BENCH_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    $(BENCH_BUILD)/verilator/opn_tb +test=$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	      > $(BENCH_BUILD)/verilator_runs/$$run.$$seed.log 2>&1 || true; \
	  done; \
	done; \
	echo "Verilator runs took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"
	$(call check_runs,$(BENCH_BUILD)/verilator_runs)
