# ============================================================================
# band_count.tcl  routing supply and demand across the top's band
# ============================================================================
# Reads a top database that holds a global route (its guides and the
# router's per-layer gcell map) and writes, for every stretch of the north
# band (the ends, each bank pair and the gaps between them):
#   - per layer, at the stretch's worst gcell column, the tracks that the
#     router offers summed over the band's rows, the tracks that obstructions,
#     straps and the router's reserve take, the tracks that the routes use
#     and the tracks over capacity;
#   - the gcell edges and tracks over capacity in the stretch;
#   - M6 over each bank macro at its busiest column;
#   - the nets that cross the stretch's worst column on a horizontal layer,
#     and every congested gcell of the band, by the unit that they serve.
# A stretch's worst column has the most tracks over capacity and, among
# columns with as many, the most routes on horizontal layers.
# A net's unit is that of its driver. Cells that keep an RTL name get the
# unit of their name; the others take the unit most common among their
# named neighbours, in three rounds, so the split is approximate.
#
# Settings: BAND_DB (database), BAND_REPORT (report file). The script fails
# when an input, the gcell map, the guides or an expected instance is missing.

proc band_fail {text} {
  puts "band_count FAIL  $text"
  exit 1
}

foreach variable {BAND_DB BAND_REPORT} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    band_fail "$variable is not set"
  }
}
if {![file readable $::env(BAND_DB)]} {
  band_fail "no database $::env(BAND_DB)"
}

read_db $::env(BAND_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline: partitions, bank macros and the band's stretches
# ----------------------------------------------------------------------------

set lane_top 0
set core     [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "snap_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
  if {[regexp {^u_bank([0-3])_(payload|stamp)} $name -> lane kind] && [[$inst getMaster] isBlock]} {
    dict set bank $lane $kind [$inst getBBox]
  }
}
if {$lane_top == 0} {
  band_fail "no snap_lane partition in $::env(BAND_DB)"
}
foreach lane {0 1 2 3} {
  foreach kind {payload stamp} {
    if {![dict exists $bank $lane $kind]} {
      band_fail "no $kind macro for lane $lane"
    }
  }
}

# stretches in x, west to east, as {name x_low x_high}
set stretches {}
set west [$core xMin]
foreach lane {0 1 2 3} {
  set low  [[dict get $bank $lane payload] xMin]
  set high [[dict get $bank $lane stamp] xMax]
  set gap_name [expr {$lane == 0 ? "west end" : "gap [expr {$lane - 1}]-$lane"}]
  lappend stretches [list $gap_name $west $low]
  lappend stretches [list "bank pair $lane" $low $high]
  set west $high
}
lappend stretches [list "east end" $west [$core xMax]]

# ----------------------------------------------------------------------------
# Router's gcell map
# ----------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  band_fail "$::env(BAND_DB) has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  band_fail "$::env(BAND_DB) has an empty gcell grid"
}

# column and row of a coordinate: the last grid line at or below it
proc column_of {x} {
  return [expr {max(0, [lsearch -integer -sorted -bisect $::grid_x $x])}]
}

proc row_of {y} {
  return [expr {max(0, [lsearch -integer -sorted -bisect $::grid_y $y])}]
}

# band rows: every gcell row whose lower edge is at or above the partitions
set band_rows {}
for {set row 0} {$row < [llength $grid_y]} {incr row} {
  if {[lindex $grid_y $row] >= $lane_top} {
    lappend band_rows $row
  }
}
if {![llength $band_rows]} {
  band_fail "no gcell row above the partitions"
}
set band_first [lindex $band_rows 0]
set band_last  [lindex $band_rows end]

set layers {}
set horizontal {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    band_fail "no layer $name"
  }
  dict set layers $name $layer
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $name
  }
}

set map_total 0
foreach name [dict keys $layers] {
  foreach row $band_rows {
    set map_total [expr {$map_total + [$grid getCapacity [dict get $layers $name] 0 $row]}]
  }
}
if {$map_total == 0} {
  band_fail "the gcell map of $::env(BAND_DB) holds no capacity (no global route saved)"
}

