# The checks of every landing, in order; each runs even if an earlier one
# failed, and the last line counts them

CI_THREADS ?= 8
CI_STEPS = model-test ci-function ci-bench ci-bench-edges reset-edges synth equiv test-gate-copies final \
  routed-slack test-routed-slack equiv-final ci-early check-floorplan final-floorplan test-floorplan \
  test-tm2-spacing test-netlist-sims test-layout-reports handoff test-handoff

.PHONY: ci ci-function ci-bench ci-bench-edges ci-early

# The mutants take about half an hour on their own, so they run in the whole
# sign-off (make signoff) and not at every landing
ci-function:
	signoff run signoff/pujili_ldpc.toml --only lock,design,bench,coverage \
	  --out build/signoff_ci_function -j $(CI_THREADS)

# The bench with its bound checks, then sign-off's mutants 19 and 108 that
# the checks must catch. Its three builds run side by side.
ci-bench:
	$(MAKE) --no-print-directory -j 3 --output-sync=target bench-mutants

# The bench built at E = 1 and E = 2 on their own cases, side by side
ci-bench-edges:
	$(MAKE) --no-print-directory -j 2 --output-sync=target bench-e1 bench-e2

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
