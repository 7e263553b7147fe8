source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# PARASITICS
# Slack is judged on the final extraction at both corners, with the clock as
# built and the port budgets counted from it.
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 930 "before the ECO: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
set eco_results $::env(HSR_ECO_RESULTS)
file mkdir $eco_results
if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 931 "no violation left, so the routed database stands unchanged"
  exit
}

# REPAIR
# Existing cells stay where they are, so that only new and resized cells
# move in legalization and the router touches only their nets.
set block [ord::get_db_block]
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing_helper -hold -setup
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Nets of new or resized cells lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 932 "$touched nets of new or resized cells routed again"
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $eco_results/6_1_fill.odb
orfs_write_sdc $eco_results/6_1_fill.sdc
