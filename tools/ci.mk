# ==========================================================================
# ci.mk: the checks that every landing runs
# ==========================================================================

CI_STEPS := pair-bench top-bench top-mutants-coverage pair-place pair-check \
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

.PHONY: $(addprefix ci-,$(CI_STEPS))

# Sign-off's lock, design and bench checks at both levels
ci-pair-bench:
	signoff run signoff/opn_pair.toml --only lock,design,bench --out $(BUILD)/signoff/opn_pair.bench

ci-top-bench:
	signoff run signoff/opn_top.toml --only lock,design,bench --out $(BUILD)/signoff/opn_top.bench

# Mutants drawn over every module of the design, the partition's modules
# among them, tested where they stand; coverage of all runs since the RTL
# freeze
ci-top-mutants-coverage:
	signoff run signoff/opn_top.toml --only mutants,coverage -j 6 --out $(BUILD)/signoff/opn_top.mutants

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
