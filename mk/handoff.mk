# Hand-off views of the routed layout in $(FLOW_RESULTS)

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TIMEOUT = 1800
HANDOFF_DATABASE = $(FLOW_RESULTS)/6_final.odb
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast

.PHONY: handoff test-handoff

handoff: $(HANDOFF_DIR)/pujili_ldpc.gds $(HANDOFF_DIR)/pujili_ldpc.lef \
	$(HANDOFF_DIR)/pujili_ldpc_slow.lib $(HANDOFF_DIR)/pujili_ldpc_fast.lib \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pujili_ldpc_$(mode).sdc) \
	$(HANDOFF_DIR)/pin_order.csv $(HANDOFF_WORK)/port_budgets.rpt \
	$(HANDOFF_WORK)/read_back.log $(HANDOFF_WORK)/gds_pins.log \
	$(HANDOFF_WORK)/netlist_logical.log $(HANDOFF_WORK)/netlist_physical.log
	@cd $(HANDOFF_DIR) && missing=$$(for view in $(HANDOFF_VIEW_FILES); do test -s $$view || echo $$view; done) \
	  && if [ -n "$$missing" ]; then echo "FAIL: views missing in $(HANDOFF_DIR): $$missing"; exit 1; fi \
	  && ls -l $(HANDOFF_VIEW_FILES)

HANDOFF_VIEW_FILES = pujili_ldpc.gds pujili_ldpc.lef pujili_ldpc_slow.lib pujili_ldpc_fast.lib \
	pujili_ldpc.v pujili_ldpc_physical.v pujili_ldpc_slow.spef pujili_ldpc_typ.spef pujili_ldpc_fast.spef \
	pujili_ldpc_func.sdc pujili_ldpc_shift.sdc pin_order.csv

# Kit files as the flow saw them
handoff_settings = test -f $(FLOW_VARIABLES) || { echo "$(FLOW_VARIABLES) missing: run the flow first"; exit 1; }; \
	$(call flow_settings,PLATFORM_DIR|TECH_LEF|SC_LEF|ADDITIONAL_LEFS|SLOW_LIB_FILES|FAST_LIB_FILES|RCX_RULES) \
	&& export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS

# $(call handoff_session,SCRIPT,LOG): one session of the router's timer, timed
handoff_session = start=$$(date +%s); \
	timeout $(HANDOFF_TIMEOUT) $(FLOW_PNR) -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1; \
	status=$$?; echo "$(notdir $(1)): exit status $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { grep -E '^(FAIL|Error)' $(2) | head -5; exit 1; }

# GDS: the filled layout that sign-off reads. The flow's own files are read,
# never named as prerequisites, so that no flow step starts from here.
$(HANDOFF_DIR)/pujili_ldpc.gds: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@test -f $(FLOW_RESULTS)/final.gds || { echo "$(FLOW_RESULTS)/final.gds missing: run the flow first"; exit 1; }
	@cmp -s $(FLOW_RESULTS)/final.gds $@ || cp $(FLOW_RESULTS)/final.gds $@

$(HANDOFF_DIR)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Extraction rules of the slow and fast corners: the kit's with 1.12 and
# 0.88 times the capacitance, as sign-off extracts
$(HANDOFF_WORK)/rcx_slow.rules $(HANDOFF_WORK)/rcx_fast.rules: $(HANDOFF_WORK)/rcx_%.rules: scripts/scale_rcx_rules.py
	@mkdir -p $(HANDOFF_WORK)
	@$(handoff_settings) && python3 scripts/scale_rcx_rules.py --rules $$RCX_RULES \
	  --factor $(if $(filter slow,$*),1.12,0.88) --out $@

# Netlists, pin shapes, the router's abstract and the SPEF of each corner
HANDOFF_VIEWS = $(HANDOFF_WORK)/views.log
$(HANDOFF_VIEWS): $(HANDOFF_DATABASE) $(HANDOFF_WORK)/rcx_slow.rules $(HANDOFF_WORK)/rcx_fast.rules \
	scripts/handoff/views.tcl flow/layer_parasitics.tcl
	@$(handoff_settings) && export DATABASE=$(HANDOFF_DATABASE) LAYER_PARASITICS=flow/layer_parasitics.tcl \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  RCX_CORNERS="slow $(HANDOFF_WORK)/rcx_slow.rules typ $$RCX_RULES fast $(HANDOFF_WORK)/rcx_fast.rules" \
	  && $(call handoff_session,scripts/handoff/views.tcl,$@.tmp) && mv $@.tmp $@
	@grep -E '^physical cell' $@

