# ============================================================================
# handoff_chains.tcl  scan chain list of a routed level
# ============================================================================

read_db $::env(CHAIN_DB)

set block  [ord::get_db_block]
set design [$block getName]

proc signal_iterms {inst io} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq $io} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Clock port that reaches a clock pin, through buffers, inverters and clock
# gates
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
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [signal_iterms $inst INPUT]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# Scan stops reached from a net through buffers: flop scan inputs, block
# scan inputs and scan output ports
proc scan_stops {net} {
    set stops {}
    set queue [list $net]
    set seen  {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend stops [list block $iterm]
                }
            } elseif {[is_flop $inst]} {
                if {$pin eq "SI"} {
                    lappend stops [list flop $iterm]
                }
            } elseif {[llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1} {
                lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
            }
        }
    }
    return $stops
}

# ----------------------------------------------------------------------------
# Chains of the blocks
# ----------------------------------------------------------------------------
# A block's chain is taken from its own list: its clock pin and its flops.
set block_clocks [dict create]
set block_flops  [dict create]
if {[info exists ::env(CHAIN_BLOCK_LIST)] && $::env(CHAIN_BLOCK_LIST) ne ""} {
    set file [open $::env(CHAIN_BLOCK_LIST)]
    foreach line [split [read $file] "\n"] {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            chain {
                dict set block_clocks [lindex $words 1] [lindex $words 2]
            }
            flop {
                dict lappend block_flops [lindex $words 1] [lindex $words 3]
            }
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Chains of this level
# ----------------------------------------------------------------------------
set summary {}
set order   {}
set limit   [llength [$block getInsts]]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops  {}
    set clocks {}
    set end    ""
    for {set step 0} {$step < $limit && $end eq ""} {incr step} {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            utl::error FLW 961 "chain $index: [llength $stops] scan stops after [llength $flops] flops"
        }
        lassign [lindex $stops 0] kind object
        switch -- $kind {
            port {
                if {$object ne "scan_out\[$index\]"} {
                    utl::error FLW 962 "chain $index ends at $object"
                }
                set end $object
            }
            flop {
                set inst [$object getInst]
                lappend flops [$inst getName]
                dict incr clocks [clock_port [$inst findITerm CLK]]
                set net [[$inst findITerm QN] getNet]
            }
            block {
                set inst  [$object getInst]
                set inner [regsub {^scan_in\[([0-9]+)\]$} [[$object getMTerm] getName] {\1}]
                if {![dict exists $block_clocks $inner] || ![dict exists $block_flops $inner]} {
                    utl::error FLW 963 "chain $index: no list of chain $inner of [$inst getName]"
                }
                set pin [$inst findITerm [dict get $block_clocks $inner]]
                foreach flop [dict get $block_flops $inner] {
                    lappend flops "[$inst getName]/$flop"
                    dict incr clocks [clock_port $pin]
                }
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            utl::error FLW 964 "chain $index is open after [lindex $flops end]"
        }
    }
    if {$end eq "" || [llength $flops] == 0} {
        utl::error FLW 965 "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] eq ""} {
        utl::error FLW 966 "chain $index has flops on clocks [dict keys $clocks]"
    }
    lappend summary [format "chain %-3d %-10s %6d  %-12s %s" \
        $index [dict keys $clocks] [llength $flops] "scan_in\[$index\]" "scan_out\[$index\]"]
    set position 0
    foreach flop $flops {
        lappend order [format "flop  %-3d %6d  %s" $index [incr position] $flop]
    }
}
if {![llength $summary]} {
    utl::error FLW 967 "$design has no scan_in ports"
}

set file [open $::env(CHAIN_OUTPUT) w]
puts $file "# $design scan chains, traced in the routed layout"
puts $file "# chain index, clock port, length, scan input, scan output"
puts $file [join $summary "\n"]
puts $file "# flop chain index, position from the scan input, instance"
puts $file [join $order "\n"]
close $file
