# ============================================================================
# top_regions.tcl  placement region of the band's control logic
# ============================================================================

# The region is made after the scan swap, which creates the flops anew.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  0.5

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core_uy [microns [[$block getCoreArea] yMax]]

# partition top and bank macros
set lane_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snap_lane"} {
    set lane_top [expr {max($lane_top, [microns [[$inst getBBox] yMax]])}]
  }
  if {[regexp {u_bank([0-9]+)_(payload|stamp)} [$inst getName] -> lane kind] &&
      [[$inst getMaster] isBlock]} {
    dict set bank $lane $kind [$inst getBBox]
  }
}
foreach lane {1 2} {
  foreach kind {payload stamp} {
    if {![dict exists $bank $lane $kind]} {
      error "top_regions: no $kind macro for lane $lane"
    }
  }
}

set band_ly [expr {$lane_top + $halo}]

# ----------------------------------------------------------------------------
# Control
# ----------------------------------------------------------------------------

# The ring node, the registers, the counter, the sequencer and the replay's
# cross-lane order stand between the pairs of lanes 1 and 2. The placer keeps
# every other cell out of a region, so the region holds only their registers
# and stops short of the gap's sides and ends, where their logic goes.
set side_margin 7.0
set end_margin  6.0
set region_lx   [expr {[microns [[dict get $bank 1 stamp] xMax]] + $side_margin}]
set region_ux   [expr {[microns [[dict get $bank 2 payload] xMin]] - $side_margin}]
set region_ly   [expr {$band_ly + $end_margin}]
set region_uy   [expr {$core_uy - $end_margin}]
if {$region_ux - $region_lx < 10.0} {
  error "top_regions: the gap between lanes 1 and 2 leaves no room for the control region"
}

set pattern {^u_(ring|regs|cycle|seq)[./]|^u_replay[./](done|oldest_|order_|restore_)}
set region  [odb::dbRegion_create $block core_control]
odb::dbBox_create $region [expr {round($region_lx * $dbu)}] [expr {round($region_ly * $dbu)}] \
  [expr {round($region_ux * $dbu)}] [expr {round($region_uy * $dbu)}]
set group [odb::dbGroup_create $region core_control]
set count 0
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  error "top_regions: no cell matches $pattern"
}
puts [format "Region core_control (%.3f, %.3f) to (%.3f, %.3f), %d cells" \
  $region_lx $region_ly $region_ux $region_uy $count]
