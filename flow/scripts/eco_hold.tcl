# ============================================================================
# eco_hold.tcl  hold repair on a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Routing keep-outs over the spare clusters are lifted first
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction isExceptPGNetsObstruction]} {
        odb::dbObstruction_destroy $obstruction
    }
}
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}

# ----------------------------------------------------------------------------
# Extracted wires and constraints
# ----------------------------------------------------------------------------
# The register nearest the mean clock arrival is found on the extracted
# wires, as at sign-off, and the parasitics are read again after the
# constraints for their port loads.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
proc read_extraction {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_extraction $spef
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction $spef

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nets whose pins are added, removed or moved lose their wires and are
# routed again. The rest keep theirs.
proc net_pins {} {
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

remove_fillers
global_route -start_incremental
set before [net_pins]

repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Free sites are filled before the router runs, so that it keeps its wires
# clear of the decap cells' M1 shapes.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set changed 0
dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
        continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
