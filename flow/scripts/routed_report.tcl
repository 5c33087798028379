# ============================================================================
# routed_report.tcl  routed partition: cells, abstract
# ============================================================================

foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
}
read_db $::env(VIEW_DB)

set design $::env(DESIGN)
set folder $::env(EXPORT_DIR)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Fill, decap, tap and spare cells count apart from the logic. Hold buffers
# are those that timing repair named so.
set spare_pattern "$::env(SPARE_PREFIX)_*"
set counts [dict create logic 0 fill 0 tap 0 spare 0 buffer 0 hold 0 inverter 0 flop 0 slvt 0]
set logic_area 0.0
set hold_area  0.0
set tap_area   0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match $spare_pattern [$inst getName]]} {
        dict incr counts spare
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts fill
        continue
    }
    dict incr counts logic
    set logic_area [expr {$logic_area + $area}]
    if {[string match BUF* $name]} {
        dict incr counts buffer
    }
    if {[string match hold* [$inst getName]]} {
        dict incr counts hold
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match INV* $name] || [string match CKINV* $name]} {
        dict incr counts inverter
    }
    if {[string match *DFF* $name] || [string match SDF* $name]} {
        dict incr counts flop
    }
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $folder/routed.rpt w]
puts $report "$design after routing"
puts $report ""
puts $report [format "core                   %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells without fill     %d" [expr {[dict get $counts logic] + [dict get $counts tap] + [dict get $counts spare]}]]
puts $report [format "logic cells            %d" [dict get $counts logic]]
puts $report [format "tap cells              %d" [dict get $counts tap]]
puts $report [format "spare cells            %d (%.1f um2)" [dict get $counts spare] $spare_area]
puts $report [format "fill and decap cells   %d" [dict get $counts fill]]
puts $report [format "buffers                %d" [dict get $counts buffer]]
puts $report [format "hold buffers           %d (%.1f um2, %.1f%% of logic cell area)" [dict get $counts hold] $hold_area [expr {100.0 * $hold_area / $logic_area}]]
puts $report [format "inverters              %d" [dict get $counts inverter]]
puts $report [format "flops                  %d" [dict get $counts flop]]
puts $report [format "SLVT cells             %d (%.1f%% of logic cells)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
puts $report [format "logic cell area        %.1f um2" $logic_area]
puts $report [format "utilization            %.1f%% (logic), %.1f%% (with spares), %.1f%% (with spares and taps)" \
    [expr {100.0 * $logic_area / $core_area}] [expr {100.0 * ($logic_area + $spare_area) / $core_area}] \
    [expr {100.0 * ($logic_area + $spare_area + $tap_area) / $core_area}]]
close $report

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
