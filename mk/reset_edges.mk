# Resets asserted between clock edges, RTL in the simulator

RESET_EDGES_DIR := build/reset_edges
RESET_EDGES_SEED ?= 1
RESET_EDGES_SECONDS ?= 100

.PHONY: reset-edges
reset-edges:
	@mkdir -p $(RESET_EDGES_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(abspath $(BENCH_RTL) tb/reset_edges_tb.sv) \
	  > $(RESET_EDGES_DIR)/files.f
	@start=$$(date +%s); \
	timeout $(RESET_EDGES_SECONDS) $(call simulate_rtl,$(RESET_EDGES_DIR)/files.f,reset_edges_tb,$(RESET_EDGES_SEED)) \
	  > $(RESET_EDGES_DIR)/sim.log 2>&1 < /dev/null; \
	code=$$?; \
	grep -v -e '^ *Time:' -e '^failures  check' -e 'warning' $(RESET_EDGES_DIR)/sim.log | sed -n '/ ns: /p' | head -n 40; \
	sed -n '/^failures  check/,$$p' $(RESET_EDGES_DIR)/sim.log; \
	echo "reset_edges_tb: exit $$code after $$(( $$(date +%s) - start )) s, log in $(RESET_EDGES_DIR)/sim.log"; \
	[ $$code -eq 0 ] && [ "$$(tail -n 1 $(RESET_EDGES_DIR)/sim.log)" = "RESET EDGES PASS" ] \
	  && ! grep -q -e FAIL -e ERROR $(RESET_EDGES_DIR)/sim.log
