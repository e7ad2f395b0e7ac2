# Sign-off of the top level with its four way partitions
include = "signoff/ste.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ste/1_synth.v"
odb = "build/flow/ste/6_final.odb"
gds = "build/flow/ste/6_final.gds"

[[macro]]
name = "fakeram_256x128"
# The bench's own model, which can plant memory faults for the MBIST runs
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
# The bench's own model, which can plant memory faults for the MBIST runs
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "ste_way"
lef = "build/flow/ste_way/views/ste_way.lef"
gds = "build/flow/ste_way/6_final.gds"
lib = { slow = "build/flow/ste_way/views/ste_way_slow.lib", fast = "build/flow/ste_way/views/ste_way_fast.lib", typical = "build/flow/ste_way/views/ste_way_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ste_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ste_mbist.sdc"]

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# Clock pin driver, in every mode
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In scan shift the functional channels keep their functional budgets, so that
# no shift-mode endpoint is left unconstrained.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
