# SRAM CLOCKS
# Each register file gets a buffer of its own beside the nearest leaf buffer
# of the register tree, fed from the same net, so its clock pins run level
# with the flops or a little ahead. Wiring the pins straight onto that net
# would load the whole branch with the wire to the macro. The two clock pins
# take 50 fF, so the buffer is the largest of the tree's.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend sram_pins [[$iterm getInst] getName] $entry
}
dict for {name entries} $sram_pins {
  lassign [lindex $entries 0] iterm root_name
  set root [$block findNet $root_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # LEAF BUFFERS
  # A leaf buffer drives register clock pins, and the search runs down from
  # the clock's root net through buffers only, so gated branches are left out.
  set nearest ""
  set best 0
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set child [[$inst findITerm Y] getNet]
      if {$child eq "NULL"} continue
      set leaf 0
      foreach sink [$child getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
          set leaf 1
          break
        }
      }
      if {$leaf} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $inst
          set best $distance
        }
      } else {
        lappend nets $child
      }
    }
  }
  if {$nearest eq ""} {
    error "post_cts.tcl: no leaf buffer on $root_name"
  }

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_[string map {/ _} $name]"]
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set branch [odb::dbNet_create $block "sram_clock_[string map {/ _} $name]"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach entry $entries {
    [lindex $entry 0] connect $branch
  }
  utl::info FLW 911 "$name clocked beside [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away"
}

source flow/hsr_part/clock_balance.tcl
global_connect

# SCAN ORDER
# The chains are stitched again along the built tree, so that a shift link
# seldom joins two branches of it and needs no hold buffer.
source flow/common/scan.tcl
scan_stitch_all $::env(HSR_SCAN_CLOCKS) 10.0 south leaf

# TIMING REPAIR
# Port budgets count from the mean register clock, which the tree has just
# set, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
estimate_parasitics -placement
report_clock_skew

# Shift mode is timed in the same pass. With the chains in placement order
# nearly every scan link took a hold buffer, which passed the default cap of
# 20% new buffers.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
