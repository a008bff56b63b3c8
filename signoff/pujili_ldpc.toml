# Sign-off configuration of the top level
include = "signoff/pujili_ldpc.limits.toml"
design = "design.json"
patience = 4
# axi_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pujili_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pujili_ldpc_shift.sdc"]

# Latency from the testbench: six window steps and 10 cycles at most
[[goal]]
figure = "bench_latency_cycles"
max = 298

# Scan chains are stitched in the layout; the functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Each reset port reaches only the first stage of its own two-stage
# synchronizer in the functional mode, so assertion and release both pass it
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
stages = 2
modes = ["func"]
reason = "asynchronous reset pin, sampled at the first stage's D input; assertion and release both take two core_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_axi_reset.first_stage"]
stages = 2
modes = ["func"]
reason = "asynchronous reset pin, sampled at the first stage's D input; assertion and release both take two axi_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode hands the raw core reset to the clear pins of the core's flops, and the tester holds it still while it shifts; the AXI flops take their reset in their D logic, which the scan muxes leave out while shifting, so axi_rst_n reaches no flop there"

# Ports that the interface specification leaves unused or fixed
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY (interface specification, AXI behaviour)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, and these data bits belong to no register field (interface specification, register map)"

# The kit's extra rules are left out, as a release run leaves them out over
# 10,000 cells; they need more memory than the machine has beside the rest
[decks]
extra_rules = false

[files]
synth = "build/synth/pujili_ldpc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Clock and reset ports
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

# Functional ports while the chains shift, with their functional budgets
[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports in the functional mode, where scan_en holds them out of use
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Hand-off views, made by make handoff from the routed layout
[[rebuilt]]
committed = "views/pujili_ldpc.lef"
built = "build/handoff/pujili_ldpc.lef"

[[rebuilt]]
committed = "views/pujili_ldpc_slow.lib"
built = "build/handoff/pujili_ldpc_slow.lib"

[[rebuilt]]
committed = "views/pujili_ldpc_fast.lib"
built = "build/handoff/pujili_ldpc_fast.lib"
