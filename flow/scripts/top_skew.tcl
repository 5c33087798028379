# ============================================================================
# top_skew.tcl  clock arrivals, bank clock offset and tree report
# ============================================================================

# Arrival of a rising clock edge at a pin, midway between early and late,
# in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "top_skew: no rising clk_core arrival at [get_full_name $pin]"
}

# Clock pins of the top's own edge-triggered registers, without macros and
# partitions
proc top_register_pins {} {
  set pins {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Pins of the bank macros or of the partitions that clk_core reaches
proc macro_clock_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene [lindex [sta::scenes] 0] -digits 1 $pin]
      if {[regexp {\(clk_core \^\) r [-0-9]} $text]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc statistics {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Bank clock chains
# ----------------------------------------------------------------------------

# Offset of a bank clock pin before the registers' mean at one corner
proc bank_offset {pin corner means} {
  return [expr {[dict get $means $corner] - [clock_arrival $pin $corner]}]
}

# Distance of an offset pair from the plan, the larger error of the two
proc bank_error {pin means plan} {
  set worst 0.0
  dict for {corner planned} $plan {
    set worst [expr {max($worst, abs([bank_offset $pin $corner $means] - $planned))}]
  }
  return $worst
}

# The net that the tree's first buffer drives, which every sink shares
proc root_net {} {
  set port [[ord::get_db_block] findNet clk_core]
  foreach iterm [$port getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "top_skew: no buffer on the clk_core port net"
}

# Mean arrival of the top's registers at each corner of a plan
proc register_means {plan} {
  set means {}
  foreach corner [dict keys $plan] {
    lassign [statistics [lmap pin [top_register_pins] {clock_arrival $pin $corner}]] low mean high
    dict set means $corner $mean
  }
  return $means
}

# Each stage's cell of one chain, from the pin back, where the larger error
# of the two corners is least
proc tune_chain {pin chain means plan cells} {
  set db [ord::get_db]
  foreach stage [lreverse $chain] {
    set best ""
    foreach cell $cells {
      $stage swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set error [bank_error $pin $means $plan]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    $stage swapMaster [$db findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
}

# Stages of a chain, evenly from the root buffer to the pin, the last at the
# pin
proc spread_chain {chain iterm root_x root_y} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set count [llength $chain]
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {($i + 1.0) / $count}]
    [lindex $chain $i] setLocation [expr {int($root_x + ($pin_x - $root_x) * $share)}] \
      [expr {int($root_y + ($pin_y - $root_y) * $share)}]
  }
  estimate_parasitics -placement
}

# The stages nearest the pin are removed down to a length
proc cut_chain {chain iterm length} {
  while {[llength $chain] > $length} {
    set stage [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input [[$stage findITerm A] getNet]
    set output [$iterm getNet]
    $iterm disconnect
    [$stage findITerm A] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $iterm connect $input
  }
  return $chain
}

# A chain is tried with one stage up to the most allowed, each length with
# its cells tuned, and cut back to the length whose larger error of the two
# corners is least.
proc grow_chain {pin iterm chain root_x root_y means plan cells stages_max} {
  set db    [ord::get_db]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  while {1} {
    spread_chain $chain $iterm $root_x $root_y
    tune_chain $pin $chain $means $plan $cells
    set error [bank_error $pin $means $plan]
    puts [format "  %s with %d stages: %s" [get_full_name $pin] [llength $chain] \
      [join [lmap corner [dict keys $plan] {format "%s %.1f ps" $corner [bank_offset $pin $corner $means]}] ", "]]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error [llength $chain] [lmap stage $chain {[$stage getMaster] getName}]]
    }
    if {[llength $chain] >= $stages_max} {
      break
    }
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name bank_clock_chain -net_name bank_clock_chain
    lappend chain [[driver_of [$iterm getNet]] getInst]
  }

  # back to the best length
  lassign $best error length masters
  set chain [cut_chain $chain $iterm $length]
  foreach stage $chain master $masters {
    $stage swapMaster [$db findMaster $master]
  }
  spread_chain $chain $iterm $root_x $root_y
  return $chain
}

# Each bank clock pin is driven from the tree's root net through a chain of
# its own. The tree's upper nets need not pass near every bank, so hanging
# the pins on the tree itself left some banks 30 to 50 ps short of their
# offset. Every pin gets its first stage before the registers' mean is
# taken, since the chains load the root net and delay the registers by about
# 8 ps. The chains' first stages then move along it as the chains grow, so
# the mean is taken again and each chain's cells are tuned once more.
proc chain_bank_clocks {pattern plan cells stages_max} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set root  [root_net]
  lassign [[[driver_of $root] getInst] getLocation] root_x root_y

  # first stage at each pin
  set chains {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [macro_clock_pins_of $inst] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[$iterm getNet] ne "NULL"} {
        continue
      }
      $iterm connect $root
      lassign [$iterm getAvgXY] found pin_x pin_y
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name bank_clock_chain -net_name bank_clock_chain
      lappend chains [list $pin $iterm [list [[driver_of [$iterm getNet]] getInst]]]
    }
  }
  estimate_parasitics -placement
  set means [register_means $plan]

  # length and cells of each chain
  set grown {}
  foreach entry $chains {
    lassign $entry pin iterm chain
    lappend grown [list $pin [grow_chain $pin $iterm $chain $root_x $root_y $means $plan $cells $stages_max]]
  }

  # Lengths again on the registers' new mean. Longer chains load the root
  # net less, so the registers' mean moved earlier by up to 15 ps once the
  # chains had grown, and lengths chosen on the first mean fell short.
  set means [register_means $plan]
  puts [format "Registers' mean after the chains grew: %s" \
    [join [lmap corner [dict keys $plan] {format "%s %.1f ps" $corner [dict get $means $corner]}] ", "]]
  set regrown {}
  foreach entry $grown {
    lassign $entry pin chain
    set iterm [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set iterm [$iterm findITerm [get_property $pin lib_pin_name]]
    set chain [cut_chain $chain $iterm 1]
    lappend regrown [list $pin [grow_chain $pin $iterm $chain $root_x $root_y $means $plan $cells $stages_max]]
  }
  set grown $regrown

  # cells again on the registers' final mean
  set means [register_means $plan]
  puts [format "Registers' mean at the end: %s" \
    [join [lmap corner [dict keys $plan] {format "%s %.1f ps" $corner [dict get $means $corner]}] ", "]]
  foreach entry $grown {
    lassign $entry pin chain
    tune_chain $pin $chain $means $plan $cells
    puts [format "Bank clock %-28s %d stages %-34s %s" [get_full_name $pin] [llength $chain] \
      [join [lmap stage $chain {string map {_ASAP7_75t_L ""} [[$stage getMaster] getName]}] " "] \
      [join [lmap corner [dict keys $plan] {format "%s %.1f ps" $corner [bank_offset $pin $corner $means]}] ", "]]
  }
}

# Clock pins of one bank macro
proc macro_clock_pins_of {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

# The partitions' registers are placed from the partition pin's arrival and
# the partition's own latency at the same corner, read from its clock report.
proc partition_latency {views corner} {
  set path [file join $views "snap_lane_[dict get {slow SS fast FF} $corner]_clock.rpt"]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> low high]} {
    error "top_skew: no latency line in $path"
  }
  return [list $low $high]
}

