# Sign-off of the way partition, tested where it stands in the top's bench
include = "signoff/ste_way.limits.toml"
design = "designs/ste_way.json"

[files]
synth = "build/flow/ste_way/1_synth.v"
odb = "build/flow/ste_way/6_final.odb"
gds = "build/flow/ste_way/6_final.gds"

[[macro]]
name = "fakeram_256x128"
# The bench's own model, which can plant memory faults for the MBIST runs
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
# The bench's own model, which can plant memory faults for the MBIST runs
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ste_way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_way_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ste_way_mbist.sdc"]

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# Port budgets of the partition, derived from the top's floorplan in
# doc/constraints.rst (Way ports); they hold in both orientations.
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ret_*"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
