# CLOCK BALANCE
# The top's own registers must arrive at the partition pins' mean arrival plus the partition's latency, which the
# view gives as its clock-tree path at the slow corner. The tree builder balances none of this, so after the tree
# the branches are set by hand at the slow corner, in rounds: early partition pins get a buffer, each column's
# register root gets a chain of buffers until its latest leaf reaches the target, and every leaf is then trimmed
# by a buffer ahead of its registers or by a swap of its driver.
source /opt/signoff/sdc.tcl
set ::balance_corner slow
set ::balance_tolerance 3e-12

# Delay of each leaf driver against a BUFx8_ASAP7_75t_L driving about a dozen registers at SS, in ps. Only LVT
# cells are used, so that the balance made at SS holds at FF too. BUFx2 and BUFx3 are not offered: a leaf swapped
# to BUFx2 drove eight registers over 41 um at 99 ps of clock slew at TT, against 60 ps (top-signoff-2).
set ::leaf_drivers {
  BUFx12f_ASAP7_75t_L -8 BUFx6f_ASAP7_75t_L -6 BUFx16f_ASAP7_75t_L -6 BUFx10_ASAP7_75t_L -3
  BUFx4f_ASAP7_75t_L -2 BUFx8_ASAP7_75t_L 0 BUFx5_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 7
}

# Latency that the partition's view gives a clock pin, its longest clock-tree path
proc view_latency {lib clock} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$clock\") \{" $text]
  if {$start < 0} {
    error "clock_balance: no pin $clock in $lib"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} \
      [string range $text $start $end] -> latency]} {
    error "clock_balance: no clock-tree path on $clock in $lib"
  }
  return [expr {$latency * 1e-12}]
}

proc slow_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock $::balance_corner]} {
    error "clock_balance: no $clock arrival at [get_full_name $pin]"
  }
  return [dict get $arrival $clock $::balance_corner]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register root of the column that a sink hangs from, found up its tree
proc column_of {iterm clock} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    if {[regexp "^${clock}_column_\\d+\$" [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaf nets of the top's registers with their sinks' mean arrival, and the partition pins' arrivals
proc measure_clock {clock} {
  set leaves {}
  dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$name ne $clock} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm [dict get $corners $::balance_corner] $pin]
    }
  }
  set partitions {}
  foreach pin [get_pins -quiet gen_part*/$clock] {
    dict set partitions $pin [slow_arrival $pin $clock]
  }
  return [list $leaves $partitions]
}

