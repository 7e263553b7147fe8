# The tree builder balances the 274 gated branches against the free ones by
# delay buffers that it sizes from its own estimate, which left the sinks
# spread over about 130 ps and put the latest ones behind four of them. Those
# buffers go, and delay is added again from timed arrivals: a buffer goes onto
# the highest net whose every sink is early by a whole stage, and the leaf
# drivers are then sized so that each leaf lands on the target. SRAM clock
# pins aim a fixed lead ahead of the flops.

# TREE
# Nets below the clock port, each with the tree nets and sinks that it feeds.
proc balance_walk {net} {
  set ::balance_children($net) {}
  set ::balance_sinks($net) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(BUF|ICG)} $name]} {
      lappend ::balance_sinks($net) $iterm
    } elseif {[regexp {^(BUF|ICG)} $name]} {
      set output [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
      set child [$output getNet]
      if {$child eq "NULL"} continue
      lappend ::balance_children($net) $child
      balance_walk $child
    }
  }
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_arrival {iterm} {
  if {![info exists ::balance_pin($iterm)]} {
    set ::balance_pin($iterm) [get_pins [balance_pin_name $iterm]]
  }
  set value [get_property $::balance_pin($iterm) arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_balance.tcl: no arrival at [balance_pin_name $iterm]"
  }
  return $value
}

