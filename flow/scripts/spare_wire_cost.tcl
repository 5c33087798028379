# ============================================================================
# spare_wire_cost.tcl  setup cost of a change through a spare at SS
# ============================================================================

# Each path runs from a register through one spare cell to the next
# register, over two wires of the same length loaded at the platform's
# estimate for signal wires. A direct connection with no wire is the base.
foreach library $::env(WIRE_COST_LEF) {
    read_lef $library
}
foreach library $::env(WIRE_COST_LIBERTY) {
    read_liberty $library
}

set cells $::env(WIRE_COST_CELLS)
set netlist [file join $::env(WIRE_COST_DIR) spare_paths.v]
set file [open $netlist w]
puts $file "module spare_paths (input clk, input a, output \[[llength $cells]:0\] q);"
puts $file "    wire base;"
puts $file "    SDFHx1_ASAP7_75t_L base_source (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(base));"
puts $file "    SDFHx1_ASAP7_75t_L base_target (.CLK(clk), .D(base), .SE(1'b0), .SI(1'b0), .QN(q\[0\]));"
set index 0
foreach cell $cells {
    incr index
    set inputs {}
    set output ""
    foreach pin [get_lib_pins */$cell/*] {
        set name [get_property $pin name]
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $name
        } elseif {[get_property $pin direction] eq "output"} {
            set output $name
        }
    }
    set connections [list ".[lindex $inputs 0](leg_in_$index)"]
    foreach pin [lrange $inputs 1 end] {
        lappend connections ".$pin\(a)"
    }
    lappend connections ".$output\(leg_out_$index)"
    puts $file "    wire leg_in_$index, leg_out_$index;"
    puts $file "    SDFHx1_ASAP7_75t_L source_$index (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(leg_in_$index));"
    puts $file "    $cell spare_$index ([join $connections {, }]);"
    puts $file "    SDFHx1_ASAP7_75t_L target_$index (.CLK(clk), .D(leg_out_$index), .SE(1'b0), .SI(1'b0), .QN(q\[$index\]));"
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design spare_paths
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports a]

proc slack_to {pin} {
    return [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
}

set base [slack_to base_target/D]
set lengths $::env(WIRE_COST_LENGTHS)
puts -nonewline [format "%-24s" "cell, each wire (um)"]
foreach length $lengths {
    puts -nonewline [format "%8s" $length]
}
puts ""
set index 0
foreach cell $cells {
    incr index
    puts -nonewline [format "%-24s" $cell]
    foreach length $lengths {
        set load [expr {$::env(WIRE_COST_CAP_PER_UM) * $length}]
        set_load $load [get_nets leg_in_$index]
        set_load $load [get_nets leg_out_$index]
        puts -nonewline [format "%8.1f" [expr {$base - [slack_to target_$index/D]}]]
    }
    puts ""
}
