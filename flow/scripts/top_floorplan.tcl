# ============================================================================
# top_floorplan.tcl  partition row, south strip and channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Grids are counted in nanometres so that multiples of 0.432 stay exact.
proc snap_up {value grid} {
  set nm [expr {round($grid * 1000)}]
  return [expr {int(ceil(round($value * 1000) / double($nm))) * $nm / 1000.0}]
}

proc snap_near {value grid} {
  set nm [expr {round($grid * 1000)}]
  return [expr {round(round($value * 1000) / double($nm)) * $nm / 1000.0}]
}

# outline
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set core_lx    [microns [$core xMin]]
set core_ly    [microns [$core yMin]]
set core_ux    [microns [$core xMax]]
set core_uy    [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# lane partitions by lane number
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snap_lane" &&
      [regexp {^u_lane([0-9]+)$} [$inst getName] -> lane]} {
    lappend partitions [list $lane $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "top_floorplan: expected four snap_lane partitions, found [llength $partitions]"
}

set lane_master [[lindex $partitions 0 1] getMaster]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Partition origins sit on a 0.432 um grid in x, the common multiple of the
# site, M3 and M5 pitches, and on a 4.32 um grid in y (rows, M4 and M6), so
# the partition's tracks and pins fall on the top's.
set x_grid         0.432
set y_grid         4.32
set strip_target   3.0
set channel_target 8.0
set channel_limit  10.0

set lane_y     [snap_up [expr {$core_ly + $strip_target}] $y_grid]
set lane_pitch [snap_near [expr {$lane_width + $channel_target}] $x_grid]
set channel    [expr {$lane_pitch - $lane_width}]
set row_width  [expr {3 * $lane_pitch + $lane_width}]
set lane_x0    [snap_near [expr {($die_width - $row_width) / 2.0}] $x_grid]

if {$channel > $channel_limit} {
  error "top_floorplan: channel of [format %.3f $channel] um exceeds $channel_limit um"
}
if {$lane_x0 < $core_lx || $lane_x0 + $row_width > $core_ux} {
  error "top_floorplan: partition row of [format %.3f $row_width] um does not fit the core"
}
if {$lane_y + $lane_height > $core_uy} {
  error "top_floorplan: partitions do not fit under the core's top edge"
}

# lane 0 west, all R0
foreach entry $partitions {
  lassign $entry lane inst
  set x [expr {$lane_x0 + $lane * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The channels are kept for wires and repair buffers. Left open, the channel
# between lanes 1 and 2 took 1,387 cells of the band's logic, whose nets all
# leave north, and global routing overflowed at the channel mouths (run 028).
set dbu [$block getDbUnitsPerMicron]
for {set lane 0} {$lane < 3} {incr lane} {
  set west [expr {$lane_x0 + $lane * $lane_pitch + $lane_width}]
  set east [expr {$lane_x0 + ($lane + 1) * $lane_pitch}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($west * $dbu)}] [expr {round($lane_y * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round(($lane_y + $lane_height) * $dbu)}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

set strip_height [expr {$lane_y - $core_ly}]
set band_height  [expr {$core_uy - $lane_y - $lane_height}]

puts "Floorplan of snap_top"
puts [format "  %-22s %8.3f x %7.3f um" "die" $die_width $die_height]
puts [format "  %-22s %8.3f x %7.3f um at (%.3f, %.3f)" "core" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]
puts [format "  %-22s %8.3f x %7.3f um" "partition" $lane_width $lane_height]
puts [format "  %-22s %8.3f um" "south strip height" $strip_height]
puts [format "  %-22s %8.3f um" "north band height" $band_height]
puts [format "  %-22s %8.3f um" "channel width" $channel]
foreach entry $partitions {
  lassign $entry lane inst
  set box [$inst getBBox]
  puts [format "  %-22s (%.3f, %.3f) to (%.3f, %.3f) R0" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Memories and pins
# ----------------------------------------------------------------------------

# Both are placed from the partitions' positions and pins.
source [file join [file dirname [info script]] top_macros.tcl]
source [file join [file dirname [info script]] top_pins.tcl]