$(HANDOFF_DIR)/pujili_ldpc.lef: $(HANDOFF_VIEWS) scripts/handoff/abstract_lef.py
	@$(handoff_settings) && python3 scripts/handoff/abstract_lef.py --abstract $(HANDOFF_WORK)/pujili_ldpc_abstract.lef \
	  --pins $(HANDOFF_WORK)/pins.txt --tech-lef $$TECH_LEF --out $@

# $(call handoff_timing,MODE,CORNER,MODEL): the clock arrivals of a mode at a
# corner, and the Liberty model if MODEL is named
define handoff_timing
$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt $(3) &: $(HANDOFF_VIEWS) constraints/pujili_ldpc_$(1).sdc scripts/handoff/timing_model.tcl
	@rm -f $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt $(3)
	@$$(handoff_settings) && export LIB_FILES="$$$$$(if $(filter fast,$(2)),FAST,SLOW)_LIB_FILES" \
	  DATABASE=$(HANDOFF_DATABASE) SPEF=$(HANDOFF_DIR)/pujili_ldpc_$(2).spef \
	  SDC=constraints/pujili_ldpc_$(1).sdc CORNER=$(2) MODEL=$(3) ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt \
	  && $$(call handoff_session,scripts/handoff/timing_model.tcl,$(HANDOFF_WORK)/timing_$(1)_$(2).log)
	@grep '^clock ' $(HANDOFF_WORK)/timing_$(1)_$(2).log
endef
$(eval $(call handoff_timing,func,slow,$(HANDOFF_DIR)/pujili_ldpc_slow.lib))
$(eval $(call handoff_timing,func,fast,$(HANDOFF_DIR)/pujili_ldpc_fast.lib))
$(eval $(call handoff_timing,shift,slow,))
$(eval $(call handoff_timing,shift,fast,))

# Constraints for integration and the port budgets they hold
$(HANDOFF_DIR)/pujili_ldpc_%.sdc $(HANDOFF_WORK)/budgets_%.txt: constraints/pujili_ldpc_%.sdc scripts/handoff/write_sdc.tcl \
	$(HANDOFF_VIEWS) $(HANDOFF_WORK)/arrivals_%_slow.txt $(HANDOFF_WORK)/arrivals_%_fast.txt
	tclsh scripts/handoff/write_sdc.tcl $< $* $(HANDOFF_WORK)/pins.txt $(HANDOFF_WORK)/arrivals_$*_slow.txt \
	  $(HANDOFF_WORK)/arrivals_$*_fast.txt $(HANDOFF_DIR)/pujili_ldpc_$*.sdc $(HANDOFF_WORK)/budgets_$*.txt

# The models' port arcs against the functional budgets
$(HANDOFF_WORK)/port_budgets.rpt: $(HANDOFF_WORK)/budgets_func.txt $(HANDOFF_DIR)/pujili_ldpc_slow.lib \
	$(HANDOFF_DIR)/pujili_ldpc_fast.lib scripts/handoff/check_model.py
	@python3 scripts/handoff/check_model.py --budgets $< \
	  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(HANDOFF_DIR)/pujili_ldpc_$(corner).lib \
	  --arrivals $(corner)=$(HANDOFF_WORK)/arrivals_func_$(corner).txt) > $@.tmp; \
	  status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Abstract and models in a design of their own
$(HANDOFF_WORK)/read_back.log: $(HANDOFF_DIR)/pujili_ldpc.lef $(HANDOFF_DIR)/pujili_ldpc_slow.lib \
	$(HANDOFF_DIR)/pujili_ldpc_fast.lib $(HANDOFF_WORK)/budgets_func.txt scripts/handoff/read_back.tcl
	@$(handoff_settings) && export ABSTRACT=$(HANDOFF_DIR)/pujili_ldpc.lef WORK=$(HANDOFF_WORK) \
	  SLOW_MODEL=$(HANDOFF_DIR)/pujili_ldpc_slow.lib FAST_MODEL=$(HANDOFF_DIR)/pujili_ldpc_fast.lib \
	  ARRIVALS=$(HANDOFF_WORK)/arrivals_func_slow.txt BUDGETS=$(HANDOFF_WORK)/budgets_func.txt \
	  && $(call handoff_session,scripts/handoff/read_back.tcl,$@.tmp) && mv $@.tmp $@
	@grep -E '^(abstract|models|read back|PASS)' $@

