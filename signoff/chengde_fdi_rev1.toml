include = "signoff/chengde_fdi.limits.toml"
design = "build/eco/rev1/source/design.json"

# The flat block has about 65,000 cells after routing, so every tool gets
# three times its usual time.
patience = 3

[vars]
base = "build/flow/results/asap7/chengde_fdi/base"
results = "build/flow/results/asap7/chengde_fdi/base_rev1"

[files]
synth = "build/flow/results/asap7/chengde_fdi/base_rev1_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification budgets the functional ports in func alone. Shift times
# them on the same budgets, so that no port goes untimed there.
[[timing.port]]
name = ["conv_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tx_in*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tx_out*"]
modes = ["shift"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["sub*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and the scan ports in func take the same driver and load.
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# HOLD FLOOR
# The release floor of the project: hold slack of at least 5 ps at SS and FF
# in both modes, so that the thin hold margin of the flow stays visible.
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# REVISION 1 TARGETS
# The change is made in metal on spare cells alone. It touches about 75
# nets (74 in the 1.0 GHz grade, 76 in the 1.1 GHz grade), and the router
# may move a few neighbours, never a clock net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# FROZEN
# Cells, fill, pins, their order and the outline stay as in the grade's
# release 1.4 database.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
# make metal-eco-views writes these from revision 1's final database into
# folders of their own, beside the base's views.
[[rebuilt]]
committed = "views/rev1/chengde_fdi.lef"
built = "build/views_rev1/chengde_fdi.lef"

[[rebuilt]]
committed = "views/rev1/chengde_fdi_*.lib"
built = "build/views_rev1/chengde_fdi_*.lib"

# MACRO
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes each transfer at the first pclk edge that samples apb_psel and completes it in a later access cycle, so the access phase needs no decode of apb_penable"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 8 (CTRL [8:0], STATUS [7:0], OFFSET [4:0], MAP [8:0]), so write data bits 31 to 9 are never read"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are decoded on word addresses and address bits 1 and 0 are ignored, as the register map states"

[[allow]]
what = "constant_output"
names = ["apb_prdata[9]", "apb_prdata[11]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the registers are 32 bits wide, and no register has a readable bit 9, 11 or a bit above 12 (ID is 0x1440), so these read data bits are always zero"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request level into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "held in pclk registers while the request is high, read only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.core_ready"]
reason = "core acknowledge level and core reset state into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response", "u_regs.rsp_err"]
reason = "held in clk registers while the acknowledge is high, taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, released through fdi_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released in shift, so the reset pins reach only the synchronizer flops"

# POWER
[power]
workload = "test=workload,seed=1"