# ----------------------------------------------------------------------------
# Units of cells
# ----------------------------------------------------------------------------

proc name_unit {name} {
  switch -regexp -- $name {
    {^u_replay[./]}                        { return restore }
    {^slice_rei_}                          { return restore }
    {^u_capture[0-3][./]}                  { return capture }
    {^slice_cap_}                          { return capture }
    {^u_bank[0-3][./].*ring_}              { return "ring bank access" }
    {^u_bank[0-3][./]}                     { return "bank ports" }
    {^u_bank[0-3]_(payload|stamp)}         { return "bank ports" }
    {^u_regs[./].*bank_}                   { return "ring bank access" }
    {^u_regs[./]}                          { return registers }
    {^u_(cycle|seq)[./]}                   { return "counter and sequencer" }
    {^slice_(halt|restore|cycle|latency)}  { return "counter and sequencer" }
    {^slice_(status|drained)}              { return "lane status" }
    {^u_(ring|rst_)}                       { return "ring and resets" }
    {^(ring|core)_rst}                     { return "ring and resets" }
    {^u_lane[0-3]$}                        { return "" }
  }
  return ""
}

set unit_of {}
set generic {}
foreach inst [$block getInsts] {
  set unit [name_unit [$inst getName]]
  if {$unit ne ""} {
    dict set unit_of $inst $unit
  } elseif {![[$inst getMaster] isBlock]} {
    lappend generic $inst
  }
}

proc signal_net {net} {
  set type [$net getSigType]
  if {$type ne "SIGNAL"} {
    return 0
  }
  set name [$net getName]
  if {[string match clknet* $name] || [string match *clk* $name] || [string match scan_* $name]} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= 40}]
}

for {set round 0} {$round < 3} {incr round} {
  set found {}
  foreach inst $generic {
    if {[dict exists $unit_of $inst]} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $inst $best
    }
  }
  set unit_of [dict merge $unit_of $found]
}

proc net_unit {net} {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match *clk* $name]} {
    return clock
  }
  if {[string match scan_* $name]} {
    return scan
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[dict exists $::unit_of $inst]} {
        return [dict get $::unit_of $inst]
      }
      if {[string match u_lane* [$inst getName]]} {
        return "partition outputs"
      }
      if {[string match u_bank* [$inst getName]]} {
        return "bank ports"
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    return "top ports"
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $::unit_of [$iterm getInst]]} {
      return [dict get $::unit_of [$iterm getInst]]
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Route demand from the guides
# ----------------------------------------------------------------------------

# demand(layer,column,row) counts nets; crossers(column) lists the nets on a
# horizontal layer in a column of the band
set demand {}
set guided 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  incr guided
  set seen {}
  foreach guide $guides {
    set name [[$guide getLayer] getName]
    if {![dict exists $layers $name]} {
      continue
    }
    set box [$guide getBox]
    set row_low  [row_of [expr {[$box yMin] + 1}]]
    set row_high [row_of [expr {[$box yMax] - 1}]]
    if {$row_high < $band_first} {
      continue
    }
    set col_low  [column_of [expr {[$box xMin] + 1}]]
    set col_high [column_of [expr {[$box xMax] - 1}]]
    for {set column $col_low} {$column <= $col_high} {incr column} {
      for {set row [expr {max($row_low, $band_first)}]} {$row <= $row_high} {incr row} {
        set key $name,$column,$row
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          dict incr demand $key
          if {[lsearch -exact $horizontal $name] >= 0} {
            dict lappend cells_of $net $column,$row
          }
        }
      }
    }
  }
}
if {$guided == 0} {
  band_fail "$::env(BAND_DB) holds no route guides"
}

# ----------------------------------------------------------------------------
# Counts by stretch
# ----------------------------------------------------------------------------

