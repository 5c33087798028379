# ============================================================================
# placement_report.tcl  placed level: timing, cells, chains, views
# ============================================================================

foreach file $::env(REPORT_LIBERTY) {
    read_liberty $file
}
read_db $::env(PLACED_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design $::env(DESIGN)
set folder $::env(EXPORT_DIR)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Spare cells are counted apart, since they serve no function until a change
# uses them.
set spare_pattern "$::env(SPARE_PREFIX)_*"
set counts [dict create all 0 tap 0 buffer 0 flop 0 scan 0 slvt 0 spare 0]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    dict incr counts all
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_pattern [$inst getName]]} {
        dict incr counts spare
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
    }
    if {[string match BUF* $name]} {
        dict incr counts buffer
    }
    if {[string match *DFF* $name] || [string match SDF* $name]} {
        dict incr counts flop
    }
    if {[string match SDF* $name]} {
        dict incr counts scan
    }
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set logic     [expr {[dict get $counts all] - [dict get $counts tap] - [dict get $counts spare]}]

# A level with hardened partitions is counted flat, as the die's cost is:
# its own cells and macros plus each partition's cell area, read from the
# partition's report in its views folder, over this level's core.
proc partition_views {master} {
    if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
        return $::env(PARTITION_VIEWS)
    }
    return [file join [file dirname $::env(EXPORT_DIR)] $master]
}

proc partition_cell_area {master} {
    foreach name {routed.rpt placement.rpt} {
        set path [file join [partition_views $master] $name]
        if {![file exists $path]} {
            continue
        }
        set file [open $path]
        set text [read $file]
        close $file
        # A partition's spares take area on the die like its logic.
        set area ""
        set spares 0.0
        foreach line [split $text "\n"] {
            if {[regexp {^(logic )?cell area\s+([0-9.]+)} $line -> kind value]} {
                set area $value
            }
            if {[regexp {^spare cells\s+[0-9]+ \(([0-9.]+) um2\)} $line -> value]} {
                set spares $value
            }
        }
        if {$area ne ""} {
            if {$kind eq "logic "} {
                set area [expr {$area + $spares}]
            }
            return [list $area $path]
        }
    }
    utl::error FLW 933 "no cell area of partition $master in [partition_views $master]"
}

set partition_count 0
set partition_area  0.0
set partition_cells 0.0
set partition_source ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm scan_in\[0\]] eq "NULL"} {
        continue
    }
    lassign [partition_cell_area [$master getName]] area partition_source
    incr partition_count
    set partition_area  [expr {$partition_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set partition_cells [expr {$partition_cells + $area}]
}

set report [open $folder/placement.rpt w]
puts $report "$design after placement and timing repair"
puts $report ""
puts $report [format "core                   %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells                  %d" [dict get $counts all]]
puts $report [format "cells without taps     %d (spares left out)" $logic]
puts $report [format "tap cells              %d" [dict get $counts tap]]
puts $report [format "spare cells            %d (%.1f um2)" [dict get $counts spare] $spare_area]
puts $report [format "buffers                %d" [dict get $counts buffer]]
puts $report [format "flops                  %d (%d scan)" [dict get $counts flop] [dict get $counts scan]]
puts $report [format "SLVT cells             %d (%.1f%% of cells without taps, limit %s%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / $logic}] $::env(SLVT_LIMIT)]
puts $report [format "cell area              %.1f um2" $cell_area]
if {$partition_count == 0} {
    puts $report [format "utilization            %.1f%% (%.1f%% without spares)" [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]
} else {
    set flat_area [expr {$cell_area - $partition_area + $partition_cells}]
    puts $report [format "partition cells        %.1f um2 (%d partitions, from %s)" $partition_cells $partition_count $partition_source]
    puts $report [format "utilization, flat      %.1f%% (cells of both levels and macros over the core)" [expr {100.0 * $flat_area / $core_area}]]
    puts $report [format "utilization, flat      %.1f%% without this level's spares" [expr {100.0 * ($flat_area - $spare_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is traced from its scan input through buffers and inverters, scan
# input to scan output of each flop, until it reaches its scan output port.
# A hardened partition is passed from its scan input to the scan output of
# the same index, and counted with the length of that chain in the
# partition's own chain list, where the list is found.
proc partition_chains {master} {
    set path [file join [partition_views $master] scan_chains.txt]
    set lengths {}
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^([0-9]+) } $line -> chain]} {
                dict incr lengths $chain
            }
        }
        close $file
    }
    return $lengths
}

proc pass_through {inst} {
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
        return [[lindex $outputs 0] getNet]
    }
    return "NULL"
}

proc reachable_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            lappend sinks [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set next [pass_through $inst]
            if {$next ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
                lappend queue $next
            } else {
                lappend sinks [list [[$iterm getMTerm] getName] $inst]
            }
        }
    }
    return $sinks
}

