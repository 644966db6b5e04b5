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
  ["M9", 27.954, 19.905], ["M9", 27.954, 23.905], ["M9", 27.954, 27.905], ["M9", 27.954, 31.905],
  ["M9", 33.954, 19.905], ["M9", 33.954, 23.905], ["M9", 33.954, 27.905], ["M9", 33.954, 31.905],
  ["M9", 27.954, 115.905], ["M9", 27.954, 119.905], ["M9", 27.954, 123.905], ["M9", 27.954, 127.905],
  ["M9", 33.954, 115.905], ["M9", 33.954, 119.905], ["M9", 33.954, 123.905], ["M9", 33.954, 127.905],
  ["M9", 27.954, 211.905], ["M9", 27.954, 215.905], ["M9", 27.954, 219.905], ["M9", 27.954, 223.905],
  ["M9", 33.954, 211.905], ["M9", 33.954, 215.905], ["M9", 33.954, 219.905], ["M9", 33.954, 223.905],
  ["M9", 75.954, 67.905], ["M9", 75.954, 71.905], ["M9", 75.954, 75.905], ["M9", 75.954, 79.905],
  ["M9", 81.954, 67.905], ["M9", 81.954, 71.905], ["M9", 81.954, 75.905], ["M9", 81.954, 79.905],
  ["M9", 75.954, 163.905], ["M9", 75.954, 167.905], ["M9", 75.954, 171.905], ["M9", 75.954, 175.905],
  ["M9", 81.954, 163.905], ["M9", 81.954, 167.905], ["M9", 81.954, 171.905], ["M9", 81.954, 175.905],
  ["M9", 123.954, 19.905], ["M9", 123.954, 23.905], ["M9", 123.954, 27.905], ["M9", 123.954, 31.905],
  ["M9", 129.954, 19.905], ["M9", 129.954, 23.905], ["M9", 129.954, 27.905], ["M9", 129.954, 31.905],
  ["M9", 123.954, 115.905], ["M9", 123.954, 119.905], ["M9", 123.954, 123.905], ["M9", 123.954, 127.905],
  ["M9", 129.954, 115.905], ["M9", 129.954, 119.905], ["M9", 129.954, 123.905], ["M9", 129.954, 127.905],
  ["M9", 123.954, 211.905], ["M9", 123.954, 215.905], ["M9", 123.954, 219.905], ["M9", 123.954, 223.905],
  ["M9", 129.954, 211.905], ["M9", 129.954, 215.905], ["M9", 129.954, 219.905], ["M9", 129.954, 223.905],
  ["M9", 171.954, 67.905], ["M9", 171.954, 71.905], ["M9", 171.954, 75.905], ["M9", 171.954, 79.905],
  ["M9", 177.954, 67.905], ["M9", 177.954, 71.905], ["M9", 177.954, 75.905], ["M9", 177.954, 79.905],
  ["M9", 171.954, 163.905], ["M9", 171.954, 167.905], ["M9", 171.954, 171.905], ["M9", 171.954, 175.905],
  ["M9", 177.954, 163.905], ["M9", 177.954, 167.905], ["M9", 177.954, 171.905], ["M9", 177.954, 175.905],
  ["M9", 219.954, 19.905], ["M9", 219.954, 23.905], ["M9", 219.954, 27.905], ["M9", 219.954, 31.905],
  ["M9", 225.954, 19.905], ["M9", 225.954, 23.905], ["M9", 225.954, 27.905], ["M9", 225.954, 31.905],
  ["M9", 219.954, 115.905], ["M9", 219.954, 119.905], ["M9", 219.954, 123.905], ["M9", 219.954, 127.905],
  ["M9", 225.954, 115.905], ["M9", 225.954, 119.905], ["M9", 225.954, 123.905], ["M9", 225.954, 127.905],
  ["M9", 219.954, 211.905], ["M9", 219.954, 215.905], ["M9", 219.954, 219.905], ["M9", 219.954, 223.905],
  ["M9", 225.954, 211.905], ["M9", 225.954, 215.905], ["M9", 225.954, 219.905], ["M9", 225.954, 223.905],
  ["M9", 267.954, 67.905], ["M9", 267.954, 71.905], ["M9", 267.954, 75.905], ["M9", 267.954, 79.905],
  ["M9", 273.954, 67.905], ["M9", 273.954, 71.905], ["M9", 273.954, 75.905], ["M9", 273.954, 79.905],
  ["M9", 267.954, 163.905], ["M9", 267.954, 167.905], ["M9", 267.954, 171.905], ["M9", 267.954, 175.905],
  ["M9", 273.954, 163.905], ["M9", 273.954, 167.905], ["M9", 273.954, 171.905], ["M9", 273.954, 175.905],
  ["M9", 315.954, 19.905], ["M9", 315.954, 23.905], ["M9", 315.954, 27.905], ["M9", 315.954, 31.905],
  ["M9", 321.954, 19.905], ["M9", 321.954, 23.905], ["M9", 321.954, 27.905], ["M9", 321.954, 31.905],
  ["M9", 315.954, 115.905], ["M9", 315.954, 119.905], ["M9", 315.954, 123.905], ["M9", 315.954, 127.905],
  ["M9", 321.954, 115.905], ["M9", 321.954, 119.905], ["M9", 321.954, 123.905], ["M9", 321.954, 127.905],
  ["M9", 315.954, 211.905], ["M9", 315.954, 215.905], ["M9", 315.954, 219.905], ["M9", 315.954, 223.905],
  ["M9", 321.954, 211.905], ["M9", 321.954, 215.905], ["M9", 321.954, 219.905], ["M9", 321.954, 223.905],
  ["M9", 363.954, 67.905], ["M9", 363.954, 71.905], ["M9", 363.954, 75.905], ["M9", 363.954, 79.905],
  ["M9", 369.954, 67.905], ["M9", 369.954, 71.905], ["M9", 369.954, 75.905], ["M9", 369.954, 79.905],
  ["M9", 363.954, 163.905], ["M9", 363.954, 167.905], ["M9", 363.954, 171.905], ["M9", 363.954, 175.905],
  ["M9", 369.954, 163.905], ["M9", 369.954, 167.905], ["M9", 369.954, 171.905], ["M9", 369.954, 175.905],
  ["M9", 411.954, 19.905], ["M9", 411.954, 23.905], ["M9", 411.954, 27.905], ["M9", 411.954, 31.905],
  ["M9", 417.954, 19.905], ["M9", 417.954, 23.905], ["M9", 417.954, 27.905], ["M9", 417.954, 31.905],
  ["M9", 411.954, 115.905], ["M9", 411.954, 119.905], ["M9", 411.954, 123.905], ["M9", 411.954, 127.905],
  ["M9", 417.954, 115.905], ["M9", 417.954, 119.905], ["M9", 417.954, 123.905], ["M9", 417.954, 127.905],
  ["M9", 411.954, 211.905], ["M9", 411.954, 215.905], ["M9", 411.954, 219.905], ["M9", 411.954, 223.905],
  ["M9", 417.954, 211.905], ["M9", 417.954, 215.905], ["M9", 417.954, 219.905], ["M9", 417.954, 223.905]
]
sources.VSS = [
  ["M9", 24.954, 67.905], ["M9", 24.954, 71.905], ["M9", 24.954, 75.905], ["M9", 24.954, 79.905],
  ["M9", 30.954, 67.905], ["M9", 30.954, 71.905], ["M9", 30.954, 75.905], ["M9", 30.954, 79.905],
  ["M9", 24.954, 163.905], ["M9", 24.954, 167.905], ["M9", 24.954, 171.905], ["M9", 24.954, 175.905],
  ["M9", 30.954, 163.905], ["M9", 30.954, 167.905], ["M9", 30.954, 171.905], ["M9", 30.954, 175.905],
  ["M9", 72.954, 19.905], ["M9", 72.954, 23.905], ["M9", 72.954, 27.905], ["M9", 72.954, 31.905],
  ["M9", 78.954, 19.905], ["M9", 78.954, 23.905], ["M9", 78.954, 27.905], ["M9", 78.954, 31.905],
  ["M9", 72.954, 115.905], ["M9", 72.954, 119.905], ["M9", 72.954, 123.905], ["M9", 72.954, 127.905],
  ["M9", 78.954, 115.905], ["M9", 78.954, 119.905], ["M9", 78.954, 123.905], ["M9", 78.954, 127.905],
  ["M9", 72.954, 211.905], ["M9", 72.954, 215.905], ["M9", 72.954, 219.905], ["M9", 72.954, 223.905],
  ["M9", 78.954, 211.905], ["M9", 78.954, 215.905], ["M9", 78.954, 219.905], ["M9", 78.954, 223.905],
  ["M9", 120.954, 67.905], ["M9", 120.954, 71.905], ["M9", 120.954, 75.905], ["M9", 120.954, 79.905],
  ["M9", 126.954, 67.905], ["M9", 126.954, 71.905], ["M9", 126.954, 75.905], ["M9", 126.954, 79.905],
  ["M9", 120.954, 163.905], ["M9", 120.954, 167.905], ["M9", 120.954, 171.905], ["M9", 120.954, 175.905],
  ["M9", 126.954, 163.905], ["M9", 126.954, 167.905], ["M9", 126.954, 171.905], ["M9", 126.954, 175.905],
  ["M9", 168.954, 19.905], ["M9", 168.954, 23.905], ["M9", 168.954, 27.905], ["M9", 168.954, 31.905],
  ["M9", 174.954, 19.905], ["M9", 174.954, 23.905], ["M9", 174.954, 27.905], ["M9", 174.954, 31.905],
  ["M9", 168.954, 115.905], ["M9", 168.954, 119.905], ["M9", 168.954, 123.905], ["M9", 168.954, 127.905],
  ["M9", 174.954, 115.905], ["M9", 174.954, 119.905], ["M9", 174.954, 123.905], ["M9", 174.954, 127.905],
  ["M9", 168.954, 211.905], ["M9", 168.954, 215.905], ["M9", 168.954, 219.905], ["M9", 168.954, 223.905],
  ["M9", 174.954, 211.905], ["M9", 174.954, 215.905], ["M9", 174.954, 219.905], ["M9", 174.954, 223.905],
  ["M9", 216.954, 67.905], ["M9", 216.954, 71.905], ["M9", 216.954, 75.905], ["M9", 216.954, 79.905],
  ["M9", 222.954, 67.905], ["M9", 222.954, 71.905], ["M9", 222.954, 75.905], ["M9", 222.954, 79.905],
  ["M9", 216.954, 163.905], ["M9", 216.954, 167.905], ["M9", 216.954, 171.905], ["M9", 216.954, 175.905],
  ["M9", 222.954, 163.905], ["M9", 222.954, 167.905], ["M9", 222.954, 171.905], ["M9", 222.954, 175.905],
  ["M9", 264.954, 19.905], ["M9", 264.954, 23.905], ["M9", 264.954, 27.905], ["M9", 264.954, 31.905],
  ["M9", 270.954, 19.905], ["M9", 270.954, 23.905], ["M9", 270.954, 27.905], ["M9", 270.954, 31.905],
  ["M9", 264.954, 115.905], ["M9", 264.954, 119.905], ["M9", 264.954, 123.905], ["M9", 264.954, 127.905],
  ["M9", 270.954, 115.905], ["M9", 270.954, 119.905], ["M9", 270.954, 123.905], ["M9", 270.954, 127.905],
  ["M9", 264.954, 211.905], ["M9", 264.954, 215.905], ["M9", 264.954, 219.905], ["M9", 264.954, 223.905],
  ["M9", 270.954, 211.905], ["M9", 270.954, 215.905], ["M9", 270.954, 219.905], ["M9", 270.954, 223.905],
  ["M9", 312.954, 67.905], ["M9", 312.954, 71.905], ["M9", 312.954, 75.905], ["M9", 312.954, 79.905],
  ["M9", 318.954, 67.905], ["M9", 318.954, 71.905], ["M9", 318.954, 75.905], ["M9", 318.954, 79.905],
  ["M9", 312.954, 163.905], ["M9", 312.954, 167.905], ["M9", 312.954, 171.905], ["M9", 312.954, 175.905],
  ["M9", 318.954, 163.905], ["M9", 318.954, 167.905], ["M9", 318.954, 171.905], ["M9", 318.954, 175.905],
  ["M9", 360.954, 19.905], ["M9", 360.954, 23.905], ["M9", 360.954, 27.905], ["M9", 360.954, 31.905],
  ["M9", 366.954, 19.905], ["M9", 366.954, 23.905], ["M9", 366.954, 27.905], ["M9", 366.954, 31.905],
  ["M9", 360.954, 115.905], ["M9", 360.954, 119.905], ["M9", 360.954, 123.905], ["M9", 360.954, 127.905],
  ["M9", 366.954, 115.905], ["M9", 366.954, 119.905], ["M9", 366.954, 123.905], ["M9", 366.954, 127.905],
  ["M9", 360.954, 211.905], ["M9", 360.954, 215.905], ["M9", 360.954, 219.905], ["M9", 360.954, 223.905],
  ["M9", 366.954, 211.905], ["M9", 366.954, 215.905], ["M9", 366.954, 219.905], ["M9", 366.954, 223.905],
  ["M9", 408.954, 67.905], ["M9", 408.954, 71.905], ["M9", 408.954, 75.905], ["M9", 408.954, 79.905],
  ["M9", 414.954, 67.905], ["M9", 414.954, 71.905], ["M9", 414.954, 75.905], ["M9", 414.954, 79.905],
  ["M9", 408.954, 163.905], ["M9", 408.954, 167.905], ["M9", 408.954, 171.905], ["M9", 408.954, 175.905],
  ["M9", 414.954, 163.905], ["M9", 414.954, 167.905], ["M9", 414.954, 171.905], ["M9", 414.954, 175.905]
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
