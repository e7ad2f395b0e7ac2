# Sign-off of the way partition, tested where it stands in the top's bench
include = "signoff/ste_way.limits.toml"
design = "designs/ste_way.json"

[files]
synth = "build/flow/ste_way/1_synth.v"
odb = "build/flow/ste_way/6_final.odb"
gds = "build/flow/ste_way/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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
