source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The load step leaves the platform's barred cells usable, and the slew repair then took a
# delay cell (HB1xp67) to drive three clock-gate enables, 266 ps of slew and -11.6 ps of setup (part-signoff-8).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# Slack is judged on the final extraction at both corners, with the clock as
# built and the port budgets counted from it.
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# HSR_ECO_REPAIR names the checks repaired: "hold setup" by default. The top
# repairs setup under HSR_ECO_SETUP_CASE (below), because without it its setup
# misses in the flow's single SDC are scan-enable paths timed at the
# functional period, which sign-off times in shift mode only (top-route-5:
# -18.2 ps in the flow, none at sign-off). "design" adds a repair of slew and capacitance on the extraction ahead of
# the timing repair, with its own margin (HSR_ECO_SLEW_MARGIN, in percent):
# the flow's repairs judge slew on estimates, and the routed scan-enable trees
# of the partition's clock gates came out up to 360 ps at SS against 320 ps
# (part-signoff-7).
set repairs [expr {[env_var_exists_and_non_empty HSR_ECO_REPAIR] ? $::env(HSR_ECO_REPAIR) : "hold setup"}]
foreach repair $repairs {
  if {$repair ni {design hold setup}} { utl::error FLW 933 "HSR_ECO_REPAIR names $repair, not design, hold or setup" }
}
set timing_repairs [lsearch -all -inline -not -exact $repairs design]
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 930 "before the ECO: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps (repairs: $repairs)"
set eco_results $::env(HSR_ECO_RESULTS)
file mkdir $eco_results
# HSR_ECO_CLOCK_TRIM names the clocks whose tree is sized again on the
# extraction (flow/common/clock_trim.tcl) ahead of the repair.
set trims [expr {[env_var_exists_and_non_empty HSR_ECO_CLOCK_TRIM] ? $::env(HSR_ECO_CLOCK_TRIM) : ""}]
if {![llength $trims] && "design" ni $repairs && ("setup" ni $repairs || $setup >= 0) && ("hold" ni $repairs || $hold >= 0)} {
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
# HSR_ECO_CLOCK_MODE is lead (a partition: its SRAM clock pins lead the flops
# by the offset) or behind (the top: its own flops follow the partition pins
# by the offset). HSR_ECO_CLOCK_OFFSET gives each trimmed clock its offset in
# ps, as pairs of clock and offset.
if {[llength $trims]} {
  source flow/common/clock_trim.tcl
  foreach var {HSR_ECO_CLOCK_OFFSET HSR_ECO_CLOCK_SLEW HSR_ECO_CLOCK_MODE} {
    if {![env_var_exists_and_non_empty $var]} { utl::error FLW 947 "eco.tcl: the clock trim needs $var" }
  }
  set offsets $::env(HSR_ECO_CLOCK_OFFSET)
  foreach clock $trims {
    if {[llength $offsets] % 2 || ![dict exists $offsets $clock]} {
      utl::error FLW 948 "eco.tcl: HSR_ECO_CLOCK_OFFSET ($offsets) gives no offset for $clock"
    }
    clock_trim::repair_slew $clock $::env(HSR_ECO_CLOCK_SLEW)
    clock_trim::trim $clock [dict get $offsets $clock] $::env(HSR_ECO_CLOCK_SLEW) $::env(HSR_ECO_CLOCK_MODE)
  }
  # HSR_ECO_CLOCK_TCL names a level's own script that runs after the trim, on the same session.
  if {[env_var_exists_and_non_empty HSR_ECO_CLOCK_TCL]} {
    source $::env(HSR_ECO_CLOCK_TCL)
  }
}
if {"design" in $repairs} {
  set margin [expr {[env_var_exists_and_non_empty HSR_ECO_SLEW_MARGIN] ? $::env(HSR_ECO_SLEW_MARGIN) : 20}]
  repair_design -slew_margin $margin -cap_margin $margin -verbose
}
# HSR_ECO_SETUP_CASE gives pairs of port and value that hold during the setup
# repair alone, as sign-off's functional mode holds them. The top's flow SDC
# leaves scan_en and test_mode free, so that hold repair also covers the shift
# paths; timed so at the functional period, its setup misses were scan-enable
# paths that sign-off times in shift mode only (top-route-5), while the one
# functional miss was a chain input from its port across the die
# (top-signoff-6). With the case set, setup is repaired first, then hold
# without it.
set setup_case [expr {[env_var_exists_and_non_empty HSR_ECO_SETUP_CASE] ? $::env(HSR_ECO_SETUP_CASE) : ""}]
if {[llength $setup_case] % 2} {
  utl::error FLW 949 "eco.tcl: HSR_ECO_SETUP_CASE ($setup_case) is not pairs of port and value"
}
if {[llength $setup_case] && "setup" in $timing_repairs} {
  foreach {port value} $setup_case {
    set_case_analysis $value [get_ports $port]
  }
  utl::info FLW 938 "setup under case analysis ($setup_case): [format %.1f [worst_slack -max]] ps"
  # HSR_ECO_SETUP_MARGIN (ps) is the slack that the setup repair aims for. The top's chain inputs from its ports
  # read 6.5 ps worse in flat timing than through the partition's views (flat against top-signoff-6), so the
  # views' slack alone does not close them.
  set flow_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : ""}]
  if {[env_var_exists_and_non_empty HSR_ECO_SETUP_MARGIN]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(HSR_ECO_SETUP_MARGIN)
  }
  repair_timing_helper -setup
  set ::env(SETUP_SLACK_MARGIN) $flow_margin
  utl::info FLW 939 "setup under case analysis after its repair: [format %.1f [worst_slack -max]] ps"
  foreach {port value} $setup_case {
    unset_case_analysis [get_ports $port]
  }
  set timing_repairs [lsearch -all -inline -not -exact $timing_repairs setup]
}
if {[llength $timing_repairs]} {
  repair_timing_helper {*}[lmap repair $timing_repairs { string cat - $repair }]
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Nets of new or resized cells are routed again. The incremental global route
# has already taken the wires off the nets that the repair changed; a wire
# left on such a net is taken off here.
set touched {}
set unwired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
utl::info FLW 932 "[dict size $touched] nets of new or resized cells routed again ($unwired still had a wire)"

# The router stopped with DRT-1231 (a pin without an access point) on a
# scan-enable pin of a register beside the partition's new cells, whose net
# the repair had not touched (part-route-04). So the nets of every cell whose
# outline comes within HSR_ECO_NEIGHBOUR um of a new or resized cell are
# routed again too. At 1 um that was 19,733 more nets and 48,375 violations
# after the router's first pass, so the default takes only the cells that
# touch a changed one, and the route is retried on a DRT-1231 (below).
set reach [expr {round([expr {[env_var_exists_and_non_empty HSR_ECO_NEIGHBOUR] ? $::env(HSR_ECO_NEIGHBOUR) : 0.0}] \
  * [$block getDbUnitsPerMicron])}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]; set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]; set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set rerouted 0