# Spare flops stay out of the chains.
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
        incr scan_total
    }
}

set chain_failures 0
set chained 0
set chain_report {}
set known_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net     [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length  0
    set inside  0
    set passed  {}
    set end     ""
    set last    ""
    set steps   0
    while {$net ne "NULL" && $steps <= $scan_total} {
        incr steps
        set next "NULL"
        foreach sink [reachable_sinks $net] {
            lassign $sink pin object
            if {$pin eq "port" && $object eq "scan_out\[$index\]"} {
                set end $object
            } elseif {$pin eq "SI"} {
                set next [[$object findITerm QN] getNet]
                set last [$object getName]
                incr length
                break
            } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> inner] && [[$object getMaster] isBlock]} {
                set exit [$object findITerm "scan_out\[$inner\]"]
                if {$exit eq "NULL"} {
                    break
                }
                set master [[$object getMaster] getName]
                if {![dict exists $known_chains $master]} {
                    dict set known_chains $master [partition_chains $master]
                }
                if {[dict exists $known_chains $master $inner]} {
                    set count [dict get $known_chains $master $inner]
                    incr inside $count
                    lappend passed "[$object getName] chain $inner ($count flops)"
                } else {
                    lappend passed "[$object getName] chain $inner"
                }
                set next [$exit getNet]
                set last "[$object getName]/scan_out\[$inner\]"
                break
            }
        }
        if {$end ne ""} {
            break
        }
        set net $next
    }
    incr chained $length
    set through [expr {[llength $passed] ? ", through [join $passed {, }]" : ""}]
    if {$end eq ""} {
        incr chain_failures
        lappend chain_report [format "chain %d: %d flops from scan_in\[%d\]%s, BROKEN after %s" \
            $index [expr {$length + $inside}] $index $through $last]
    } else {
        lappend chain_report [format "chain %d: %d flops from scan_in\[%d\] to %s%s, last %s" \
            $index [expr {$length + $inside}] $index $end $through $last]
    }
}

set enable_reach 0
foreach sink [reachable_sinks [[$block findBTerm scan_en] getNet]] {
    lassign $sink pin object
    if {$pin eq "SE" && [string match SDF* [[$object getMaster] getName]]} {
        incr enable_reach
    }
}
if {$chained != $scan_total || $enable_reach != $scan_total} {
    incr chain_failures
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
puts $report [format "worst setup slack      %.1f ps" [sta::worst_slack -max]]
puts $report [format "total negative slack   %.1f ps" [sta::total_negative_slack -max]]
puts $report ""
foreach line $chain_report {
    puts $report $line
}
puts $report [format "scan flops in chains   %d of %d at this level" $chained $scan_total]
puts $report [format "scan enable reaches    %d of %d" $enable_reach $scan_total]
puts $report ""
close $report

check_setup -verbose > $folder/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $folder/worst_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
    > $folder/worst_internal_paths.rpt
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 1 \
    >> $folder/placement.rpt

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
write_def $folder/placed.def
write_verilog $folder/placed.v
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------
# Each sign-off mode is timed from its own constraints, next to the flow's,
# on the same placement. Switching modes drops the flow's constraints, so
# this comes last.
set constraints [file dirname $::env(REPORT_SDC)]
set report [open $folder/placement.rpt a]
puts $report ""
foreach mode {func shift} {
    set mode_sdc [file join $constraints ${design}_$mode.sdc]
    if {![file exists $mode_sdc]} {
        continue
    }
    set_mode $mode
    foreach drivers [glob -nocomplain [file join $constraints *_drivers.sdc]] {
        read_sdc $drivers
    }
    read_sdc $mode_sdc
    estimate_parasitics -placement
    puts $report [format "mode %-6s worst setup %8.1f ps, total negative %8.1f ps, worst hold %8.1f ps" \
        $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $folder/worst_paths_$mode.rpt
}
close $report

set slvt_share [expr {100.0 * [dict get $counts slvt] / $logic}]
if {$slvt_share > $::env(SLVT_LIMIT)} {
    utl::error FLW 932 [format "SLVT share %.1f%% is over %s%%" $slvt_share $::env(SLVT_LIMIT)]
}
if {$chain_failures} {
    utl::error FLW 931 "$chain_failures scan chain faults, see $folder/placement.rpt"
}
