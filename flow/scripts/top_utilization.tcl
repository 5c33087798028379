# ============================================================================
# top_utilization.tcl  flat utilization of snap_top
# ============================================================================

# Top utilization counts the design flat, as the die's cost does: the cell
# area of the top and of the four partitions plus the bank macros, over the
# top's core. The partition's cell area is read from its routed or placed
# report; without one the plan's estimate is used.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

set top_cells  0.0
set tap_cells  0.0
set spare_cells 0.0
set macro_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[string match "$::env(SPARE_PREFIX)_*" [$inst getName]]} {
    set spare_cells [expr {$spare_cells + $area}]
  } elseif {[$master getName] eq "snap_lane"} {
    incr partitions
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_cells [expr {$tap_cells + $area}]
  } else {
    set top_cells [expr {$top_cells + $area}]
  }
}

set lane_cells  2500.0
set lane_spares 0.0
set lane_kind   ""
set lane_source "planned"
if {[file exists $::env(LANE_REPORT)]} {
  set lane_file [open $::env(LANE_REPORT)]
  foreach line [split [read $lane_file] "\n"] {
    if {[regexp {^(logic )?cell area\s+([0-9.]+)} $line -> lane_kind area]} {
      set lane_cells  $area
      set lane_source [file rootname [file tail $::env(LANE_REPORT)]]
    }
    if {[regexp {^spare cells\s+[0-9]+ \(([0-9.]+) um2\)} $line -> area]} {
      set lane_spares $area
    }
  }
  close $lane_file
}

# The placed partition's cell area holds its spares, and the routed one's
# logic cell area does not.
if {$lane_kind ne "logic "} {
  set lane_cells [expr {$lane_cells - $lane_spares}]
}

# Spares of both levels take die area, and are also left out for comparison.
set all_spares [expr {$spare_cells + $partitions * $lane_spares}]
set flat_area [expr {$top_cells + $tap_cells + $partitions * $lane_cells + $macro_area + $all_spares}]
set flat_utilization [expr {100.0 * $flat_area / $core_area}]
set bare_utilization [expr {100.0 * ($flat_area - $all_spares) / $core_area}]

set lines {}
lappend lines "Flat utilization of snap_top"
lappend lines [format "  %-28s %10.1f um2" "top cells" $top_cells]
lappend lines [format "  %-28s %10.1f um2" "top tap cells" $tap_cells]
lappend lines [format "  %-28s %10.1f um2 (%s)" "partition cells, $partitions x" \
  [expr {$partitions * $lane_cells}] $lane_source]
lappend lines [format "  %-28s %10.1f um2" "spare cells, both levels" $all_spares]
lappend lines [format "  %-28s %10.1f um2" "bank macros" $macro_area]
lappend lines [format "  %-28s %10.1f um2" "top core" $core_area]
lappend lines [format "  %-28s %10.1f %%   (plan 56%%)" "utilization" $flat_utilization]
lappend lines [format "  %-28s %10.1f %%" "utilization without spares" $bare_utilization]
puts [join $lines "\n"]
if {[info exists report]} {
  puts $report [join $lines "\n"]
}
