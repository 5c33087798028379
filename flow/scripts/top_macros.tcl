# ============================================================================
# top_macros.tcl  bank macro pairs in the north band
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  set nm [expr {round($grid * 1000)}]
  return [expr {int(ceil(round($value * 1000) / double($nm))) * $nm / 1000.0}]
}

proc snap_down {value grid} {
  set nm [expr {round($grid * 1000)}]
  return [expr {int(floor(round($value * 1000) / double($nm))) * $nm / 1000.0}]
}

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Partitions and bank macros
# ----------------------------------------------------------------------------

set lane_inst {}
set payload   {}
set stamp     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "snap_lane" && [regexp {^u_lane([0-9]+)$} $name -> lane]} {
    dict set lane_inst $lane $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_bank([0-9]+)_payload} $name -> lane]} {
    dict set payload $lane $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_bank([0-9]+)_stamp} $name -> lane]} {
    dict set stamp $lane $inst
  }
}
foreach lane {0 1 2 3} {
  foreach {kind table} [list partition $lane_inst payload $payload stamp $stamp] {
    if {![dict exists $table $lane]} {
      error "top_macros: no $kind instance found for lane $lane"
    }
  }
}

set payload_w  [microns [[[dict get $payload 0] getMaster] getWidth]]
set payload_h  [microns [[[dict get $payload 0] getMaster] getHeight]]
set stamp_w    [microns [[[dict get $stamp 0] getMaster] getWidth]]
set lane_top   [microns [[[dict get $lane_inst 0] getBBox] yMax]]

# ----------------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------------

# Macro origins are multiples of 0.048 um, the M4 and M5 pitch, and the pairs
# stand flush with the core's north edge. Each lane's gap between its two
# macros holds its capture and replay logic and passes its fabric buses.
set slice_gap  20.0
set track_grid 0.048

set macro_y [snap_down [expr {$core_uy - $payload_h}] $track_grid]
if {$macro_y < $lane_top} {
  error "top_macros: the band is too low for the bank macros"
}

# The pairs stand at the ends of the core and 8 um from their neighbours,
# which leaves about 41 um between lanes 1 and 2 for the ring node, the
# registers, the counter, the sequencer and the replay's cross-lane order.
# With the 16 um gap of release 1.0 that logic spread over the pairs beside
# it, and its wires crossed the macros on M6. At the east end a strip of
# 0.5 um left the grid's V6 cuts too close together, so that end keeps 2 um.
set west_margin 0.5
set east_margin 2.0
set side_gap    8.0
set pair_width  [expr {$payload_w + $slice_gap + $stamp_w}]
set pair_x      [list [expr {$core_lx + $west_margin}] \
                      [expr {$core_lx + $west_margin + $pair_width + $side_gap}] \
                      [expr {$core_ux - $east_margin - 2 * $pair_width - $side_gap}] \
                      [expr {$core_ux - $east_margin - $pair_width}]]
set hub_width   [expr {[lindex $pair_x 2] - [lindex $pair_x 1] - $pair_width}]
if {$hub_width < 30.0} {
  error "top_macros: [format %.3f $hub_width] um between the pairs of lanes 1 and 2, 30 um needed"
}

# The payload macro is mirrored, so that the pins of both macros, all on the
# left edge of the master, face each other across the gap.
set gaps {}
foreach lane {0 1 2 3} {
  set payload_x    [snap_up [lindex $pair_x $lane] $track_grid]
  set stamp_x      [snap_up [expr {$payload_x + $payload_w + $slice_gap}] $track_grid]
  set payload_inst [dict get $payload $lane]
  set stamp_inst   [dict get $stamp $lane]
  place_macro -macro_name [$payload_inst getName] -location [list $payload_x $macro_y] \
    -orientation MY -exact
  place_macro -macro_name [$stamp_inst getName] -location [list $stamp_x $macro_y] \
    -orientation R0 -exact
  $payload_inst setPlacementStatus FIRM
  $stamp_inst setPlacementStatus FIRM
  dict set gaps $lane [list [expr {$payload_x + $payload_w}] $stamp_x]
}

# pins facing the gap
foreach lane {0 1 2 3} {
  foreach {table side} [list $payload east $stamp west] {
    set inst   [dict get $table $lane]
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_x [lindex [$iterm getAvgXY] 1]
      if {($side eq "east" && $pin_x < $centre) || ($side eq "west" && $pin_x > $centre)} {
        error "top_macros: pins of [$inst getName] do not face the lane's gap"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Band report
# ----------------------------------------------------------------------------

set west_end [expr {[microns [[[dict get $payload 0] getBBox] xMin]] - $core_lx}]
set middle   [expr {[microns [[[dict get $payload 2] getBBox] xMin]] - \
                    [microns [[[dict get $stamp 1] getBBox] xMax]]}]
set east_end [expr {$core_ux - [microns [[[dict get $stamp 3] getBBox] xMax]]}]
puts [format "  %-22s %8.3f um" "band below the macros" [expr {$macro_y - $lane_top}]]
puts [format "  %-22s %8.3f um" "west end of band" $west_end]
puts [format "  %-22s %8.3f um" "gap of lanes 1 and 2" $middle]
puts [format "  %-22s %8.3f um" "east end of band" $east_end]
foreach lane {0 1 2 3} {
  lassign [dict get $gaps $lane] gap_lx gap_ux
  puts [format "  %-22s %8.3f to %7.3f um, %.3f um wide" "slice gap $lane" \
    $gap_lx $gap_ux [expr {$gap_ux - $gap_lx}]]
  foreach inst [list [dict get $payload $lane] [dict get $stamp $lane]] {
    set box [$inst getBBox]
    puts [format "  %-22s (%.3f, %.3f) %s" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}
