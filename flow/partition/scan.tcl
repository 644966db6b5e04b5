# Scan insertion by database edits

source $::env(FLOW_DIR)/load.tcl
read_db $results/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Scan flip-flops
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same instance name so
# that the equivalence checks still pair the registers. SDFH has the same D, CLK and QN and adds
# SE and SI. Flip-flops with no scan twin (the reset synchronizers' DFFASRHQN) stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${inst_name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan flip-flops: $swapped"
global_connect

# First placement, for the chain order
global_placement -density $place_density

# Chains by place
# The scan flip-flops are cut into horizontal bands of equal count, one for each chain from the
# bottom up. A chain crosses its band in an odd number of passes, so it starts near the west edge,
# where its scan_in pin is, and ends near the east edge at its scan_out pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band  [lrange $flops $first $last]
  set order {}
  for {set pass 0} {$pass < $scan_passes} {incr pass} {
    set pass_first [expr {$pass * [llength $band] / $scan_passes}]
    set pass_last  [expr {($pass + 1) * [llength $band] / $scan_passes - 1}]
    set row [lsort -integer -index 1 [lrange $band $pass_first $pass_last]]
    if {$pass % 2} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
  }

  # Stitching
  # Each SI takes the QN of the flip-flop before it, so the chain inverts at every stage.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # Lockup latch
  # A latch that is open while the clock is low holds the last bit for half a cycle, so the next
  # segment's first flip-flop, clocked later in the top, cannot take the new bit too early.
  set tail_inst [lindex $order end 0]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$tail_inst findITerm CLK] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out_net
  [$latch findITerm Q] connect $out_net
  puts "Chain $chain: [llength $order] flip-flops"
}
global_connect

write_stage scan
