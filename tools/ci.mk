# ==========================================================================
# ci.mk: the checks that every landing runs
# ==========================================================================

# Jobs of the first step, side by side
CI_JOBS := pair-bench eco-bench grade-bench grade-early eco13-bench revision-bench revision-early \
  wide-early rf128-bench rf128-early

CI_STEPS := benches-grade eco-mutants-coverage pair-place pair-check \
  pair-eqcheck pair-early top-synth top-early

# Every step runs, also after a failure, and the last line counts them.
.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
	  fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

.PHONY: $(addprefix ci-,$(CI_STEPS)) $(addprefix ci-,$(CI_JOBS))

# Sign-off's lock, design and bench checks at the partition and on the
# patched sources of the release 1.1 top, in place of release 1.0's top,
# the 1.20 GHz grade's checks and release 1.3's change. The jobs run side
# by side, and each keeps its own log.
ci-benches-grade:
	@$(MAKE) --no-print-directory sources
	@$(MAKE) --no-print-directory eco-sources
	@$(MAKE) --no-print-directory GRADE=1200 grade-sources
	@$(MAKE) --no-print-directory GRADE=1200 eco13-sources
	@$(MAKE) --no-print-directory GRADE=1200_lp grade-sources
	@$(MAKE) --no-print-directory GRADE=wide grade-sources
	@$(MAKE) --no-print-directory GRADE=rf128 grade-sources
	@mkdir -p $(BUILD)/ci
	@for job in $(CI_JOBS); do \
	  $(MAKE) --no-print-directory ci-$$job > $(BUILD)/ci/$$job.log 2>&1 & \
	  echo $$! > $(BUILD)/ci/$$job.pid; \
	done; \
	status=0; \
	for job in $(CI_JOBS); do \
	  wait $$(cat $(BUILD)/ci/$$job.pid) || { status=1; echo "ci: $$job failed"; }; \
	  cat $(BUILD)/ci/$$job.log; \
	done; \
	exit $$status

ci-pair-bench:
	signoff run signoff/opn_pair.toml --only lock,design,bench --out $(BUILD)/signoff/opn_pair.bench

ci-eco-bench:
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/opn_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/opn_top_eco.bench

# The 1.20 GHz grade: lock and design at both levels and the bench on the
# grade's sources, whose RTL checks differ from release 1.1's in their
# arming (grade/assertion_arming.patch); the partition through placement
# with its early run
ci-grade-bench:
	@status=0; \
	signoff run signoff/opn_pair_1200.toml --only lock,design --out $(BUILD)/signoff/opn_pair_1200.design || status=1; \
	signoff run signoff/opn_top_1200.toml --only lock,design,bench --out $(BUILD)/signoff/opn_top_1200.bench || status=1; \
	exit $$status

ci-grade-early:
	$(MAKE) --no-print-directory GRADE=1200 pair-place
	signoff run signoff/opn_pair_1200.toml --early $(BUILD)/opn_pair_1200/place.def

# Release 1.3's change in metal: lock, design and bench on the grade's
# sources with the change's RTL, bench, model and constraint patches
ci-eco13-bench:
	$(MAKE) --no-print-directory GRADE=1200 eco13-sources
	signoff run signoff/opn_top_1200_eco.toml --only lock,design,bench --out $(BUILD)/signoff/opn_top_1200_eco.bench

# Revision B: lock and design at both levels and the bench, the copy-cycle
# sweep included, on the revision's sources; the partition through
# placement with its early run and its floorplan rules, the SRAM port gates
# among them
ci-revision-bench:
	$(MAKE) --no-print-directory GRADE=1200_lp grade-sources
	@status=0; \
	signoff run signoff/opn_pair_1200_lp.toml --only lock,design --out $(BUILD)/signoff/opn_pair_1200_lp.design || status=1; \
	signoff run signoff/opn_top_1200_lp.toml --only lock,design,bench --out $(BUILD)/signoff/opn_top_1200_lp.bench || status=1; \
	exit $$status

ci-revision-early:
	$(MAKE) --no-print-directory GRADE=1200_lp pair-place
	$(MAKE) --no-print-directory GRADE=1200_lp pair-check
	signoff run signoff/opn_pair_1200_lp.toml --early $(BUILD)/opn_pair_1200_lp/place.def

# Derivative W: lock and design at both levels, and the partition through
# placement with its own floorplan rules and its early run. Its sources and
# bench are revision B's, whose bench job runs above, so W's bench is left
# to make signoff.
ci-wide-early:
	$(MAKE) --no-print-directory GRADE=wide grade-sources
	@status=0; \
	signoff run signoff/opn_pair_wide.toml --only lock,design --out $(BUILD)/signoff/opn_pair_wide.design || status=1; \
	signoff run signoff/opn_top_wide.toml --only lock,design --out $(BUILD)/signoff/opn_top_wide.design || status=1; \
	$(MAKE) --no-print-directory GRADE=wide pair-place || status=1; \
	$(MAKE) --no-print-directory GRADE=wide pair-check || status=1; \
	signoff run signoff/opn_pair_wide.toml --early $(BUILD)/opn_pair_wide/place.def || status=1; \
	exit $$status

# Derivative R: lock and design at both levels and the bench on R's own
# sources, whose SRAM wrapper and core reset fix differ from revision B's,
# in one job; the partition through placement with its floorplan rules,
# the tie cells on the SRAMs' unused address bit and its early run in
# another. R's mutants and coverage run in its sign-off run under make
# signoff.
ci-rf128-bench:
	$(MAKE) --no-print-directory GRADE=rf128 grade-sources
	@status=0; \
	signoff run signoff/opn_pair_rf128.toml --only lock,design --out $(BUILD)/signoff/opn_pair_rf128.design || status=1; \
	signoff run signoff/opn_top_rf128.toml --only lock,design,bench --out $(BUILD)/signoff/opn_top_rf128.bench || status=1; \
	exit $$status

ci-rf128-early:
	$(MAKE) --no-print-directory GRADE=rf128 grade-sources
	@status=0; \
	$(MAKE) --no-print-directory GRADE=rf128 pair-place || status=1; \
	$(MAKE) --no-print-directory GRADE=rf128 pair-check || status=1; \
	$(MAKE) --no-print-directory GRADE=rf128 check-tie-cells || status=1; \
	signoff run signoff/opn_pair_rf128.toml --early $(BUILD)/opn_pair_rf128/place.def || status=1; \
	exit $$status

# Mutants drawn over every module of the patched design, the partition's
# modules among them, tested where they stand; coverage of all runs
ci-eco-mutants-coverage:
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/opn_top_eco.toml --only mutants,coverage -j 12 --out $(BUILD)/signoff/opn_top_eco.mutants

# The partition through global placement, and its floorplan and scan rules
ci-pair-place:
	$(MAKE) --no-print-directory pair-place

ci-pair-check:
	$(MAKE) --no-print-directory pair-check

# The placed partition's netlist against the RTL
ci-pair-eqcheck:
	$(MAKE) --no-print-directory pair-eqcheck

# Constraints against the limits: the placed partition, the synthesized top
ci-pair-early:
	$(MAKE) --no-print-directory pair-place
	signoff run signoff/opn_pair.toml --early $(BUILD)/opn_pair/place.def

ci-top-synth:
	$(MAKE) --no-print-directory top-synth

ci-top-early:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/opn_top.toml --early $(BUILD)/opn_top/synth.v
