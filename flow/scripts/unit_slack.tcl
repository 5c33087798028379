# ============================================================================
# unit_slack.tcl  setup slack of every endpoint of a routed level
# ============================================================================

foreach library $::env(UNIT_LEF) {
    read_lef $library
}
foreach library $::env(UNIT_LIBERTY) {
    read_liberty $library
}
read_def $::env(UNIT_DEF)
read_spef $::env(UNIT_SPEF)

set ::clock_tree_built 1
foreach constraints $::env(UNIT_SDC) {
    read_sdc $constraints
}
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 > $::env(UNIT_REPORT)
