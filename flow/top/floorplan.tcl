# Bannerstone-SCH top floorplan: outline, partitions, tracker macros, pins and taps

source $::env(FLOW_DIR)/load.tcl

read_verilog $results/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Blocks
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four $partition_master instances, found [llength $partitions]"
}
set trackers [instances_of $tracker_master]
if {[llength $trackers] != 2} {
  error "expected two $tracker_master macros, found [llength $trackers]"
}
set partition_width  [microns [[$db findMaster $partition_master] getWidth]]
set partition_height [microns [[$db findMaster $partition_master] getHeight]]
set tracker_width    [microns [[$db findMaster $tracker_master] getWidth]]
set tracker_height   [microns [[$db findMaster $tracker_master] getHeight]]

# Outline
# The core is built around the row of partitions. Across it holds the west strip, which carries
# only the wires down to partition 0's scan pins, and four partitions with three channels between
# them. Up it holds the south strip for the DFI port registers, one partition height, and the north
# strip for the mesh ingress, the trackers, the router, the response merge, the APB bridge and test
# control. With a partition of 107.35 x 196.56 um, that is 2 + 4 * 107.35 + 3 * 3 = 440.4 um by
# 6 + 196.56 + 39 = 241.6 um. The north strip is set by the wires that cross the middle of the die
# (about 1,400, the two beat buses among them), not by its 7,000 um2 of cells. Partition origins
# are rounded up to the macro grid, so each channel comes out a little wider than set.
set core_left   $core_margin
set core_bottom $core_margin
set partition_step [snap_up [expr {$partition_width + $channel_width}] $macro_grid]
set partition_x0   [snap_up [expr {$core_left + $west_strip}] $macro_grid]
set partition_y    [snap_up [expr {$core_bottom + $south_strip}] $macro_grid]
set partition_east [expr {$partition_x0 + 3 * $partition_step + $partition_width}]
set core_width  [snap_up [expr {$partition_east + $east_margin - $core_left}] $site_width]
set core_height [snap_up [expr {$partition_y + $partition_height + $north_strip - $core_bottom}] $row_height]
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Tracker macros
# Each sits against the north edge with its pins on the south edge, facing the strip's logic.
# Port 0's tracker stands over partition 0 and port 1's over partition 3, centred on the outer
# partition of the port's pair: fewer east-west wires cross the strip there than over the middle
# channels, and the tracker blocks M1 to M5 under it.
set tracker_y [snap_down [expr {$core_top - $tracker_height}] $macro_grid]
foreach name $trackers index {0 3} {
  set middle [expr {$partition_x0 + $index * $partition_step + $partition_width / 2}]
  set x [snap_down [expr {$middle - $tracker_width / 2}] $macro_grid]
  place_macro -macro_name $name -location [list $x $tracker_y] -orientation R0 -exact
}

# The trackers keep a wider halo than the partitions, so their rows are cut now, before the
# partitions stand and the taps cut the rest.
cut_rows -halo_width_x $tracker_halo -halo_width_y $tracker_halo -row_min_width $row_min_width

