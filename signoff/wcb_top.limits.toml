# Whewellite-WCB top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned 17,000 cells at the top, banks aside; the ceiling is twice that, because synthesis settings alone move the count by half
cells = 34000

[limits]
# Static IR drop: 3% per rail, shared as 2.0% at the top and 1.0% inside each bank
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x34 = 1.2

# Core clock: 1.125 GHz in functional and BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.8889

# Fabric clock for AHB-Lite: 400 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_fab"
modes = ["func", "bist"]
period_ns = 2.5

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Media write and readback: the channel controller is far away
[[timing.port]]
name = ["media_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite, on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Host writes, acknowledgments and every other port at full rate
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: 40% of the 10 ns tester period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload, evenly hashed addresses: one merge per cycle less drain reads
[[goal]]
figure = "bench_merges_per_kcycle"
min = 900

# Verify entries held for the 64-cycle media round trip: 16 entries retire one line every four cycles, scaling with the entry count
[[goal]]
figure = "retire_entry_cycles"
value = "bench_retire_cycles_per_line * bench_verify_entries"
max = 64.0

# Outline at RTL freeze: four banks at 53% starting utilization, the 110 um spine, the 10 um
# channel between the banks of a column, and the 40 um south and 20 um north strips
[[goal]]
figure = "die_area_um2"
max = 177695
