# Whewellite-WCB bank partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned 26,000 cells; the ceiling is twice that, because synthesis settings alone move the count by half
cells = 52000

[limits]
# Static IR drop: 3% per rail, shared as 1.0% inside the bank and 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# Core clock: 1.125 GHz in functional and BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.8889

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the 53% starting utilization gives the bank 158.652 x 172.8 um
[[goal]]
figure = "die_area_um2"
max = 27416
