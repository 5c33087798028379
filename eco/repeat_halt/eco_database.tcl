# ============================================================================
# eco_database.tcl  database of the changed top from its DEF
# ============================================================================

foreach library $::env(ECO_LEFS) {
    read_lef $library
}
read_def $::env(ECO_INPUT_DEF)
write_db $::env(ECO_OUTPUT_DB)
