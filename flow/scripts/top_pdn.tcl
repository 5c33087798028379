# ============================================================================
# top_pdn.tcl  power grid of snap_top, M1 to M9
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails exist only where there are rows: band, strip and channels. The M5 and
# M6 straps stop at the partitions, whose own grid fills those layers.
define_pdn_grid -name top -voltage_domains CORE

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.2

# M8 runs at 10.8 um over the partitions, and a second set of straps halves
# the pitch over the band, where the bank macros draw 26 mW.
set lane_uy $core_ly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snap_lane"} {
    set lane_uy [expr {max($lane_uy, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set m8_pitch  10.8
set m8_offset 2.0
set m8_band   [expr {$m8_offset + $m8_pitch / 4 + \
                     $m8_pitch * int(($lane_uy - $core_ly - $m8_offset) / $m8_pitch)}]
set m8_count  [expr {int(($core_uy - $core_ly - $m8_band) / $m8_pitch) + 1}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch $m8_pitch -offset $m8_band \
  -number_of_straps $m8_count

# Pairs every 5.2 um put three or four straps of each net under a 16 um bump pad.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Default V6 and V8 arrays break the cut spacing rules; these pitches keep
# the cuts apart.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# The core M5 straps cross each macro's M4 supply stripes and are tied to them.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32}
add_pdn_connect -grid banks -layers {M4 M5}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition's supply pins are its M6 straps; the top's M7 straps drop onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {snap_lane} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
