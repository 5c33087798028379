# ============================================================================
# eco_connect.tcl  REPEAT onto spare cells of the routed top
# ============================================================================

foreach library $::env(ECO_LEFS) {
    read_lef $library
}
read_def $::env(ECO_START_DEF)

set block   [ord::get_db_block]
set cluster $::env(ECO_CLUSTER)
set changed [dict create]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The DEF keeps bus brackets escaped in instance names
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        error "ECO: [$inst getName] is [master_of $inst], expected $pattern"
    }
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $name on [$inst getName]"
    }
    return $iterm
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "ECO: pin $name of [$inst getName] is open"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# Output nets of the buffers and inverters that a net drives, by master
proc driven_through {net pattern} {
    set result {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match $pattern [master_of $inst]]} {
            lappend result [net_of $inst Y]
        }
    }
    return $result
}

# A net and every buffered copy of it
proc buffer_family {net} {
    set family [list $net]
    for {set i 0} {$i < [llength $family]} {incr i} {
        foreach copy [driven_through [lindex $family $i] BUF*] {
            if {[lsearch -exact $family $copy] < 0} {
                lappend family $copy
            }
        }
    }
    return $family
}

proc distance {net x y} {
    set best 1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set best [expr {min($best, $d)}]
    }
    return $best
}

# The member of a family with a pin nearest to a spare cell
proc nearest {family inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net $family {
        set d [distance $net $x $y]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

proc mark {net} {
    dict set ::changed [$net getName] 1
}

# Moves a pin to a net. A spare input leaves its tie net, which is the cut
# tie branch; a cell of the release leaves the net it had.
proc connect {inst pin_name net} {
    set iterm [pin $inst $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        $iterm disconnect
    }
    $iterm connect $net
    mark $net
    puts "ECO: [$inst getName]/$pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set flop [instance ${cluster}_flop]
set inv  [instance ${cluster}_inv_0]
set mux  [instance ${cluster}_ao22_0]
set keep [instance ${cluster}_ao21]
set read [instance ${cluster}_oa21]

# ----------------------------------------------------------------------------
# Nets of release 1.3
# ----------------------------------------------------------------------------

# Arm: the AND3 ahead of the armed register takes the arm term from an OAI21
set armed     [instance {u_seq.armed$_SDFFE_PP0P_}]
set arm_gate  [driver [net_of $armed D]]
expect_master $arm_gate AND3*
set arm_pin ""
foreach name {A B C} {
    if {[string match OAI21* [master_of [driver [net_of $arm_gate $name]]]]} {
        lappend arm_pin $name
    }
}
if {[llength $arm_pin] != 1} {
    error "ECO: [$arm_gate getName] has [llength $arm_pin] inputs from an OAI21"
}
set arm_term [net_of $arm_gate $arm_pin]

# True armed: the inverter behind the buffered QN of the armed register
set armed_true {}
foreach net [buffer_family [net_of $armed QN]] {
    lappend armed_true {*}[driven_through $net INV*]
}
if {[llength $armed_true] != 1} {
    error "ECO: [llength $armed_true] true copies of armed"
}

# Write and hold enables of HALT_CYCLE from the AO32 ahead of each bit
set hold_nets  {}
set write_nets {}
foreach bit {28 36 47} {
    set register [instance "u_regs.halt_cycle\[$bit\]\$_SDFFE_PP0P_"]
    set gate [driver [net_of $register D]]
    expect_master $gate AO32*
    if {[net_of $gate A2] ne [net_of $gate A3]} {
        error "ECO: [$gate getName] does not hold its register on A2 and A3"
    }
    lappend hold_nets  {*}[buffer_family [net_of $gate A1]]
    lappend write_nets {*}[buffer_family [net_of $gate B2]]
}
set hold_enable  [nearest [lsort -unique $hold_nets] $mux]
set write_enable [nearest [lsort -unique $write_nets] $mux]

# Ring write data bit 48, as the bank write data takes it
set held [instance {u_regs.held_data[48]$_DFFE_PP_}]
set data [driven_through [net_of $held QN] INV*]
if {[llength $data] != 1} {
    error "ECO: [llength $data] true copies of held data 48"
}

# Read data bit 48: the term (no register read or lane data) at C2 of the
# OA332 in the fan-in of the acknowledge register
set ack  [instance {u_regs.ack_read_data[48]$_DFFE_PP_}]
set term [instance $::env(ECO_READ_GATE)]
expect_master $term OA332*
set level [list [driver [net_of $ack D]]]
set found 0
for {set depth 0} {$depth < 3 && !$found} {incr depth} {
    set next {}
    foreach gate $level {
        if {$gate eq $term} {
            set found 1
        }
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend next [driver $net]
            }
        }
    }
    set level $next
}
if {!$found} {
    error "ECO: [$term getName] is not in the fan-in of [$ack getName]"
}
set lane_term [net_of $term C2]

set select [instance {u_regs.read_select[3]$_DFFE_PP_}]
set select_low [nearest [buffer_family [net_of $select QN]] $read]

# Scan: between two chain neighbours on one clock leaf
set before [instance $::env(ECO_CHAIN_BEFORE)]
set after  [instance $::env(ECO_CHAIN_AFTER)]
if {[net_of $after SI] ne [net_of $before QN]} {
    error "ECO: [$after getName] does not follow [$before getName] in its chain"
}
if {[net_of $after CLK] ne [net_of $before CLK]} {
    error "ECO: the chain neighbours are on different clock leaves"
}

foreach {role net} [list arm_term $arm_term armed_true $armed_true hold_enable $hold_enable \
        write_enable $write_enable data $data lane_term $lane_term select_low $select_low \
        leaf [net_of $after CLK] scan_in [net_of $before QN] scan_enable [net_of $after SE]] {
    puts [format "ECO: %-12s %s" $role [$net getName]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set repeat_low  [new_net eco_repeat_n]
set repeat      [new_net eco_repeat]
set repeat_next [new_net eco_repeat_d]
set arm_next    [new_net eco_arm_term]
set read_term   [new_net eco_read_term]

# REPEAT, loaded with write data bit 48 and cleared by reset through the enables
connect $flop D   $repeat_next
connect $flop CLK [net_of $after CLK]
connect $flop SE  [net_of $after SE]
connect $flop SI  [net_of $before QN]
connect $flop QN  $repeat_low
connect $after SI $repeat_low

connect $inv A $repeat_low
connect $inv Y $repeat

connect $mux A1 $hold_enable
connect $mux A2 $repeat
connect $mux B1 $data
connect $mux B2 $write_enable
connect $mux Y  $repeat_next

# The arm term also holds the arm while REPEAT is set
connect $keep A1 $armed_true
connect $keep A2 $repeat
connect $keep B  $arm_term
connect $keep Y  $arm_next
connect $arm_gate $arm_pin $arm_next

# REPEAT joins bit 48 of the register read value while HALT_CYCLE is selected
connect $read A1 $repeat_low
connect $read A2 $select_low
connect $read B  $lane_term
connect $read Y  $read_term
connect $term C2 $read_term

# ----------------------------------------------------------------------------
# Changed nets lose their wires
# ----------------------------------------------------------------------------
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $::env(ECO_CHANGED_NETS) w]
puts $file [join $names "\n"]
close $file
puts "ECO: [llength $names] nets changed"

write_def $::env(ECO_OUTPUT_DEF)