proc tree_report {path corners views banks} {
  set report [open $path w]
  puts $report "clk_core tree of snap_top, arrivals in ps midway between early and late"
  foreach corner $corners {
    lassign [statistics [lmap pin [top_register_pins] {clock_arrival $pin $corner}]] low mean high
    lassign [partition_latency $views $corner] inner_low inner_high
    set lane_arrivals [lmap pin [macro_clock_pins snap_lane] {clock_arrival $pin $corner}]
    lassign [statistics $lane_arrivals] lane_low lane_mean lane_high
    set all_low  [expr {min($low, $lane_low + $inner_low)}]
    set all_high [expr {max($high, $lane_high + $inner_high)}]
    puts $report ""
    puts $report "$corner corner"
    puts $report [format "  %-34s %7.1f %7.1f %7.1f" "top registers, min mean max" $low $mean $high]
    puts $report [format "  %-34s %7.1f         %7.1f" "partition clock pins, min max" $lane_low $lane_high]
    puts $report [format "  %-34s %7.1f         %7.1f" "partition latency, min max" $inner_low $inner_high]
    puts $report [format "  %-34s %7.1f         %7.1f" "partition registers, min max" \
      [expr {$lane_low + $inner_low}] [expr {$lane_high + $inner_high}]]
    puts $report [format "  %-34s %7.1f" "insertion, port to latest register" $all_high]
    puts $report [format "  %-34s %7.1f" "skew through the hierarchy" [expr {$all_high - $all_low}]]
    puts $report [format "  %-34s %7.1f" "skew of the top's registers" [expr {$high - $low}]]
    set offsets {}
    foreach pin [macro_clock_pins $banks] {
      set arrival [clock_arrival $pin $corner]
      lappend offsets [expr {$mean - $arrival}]
      puts $report [format "  %-34s %7.1f, %5.1f before the mean" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
    lassign [statistics $offsets] offset_low offset_mean offset_high
    puts $report [format "  %-34s %7.1f %7.1f %7.1f" "bank clock offset, min mean max" $offset_low $offset_mean $offset_high]
  }
  close $report
}
