# Bannerstone-SCH top scan insertion by database edits

source $::env(FLOW_DIR)/load.tcl
read_db $results/pdn.odb

source flow/scan_cells.tcl

# First placement, for the chain order
global_placement -density $place_density

# Clock of each scan flip-flop
# The clock pin's net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input {CLK A} {
          set pin [[$iterm getInst] findITerm $input]
          if {$pin ne "NULL"} {
            set next [$pin getNet]
            break
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Strips
# A flip-flop belongs to the strip that the placement holds it to by the data flow: the DFI port
# registers to the south and all others to the north. The first placement only orders the
# flip-flops along their strip.
proc strip_of {inst} {
  if {[string match u_dfi_port* [$inst getName]]} {
    return south
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match dfi* [$bterm getName]]} {
        return south
      }
    }
  }
  return north
}

set row_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    if {$row_box eq ""} {
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $row_box x1 y1 x2 y2
    set row_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $row_box row_left row_bottom row_right row_top

set flops [dict create clk {} pclk {}]
set strip_counts [dict create north 0 south 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flip-flop [$inst getName] has no clock from clk or pclk"
  }
  lassign [$inst getLocation] x y
  set strip [strip_of $inst]
  # Heights are held inside the strip, so that the bands below follow the strips.
  set y [dict get [dict create north [expr {max($y, $row_top)}] south [expr {min($y, $row_bottom - 1)}]] $strip]
  dict lappend flops $clock [list $inst $x $y $strip]
  dict incr strip_counts $strip
}
puts "Scan flip-flops by strip: [dict get $strip_counts north] north, [dict get $strip_counts south] south;\
  [llength [dict get $flops pclk]] of them on pclk"

# Synchronizers
# A synchronizer's first stage must feed its second stage and nothing else, so it is never
# the last flip-flop of a chain, where it would drive the lockup latch. Each second stage
# follows its own first stage in the chain.
set followers [dict create]
dict for {clock list} $flops {
  set by_name [dict create]
  foreach flop $list {
    dict set by_name [[lindex $flop 0] getName] $flop
  }
  foreach flop $list {
    set name [[lindex $flop 0] getName]
    if {[regsub {\.stage0} $name {.stage1} second] && [dict exists $by_name $second]} {
      dict set followers $name [dict get $by_name $second]
    }
  }
}
set second_stages {}
dict for {name flop} $followers {
  lappend second_stages [[lindex $flop 0] getName]
}
puts "Synchronizers kept in order: [dict size $followers]"

# Chain order
# Each chain starts at the east, where partition 3 hands it over, and works its way west to its
# scan_out pin. A flip-flop's progress is its distance from the east end of its strip.
proc progress {flop} {
  lassign $flop inst x y strip
  return [expr {$::row_right - $x}]
}
proc chain_order {band} {
  set keyed {}
  foreach flop $band {
    lappend keyed [list [progress $flop] $flop]
  }
  return [with_followers [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]]
}
proc with_followers {flops} {
  set order {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {$name in $::second_stages} {
      continue
    }
    lappend order $flop
    if {[dict exists $::followers $name]} {
      lappend order [dict get $::followers $name]
    }
  }
  return $order
}

# Stitching
# Each SI takes the QN of the flip-flop before it, so the chain inverts at every stage.
proc stitch {chain previous order} {
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  set tail_inst [lindex $order end 0]
  add_lockup $chain $previous [[$tail_inst findITerm CLK] getNet]
}

# Bands
# The south strip takes its share of the clk chains, and the north strip the rest. A
# group is cut into bands of equal count by height, one for each chain, from the bottom up.
set south {}
set north {}
foreach flop [dict get $flops clk] {
  if {[lindex $flop 3] eq "south"} {
    lappend south $flop
  } else {
    lappend north $flop
  }
}
set south_chains [expr {max(1, round($scan_chains * double([llength $south]) / [llength [dict get $flops clk]]))}]
set bands {}
foreach group [list $south $north] chains [list $south_chains [expr {$scan_chains - $south_chains}]] {
  set group [lsort -integer -index 2 $group]
  set count [llength $group]
  for {set band 0} {$band < $chains} {incr band} {
    lappend bands [lrange $group [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]
  }
}

# clk chains
# Each chain's scan_in pin feeds partition 0, and the partitions pass it on from scan_out to the
# next one's scan_in. The top's flip-flops take it from the last partition's scan_out.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set partitions {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $partition_master && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        lappend partitions [$inst getName]
        set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    if {$next eq "NULL"} {
      error "chain $chain: no net on scan_out of [lindex $partitions end]"
    }
    set net $next
  }
  if {[llength $partitions] != 4} {
    error "chain $chain passes [llength $partitions] partitions: $partitions"
  }
  set order [chain_order [lindex $bands $chain]]
  stitch $chain $net $order
  puts "Chain $chain: [join $partitions { }], then [llength $order] flip-flops"
}

# pclk chain
# The APB side sits at the west end of the north strip, so its chain runs west like the others.
set order [chain_order [dict get $flops pclk]]
stitch $scan_pclk_chain [[$block findBTerm "scan_in\[$scan_pclk_chain\]"] getNet] $order
puts "Chain $scan_pclk_chain: [llength $order] flip-flops on pclk"
global_connect

write_stage scan
