# Bannerstone-SCH top constraints (ps, fF) for the modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
# In shift mode the tester drives both clocks at 100 MHz on the functional ports.
set clk_period  952
set pclk_period 10000
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Crossings between clk and pclk
# The two clocks are asynchronous. What crosses is the APB handshake's request and acknowledge,
# each into a two-stage synchronizer, and the address, data and response words that they qualify,
# which stay still for at least two cycles of the receiving clock. One clk period bounds every
# crossing, so a word has settled long before its synchronized strobe arrives. Hold has no
# meaning between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 952
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 952
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Test mode
# In func mode the scan shift and the test overrides (open clock gates, bypassed reset
# synchronizers) are off, as the specification requires of scan_en and test_mode. The shift mode
# holds both at 1.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Mesh ports (north)
set mesh_inputs [get_ports {mesh*_req_valid mesh*_req_write mesh*_req_addr* mesh*_req_source*
                            mesh*_req_tag* mesh*_req_qos* mesh*_req_wdata* mesh*_req_wstrb* mesh*_rsp_ready}]
set mesh_outputs [get_ports {mesh*_req_ready mesh*_rsp_valid mesh*_rsp_write mesh*_rsp_source*
                             mesh*_rsp_tag* mesh*_rsp_slot*}]
set_input_delay {*}$outside -max 475 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 475 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# DFI ports (south)
set dfi_outputs [get_ports {dfi*_address* dfi*_cs_n* dfi*_wrdata* dfi*_rddata*}]
set_input_delay {*}$outside -max 360 [get_ports dfi*_init_complete]
set_input_delay {*}$outside -min 0 [get_ports dfi*_init_complete]
set_output_delay {*}$outside -max 360 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# APB (west)
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets and memory test start (asynchronous)
# rst_n, presetn and mbist_start are asynchronous to every clock and reach only their two-stage
# synchronizers, whose release is retimed there. Each is bounded to one period of its clock so an
# assertion arrives everywhere within a cycle. Hold has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_max_delay -ignore_clock_latency -from [get_ports mbist_start] $clk_period
set_false_path -hold -from [get_ports {rst_n presetn mbist_start}]

# Reset gating of the handshake outputs
# req_ready and rsp_valid of both mesh ports are ANDed with the output of the handshake reset
# synchronizer, and apb_pready with that of the presetn synchronizer, as the last gate before the
# pin. A synchronizer's output falls as soon as its reset falls, so no transfer happens at the edge
# where the reset takes hold. The rst_n bound counts the port's 475 ps output budget in, so the
# master sees both outputs low at the first clock edge that comes a full period after rst_n
# falls. The presetn bound above covers apb_pready the same way.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {mesh0_req_ready mesh1_req_ready mesh0_rsp_valid mesh1_rsp_valid}] $clk_period

# The synchronizers' release is launched by a clock edge but never reaches the pins: the other
# input of each gate (the port's ready and response registers, the bridge's pready register) is
# held at 0 through reset and start-up, so the pin cannot change in the cycle where the gate
# opens. The smoke testbench asserts this at every release. The paths from the synchronizers'
# second stage to these pins are therefore false. The gate's own clocked input is timed as usual.
set_false_path -from [get_cells {u_handshake_reset_sync?u_stage1}] \
  -to [get_ports {mesh0_req_ready mesh1_req_ready mesh0_rsp_valid mesh1_rsp_valid}]
set_false_path -from [get_cells {u_test_control?u_apb_reset_sync?u_stage1}] -to [get_ports apb_pready]

# Test ports (west)
# A lockup latch drives each scan_out, so the path leaves at the falling edge: scan_out gets a
# quarter of the period. Chain 16 and its ports run on pclk.
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_en test_mode}]
set test_outputs [get_ports {mbist_done mbist_fail}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max [expr {0.25 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]
