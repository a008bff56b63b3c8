# Pujili-LDPC on IHP SG13G2: settings of the layout flow, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_DIR := $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pujili_ldpc
export DESIGN_NICKNAME = pujili_ldpc

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/pujili_ldpc.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/pujili_ldpc_func.sdc
export FLOW_SCAN_FREE = 1

# Corners: setup at slow, hold at slow and fast, with the SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# SRAM views
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# The clock gate with test enable is on the platform's don't-use list, and the
# platform appends to this list, so the override keeps the gate free.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Floorplan: the outline of the frozen RTL, derived in the specification
# (Floorplan): the scan netlist's cells and the SRAMs fill 56% of the core,
# the die is 1.6:1, and the core edge sits about 10 um inside the die, on the
# site grid (0.48 x 3.78 um).
export DIE_AREA = 0 0 3772.8 2358
export CORE_AREA = 10.08 11.34 3762.72 2347.38
export MAKE_TRACKS = $(LAYOUT_DIR)/tracks.tcl
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_parasitics.tcl
export FASTROUTE_TCL = $(LAYOUT_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(LAYOUT_DIR)/pins.tcl

# Macros: rows and walls by script, none left to the macro placer
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/floorplan_macros.tcl
export SRAM_HALO = 10
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)

# Power grid: no ring, TopMetal1 straps are the supply pins
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# Scan: chains by clock domain, numbered as in the shift-mode constraints
export SCAN_CHAINS = core_clk:0-22 axi_clk:23
export SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl

# Placement. North pins go on Metal2 and Metal4, west and east ones on Metal3.
# The density sits a little under the platform's 0.65 to leave room for the
# repair buffers and the clock tree; it has not been compared with 0.65 yet.
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/place_anchors.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/place_repair.tcl
export INPUT_BUFFERS_TCL = $(LAYOUT_DIR)/input_buffers.tcl

# Global route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_layers.tcl

# Repair: hold into the SRAMs needs a margin
export HOLD_SLACK_MARGIN = 0.1

# Clock tree. The tree's own repair is left to the hook, which first reads the
# constraints again with the tree built, since the port budgets count from the
# clock arrival at the registers.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_config.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_repair.tcl
# Clock trunks, given the double rule after the tree and their layers in
# routing
export CLOCK_TRUNKS_TCL = $(LAYOUT_DIR)/clock_trunks.tcl
# SRAM read clocks after the tree: "subtree", a subtree of its own for each
# read port with its capture registers; "taps", the pin moved up the tree
# (route_10 and earlier). Checked again after routing.
export READ_CLOCK_TREE ?= subtree
export READ_SUBTREES_TCL = $(LAYOUT_DIR)/read_subtrees.tcl
# Keep-outs this far (um) around the power grid's Metal5 shapes while
# routing. 0.32 took the trunk exceptions beside the grid from about 80 to
# 5 but made gated branches of the window later (skew 0.621 ns in its
# trial), so it is off.
export GRID_KEEPOUT ?= 0
export GRID_KEEPOUTS_TCL = $(LAYOUT_DIR)/grid_keepouts.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/route_done.tcl
export CLOCK_TAPS_TCL = $(LAYOUT_DIR)/clock_taps.tcl
export READ_CLOCK_ECO_TCL = $(LAYOUT_DIR)/read_clock_eco.tcl
# Routed ECO (runs/route_08_skew_trim.rst, runs/route_09_trunk_eco.rst): a
# sg13g2_buf_8 delays the capture registers of a read port that misses setup,
# the leaf drivers of registers within 0.03 ns of the latest take the next
# larger buffer, and the clock trunk ECO widens the trunks' tapers and stacks
# their pin accesses (step 5_5_trunks in mk/flow.mk)
export READ_CAPTURE_BUFFER ?= sg13g2_buf_8
export SKEW_TRIM_WINDOW ?= 0.03
export TRUNK_ECO ?= 1
# The trunk ECO's rerouting rounds: other signal nets in the trunks' way are
# routed again, with the trunks held (0: none; runs/route_10_trunk_reroute.rst)
export TRUNK_REROUTE_ROUNDS ?= 4
# In those rounds, other trunks in the way are routed again too
# (runs/route_11_clock_structure.rst)
export TRUNK_RIP_TRUNKS ?= 1
# A taper whose widening would leave a narrow gap in its own net fills the
# gap (505 exceptions against 512 in its trial); off, so that the flow
# still makes the layout of the whole run of 40a818e
export TRUNK_GAP_FILL ?= 0
# Where a capture delay buffer takes its clock: "plain", from the leaf net,
# which keeps the default rule (the leaf then drives a buffer of the tree,
# and its wires are trunk exceptions); "leaf", the same with the trunk rule
# on the leaf (skew 0.601 ns in its trial); "feed", a buffer of its own from
# the net above (read data slack 0.016 ns in its trial)
export READ_CAPTURE_TAP ?= plain
export PROJECT_SDC = $(SDC_FILE)

# Filler: decap cells break rule M1.b before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
