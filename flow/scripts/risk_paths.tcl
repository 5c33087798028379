# ============================================================================
# risk_paths.tcl  routed paths of the known risks, one corner
# ============================================================================

set own_check risk_paths_$::env(FLAT_CORNER)
set_thread_count 2
source [file join [file dirname [info script]] own_flat.tcl]

foreach variable {RISK_TOP_DEF RISK_LANE_DEF RISK_CONGESTION} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    own_fail "$variable is not set"
  }
}
foreach file [concat $::env(RISK_TOP_DEF) $::env(RISK_LANE_DEF) $::env(RISK_CONGESTION)] {
  if {![file readable $file]} {
    own_fail "no file $file"
  }
}

set lanes  {0 1 2 3}
set failed {}
set section_worst {}
set report [open $::env(FLAT_REPORT) w]
puts $report "Known risks of snap_top read flat, $::env(FLAT_CORNER) corner, [join $::env(FLAT_SDC) { + }]"
puts $report "Slack and clock edges in ps. The edge is the capture edge of the check, so 1000 is one cycle."

# ----------------------------------------------------------------------------
# Path tables
# ----------------------------------------------------------------------------
proc section {title} {
  set ::section_name [string trimright [lindex $title 1] :]
  puts $::report ""
  puts $::report $title
  puts $::report [string repeat - [string length $title]]
}

proc table_head {} {
  puts $::report [format "%-44s %-5s %8s %7s  %s" stage check slack edge "start -> end"]
}

# Cells whose names match a pattern and carry a packed index in a range
proc indexed_cells {pattern first last} {
  set cells {}
  foreach cell [get_cells $pattern] {
    if {[regexp {\[([0-9]+)\]} [get_full_name $cell] -> index] && $index >= $first && $index <= $last} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    own_fail "no cell $pattern with an index from $first to $last"
  }
  return $cells
}

proc value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  own_fail "no clock pin on [get_full_name $cell]"
}

proc named_cells {patterns} {
  set cells [get_cells $patterns]
  if {![llength $cells]} {
    own_fail "no cell matches $patterns"
  }
  return $cells
}

# Data and enable inputs of registers and clock gates. Scan inputs are left
# out, since the chain links are timed in the shift mode's own check.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin] && ![regexp {/(SI|SE|CLK)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    own_fail "no data input on [get_full_name [lindex $cells 0]]"
  }
  return $pins
}

# Worst setup and hold path of a stage. A stage with no path, or one that
# misses, fails the run. The worst path of each check is kept for the report.
proc stage {label arguments} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $::report [format "%-44s %-5s %8s" $label $check "no path"]
      lappend ::failed "$label: no $check path"
      continue
    }
    set path  [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set edge  [sta::time_sta_ui [$path target_clk_time]]
    set ends  "[get_full_name [$path startpoint]] -> [get_full_name [$path pin]]"
    puts $::report [format "%-44s %-5s %8.1f %7.0f  %s" $label $check $slack $edge $ends]
    if {$slack < 0} {
      lappend ::failed [format "%s: %s %.1f ps" $label $check $slack]
    }
    if {![info exists ::worst($check)] || $slack < [lindex $::worst($check) 0]} {
      set ::worst($check) [list $slack $label $arguments]
    }
    set key "$::section_name $check"
    if {![dict exists $::section_worst $key] || $slack < [dict get $::section_worst $key]} {
      dict set ::section_worst $key $slack
    }
  }
}

# A path that the design must not contain
proc no_path {label arguments} {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $::report [format "%-44s %-5s %8s %7s  %s" $label setup "found" "" \
      "[get_full_name [$path startpoint]] -> [get_full_name [$path pin]]"]
    lappend ::failed "$label: a path exists"
  } else {
    puts $::report [format "%-44s %-5s %8s" $label setup "none"]
  }
}

# Full reports of the worst setup and hold paths of a section
proc worst_reports {} {
  foreach {check delay} {setup max hold min} {
    if {![info exists ::worst($check)]} {
      continue
    }
    lassign $::worst($check) slack label arguments
    with_output_to_variable text \
      [list report_checks -path_delay $delay {*}$arguments -group_path_count 1 -digits 1 -fields {fanout}]
    puts $::report ""
    puts $::report "Worst $check path of the section: $label"
    puts $::report [string trim $text]
  }
  array unset ::worst
}

