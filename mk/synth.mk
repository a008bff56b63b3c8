# Synthesis and equivalence

SYNTH_DIR = build/synth
SYNTH_E2_DIR = build/synth_e2
SYNTH_E1_DIR = build/synth_e1
SYNTH_SDC = constraints/pujili_ldpc_func.sdc

# Everything that shapes the netlist, by content
SYNTH_INPUTS = $(sort $(shell find rtl -type f 2>/dev/null)) $(SYNTH_SCRIPT) $(SYNTH_SDC) /opt/signoff/sdc.tcl

# $(call synth_rules,OUT_DIR,PARAMETERS): the netlist is built again only when the
# hash of its inputs changes, whatever their dates.
define synth_rules
$(1)/inputs.sha256: FORCE
	@mkdir -p $(1)
	@{ echo "$$(SYNTH_VERSION) $$(call synthesize,$(1),$$(SYNTH_SDC),$(2))"; sha256sum $$(SYNTH_INPUTS); } | sha256sum > $(1)/inputs.new
	@if cmp -s $(1)/inputs.new $$@; then rm $(1)/inputs.new; else mv $(1)/inputs.new $$@; fi

$(1)/pujili_ldpc.v: $(1)/inputs.sha256
	@rm -f $$@
	$$(call synthesize,$(1),$$(SYNTH_SDC),$(2)) $$(SYNTH_THREADS) > $(1)/synth.log 2>&1 || { rm -f $$@; tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/cells_by_unit.txt
endef

$(eval $(call synth_rules,$(SYNTH_DIR),))
$(eval $(call synth_rules,$(SYNTH_E2_DIR),E=2))
$(eval $(call synth_rules,$(SYNTH_E1_DIR),E=1))

.PHONY: synth synth-e2 synth-e1 equiv equiv-final early-synth test-gate-copies FORCE
FORCE:

synth: $(SYNTH_DIR)/pujili_ldpc.v

# Sizing runs at smaller E, for the record
synth-e2: $(SYNTH_E2_DIR)/pujili_ldpc.v
synth-e1: $(SYNTH_E1_DIR)/pujili_ldpc.v

equiv: $(SYNTH_DIR)/pujili_ldpc.v
	$(call prove_equal,$(SYNTH_DIR),$(SYNTH_DIR)/pujili_ldpc.v,build/equiv)

early-synth: $(SYNTH_DIR)/pujili_ldpc.v
	signoff run signoff/pujili_ldpc.toml --early $(SYNTH_DIR)/pujili_ldpc.v --out build/signoff_early_synth -j $(THREADS)

# The routed netlist, with its scan chains held in the functional mode
equiv-final: $(SYNTH_DIR)/pujili_ldpc.v $(FLOW_RESULTS)/final.v
	$(call prove_equal,$(SYNTH_DIR),$(FLOW_RESULTS)/final.v,build/equiv_final,scan)

# Folding of the layout's clock gate copies before the routed equivalence:
# a true copy is folded, a copy with an inverted enable must be refused
test-gate-copies:
	@mkdir -p build/tests
	python3 scripts/merge_gate_copies.py tests/cases/gate_copies_good.v build/tests/gate_copies_good.v
	@if python3 scripts/merge_gate_copies.py tests/cases/gate_copies_bad.v build/tests/gate_copies_bad.v; then \
	  echo "a copy with an inverted enable was folded"; exit 1; fi
	@echo "the copy with an inverted enable was refused, as it must be"