proc balance_is_sram {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# Smallest margin (target minus arrival) over the sinks below a net.
proc balance_margin {net} {
  set margin 1e9
  foreach iterm $::balance_sinks($net) {
    set margin [expr {min($margin, $::balance_target($iterm) - $::balance_time($iterm))}]
  }
  foreach child $::balance_children($net) {
    set margin [expr {min($margin, [balance_margin $child])}]
  }
  set ::balance_net_margin($net) $margin
  return $margin
}

proc balance_collect {net step} {
  if {$::balance_net_margin($net) >= $step} {
    return [list $net]
  }
  set found {}
  foreach child $::balance_children($net) {
    lappend found {*}[balance_collect $child $step]
  }
  return $found
}

proc balance_timing {root lead {target {}}} {
  array unset ::balance_children
  array unset ::balance_sinks
  array unset ::balance_time
  array unset ::balance_target
  array unset ::balance_pin
  balance_walk $root
  estimate_parasitics -placement
  set latest 0
  foreach net [array names ::balance_sinks] {
    foreach iterm $::balance_sinks($net) {
      set time [balance_arrival $iterm]
      set ::balance_time($iterm) $time
      if {![balance_is_sram $iterm]} {
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  if {$target eq ""} {
    set target $latest
  }
  foreach iterm [array names ::balance_time] {
    set ::balance_target($iterm) [expr {[balance_is_sram $iterm] ? $target - $lead : $target}]
  }
  return $latest
}

# Mean and latest arrival and the slowest edge over a leaf net's sinks.
# The early mean is that of the fast corner, where both are loaded.
proc balance_net_figures {net} {
  set total 0.0
  set early_total 0.0
  set worst 0.0
  set slew 0.0
  foreach iterm $::balance_sinks($net) {
    set time [balance_arrival $iterm]
    set total [expr {$total + $time}]
    set early_total [expr {$early_total + [get_property $::balance_pin($iterm) arrival_min_rise]}]
    set worst [expr {max($worst, $time)}]
    set slew [expr {max($slew, [get_property $::balance_pin($iterm) slew_max])}]
  }
  set count [llength $::balance_sinks($net)]
  return [list [expr {$total / $count}] $worst $slew [expr {$early_total / $count}]]
}

proc balance_delay_net {net master} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    if {$master eq "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set master [[[$driver getInst] getMaster] getName]
    }
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  if {$master eq ""} {
    set master BUFx8_ASAP7_75t_L
  }
  set load_iterms {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_iterms $iterm
      lappend loads [get_pins [balance_pin_name $iterm]]
    }
  }
  set index [incr ::balance_inserted]
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name clock_delay_$index \
    -net_name clock_delay_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set branch [[lindex $load_iterms 0] getNet]
  $branch setSigType CLOCK
  return [[$branch getFirstOutput] getInst]
}

# Worst lateness past the target over every sink below a net.
proc balance_overshoot {net} {
  set worst -1e9
  foreach iterm $::balance_sinks($net) {
    set worst [expr {max($worst, [balance_arrival $iterm] - $::balance_target($iterm))}]
  }
  foreach child $::balance_children($net) {
    set worst [expr {max($worst, [balance_overshoot $child])}]
  }
  return $worst
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

set lead $::env(HSR_SRAM_CLOCK_LEAD)

# BUILDER DELAYS
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] || [info exists ::env(HSR_KEEP_DELAYBUF)]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 920 "$removed delay buffers of the tree builder removed"

# COARSE DELAY
# The latest flop sets the target. One buffer stage adds 20 to 28 ps at SS
# with the late derate, so a net is delayed only where every sink below it
# can take a whole stage, and the target stays where it was.
set step 28.0
set ::balance_inserted 0
set target [balance_timing $root $lead]
for {set pass 0} {$pass < 12} {incr pass} {
  set latest [balance_timing $root $lead $target]
  balance_margin $root
  set nets [balance_collect $root $step]
  utl::info FLW 921 "balance pass $pass: target [format %.1f $target] ps, latest flop [format %.1f $latest] ps,\
    [llength $nets] nets delayed"
  if {![llength $nets]} break
  set buffers {}
  foreach net $nets {
    lappend buffers [balance_delay_net $net ""]
  }

  # A buffer that drives a large branch can add more than a stage, so it is
  # made stronger until its sinks no longer pass the target.
  balance_timing $root $lead $target
  foreach buffer $buffers {
    set branch [[$buffer findITerm Y] getNet]
    foreach size {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      if {[balance_overshoot $branch] <= 3.0} break
      $buffer swapMaster [[ord::get_db] findMaster $size]
    }
  }
}

# FINE DELAY
# The flops settle a few ps below the target, so the leaf nets aim at their
# mean. A leaf net still early by 8 ps or more gets one strong buffer, which
# adds the least delay, and the buffer goes again where it leaves the net
# further from its goal than before.
set latest [balance_timing $root $lead $target]
set goal [expr {$target - 4.0}]
set buffers {}
foreach net [array names ::balance_sinks] {
  if {[llength $::balance_children($net)] || ![llength $::balance_sinks($net)]} continue
  set net_goal [expr {[balance_is_sram [lindex $::balance_sinks($net) 0]] ? $goal - $lead : $goal}]
  set error [expr {$net_goal - [lindex [balance_net_figures $net] 0]}]
  if {$error >= 8.0} {
    lappend buffers [list [balance_delay_net $net BUFx24_ASAP7_75t_L] $net_goal $error]
  }
}
balance_timing $root $lead $target
set fine 0
foreach entry $buffers {
  lassign $entry buffer net_goal error
  set input [[$buffer findITerm A] getNet]
  set branch [[$buffer findITerm Y] getNet]
  lassign [balance_net_figures $branch] mean worst
  if {abs($net_goal - $mean) < $error && $worst <= $target + 4.0} {
    incr fine
    continue
  }
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}
utl::info FLW 922 "[expr {$::balance_inserted - [llength $buffers] + $fine}] clock delay buffers inserted,\
  $fine of them on leaf nets"

# LEAF SIZING
# A leaf net's own driver is sized so that the mean arrival of its sinks comes
# nearest the flops' mean at both corners, without passing the target by more
# than 4 ps or slowing the clock edge past 40 ps. A weak driver on a large net
# would meet the slow corner alone, so the fast corner's error counts too,
# scaled to the slow corner. SRAM pins aim the lead ahead of the flops.
set latest [balance_timing $root $lead $target]
set flop_total 0.0
set flop_early_total 0.0
set flop_count 0
foreach iterm [array names ::balance_time] {
  if {![balance_is_sram $iterm]} {
    set flop_total [expr {$flop_total + $::balance_time($iterm)}]
    set flop_early_total [expr {$flop_early_total + [get_property $::balance_pin($iterm) arrival_min_rise]}]
    incr flop_count
  }
}
set goal [expr {min($target - 4.0, $flop_total / $flop_count)}]
set early_goal [expr {$flop_early_total / $flop_count}]
set scale [expr {$goal / $early_goal}]
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized 0
foreach net [array names ::balance_sinks] {
  if {![llength $::balance_sinks($net)] || [llength $::balance_children($net)]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  if {![string match BUF* $original]} continue
  set sram [balance_is_sram [lindex $::balance_sinks($net) 0]]
  set net_goal [expr {$sram ? $goal - $lead : $goal}]
  set net_early_goal [expr {$sram ? $early_goal - $lead / $scale : $early_goal}]
  set limit [expr {$sram ? $target - $lead + 4.0 : $target + 4.0}]
  lassign [balance_net_figures $net] mean worst slew early
  set best $original
  set best_error [expr {abs($mean - $net_goal) + $scale * abs($early - $net_early_goal)}]
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    lassign [balance_net_figures $net] mean worst slew early
    set error [expr {abs($mean - $net_goal) + $scale * abs($early - $net_early_goal)}]
    if {$error < $best_error && $worst < $limit && $slew < 40.0} {
      set best $size
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    incr resized
  }
}
utl::info FLW 923 "$resized leaf drivers resized"
