# Bannerstone-SCH top level with its four subchannel partitions
include = "signoff/bannerstone_sch.limits.toml"
design = "designs/bannerstone_sch.json"
patience = 3

[files]
synth = "build/bannerstone_sch/synth.v"
def = "build/bannerstone_sch/final.def"
gds = "build/bannerstone_sch/final.gds"

# scan_out in func mode leaves a lockup latch at the falling edge, so the constraints give it a
# quarter of the period outside, the other quarter being the latch's way to the pin.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0, 0.476]
output_ns = [0, 0.238]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Test, clock and reset ports in func mode have no budget of the specification's:
# they get half a cycle outside, as the constraints give them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0, 0.476]
output_ns = [0, 0.476]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift mode has no budget of the specification's: every port is held to the
# tightest of the functional ones, which the tester's 10 ns cycle covers.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 0.36]
output_ns = [0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "sram_1p_256x64"
lef = "views/sram_1p_256x64.lef"
lib = { slow = "views/sram_1p_256x64_SS.lib", typical = "views/sram_1p_256x64_TT.lib", fast = "views/sram_1p_256x64_FF.lib" }
model = ["views/sram_fault_pkg.sv", "views/sram_1p_256x64.v"]

[[macro]]
name = "sram_2p_128x64"
lef = "views/sram_2p_128x64.lef"
lib = { slow = "views/sram_2p_128x64_SS.lib", typical = "views/sram_2p_128x64_TT.lib", fast = "views/sram_2p_128x64_FF.lib" }
model = ["views/sram_2p_128x64.v"]

[[macro]]
name = "subchannel_scheduler"
lef = "build/handoff/subchannel_scheduler/subchannel_scheduler.lef"
gds = "build/handoff/subchannel_scheduler/subchannel_scheduler.gds"
lib = { slow = "build/handoff/subchannel_scheduler/subchannel_scheduler_SS.lib", typical = "build/handoff/subchannel_scheduler/subchannel_scheduler_TT.lib", fast = "build/handoff/subchannel_scheduler/subchannel_scheduler_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bannerstone_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bannerstone_sch.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch open while its clock is low, which holds the last bit for the tester and the next segment"

[[allow]]
what = "unread_input"
names = ["mesh0_req_addr[5]", "mesh0_req_addr[4]", "mesh0_req_addr[3]", "mesh0_req_addr[2]", "mesh0_req_addr[1]", "mesh0_req_addr[0]",
         "mesh1_req_addr[5]", "mesh1_req_addr[4]", "mesh1_req_addr[3]", "mesh1_req_addr[2]", "mesh1_req_addr[1]", "mesh1_req_addr[0]",
         "mesh0_req_addr[39]", "mesh0_req_addr[38]", "mesh1_req_addr[39]", "mesh1_req_addr[38]",
         "apb_paddr[1]", "apb_paddr[0]"]
reason = "a request names a whole 64-byte line, whose line address is req_addr[37:6], and APB registers are whole words, as the interface specification states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Bump feed points on every M9 strap that lies wholly under a bump's pad, four along each strap,
# as the top's power grid stage writes them to power_sources.toml in its build folder. They follow
# the die outline, and points beyond the straps' ends are left out.
[power]
sources.VDD = [
  ["M9", 27.954, 25.575], ["M9", 27.954, 29.575], ["M9", 27.954, 33.575], ["M9", 27.954, 37.575],
  ["M9", 33.954, 25.575], ["M9", 33.954, 29.575], ["M9", 33.954, 33.575], ["M9", 33.954, 37.575],
  ["M9", 27.954, 121.575], ["M9", 27.954, 125.575], ["M9", 27.954, 129.575], ["M9", 27.954, 133.575],
  ["M9", 33.954, 121.575], ["M9", 33.954, 125.575], ["M9", 33.954, 129.575], ["M9", 33.954, 133.575],
  ["M9", 27.954, 217.575], ["M9", 27.954, 221.575], ["M9", 27.954, 225.575], ["M9", 27.954, 229.575],
  ["M9", 33.954, 217.575], ["M9", 33.954, 221.575], ["M9", 33.954, 225.575], ["M9", 33.954, 229.575],
  ["M9", 75.954, 73.575], ["M9", 75.954, 77.575], ["M9", 75.954, 81.575], ["M9", 75.954, 85.575],
  ["M9", 81.954, 73.575], ["M9", 81.954, 77.575], ["M9", 81.954, 81.575], ["M9", 81.954, 85.575],
  ["M9", 75.954, 169.575], ["M9", 75.954, 173.575], ["M9", 75.954, 177.575], ["M9", 75.954, 181.575],
  ["M9", 81.954, 169.575], ["M9", 81.954, 173.575], ["M9", 81.954, 177.575], ["M9", 81.954, 181.575],
  ["M9", 123.954, 25.575], ["M9", 123.954, 29.575], ["M9", 123.954, 33.575], ["M9", 123.954, 37.575],
  ["M9", 129.954, 25.575], ["M9", 129.954, 29.575], ["M9", 129.954, 33.575], ["M9", 129.954, 37.575],
  ["M9", 123.954, 121.575], ["M9", 123.954, 125.575], ["M9", 123.954, 129.575], ["M9", 123.954, 133.575],
  ["M9", 129.954, 121.575], ["M9", 129.954, 125.575], ["M9", 129.954, 129.575], ["M9", 129.954, 133.575],
  ["M9", 123.954, 217.575], ["M9", 123.954, 221.575], ["M9", 123.954, 225.575], ["M9", 123.954, 229.575],
  ["M9", 129.954, 217.575], ["M9", 129.954, 221.575], ["M9", 129.954, 225.575], ["M9", 129.954, 229.575],
  ["M9", 171.954, 73.575], ["M9", 171.954, 77.575], ["M9", 171.954, 81.575], ["M9", 171.954, 85.575],
  ["M9", 177.954, 73.575], ["M9", 177.954, 77.575], ["M9", 177.954, 81.575], ["M9", 177.954, 85.575],
  ["M9", 171.954, 169.575], ["M9", 171.954, 173.575], ["M9", 171.954, 177.575], ["M9", 171.954, 181.575],
  ["M9", 177.954, 169.575], ["M9", 177.954, 173.575], ["M9", 177.954, 177.575], ["M9", 177.954, 181.575],
  ["M9", 219.954, 25.575], ["M9", 219.954, 29.575], ["M9", 219.954, 33.575], ["M9", 219.954, 37.575],
  ["M9", 225.954, 25.575], ["M9", 225.954, 29.575], ["M9", 225.954, 33.575], ["M9", 225.954, 37.575],
  ["M9", 219.954, 121.575], ["M9", 219.954, 125.575], ["M9", 219.954, 129.575], ["M9", 219.954, 133.575],
  ["M9", 225.954, 121.575], ["M9", 225.954, 125.575], ["M9", 225.954, 129.575], ["M9", 225.954, 133.575],
  ["M9", 219.954, 217.575], ["M9", 219.954, 221.575], ["M9", 219.954, 225.575], ["M9", 219.954, 229.575],
  ["M9", 225.954, 217.575], ["M9", 225.954, 221.575], ["M9", 225.954, 225.575], ["M9", 225.954, 229.575],
  ["M9", 267.954, 73.575], ["M9", 267.954, 77.575], ["M9", 267.954, 81.575], ["M9", 267.954, 85.575],
  ["M9", 273.954, 73.575], ["M9", 273.954, 77.575], ["M9", 273.954, 81.575], ["M9", 273.954, 85.575],
  ["M9", 267.954, 169.575], ["M9", 267.954, 173.575], ["M9", 267.954, 177.575], ["M9", 267.954, 181.575],
  ["M9", 273.954, 169.575], ["M9", 273.954, 173.575], ["M9", 273.954, 177.575], ["M9", 273.954, 181.575],
  ["M9", 315.954, 25.575], ["M9", 315.954, 29.575], ["M9", 315.954, 33.575], ["M9", 315.954, 37.575],
  ["M9", 321.954, 25.575], ["M9", 321.954, 29.575], ["M9", 321.954, 33.575], ["M9", 321.954, 37.575],
  ["M9", 315.954, 121.575], ["M9", 315.954, 125.575], ["M9", 315.954, 129.575], ["M9", 315.954, 133.575],
  ["M9", 321.954, 121.575], ["M9", 321.954, 125.575], ["M9", 321.954, 129.575], ["M9", 321.954, 133.575],
  ["M9", 315.954, 217.575], ["M9", 315.954, 221.575], ["M9", 315.954, 225.575], ["M9", 315.954, 229.575],
  ["M9", 321.954, 217.575], ["M9", 321.954, 221.575], ["M9", 321.954, 225.575], ["M9", 321.954, 229.575],
  ["M9", 363.954, 73.575], ["M9", 363.954, 77.575], ["M9", 363.954, 81.575], ["M9", 363.954, 85.575],
  ["M9", 369.954, 73.575], ["M9", 369.954, 77.575], ["M9", 369.954, 81.575], ["M9", 369.954, 85.575],
  ["M9", 363.954, 169.575], ["M9", 363.954, 173.575], ["M9", 363.954, 177.575], ["M9", 363.954, 181.575],
  ["M9", 369.954, 169.575], ["M9", 369.954, 173.575], ["M9", 369.954, 177.575], ["M9", 369.954, 181.575],
  ["M9", 411.954, 25.575], ["M9", 411.954, 29.575], ["M9", 411.954, 33.575], ["M9", 411.954, 37.575],
  ["M9", 417.954, 25.575], ["M9", 417.954, 29.575], ["M9", 417.954, 33.575], ["M9", 417.954, 37.575],
  ["M9", 411.954, 121.575], ["M9", 411.954, 125.575], ["M9", 411.954, 129.575], ["M9", 411.954, 133.575],
  ["M9", 417.954, 121.575], ["M9", 417.954, 125.575], ["M9", 417.954, 129.575], ["M9", 417.954, 133.575],
  ["M9", 411.954, 217.575], ["M9", 411.954, 221.575], ["M9", 411.954, 225.575], ["M9", 411.954, 229.575],
  ["M9", 417.954, 217.575], ["M9", 417.954, 221.575], ["M9", 417.954, 225.575], ["M9", 417.954, 229.575]
]
sources.VSS = [
  ["M9", 24.954, 73.575], ["M9", 24.954, 77.575], ["M9", 24.954, 81.575], ["M9", 24.954, 85.575],
  ["M9", 30.954, 73.575], ["M9", 30.954, 77.575], ["M9", 30.954, 81.575], ["M9", 30.954, 85.575],
  ["M9", 24.954, 169.575], ["M9", 24.954, 173.575], ["M9", 24.954, 177.575], ["M9", 24.954, 181.575],
  ["M9", 30.954, 169.575], ["M9", 30.954, 173.575], ["M9", 30.954, 177.575], ["M9", 30.954, 181.575],
  ["M9", 72.954, 25.575], ["M9", 72.954, 29.575], ["M9", 72.954, 33.575], ["M9", 72.954, 37.575],
  ["M9", 78.954, 25.575], ["M9", 78.954, 29.575], ["M9", 78.954, 33.575], ["M9", 78.954, 37.575],
  ["M9", 72.954, 121.575], ["M9", 72.954, 125.575], ["M9", 72.954, 129.575], ["M9", 72.954, 133.575],
  ["M9", 78.954, 121.575], ["M9", 78.954, 125.575], ["M9", 78.954, 129.575], ["M9", 78.954, 133.575],
  ["M9", 72.954, 217.575], ["M9", 72.954, 221.575], ["M9", 72.954, 225.575], ["M9", 72.954, 229.575],
  ["M9", 78.954, 217.575], ["M9", 78.954, 221.575], ["M9", 78.954, 225.575], ["M9", 78.954, 229.575],
  ["M9", 120.954, 73.575], ["M9", 120.954, 77.575], ["M9", 120.954, 81.575], ["M9", 120.954, 85.575],
  ["M9", 126.954, 73.575], ["M9", 126.954, 77.575], ["M9", 126.954, 81.575], ["M9", 126.954, 85.575],
  ["M9", 120.954, 169.575], ["M9", 120.954, 173.575], ["M9", 120.954, 177.575], ["M9", 120.954, 181.575],
  ["M9", 126.954, 169.575], ["M9", 126.954, 173.575], ["M9", 126.954, 177.575], ["M9", 126.954, 181.575],
  ["M9", 168.954, 25.575], ["M9", 168.954, 29.575], ["M9", 168.954, 33.575], ["M9", 168.954, 37.575],
  ["M9", 174.954, 25.575], ["M9", 174.954, 29.575], ["M9", 174.954, 33.575], ["M9", 174.954, 37.575],
  ["M9", 168.954, 121.575], ["M9", 168.954, 125.575], ["M9", 168.954, 129.575], ["M9", 168.954, 133.575],
  ["M9", 174.954, 121.575], ["M9", 174.954, 125.575], ["M9", 174.954, 129.575], ["M9", 174.954, 133.575],
  ["M9", 168.954, 217.575], ["M9", 168.954, 221.575], ["M9", 168.954, 225.575], ["M9", 168.954, 229.575],
  ["M9", 174.954, 217.575], ["M9", 174.954, 221.575], ["M9", 174.954, 225.575], ["M9", 174.954, 229.575],
  ["M9", 216.954, 73.575], ["M9", 216.954, 77.575], ["M9", 216.954, 81.575], ["M9", 216.954, 85.575],
  ["M9", 222.954, 73.575], ["M9", 222.954, 77.575], ["M9", 222.954, 81.575], ["M9", 222.954, 85.575],
  ["M9", 216.954, 169.575], ["M9", 216.954, 173.575], ["M9", 216.954, 177.575], ["M9", 216.954, 181.575],
  ["M9", 222.954, 169.575], ["M9", 222.954, 173.575], ["M9", 222.954, 177.575], ["M9", 222.954, 181.575],
  ["M9", 264.954, 25.575], ["M9", 264.954, 29.575], ["M9", 264.954, 33.575], ["M9", 264.954, 37.575],
  ["M9", 270.954, 25.575], ["M9", 270.954, 29.575], ["M9", 270.954, 33.575], ["M9", 270.954, 37.575],
  ["M9", 264.954, 121.575], ["M9", 264.954, 125.575], ["M9", 264.954, 129.575], ["M9", 264.954, 133.575],
  ["M9", 270.954, 121.575], ["M9", 270.954, 125.575], ["M9", 270.954, 129.575], ["M9", 270.954, 133.575],
  ["M9", 264.954, 217.575], ["M9", 264.954, 221.575], ["M9", 264.954, 225.575], ["M9", 264.954, 229.575],
  ["M9", 270.954, 217.575], ["M9", 270.954, 221.575], ["M9", 270.954, 225.575], ["M9", 270.954, 229.575],
  ["M9", 312.954, 73.575], ["M9", 312.954, 77.575], ["M9", 312.954, 81.575], ["M9", 312.954, 85.575],
  ["M9", 318.954, 73.575], ["M9", 318.954, 77.575], ["M9", 318.954, 81.575], ["M9", 318.954, 85.575],
  ["M9", 312.954, 169.575], ["M9", 312.954, 173.575], ["M9", 312.954, 177.575], ["M9", 312.954, 181.575],
  ["M9", 318.954, 169.575], ["M9", 318.954, 173.575], ["M9", 318.954, 177.575], ["M9", 318.954, 181.575],
  ["M9", 360.954, 25.575], ["M9", 360.954, 29.575], ["M9", 360.954, 33.575], ["M9", 360.954, 37.575],
  ["M9", 366.954, 25.575], ["M9", 366.954, 29.575], ["M9", 366.954, 33.575], ["M9", 366.954, 37.575],
  ["M9", 360.954, 121.575], ["M9", 360.954, 125.575], ["M9", 360.954, 129.575], ["M9", 360.954, 133.575],
  ["M9", 366.954, 121.575], ["M9", 366.954, 125.575], ["M9", 366.954, 129.575], ["M9", 366.954, 133.575],
  ["M9", 360.954, 217.575], ["M9", 360.954, 221.575], ["M9", 360.954, 225.575], ["M9", 360.954, 229.575],
  ["M9", 366.954, 217.575], ["M9", 366.954, 221.575], ["M9", 366.954, 225.575], ["M9", 366.954, 229.575],
  ["M9", 408.954, 73.575], ["M9", 408.954, 77.575], ["M9", 408.954, 81.575], ["M9", 408.954, 85.575],
  ["M9", 414.954, 73.575], ["M9", 414.954, 77.575], ["M9", 414.954, 81.575], ["M9", 414.954, 85.575],
  ["M9", 408.954, 169.575], ["M9", 408.954, 173.575], ["M9", 408.954, 177.575], ["M9", 408.954, 181.575],
  ["M9", 414.954, 169.575], ["M9", 414.954, 173.575], ["M9", 414.954, 177.575], ["M9", 414.954, 181.575]
]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_test_control.u_start_sync.stage0"]
reason = "the BIST start pin is asynchronous and read as a level through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request"]
reason = "the APB bridge's request and acknowledge toggle once per access and each crosses through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_address", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
reason = "the access is held on pclk from before request rises until acknowledge is seen, and clk reads it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "the answer is held on clk while acknowledge is high, and pclk takes it only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_test_control.u_apb_reset_sync.u_stage0", "u_test_control.u_apb_reset_sync.u_stage1"]
reason = "presetn is asserted at once and released through a two-stage synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_clk_domain_reset_sync.u_stage0", "u_apb_bridge.u_clk_domain_reset_sync.u_stage1",
      "u_handshake_reset_sync.u_stage0", "u_handshake_reset_sync.u_stage1",
      "u_test_control.u_core_reset_sync.u_stage0", "u_test_control.u_core_reset_sync.u_stage1"]
reason = "rst_n is asserted at once and released through two-stage synchronizers on clk and on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "the synchronizers pass an assertion on at once, so the raw reset reaches the reset pipeline registers and the registers that they reset as a level; the release reaches them only from a synchronizer's last stage"

[[crossing]]
scheme = "static"
from = ["u_subchannel*.dfi_address", "u_subchannel*.dfi_cs_n"]
reason = "these are the partition's constant outputs (address of phases 2 and 3, chip selects after phase 0), which its timing view gives no clock"
