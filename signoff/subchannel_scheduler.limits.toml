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
