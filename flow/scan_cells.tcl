# Scan flip-flop swap and lockup latches, shared by both levels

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

# Lockup latch
# A latch that is open while the clock is low holds the last bit for half a cycle, so the next
# segment's first flip-flop, clocked later, cannot take the new bit too early. It drives the
# chain's scan_out port in place of the constant that the RTL left there.
proc add_lockup {chain previous clock_net} {
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_master] "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  set port [$::block findBTerm "scan_out\[$chain\]"]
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
  set out_net [odb::dbNet_create $::block "scan_out_$chain"]
  $port connect $out_net
  [$latch findITerm Q] connect $out_net
  return $latch
}
