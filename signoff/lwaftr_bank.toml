# Bank partition lwaftr_bank, placed four times in lwaftr_top
include = "signoff/lwaftr_bank.limits.toml"
design = "designs/lwaftr_bank.json"

[files]
synth = "build/bank/synth.v"
odb = "build/bank/final.odb"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lwaftr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lwaftr_bank_shift.sdc"]

# Port budgets from the top's budget table
[[timing.port]]
name = ["clk"]                            # the top's clock spine
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["up_req_*", "dn_req_*", "wr_*", "rst_n"]   # from the top's hash and write-port registers: 600 ps outside the bank
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["up_res_*", "dn_res_*"]           # to the top's merge register: 550 ps outside the bank
modes = ["func", "shift"]
output_ns = [0.0, 0.550]
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]                         # scan access through the top's chains
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The top's own macros, met in the top's bench
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains and the clock gates' test enable are added on the placed database"
