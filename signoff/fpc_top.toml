include = ["signoff/fpc_top.limits.toml", "signoff/fpc_top.bumps.toml"]
design = "designs/fpc_top.json"
patience = 3

[files]
synth = "build/fpc_top/1_synth.v"
odb = "build/fpc_top/6_final.odb"
gds = "build/fpc_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fpc_bank"
lef = "build/fpc_bank/views/fpc_bank.lef"
gds = "build/fpc_bank/6_final.gds"
lib = { slow = "build/fpc_bank/views/fpc_bank_SS.lib", typical = "build/fpc_bank/views/fpc_bank_TT.lib", fast = "build/fpc_bank/views/fpc_bank_FF.lib" }

[[macro]]
name = "fpc_front"
lef = "build/fpc_front/views/fpc_front.lef"
gds = "build/fpc_front/6_final.gds"
lib = { slow = "build/fpc_front/views/fpc_front_SS.lib", typical = "build/fpc_front/views/fpc_front_TT.lib", fast = "build/fpc_front/views/fpc_front_FF.lib" }

# PORT BUDGETS
# Ports that the specification gives no budget (clocks, resets, scan) are held to the header port's.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/fpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "the register request crosses from clk_reg to clk_core, and the acknowledge back, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
reason = "the register reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_reg_n"]
reason = "in the shift mode scan_mode takes both resets straight from their ports past the synchronizers, as data of their own clocks, and the test holds them high for the whole test"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["reg_rdata"]
reason = "the core holds the read data from its acknowledge until the request drops, and the register side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_we", "request_wdata"]
to = ["idle_windows", "limits", "read_data", "u_regs.window_shift"]
reason = "the register side holds address, write enable and write data while the request is high, and the core uses them on the synchronized request"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register fields are at most 16 bits wide, so writes ignore bits 31 to 16"
