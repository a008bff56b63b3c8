# Whole sign-off: the layout rebuilt to GDS, the hand-off views, the sign-off
# run in both modes and corners, and the project's own layout checks

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 4
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SIGNOFF_OWN = scan-shift-sim reset-sim clock-tree-report trunk-report eol-timing tm2-spacing final-floorplan

.PHONY: signoff signoff-run tm2-spacing final-floorplan test-tm2-spacing

signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final
	@passed=0; failed=0; \
	for step in handoff signoff-run $(SIGNOFF_OWN); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, to be
# committed after a change that moves them
signoff-run:
	signoff run signoff/pujili_ldpc.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record)

# TopMetal2 wide-line spacing, which the kit's deck leaves to its recommended set
tm2-spacing: $(FLOW_RESULTS)/final.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --gds $< --top pujili_ldpc

test-tm2-spacing:
	@mkdir -p build/tests
	$(KLAYOUT_PYTHON) tests/tm2/bad_tm2.py build/tests/bad_tm2.gds
	@if $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --gds build/tests/bad_tm2.gds --top bad_tm2; then \
	  echo "the spacing check passed a bad layout"; exit 1; fi

# Outline, utilization, macros, pins and chains of the final layout
final-floorplan: $(FLOW_RESULTS)/final.def $(FLOW_VARIABLES)
	python3 scripts/check_floorplan.py --def $< --variables $(FLOW_VARIABLES)