# ----------------------------------------------------------------------------
# Restore
# ----------------------------------------------------------------------------
# Read data ends at the prefetch registers and the head stamp register. The
# match and the pop start from registers, and a read is issued from the
# registered occupancy, so neither the read data nor the match may reach the
# read address in the cycle of the access.
section "1 Restore: bank read data, stamp match, pop and read address"
table_head
set read_data {}
foreach lane $lanes {
  set pins [get_pins "u_bank${lane}_payload.u_macro/rd_out* u_bank${lane}_stamp.u_macro/rd_out*"]
  if {[llength $pins] != 96} {
    own_fail "[llength $pins] read data pins of bank pair $lane, 96 expected"
  }
  lappend read_data {*}$pins
  stage "bank read data to registers, lane $lane" [list -through $pins]
}
set head_stamp    [named_cells u_replay.g_lane*.stamp_q*]
set replay_cycle  [named_cells u_replay.g_lane*.replay_cycle*]
set read_address  [named_cells u_replay.g_lane*.read_address*]
set issue_state   [named_cells {u_replay.g_lane*.occupancy* u_replay.g_lane*.in_flight* u_replay.g_lane*.read_more* u_replay.g_lane*.read_address*}]
set macro_address [get_pins {u_bank*.u_macro/addr_in* u_bank*.u_macro/ce_in}]
set replay_inputs [data_pins [named_cells u_replay.*]]
stage "head stamp through the match to the pop" [list -from $head_stamp -to $replay_inputs]
stage "replay cycle through the match to the pop" [list -from $replay_cycle -to $replay_inputs]
stage "read issue to the bank address and enable" [list -from $issue_state -to $macro_address]
stage "read issue to the read address" [list -from $issue_state -to [data_pins $read_address]]
no_path "bank read data to the read address" [list -through $read_data -to $read_address]
no_path "head stamp to the read address" [list -from $head_stamp -to $read_address]
# A bad case names a path that exists, through ::risk_forbidden from its
# hook: a label and options whose values are the names of the sets above.
if {[info exists ::risk_forbidden]} {
  lassign $::risk_forbidden label options
  no_path $label [lmap word $options {expr {[string index $word 0] eq "-" ? $word : [set $word]}}]
}
worst_reports

# ----------------------------------------------------------------------------
# Halt
# ----------------------------------------------------------------------------
# The match sets the sequencer's halt register at E_H. Each lane's band
# register, the partition's input register and the port registers follow at
# E_H+1, E_H+2 and E_H+3. Every stage is a single-cycle path of its own.
section "2 Halt: from the match to the port registers of each lane"
table_head
set halt [named_cells {u_seq.halt$_SDFF_PP0_}]
stage "match to the sequencer's halt register" [list -to [data_pins [named_cells {u_seq.halt$_SDFF_PP0_ u_seq.state*}]]]
foreach lane $lanes {
  set band [named_cells "slice_halt\[$lane\]\$_SDFF_PP0_"]
  set hold_register [named_cells "u_lane$lane/u_ctrl.halt_hold*"]
  set ports [named_cells "u_lane$lane/u_tx_pipe.fab_tx_ready* u_lane$lane/u_rx_out.fab_rx_valid*"]
  stage "halt to band register, lane $lane" [list -from $halt -to [data_pins $band]]
  stage "band register to partition, lane $lane" [list -from $band -to [data_pins $hold_register]]
  stage "partition to port registers, lane $lane" [list -from $hold_register -to [data_pins $ports]]
  lappend halt_clocks $lane [list $band $hold_register $ports]
}

puts $report ""
puts $report "Clock arrival at the halt registers, midway between early and late"
puts $report [format "%-6s %12s %12s %12s" lane band partition ports]
set sequencer_arrival [own_arrival [clock_pin $halt] clk_core]
set partition_arrivals {}
foreach {lane cells} $halt_clocks {
  set row {}
  foreach group $cells {
    set arrivals [lmap cell $group {own_arrival [clock_pin $cell] clk_core}]
    lappend row [format "%.1f" [tcl::mathfunc::max {*}$arrivals]]
  }
  lappend partition_arrivals [lindex $row 1]
  puts $report [format "%-6s %12s %12s %12s" $lane {*}$row]
}
puts $report [format "sequencer halt register %.1f, partition halt registers within %.1f" $sequencer_arrival \
  [expr {[tcl::mathfunc::max {*}$partition_arrivals] - [tcl::mathfunc::min {*}$partition_arrivals]}]]
worst_reports

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
section "3 Capture: four 80-bit buses into the banks"
table_head
foreach lane $lanes {
  set tap  [named_cells "u_lane$lane/u_rx_out.cap_data* u_lane$lane/u_rx_out.cap_valid*"]
  set band [concat [indexed_cells slice_cap_data* [expr {80 * $lane}] [expr {80 * $lane + 79}]] \
                   [named_cells "slice_cap_valid\[$lane\]*"]]
  set write [named_cells "u_capture$lane.write*"]
  set macro [get_pins "u_bank${lane}_payload.u_macro/*_in* u_bank${lane}_stamp.u_macro/*_in*"]
  stage "tap to band register, lane $lane" [list -from $tap -to [data_pins $band]]
  stage "band register to capture register, lane $lane" [list -from $band -to [data_pins [named_cells "u_capture$lane.*"]]]
  stage "capture register to bank pins, lane $lane" [list -from $write -to $macro]
}
worst_reports