# The driver whose delay differs from the present one's by the amount needed
proc nearest_driver {master need} {
  global leaf_drivers
  set best $master
  set best_error [expr {abs($need)}]
  dict for {candidate delay} $leaf_drivers {
    set error [expr {abs($delay - [dict get $leaf_drivers $master] - $need)}]
    if {$error < $best_error - 1} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

# After legalization the resizer's next change stops with EST-0104 (inconsistent parasitics state), and so did
# the timing update after eight rounds that each estimated parasitics afresh. The rounds therefore run without
# legalization, which waits for the end of the stage, and parasitics are estimated once for each pass, after which
# the resizer keeps them up to date for the nets that it changes. A second pass that stops so leaves the first.
proc refresh_parasitics {} {
  if {[catch {estimate_parasitics -placement} message]} {
    utl::warn FLW 943 "clock_balance: estimate repeated after: $message"
    estimate_parasitics -placement
  }
}

proc insert_ahead {loads master prefix} {
  global balance_count
  incr balance_count
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name ${prefix}_$balance_count \
    -net_name ${prefix}_net_$balance_count
}

proc balance_clock {clock lib rounds} {
  global leaf_drivers
  set block [ord::get_db_block]
  set latency [view_latency $lib $clock]
  refresh_parasitics
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [measure_clock $clock] leaves partitions
    if {![dict size $partitions]} {
      error "clock_balance: no partition pin on $clock"
    }
    set pin_times [dict values $partitions]
    set pin_latest [tcl::mathfunc::max {*}$pin_times]
    set target [expr {[mean $pin_times] + $latency}]
    set changes 0

    # Partition pins to the latest of them, by a buffer ahead of the pin and then by its size
    dict for {pin time} $partitions {
      set need [expr {($pin_latest - $time) * 1e12}]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      set master [get_property $driver ref_name]
      if {$need > 20} {
        insert_ahead [list $pin] BUFx8_ASAP7_75t_L ${clock}_pin_delay
        incr changes
      } elseif {$need > 3 && [string match ${clock}_pin_delay_* [get_full_name $driver]]} {
        set best [nearest_driver $master $need]
        if {$best ne $master} {
          replace_cell $driver $best
          incr changes
        }
      }
    }

    # When most of the top's own sinks arrive after the target, every partition pin is delayed instead.
    set own [lsort -real [concat {*}[lmap {net members} $leaves {lmap member $members {lindex $member 1}}]]]
    if {!$changes && [lindex $own [expr {int(0.9 * [llength $own])}]] - $target > 10e-12} {
      foreach pin [dict keys $partitions] {
        insert_ahead [list $pin] BUFx8_ASAP7_75t_L ${clock}_pin_delay
      }
      incr changes
    }

    # Column roots to the latest leaf below them
    set columns {}
    dict for {net members} $leaves {
      set column [column_of [lindex $members 0 0] $clock]
      set time [mean [lmap member $members {lindex $member 1}]]
      if {$column ne "" && (![dict exists $columns $column] || $time > [dict get $columns $column])} {
        dict set columns $column $time
      }
    }
    dict for {column latest} $columns {
      if {$target - $latest > 20e-12} {
        set root [$block findInst $column]
        insert_ahead [get_pins -of_objects [get_nets [[[$root findITerm Y] getNet] getName]] -filter "direction==input"] \
          [expr {$target - $latest > 60e-12 ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}] ${clock}_column_delay
        incr changes
      }
    }
    if {$changes} {
      utl::info FLW 940 [format "clock_balance: %s round %d, target %.1f ps, %d pins and columns delayed" \
        $clock $round [expr {$target * 1e12}] $changes]
      continue
    }

    # Leaves by a buffer ahead of their registers, or by a swap of the driver
    set inserted 0
    set swapped 0
    set late 0
    dict for {net_name members} $leaves {
      set time [mean [lmap member $members {lindex $member 1}]]
      set need [expr {($target - $time) * 1e12}]
      if {abs($need) * 1e-12 <= $::balance_tolerance} continue
      set loads [lmap member $members {lindex $member 2}]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
      set master ""
      if {[llength $driver] == 1} {
        set driver [get_cells -of_objects $driver]
        set master [get_property $driver ref_name]
      }
      set swappable [dict exists $leaf_drivers $master]
      set residual [expr {abs($need)}]
      if {$swappable} {
        set best [nearest_driver $master $need]
        set residual [expr {abs([dict get $leaf_drivers $best] - [dict get $leaf_drivers $master] - $need)}]
      }
      if {$need > 20} {
        # BUFx2 ahead of a dozen registers broke the 60 ps clock slew limit at TT
        # (86 ps, top-signoff-1), so the slow step is BUFx4 and later rounds add the rest.
        insert_ahead $loads [expr {$need > 40 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}] ${clock}_leaf_delay
        incr inserted
      } elseif {$need > 8 && $residual > 8} {
        insert_ahead $loads BUFx12f_ASAP7_75t_L ${clock}_leaf_delay
        incr inserted
      } elseif {$swappable} {
        if {$best ne $master} {
          replace_cell $driver $best
          incr swapped
        } elseif {$need < 0} {
          incr late
        }
      } elseif {$need < 0} {
        incr late
      }
    }
    utl::info FLW 941 [format "clock_balance: %s round %d, target %.1f ps, %d leaves delayed, %d drivers swapped, %d late" \
      $clock $round [expr {$target * 1e12}] $inserted $swapped $late]
    if {!$inserted && !$swapped} break
  }
}

proc report_balance {clock lib} {
  refresh_parasitics
  lassign [measure_clock $clock] leaves partitions
  set target [expr {[mean [dict values $partitions]] + [view_latency $lib $clock]}]
  set times {}
  dict for {net members} $leaves {
    foreach member $members {
      lappend times [lindex $member 1]
    }
  }
  set pins [dict values $partitions]
  utl::info FLW 942 [format "clock_balance: %s at SS, partition pins %.1f to %.1f ps, own sinks %.1f to %.1f ps\
    (mean %.1f) against a target of %.1f ps" $clock [expr {[tcl::mathfunc::min {*}$pins] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$pins] * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {[mean $times] * 1e12}] [expr {$target * 1e12}]]
}

if {![info exists ::balance_count]} {
  set ::balance_count 0
}
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  balance_clock $clock $::env(HSR_PART_SLOW_LIB) 8
  if {[catch {balance_clock $clock $::env(HSR_PART_SLOW_LIB) 8} message]} {
    utl::warn FLW 944 "clock_balance: second pass on $clock stopped: $message"
  }
  report_balance $clock $::env(HSR_PART_SLOW_LIB)
}
