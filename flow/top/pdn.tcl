# Bannerstone-SCH top power grid: bump straps on M9 and M8, M7 onto the partitions, strips to the rails

source $::env(FLOW_DIR)/load.tcl
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps stand on a square pitch over the whole die, centred on it, VDD where column plus row is even
# and VSS where it is odd. Each bump column gets a VDD and a VSS strap on M9 side by side, VDD to the
# west, and each bump row a pair on M8, VDD to the south, so that every bump lands on a strap of its
# own net.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {round(($die_width - ($columns - 1) * $bump_pitch) / 2 * 1000) / 1000.0}]
set bump_y0 [expr {round(($die_height - ($rows - 1) * $bump_pitch) / 2 * 1000) / 1000.0}]
puts [format "Bumps: %d columns from x = %.3f um, %d rows from y = %.3f um, pitch %.1f um" \
  $columns $bump_x0 $rows $bump_y0 $bump_pitch]

# Strap offsets count from the core's lower left corner to a strap's centre line. A VDD strap's
# centre lies half a spacing and half a width before the bump's centre line.
proc strap_offset {centre width spacing pitch origin} {
  set first [expr {$centre - $spacing / 2 - $width / 2 - $origin}]
  set offset [expr {$first - floor($first / $pitch) * $pitch}]
  return [format %.3f $offset]
}
set m9_offset [strap_offset $bump_x0 $m9_strap_width $m9_strap_spacing $m9_strap_pitch $core_left]
set m8_offset [strap_offset $bump_y0 $m8_strap_width $m8_strap_spacing $m8_strap_pitch $core_bottom]

# Core grid
# M7 crosses the whole top and drops onto every partition's M6 straps. The top's own strips have
# M5 and M6 straps over the M1 and M2 rails, and the partitions' obstructions keep those out of them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions
# Their M6 straps are their supply pins, so the top only adds vias from its M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Tracker macros
# Their supply pins are M4 straps across the body, so M5 straps cross each macro through the open
# channels of its M5 obstruction and drop onto them.
define_pdn_grid -name trackers -voltage_domains CORE -macro -cells $tracker_master \
  -halo [list $tracker_grid_halo $tracker_grid_halo $tracker_grid_halo $tracker_grid_halo]
add_pdn_stripe -grid trackers -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $strap_pitch -offset $tracker_strap_offset
add_pdn_connect -grid trackers -layers {M4 M5}
add_pdn_connect -grid trackers -layers {M5 M6}

pdngen

# Bump feed points
# Each bump feeds every strap of its net on M9 that lies wholly under its pad, at points spread
# along the strap, one every quarter pad, which is closer to a real bump than one point at its
# centre. The list is written in the form of the sign-off configuration's power sources. The
# placement's early drop estimate takes each bump as a source square of the pad's size instead.
# The straps end inside the core, so the pads of the top and bottom bump rows overhang them. A point
# beyond a strap's end is left out, because sign-off takes only points that lie on a wire.
foreach net {VDD VSS} {
  set low  1e9
  set high -1e9
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set low  [expr {min($low, [$box yMin] / double($dbu))}]
        set high [expr {max($high, [$box yMax] / double($dbu))}]
      }
    }
  }
  dict set strap_ends $net [list $low $high]
  puts [format "M9 straps of %s from y = %.3f to %.3f um" $net $low $high]
}
# A VDD strap's centre lies half a spacing and half a width west of a bump's centre line, a VSS
# strap's as far east, and the pairs repeat at the strap pitch.
set strap_shift [expr {$m9_strap_spacing / 2 + $m9_strap_width / 2}]
set pad_reach   [expr {($bump_pad - $m9_strap_width) / 2}]
set points  [dict create VDD {} VSS {}]
set squares [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set voltage $supply_voltage
      set first_x [expr {$x - $strap_shift}]
    } else {
      set net VSS
      set voltage 0
      set first_x [expr {$x + $strap_shift}]
    }
    set reach [expr {int(floor(($pad_reach + abs($first_x - $x)) / $m9_strap_pitch)) + 1}]
    for {set k -$reach} {$k <= $reach} {incr k} {
      set strap_x [expr {$first_x + $k * $m9_strap_pitch}]
      if {abs($strap_x - $x) > $pad_reach + 1e-6} {
        continue
      }
      foreach step {-0.375 -0.125 0.125 0.375} {
        set point_y [expr {$y + $step * $bump_pad}]
        lassign [dict get $strap_ends $net] strap_low strap_high
        if {$point_y > $strap_low && $point_y < $strap_high} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
    dict lappend squares $net [format "%.3f, %.3f, %.0f, %.3f" $x $y $bump_pad $voltage]
  }
}
set sources [open $results/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $points $net] {, }]\]"
  set file [open $results/$net.vsrc w]
  puts $file [join [dict get $squares $net] \n]
  close $file
}
close $sources
puts "Bump feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS"

# The top has no supply pins, since its bumps feed it, so the grid is checked without terminals.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_stage pdn
