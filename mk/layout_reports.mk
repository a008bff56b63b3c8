# Reports on the routed layout: clock tree, clock trunks and end-of-life timing

LAYOUT_DEF ?= $(FLOW_OUT)/final.def
LAYOUT_SPEF ?= $(FLOW_OUT)/6_final.spef
LAYOUT_REPORTS ?= build/reports
LAYOUT_MODES = func shift
LAYOUT_CORNERS = slow fast
LAYOUT_TIMEOUT = 1800

.PHONY: clock-tree-report trunk-report eol-timing test-layout-reports

# Kit files as the flow sees them
layout_settings = test -f $(FLOW_VARIABLES) || { echo "$(FLOW_VARIABLES) missing: run the flow first"; exit 1; }; \
	$(call flow_settings,TECH_LEF|SC_LEF|ADDITIONAL_LEFS|SLOW_LIB_FILES|FAST_LIB_FILES) \
	&& export TECH_LEF SC_LEF ADDITIONAL_LEFS

# $(call layout_session,SCRIPT,MODE,CORNER,DEF,SPEF,SDC,LOG)
# Every corner is loaded in a session of its own, so that the delays of two
# corners' libraries are never mixed in one timing graph.
layout_session = if [ $(3) = fast ]; then libs="$$FAST_LIB_FILES"; else libs="$$SLOW_LIB_FILES"; fi; \
	LIB_FILES="$$libs" MODE=$(2) CORNER=$(3) DEF=$(4) SPEF=$(5) SDC=$(6) \
	  timeout $(LAYOUT_TIMEOUT) $(FLOW_PNR) -no_splash -exit $(1) > $(7) 2>&1

# Report text without the tool's file and database messages
layout_excerpt = sed -e '/^read .*generated-by/d' -e '/^generated-by/d' -e '/\[INFO ODB-/d' $(1)

# Sign-off's extraction of the loop's corner
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
signoff_spef_of = case $$corner in \
	  slow) export SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef;; \
	  fast) export SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef;; \
	  *) export SIGNOFF_SPEF=;; \
	esac

# $(call layout_report,NAME,SCRIPT): every mode at every corner into
# $(LAYOUT_REPORTS)/NAME.rpt, failing after the last run if any run failed
define layout_report
	@mkdir -p $(LAYOUT_REPORTS)/$(1)
	@$(layout_settings) && failed=0 && : > $(LAYOUT_REPORTS)/$(1).rpt \
	  && for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	    log=$(LAYOUT_REPORTS)/$(1)/$$mode-$$corner.log; \
	    $(signoff_spef_of); \
	    $(call layout_session,$(2),$$mode,$$corner,$(LAYOUT_DEF),$(LAYOUT_SPEF),constraints/pujili_ldpc_$$mode.sdc,$$log); \
	    status=$$?; \
	    $(call layout_excerpt,$$log) >> $(LAYOUT_REPORTS)/$(1).rpt; \
	    echo "exit status $$status" >> $(LAYOUT_REPORTS)/$(1).rpt; \
	    echo "$(1) $$mode $$corner: exit status $$status"; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; done; \
	  [ $$failed -eq 0 ] || { echo "$(1) failed, see $(LAYOUT_REPORTS)/$(1).rpt"; exit 1; }
endef

# The clock tree report reads sign-off's extraction where it is newer than
# the layout, as end-of-life timing does
clock-tree-report:
	$(call layout_report,$@,scripts/clock_tree_report.tcl)

# End-of-life timing reads sign-off's extraction of each corner where sign-off
# wrote it after the layout, and the flow's otherwise. The report opens with
# the parasitics that each session read.

