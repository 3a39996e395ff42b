# Chenzhouli-BIS directory slice, 2:1 derivative outline: limits from the specification

kind = "block"
kit  = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[power]
mode   = "func"
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C

[routing]
top_layer        = "M7"            # signal routing on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the power grid

# Clocks: functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111             # 900 MHz
uncertainty_ns = [0.008, 0.033]    # hold, setup

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0              # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

# Clocks: scan shift mode, every clock at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets: functional mode
[[timing.port]]
name      = ["ha_*"]               # home agent, abutting neighbor, north edge
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["link_*"]             # GPU link layer, across a channel, south edge
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]   # configuration ring, west in, east out
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = ["scan_*", "test_mode"]      # test ports, half their clock's period
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets: scan shift mode, every port at half the 100 MHz period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads: every mode
[[timing.port]]
name    = ["link_*"]
load_ff = 10.0                     # channel wire to the link layer

[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one lookup a cycle on bank-alternating traffic
[[goal]]
figure = "bench_lookup_rate_pct"
min    = 100.0

# Outline of the derivative: the slot of the shorter slice pitch, die
# 264.00 x 132.00 um (2:1), the strip's area within 0.1% at the same 54%
# starting utilization
[[goal]]
figure = "die_area_um2"
min    = 34847.5
max    = 34848.5
