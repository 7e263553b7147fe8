# CLOCK TRUNKS
# Each clock runs from its west port along the spine to the middle column and from there to every column in
# branches with the same number of stages. At a column the branch ends in a tap that feeds the partitions' clock
# pins and the root of the top's own registers in that column. The tree builder serves only those register roots
# and the nets behind the clock gates (-clk_nets), so it keeps the trunk as built here.
set ::hsr_clock_nets {}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

# Nets made here are clock nets, so that wire estimates and the router treat them as such.
proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_trunk {clock line_y master pitch_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set stage_pitch [expr {$pitch_um * $dbu}]

  # Partition clock pins and the top's own sinks
  set pins {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $pins]} {
    error "clock_trunk: $clock reaches no partition clock pin"
  }

  # Columns by the x of their partitions' clock pins
  set columns {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pins] {
    lassign [$iterm getAvgXY] found x y
    if {[llength $columns] && abs($x - [lindex $columns end 0]) < 2 * $dbu} {
      lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
    } else {
      lappend columns [list $x [list $iterm]]
    }
  }
  set centre_x 0
  foreach column $columns {
    incr centre_x [lindex $column 0]
  }
  set centre_x [expr {$centre_x / [llength $columns]}]

  # Trunk from the port to the spine's centre
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {[$box xMax] + 2 * $dbu}]
  set stages [expr {max(1, int(ceil(double($centre_x - $port_x) / $stage_pitch)))}]
  set reach 0
  foreach column $columns {
    set reach [expr {max($reach, abs([lindex $column 0] - $centre_x))}]
  }
  set branch_stages [expr {max(1, int(ceil(double($reach) / $stage_pitch)))}]
  set driver [place_buffer $block $master ${clock}_trunk_0 $port_x $line_y]
  [$driver findITerm A] connect $port_net
  set net [clock_net $block ${clock}_trunk_net_0]
  drive $driver $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$port_x + ($centre_x - $port_x) * $stage / $stages}]
    set inst [place_buffer $block $master ${clock}_trunk_$stage $x $line_y]
    [$inst findITerm A] connect $net
    set net [clock_net $block ${clock}_trunk_net_$stage]
    drive $inst $net
  }
  set centre_net $net

  # Branches of equal stage count from the centre to every column
  set column_index 0
  set taps {}
  foreach column $columns {
    lassign $column column_x column_pins
    set net $centre_net
    for {set stage 1} {$stage <= $branch_stages} {incr stage} {
      set x [expr {$centre_x + ($column_x - $centre_x) * $stage / $branch_stages}]
      set inst [place_buffer $block $master ${clock}_branch_${column_index}_$stage $x $line_y]
      [$inst findITerm A] connect $net
      set net [clock_net $block ${clock}_branch_net_${column_index}_$stage]
      drive $inst $net
    }

    # The tap drives its partitions' clock pins directly.
    foreach iterm $column_pins {
      $iterm disconnect
      $iterm connect $net
    }
    dict set taps $column_index [list $column_x $net]
    incr column_index
  }

  # The top's own sinks go to the root of their nearest column
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    dict for {index tap} $taps {
      if {abs($x - [lindex $tap 0]) < abs($x - [lindex [dict get $taps $nearest] 0])} {
        set nearest $index
      }
    }
    dict lappend groups $nearest $iterm
  }
  dict for {index members} $groups {
    lassign [dict get $taps $index] column_x tap_net
    set root [place_buffer $block BUFx16f_ASAP7_75t_L ${clock}_column_$index $column_x $line_y]
    [$root findITerm A] connect $tap_net
    set net [clock_net $block ${clock}_column_net_$index]
    drive $root $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::hsr_clock_nets [$net getName]
  }
  utl::info FLW 930 "clock_trunk: $clock over $stages trunk and $branch_stages branch stages to\
    [llength $columns] columns, [llength $pins] partition pins, [llength $sinks] own sinks"
}