proc map_value {kind name column row} {
  set layer [dict get $::layers $name]
  if {$kind eq "capacity"} {
    return [$::grid getCapacity $layer $column $row]
  }
  return [$::grid getUsage $layer $column $row]
}

set report [open $::env(BAND_REPORT) w]
puts $report "Band supply and demand of snap_top from [file tail $::env(BAND_DB)]"
puts $report "Band: gcell rows $band_first to $band_last ([format %.2f [um [lindex $grid_y $band_first]]] um up), [llength $band_rows] rows."
puts $report "Tracks are summed over the band's rows at one gcell column: capacity and usage as the router stored them,"
puts $report "routes = nets whose guides use the column on that layer, taken = usage - routes (obstructions, straps, reserve),"
puts $report "over = tracks of usage above capacity, summed over the column's gcells."
puts $report ""

set congested_cells {}
set summary {}
foreach stretch $stretches {
  lassign $stretch name low high
  set col_low  [column_of [expr {$low + 1}]]
  set col_high [column_of [expr {$high - 1}]]
  set edges 0
  set tracks 0
  set worst_column $col_low
  set worst_over -1
  set worst_routes -1
  for {set column $col_low} {$column <= $col_high} {incr column} {
    set over_column 0
    set routes_column 0
    foreach layer [dict keys $layers] {
      foreach row $band_rows {
        set capacity [map_value capacity $layer $column $row]
        set usage    [map_value usage $layer $column $row]
        if {$usage > $capacity} {
          incr edges
          set tracks [expr {$tracks + int($usage - $capacity)}]
          set over_column [expr {$over_column + $usage - $capacity}]
          if {[lsearch -exact $horizontal $layer] >= 0} {
            dict set congested_cells $column,$row 1
          }
        }
        if {[lsearch -exact $horizontal $layer] >= 0 && [dict exists $demand $layer,$column,$row]} {
          incr routes_column [dict get $demand $layer,$column,$row]
        }
      }
    }
    # the most tracks over capacity, then the most routes on horizontal layers
    if {$over_column > $worst_over || ($over_column == $worst_over && $routes_column > $worst_routes)} {
      set worst_over $over_column
      set worst_routes $routes_column
      set worst_column $column
    }
  }
  dict set summary $name [list $edges $tracks $worst_column]
  puts $report [format "%s: x %.2f to %.2f um, %d gcell edges and %d tracks over capacity" \
    $name [um $low] [um $high] $edges $tracks]
  puts $report [format "  worst column at x %.2f um" [um [lindex $grid_x $worst_column]]]
  puts $report [format "  %-6s %9s %9s %9s %9s %9s" layer capacity usage routes taken over]
  foreach layer [dict keys $layers] {
    set capacity 0
    set usage 0
    set routes 0
    set over 0
    foreach row $band_rows {
      set c [map_value capacity $layer $worst_column $row]
      set u [map_value usage $layer $worst_column $row]
      set capacity [expr {$capacity + $c}]
      set usage [expr {$usage + $u}]
      if {[dict exists $demand $layer,$worst_column,$row]} {
        incr routes [dict get $demand $layer,$worst_column,$row]
      }
      if {$u > $c} {
        set over [expr {$over + $u - $c}]
      }
    }
    puts $report [format "  %-6s %9.0f %9.0f %9d %9.0f %9.0f" $layer $capacity $usage $routes \
      [expr {$usage - $routes}] $over]
  }
  puts $report ""
}

# ----------------------------------------------------------------------------
# Nets by unit
# ----------------------------------------------------------------------------

set worst_columns {}
foreach stretch $stretches {
  set name [lindex $stretch 0]
  if {[string match "bank pair*" $name]} {
    dict set worst_columns [lindex [dict get $summary $name] 2] $name
  }
}