eol-timing:
	@mkdir -p $(LAYOUT_REPORTS)/$@
	@$(layout_settings) && failed=0 \
	  && head=$(LAYOUT_REPORTS)/$@/parasitics.txt && body=$(LAYOUT_REPORTS)/$@/sessions.txt \
	  && : > $$head && : > $$body \
	  && for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	    log=$(LAYOUT_REPORTS)/$@/$$mode-$$corner.log; \
	    $(signoff_spef_of); \
	    $(call layout_session,scripts/eol_timing.tcl,$$mode,$$corner,$(LAYOUT_DEF),$(LAYOUT_SPEF),constraints/pujili_ldpc_$$mode.sdc,$$log); \
	    status=$$?; \
	    if [ $$status -eq 0 ] && ! grep -q '^PASS: ' $$log; then \
	      echo "FAIL: $$mode $$corner: no verdict" >> $$log; status=1; fi; \
	    if [ $$status -ne 0 ] && ! grep -q '^FAIL: ' $$log; then \
	      echo "FAIL: $$mode $$corner: ended with exit status $$status and no verdict" >> $$log; fi; \
	    echo "$$mode $$corner $$(grep -m 1 '^parasitics: ' $$log || echo 'parasitics: none read')" >> $$head; \
	    $(call layout_excerpt,$$log) >> $$body; \
	    echo "exit status $$status" >> $$body; \
	    echo "$@ $$mode $$corner: exit status $$status"; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; done; \
	  { echo "End-of-life timing of $(LAYOUT_DEF)"; cat $$head; echo; cat $$body; } > $(LAYOUT_REPORTS)/$@.rpt; \
	  cat $$head; \
	  [ $$failed -eq 0 ] || { echo "$@ failed, see $(LAYOUT_REPORTS)/$@.rpt"; exit 1; }

# The trunks depend on the layout alone, so one run in the functional mode does.
# The session names the trunk nets, and scripts/trunk_segments.py checks their
# wires in the DEF.
# $(call trunk_run,DEF,DIR,LOG)
trunk_run = rm -f $(2)/trunk_nets.txt; export TRUNK_NETS=$(2)/trunk_nets.txt; \
	$(call layout_session,scripts/trunk_report.tcl,func,slow,$(1),,constraints/pujili_ldpc_func.sdc,$(3)); \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  timeout $(LAYOUT_TIMEOUT) python3 scripts/trunk_segments.py --def $(1) --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	    --nets $(2)/trunk_nets.txt >> $(3) 2>&1; \
	  status=$$?; \
	fi

trunk-report:
	@mkdir -p $(LAYOUT_REPORTS)/$@
	@$(layout_settings) \
	  && $(call trunk_run,$(LAYOUT_DEF),$(LAYOUT_REPORTS)/$@,$(LAYOUT_REPORTS)/$@/func-slow.log); \
	  $(call layout_excerpt,$(LAYOUT_REPORTS)/$@/func-slow.log) > $(LAYOUT_REPORTS)/$@.rpt; \
	  echo "exit status $$status" >> $(LAYOUT_REPORTS)/$@.rpt; \
	  grep -E '^(trunk |PASS|FAIL)' $(LAYOUT_REPORTS)/$@.rpt; \
	  exit $$status

# Where the trunk report's exceptions lie and what stands next to each, with
# a map of the core (no verdict of its own: the trunk report gives that)
TRUNK_MAP_ECO_LOG ?= $(TRUNK_ECO_LOG)

trunk-map:
	@$(layout_settings) \
	  && python3 scripts/trunk_map.py --report $(LAYOUT_REPORTS)/trunk-report.rpt --def $(LAYOUT_DEF) \
	    --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --nets $(LAYOUT_REPORTS)/trunk-report/trunk_nets.txt \
	    $(if $(wildcard $(TRUNK_MAP_ECO_LOG)),--eco-log $(TRUNK_MAP_ECO_LOG)) \
	    --png $(LAYOUT_REPORTS)/trunk-map.png > $(LAYOUT_REPORTS)/trunk-map.txt; \
	  status=$$?; cat $(LAYOUT_REPORTS)/trunk-map.txt; exit $$status

# Every report must fail on a layout or constraints with a fault in them
LAYOUT_TEST = $(LAYOUT_REPORTS)/test-layout-reports

