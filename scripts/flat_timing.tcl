# sta -no_splash -exit scripts/flat_timing.tcl, one corner and one mode a session, with the inputs in the
# environment: FLAT_CORNER (slow or fast), FLAT_MODE (func or shift), FLAT_TOP_NETLIST, FLAT_PART_NETLIST,
# FLAT_TOP_SPEF, FLAT_PART_SPEF, FLAT_REPORT and FLOW_HOME. FLAT_TOP_SPEF=none times without parasitics,
# which only tries the script out and always fails.

proc fail {message} {
  puts "flat_timing.tcl: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

# INPUTS
set corner [need_env FLAT_CORNER]
set mode [need_env FLAT_MODE]
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is $corner, not slow or fast"
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE is $mode, not func or shift"
}
set top_netlist [need_file [need_env FLAT_TOP_NETLIST]]
set part_netlist [need_file [need_env FLAT_PART_NETLIST]]
set top_spef [need_env FLAT_TOP_SPEF]
set with_parasitics [expr {$top_spef ne "none"}]
if {$with_parasitics} {
  need_file $top_spef
  set part_spef [need_file [need_env FLAT_PART_SPEF]]
}
set report_file [need_env FLAT_REPORT]
set sdc_file flow/hsr_top/hsr_top.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file $::env(FLAT_SDC)
}
need_file $sdc_file

# LIBRARIES
set kit [need_env FLOW_HOME]/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                  OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty [need_file $kit/lib/NLDM/asap7sc7p5t_$name]
  }
}
read_liberty [need_file $kit/lib/NLDM/fakeregfile_128x64.lib]
read_liberty [need_file $kit/lib/NLDM/fakeregfile_64x64.lib]

# DESIGN
# The partition's netlist defines the module that every copy in the top's netlist names.
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design hsr_top} message] || !$message} {
  fail "hsr_top does not link: $message"
}

set positions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "hsr_part"} continue
  if {![regexp {gen_part\\?\[(\d+)\\?\]} [get_full_name $cell] -> position]} {
    fail "partition [get_full_name $cell] has no position in its name"
  }
  dict set positions $position $cell
}
if {![dict size $positions]} {
  fail "no hsr_part instance in $top_netlist"
}

# PARASITICS
# Each copy of the partition reads the same SPEF under its own instance path.
if {$with_parasitics} {
  if {![read_spef $top_spef]} {
    fail "cannot read $top_spef"
  }
  foreach position [lsort -integer [dict keys $positions]] {
    if {![read_spef -path [get_full_name [dict get $positions $position]] $part_spef]} {
      fail "cannot read $part_spef for position $position"
    }
  }
}

# CONSTRAINTS
# The port budgets count from the mean register clock once the tree is built (at_mean_arrival); without
# clock_tree_built they counted from the ideal edge, and every top input missed hold at FF by about 250 ps (flat-2).
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report [open $report_file w]
proc emit {line} {
  puts $::report $line
  puts $line
}
emit "flat_timing corner $corner mode $mode partitions [dict size $positions] parasitics [expr {$with_parasitics ? "spef" : "none"}]"

# The worst path of each path group comes back, so the least slack among them is taken. Figures are rounded down
# to 0.1 ps, because rounded to the nearest a slack just under zero read -0.0 and passed.
proc round_down {value} {
  return [format %.1f [expr {floor($value * 10.0) / 10.0}]]
}

proc slack {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return none
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [round_down $worst]
}

proc total_negative {kind} {
  return [round_down [sta::total_negative_slack -$kind]]
}

# WHOLE DESIGN
set setup [slack max]
set hold [slack min]
emit "design setup_wns $setup setup_tns [total_negative max] hold_wns $hold hold_tns [total_negative min]"

# BOUNDARY PATHS
# Paths that enter a copy, leave it, or run on the ring through it, listed by position.
set worst_boundary {}
foreach position [lsort -integer [dict keys $positions]] {
  set cell [dict get $positions $position]
  set name [get_full_name $cell]
  set inputs {}
  set outputs {}
  set ring {}
  foreach pin [get_pins -of_objects $cell] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|ring_clk|scan_.*|test_mode)(\[|$)} $port]} continue
    if {[string match ring_* $port]} {
      lappend ring $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {![llength $inputs] || ![llength $outputs] || ![llength $ring]} {
    fail "$name has [llength $inputs] inputs, [llength $outputs] outputs and [llength $ring] ring pins"
  }
  set figures {}
  foreach group {inputs outputs ring} {
    foreach kind {max min} {
      set value [slack $kind -through [set $group]]
      lappend figures "${group}_[dict get {max setup min hold} $kind] $value"
      if {$value ne "none"} {
        lappend worst_boundary $value
      }
    }
  }
  emit "boundary position $position [join $figures { }]"
}