# Partitions
# All four stand upright (R0), requests in from the north and DFI out to the south.
set index 0
foreach name $partitions {
  set x [expr {$partition_x0 + $index * $partition_step}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  incr index
}

foreach name [concat $partitions $trackers] {
  set box [[$block findInst $name] getBBox]
  puts [format "Block %-32s %9.3f %9.3f to %9.3f %9.3f" $name [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep-outs and taps
# A placement blockage over each block and its halo keeps repair and clock buffers of later stages
# out. The taps cut the rows a partition halo around every block, and the short pieces left in
# the channels are dropped, since they would get no tap.
foreach name [concat $partitions $trackers] {
  set box  [[$block findInst $name] getBBox]
  set halo [expr {round(([lsearch $trackers $name] < 0 ? $partition_halo : $tracker_halo) * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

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
proc span_of {names} {
  set low  1e30
  set high -1e30
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    set low  [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  return [format %.3f-%.3f $low $high]
}

# Every port must fall in exactly one group below, or be placed by place_pin further down.
set pin_groups {}

# North: clock and reset in the middle channel
set middle [expr {$partition_x0 + 2 * $partition_step - ($partition_step - $partition_width) / 2}]
lappend pin_groups [list top:[format %.3f-%.3f [expr {$middle - 2}] [expr {$middle + 2}]] {clk rst_n}]

# West: APB, its clock and reset, scan and memory test
# These pins stand on the part of the west edge beside the north strip, where their logic is
# placed. The west strip beside partition 0 is then left to the few wires that go down to the
# partition's own scan pins. With the pins spread down the whole edge, the APB bridge, test control
# and the scan enable's buffer tree sat in the 4 um strip, and about 600 nets had to leave it
# through its two ends.
set west_low  [expr {$partition_y + $partition_height + $partition_halo}]
lappend pin_groups [list left:[format %.3f-%.3f $west_low $core_top] \
  [ports_like {apb_* pclk presetn scan_* test_mode mbist_*}]]

set placed {}
foreach group $pin_groups {
  lassign $group region names
  set_io_pin_constraint -region $region -pin_names $names
  set placed [concat $placed $names]
  puts [format "Pins %-24s %4d" $region [llength $names]]
}

# South: each DFI pin straight under the partition pin that its port register takes or gives
# Each die pin goes on the partition pin's M5 track, so the register sits in one vertical run of
# M5 between the two and the south strip carries no crossing wires.
set dfi_layer [lindex $pin_layers_vertical 0]
set dfi_pins 0
foreach name $partitions index {0 1 2 3} {
  set inst [$block findInst $name]
  foreach port [ports_like [list "dfi${index}_*"]] {
    set partition_pin [$inst findITerm [regsub "^dfi${index}_" $port dfi_]]
    if {$partition_pin eq "NULL"} {
      error "$port has no pin [regsub "^dfi${index}_" $port dfi_] on $name"
    }
    set box [$partition_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $dfi_layer -location [list $x 0] -force_to_die_boundary
    lappend placed $port
    incr dfi_pins
  }
}
puts [format "Pins %-24s %4d" "bottom, under partitions" $dfi_pins]

# North: each mesh port spread evenly over its two partitions, in the order of its names
# Placed by wire length, the pins of both ports bunched towards the middle of the die, and their
# ingress logic with them, so the middle of the north strip was left with more than the router
# could close. Spread out, each port's ingress stays over its own partitions, and the bits of a
# bus stand in order.
set mesh_layer [lindex $pin_layers_vertical 0]
set die_top [microns [[$block getDieArea] yMax]]
foreach port {0 1} pair {{0 1} {2 3}} {
  lassign [split [span_of [lrange $partitions {*}$pair]] -] low high
  set names [ports_like [list "mesh${port}_*"]]
  set step [expr {($high - $low) / [llength $names]}]
  set x [expr {$low + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $mesh_layer -location [list $x $die_top] -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $step}]
  }
  puts [format "Pins %-24s %4d" "top, mesh port $port" [llength $names]]
}

set unplaced [ports_like *]
foreach name $placed {
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
}
if {[llength $unplaced] > 0 || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "ports without exactly one pin group: [lrange $unplaced 0 19]"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Regions
# The sizes below are what the utilization and the congestion map are judged against.
set partition_top [expr {$partition_y + $partition_height}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "Regions: west strip %.3f, channels %.3f, east margin %.3f, south strip %.3f, north strip %.3f um" \
  [expr {$partition_x0 - $core_left}] [expr {$partition_step - $partition_width}] \
  [expr {$core_right - $partition_east}] [expr {$partition_y - $core_bottom}] [expr {$core_top - $partition_top}]]

report_design_area
write_stage floorplan
