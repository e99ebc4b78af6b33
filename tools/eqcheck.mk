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
# The job lets x of the reference take any value, so the reference may hold
# only the unknown values listed in opn_pair_unknowns.txt.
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
	@python3 tools/eqcheck/check_unknowns.py $(PAIR_EQ)/findings.txt tools/eqcheck/opn_pair_unknowns.txt
	@echo "eqcheck: netlist of the placed partition"
	@EQ_LEFS="$(LEFS)" EQ_DEF=$(BUILD)/opn_pair/place.def EQ_NETLIST=$(PAIR_EQ)/place.v \
	  $(ROUTER) -threads $(THREADS) -exit tools/eqcheck/netlist.tcl > $(PAIR_EQ)/logs/netlist.log 2>&1 \
	  || { tail -20 $(PAIR_EQ)/logs/netlist.log; exit 1; }
	@test -s $(PAIR_EQ)/place.v
	@python3 tools/eqcheck/drop_ports.py $(PAIR_EQ)/place.v $(PAIR_EQ)/in/net.v opn_pair scan_out
	@{ cat tools/eqcheck/opn_pair.yaml; \
	   echo "threads: $(THREADS)"; \
	   echo "liberty_files: $(call eq_libs,$(SLOW_LIBS) $(SRAM_LIB))"; } > $(PAIR_EQ)/job.yaml
	@echo "eqcheck: placed opn_pair against the RTL"
	@cd $$(readlink -f $(PAIR_EQ)) && $(call timed,$(EQCHECK) --config job.yaml > logs/run.log 2>&1,runtime.txt); \
	  status=$$?; grep -h "Verdict" logs/run.log || tail -5 logs/run.log; \
	  echo "eqcheck: exit $$status after $$(cat runtime.txt) s"; exit $$status

# --------------------------------------------------------------------------
# The same job on netlists with one gate changed
# --------------------------------------------------------------------------

# Each fault turns the nearest AND2 before a register group into an OR2 and
# must end as not equivalent (exit 1). It reuses the inputs of pair-eqcheck.
EQ_FAULTS := datapath:u_convert_outer.a_stage2_q control:u_staging.write_enable \
  queue:u_bank_sched.read_address

.PHONY: pair-eqcheck-faults
pair-eqcheck-faults:
	@test -s $(PAIR_EQ)/in/net.v -a -s $(PAIR_EQ)/job.yaml || { echo "pair-eqcheck-faults: run make pair-eqcheck first"; exit 1; }
	@failed=0; \
	for fault in $(EQ_FAULTS); do \
	  name=$${fault%%:*}; register=$${fault#*:}; \
	  python3 tools/eqcheck/swap_cell.py $(PAIR_EQ)/in/net.v $(PAIR_EQ)/in/fault_$$name.v $$register AND2x2 OR2x2 \
	    || { failed=$$((failed + 1)); continue; }; \
	  sed -e "s|'in/net.v'|'in/fault_$$name.v'|" -e "s|'report.json'|'report_$$name.json'|" \
	    -e "s|'eqcheck.log'|'eqcheck_$$name.log'|" $(PAIR_EQ)/job.yaml > $(PAIR_EQ)/job_$$name.yaml; \
	  ( cd $$(readlink -f $(PAIR_EQ)) && $(EQCHECK) --config job_$$name.yaml > logs/run_$$name.log 2>&1 ); \
	  status=$$?; grep -h "Verdict" $(PAIR_EQ)/logs/run_$$name.log || tail -5 $(PAIR_EQ)/logs/run_$$name.log; \
	  if [ $$status -eq 1 ]; then echo "eqcheck: fault $$name found"; \
	  else echo "eqcheck: fault $$name ended with exit $$status, not 1"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
