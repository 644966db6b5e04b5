# Memory clock pins off the tree and back onto the register tree, shared by both levels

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
