# ============================================================================
# grade_load.tcl  a routed level or both read flat at one corner
# ============================================================================

if {$::env(SURVEY_LEVEL) eq "flat"} {
  source [file join [file dirname [info script]] own_flat.tcl]
} else {
  proc own_fail {text} {
    puts "$::own_check FAIL  cannot run: $text"
    exit 1
  }
  foreach file [concat $::env(FLAT_LEF) $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
                  [lmap {path spef} $::env(FLAT_SPEF) {set spef}]] {
    if {![file readable $file]} {
      own_fail "no file $file"
    }
  }
  foreach file $::env(FLAT_LEF) {
    read_lef $file
  }
  foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
  }
  foreach file $::env(FLAT_NETLISTS) {
    read_verilog $file
  }
  link_design $::env(SURVEY_DESIGN)
  foreach {path spef} $::env(FLAT_SPEF) {
    read_spef $spef
  }
  set ::clock_tree_built 1
  foreach file $::env(FLAT_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

