# The checks of every landing, in order; each runs even if an earlier one
# failed, and the last line counts them

CI_THREADS ?= 8
CI_STEPS = model-test ci-function synth equiv test-gate-copies final equiv-final ci-early check-floorplan \
  final-floorplan test-floorplan test-tm2-spacing test-netlist-sims test-layout-reports \
  handoff test-handoff

.PHONY: ci ci-function ci-early

# The mutants take about half an hour on their own, so they run in the whole
# sign-off (make signoff) and not at every landing
ci-function:
	signoff run signoff/pujili_ldpc.toml --only lock,design,bench,coverage \
	  --out build/signoff_ci_function -j $(CI_THREADS)

ci-early: place
	signoff run signoff/pujili_ldpc.toml --early build/flow/placed.def \
	  --out build/signoff_ci_early -j $(CI_THREADS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
