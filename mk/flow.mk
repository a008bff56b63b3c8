# Layout flow from the netlist to GDS, each step restarted only when the
# content of its inputs changes

FLOW_OUT ?= build/flow
FLOW_THREADS = 4
FLOW_PNR = $(if $(PNR_EXE),$(PNR_EXE),openroad)
FLOW_PICTURE ?= runs/placed.png
FLOW_FINAL_PICTURE ?= runs/final.png

# Pictures for the repository: 700 pixels wide in 128 colours
shrink_picture = convert $(1) -resize 700x -colors 128 PNG8:$(1)

# The project's own variables given on make's command line (this file's, and
# those of sign-off, CI, the reports and the hand-off, and the ECO script,
# which counts as a file of the ECO step) are not passed on to
# the flow, so they stay out of its content stamps: a whole run with
# SIGNOFF_RECORD=1 restarted the flow of a build made without it.
MAKEOVERRIDES := $(filter-out FLOW_% SIGNOFF_% CI_% EOL_% HANDOFF_% KLAYOUT_% LAYOUT_% MODEL_% NETLIST_% THREADS=% PNR_ECO_SCRIPT=%,$(MAKEOVERRIDES))

FLOW_RESULTS = $(abspath $(FLOW_OUT))
FLOW_STAMPS = $(FLOW_RESULTS)/stamps
FLOW_VARIABLES = $(FLOW_RESULTS)/objects/vars.sh

# Content stamps of the steps. The configuration file and the tool's settings
# count through the variables they set, each in its own stages, so that an
# edit restarts only the steps that read what changed. The flow's RESULTS_*
# lists name the results that exist so far, and are left out.
FLOW_STAMP = python3 scripts/flow_stamp.py --variables $(FLOW_VARIABLES) --results $(FLOW_RESULTS) \
	--catalogue $(FLOW_HOME)/scripts/variables.yaml --ignore DESIGN_CONFIG PNR_FLOW_SETTINGS RESULTS_DEF RESULTS_GDS RESULTS_OAS RESULTS_V \
	--stages-of CLOCK_TAPS_TCL=cts,eco READ_CLOCK_TREE=cts,eco READ_SUBTREES_TCL=cts GRID_KEEPOUT=route,trunks GRID_KEEPOUTS_TCL=route,trunks READ_CLOCK_ECO_TCL=eco READ_CAPTURE_BUFFER=eco READ_CAPTURE_TAP=eco SKEW_TRIM_WINDOW=eco CLOCK_TRUNKS_TCL=cts,grt,route TRUNK_ECO=trunks \
	  TRUNK_REROUTE_ROUNDS=trunks TRUNK_RIP_TRUNKS=trunks TRUNK_GAP_FILL=trunks FILL_CELLS=route,trunks \
	  TRUNK_LAYERS_TCL=grt
flow_settings = eval "$$(grep -E '^export ($(1))=' $(FLOW_VARIABLES))"
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_RESULTS) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_RESULTS)/logs \
	REPORTS_DIR=$(FLOW_RESULTS)/reports \
	OBJECTS_DIR=$(FLOW_RESULTS)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR) \
	$(PNR_FLOW_SETTINGS)

.PHONY: floorplan place cts grt route final check-floorplan test-floorplan routed-slack test-routed-slack FORCE
FORCE:

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/placed.def $(FLOW_RESULTS)/reports/place_timing.rpt $(FLOW_PICTURE)
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.gds $(FLOW_RESULTS)/final.v $(FLOW_FINAL_PICTURE)

# Settings as the flow sees them
$(FLOW_VARIABLES): FORCE
	@mkdir -p $(FLOW_STAMPS)
	@$(ORFS) vars > /dev/null

# $(call flow_step,STEP,INPUT,STAGE,SCRIPT)
define flow_step
$(FLOW_STAMPS)/$(1): $(2) $(FLOW_VARIABLES) FORCE
	@$(FLOW_STAMP) --stage $(3) \
	  --files $(2) $(FLOW_HOME)/scripts/$(4).tcl --out $$@

$(FLOW_RESULTS)/$(1).odb: $(FLOW_STAMPS)/$(1)
	$$(ORFS) do-$(1)
endef

# Netlist and constraints from synthesis
$(FLOW_STAMPS)/1_synth: $(FLOW_VARIABLES) FORCE
	@$(FLOW_STAMP) --stage synth \
	  --files $(FLOW_HOME)/scripts/synth_odb.tcl --out $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/1_synth
	$(call flow_settings,SYNTH_NETLIST_FILES|SDC_FILE) && cp $$SYNTH_NETLIST_FILES $(FLOW_RESULTS)/1_2_yosys.v \
	  && cp $$SDC_FILE $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(eval $(call flow_step,2_1_floorplan,$(FLOW_RESULTS)/1_synth.odb,floorplan,floorplan))
