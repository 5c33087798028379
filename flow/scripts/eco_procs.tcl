# ============================================================================
# eco_procs.tcl  netlist edits for a functional ECO
# ============================================================================

# Cones come from flow/scripts/eco_cones.py as eco_gate and eco_register
# lines. Every new cell and net is recorded, and each register input that is
# taken off its old net leaves that net as a candidate for the sweep.
set ::eco_new_insts   {}
set ::eco_old_nets    {}
set ::eco_removed     {}
set ::eco_tie_count   0

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Names in the database keep the netlist's escaped brackets.
proc eco_unescape {name} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

proc eco_escape {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_index_registers {} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [eco_unescape [$inst getName]]
        dict set ::eco_registers [lindex [split $name "\$"] 0] $inst
    }
}

proc eco_find_register {base} {
    if {![dict exists $::eco_registers $base]} {
        error "ECO: no register $base in the database"
    }
    return [dict get $::eco_registers $base]
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Net on an existing pin, created when the pin was left open
proc eco_pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [eco_net "eco_open_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc eco_source {source} {
    lassign $source kind first second
    switch $kind {
        net {
            return [eco_net $first]
        }
        register {
            return [eco_pin_net [eco_iterm [eco_find_register $first] $second]]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "ECO: no net on port $first"
            }
            return [$bterm getNet]
        }
        block {
            set inst [[ord::get_db_block] findInst $first]
            if {$inst eq "NULL"} {
                error "ECO: no instance $first"
            }
            return [eco_pin_net [eco_iterm $inst $second]]
        }
        const {
            set master [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set name "eco_tie_[incr ::eco_tie_count]"
            set inst [eco_make_inst $name $master]
            set net [eco_net "${name}_net"]
            [eco_iterm $inst [expr {$first ? "H" : "L"}]] connect $net
            return $net
        }
        default {
            error "ECO: unknown source $source"
        }
    }
}

proc eco_make_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "ECO: could not create $name"
    }
    lappend ::eco_new_insts $inst
    return $inst
}

# ----------------------------------------------------------------------------
# Cone lines
# ----------------------------------------------------------------------------
proc eco_gate {name master outputs inputs} {
    set inst [eco_make_inst $name $master]
    foreach {pin net} $outputs {
        [eco_iterm $inst $pin] connect [eco_net $net]
    }
    foreach {pin source} $inputs {
        [eco_iterm $inst $pin] connect [eco_source $source]
    }
}

