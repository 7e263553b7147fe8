# CLOCK WIRES
# Clock nets are routed on M5 and above, so the tree is built and timed with M5 (vertical) and M6 (horizontal)
# and not the platform's 51 ohm/um.
set_wire_rc -clock -layers {M5 M6}

# SCAN ENABLE TREE
# Placement repair buffered scan_en as one chain of about 150 buffers along the spine, 2.2 ns long. The
# chain is removed, the loads are gathered in tiles of 10 um behind a buffer each, and those buffers in columns of
# 60 um behind a second level, which a trunk from the port buffer feeds. The partitions' scan_en pins take their
# 400 ps budget from the mean clock arrival, so the trunk and columns are LVT.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
  error "pre_cts: scan_en does not enter through a single port buffer"
}
set root [[$port_buffer findITerm Y] getNet]

set chain {}
set nets [list $root]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

# The chain is taken apart in the database, parents first, so every load ends on the root net.
foreach name $chain {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 920 "pre_cts: [llength $chain] buffers taken off scan_en"

proc tree_level {block driver_net loads tile master prefix} {
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set key [expr {$x / $tile}],[expr {$y / $tile}]
    dict lappend groups $key [list $iterm $x $y]
  }
  set master [[ord::get_db] findMaster $master]
  set buffers {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    lappend buffers [$inst findITerm A]
    incr index
  }
  return $buffers
}

set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set dbu [$block getDbUnitsPerMicron]
set leaves [tree_level $block $root $loads [expr {10 * $dbu}] BUFx8_ASAP7_75t_R scan_en_leaf]
set columns [tree_level $block $root $leaves [expr {60 * $dbu}] BUFx12f_ASAP7_75t_L scan_en_column]

# A trunk on the spine's centre line feeds the column buffers, one stage a column.
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pitch [expr {60 * $dbu}]
set taps {}
foreach iterm $columns {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend taps [expr {$x / $pitch}] $iterm
}
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driver $root
set last [tcl::mathfunc::max {*}[dict keys $taps]]
for {set stage 0} {$stage <= $last} {incr stage} {
  set inst [odb::dbInst_create $block $master scan_en_trunk_$stage]
  set net [odb::dbNet_create $block scan_en_trunk_net_$stage]
  [$inst findITerm A] connect $driver
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$stage * $pitch + $pitch / 2}] $centre_y
  $inst setPlacementStatus PLACED
  if {[dict exists $taps $stage]} {
    foreach iterm [dict get $taps $stage] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set driver $net
}
global_connect
estimate_parasitics -placement
repair_design
utl::info FLW 921 "pre_cts: scan_en reaches [llength $loads] pins over [llength $leaves] leaf and [llength $columns] column buffers"

# CLOCK TRUNKS
# The ring clock's trunk runs 8 um below the spine's centre line, clear of the core clock's buffers.
source flow/hsr_top/clock_trunk.tcl
clock_trunk clk $centre_y BUFx12f_ASAP7_75t_L 120
clock_trunk ring_clk [expr {$centre_y - 8 * $dbu}] BUFx12f_ASAP7_75t_L 120

# The tree builder serves the column roots and every net behind a clock gate, and nothing above them.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [concat $::hsr_clock_nets $gated] " "]]
utl::info FLW 922 "pre_cts: tree builder limited to [llength $::hsr_clock_nets] column roots and [llength $gated] gated nets"
