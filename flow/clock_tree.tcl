# Clock tree procedures shared by both levels: memory clock pins and port register branches

# Clock pins of every instance of a master, taken off their nets; returns each pin with its net
proc unhook_clock_pins {master_name pin_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set iterm [$inst findITerm $pin_name]
      lappend pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $pins
}

# Nets below a root, through buffers and inverters, that clock registers
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each pin joins the leaf net whose driver is nearest it, on the branch that it came from, so a
# memory is clocked with the registers that feed it and read it.
proc hang_on_leaves {pins {driver_master ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pair $pins {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net [leaf_nets $root] {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_driver $driver
            set best_distance $distance
          }
        }
      }
    }
    $iterm connect $best
    puts [format "Macro %s clock on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
      [expr {double($best_distance) / $dbu}]]

    # The macro's pin and wire come on top of a full leaf, so its driver can be given more drive.
    if {$driver_master ne ""} {
      replace_cell [[$best_driver getInst] getName] $driver_master
    }
  }
}

# Registers, clock gates and blocks below a clock net, through the tree's buffers
proc clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      lappend registers {*}[clock_registers [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Highest buffer below a clock net whose registers all match a pattern, or none
proc branch_head {net pattern} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set names [lmap register [clock_registers [[$inst findITerm Y] getNet]] {$register getName}]
    if {[llength $names] && ![llength [lsearch -all -not -glob $names $pattern]]} {
      return $inst
    }
    set head [branch_head [[$inst findITerm Y] getNet] $pattern]
    if {$head ne ""} {
      return $head
    }
  }
  return ""
}

# Mean clock arrival of a branch's registers less that of all the clock's registers, by corner
proc branch_offsets {head clock} {
  set names {}
  foreach register [clock_registers [[$head findITerm Y] getNet]] {
    dict set names [$register getName] 1
  }
  set offsets {}
  dict for {corner arrivals} [::clock_arrival::sinks $clock] {
    set branch {}
    dict for {pin arrival} $arrivals {
      if {[dict exists $names [get_full_name [$pin instance]]]} {
        lappend branch $arrival
      }
    }
    dict set offsets $corner [expr {[tcl::mathop::+ {*}$branch] / [llength $branch] - [::clock_arrival::mean $arrivals]}]
  }
  return $offsets
}
