# Bannerstone-SCH top placement: pins from a first placement, timing-driven placement, repair, legalization

source $::env(FLOW_DIR)/load.tcl
read_db $results/scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan hops between partitions
# Each of these nets joins one partition's scan_out on its east edge to the next one's scan_in on
# its west edge, down a channel that has no rows. Buffers for its length could only stand in the
# strips, and the repair that put them there made the way over 300 um long, on a path that leaves
# a lockup latch at the falling edge. The nets are kept as single wires in the channel.
set hops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $partition_master && $other ne $iterm} {
          $net setDoNotTouch 1
          incr hops
          break
        }
      }
    }
  }
}
puts "Scan hops between partitions kept unbuffered: $hops"

# Strips
# The placer cannot move cells across the partitions, so a cell that the spreading pushes into them
# comes out in whichever strip is nearer, and the first trials left router and response registers
# under the south edge. Until repair, every cell is therefore held to its strip by the data flow:
# the DFI port registers and the cells on the DFI ports and pins to the south strip, and all others to the
# north strip, whose west end holds the APB bridge and test control beside their pins. test_mode and
# scan_en reach every clock gate and reset multiplexer of the top, so they place nothing.
set partition_box [list 1e12 1e12 -1e12 -1e12]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lassign $partition_box x1 y1 x2 y2
    set partition_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $partition_box partition_left partition_bottom partition_right partition_top
set core [$block getCoreArea]
set halo [expr {round($partition_halo * $dbu)}]
set strip_bottom [expr {$partition_bottom - $halo}]
set strip_top    [expr {$partition_top + $halo}]
set strip_boxes [dict create \
  south [list [$core xMin] [$core yMin] [$core xMax] $strip_bottom] \
  north [list [$core xMin] $strip_top [$core xMax] [$core yMax]]]

# The synchronizer that gates the mesh handshake outputs is held beside the rst_n pin, because
# rst_n must reach every one of those pins within the port's output budget. Left free, it went to
# the west end of the strip with the other reset cells, and rst_n crossed the strip twice.
set reset_pin [[$block findBTerm rst_n] getBBox]
set reach [expr {round($handshake_sync_reach * $dbu)}]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
dict set strip_boxes handshake [list [expr {$reset_x - $reach}] [expr {[$core yMax] - $reach}] \
  [expr {$reset_x + $reach}] [$core yMax]]

# The lockup latches that drive scan_out are held beside those pins. The path from a latch to its
# pin starts at the falling edge and has a quarter of the period outside, so it gets no time for a
# long wire, while the chain's last flip-flop has a whole cycle to reach the latch. Left free, the
# latches stood where their chains ended, up to 200 um from the pins.
set scan_out_box {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    if {$scan_out_box eq ""} {
      set scan_out_box [list [$box yMin] [$box yMax]]
    }
    lassign $scan_out_box low high
    set scan_out_box [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  }
}
lassign $scan_out_box low high
set reach [expr {round($lockup_reach * $dbu)}]
dict set strip_boxes lockup [list [$core xMin] [expr {max($strip_top, $low - $reach)}] \
  [expr {[$core xMin] + $reach}] [expr {min([$core yMax], $high + $reach)}]]

proc port_side {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {[string match dfi* $name]} {
        return south
      }
    }
    # The reset gates in front of the DFI command registers take a partition's DFI pin.
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [string match dfi_* [[$other getMTerm] getName]]} {
        return south
      }
    }
  }
  return ""
}

# Each cell's strip is found before the port buffers go in, since a buffer then stands between
# the port and the logic that the port decides.
set strips [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set strip [port_side $inst]
  if {[string match u_handshake_reset_sync* [$inst getName]]} {
    set strip handshake
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set strip lockup
  } elseif {[string match u_dfi_port* [$inst getName]]} {
    set strip south
  } elseif {$strip eq ""} {
    set strip north
  }
  dict set strips [$inst getName] $strip
}

# Port buffers
# Sign-off wants a buffer between every port and the logic behind it. They go in before placement,
# so that each stands in the strip of its port. The scan enable and test mode are freed for this,
# because an input under case analysis gets none. Inputs take an RVT buffer, which is slower than
# the default SLVT one: every mesh and DFI input is captured by a register clocked at about the
# mean arrival that its budget counts from, and the few picoseconds spare most of their hold cells.
set port_buffer BUFx2_ASAP7_75t_R
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports {scan_en test_mode}]

set groups [dict create]
dict for {strip box} $strip_boxes {
  set region [odb::dbRegion_create $block ${strip}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $strip [odb::dbGroup_create $region ${strip}_strip]
}
set counts [dict create south 0 north 0 handshake 0 lockup 0]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $strips [$inst getName]]} {
    set strip [dict get $strips [$inst getName]]
  } elseif {[port_side $inst] eq "south"} {
    set strip south
  } else {
    set strip north
  }
  [dict get $groups $strip] addInst $inst
  dict incr counts $strip
}
puts "Strips: [dict get $counts north] cells north, [dict get $counts south] south,\
  [dict get $counts handshake] beside rst_n, [dict get $counts lockup] beside scan_out"

# Pins
# The floorplan's pins were placed before any cell stood, so they are placed again within the same
# edge regions once the first placement shows where their registers want to be. The DFI pins stay
# fixed under their partition pins.
global_placement -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Placement
# Nothing is buffered or resized here, since new cells would belong to no strip. The strips are
# then taken away, so that repair buffers can go where their nets are.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
dict for {strip group} $groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

# Repair
# The func mode holds scan_en and test_mode by case analysis, and repair leaves a constant net
# unbuffered. Both are freed for the repair, so that the scan enable gets its buffer tree, and held
# again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair on ideal clocks, as in the partition's placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
# Clocks are still ideal here, so the slack leaves out skew. The SDC's 5% derates and 30 ps of
# setup uncertainty are in, and the partitions are timed through their abstract's Liberty.
estimate_parasitics -placement
report_design_area
report_design_area > $results/place_area.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt

# Congestion
# This global route only gives the figures that size the north strip and the channels, the usage
# of each layer and a report of the gcells that overflow, if any.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file delete -force $results/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt

# Early IR drop
# The partitions and trackers draw the fixed powers of the settings, the top's own cells what the
# timer gives at its default activity, and every bump of the net is a source of its pad's size.
# M8 and M9 have no resistance in the platform, so they get the extraction rules' figures first.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
  } elseif {$master eq $tracker_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tracker_power
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $results/place_ir_$net.csv
}

write_stage place
