# Scan shift and reset simulations of the laid-out netlist

LAYOUT_NETLIST ?= build/flow/final.v
NETLIST_SIMS_DIR ?= build/netlist_sims
NETLIST_SIM_SEED ?= 1
NETLIST_SIM_SECONDS ?= 300

# $(call netlist_sim,DIR,NETLIST,TESTBENCH,TOP,PASS_LINE[,PLUSARGS]). A run that
# the time limit cuts off ends without its pass line, so it fails.
define netlist_sim
mkdir -p $(1); \
printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(abspath $(2) $(3)) > $(1)/files.f; \
start=$$(date +%s); \
timeout $(NETLIST_SIM_SECONDS) $(call simulate_netlist,$(1)/files.f,$(4),$(NETLIST_SIM_SEED),$(6)) \
  > $(1)/sim.log 2>&1 < /dev/null; \
code=$$?; \
grep -v -i warning $(1)/sim.log | tail -n 40; \
echo "$(4) on $(2): exit $$code after $$(( $$(date +%s) - start )) s, log in $(1)/sim.log"; \
[ $$code -eq 0 ] && grep -q -x '$(strip $(5))' $(1)/sim.log && ! grep -q -e FAIL -e ERROR $(1)/sim.log
endef

# $(call expect_failure,DESCRIPTION,COMMAND,LOG,MESSAGE): passes only if the command
# fails and prints the message, so that a crash or a missing file is no pass
define expect_failure
if $(2) > $(3) 2>&1; then code=0; else code=1; fi; \
grep -v -i warning $(3) | tail -n 40; \
if [ $$code -eq 0 ]; then echo "$(1): passed, but must fail"; exit 1; \
elif grep -q -e '$(strip $(4))' $(3); then echo "$(1): failed as it must"; \
else echo "$(1): failed without '$(strip $(4))'"; exit 1; fi
endef

.PHONY: scan-shift-sim reset-sim test-netlist-sims layout-netlist

layout-netlist:
	@test -s $(LAYOUT_NETLIST) || { echo "no netlist at $(LAYOUT_NETLIST)"; exit 1; }

scan-shift-sim: layout-netlist
	@mkdir -p $(NETLIST_SIMS_DIR)/scan_shift
	@python3 tests/netlist_sims/scan_chains.py $(LAYOUT_NETLIST) $(NETLIST_SIMS_DIR)/scan_shift/chains.txt
	@$(call netlist_sim,$(NETLIST_SIMS_DIR)/scan_shift,$(LAYOUT_NETLIST),tb/scan_shift_tb.sv,scan_shift_tb,\
	  SCAN SHIFT PASS: 24 chains,+chains=$(abspath $(NETLIST_SIMS_DIR)/scan_shift/chains.txt))

reset-sim: layout-netlist
	@$(call netlist_sim,$(NETLIST_SIMS_DIR)/reset,$(LAYOUT_NETLIST),tb/reset_x_tb.sv,reset_x_tb,RESET X PASS)

# Each check must fail on a broken copy of the netlist. The shift bench takes
# the chain lengths of the intact netlist, as the tracer refuses the broken one.
BROKEN_DIR = $(NETLIST_SIMS_DIR)/broken

test-netlist-sims: scan-shift-sim reset-sim
	@mkdir -p $(BROKEN_DIR)
	@python3 tests/netlist_sims/break_chain.py $(LAYOUT_NETLIST) $(BROKEN_DIR)/chain.v
	@$(call expect_failure,chain tracer on a broken chain,\
	  python3 tests/netlist_sims/scan_chains.py $(BROKEN_DIR)/chain.v $(BROKEN_DIR)/chains.txt,\
	  $(BROKEN_DIR)/tracer.log,on no chain)
	@$(call expect_failure,scan shift on a broken chain,\
	  { $(call netlist_sim,$(BROKEN_DIR)/scan_shift,$(BROKEN_DIR)/chain.v,tb/scan_shift_tb.sv,scan_shift_tb,\
	  SCAN SHIFT PASS: 24 chains,+chains=$(abspath $(NETLIST_SIMS_DIR)/scan_shift/chains.txt)); },\
	  $(BROKEN_DIR)/scan_shift.log,SCAN SHIFT FAIL: 1 of 24 chains)
	@python3 tests/netlist_sims/break_reset.py $(LAYOUT_NETLIST) $(BROKEN_DIR)/reset.v
	@$(call expect_failure,reset on a register without reset,\
	  { $(call netlist_sim,$(BROKEN_DIR)/reset,$(BROKEN_DIR)/reset.v,tb/reset_x_tb.sv,reset_x_tb,RESET X PASS); },\
	  $(BROKEN_DIR)/reset.log,dec_valid is X)
	@echo "netlist sims: every check failed on its broken netlist"
