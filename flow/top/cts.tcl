# Bannerstone-SCH top clock tree: one tree for the strips and the partitions' clock pins, repair at both corners

source flow/corners.tcl
source flow/clock_tree.tcl
read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use

# Tracker clock pins off the tree
# The tree builder would give the macros a branch of their own, balanced apart from the registers
# that they talk to. Their pins come off the net now and go onto the register tree after it is built.
set tracker_clocks [unhook_clock_pins $tracker_master clk]

# Trees
# One tree from the clk pin feeds the registers and clock gates of the three strips and the four
# partitions' clock pins. The tree builder takes each partition's insertion delay from its timing
# view and drives the pin that much earlier, so the partitions' own registers are clocked with the
# top's. Gated branches are balanced against the free ones. pclk gets a small tree of its own.
# The trunk is left to the builder too. A trunk built by hand, with a tap for each strip and trees
# grown below the taps, left every clock gate's branch unbalanced, because the builder balances
# gates only within one tree, and the clock arrivals spread over 670 ps.
# LVT buffers, sized by load. The sink slew is set at SS so that the typical corner stays under the
# 60 ps that sign-off allows at register clock pins.
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      30
set cts_max_sink_slew 75
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_sink_slew $cts_max_sink_slew -no_gate_clones

# Tracker clock pins on the register tree
# A macro's pin and wire come on top of a leaf that the builder filled for its sink slew, so the
# leaf's driver is upsized to the root's buffer. Left as built, the leaf that took a tracker's clock
# pin reached 60.1 ps of clock slew at TT after routing, over the 60 ps that sign-off allows.
hang_on_leaves $tracker_clocks $cts_root_buffer

