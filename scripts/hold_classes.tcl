# Hold cells of the routed top by the path they sit on, with the design's cell count and area

source flow/corners.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells are the repair's own buffers, named holdN. Slew and port buffers on the same wire are
# walked through, so each cell counts once, on the class of the path that it pads.
proc is_hold {inst} {
  string match hold* [$inst getName]
}
proc passes_through {inst} {
  regexp {^(hold|load_slew|input|output|rebuffer|split)[0-9]+$} [$inst getName]
}
proc unit_of {inst} {
  regsub {[0-9]+$} [lindex [split [$inst getName] .] 0] {} unit
  return $unit
}

# Start of the path: an input port, a partition pin or a register of the top
proc start_of {net} {
  for {set depth 0} {$depth < 500} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [regsub {\[.*} [$bterm getName] {}]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      if {[[$inst getMaster] isBlock]} {
        return "[[$inst getMaster] getName] [regsub {\[.*} [[$driver getMTerm] getName] {}]"
      }
      return "cell [unit_of $inst]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "no start found within 500 cells of [$net getName]"
}

# Ends of the path: output ports, partition pins, scan inputs or data inputs of registers
proc ends_of {net {depth 0}} {
  if {$depth > 500} {
    error "no end found within 500 cells of [$net getName]"
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends "port [regsub {\[.*} [$bterm getName] {}]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[ends_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend ends "[[$inst getMaster] getName] [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends "scan"
    } else {
      lappend ends "cell [unit_of $inst]"
    }
  }
  return [lsort -unique $ends]
}

proc class_of {start ends} {
  if {"scan" in $ends} {
    return "scan shift"
  }
  if {[string match "port mesh*" $start]} {
    return "mesh inputs"
  }
  if {[lsearch -glob $ends "port dfi*"] >= 0} {
    return "DFI outputs"
  }
  if {[string match "$::partition_master dfi*" $start]} {
    return "partition DFI to port registers"
  }
  if {[string match "$::partition_master *" $start]} {
    return "partition to top, other"
  }
  if {[lsearch -glob $ends "$::partition_master *"] >= 0} {
    return "top to partition"
  }
  if {[string match "port *" $start]} {
    return "other inputs"
  }
  return "inside the top"
}

set classes [dict create]
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  dict incr classes [class_of [start_of $in] [ends_of $out]]
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells and area of the top's own netlist, without fillers and taps
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $::env(REPORT) w]
set total 0
foreach class [lsort [dict keys $classes]] {
  puts $report [format "class %-34s %6d" $class [dict get $classes $class]]
  incr total [dict get $classes $class]
}
puts $report [format "hold cells %d, %.1f um2" $total $hold_area]
puts $report [format "top cells %d, %.1f um2" $cells $area]
close $report
