# Subchannel scheduler partition, hardened once and placed four times
include = "signoff/subchannel_scheduler.limits.toml"
design = "designs/subchannel_scheduler.json"
patience = 3

[files]
synth = "build/subchannel_scheduler/synth.v"
def = "build/subchannel_scheduler/final.def"
gds = "build/subchannel_scheduler/final.gds"

# Port budgets: the top's register and wires take 60% of the period outside
# the partition, and every partition port is registered inside it.
[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "sram_2p_128x64"
lef = "views/sram_2p_128x64.lef"
lib = { slow = "views/sram_2p_128x64_SS.lib", typical = "views/sram_2p_128x64_TT.lib", fast = "views/sram_2p_128x64_FF.lib" }
model = ["views/sram_fault_pkg.sv", "views/sram_2p_128x64.v"]

# The trackers' macro sits in the rest of the RTL that the bench runs around
# the partition, so the bench needs its model.
[[macro]]
name = "sram_1p_256x64"
lef = "views/sram_1p_256x64.lef"
lib = { slow = "views/sram_1p_256x64_SS.lib", typical = "views/sram_1p_256x64_TT.lib", fast = "views/sram_1p_256x64_FF.lib" }
model = ["views/sram_1p_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/subchannel_scheduler.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subchannel_scheduler.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that is open while the clock is low, so the skew between partitions cannot race the next partition's first scan flip-flop"

[[allow]]
what = "constant_output"
names = ["dfi_address[28]", "dfi_address[29]", "dfi_address[30]", "dfi_address[31]", "dfi_address[32]",
         "dfi_address[33]", "dfi_address[34]", "dfi_address[35]", "dfi_address[36]", "dfi_address[37]",
         "dfi_address[38]", "dfi_address[39]", "dfi_address[40]", "dfi_address[41]", "dfi_address[42]",
         "dfi_address[43]", "dfi_address[44]", "dfi_address[45]", "dfi_address[46]", "dfi_address[47]",
         "dfi_address[48]", "dfi_address[49]", "dfi_address[50]", "dfi_address[51]", "dfi_address[52]",
         "dfi_address[53]", "dfi_address[54]", "dfi_address[55]",
         "dfi_cs_n[2]", "dfi_cs_n[3]", "dfi_cs_n[4]", "dfi_cs_n[5]", "dfi_cs_n[6]", "dfi_cs_n[7]"]
reason = "a command takes phase 0, or phases 0 and 1, and only phase 0 selects a rank, so phases 2 and 3 carry no address and no phase after 0 a chip select (interface specification, DFI command encoding)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
         "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable subchannel register is 12 bits (AGE_LIMIT), and the register bus is 32 bits like the APB data"