# Hold buffers of the top, by the endpoint they pad
puts $report ""
puts $report "Hold buffers of the top by the endpoint they pad"
set classes {
  "partition PHY receive inputs"  {^u_lane[0-3]/u_rx_port\.}
  "capture band registers"        {^slice_cap_}
  "capture registers"             {^u_capture[0-3]\.}
  "re-inject band registers"      {^slice_rei_}
  "bank macro inputs"             {^u_bank[0-3]_(payload|stamp)\.u_macro/}
  "scan inputs"                   {/SI$}
  "other partition inputs"        {^u_lane[0-3]/}
}
set buffer_count {}
set buffer_area  {}
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} {
  own_fail "no hold buffer at the top"
}
foreach buffer $buffers {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set endpoints [get_fanout -from $output -endpoints_only -flat]
  set class other
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    foreach {label pattern} $classes {
      if {[regexp $pattern $name]} {
        set class $label
        break
      }
    }
    if {$class ne "other"} {
      break
    }
  }
  set area [get_property [lindex [get_lib_cells */[get_property $buffer ref_name]] 0] area]
  dict incr buffer_count $class
  dict set buffer_area $class [expr {[value $buffer_area $class 0.0] + $area}]
}
puts $report [format "%-32s %8s %10s" endpoint buffers um2]
set total 0.0
foreach class [concat [dict keys $classes] other] {
  if {[dict exists $buffer_count $class]} {
    puts $report [format "%-32s %8d %10.1f" $class [dict get $buffer_count $class] [dict get $buffer_area $class]]
    set total [expr {$total + [dict get $buffer_area $class]}]
  }
}
puts $report [format "%-32s %8d %10.1f" total [llength $buffers] $total]

# ----------------------------------------------------------------------------
# Congestion around the banks
# ----------------------------------------------------------------------------
# The global router lists every gcell edge over its derated capacity. Each
# edge is counted in the window that holds its centre: the bank pair of a
# lane (the band above the partition, from the payload macro's west edge to
# the stamp macro's east edge), the rest of the band, and the partition row.
proc def_lines {file last} {
  set channel [open $file]
  set lines {}
  while {[gets $channel line] >= 0} {
    lappend lines $line
    if {[string match $last* $line]} {
      break
    }
  }
  close $channel
  return $lines
}

