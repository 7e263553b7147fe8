# EARLY LEAVES
# Sizing cannot slow a small leaf enough, and in release-2 one station's merge leaf (13 flops) stayed at 406 ps
# against the trim's target of 461.5 ps at SS, with a few more leaves 40 ps early. Those flops alone set the skew
# across the levels (109.5 ps). A leaf of the top's own flops whose mean arrival is more than HSR_ECO_LEAF_EARLY ps
# ahead of its target gets LVT buffers in front of its input, one stage at a time, each stage the size that brings
# the mean closest to the target. A stage adds about 25 ps at SS, so no leaf ends more than that past its target.
set leaf_early [expr {[env_var_exists_and_non_empty HSR_ECO_LEAF_EARLY] ? $::env(HSR_ECO_LEAF_EARLY) : 20.0}]
set leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set leaf_stages 6
set leaf_index 0

foreach clock $trims {
  set block_times {}
  foreach iterm [clock_trim::sinks_below [clock_trim::port_net $clock]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_times [clock_trim::arrival [clock_trim::pin_of $iterm]]
    }
  }
  if {![llength $block_times]} {
    utl::error FLW 960 "clock_leaf_delay.tcl: clock $clock reaches no partition pin"
  }
  set target [expr {[tcl::mathop::+ 0.0 {*}$block_times] / [llength $block_times] + [dict get $offsets $clock]}]

  set delayed 0
  set stages 0
  foreach inst [clock_trim::tree_buffers $clock] {
    # Leaves only: every load a register clock pin.
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set pins {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      lappend pins [clock_trim::pin_of $iterm]
    }
    if {!$leaf || ![llength $pins]} continue
    set targets [lrepeat [llength $pins] $target]
    set late [clock_trim::mean_lateness $pins $targets]
    if {$late >= -$leaf_early} continue

    set before $late
    set count 0
    while {$late < -$leaf_early && $count < $leaf_stages} {
      set input [$inst findITerm A]
      lassign [$input getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      incr leaf_index
      set name clk_leaf_late_$leaf_index
      set block [ord::get_db_block]
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $leaf_cells 0]] $name]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set parent [$input getNet]
      set stage_net [odb::dbNet_create $block ${name}_net]
      $stage_net setSigType CLOCK
      $input disconnect
      [$stage findITerm A] connect $parent
      $input connect $stage_net
      [$stage findITerm Y] connect $stage_net
      if {[$parent getWire] ne "NULL"} {
        odb::dbWire_destroy [$parent getWire]
      }
      set cell [get_cells $name]
      set best [lindex $leaf_cells 0]
      set best_late [clock_trim::mean_lateness $pins $targets]
      foreach master [lrange $leaf_cells 1 end] {
        replace_cell $cell $master
        set trial [clock_trim::mean_lateness $pins $targets]
        if {abs($trial) < abs($best_late)} {
          set best $master
          set best_late $trial
        }
      }
      replace_cell $cell $best
      set late $best_late
      incr count
    }
    incr delayed
    incr stages $count
    utl::info FLW 961 [format "clock leaf %s: %s, %d flops, %.1f to %.1f ps from the target, %d stages" $clock \
      [$inst getName] [llength $pins] $before $late $count]
  }
  utl::info FLW 962 [format "clock leaves %s: target %.1f ps, %d leaves delayed by %d stages, now %s" $clock $target \
    $delayed $stages [clock_trim::summary $clock]]
}
