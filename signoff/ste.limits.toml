# Neepawa-STE top level: spine logic, NAT bitmap SRAM and four way partitions.
# Limits from the statement of work.

kind = "block"
kit = "asap7"

# Ceiling: twice the top level's own estimate of 17,000 cells (partitions excluded).
cells = 34000

[limits]
# Macro power needs no addition: the memories' Liberty gives each 3.16 mW at
# 1.125 GHz, above the full-load estimate of 2.0 mW for the 256x64 bitmap.
# 2.0% from the chip's feed points to the partitions' supply pins; the
# partitions' own limit of 0.5% adds to it, for 2.5% per rail in all.
ir_drop_pct = 2.0

[routing]
# Top signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.125 GHz in functional and MBIST modes, 100 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Request channel (parser adjacent, south edge).
[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Response channel (south edge).
[[timing.port]]
name = "rsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Event channel (north edge).
[[timing.port]]
name = "evt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Test pins (north edge), in every mode.
[[timing.port]]
name = "test_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Synchronous reset from the chip's reset controller (north edge), held to the
# test-pin budget in every mode.
[[timing.port]]
name = "rst_n"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate on the 85% lookup workload, in requests per 1,000 cycles
# (line 'FIGURE sustained_permille N' of the workload run).
[[goal]]
figure = "bench_sustained_permille"
min = 750

# Peak rate: requests accepted per 1,000 cycles over a burst of lookups
# without contention, one offered every cycle with rsp_ready and evt_ready high
# (line 'FIGURE peak_permille N').
[[goal]]
figure = "bench_peak_permille"
min = 1000

# Lookup latency without contention, in clock edges from acceptance to the
# response transfer (line 'FIGURE lookup_latency N').
[[goal]]
figure = "bench_lookup_latency"
max = 13

# Outline fixed at RTL freeze: 470.7 x 310.7 um, the four partitions in two
# mirrored pairs around the spine.
[[goal]]
figure = "die_area_um2"
max = 146500