$(eval $(call flow_step,2_2_floorplan_macro,$(FLOW_RESULTS)/2_1_floorplan.odb,floorplan,macro_place))
$(eval $(call flow_step,2_3_floorplan_tapcell,$(FLOW_RESULTS)/2_2_floorplan_macro.odb,floorplan,tapcell))
$(eval $(call flow_step,2_4_floorplan_pdn,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb,floorplan,pdn))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

$(eval $(call flow_step,3_1_place_gp_skip_io,$(FLOW_RESULTS)/2_floorplan.odb,place,global_place_skip_io))
$(eval $(call flow_step,3_2_place_iop,$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb,place,io_placement))
$(eval $(call flow_step,3_3_place_gp,$(FLOW_RESULTS)/3_2_place_iop.odb,place,global_place))
$(eval $(call flow_step,3_4_place_resized,$(FLOW_RESULTS)/3_3_place_gp.odb,place,resize))
$(eval $(call flow_step,3_5_place_dp,$(FLOW_RESULTS)/3_4_place_resized.odb,place,detail_place))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc

$(eval $(call flow_step,4_1_cts,$(FLOW_RESULTS)/3_place.odb,cts,cts))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts

$(eval $(call flow_step,5_1_grt,$(FLOW_RESULTS)/4_cts.odb,grt,global_route))
$(eval $(call flow_step,5_2_route,$(FLOW_RESULTS)/5_1_grt.odb,route,detail_route))
$(eval $(call flow_step,5_3_fillcell,$(FLOW_RESULTS)/5_2_route.odb,route,fillcell))

# Extraction rules of sign-off's slow corner: the kit's, with 1.12 times the
# capacitance
ECO_RCX_RULES = $(FLOW_RESULTS)/objects/rcx_max_capacitance.rules
$(ECO_RCX_RULES): $(FLOW_VARIABLES) scripts/scale_rcx_rules.py
	$(call flow_settings,RCX_RULES) && python3 scripts/scale_rcx_rules.py --rules $$RCX_RULES --factor 1.12 --out $@

# Timing ECO on the routed, filled layout
$(FLOW_STAMPS)/5_4_eco: $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_RCX_RULES) $(FLOW_VARIABLES) FORCE
	@$(FLOW_STAMP) --stage route eco \
	  --files $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_RCX_RULES) $(PNR_ECO_SCRIPT) --out $@