foreach line [def_lines $::env(RISK_LANE_DEF) DIEAREA] {
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
}
if {![info exists y1]} {
  own_fail "no DIEAREA in $::env(RISK_LANE_DEF)"
}
set lane_height [expr {($y1 - $y0) / 1000.0}]
foreach line [def_lines $::env(RISK_TOP_DEF) "END COMPONENTS"] {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_top [expr {$y1 / 1000.0}]
  }
  if {[regexp {^\s+- u_bank([0-3])_(payload|stamp)\.u_macro (\S+) \+ (FIXED|PLACED) \( (\d+) (\d+) \)} \
        $line -> lane kind master status x y]} {
    set bank_macro($lane,$kind) [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  if {[regexp {^\s+- u_lane([0-3]) snap_lane \+ (FIXED|PLACED) \( (\d+) (\d+) \)} $line -> lane status x y]} {
    set band_bottom [expr {$y / 1000.0 + $lane_height}]
  }
}
if {[array size bank_macro] != 8 || ![info exists band_bottom] || ![info exists die_top]} {
  own_fail "bank macros, partitions or die not found in $::env(RISK_TOP_DEF)"
}
set stamp_width 8.36
foreach lane $lanes {
  set window($lane) [list [lindex $bank_macro($lane,payload) 0] [expr {[lindex $bank_macro($lane,stamp) 0] + $stamp_width}]]
}

foreach file $::env(RISK_CONGESTION) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set counts {}
  set crossings {}
  set entries [regexp -all -inline \
    {srcs: ([^\n]*)\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[regexp -all {violation type:} $text] != [llength $entries] / 9} {
    own_fail "unparsed entries in $file"
  }
  foreach {all sources capacity usage over left bottom right top} $entries {
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    set area "partition row"
    if {$y >= $band_bottom} {
      set area "rest of the band"
      foreach lane $lanes {
        lassign $window($lane) west east
        if {$x >= $west && $x <= $east} {
          set area "bank pair $lane"
          foreach source $sources {
            dict incr crossings [regsub {^net:} $source {}]
          }
        }
      }
    }
    dict incr counts "$area edges"
    dict incr counts "$area tracks" $over
    dict incr counts "die edges"
    dict incr counts "die tracks" $over
    set ratio [expr {100.0 * $usage / max($capacity, 1)}]
    foreach key [list "$area usage" "die usage"] {
      if {$ratio > [value $counts $key 0.0]} {
        dict set counts $key $ratio
      }
    }
  }
  puts $report ""
  puts $report "Global route congestion by area: [file tail $file]"
  puts $report [format "%-18s %16s %18s %14s %8s" area "x from, to (um)" "edges over cap." "tracks over" "worst %"]
  set areas [concat [lmap lane $lanes {set _ "bank pair $lane"}] [list "rest of the band" "partition row" die]]
  foreach area $areas {
    set span ""
    if {[string match "bank pair*" $area]} {
      set span [format "%.1f, %.1f" {*}$window([lindex $area end])]
    }
    puts $report [format "%-18s %16s %18d %14d %8.0f" $area $span [value $counts "$area edges" 0] \
      [value $counts "$area tracks" 0] [value $counts "$area usage" 0.0]]
  }
  set congestion_tracks [value $counts "die tracks" 0]
}
puts $report [format "Band from y = %.2f um to the die top at %.2f um" $band_bottom $die_top]

# Each net over a congested edge of a bank pair, at the last global route, is
# put in the group of the registers at the ends of its paths, first match.
set net_groups {
  "capture"                          {(^| )(slice_cap|u_capture)}
  "restore and re-inject"            {(^| )(u_replay|slice_rei)}
  "registers and ring bank access"   {(^| )(u_regs|u_ring)}
  "bank access logic"                {(^| )u_bank}
  "counter, sequencer and broadcast" {(^| )(u_cycle|u_seq|slice_)}
}
set group_nets {}
set group_crossings {}
dict for {name count} $crossings {
  set net [get_nets -quiet $name]
  set group other
  if {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver]} {
      set ends [concat [get_fanin -to [lindex $driver 0] -startpoints_only -flat] \
                       [get_fanout -from [lindex $driver 0] -endpoints_only -flat]]
      set names [join [lmap pin $ends {get_full_name $pin}] " "]
      foreach {label pattern} $net_groups {
        if {[regexp $pattern $names]} {
          set group $label
          break
        }
      }
    }
  }
  dict incr group_nets $group
  dict incr group_crossings $group $count
}
set total_crossings [tcl::mathop::+ 0 {*}[dict values $group_crossings]]
puts $report ""
puts $report "Nets over the congested edges of the bank pairs after repair, by the registers at their ends"
puts $report [format "%-34s %8s %10s %8s" group nets crossings share]
foreach group [concat [dict keys $net_groups] other] {
  if {[dict exists $group_nets $group]} {
    set count [dict get $group_crossings $group]
    puts $report [format "%-34s %8d %10d %7.1f%%" $group [dict get $group_nets $group] $count \
      [expr {100.0 * $count / max($total_crossings, 1)}]]
  }
}

# ----------------------------------------------------------------------------
# Clocks and ports for integration
# ----------------------------------------------------------------------------
section "4 Clock arrival at the registers of each clock port"
puts $report [format "%-10s %-10s %8s %8s %8s %8s" clock registers count earliest mean latest]
foreach clock {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set groups {}
  foreach pin [own_register_pins $clock] {
    set level [expr {[string match u_lane* [get_full_name $pin]] ? "partition" : "top"}]
    dict lappend groups $level [own_arrival $pin $clock]
  }
  dict for {level arrivals} $groups {
    puts $report [format "%-10s %-10s %8d %8.1f %8.1f %8.1f" $clock $level [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}

section "5 Worst slack at each interface"
puts $report [format "%-14s %8s %8s %8s" interface budget setup hold]
set interfaces {
  "PHY receive"   400  -from {phy_rx*}
  "PHY transmit"  450  -to   {phy_tx*}
  "fabric in"     550  -from {fab_rx*_ready fab_tx*_data* fab_tx*_valid}
  "fabric out"    550  -to   {fab_rx*_data* fab_rx*_valid fab_tx*_ready}
  "cycle sync"    500  -from {sync_run sync_load}
  "ring in"       5000 -from {ring_in_*}
  "ring out"      5000 -to   {ring_out_*}
}
foreach {interface budget direction ports} $interfaces {
  set row {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay $direction [get_ports $ports] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend failed "$interface: no path"
      lappend row none
    } else {
      lappend row [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
  puts $report [format "%-14s %8s %8s %8s" $interface $budget {*}$row]
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set figures {}
dict for {key slack} $section_worst {
  lappend figures [format "%s %.1f ps" [string tolower $key] $slack]
}
lappend figures "$congestion_tracks tracks over capacity at the last global route"
if {[llength $failed]} {
  puts "$own_check FAIL  [join $failed {; }]"
  exit 1
}
puts "$own_check PASS  every stage met, [join $figures {, }]"
