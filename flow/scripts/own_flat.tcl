# ============================================================================
# own_flat.tcl  both routed levels read flat at one corner
# ============================================================================

# FLAT_LEF, FLAT_LIBERTY, FLAT_NETLISTS and FLAT_SPEF name the inputs, the
# last as pairs of an instance path (empty for the top) and a file. Any
# missing file stops the session, so a check never runs on part of the design.
proc own_fail {text} {
  puts "$::own_check FAIL  cannot run: $text"
  exit 1
}

foreach variable {FLAT_LEF FLAT_LIBERTY FLAT_NETLISTS FLAT_SPEF FLAT_CORNER FLAT_MODE FLAT_SDC} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    own_fail "$variable is not set"
  }
}
foreach file [concat $::env(FLAT_LEF) $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
                [lmap {path spef} $::env(FLAT_SPEF) {set spef}]] {
  if {![file readable $file]} {
    own_fail "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
foreach file $::env(FLAT_LEF) {
  read_lef $file
}
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design -hier snap_top

# ----------------------------------------------------------------------------
# Parasitics by instance path
# ----------------------------------------------------------------------------
foreach {path spef} $::env(FLAT_SPEF) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An optional hook is read after the constraints, to give a bad case.
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source $::env(FLAT_HOOK)
}

# Arrival of a rising clock edge at a pin, midway between early and late
proc own_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  own_fail "no rising $clock arrival at [get_full_name $pin]"
}

# Clock pins of the edge-triggered registers of a clock, without the bank
# macros and clock gates, whose pins lie one stage ahead of the registers they
# feed. The macros are found by their kit cell, since their Liberty views do
# not mark them as macros.
set ::own_bank_cells fakeram*
proc own_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match $::own_bank_cells [get_property $cell ref_name]]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    own_fail "no register clocked by $clock"
  }
  return $pins
}
