# ============================================================================
# scan_stitch.tcl  scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc signal_iterms {inst io} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq $io} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_buffer {inst} {
    return [expr {[llength [signal_iterms $inst INPUT]] == 1
                  && [llength [signal_iterms $inst OUTPUT]] == 1
                  && [string match $::env(SCAN_BUFFER_PATTERN) [[$inst getMaster] getName]]}]
}

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc port_location {bterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Clock port that reaches a flop's clock pin, through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set iterm $clock_pin
        } else {
            set inputs [signal_iterms $inst INPUT]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# Clock net of a flop behind a clock gate, or empty for a free flop
proc gated_clock {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match $::env(SCAN_CLOCK_GATE) [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [$net getName]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set chain_specs   [setting SCAN_CHAINS]
set sync_first    [setting SCAN_NO_CHAIN_END]
set strip_height  [setting SCAN_STRIP_HEIGHT 1.08]

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_FLOP) [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 921 "Scan flop [$inst getName] has no clock port"
    }
    set box [$inst getBBox]
    dict lappend domain_flops $clock [list \
        [expr {double([$box xCenter]) / $dbu}] \
        [expr {double([$box yCenter]) / $dbu}] \
        $inst [gated_clock [$inst findITerm CLK]]]
}

set domain_chains [dict create]
foreach spec $chain_specs {
    lassign [split $spec :] index clock
    dict lappend domain_chains $clock $index
}
foreach clock [dict keys $domain_flops] {
    if {![dict exists $domain_chains $clock]} {
        utl::error FLW 922 "[llength [dict get $domain_flops $clock]] scan flops on $clock have no chain"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A domain is cut into slices of equal flop count from west to east, one slice
# a chain. Each chain runs south through the west half of its slice and back
# north through the east half, row strip by row strip, so it starts and ends
# near the north edge where the scan ports are.
proc strip_order {flops strip_height from_north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        set strip [expr {int(($from_north ? -$y : $y) / $strip_height)}]
        set along [expr {($strip % 2) ? -$x : $x}]
        lappend keyed [list $strip $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

#
# The flops behind one clock gate follow each other in the chain, ordered
# among the rest at their centroid. Gated branches are balanced only coarsely
# by the tree, and a chain that went back and forth between the entries of a
# FIFO, which sit side by side, crossed branches at nearly every flop and
# needed a hold buffer there in shift mode (run 025).
proc chain_order {flops strip_height} {
    set units  {}
    set groups [dict create]
    foreach flop $flops {
        set gate [lindex $flop 3]
        if {$gate eq ""} {
            lappend units [list [lindex $flop 0] [lindex $flop 1] [list $flop]]
        } else {
            dict lappend groups $gate $flop
        }
    }
    dict for {gate members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 0]}]
            set sum_y [expr {$sum_y + [lindex $flop 1]}]
        }
        set count [llength $members]
        lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    }

    # west half by flop count, then east
    set west {}
    set east {}
    set seen 0
    foreach unit [lsort -real -index 0 $units] {
        if {$seen < [llength $flops] / 2} {
            lappend west $unit
        } else {
            lappend east $unit
        }
        incr seen [llength [lindex $unit 2]]
    }
    set order {}
    foreach {half from_north} [list $west 1 $east 0] {
        foreach unit [strip_order $half $strip_height $from_north] {
            lappend order {*}[strip_order [lindex $unit 2] $strip_height $from_north]
        }
    }
    return $order
}

set chains [dict create]
dict for {clock indices} $domain_chains {
    if {![dict exists $domain_flops $clock]} {
        utl::error FLW 923 "Chains [join $indices ,] on $clock find no scan flop"
    }
    set flops [lsort -real -index 0 [dict get $domain_flops $clock]]
    set count [llength $flops]
    set slices [llength $indices]
    set start 0
    for {set n 0} {$n < $slices} {incr n} {
        set end [expr {($count * ($n + 1)) / $slices}]
        set order [chain_order [lrange $flops $start [expr {$end - 1}]] $strip_height]
        set start $end

        # No chain ends on a synchronizer's first stage, since its output
        # would then reach a port.
        set last [expr {[llength $order] - 1}]
        for {set k $last} {$k >= 0} {incr k -1} {
            if {![matches_any [[lindex $order $k 2] getName] $sync_first]} {
                break
            }
        }
        if {$k < 0} {
            utl::error FLW 924 "Chain [lindex $indices $n] holds only synchronizer first stages"
        }
        if {$k != $last} {
            set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }
        dict set chains [lindex $indices $n] $order
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc chain_head_net {index} {
    set port_buffer $::env(SCAN_PORT_BUFFER)
    set bterm [[ord::get_db_block] findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "$::env(SCAN_IN_PORT)\[$index\]"]
        $bterm connect $net
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
        return [[lindex [signal_iterms [[lindex $sinks 0] getInst] OUTPUT] 0] getNet]
    }
    lassign [port_location $bterm] x y
    set buffer [new_buffer "scan_in_buffer$index" $port_buffer $x $y]
    set inside [new_net "scan_in_buffered$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    return $inside
}

# The scan outputs are tied low in the RTL; the tie is cut off and the last
# flop drives the port through a buffer.
proc connect_chain_tail {index net} {
    set port_buffer $::env(SCAN_PORT_BUFFER)
    set bterm [[ord::get_db_block] findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set port_net [$bterm getNet]
    set driver [driver_iterm $port_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set target [lindex [signal_iterms [$driver getInst] INPUT] 0]
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
            remove_if_unused [$driver getInst]
        }
        lassign [port_location $bterm] x y
        set buffer [new_buffer "scan_out_buffer$index" $port_buffer $x $y]
        [$buffer findITerm Y] connect $port_net
        set target [$buffer findITerm A]
    }
    set old_net [$target getNet]
    if {$old_net ne "NULL"} {
        $target disconnect
        set old_driver [driver_iterm $old_net]
        if {$old_driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set tie [$old_driver getInst]
            odb::dbNet_destroy $old_net
            remove_if_unused $tie
        }
    }
    $target connect $net
}

proc remove_if_unused {inst} {
    foreach iterm [signal_iterms $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
            return
        }
    }
    odb::dbInst_destroy $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first ... last"]

dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [chain_head_net $index]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        puts $record "$index [$inst getName]"
    }
    connect_chain_tail $index $previous
    set clock [clock_port [[lindex $order 0 2] findITerm CLK]]
    puts $report [format "%-6s %-10s %6d  %s ... %s" $index $clock [llength $order] \
        [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}
close $record

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Scan enable reaches every scan flop. Flops are grouped in square bins, each
# bin driven by its own leaf buffer, and repair sizes the trunk above them.
set enable_bterm [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net   [$enable_bterm getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
    set enable_net [[lindex [signal_iterms [[lindex $sinks 0] getInst] OUTPUT] 0] getNet]
}

set bin_size   [setting SCAN_ENABLE_BIN 8.0]
set max_fanout [setting SCAN_ENABLE_FANOUT 32]
set bins [dict create]
dict for {index order} $chains {
    foreach flop $order {
        lassign $flop x y inst
        set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
        dict lappend bins $key $flop
    }
}

set leaf_count 0
dict for {key flops} $bins {
    for {set start 0} {$start < [llength $flops]} {incr start $max_fanout} {
        set group [lrange $flops $start [expr {$start + $max_fanout - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $group {
            set sum_x [expr {$sum_x + [lindex $flop 0]}]
            set sum_y [expr {$sum_y + [lindex $flop 1]}]
        }
        set count [llength $group]
        set buffer [new_buffer "scan_enable_leaf$leaf_count" $::env(SCAN_ENABLE_BUFFER) \
                        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set leaf_net [new_net "scan_enable_branch$leaf_count"]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $leaf_net
        foreach flop $group {
            set se [[lindex $flop 2] findITerm SE]
            if {[$se getNet] ne "NULL"} {
                $se disconnect
            }
            $se connect $leaf_net
        }
        incr leaf_count
    }
}

# Supply pins of the new port and enable buffers
global_connect

puts $report "\nscan enable: $leaf_count leaf buffers of at most $max_fanout flops in $bin_size um bins"
close $report
puts "Scan chains stitched: [dict size $chains] chains, $leaf_count scan enable leaves"
