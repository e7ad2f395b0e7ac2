# Neepawa-STE way partition (one cuckoo way: BANKS key and result SRAM pairs).
# Limits from the statement of work. Port budgets of the partition are derived
# by the project from the top's floorplan and are not held here.

kind = "block"
kit = "asap7"

# Ceiling: twice the partition's estimate of 21,000 cells.
cells = 42000

[limits]
# Macro power needs no addition: the memories' Liberty gives each 3.16 mW at
# 1.125 GHz, above the full-load estimates of 3.0 mW (256x128) and 2.0 mW (256x64).
# The engine's 2.5% static drop is shared between the levels: 0.5% inside the
# partition, 2.0% from the chip's feed points to the partition's supply pins.
ir_drop_pct = 0.5

[routing]
# Partitions route on M1 to M6. A third of the M6 tracks over each instance is
# reserved for chip buses; that reservation is checked by the project's own script.
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline fixed at RTL freeze: 209.1 x 138.2 um, which holds the six banks'
# macros and the partition's cells at 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 29000