# Pins of the GDS against the abstract
$(HANDOFF_WORK)/gds_pins.log: $(HANDOFF_DIR)/pujili_ldpc.gds $(HANDOFF_DIR)/pujili_ldpc.lef scripts/handoff/check_gds.py
	@$(handoff_settings) && start=$$(date +%s) \
	  && $(KLAYOUT_PYTHON) scripts/handoff/check_gds.py --gds $< --lef $(HANDOFF_DIR)/pujili_ldpc.lef \
	  --map $$PLATFORM_DIR/sg13g2.map > $@.tmp 2>&1; status=$$?; cat $@.tmp; \
	  echo "check_gds.py: exit status $$status, $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ] && mv $@.tmp $@

# $(call handoff_netlist,NAME,NETLIST,SPEF,SDC): a netlist linked on the kit's
# cells, with parasitics and constraints read onto it
define handoff_netlist
$(HANDOFF_WORK)/netlist_$(1).log: $(HANDOFF_VIEWS) $(4) scripts/handoff/read_netlist.tcl
	@$$(handoff_settings) && export LIB_FILES="$$$$SLOW_LIB_FILES" NETLIST=$(2) SPEF=$(3) SDC=$(4) \
	  INSTANCES=$(HANDOFF_WORK)/instances.txt KIND=$(1) \
	  && $$(call handoff_session,scripts/handoff/read_netlist.tcl,$$@.tmp) \
	  && if sed -n '/^constraints begin/,/^constraints end/p' $$@.tmp | grep -E 'WARNING|ERROR'; then \
	    echo "FAIL: $(4) names objects that $(2) lacks"; exit 1; fi && mv $$@.tmp $$@
	@grep -E '^(netlist|parasitics|constraints [^be]|PASS)' $$@
endef
$(eval $(call handoff_netlist,logical,$(HANDOFF_DIR)/pujili_ldpc.v,$(HANDOFF_DIR)/pujili_ldpc_typ.spef,$(HANDOFF_DIR)/pujili_ldpc_func.sdc))
$(eval $(call handoff_netlist,physical,$(HANDOFF_DIR)/pujili_ldpc_physical.v,,$(HANDOFF_DIR)/pujili_ldpc_shift.sdc))

# Every check of the hand-off must fail on an input with a fault planted
HANDOFF_TEST = $(HANDOFF_WORK)/test-handoff

# $(call handoff_must_fail,NAME,COMMAND,MESSAGE)
define handoff_must_fail
	@$(2) > $(HANDOFF_TEST)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE '$(3)' $(HANDOFF_TEST)/$(1).log; then \
	    echo "$(1): failed as it must (exit status $$status)"; grep -E '$(3)' $(HANDOFF_TEST)/$(1).log | head -2; \
	  else \
	    echo "$(1): exit status $$status, no '$(3)' in $(HANDOFF_TEST)/$(1).log"; exit 1; \
	  fi
endef