# The ECO writes its last worst slack figures to FLOW_SLACK_REPORT. An old
# report is removed first, so that an ECO that stops early leaves none.
FLOW_SLACK_REPORT = $(FLOW_RESULTS)/reports/5_4_eco_slack.rpt

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/5_4_eco
	@rm -f $(FLOW_SLACK_REPORT)
	$(ORFS) run RUN_SCRIPT=$(abspath $(PNR_ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_3_fillcell.odb ECO_SDC=5_1_grt.sdc ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_OUTPUT=$@ \
	  ECO_SLACK_REPORT=$(FLOW_SLACK_REPORT) > /dev/null
	@grep -E 'worst slack|worst read data slack|tns' $(FLOW_RESULTS)/logs/5_4_eco.log

# Clock trunk ECO, where the flow setting TRUNK_ECO is 1 (off by default): the
# trunk report's session names the trunk nets of the routed layout,
# scripts/trunk_fix.py widens their tapers and stacks their pin accesses in
# the DEF, and the layout is read back only if the router's rule and wiring
# checks find nothing in it. Without the setting the step takes the ECO's
# database as it is. With TRUNK_REROUTE_ROUNDS above 0, each round first
# runs the script in rip mode, where other signal nets that lie in the way of
# a change are named, and the router takes them up and routes them again with
# the trunks held; the plain script then widens what the rounds left.
TRUNK_ECO_WORK = $(FLOW_RESULTS)/objects/trunk_eco
TRUNK_ECO_LOG = $(FLOW_RESULTS)/logs/5_5_trunks.log

$(FLOW_STAMPS)/5_5_trunks: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_VARIABLES) FORCE
	@$(FLOW_STAMP) --stage trunks \
	  --files $(FLOW_RESULTS)/5_4_eco.odb flow/write_def.tcl scripts/trunk_report.tcl scripts/trunk_segments.py \
	    scripts/trunk_fix.py constraints/pujili_ldpc_func.sdc $(PNR_TRUNK_ECO_SCRIPT) $(PNR_TRUNK_REROUTE_SCRIPT) --out $@

$(FLOW_RESULTS)/5_5_trunks.odb: $(FLOW_STAMPS)/5_5_trunks
	@$(call flow_settings,TRUNK_ECO|TRUNK_REROUTE_ROUNDS|TRUNK_RIP_TRUNKS|TRUNK_GAP_FILL|GRID_KEEPOUT|GRID_KEEPOUTS_TCL|FILL_CELLS|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|TECH_LEF|SC_LEF|ADDITIONAL_LEFS|SLOW_LIB_FILES) \
	  && if [ "$$TRUNK_ECO" != 1 ]; then cp $(FLOW_RESULTS)/5_4_eco.odb $@; exit 0; fi \
	  && export TECH_LEF SC_LEF ADDITIONAL_LEFS && rm -rf $(TRUNK_ECO_WORK) && mkdir -p $(TRUNK_ECO_WORK) \
	  && { DATABASE=$(FLOW_RESULTS)/5_4_eco.odb DEF=$(TRUNK_ECO_WORK)/routed.def \
	      $(FLOW_PNR) -no_splash -exit flow/write_def.tcl \
	    && LIB_FILES="$$SLOW_LIB_FILES" MODE=func CORNER=slow DEF=$(TRUNK_ECO_WORK)/routed.def \
	      SDC=constraints/pujili_ldpc_func.sdc TRUNK_NETS=$(TRUNK_ECO_WORK)/trunk_nets.txt \
	      $(FLOW_PNR) -no_splash -exit scripts/trunk_report.tcl \
	    && layout=$(TRUNK_ECO_WORK)/routed.def && round=0 && rounds_ok=1 \
	    && while [ $$round -lt $${TRUNK_REROUTE_ROUNDS:-0} ]; do round=$$((round + 1)); \
	      echo "trunk reroute round $$round"; \
	      python3 scripts/trunk_fix.py --def $$layout --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	        --nets $(TRUNK_ECO_WORK)/trunk_nets.txt --out $(TRUNK_ECO_WORK)/rip_$$round.def \
	        --rip $(TRUNK_ECO_WORK)/rip_$$round.txt $$([ "$$TRUNK_RIP_TRUNKS" = 1 ] && echo --rip-trunks) \
	        $$([ "$$TRUNK_GAP_FILL" = 1 ] && echo --fill-gaps) \
	      && TRUNK_REROUTE_DEF=$(TRUNK_ECO_WORK)/rip_$$round.def TRUNK_REROUTE_NETS=$(TRUNK_ECO_WORK)/rip_$$round.txt \
	        TRUNK_NETS=$(TRUNK_ECO_WORK)/trunk_nets.txt TRUNK_REROUTE_OUTPUT=$(TRUNK_ECO_WORK)/rerouted_$$round.def \
	        TRUNK_ECO_THREADS=$(FLOW_THREADS) FILL_CELLS="$$FILL_CELLS" GRID_KEEPOUT=$$GRID_KEEPOUT \
	        GRID_KEEPOUTS_TCL=$$GRID_KEEPOUTS_TCL MIN_ROUTING_LAYER=$$MIN_ROUTING_LAYER MAX_ROUTING_LAYER=$$MAX_ROUTING_LAYER \
	        $(FLOW_PNR) -no_splash -exit $(PNR_TRUNK_REROUTE_SCRIPT) \
	      || { rounds_ok=0; break; }; \
	      rm -f $(TRUNK_ECO_WORK)/rip_$$round.def; layout=$(TRUNK_ECO_WORK)/rerouted_$$round.def; done \
	    && [ $$rounds_ok = 1 ] \
	    && python3 scripts/trunk_fix.py --def $$layout $$([ "$$TRUNK_GAP_FILL" = 1 ] && echo --fill-gaps) \
	      --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --nets $(TRUNK_ECO_WORK)/trunk_nets.txt \
	      --out $(TRUNK_ECO_WORK)/trunks.def \
	    && TRUNK_ECO_DEF=$(TRUNK_ECO_WORK)/trunks.def TRUNK_ECO_DRC=$(TRUNK_ECO_WORK)/rule_check.rpt \
	      TRUNK_ECO_THREADS=$(FLOW_THREADS) TRUNK_ECO_OUTPUT=$@.tmp \
	      $(FLOW_PNR) -no_splash -exit $(PNR_TRUNK_ECO_SCRIPT); } > $(TRUNK_ECO_LOG) 2>&1 \
	  && mv $@.tmp $@ && grep -E '^(trunk ECO|trunk reroute|nets taken up|stack skipped|taper skipped)' $(TRUNK_ECO_LOG) \
	  || { echo "trunk ECO failed, see $(TRUNK_ECO_LOG)"; grep -E '^FAIL' $(TRUNK_ECO_LOG); exit 1; }

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_trunks.odb
	cp $< $@
	$(ORFS) do-5_route.sdc

$(eval $(call flow_step,6_1_fill,$(FLOW_RESULTS)/5_route.odb,final,density_fill))

# Final database, netlist, DEF and extraction
$(FLOW_STAMPS)/6_report: $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_VARIABLES) FORCE
	@$(FLOW_STAMP) --stage final \
	  --files $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_HOME)/scripts/final_report.tcl --out $@

