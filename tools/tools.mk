# Tools of the flow and their options, for the make files in mk/

# Runs repeat exactly at a fixed thread count
THREADS ?= 3

# Synthesis: $(call synthesize,OUT_DIR,SDC,PARAMETERS)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT = tools/synth.tcl
synthesize = gatesyn tools/synth.tcl -out $(1) -files rtl/files.f -sdc $(2) $(foreach parameter,$(3),-param $(parameter))
SYNTH_THREADS = -threads $(THREADS)

# Place and route: OpenROAD's command line and Tcl
PNR_EXE = /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)

# Settings of the layout flow that only this tool reads: the clock tree keeps
# the registers' skew to 0.1 ns and their clock slew to 0.14 ns at the slow
# corner (about 0.11 ns at the typical one), with fanout 8
# at the leaves, and the small axi_clk tree waits for the core_clk tree, since
# the two clocks are synchronous and data crosses between them. The clock
# trunks are held to Metal4 and Metal5 in global routing and routed first,
# without timing, in detailed routing (README.rst).
PNR_FLOW_SETTINGS = 'CTS_ARGS=-sink_clustering_size 8 -max_skew 0.1 -max_slew 0.14 -latency_for_inputs trees' \
	TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl PRE_DETAIL_ROUTE_TCL=$(CURDIR)/tools/trunk_first.tcl

# Timing repair on the routed layout, a step of its own after the fill cells
PNR_ECO_SCRIPT = tools/route_eco.tcl

# Clock trunk ECO after it (flow setting TRUNK_ECO=1): the rewritten layout is
# read back, checked with the router's rule and wiring checks, and saved
PNR_TRUNK_ECO_SCRIPT = tools/trunk_eco.tcl
# and its rerouting rounds (flow setting TRUNK_REROUTE_ROUNDS): the nets in the
# trunks' way are routed again incrementally, with the trunk nets held
PNR_TRUNK_REROUTE_SCRIPT = tools/trunk_reroute.tcl

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# RTL with the kit's models of the macros, whose timing checks are off, since
# zero-delay RTL drives their pins at the clock edge: $(call simulate_rtl,FILE_LIST,TOP,SEED)
simulate_rtl = $(call simulate,$(1),$(2),$(3)) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# Gate-level netlist from X, cells without timing: $(call simulate_netlist,FILE_LIST,TOP,SEED,PLUSARGS)
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify --threads $(THREADS) --build-threads $(THREADS) $(4)

# Equivalence: $(call prove_equal,SYNTH_DIR,NETLIST,WORK_DIR[,scan])
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)
