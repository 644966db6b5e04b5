# Hand-off views of either level, one kind a session: parasitics, abstract, shift-mode constraints,
# or timing at one corner

set view $::env(VIEW)
set ::env(CORNERS) [dict get {parasitics slow abstract slow shift slow SS slow TT typical FF fast} $view]
source flow/corners.tcl
read_db $results/final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Routing band
# On the band's layers the blocked box stops at the band, and inside it only what is drawn there
# (supply straps, their vias and the pins' own wires) is blocked, as an abstract without bloat gives
# it. A strip along the north edge, as deep as the partition's own reach to its pins, stays blocked
# whole. Each pin must lie in a box of its own: the router read spacing faults between the top's
# wires and the pins' edges wherever the blocked shapes around a pin were merged into one outline.
proc cut_band {lef band_height pin_reach layers} {
  set exact [file rootname $lef]_exact.lef
  write_abstract_lef $exact
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set top [expr {double([$die dy]) / $dbu}]
  set low [expr {$top - $band_height}]
  set reach [expr {$top - $pin_reach}]
  set gap 0.1
  set inner_low [expr {$low + $gap}]
  set inner_high [expr {$reach - $gap}]

  set drawn [dict create {*}[concat {*}[lmap layer $layers {list $layer {}}]]]
  set layer ""
  set file [open $exact]
  set in_obstructions 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstructions && $layer in $layers \
        && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] \
        && $y2 > $inner_low && $y1 < $inner_high} {
      dict lappend drawn $layer [format "     RECT  %s %.3f %s %.3f ;" $x1 [expr {max($y1, $inner_low)}] $x2 \
        [expr {min($y2, $inner_high)}]]
    }
  }
  close $file
  file delete $exact

  set file [open $lef]
  set text [read $file]
  close $file
  foreach layer $layers {
    set whole [format {(\n\s*LAYER %s ;\n)\s*RECT\s+0 0 \S+ \S+ ;\n} $layer]
    set rects [concat [list [format "     RECT  0 0 %.3f %.3f ;" $width $low]] [dict get $drawn $layer] \
      [list [format "     RECT  0 %.3f %.3f %.3f ;" $reach $width $top]]]
    if {![regsub $whole $text "\\1[join $rects \n]\n" text]} {
      error "the abstract blocks $layer otherwise than by one box over the block"
    }
    puts [format "Routing band: %d shapes drawn on %s from %.3f to %.3f um" [llength [dict get $drawn $layer]] \
      $layer $inner_low $inner_high]
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}

switch $view {
  parasitics {
    # Parasitics and constraints
    extract_routed $handoff/$design.spef
    read_constraints {foreach corner [dict keys $corner_libraries] {read_spef -corner $corner $handoff/$design.spef}}
    write_sdc $handoff/$design.sdc
  }
  shift {
    # Constraints of the shift mode
    # The port budgets count from the mean clock arrival, so the routed parasitics come first.
    read_spef $handoff/$design.spef
    set ::env(SIGNOFF_MODE) shift
    read_constraints
    write_sdc $handoff/${design}_shift.sdc
  }
  abstract {
    # Abstract
    # Every routing layer is blocked over the whole block, and only the pins and the top supply
    # straps are left for the level above to reach.
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    if {[info exists band_layers]} {
      cut_band $handoff/$design.lef $band_height $band_pin_reach $band_layers
    }
  }
  default {
    # Timing view
    # A view is written with one corner loaded, because with several the fast view takes the slow
    # clock-to-output. Its SDC has no input driving cells, which the model would count into every arc.
    read_spef $handoff/$design.spef
    set ::clock_tree_built 1
    read_sdc $handoff/timing.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
  }
}