# $(call layout_must_fail,NAME,SCRIPT,DEF,SPEF,SDC,MESSAGE)
define layout_must_fail
	@$(layout_settings) \
	  && $(call layout_session,$(2),func,slow,$(3),$(4),$(5),$(LAYOUT_TEST)/$(1).log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE '$(6)' $(LAYOUT_TEST)/$(1).log; then \
	    echo "$(1): failed as it must (exit status $$status)"; grep -E '^FAIL' $(LAYOUT_TEST)/$(1).log | head -3; \
	  else \
	    echo "$(1): exit status $$status, no '$(6)' in $(LAYOUT_TEST)/$(1).log"; exit 1; \
	  fi
endef

# $(call trunk_must_fail,NAME,DEF,PATTERNS): every pattern of the file must be in the log
define trunk_must_fail
	@$(layout_settings) && mkdir -p $(LAYOUT_TEST)/$(1) \
	  && $(call trunk_run,$(2),$(LAYOUT_TEST)/$(1),$(LAYOUT_TEST)/$(1).log); \
	  missing=0; \
	  while read -r pattern; do \
	    grep -qE -- "$$pattern" $(LAYOUT_TEST)/$(1).log || { echo "$(1): no '$$pattern' in $(LAYOUT_TEST)/$(1).log"; missing=1; }; \
	  done < $(3); \
	  if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then \
	    echo "$(1): failed as it must (exit status $$status)"; grep -E '^FAIL' $(LAYOUT_TEST)/$(1).log | head -3; \
	  else \
	    echo "$(1): exit status $$status"; exit 1; \
	  fi
endef

test-layout-reports:
	@mkdir -p $(LAYOUT_TEST)
	python3 tests/layout_reports/bad_layout.py weak-root $(LAYOUT_DEF) $(LAYOUT_TEST)/weak_root.def
	python3 tests/layout_reports/bad_layout.py unrouted $(LAYOUT_DEF) $(LAYOUT_TEST)/unrouted.def
	python3 tests/layout_reports/bad_layout.py period constraints/pujili_ldpc_func.sdc $(LAYOUT_TEST)/period.sdc
	$(call layout_must_fail,clock-tree-report,scripts/clock_tree_report.tcl,$(LAYOUT_TEST)/weak_root.def,$(LAYOUT_SPEF),constraints/pujili_ldpc_func.sdc,^FAIL: core_clk: .* slew over)
	@$(layout_settings) && mkdir -p $(LAYOUT_TEST)/trunks \
	  && $(call trunk_run,$(LAYOUT_DEF),$(LAYOUT_TEST)/trunks,$(LAYOUT_TEST)/trunks/good.log); \
	  grep -E '^(trunk |PASS|FAIL)' $(LAYOUT_TEST)/trunks/good.log; \
	  python3 tests/layout_reports/bad_trunks.py $(LAYOUT_TEST)/trunks/good.log $(LAYOUT_DEF) \
	    $(LAYOUT_TEST)/trunk_faults.def $(LAYOUT_TEST)/trunks/faults.expect
	$(call trunk_must_fail,trunk-report-faults,$(LAYOUT_TEST)/trunk_faults.def,$(LAYOUT_TEST)/trunks/faults.expect)
	@echo '^FAIL: no routed trunk segment' > $(LAYOUT_TEST)/trunks/unrouted.expect
	$(call trunk_must_fail,trunk-report-unrouted,$(LAYOUT_TEST)/unrouted.def,$(LAYOUT_TEST)/trunks/unrouted.expect)
	printf 'VERSION 5.8 ;\nDESIGN pujili_ldpc ;\nUNITS DISTANCE MICRONS 1000 ;\nNETS 1 ;\n    - clk + USE CLOCK\n      + ROUTED Metal4 ( 0 0 ) ( 0 10000 ) Via9 ;\nEND NETS\nEND DESIGN\n' > $(LAYOUT_TEST)/trunks/unparsed.def
	printf 'clk\tcore_clk\tclk\t1\n' > $(LAYOUT_TEST)/trunks/unparsed.txt
	@$(layout_settings) && log=$(LAYOUT_TEST)/trunk-report-unparsed.log; \
	  python3 scripts/trunk_segments.py --def $(LAYOUT_TEST)/trunks/unparsed.def --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	    --nets $(LAYOUT_TEST)/trunks/unparsed.txt > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: trunk report not made: .* Via9 not read' $$log; then \
	    echo "trunk-report-unparsed: failed as it must (exit status $$status)"; grep '^FAIL' $$log; \
	  else \
	    echo "trunk-report-unparsed: exit status $$status, no verdict on the unread via in $$log"; exit 1; \
	  fi
	printf 'EXCEPTION clk Metal3 width 0.200 at (1.0 2.0)\n' > $(LAYOUT_TEST)/trunks/unread.rpt
	@$(layout_settings) && log=$(LAYOUT_TEST)/trunk-map-unread.log; \
	  python3 scripts/trunk_map.py --report $(LAYOUT_TEST)/trunks/unread.rpt --def $(LAYOUT_DEF) \
	    --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --nets $(LAYOUT_TEST)/trunks/trunk_nets.txt \
	    --png $(LAYOUT_TEST)/unread.png > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: trunk map not made: .*exception line not read' $$log; then \
	    echo "trunk-map-unread: failed as it must (exit status $$status)"; grep '^FAIL' $$log; \
	  else \
	    echo "trunk-map-unread: exit status $$status, no verdict on the unread line in $$log"; exit 1; \
	  fi
	python3 tests/layout_reports/bad_layout.py open-trunk $(LAYOUT_DEF) $(LAYOUT_TEST)/open_trunk.def
	@$(layout_settings) && log=$(LAYOUT_TEST)/trunk-eco-open.log; rm -f $(LAYOUT_TEST)/open_trunk.odb; \
	  TRUNK_ECO_DEF=$(LAYOUT_TEST)/open_trunk.def TRUNK_ECO_DRC=$(LAYOUT_TEST)/open_trunk_rules.rpt \
	    TRUNK_ECO_THREADS=$(FLOW_THREADS) TRUNK_ECO_OUTPUT=$(LAYOUT_TEST)/open_trunk.odb \
	    timeout $(LAYOUT_TIMEOUT) $(FLOW_PNR) -no_splash -exit $(PNR_TRUNK_ECO_SCRIPT) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: the trunk ECO left faults' $$log && [ ! -e $(LAYOUT_TEST)/open_trunk.odb ]; then \
	    echo "trunk-eco-open: failed as it must (exit status $$status)"; grep -E '^(trunk ECO|FAIL)' $$log; \
	  else \
	    echo "trunk-eco-open: exit status $$status, no verdict on the open trunk in $$log"; exit 1; \
	  fi
	printf 'no_such_net_of_the_layout\n' > $(LAYOUT_TEST)/unknown_net.txt
	@$(layout_settings) && $(call flow_settings,FILL_CELLS|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER) \
	  && log=$(LAYOUT_TEST)/trunk-reroute-unknown.log; rm -f $(LAYOUT_TEST)/unknown_net.def; \
	  TRUNK_REROUTE_DEF=$(LAYOUT_DEF) TRUNK_REROUTE_NETS=$(LAYOUT_TEST)/unknown_net.txt \
	    TRUNK_NETS=$(LAYOUT_TEST)/trunks/trunk_nets.txt TRUNK_REROUTE_OUTPUT=$(LAYOUT_TEST)/unknown_net.def \
	    TRUNK_ECO_THREADS=$(FLOW_THREADS) FILL_CELLS="$$FILL_CELLS" \
	    MIN_ROUTING_LAYER=$$MIN_ROUTING_LAYER MAX_ROUTING_LAYER=$$MAX_ROUTING_LAYER \
	    timeout $(LAYOUT_TIMEOUT) $(FLOW_PNR) -no_splash -exit $(PNR_TRUNK_REROUTE_SCRIPT) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: no net no_such_net_of_the_layout to route again' $$log \
	      && [ ! -e $(LAYOUT_TEST)/unknown_net.def ]; then \
	    echo "trunk-reroute-unknown: failed as it must (exit status $$status)"; grep '^FAIL' $$log; \
	  else \
	    echo "trunk-reroute-unknown: exit status $$status, no verdict on the unknown net in $$log"; exit 1; \
	  fi
	$(call layout_must_fail,eol-timing,scripts/eol_timing.tcl,$(LAYOUT_DEF),$(LAYOUT_SPEF),$(LAYOUT_TEST)/period.sdc,^FAIL: core_clk: [0-9]+ setup violation)
	sed -e 's/^set_timing_derate -late -cell_delay .*/set_timing_derate -late -cell_delay 1.05/' constraints/pujili_ldpc_func.sdc > $(LAYOUT_TEST)/fresh.sdc
	$(call layout_must_fail,eol-timing-fresh,scripts/eol_timing.tcl,$(LAYOUT_DEF),$(LAYOUT_SPEF),$(LAYOUT_TEST)/fresh.sdc,^FAIL: late cell derate 1.050 is below)
	$(call layout_must_fail,eol-timing-no-spef,scripts/eol_timing.tcl,$(LAYOUT_DEF),$(LAYOUT_TEST)/missing.spef,constraints/pujili_ldpc_func.sdc,^FAIL: no parasitics)
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "pujili_ldpc"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*D_NET core_clk 0.001\n*CONN\n*P core_clk I\n*CAP\n1 core_clk 0.001\n*END\n' > $(LAYOUT_TEST)/one_net.spef
	$(call layout_must_fail,eol-timing-one-net,scripts/eol_timing.tcl,$(LAYOUT_DEF),$(LAYOUT_TEST)/one_net.spef,constraints/pujili_ldpc_func.sdc,^FAIL: .* without parasitics)
	@rm -f $(LAYOUT_TEST)/*.def
