# Testbench in Verilator, every run listed in design.json

BENCH_DIR := build/bench
BENCH_TOP := pujili_ldpc_tb
# The bound checks reach inside the RTL modules, which the flat netlists of
# sign-off's mutation and gate-level runs do not have, so only this bench
# compiles them and design.json does not list them
BENCH_CHECKS := tb/pujili_ldpc_checks.sv
BENCH_FILES := tb/pujili_ldpc_tb.sv $(BENCH_CHECKS)
BENCH_PERIOD_NS := 6.43
BENCH_JOBS := 2

PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v)

CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, \
  sg13g2_udp.v sg13g2_stdcell.v)

BENCH_RTL := $(if $(wildcard rtl/files.f),$(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f))

# Same build options as sign-off, so that a run behaves alike in both
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(BENCH_JOBS)

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) rtl/files.f $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	@echo "building the bench in $(BENCH_DIR)/obj"
	@verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) -o bench \
	  $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Runs each line of $(1)/runs.txt on $(1)/obj/bench
define bench_runs
@failed=0; total=0; \
while read -r args; do \
  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
  log=$(1)/run.$$name.log; \
  start=$$(date +%s%N); \
  $(1)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
  code=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
    printf '%-48s pass  %6d ms\n' "$$name" $$ms; \
  else \
    printf '%-48s FAIL  %6d ms  (%s)\n' "$$name" $$ms "$$log"; failed=$$((failed + 1)); \
  fi; \
  grep '^FIGURE ' $$log | sed 's/^/    /'; \
done < $(1)/runs.txt; \
echo "all runs: $$total ms, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: bench
# Sign-off takes at most 12 runs from design.json, so the saturated stream
# runs in this bench only
BENCH_OWN_RUNS := +case=saturated +sent

bench: $(BENCH_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@echo '$(BENCH_OWN_RUNS)' >> $(BENCH_DIR)/runs.txt
	$(call bench_runs,$(BENCH_DIR))

# The bench built at E = 1 and E = 2, each on its own cases. Sign-off builds
# the top at its default E = 3 only, so these runs are not in design.json.
BENCH_EDGES := 1 2
BENCH_RUNS_E1 := +case=e1_clean +sent +figures,+case=e1_noisy +figures
BENCH_RUNS_E2 := +case=e2_clean +sent +figures,+case=e2_noisy +figures
BENCH_EDGE_TARGETS := $(addprefix bench-e,$(BENCH_EDGES))

$(BENCH_DIR)_e%/obj/bench: $(BENCH_FILES) rtl/files.f $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)_e$*
	@echo "building the bench at E = $* in $(BENCH_DIR)_e$*/obj"
	@verilator $(BENCH_FLAGS) -GE=$* +define+BENCH_SETS_E --Mdir $(BENCH_DIR)_e$*/obj --top-module $(BENCH_TOP) -o bench \
	  $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)_e$*/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)_e$*/build.log; exit 1; }

.PHONY: $(BENCH_EDGE_TARGETS)
$(BENCH_EDGE_TARGETS): bench-e%: $(BENCH_DIR)_e%/obj/bench
	@echo '$(BENCH_RUNS_E$*)' | tr ',' '\n' > $(BENCH_DIR)_e$*/runs.txt
	$(call bench_runs,$(BENCH_DIR)_e$*)

# Sign-off's mutants 19 and 108 change no output, so only the bound checks
# can see them. Each is applied to a copy of the RTL, where at least one of
# the runs that reach it must fail with its check's message, after the intact
# RTL has passed every run (bench).
MUTANTS_DIR := build/bench_mutants
MUTANTS := 19 108
MUTANT_19_RUNS := restart join
MUTANT_19_MESSAGE := forced read of port
MUTANT_108_RUNS := axi_reset both_resets config erasures join
MUTANT_108_MESSAGE := written back in a write-hold cycle
MUTANT_RUN_SECONDS := 60
MUTANT_TARGETS := $(addprefix bench-mutant-,$(MUTANTS))

$(MUTANTS_DIR)/%/obj/bench: tests/bench_mutants/mutate.py $(BENCH_FILES) rtl/files.f $(BENCH_RTL)
	@mkdir -p $(MUTANTS_DIR)/$*
	@echo "building the bench on mutant $* in $(MUTANTS_DIR)/$*/obj"
	@python3 tests/bench_mutants/mutate.py $* rtl $(MUTANTS_DIR)/$*/rtl
	@verilator $(BENCH_FLAGS) --Mdir $(MUTANTS_DIR)/$*/obj --top-module $(BENCH_TOP) -o bench \
	  $(CELL_MODELS) $(SRAM_MODELS) $(patsubst rtl/%,$(MUTANTS_DIR)/$*/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(MUTANTS_DIR)/$*/build.log 2>&1 \
	  || { tail -30 $(MUTANTS_DIR)/$*/build.log; echo "mutant $*: FAIL, the bench did not build"; exit 1; }

.PHONY: bench-mutants $(MUTANT_TARGETS)
bench-mutants: $(MUTANT_TARGETS)
	@echo "bench mutants: $(MUTANTS) each caught by a bound check"

$(MUTANT_TARGETS): bench-mutant-%: $(MUTANTS_DIR)/%/obj/bench bench
	@caught=0; \
	for run in $(MUTANT_$*_RUNS); do \
	  log=$(MUTANTS_DIR)/$*/run.$$run.log; \
	  timeout $(MUTANT_RUN_SECONDS) $(MUTANTS_DIR)/$*/obj/bench +case=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q -e '$(MUTANT_$*_MESSAGE)' $$log; then \
	    echo "mutant $* $$run: caught"; caught=$$((caught + 1)); \
	    grep -m 1 -e '$(MUTANT_$*_MESSAGE)' $$log | sed 's/^/    /'; \
	  elif [ $$code -ne 0 ]; then \
	    echo "mutant $* $$run: failed with exit status $$code but without the check's message ($$log)"; \
	  else \
	    echo "mutant $* $$run: passed"; \
	  fi; \
	done; \
	if [ $$caught -eq 0 ]; then echo "mutant $*: FAIL, no run failed by its check"; exit 1; fi; \
	echo "mutant $*: caught in $$caught of $(words $(MUTANT_$*_RUNS)) runs"
