# ============================================================================
# top_tapcell.tcl  rows and tap cells of the strip, channels and band
# ============================================================================

set tap_master $::env(TAP_CELL_NAME)
set block      [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# 0.5 um keep-out round partitions and macros
cut_rows -halo_width_x 0.5 -halo_width_y 0.5 -row_min_width 2.0

# The strip between the partitions and the bank macros has no rows under a
# macro. Cells placed there took the M2 and M4 tracks on which each lane's
# capture and re-inject buses run to its slice gap, and that strip was the
# last place where the global route stayed over capacity.
set dbu      [$block getDbUnitsPerMicron]
set lane_top 0
set cuts     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "snap_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  } elseif {[string match fakeram* [$master getName]]} {
    set box [$inst getBBox]
    lappend cuts [list [expr {[$box xMin] - round(0.5 * $dbu)}] [expr {[$box xMax] + round(0.5 * $dbu)}] [$box yMin]]
  }
}
if {![llength $cuts]} {
  error "top_tapcell: no bank macro found"
}

set pieces_made 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set crossed 0
  foreach cut $cuts {
    lassign $cut cut_lx cut_ux cut_y
    if {[$row_box yMin] >= $lane_top && [$row_box yMax] <= $cut_y &&
        [$row_box xMax] > $cut_lx && [$row_box xMin] < $cut_ux} {
      set crossed 1
    }
  }
  if {!$crossed} {
    continue
  }

  # pieces of the row beside the macros
  set pieces [list [list [$row_box xMin] [$row_box xMax]]]
  foreach cut $cuts {
    lassign $cut cut_lx cut_ux cut_y
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_lx piece_ux
      if {$cut_ux <= $piece_lx || $cut_lx >= $piece_ux} {
        lappend kept $piece
        continue
      }
      if {$cut_lx > $piece_lx} {
        lappend kept [list $piece_lx $cut_lx]
      }
      if {$cut_ux < $piece_ux} {
        lappend kept [list $cut_ux $piece_ux]
      }
    }
    set pieces $kept
  }

  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  set origin_x   [$row_box xMin]
  set origin_y   [$row_box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece piece_lx piece_ux
    set x     [expr {$origin_x + int(ceil(($piece_lx - $origin_x) / double($site_width))) * $site_width}]
    set sites [expr {int(($piece_ux - $x) / $site_width)}]
    if {$sites * $site_width < round(2.0 * $dbu)} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site $x $origin_y $orient HORIZONTAL $sites $site_width
    incr index
    incr pieces_made
  }
}
puts "Strip rows cut under the bank macros into $pieces_made pieces"

# Row pieces west of lane 0 and east of lane 3 are removed, so that top cells
# go only in the band, the strip and the channels.
set lane_lx {}
set lane_ux {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snap_lane"} {
    set box [$inst getBBox]
    lappend lane_lx [$box xMin]
    lappend lane_ux [$box xMax]
    set lane_ly [$box yMin]
    set lane_uy [$box yMax]
  }
}
set row_lx  [tcl::mathfunc::min {*}$lane_lx]
set row_ux  [tcl::mathfunc::max {*}$lane_ux]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $lane_ly && [$box yMin] < $lane_uy &&
      ([$box xMax] <= $row_lx || [$box xMin] >= $row_ux)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows beside the outer partitions removed: $removed"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The tap cell also serves as end cap, so every row piece gets a tap at each
# end. Channel rows are about 7 um long, and tap spacing alone leaves rows
# under 14 um beside a macro without one.
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0.5 \
  -halo_width_y 0.5 \
  -row_min_width 2.0

# tap in every row piece
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare > 0} {
  error "top_tapcell: $bare row pieces hold no tap"
}
puts "Taps: every one of [llength [$block getRows]] row pieces holds a tap"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] top_utilization.tcl]
