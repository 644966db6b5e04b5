# Subchannel scheduler floorplan: outline, write-buffer macros, pins and taps

source $::env(FLOW_DIR)/load.tcl

read_verilog $results/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Outline
# The outline was sized at RTL freeze from the netlist for 63% core utilization at an aspect ratio
# of 2. It was then cut by 16.2 um in height, to the rows that the cells had used while a band along
# the north edge was left free for the top's buses, because every um of that band cost the four
# copies more die than it saved in the top's north strip. The netlist's own figure is printed beside
# it, with flip-flops counted at the area of the scan twin that replaces them after this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin] && [$db findMaster $twin] ne "NULL"} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width  0.054
set core_width  105.192
set core_height 194.400
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%% used), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Write-buffer macros
# Two macros stand against the west edge and two against the east edge of the south half, so the
# write-data beats run down the sides and the middle stays free for the queues and the picker.
# Their pins are on the east edge of the abstract: the west pair stays R0 and the east pair is
# mirrored (MY), so every pin faces the middle.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "expected four $macro_master macros, found [llength $macros]"
}
set macro_master_db [$db findMaster $macro_master]
set macro_width  [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set lower_y [expr {ceil($core_bottom / $macro_step_y) * $macro_step_y}]
set upper_y [expr {ceil(($lower_y + $macro_height + 2 * $macro_halo) / $macro_step_y) * $macro_step_y}]
set east_x  [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set macro_places [list \
  [list $core_left $lower_y R0] \
  [list $core_left $upper_y R0] \
  [list $east_x    $lower_y MY] \
  [list $east_x    $upper_y MY]]
foreach name $macros place $macro_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "Macro $name at $x $y $orientation"
}

# Keep-outs and taps
# Rows are cut a halo's width around each macro, and a placement blockage over the same box keeps
# the repair and clock buffers of later stages out of it too.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
proc bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}
# Each edge is shared between its groups in proportion to their pin counts.
proc edge_spans {low high groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set spans {}
  set start $low
  foreach group $groups {
    set end [expr {$start + ($high - $low) * [llength $group] / double($total)}]
    lappend spans [format %.3f-%.3f $start $end]
    set start $end
  }
  return $spans
}

# Clock in the middle of the north edge, above the root clock gate
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}] $die_height] -force_to_die_boundary

# North: write data of the west macros, the request header and control, write data of the east macros
set north_west [concat [bits req_wdata 0 127] [bits req_wstrb 0 15]]
set north_east [concat [bits req_wdata 128 255] [bits req_wstrb 16 31]]
set north_middle {}
foreach name [ports_like {req_* ret_* reg_* ref_* mbist_* rst_n}] {
  if {$name ni $north_west && $name ni $north_east} {
    lappend north_middle $name
  }
}
foreach group [list $north_west $north_middle $north_east] span [edge_spans 0 $die_width [list $north_west $north_middle $north_east]] {
  set_io_pin_constraint -region top:$span -pin_names $group
}

# South, between the macros: write data under its macros' side, commands in the middle
set south_left  [expr {$core_left + $macro_width + $macro_halo}]
set south_right [expr {$east_x - $macro_halo}]
set south_west  [concat [bits dfi_wrdata 0 127] [bits dfi_wrdata_mask 0 15]]
set south_east  [concat [bits dfi_wrdata 128 255] [bits dfi_wrdata_mask 16 31]]
set south_middle {}
foreach name [ports_like {dfi_*}] {
  if {$name ni $south_west && $name ni $south_east} {
    lappend south_middle $name
  }
}
foreach group [list $south_west $south_middle $south_east] span [edge_spans $south_left $south_right [list $south_west $south_middle $south_east]] {
  set_io_pin_constraint -region bottom:$span -pin_names $group
}

# West and east: scan chains near the north corners, in chain order
# Both sides share one span, so that at the top each hop from a partition's scan_out to the next
# one's scan_in runs straight across the channel, and the last partition's hops reach the north
# strip within a few tens of um. Left to the pin placer, scan_out sat 63 um below scan_in and 120 um
# below the strip, and that wire alone cost the hop from partition 3 about 170 ps at sign-off.
set scan_low [format %.3f [expr {$die_height - 12.0}]]
set scan_high [format %.3f [expr {$die_height - 2.0}]]
set_io_pin_constraint -region left:$scan_low-$scan_high -group -order \
  -pin_names [concat [lsort -dictionary [ports_like {scan_in*}]] scan_en test_mode]
set_io_pin_constraint -region right:$scan_low-$scan_high -group -order \
  -pin_names [lsort -dictionary [ports_like {scan_out*}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
write_stage floorplan
