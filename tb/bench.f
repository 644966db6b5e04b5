views/sram_fault_pkg.sv
views/sram_2p_128x64.v
views/sram_1p_256x64.v
rtl/partition/subchannel_pkg.sv
-y rtl/common
-y rtl/partition
-y rtl/top
+libext+.sv
tb/bench_pkg.sv
tb/write_buffer_checks.sv
model/reference_model.sv
tb/scoreboard_pkg.sv
tb/ddr5_dfi_model.sv
tb/mesh_requester.sv
tb/bannerstone_tb.sv
