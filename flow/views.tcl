# Hand-off views of either level, one kind a session: parasitics, abstract, shift-mode constraints,
# or timing at one corner

set view $::env(VIEW)
set ::env(CORNERS) [dict get {parasitics slow abstract slow shift slow SS slow TT typical FF fast} $view]
source flow/corners.tcl
read_db $results/final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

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
