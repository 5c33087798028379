# ============================================================================
# top_pins.tcl  die pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# M4 and M5 tracks start at 0.012 um with a pitch of 0.048 um.
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# the one port on the net of a partition pin, if any
proc port_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    return ""
  }
  return [lindex $bterms 0]
}

set die     [$block getDieArea]
set die_ux  [microns [$die xMax]]
set die_uy  [microns [$die yMax]]
set core_uy [microns [[$block getCoreArea] yMax]]

set vertical_layer   M5
set horizontal_layer M4
set vertical_size    {0.024 0.192}
set horizontal_size  {0.192 0.024}

set placed {}

# ----------------------------------------------------------------------------
# PHY pins, south edge
# ----------------------------------------------------------------------------

# Each PHY pin stands in line with the partition pin on its net, so the PHY
# wires run straight north through the strip.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "snap_lane"} {
    continue
  }
  set lane_ly [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set port [port_of $iterm]
    if {$port eq ""} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] != $lane_ly} {
      continue
    }
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name [$port getName] -layer $vertical_layer -location [list $x 0] \
      -pin_size $vertical_size -force_to_die_boundary
    dict set placed [$port getName] south
  }
}

# ----------------------------------------------------------------------------
# Fabric pins, north edge
# ----------------------------------------------------------------------------

# Each lane's fabric pins stand in line with the partition pins that they
# reach, straight above them, as in release 1.0. The bank pairs no longer sit
# centred over their partitions, so the wires from these pins cross a macro
# of their lane on M5 or M7 where the gap has moved.
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-9]+)$} [$inst getName] -> lane]} {
    lappend lanes $lane
  }
}

foreach lane [lsort -integer $lanes] {
  set inst    [$block findInst u_lane$lane]
  set lane_uy [[$inst getBBox] yMax]
  set ports   {}
  foreach iterm [$inst getITerms] {
    set port [port_of $iterm]
    if {$port eq "" || ![string match fab_* [$port getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMax] != $lane_uy} {
      continue
    }
    lappend ports [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] $port]
  }
  set count [llength $ports]
  if {$count == 0} {
    continue
  }
  foreach entry [lsort -real -index 0 $ports] {
    lassign $entry x port
    place_pin -pin_name [$port getName] -layer $vertical_layer -location [list $x $die_uy] \
      -pin_size $vertical_size -force_to_die_boundary
    dict set placed [$port getName] north
  }
  puts "Lane $lane fabric pins: $count, in line with the partition"
}

# ----------------------------------------------------------------------------
# Core clock, north centre
# ----------------------------------------------------------------------------

place_pin -pin_name clk_core -layer $vertical_layer \
  -location [list [on_track [expr {$die_ux / 2}]] $die_uy] \
  -pin_size $vertical_size -force_to_die_boundary
dict set placed clk_core north

# ----------------------------------------------------------------------------
# Sync, reset, ring and test pins, west end of the band
# ----------------------------------------------------------------------------

# north to south by interface
set west_groups {
  {sync_run sync_load rst_core_n}
  {ring_clk ring_rst_n ring_in_frame ring_in_data* ring_out_frame ring_out_data*}
  {scan_en test_mode scan_in* scan_out*}
}
set west {}
foreach group $west_groups {
  foreach pattern $group {
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && ![dict exists $placed [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matches] {
      lappend west $name
      dict set placed $name west
    }
  }
}

set lane_uy 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snap_lane"} {
    set lane_uy [expr {max($lane_uy, [microns [[$inst getBBox] yMax]])}]
  }
}
set west_top    [expr {$core_uy - 1.0}]
set west_bottom [expr {$lane_uy + 1.0}]
set west_step   [expr {($west_top - $west_bottom) / max(1, [llength $west] - 1)}]
set y $west_top
foreach name $west {
  place_pin -pin_name $name -layer $horizontal_layer -location [list 0 [on_track $y]] \
    -pin_size $horizontal_size -force_to_die_boundary
  set y [expr {$y - $west_step}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "top_pins: no edge for [llength $missing] ports: [lrange $missing 0 9]"
}
set counts {}
dict for {name side} $placed {
  dict incr counts $side
}
puts "Die pins by edge: $counts"
