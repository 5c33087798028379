# ============================================================================
# eco_route.tcl  detailed route of the restore mask change
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_grt.odb eco_3_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
