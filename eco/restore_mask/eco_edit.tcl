# ============================================================================
# eco_edit.tcl  restore mask cones copied into the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(ECO_PROCS)
set_dont_use $::env(DONT_USE_CELLS)

set ::eco_new_flops     {}
set ::eco_changed_flops {}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The fill comes out first, so that the new cells find free sites, and the
# global router records the routed nets before the netlist changes.
remove_fillers
global_route -start_incremental
set before [eco_net_pins]
set start_insts [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------------
# Cones and sweep
# ----------------------------------------------------------------------------
eco_index_registers
source $::env(ECO_CONES)
eco_sweep

puts "ECO: [llength $::eco_new_insts] cells added, [llength $::eco_removed] cells removed"
puts "ECO: [llength $::eco_changed_flops] registers with new inputs, [llength $::eco_new_flops] new registers"
set handle [open $::env(ECO_REPORT_DIR)/removed_cells.txt w]
foreach entry [lsort $::eco_removed] {
    puts $handle $entry
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
eco_join_groups $::eco_new_insts
eco_seed_places $::eco_new_insts
eco_legalize $::eco_new_insts
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
foreach flop $::eco_new_flops {
    eco_connect_clock $flop
}
eco_join_chains $::env(ECO_CHAINS_IN) $::env(RESULTS_DIR)/scan_chains.txt $::env(ECO_CHAIN_DOMAINS)
global_connect

set handle [open $::env(ECO_REPORT_DIR)/added_cells.txt w]
foreach inst $::eco_new_insts {
    lassign [eco_center $inst] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $handle [format "%-44s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb

# ----------------------------------------------------------------------------
# Fill and global route
# ----------------------------------------------------------------------------
# Fill goes back before routing, as in the flow, so that the router keeps
# clear of the decap cells' M1 shapes. Nets whose pins were added, removed
# or moved lose their wires and are routed again; the rest keep theirs.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set changed {}
dict for {name places} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
        continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}
set handle [open $::env(ECO_REPORT_DIR)/changed_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
puts "ECO: [llength $changed] nets to route again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/eco_3_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_3_grt.sdc