# A new register gets the scan twin of its cell, so that it can join a chain.
proc eco_register {name master kind inputs} {
    if {$kind eq "new"} {
        regsub {^DFFHQN} $master SDFH master
        set inst [eco_make_inst [eco_escape $name] $master]
        lappend ::eco_new_flops $inst
        dict set ::eco_registers [lindex [split $name "\$"] 0] $inst
    } else {
        set inst [eco_find_register [lindex [split $name "\$"] 0]]
        lappend ::eco_changed_flops $inst
    }
    foreach {pin source} $inputs {
        set iterm [eco_iterm $inst $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::eco_old_nets [$old getName]
        }
        $iterm connect [eco_source $source]
    }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
proc eco_has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Gates whose every output has lost its loads are removed, starting from the
# nets that changed registers left, and then the gates that fed them. Only
# plain gates, buffers and ties go: registers, clock gates, macros and
# blocks stay.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set work $::eco_old_nets
    while {[llength $work] > 0} {
        set net [$block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        if {[eco_has_load $net]} {
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master] || [[$driver getMaster] isBlock]} {
            continue
        }
        set live 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[eco_has_load $pin_net]} {
                    set live 1
                }
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        if {$live} {
            continue
        }
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        lappend ::eco_removed "[$driver getName] $master"
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        lappend work {*}$inputs
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean place of the cells that it connects to,
# found over a few rounds, since new cells also connect to each other. The
# detailed placer then finds a legal site nearby.
proc eco_seed_places {insts} {
    set places [dict create]
    foreach inst $insts {
        dict set places [$inst getName] {}
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    set name [$neighbour getName]
                    if {[dict exists $places $name]} {
                        set place [dict get $places $name]
                        if {$place eq {}} {
                            continue
                        }
                    } else {
                        set place [eco_center $neighbour]
                    }
                    set sum_x [expr {$sum_x + [lindex $place 0]}]
                    set sum_y [expr {$sum_y + [lindex $place 1]}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
            }
        }
    }
    foreach inst $insts {
        set place [dict get $places [$inst getName]]
        if {$place eq {}} {
            error "ECO: no connected cell to place [$inst getName] beside"
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# A new cell joins the placement group (fence) of most of the grouped cells
# that it connects to, so that the fence stays whole.
proc eco_join_groups {insts} {
    foreach inst $insts {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                set key [expr {$group eq "NULL" ? "" : [$group getName]}]
                dict incr votes $key
            }
        }
        set best ""
        set most 0
        dict for {key count} $votes {
            if {$count > $most} {
                set best $key
                set most $count
            }
        }
        if {$best ne ""} {
            [[ord::get_db_block] findGroup $best] addInst $inst
        }
    }
}

# Every cell that was there before is locked while the new cells are legalized.
proc eco_legalize {insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "ECO: [llength $insts] new cells legalized, [llength $held] cells held in place"
}

# ----------------------------------------------------------------------------
# Nets whose pins change
# ----------------------------------------------------------------------------
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Clock and scan of new registers
# ----------------------------------------------------------------------------
proc eco_distance {first second} {
    lassign [eco_center $first] x1 y1
    lassign [eco_center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc eco_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# A new register takes the clock net of the nearest register of its own unit
# that is not behind a clock gate, which is a leaf of the tree.
proc eco_connect_clock {inst} {
    set name [$inst getName]
    set unit [string range $name 0 [string last "." [lindex [split $name "\$"] 0]]]
    set best "NULL"
    set nearest 1e12
    dict for {base other} $::eco_registers {
        if {[string first $unit $base] != 0 || $other in $::eco_new_flops} {
            continue
        }
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        if {[string match "ICG*" [eco_driver_master [$clock getNet]]]} {
            continue
        }
        set distance [eco_distance $inst $other]
        if {$distance < $nearest} {
            set nearest $distance
            set best $other
        }
    }
    if {$best eq "NULL"} {
        error "ECO: no ungated register of unit $unit near $name"
    }
    [eco_iterm $inst CLK] connect [[eco_iterm $best CLK] getNet]
    puts "ECO: $name clocked from net [[[eco_iterm $best CLK] getNet] getName] of [$best getName]"
}

# Each new register joins a chain of its clock at the flop nearest to it,
# between that flop and the next one, with the scan enable of that flop. Only
# the shortest chains of the domain are open to it, so that they stay even.
proc eco_join_chains {chain_file output_file domains} {
    set block [ord::get_db_block]
    set chains [dict create]
    set order {}
    set handle [open $chain_file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        set chain [lindex $line 0]
        set name [string range $line [expr {[string length $chain] + 1}] end]
        if {![dict exists $chains $chain]} {
            lappend order $chain
        }
        dict lappend chains $chain $name
    }
    close $handle

    foreach flop $::eco_new_flops {
        set best_chain ""
        set best_index -1
        set nearest 1e12
        set shortest [lindex [lsort -integer [lmap chain $domains {llength [dict get $chains $chain]}]] 0]
        foreach chain $domains {
            if {[llength [dict get $chains $chain]] > $shortest} {
                continue
            }
            set names [dict get $chains $chain]
            for {set index 0} {$index < [llength $names] - 1} {incr index} {
                set other [$block findInst [lindex $names $index]]
                if {$other eq "NULL"} {
                    continue
                }
                set distance [eco_distance $flop $other]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best_chain $chain
                    set best_index $index
                }
            }
        }
        if {$best_chain eq ""} {
            error "ECO: no chain near [$flop getName]"
        }
        set names [dict get $chains $best_chain]
        set previous [$block findInst [lindex $names $best_index]]
        set next [$block findInst [lindex $names [expr {$best_index + 1}]]]
        set next_in [eco_iterm $next SI]
        set link [$next_in getNet]
        $next_in disconnect
        [eco_iterm $flop SI] connect $link
        $next_in connect [eco_pin_net [eco_iterm $flop QN]]
        [eco_iterm $flop SE] connect [[eco_iterm $previous SE] getNet]
        dict set chains $best_chain [linsert $names [expr {$best_index + 1}] [$flop getName]]
        puts "ECO: [$flop getName] joins chain $best_chain after [$previous getName]"
    }

    set handle [open $output_file w]
    foreach chain $order {
        foreach name [dict get $chains $chain] {
            puts $handle "$chain $name"
        }
    }
    close $handle
}
