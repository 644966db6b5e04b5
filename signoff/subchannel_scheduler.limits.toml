# Subchannel scheduler partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 144000                 # ceiling: twice the planned 72,000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6              # partition share of 3% at 1.25x peak power: 0.75% at 1.25x is 0.6% at 1x

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.sram_2p_128x64 = 3.5

[[goal]]
figure = "die_area_um2"            # outline at 63% utilization: 14,400 um2 placed in a 2:1 core
max = 23600
