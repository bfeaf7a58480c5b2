# Rishikesh-SYNC: limits of the specification, one level (the chip with its pad ring)

kind  = "block"
kit   = "ihp-sg13g2"
cells = 58000                      # ceiling: twice the planned 29,000 cells

# Corners: slow for setup, fast for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 2% of 1.2 V at 1.25 times the power-virus power. Static drop is linear in
# current, so the same bar at the workload's own power is 2% / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer        = "TopMetal2"     # the chip's layers end at TopMetal2, where every port's bond pad has its pin
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is filled

[timing]
max_delay_ns = 7.102               # longest bound on a crossing or an asynchronous input

# Clocks. Specific entries come first, since the first match binds.
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 7.102             # 140.8 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["dout_clk"]
modes          = ["func", "mbist"]
period_ns      = 14.204            # 70.4 MHz, forwarded, divided from clk
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func", "mbist"]
period_ns      = 100.0             # 10 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 50.0              # scan shift at 20 MHz on the clock pad
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["dout_clk"]
modes          = ["shift"]
period_ns      = 100.0             # the forwarded clock, if the shift mode defines it, at half the test clock
uncertainty_ns = [0.05, 0.21]
optional       = true

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.21]

# Ports. Specific entries come first, since the first match binds.
[[timing.port]]
name      = ["dout*"]              # dout[15:0] and dout_frame against the forwarded dout_clk
modes     = ["func", "mbist"]
output_ns = [1.5, -1.5]            # within 1.5 ns of the forwarded clock edge at the pads
against   = "pin"
load_ff   = 10000

[[timing.port]]
name      = ["spi_*"]
modes     = ["func", "mbist"]
input_ns  = [45.0, 45.0]           # SPI input delay 45 ns
output_ns = [0.0, 40.0]            # SPI output delay 40 ns
load_ff   = 10000

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]            # scan in and out at 20 MHz: 10 ns of the 50 ns period each
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# Throughput and workload length, from the power-virus run of the testbench
[[goal]]
figure = "bench_hist_updates_per_cycle"
min    = 12.0

[[goal]]
figure = "bench_packer_hits_per_cycle"
min    = 3.0

[[goal]]
figure = "bench_workload_cycles"
min    = 20000

# Outline, fixed at RTL freeze: square and pad-limited, since the ring of 26
# pads a side (2,723 um with the I/O fillers the supply pads need) exceeds the
# 2,656 um die of a core at 52% starting utilization. It never grows.
[[goal]]
figure = "die_area_um2"
max    = 7414729                   # 2,723 um x 2,723 um