$(FLOW_RESULTS)/6_final.def: $(FLOW_STAMPS)/6_report
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

$(FLOW_RESULTS)/final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

$(FLOW_RESULTS)/final.v: $(FLOW_RESULTS)/6_final.def
	cp $(FLOW_RESULTS)/6_final.v $@

$(FLOW_FINAL_PICTURE): $(FLOW_RESULTS)/final.def
	@mkdir -p $(dir $@)
	$(call flow_settings,TECH_LEF|SC_LEF|ADDITIONAL_LEFS) && DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/save_image.tcl > $(FLOW_RESULTS)/logs/final_image.log 2>&1
	$(call shrink_picture,$@)

# Sign-off and the picture read DEF
$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(FLOW_PNR) -no_splash -exit flow/write_def.tcl > $(FLOW_RESULTS)/logs/placed_def.log 2>&1

# Slack at the slow corner by loop stage, SRAM read port and port group
$(FLOW_RESULTS)/reports/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb
	$(call flow_settings,PLATFORM_DIR|SLOW_LIB_FILES|FAST_LIB_FILES) \
	  && export PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES \
	  && DATABASE=$< SDC=$(FLOW_RESULTS)/3_place.sdc $(FLOW_PNR) -no_splash -exit flow/report_place.tcl > $@.log 2>&1
	@grep -v '^read\|generated-by' $@.log > $@
	@grep -E '^==|slack \(' $@

$(FLOW_PICTURE): $(FLOW_RESULTS)/placed.def
	@mkdir -p $(dir $@)
	$(call flow_settings,TECH_LEF|SC_LEF|ADDITIONAL_LEFS) && DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/save_image.tcl > $(FLOW_RESULTS)/logs/placed_image.log 2>&1
	$(call shrink_picture,$@)

check-floorplan: $(FLOW_RESULTS)/placed.def $(FLOW_VARIABLES)
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/placed.def --variables $(FLOW_VARIABLES)

# The floorplan check must fail on each planted fault
test-floorplan: $(FLOW_RESULTS)/placed.def $(FLOW_VARIABLES)
	@mkdir -p build/tests
	@for fault in flip pin metal; do \
	  python3 tests/floorplan/bad_floorplan.py $$fault $(FLOW_RESULTS)/placed.def build/tests/bad_$$fault.def || exit 1; \
	  if python3 scripts/check_floorplan.py --def build/tests/bad_$$fault.def --variables $(FLOW_VARIABLES) \
	    > build/tests/bad_$$fault.log 2>&1; then echo "floorplan check passed the $$fault fault"; exit 1; fi; \
	  echo "floorplan check failed on the $$fault fault, as it must"; grep -m2 '^fail' build/tests/bad_$$fault.log; \
	  rm -f build/tests/bad_$$fault.def; \
	done

# Worst setup and hold slack after the routed ECO, each at zero or above
# unless sign-off's pending list names it (routed-setup, routed-hold). The
# target reads the report as it is and never runs the flow, so CI does not
# start the flow again after a failed make final.
routed-slack:
	python3 scripts/check_routed_slack.py --report $(FLOW_SLACK_REPORT) --pending signoff/pending

# The slack check on planted reports, as REPORT:PENDING:VERDICT
ROUTED_SLACK_TESTS = clean:other:pass setup:other:fail hold:other:fail setup:setup:pass hold:setup:fail \
  rounded:other:fail missing:other:fail no_hold:other:fail unparsed:other:fail clean:missing:fail

test-routed-slack:
	@mkdir -p build/tests
	@cases=tests/cases/routed_slack; failed=0; \
	for test in $(ROUTED_SLACK_TESTS); do \
	  set -- $$(echo $$test | tr : ' '); log=build/tests/routed_slack_$$1_$$2.log; \
	  python3 scripts/check_routed_slack.py --report $$cases/$$1.rpt --pending $$cases/pending_$$2 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$3 = pass ] && [ $$status -eq 0 ] && grep -q '^2 passed, 0 failed' $$log; then verdict=pass; \
	  elif [ $$status -ne 0 ] && grep -q '^FAIL' $$log; then verdict=fail; \
	  else verdict="exit status $$status"; fi; \
	  if [ "$$verdict" = $$3 ]; then echo "routed slack, $$1 with pending $$2: $$verdict, as it must"; \
	  else echo "routed slack, $$1 with pending $$2: $$verdict where it must $$3, see $$log"; failed=1; fi; \
	  grep -E '^(pass|FAIL)' $$log | sed 's/^/  /'; \
	done; \
	[ $$failed -eq 0 ]
