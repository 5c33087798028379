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

# A tree net is ungated when only buffers stand between it and the clock
# port. A bank clock may hang only on such a net.
proc ungated_tree_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found other_x other_y
  return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Bank clock pins on the register tree
# ----------------------------------------------------------------------------

# Each bank clock pin that is on no net is hung on the input net of one of
# the register tree's buffers, and a branch buffer next to the pin drives
# it, so that the pin's load and wire stay off the registers' tree. The tree
# buffer is the one nearest the pin among those whose input arrives at
# least the branch's delay before the pin's target, latest first. The target
# is the mean arrival of the top's registers at the named corner less the
# planned offset.
proc hang_bank_clocks {pattern offset corner branch_cell branch_delay} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [statistics [lmap pin [top_register_pins] {clock_arrival $pin $corner}]] earliest mean latest
  set target [expr {$mean - $offset}]
  puts [format "Bank clocks: register mean %.1f ps at the %s corner, target %.1f ps" $mean $corner $target]

  # inputs of the ungated tree's buffers that arrive early enough
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL" || ![ungated_tree_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set arrival [clock_arrival [get_pins [$iterm getName]] $corner]
      if {$arrival <= $target - $branch_delay} {
        lappend taps [list $iterm $arrival]
      }
    }
  }
  if {![llength $taps]} {
    error "top_skew: no tree buffer input arrives before [format %.1f [expr {$target - $branch_delay}]] ps"
  }
  set latest_tap [tcl::mathfunc::max {*}[lmap entry $taps {lindex $entry 1}]]

  set hung {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {![get_property $pin is_register_clock] || [$iterm getNet] ne "NULL"} {
        continue
      }

      # nearest tap within 30 ps of the latest
      set best ""
      foreach entry $taps {
        lassign $entry tap arrival
        if {$arrival < $latest_tap - 30.0} {
          continue
        }
        set length [distance $iterm $tap]
        if {$best eq "" || $length < [lindex $best 1]} {
          set best [list $tap $length $arrival]
        }
      }
      lassign $best tap length arrival
      $iterm connect [$tap getNet]

      # branch buffer next to the pin
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $branch_cell -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name bank_clock_branch -net_name bank_clock_branch
      lappend hung [list $pin [$tap getName] $length]
    }
  }
  estimate_parasitics -placement

  # The branches load the tree's upper nets, so the registers' mean moves.
  lassign [statistics [lmap pin [top_register_pins] {clock_arrival $pin $corner}]] earliest mean latest
  puts [format "Bank clocks hung: register mean now %.1f ps" $mean]
  foreach entry $hung {
    lassign $entry pin tap length
    set arrival [clock_arrival $pin $corner]
    puts [format "  %-28s beside %-28s %5.1f um away, %6.1f ps, %5.1f before the mean" \
      [get_full_name $pin] $tap $length $arrival [expr {$mean - $arrival}]]
  }
}

# ----------------------------------------------------------------------------
# Bank clock tuning at both corners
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

# The fast corner's offset runs about 38 ps below the slow one's on these
# branches, whatever the tap, so a tap chosen for the slow corner alone can
# put the fast offset outside its bound. Each branch is tried here on the
# tree nets whose arrival comes nearest, in each branch cell, and kept where
# the larger error of the two corners is least.
proc tune_bank_clocks {pattern plan cells radius tries} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set corners [dict keys $plan]
  set means   {}
  foreach corner $corners {
    lassign [statistics [lmap pin [top_register_pins] {clock_arrival $pin $corner}]] low mean high
    dict set means $corner $mean
  }

  # tree nets that may feed a branch, with their slow arrival
  set first [lindex $corners 0]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL" || ![ungated_tree_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]] &&
          ![string match bank_clock_branch* [[$iterm getInst] getName]]} {
        dict set nets [$net getName] [list $net $iterm [clock_arrival [get_pins [$iterm getName]] $first]]
        break
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [macro_clock_pins_of $inst] {
      set branch [[driver_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]] getInst]
      set input  [$branch findITerm A]
      set here   [[$input getNet] getName]
      set slow_in [clock_arrival [get_pins [$input getName]] $first]
      set branch_delay [expr {[clock_arrival $pin $first] - $slow_in}]
      set wanted [expr {[dict get $means $first] - [dict get $plan $first] - $branch_delay}]

      # nearest arrivals within reach of the branch
      set ranked {}
      dict for {name entry} $nets {
        lassign $entry net tap arrival
        if {[distance $input $tap] <= $radius} {
          lappend ranked [list $name [expr {abs($arrival - $wanted)}]]
        }
      }
      set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]]
      if {[lsearch -index 0 $ranked $here] < 0} {
        lappend ranked [list $here 0]
      }

      set best ""
      foreach entry $ranked {
        if {[lindex $entry 0] eq $here} {
          set net [$block findNet $here]
        } else {
          set net [lindex [dict get $nets [lindex $entry 0]] 0]
        }
        foreach cell $cells {
          $input disconnect
          $input connect $net
          $branch swapMaster [$db findMaster $cell]
          estimate_parasitics -placement
          set error [bank_error $pin $means $plan]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $cell]
          }
        }
      }
      lassign $best error net cell
      $input disconnect
      $input connect $net
      $branch swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      puts [format "Bank clock %-28s on %-34s through %-20s %s" [get_full_name $pin] [$net getName] $cell \
        [join [lmap corner $corners {format "%s %.1f ps" $corner [bank_offset $pin $corner $means]}] ", "]]
    }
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
