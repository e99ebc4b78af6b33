# ==========================================================================
# eqcheck.mk: equivalence of the placed partition with its RTL
# ==========================================================================

EQCHECK := eqcheck
PAIR_EQ := $(BUILD)/opn_pair/eqcheck

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_libs   = [$(subst $(eq_space),$(eq_comma) ,$(strip $(patsubst %,'%',$(1))))]

# --------------------------------------------------------------------------
# Placed partition against the RTL
# --------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one level below. The reference
# and the netlist both lose scan_out, and scan_en is held at 0 by the job.
.PHONY: pair-eqcheck
pair-eqcheck: $(BUILD)/opn_pair/place.odb
	@rm -rf $(PAIR_EQ)
	@mkdir -p $(PAIR_EQ)/in $(PAIR_EQ)/logs
	@test -d $(BUILD)/opn_pair/stages || { echo "pair-eqcheck: synthesis left no stages in $(BUILD)/opn_pair/stages"; exit 1; }
	@cp -r $(BUILD)/opn_pair/stages $(PAIR_EQ)/in/stages
	@echo "eqcheck: reference of opn_pair"
	@$(SYNTHESIS) ref --top opn_pair $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIB)) \
	  --remove-port scan_out --findings $(PAIR_EQ)/findings.txt \
	  -o $(PAIR_EQ)/in/ref.v $(RTL) > $(PAIR_EQ)/logs/ref.log 2>&1 \
	  || { tail -20 $(PAIR_EQ)/logs/ref.log; exit 1; }
	@echo "eqcheck: netlist of the placed partition"
	@EQ_LEFS="$(LEFS)" EQ_DEF=$(BUILD)/opn_pair/place.def EQ_NETLIST=$(PAIR_EQ)/place.v \
	  $(ROUTER) -threads $(THREADS) -exit tools/eqcheck/netlist.tcl > $(PAIR_EQ)/logs/netlist.log 2>&1 \
	  || { tail -20 $(PAIR_EQ)/logs/netlist.log; exit 1; }
	@test -s $(PAIR_EQ)/place.v
	@python3 tools/eqcheck/drop_ports.py $(PAIR_EQ)/place.v $(PAIR_EQ)/in/net.v opn_pair scan_out
	@{ cat tools/eqcheck/opn_pair.yaml; \
	   echo "liberty_files: $(call eq_libs,$(SLOW_LIBS) $(SRAM_LIB))"; } > $(PAIR_EQ)/job.yaml
	@echo "eqcheck: placed opn_pair against the RTL"
	@cd $$(readlink -f $(PAIR_EQ)) && $(EQCHECK) --config job.yaml > logs/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" logs/run.log; exit $$status