# Scan order by leaf
# The chains were stitched by location before the tree stood, so two shift hops in three joined
# flip-flops on different leaf nets, and three in four of those met hold by under 10 ps or missed
# it, while every hop within one leaf met by more. The flip-flops of the south chains and of the
# north chains are therefore dealt out again by whole leaves: the leaves are cut into bands of
# about equal count by height, one band a chain, and each chain runs through its band from east to
# west, as the scan stage laid it out. A synchronizer's second stage stays right behind its first.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list lockup $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# Flip-flops of the chain from a head net, and its lockup latch
proc chain_flops {head} {
  set flops {}
  set net $head
  while {1} {
    set found [scan_load $net]
    if {![llength $found]} {
      error "scan chain from [$head getName] ends on no flip-flop or lockup latch"
    }
    lassign $found kind inst
    if {$kind eq "lockup"} {
      return [list $flops $inst]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Leaf groups of flip-flops, each a list of units, in the order of first appearance
proc leaf_groups {flops} {
  set groups {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    set unit [list $flop]
    if {$next ne "" && [regsub {\.stage0} [$flop getName] {.stage1} second] && [$next getName] eq $second} {
      lappend unit $next
      incr index
    }
    dict lappend groups [[$flop findITerm CLK] getNet] $unit
  }
  return [dict values $groups]
}

# Centre of a group of flip-flops
proc group_centre {group} {
  set x 0.0
  set y 0.0
  set flops [concat {*}$group]
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Cuts the leaf groups into bands by height, one for each chain, and orders each band from east
# to west, starting with the leaf nearest the chain's head; returns the flip-flops of each chain in
# order. The hop from partition 3's scan_out starts at the falling edge of the partition's lockup
# latch, so it has only half a cycle for the way from the partition's east edge to the strip.
proc band_out {groups chains {head_x ""} {head_y ""}} {
  set keyed {}
  set total 0
  foreach group $groups {
    lassign [group_centre $group] x y
    lappend keyed [list $x $y $group]
    incr total [llength [concat {*}$group]]
  }
  set bands [lrepeat $chains {}]
  set chain 0
  set count 0
  foreach entry [lsort -real -index 1 $keyed] {
    set size [llength [concat {*}[lindex $entry 2]]]
    if {$chain < $chains - 1 && $count + $size / 2.0 > double($total) * ($chain + 1) / $chains} {
      incr chain
    }
    lset bands $chain [concat [lrange [lindex $bands $chain] 0 end] [list $entry]]
    incr count $size
  }
  set orders {}
  foreach band $bands {
    set order {}
    set band [lsort -real -decreasing -index 0 $band]
    if {$head_x ne ""} {
      set nearest 0
      set best 1e30
      foreach entry $band index [lsearch -all $band *] {
        set distance [expr {abs([lindex $entry 0] - $head_x) + abs([lindex $entry 1] - $head_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set band [linsert [lreplace $band $nearest $nearest] 0 [lindex $band $nearest]]
    }
    foreach entry $band {
      set units {}
      foreach unit [lindex $entry 2] {
        lappend units [list [lindex [[lindex $unit 0] getLocation] 0] $unit]
      }
      foreach pair [lsort -integer -decreasing -index 0 $units] {
        set order [concat $order [lindex $pair 1]]
      }
    }
    lappend orders $order
  }
  return $orders
}

proc stitch_chain {head flops lockup} {
  set previous $head
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set d [$lockup findITerm D]
  $d disconnect
  $d connect $previous
}

# Buffers that served only the old hops are taken out.
proc remove_idle_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
  return $removed
}

set block [ord::get_db_block]
set heads {}
set lockups {}
set chain_members {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[[$block findInst u_subchannel3] findITerm "scan_out\[$chain\]"] getNet]
  lassign [chain_flops $head] flops lockup
  lappend heads $head
  lappend lockups $lockup
  lappend chain_members $flops
}

# South chains hold the DFI port registers and north chains the rest, as the scan stage cut them.
set south_chains 0
foreach flops $chain_members {
  if {[string match u_dfi_port* [[lindex $flops 0] getName]]} {
    incr south_chains
  }
}
set north_chains [expr {$scan_chains - $south_chains}]
lassign [[[$block findInst u_subchannel3] findITerm "scan_out\[0\]"] getAvgXY] found head_x head_y
set orders [concat \
  [band_out [leaf_groups [concat {*}[lrange $chain_members 0 [expr {$south_chains - 1}]]]] $south_chains \
    $head_x $head_y] \
  [band_out [leaf_groups [concat {*}[lrange $chain_members $south_chains end]]] $north_chains \
    $head_x $head_y]]
set chain 0
foreach head $heads flops $orders lockup $lockups {
  stitch_chain $head $flops $lockup
  puts "Chain $chain: [llength $flops] flip-flops on [llength [leaf_groups $flops]] leaf nets"
  incr chain
}

# The pclk chain is short and keeps its own flip-flops.
set pclk_head [[$block findBTerm "scan_in\[$scan_pclk_chain\]"] getNet]
foreach iterm [$pclk_head getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set pclk_head [[[$iterm getInst] findITerm Y] getNet]
  }
}
lassign [chain_flops $pclk_head] flops lockup
set flops [lindex [band_out [leaf_groups $flops] 1] 0]
stitch_chain $pclk_head $flops $lockup
puts "Chain $scan_pclk_chain: [llength $flops] flip-flops on [llength [leaf_groups $flops]] leaf nets"
puts "Scan buffers left idle and removed: [remove_idle_buffers]"

# Constraints behind the tree
read_constraints {estimate_parasitics -placement}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
puts [format "Mean register clock arrival before repair: %.1f ps at SS, %.1f ps at FF" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Repair at both corners
# Setup and slew only. Placement's estimate put the DFI port registers' clock 11 ps after the mean
# arrival at FF and the global routes' 42 ps before it, against 13 ps before it on extracted wires,
# and every hold cell added on an estimate was one that the routed top did not need. Hold is
# repaired in the ECO alone, on the extraction that sign-off makes.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
file delete -force $results/cts_clock.rpt
foreach corner [dict keys $corner_libraries] {
  report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $results/cts_clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $results/cts_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $results/cts_clock.rpt
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/cts_paths.rpt
report_stage cts [list clock_arrival_slow_ps [format %.1f [mean_clock_arrival clk slow]] \
  clock_arrival_fast_ps [format %.1f [mean_clock_arrival clk fast]]]

write_stage cts
