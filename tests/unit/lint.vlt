`verilator_config
// Package constants serve the whole engine, so any one module leaves most of them unused
lint_off -rule UNUSEDPARAM -file "*/ste_pkg.sv"
// Scan chains are stitched by the layout flow, so the way keeps its scan inputs only as pins
lint_off -rule UNUSEDSIGNAL -file "*/ste_way.sv" -match "*test_scan_in*"
// Event word bits 124:120 are defined as zero and are not stored
lint_off -rule UNUSEDSIGNAL -file "*/ste_event.sv" -match "*push_data*"
// An engine without wide macros (the NAT bitmap) keeps a one-bit wide_rdata port that is not read
lint_off -rule UNUSEDSIGNAL -file "*/ste_mbist.sv" -match "*wide_rdata*"
