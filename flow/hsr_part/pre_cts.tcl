# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocked them well
# apart from the flops. Their clock pins leave the net here and join the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pre_cts.tcl: [$inst getName]/$pin is not connected"
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# CLOCK GATES
# The RTL instantiates the kit's smallest RVT gate. Each gate here drives a
# whole branch of the register tree, so it becomes the stronger LVT cell of
# the same function, like the tree's own buffers.
set gate_master [[ord::get_db] findMaster $::env(HSR_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "pre_cts.tcl: no cell $::env(HSR_CLOCK_GATE_CELL)"
}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 912 "$gates clock gates are $::env(HSR_CLOCK_GATE_CELL)"

# CLONED CLOCK GATES
# A gate with a large group behind it is clocked a whole subtree ahead of its
# registers, which takes that time from its enable path. Such a gate is cloned
# once for every part of its group, the registers being halved along the
# longer side until no part holds more than HSR_CLOCK_GATE_FANOUT, and each
# clone stands at the middle of its part.
proc gate_parts {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [gate_parts $first $limit] [gate_parts $second $limit]]
}

proc gate_middle {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set block [ord::get_db_block]
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set parts [gate_parts $loads $::env(HSR_CLOCK_GATE_FANOUT)]
  if {[llength $parts] == 1} continue

  lassign [gate_middle [lindex $parts 0]] x y
  $inst setLocation $x $y
  foreach part [lrange $parts 1 end] {
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] "clock_gate_clone_$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create $block "clock_gate_clone_${clones}_clk"]
    $branch setSigType CLOCK
    [$clone findITerm GCLK] connect $branch
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [gate_middle $part] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  utl::info FLW 913 "[$inst getName] cloned into [llength $parts] gates"
}
utl::info FLW 914 "$clones clock gate clones placed"
