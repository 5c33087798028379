# ============================================================================
# lane_floorplan.tcl  partition outline sized from the netlist
# ============================================================================

# The floorplan step sizes cells for timing but sets no barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Cell area of the netlist
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set flop_count 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match $::env(SCAN_PLAIN_FLOP) [$master getName]]} {
        incr flop_count
    }
}

# Every plain flop becomes a scan flop after the floorplan, so the core is
# sized for the larger cell.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set scan_area [expr {$flop_count * ([master_area $::env(SCAN_SIZING_FLOP)] - [master_area $::env(SCAN_SIZING_PLAIN)])}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# Since RTL freeze the core is sized from the routed cell area, which the
# tree, hold and timing repair make larger than the scan netlist.
set utilization   [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set final_area    $::env(PARTITION_CELL_AREA)
set core_area     [expr {$final_area / $utilization}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set aspect      $::env(PARTITION_ASPECT)

set row_count   [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set site_count  [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$site_count * $site_width}]

set margin_x    [expr {$::env(PARTITION_MARGIN_SITES) * $site_width}]
set margin_y    [expr {$::env(PARTITION_MARGIN_ROWS) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $::env(REPORTS_DIR)/partition_size.rpt w]
puts $record [format "netlist cell area     %10.2f um2" $cell_area]
puts $record [format "plain flops           %10d" $flop_count]
puts $record [format "scan swap area        %10.2f um2" $scan_area]
puts $record [format "routed cell area      %10.2f um2" $final_area]
puts $record [format "growth after scan     %10.1f %%" [expr {100.0 * ($final_area / ($cell_area + $scan_area) - 1.0)}]]
puts $record [format "core                  %10.3f x %.3f um (%d rows)" $core_width $core_height $row_count]
puts $record [format "die                   %10.3f x %.3f um" $die_width $die_height]
puts $record [format "utilization at start  %10.1f %%" [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}]]
puts $record [format "utilization planned   %10.1f %%" [expr {100.0 * $final_area / ($core_width * $core_height)}]]
close $record
puts "Partition core $core_width x $core_height um for $final_area um2 of cells"
