# Scan insertion by database edits

source $::env(FLOW_DIR)/load.tcl
read_db $results/pdn.odb

source flow/scan_cells.tcl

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
  set tail_inst [lindex $order end 0]
  add_lockup $chain $previous [[$tail_inst findITerm CLK] getNet]
  puts "Chain $chain: [llength $order] flip-flops"
}
global_connect

write_stage scan
