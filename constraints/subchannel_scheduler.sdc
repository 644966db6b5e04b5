# Subchannel scheduler constraints (ps, fF) for the modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
set period 952
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# In func mode the scan shift and the test overrides of the clock gates are off, as the
# specification requires of scan_en and test_mode. The shift mode holds both at 1.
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

# Every port is registered inside the partition, so a boundary path is one register-to-register cycle
# split between the levels. The top gets 60% of it for its wires across the north strip, the partition 40%.
set boundary [expr {0.60 * $period}]

# Requests, registers and refresh (north)
set north_inputs [get_ports {req_* reg_valid reg_write reg_addr* reg_wdata* ref_due* mbist_run rst_n}]
set_input_delay {*}$outside -max $boundary $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# Returns, register reads and memory test results (north)
set north_outputs [get_ports {ret_* reg_ready reg_rdata* mbist_done mbist_fail*}]
set_output_delay {*}$outside -max $boundary $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# DFI (south)
set_input_delay {*}$outside -max $boundary [get_ports dfi_init_complete]
set_input_delay {*}$outside -min 0 [get_ports dfi_init_complete]
set dfi_outputs [get_ports {dfi_address* dfi_cs_n* dfi_wrdata* dfi_rddata*}]
set_output_delay {*}$outside -max $boundary $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# Scan chains (west in, east out)
# A lockup latch drives each scan_out, so the path leaves at the falling edge and the next
# segment's first flip-flop takes it at the rising one: scan_out gets a quarter of the period.
set_input_delay {*}$outside -max $boundary [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
