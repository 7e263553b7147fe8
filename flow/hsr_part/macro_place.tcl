# Six macro columns of at most two stand flush with the south edge, away from
# the spine. They form three facing pairs (depth, tag layers, queue from west
# to east), MY on the west and R0 on the east of each pair, so that the pins of
# both columns, which the register files have on their west edge only, open
# onto the logic channel between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set site_width 0.054

proc macros_named {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "macro_place.tcl: $pattern matches [llength $found] macros, expected $count"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set depth [macros_named $::env(HSR_DEPTH_MACROS) 3]
set committed [macros_named $::env(HSR_COMMITTED_MACROS) 2]
set pending [macros_named $::env(HSR_PENDING_MACROS) 2]
set queue [macros_named $::env(HSR_QUEUE_MACROS) 4]

set columns [list \
  [list MY [lrange $depth 0 1]] [list R0 [lrange $depth 2 2]] \
  [list MY $committed]          [list R0 $pending] \
  [list MY [lrange $queue 0 1]] [list R0 [lrange $queue 2 3]]]

if {[llength [concat $depth $committed $pending $queue]] != [llength [find_macros]]} {
  error "macro_place.tcl: the design holds macros outside the six columns"
}

# CHANNELS
# Back-to-back columns of neighbouring pairs keep only a row halo between
# them, and the three facing channels share the rest of the core width.
set macro_width [ord::dbu_to_microns [[[lindex $depth 0] getMaster] getWidth]]
set back_gap $::env(HSR_MACRO_GAP)
set channel [expr {($core_east - $core_west - 6 * $macro_width - 2 * $back_gap) / 3}]
set channel [expr {floor($channel / $site_width) * $site_width}]
puts "macro_place.tcl: macro channels [format %.2f $channel] um wide"

# PIN TRACKS
# The register files' pins are 24 nm squares on M4, which a macro on the core
# edge leaves exactly between two M4 tracks, and the router then failed to
# reach them (part-route-01). Each macro is raised to the next place where its
# pins lie on a track, by less than one pitch. Mirroring about the y axis
# keeps the pins' heights.
set m4_tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set track_origin [lindex [$m4_tracks getGridY] 0]
set track_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $track_origin}]

proc on_track {inst y} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set offset [expr {($y + $pin_y - $::track_origin) % $::track_pitch}]
  return [expr {$offset ? $y + $::track_pitch - $offset : $y}]
}

# The two macros of a column abut, which place_macro refuses because of the
# halo, so their places are set in the database.
set x $core_west
set column_index 0
foreach column $columns {
  lassign $column orient insts
  set y [ord::microns_to_dbu $core_south]
  foreach inst $insts {
    set y [on_track $inst $y]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight]}]
  }
  if {$column_index % 2 == 0} {
    set x [expr {$x + $macro_width + $channel}]
  } else {
    set x [expr {$x + $macro_width + $back_gap}]
  }
  incr column_index
}
