# CLOCK TREE AT GLOBAL ROUTE
# The tree builder and the clock balance work on placement estimates, which miss a clock net's detours round the
# register-file columns; the routed partition's sinks spread over 173 ps at SS where the estimate gave 51 ps
# (part-route-04). With global-route parasitics the same database showed 175 ps, so a tree is judged here, before
# detailed routing: each clock's register clock pins by arrival at the slow corner, the clock nets' guide length
# against their half-perimeter, and the clock path to the latest flop.
source $::env(SCRIPTS_DIR)/load.tcl
# HSR_CLOCK_REPORT_STAGE = 4_cts reads the tree stage on placement parasitics instead, as the balance saw it.
set stage [expr {[info exists ::env(HSR_CLOCK_REPORT_STAGE)] ? $::env(HSR_CLOCK_REPORT_STAGE) : "5_1_grt"}]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

foreach clock [lmap c [all_clocks] {get_name $c}] {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "report_grt_clock.tcl: no arrival at [get_full_name $pin]"
    }
    lappend times [list $value $pin]
  }
  if {![llength $times]} {
    error "report_grt_clock.tcl: clock $clock has no register clock pins"
  }
  set times [lsort -real -index 0 $times]
  set count [llength $times]
  set total 0.0
  foreach entry $times {
    set total [expr {$total + [lindex $entry 0]}]
  }
  puts [format "sinks %s slow count %d min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f spread %.1f" $clock $count \
    [lindex $times 0 0] [lindex $times [expr {int($count * 0.01)}] 0] [expr {$total / $count}] \
    [lindex $times [expr {int($count * 0.99)}] 0] [lindex $times end 0] \
    [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
  set ::latest($clock) [lindex $times end 1]
}

# Guide length counts each guide box along its longer side, which overstates a net's length by about the gcell
# size at each end; the figures compare trees of the same floorplan only.
set block [ord::get_db_block]
set guide_total 0
set half_total 0
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set bbox [$net getTermBBox]
  set half [expr {[$bbox dx] + [$bbox dy]}]
  incr guide_total $length
  incr half_total $half
  lappend rows [list [$net getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns $half] \
    [ord::dbu_to_microns [expr {$length - $half}]]]
}
if {!$guide_total && $stage eq "5_1_grt"} {
  error "report_grt_clock.tcl: no route guides on the clock nets"
}
puts [format "clock nets %d guide %.0f um half-perimeter %.0f um" [llength $rows] \
  [ord::dbu_to_microns $guide_total] [ord::dbu_to_microns $half_total]]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
  puts [format "excess %s guide %.1f um half-perimeter %.1f um" {*}[lrange $row 0 2]]
}

set pin $::latest(clk)
puts "latest clk sink [get_full_name $pin]"
foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
  if {[get_property $data lib_pin_name] eq "D"} {
    report_checks -to $data -format full_clock_expanded -fields {fanout cap slew} -digits 1 -path_delay max
  }
}
