# Full scan on ASAP7 by database edits. scan_replace crashes on this kit, and
# its scan flops have no asynchronous reset, so only DFFHQN flops are swapped.

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# Each DFFHQNxN becomes an SDFHxN of its Vt with SE on scan_en. SDFHx1 has
# only QN, like the flops it replaces, so the logic is unchanged. The first
# stage of every synchronizer (a flop whose D comes from a flop of the other
# clock through buffers or inverters alone) stays a plain flop, because a
# chain that left it would give that stage a second load.
proc scan_first_stages {clocks} {
  set domain {}
  foreach clock $clocks {
    foreach inst [scan_domain $clock {DFF* SDFH*}] {
      dict set domain [$inst getName] $clock
    }
  }
  set first {}
  dict for {name clock} $domain {
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $domain $source_name]} {
        if {[dict get $domain $source_name] ne $clock} {
          lappend first $name
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return $first
}

proc scan_swap {scan_enable clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $scan_enable]
  set first_stages [scan_first_stages $clocks]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {$name in $first_stages} {
      utl::info FLW 902 "scan: synchronizer stage $name kept out of the chains"
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan.tcl: no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFFHQx4* [[$inst getMaster] getName]]} {
      error "scan.tcl: [$inst getName] is a DFFHQx4, which has no scan twin"
    }
  }
  utl::info FLW 900 "scan: $swapped flops swapped for SDFH, $kept synchronizer stages kept"
  return $swapped
}

# CLOCK DOMAINS
# Flops are sorted by the clock port that reaches their CLK pin through
# buffers, inverters and clock gates. Any other cell on a clock stops the search.
proc scan_domain {clock masters} {
  set found {}
  set nets [list [scan_port_net $clock]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_matches $master $masters] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# ORDER
# Items run in horizontal bands from north to south, east and west in turn,
# or from south to north with start south. Each item is {x y value}.
proc scan_serpentine {items band start} {
  set band_dbu [ord::microns_to_dbu $band]
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set row [expr {$start eq "south" ? $y / $band_dbu : -($y / $band_dbu)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $value]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The clock gate, or the clock root, above a leaf net of the built tree.
proc scan_gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

# With the clock tree built, neighbours on a chain under different clock
# gates differ by the skew between the branches, and most of those links took
# a hold buffer (part-grt-05). Order leaf then takes every flop of one gate
# group, one leaf net after the other, before the next group, and groups,
# leaves and flops each run in bands as above.
proc scan_order {flops band start order} {
  if {$order eq "place"} {
    return [scan_serpentine [lmap inst $flops {
      concat [$inst getLocation] [list $inst]
    }] $band $start]
  }
  set groups {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [scan_gate_of $leaf] [list [$leaf getName] $inst]
  }
  set gate_items {}
  dict for {gate members} $groups {
    set leaves {}
    foreach member $members {
      dict lappend leaves {*}$member
    }
    set leaf_items {}
    dict for {leaf insts} $leaves {
      lappend leaf_items [concat [scan_middle $insts] [list [scan_serpentine [lmap inst $insts {
        concat [$inst getLocation] [list $inst]
      }] $band $start]]]
    }
    set all [lmap member $members {lindex $member 1}]
    lappend gate_items [concat [scan_middle $all] [list [concat {*}[scan_serpentine $leaf_items $band $start]]]]
  }
  return [concat {*}[scan_serpentine $gate_items $band $start]]
}

# The RTL ties the scan outputs low. Once the port has left that net, the
# net and its drivers back to the tie cell go, through any buffers that
# synthesis put in between, as long as nothing else reads them.
proc scan_remove_tie {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        error "scan.tcl: scan output net [$net getName] is driven by [$inst getName] ($master), not a tie"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
# A chain runs from scan_in[k] to scan_out[k] in the order above. A chain
# can be stitched again after the clock tree, and its old last flop keeps its
# output.
proc scan_stitch {chain clock band {start north} {order place}} {
  set block [ord::get_db_block]
  set flops [scan_domain $clock SDFH*]
  if {![llength $flops]} {
    error "scan.tcl: no scan flop on $clock"
  }
  foreach inst $flops {
    if {![$inst isPlaced]} {
      error "scan.tcl: [$inst getName] is not placed"
    }
  }
  set ordered [scan_order $flops $band $start $order]

  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $qn connect $previous
    }
  }

  # The port is driven through a buffer of its own beside the pin, as a
  # block output should be. A chain stitched again only moves its input.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set old_net [$out getNet]
    if {$old_net ne "NULL"} {
      $out disconnect
      scan_remove_tie $old_net
    }
    set master [[ord::get_db] findMaster $::env(HSR_SCAN_OUT_BUFFER)]
    if {$master eq "NULL"} {
      error "scan.tcl: no cell $::env(HSR_SCAN_OUT_BUFFER)"
    }
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    set box [[lindex [$out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  # A database written while the buffer was marked don't-touch keeps the mark,
  # which would refuse the new connection and any repair of its input net.
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $previous
  utl::info FLW 901 "scan: chain $chain on $clock stitched through [llength $ordered] flops in $order order"
  return [llength $ordered]
}

# Every scan flop must be on exactly one chain.
proc scan_stitch_all {clocks band {start north} {order place}} {
  set total 0
  set chain 0
  foreach clock $clocks {
    incr total [scan_stitch $chain $clock $band $start $order]
    incr chain
  }
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$scan_flops != $total} {
    error "scan.tcl: $scan_flops scan flops, but the chains hold $total"
  }
}