dict for {name other} $neighbours {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 934 "[llength $changed] new or resized cells, [dict size $neighbours] cells within reach, $rerouted more nets routed again"
global_route -end_incremental -allow_congestion
# ROUTE
# The router keeps its copy of the design from one call to the next in a session, and after a stop on DRT-1231 that
# copy still holds the stopped run's wires: the partition's route, tried again three times in one session, ended
# with 4,684 violations that no pass changed (release-1). So each try routes in a session of its own
# (flow/common/eco_route.tcl) from the database written here, which holds the global route's guides.
orfs_write_db $eco_results/eco_preroute.odb
if {![env_var_exists_and_non_empty OPENROAD_EXE]} {
  utl::error FLW 942 "eco.tcl: OPENROAD_EXE is not set, so the route cannot run in a session of its own"
}
# A DRT-1231 names a pin that has lost its access point beside the new cells, on a net that was not routed again.
# The next try routes that cell's nets again too, as 'signoff help closing' advises, up to HSR_ECO_ROUTE_TRIES times.
set tries [expr {[env_var_exists_and_non_empty HSR_ECO_ROUTE_TRIES] ? $::env(HSR_ECO_ROUTE_TRIES) : 8}]
set ::env(HSR_ECO_ROUTE_DB) $eco_results/eco_preroute.odb
set freed {}
for {set try 1} {1} {incr try} {
  set route_log $::env(REPORTS_DIR)/eco_route_$try.log
  set ::env(HSR_ECO_FREE) $freed
  set failed [catch {exec {*}$::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash \
    flow/common/eco_route.tcl >& $route_log} message]
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {DRT-0199|FLW-09(37|41|43)} $line]} { puts "route try $try: [string trim $line]" }
  }
  if {!$failed} {
    break
  }
  if {$try >= $tries || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 935 "eco.tcl: the route stopped on try $try (see $route_log): [lindex [split $message \n] 0]"
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  lappend freed $inst_name
  utl::info FLW 937 "route try $try stopped with DRT-1231 at $pin: the nets of $inst_name are routed again too"
}
orfs_write_sdc $eco_results/6_1_fill.sdc
