# Bannerstone-SCH top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the planned 35,000 of the top's own logic

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "mesh*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25x peak power: 2.25% at 1.25x is 1.8% at 1x

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.sram_1p_256x64 = 3.0

[[goal]]
figure = "bench_column_slot_pct"   # FIGURE column_slot_pct from the sustained workload
min = 80

[[goal]]
figure = "die_area_um2"            # outline at 62% flat utilization: 67,200 um2 placed over a 440.7 um wide core
max = 110000