set by_column {}
set by_congested {}
set nets_congested {}
set units {}
foreach net [dict keys $cells_of] {
  set unit [net_unit $net]
  set columns {}
  set hits 0
  foreach cell [dict get $cells_of $net] {
    lassign [split $cell ,] column row
    if {[dict exists $worst_columns $column] && ![dict exists $columns $column]} {
      dict set columns $column 1
      dict incr by_column [dict get $worst_columns $column],$unit
      dict set units $unit 1
    }
    if {[dict exists $congested_cells $cell]} {
      incr hits
    }
  }
  if {$hits} {
    dict incr by_congested $unit $hits
    dict incr nets_congested $unit
    dict set units $unit 1
  }
}

set pairs [lsort [dict values $worst_columns]]
puts $report "Nets on horizontal layers across each bank pair's worst column, by unit"
set head [format "  %-24s" unit]
foreach pair $pairs {
  append head [format " %12s" [string map {"bank pair " "pair "} $pair]]
}
puts $report $head
set total_column {}
foreach unit [lsort [dict keys $units]] {
  set line [format "  %-24s" $unit]
  foreach pair $pairs {
    set value [expr {[dict exists $by_column $pair,$unit] ? [dict get $by_column $pair,$unit] : 0}]
    append line [format " %12d" $value]
    dict incr total_column $pair $value
  }
  puts $report $line
}
set line [format "  %-24s" total]
foreach pair $pairs {
  append line [format " %12d" [expr {[dict exists $total_column $pair] ? [dict get $total_column $pair] : 0}]]
}
puts $report $line
puts $report ""

# M6 over each macro, at its busiest column over the macro's rows
puts $report "M6 over each bank macro, at its busiest column, summed over the rows beside the macro"
puts $report [format "  %-26s %9s %9s %9s %9s" macro column capacity usage routes]
foreach lane {0 1 2 3} {
  foreach kind {payload stamp} {
    set box      [dict get $bank $lane $kind]
    set col_low  [column_of [expr {[$box xMin] + 1}]]
    set col_high [column_of [expr {[$box xMax] - 1}]]
    set row_low  [row_of [expr {[$box yMin] + 1}]]
    set best_column $col_low
    set best_routes -1
    for {set column $col_low} {$column <= $col_high} {incr column} {
      set routes 0
      for {set row $row_low} {$row <= $band_last} {incr row} {
        if {[dict exists $demand M6,$column,$row]} {
          incr routes [dict get $demand M6,$column,$row]
        }
      }
      if {$routes > $best_routes} {
        set best_routes $routes
        set best_column $column
      }
    }
    set capacity 0
    set usage 0
    for {set row $row_low} {$row <= $band_last} {incr row} {
      set capacity [expr {$capacity + [map_value capacity M6 $best_column $row]}]
      set usage    [expr {$usage + [map_value usage M6 $best_column $row]}]
    }
    puts $report [format "  %-26s %9.2f %9.0f %9.0f %9d" "lane $lane $kind" \
      [um [lindex $grid_x $best_column]] $capacity $usage $best_routes]
  }
}
puts $report ""

set crossings 0
foreach unit [dict keys $by_congested] {
  incr crossings [dict get $by_congested $unit]
}
puts $report "Nets through the band's congested gcells on horizontal layers, by unit"
puts $report [format "  %-24s %7s %10s %7s" unit nets crossings share]
foreach unit [lsort [dict keys $by_congested]] {
  puts $report [format "  %-24s %7d %10d %6.1f%%" $unit [dict get $nets_congested $unit] \
    [dict get $by_congested $unit] [expr {100.0 * [dict get $by_congested $unit] / max(1, $crossings)}]]
}
puts $report [format "  %-24s %7s %10d" total "" $crossings]
close $report

set band_edges 0
set band_tracks 0
foreach name [dict keys $summary] {
  lassign [dict get $summary $name] edges tracks
  incr band_edges $edges
  incr band_tracks $tracks
}
puts "band_count PASS  [llength $stretches] stretches read, $band_edges gcell edges and $band_tracks tracks over capacity in the band, $guided nets with guides"