test-handoff: handoff
	@mkdir -p $(HANDOFF_TEST)
	@python3 scripts/handoff/plant_fault.py budget $(HANDOFF_WORK)/budgets_func.txt $(HANDOFF_TEST)/budgets_func.txt
	$(call handoff_must_fail,check-model,python3 scripts/handoff/check_model.py --budgets $(HANDOFF_TEST)/budgets_func.txt \
	  --model slow=$(HANDOFF_DIR)/pujili_ldpc_slow.lib --arrivals slow=$(HANDOFF_WORK)/arrivals_func_slow.txt,^slow +llr_data +setup .*OVER)
	@python3 scripts/handoff/plant_fault.py pin-shift $(HANDOFF_WORK)/pins.txt $(HANDOFF_TEST)/pins.txt
	$(call handoff_must_fail,abstract-lef,$(handoff_settings) && python3 scripts/handoff/abstract_lef.py \
	  --abstract $(HANDOFF_WORK)/pujili_ldpc_abstract.lef --pins $(HANDOFF_TEST)/pins.txt --tech-lef $$TECH_LEF \
	  --out $(HANDOFF_TEST)/pujili_ldpc.lef,^FAIL: pin dec_valid)
	@python3 scripts/handoff/plant_fault.py lef-pin $(HANDOFF_DIR)/pujili_ldpc.lef $(HANDOFF_TEST)/pujili_ldpc.lef
	$(call handoff_must_fail,check-gds,$(handoff_settings) && $(KLAYOUT_PYTHON) scripts/handoff/check_gds.py \
	  --gds $(HANDOFF_DIR)/pujili_ldpc.gds --lef $(HANDOFF_TEST)/pujili_ldpc.lef --map $$PLATFORM_DIR/sg13g2.map,^FAIL: .*dec_valid)
	@python3 scripts/handoff/plant_fault.py reason constraints/pujili_ldpc_func.sdc $(HANDOFF_TEST)/pujili_ldpc_func.sdc
	$(call handoff_must_fail,write-sdc,tclsh scripts/handoff/write_sdc.tcl $(HANDOFF_TEST)/pujili_ldpc_func.sdc func \
	  $(HANDOFF_WORK)/pins.txt $(HANDOFF_WORK)/arrivals_func_slow.txt $(HANDOFF_WORK)/arrivals_func_fast.txt \
	  $(HANDOFF_TEST)/out.sdc $(HANDOFF_TEST)/out.txt,^FAIL: .*exception without a reason)
	@python3 scripts/handoff/plant_fault.py model-pin $(HANDOFF_DIR)/pujili_ldpc_slow.lib $(HANDOFF_TEST)/pujili_ldpc_slow.lib
	$(call handoff_must_fail,read-back,$(handoff_settings) && export ABSTRACT=$(HANDOFF_DIR)/pujili_ldpc.lef \
	  WORK=$(HANDOFF_TEST) SLOW_MODEL=$(HANDOFF_TEST)/pujili_ldpc_slow.lib FAST_MODEL=$(HANDOFF_DIR)/pujili_ldpc_fast.lib \
	  ARRIVALS=$(HANDOFF_WORK)/arrivals_func_slow.txt BUDGETS=$(HANDOFF_WORK)/budgets_func.txt \
	  && timeout $(HANDOFF_TIMEOUT) $(FLOW_PNR) -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff/read_back.tcl,^FAIL: .*dec_valid)
	@python3 scripts/handoff/plant_fault.py reference $(HANDOFF_DIR)/pujili_ldpc_func.sdc $(HANDOFF_TEST)/pujili_ldpc_func.sdc
	$(call handoff_must_fail,read-netlist,$(handoff_settings) && export LIB_FILES="$$SLOW_LIB_FILES" \
	  NETLIST=$(HANDOFF_DIR)/pujili_ldpc.v SPEF= SDC=$(HANDOFF_TEST)/pujili_ldpc_func.sdc \
	  INSTANCES=$(HANDOFF_WORK)/instances.txt KIND=logical \
	  && timeout $(HANDOFF_TIMEOUT) $(FLOW_PNR) -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff/read_netlist.tcl,CLK_missing)
	@sed '/^set_driving_cell/d' constraints/pujili_ldpc_func.sdc > $(HANDOFF_TEST)/undriven.sdc
	$(call handoff_must_fail,timing-model,$(handoff_settings) && export LIB_FILES="$$SLOW_LIB_FILES" \
	  DATABASE=$(HANDOFF_DATABASE) SPEF=$(HANDOFF_DIR)/pujili_ldpc_slow.spef SDC=$(HANDOFF_TEST)/undriven.sdc \
	  CORNER=slow MODEL= ARRIVALS=$(HANDOFF_TEST)/arrivals.txt \
	  && timeout $(HANDOFF_TIMEOUT) $(FLOW_PNR) -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff/timing_model.tcl,^FAIL: no .set_driving_cell)
	@rm -f $(HANDOFF_TEST)/*.lef $(HANDOFF_TEST)/*.lib