# CLOCK SINKS BY POSITION
# Every flop and register-file clock pin inside each copy, read on the rising edge. The spread counts late
# arrivals only; the derated skew is the latest late arrival less the earliest early one, with no credit for
# the shared tree.
proc rise_arrival {pin which} {
  set value [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $value]} {
    fail "no $which arrival at [get_full_name $pin]"
  }
  return $value
}

# In shift mode some sinks get no edge, and they are counted apart.
proc reached {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] && $value < 1e30 && $value > -1e30}]
}

set sram_cells [get_cells -quiet -hierarchical -filter "ref_name=~fakeregfile_*"]
foreach clock {clk ring_clk} {
  set by_position [dict create]
  set top_sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^gen_part\\?\[(\d+)\\?\]} [get_full_name $pin] -> position]} {
      dict lappend by_position $position $pin
    } else {
      lappend top_sinks $pin
    }
  }
  if {$clock eq "clk"} {
    foreach cell $sram_cells {
      if {![regexp {^gen_part\\?\[(\d+)\\?\]} [get_full_name $cell] -> position]} {
        fail "register file [get_full_name $cell] lies outside a partition"
      }
      foreach pin [get_pins -of_objects $cell -filter "name=~*clk"] {
        dict lappend by_position $position $pin
      }
    }
  }
  set all_late {}
  set all_early {}
  foreach position [lsort -integer [dict keys $positions]] {
    if {![dict exists $by_position $position]} {
      fail "no $clock sink inside position $position"
    }
    # A hierarchical pin has no arrival of its own, so the copy's pin is read at the earliest cell input that
    # its net reaches inside the copy.
    set name [get_full_name [dict get $positions $position]]
    set pin_early {}
    set pin_late {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name/$clock] -filter "direction==input"] {
      if {![get_property $load is_hierarchical] && [string first "$name/" [get_full_name $load]] == 0} {
        lappend pin_early [rise_arrival $load min]
        lappend pin_late [rise_arrival $load max]
      }
    }
    if {![llength $pin_late]} {
      fail "the $clock pin of position $position reaches no cell inside the copy"
    }
    set pin_early [tcl::mathfunc::min {*}$pin_early]
    set pin_late [tcl::mathfunc::min {*}$pin_late]
    set late {}
    set early {}
    set unclocked 0
    foreach sink [dict get $by_position $position] {
      if {![reached $sink]} {
        incr unclocked
        continue
      }
      lappend late [rise_arrival $sink max]
      lappend early [rise_arrival $sink min]
    }
    if {$unclocked && $mode eq "func"} {
      fail "$unclocked $clock sinks inside position $position have no arrival in func"
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    lappend all_late {*}$late
    lappend all_early {*}$early
    emit "clock position $position $clock pin_early [format %.1f $pin_early]\
          pin_late [format %.1f $pin_late] sinks [llength $late]\
          late_min [format %.1f [lindex $late 0]] late_max [format %.1f [lindex $late end]]\
          late_mean [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]\
          spread [format %.1f [expr {[lindex $late end] - [lindex $late 0]}]]\
          early_min [format %.1f [lindex $early 0]] unclocked $unclocked"
  }
  if {![llength $top_sinks]} {
    fail "no $clock sink in the top's own logic"
  }
  set late {}
  set early {}
  set top_unclocked 0
  foreach sink $top_sinks {
    if {![reached $sink]} {
      incr top_unclocked
      continue
    }
    lappend late [rise_arrival $sink max]
    lappend early [rise_arrival $sink min]
  }
  if {$top_unclocked && $mode eq "func"} {
    fail "$top_unclocked $clock sinks of the top have no arrival in func"
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  emit "clock top $clock sinks [llength $late] late_min [format %.1f [lindex $late 0]]\
        late_max [format %.1f [lindex $late end]] late_mean [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]\
        early_min [format %.1f [lindex $early 0]] unclocked $top_unclocked"
  lappend all_late {*}$late
  lappend all_early {*}$early
  set all_late [lsort -real $all_late]
  set all_early [lsort -real $all_early]
  emit "clock design $clock sinks [llength $all_late] insertion [format %.1f [lindex $all_late end]]\
        spread [format %.1f [expr {[lindex $all_late end] - [lindex $all_late 0]}]]\
        skew_derated [format %.1f [expr {[lindex $all_late end] - [lindex $all_early 0]}]]"
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > "[file rootname $report_file]_max.txt"
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > "[file rootname $report_file]_min.txt"

# VERDICT
set verdict PASS
foreach value [concat $setup $hold $worst_boundary] {
  if {$value eq "none"} {
    set verdict FAIL
    emit "no timed path where one was expected"
  } elseif {$value < 0} {
    set verdict FAIL
  }
}
if {!$with_parasitics} {
  set verdict INCOMPLETE
}
emit "verdict $verdict"
emit end
close $report
if {$verdict ne "PASS"} {
  fail "flat timing at $corner in $mode: $verdict (see $report_file)"
}
puts "flat_timing.tcl: $corner $mode: FLAT PASS"
