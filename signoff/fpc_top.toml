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
from = ["reg_req"]
reason = "the register request enters on clk_reg and crosses to clk_core through a two-stage synchronizer"
