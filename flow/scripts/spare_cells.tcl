# ============================================================================
# spare_cells.tcl  spare gate clusters on a lattice
# ============================================================================

namespace eval spare {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

proc spare::setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 9401 "spare cells: $name is not set"
    }
    return $::env($name)
}

proc spare::matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Lattice
# Points (i, j) with i + j even lie at the core's lower left corner plus
# (i, j) times the pitch, so each point covers a square turned by 45 degrees
# whose half diagonal is the pitch.
proc spare::point_xy {i j} {
    variable pitch
    variable core_x0
    variable core_y0
    return [list [expr {$core_x0 + $i * $pitch}] [expr {$core_y0 + $j * $pitch}]]
}

proc spare::nearest_point {x y} {
    variable pitch
    variable core_x0
    variable core_y0
    set i0 [expr {int(floor(($x - $core_x0) / $pitch))}]
    set j0 [expr {int(floor(($y - $core_y0) / $pitch))}]
    set best {}
    foreach i [list $i0 [expr {$i0 + 1}]] {
        foreach j [list $j0 [expr {$j0 + 1}]] {
            if {($i + $j) % 2} {
                continue
            }
            lassign [point_xy $i $j] px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $i $j]
            }
        }
    }
    return [lrange $best 1 2]
}

# Free space
# Blocks are the macros and partitions, each grown by the cluster's extent,
# or by a wider keep-out for the masters named, wider still on their pin
# side.
proc spare::blocked {x y} {
    variable blocks
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A cluster's three rows must all lie under its anchor.
proc spare::on_rows {x y} {
    variable row_boxes
    variable dbu
    set px [expr {int($x * $dbu)}]
    foreach dy {-300 0 300} {
        set py [expr {int($y * $dbu) + $dy}]
        set found 0
        foreach box $row_boxes {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px < $x1 && $py >= $y0 && $py < $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

proc spare::placeable {x y} {
    return [expr {![blocked $x $y] && [inside_core $x $y] && [on_rows $x $y]}]
}

proc spare::inside_core {x y} {
    variable core_x0
    variable core_y0
    variable core_x1
    variable core_y1
    variable extent
    return [expr {$x >= $core_x0 + $extent && $x <= $core_x1 - $extent
                  && $y >= $core_y0 + $extent && $y <= $core_y1 - $extent}]
}

proc spare::clamp {x y} {
    variable core_x0
    variable core_y0
    variable core_x1
    variable core_y1
    variable extent
    set x [expr {min(max($x, $core_x0 + $extent), $core_x1 - $extent)}]
    set y [expr {min(max($y, $core_y0 + $extent), $core_y1 - $extent)}]
    return [list $x $y]
}

# Room
# Cell area per square micron bin, as global placement leaves it, so that a
# cluster goes where legalization has room for it and stays in one piece.
proc spare::fill_bins {} {
    variable block
    variable dbu
    variable bins
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set key [list [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu)}] [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu)}]]
        set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $bins $key]} {
            set area [expr {[dict get $bins $key] + $area}]
        }
        dict set bins $key $area
    }
}

proc spare::crowding {x y} {
    variable bins
    set area 0.0
    for {set bx [expr {int($x) - 3}]} {$bx <= int($x) + 3} {incr bx} {
        for {set by [expr {int($y) - 1}]} {$by <= int($y) + 1} {incr by} {
            if {[dict exists $bins [list $bx $by]]} {
                set area [expr {$area + [dict get $bins [list $bx $by]]}]
            }
        }
    }
    return $area
}

# The least crowded free spot within the search reach of a point, or
# further out where none is free within it
proc spare::roomiest {x y} {
    variable reach
    for {set limit [expr {max($reach, 1)}]} {$limit <= 16} {set limit [expr {$limit * 2}]} {
        set best {}
        for {set dx [expr {-$limit}]} {$dx <= $limit} {incr dx} {
            for {set dy [expr {-$limit}]} {$dy <= $limit} {incr dy} {
                if {abs($dx) + abs($dy) > $limit} {
                    continue
                }
                set cx [expr {$x + $dx}]
                set cy [expr {$y + $dy}]
                if {![placeable $cx $cy]} {
                    continue
                }
                set score [list [crowding $cx $cy] [expr {abs($dx) + abs($dy)}]]
                if {$best eq "" || [lindex $score 0] < [lindex $best 0]
                    || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                    set best [list {*}$score $cx $cy]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 2 3]
        }
    }
    utl::error FLW 9409 "spare cells: no free spot within 16 um of ($x, $y)"
}

# Cluster
# The placeable spot nearest a point, on a half micron grid, within a limit
proc spare::nearest_free {x y limit} {
    for {set steps 1} {$steps <= 2 * $limit} {incr steps} {
        set best {}
        for {set dx [expr {-$steps}]} {$dx <= $steps} {incr dx} {
            set dy [expr {$steps - abs($dx)}]
            foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
                set cx [expr {$x + 0.5 * $dx}]
                set cy [expr {$y + 0.5 * $sy}]
                if {![placeable $cx $cy]} {
                    continue
                }
                set score [crowding $cx $cy]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $cx $cy]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return ""
}

proc spare::new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc spare::input_mterms {master} {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $mterm
        }
    }
    return $inputs
}

proc spare::output_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
            return $mterm
        }
    }
    utl::error FLW 9402 "spare cells: [$master getName] has no output"
}

proc spare::build_cluster {name x y} {
    variable block
    variable dbu
    variable cluster
    variable tie_high
    variable list_file
    set db [ord::get_db]

    # Constants
    set low_net  [new_net ${name}_lo]
    set high_net [new_net ${name}_hi]
    set cells {}
    foreach {role master_name net} [list tielo $spare::tie_low_cell $low_net tiehi $spare::tie_high_cell $high_net] {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        [$inst findITerm [[output_mterm $master] getName]] connect $net
        $inst setDoNotTouch 1
        lappend cells [list $inst $role $master_name ""]
    }

    # Gates and flops
    foreach entry $cluster {
        lassign [split $entry :] role master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 9403 "spare cells: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${name}_$role]
        set net [expr {[matches_any $role $tie_high] ? $high_net : $low_net}]
        foreach mterm [input_mterms $master] {
            [$inst findITerm [$mterm getName]] connect $net
        }

        # The tree builder stops on a flop that may not be touched, so only
        # gates and ties are held.
        if {[$master isSequential]} {
            $inst setDoNotTouch 0
        } else {
            $inst setDoNotTouch 1
        }
        lappend cells [list $inst $role $master_name [$net getName]]
    }

    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1

    # Three rows at the anchor, on sites clear of fixed cells
    set width 0
    foreach cell $cells {
        set width [expr {$width + [[[lindex $cell 0] getMaster] getWidth]}]
    }
    set middle [row_at [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    set rows [list [row_below $middle [expr {int($x * $dbu)}]] $middle [row_above $middle [expr {int($x * $dbu)}]]]
    set left [expr {int($x * $dbu) - $width / 6}]
    set placed 0
    foreach cell $cells {
        set inst [lindex $cell 0]
        set row [lindex $rows [expr {min(2, 3 * $placed / $width)}]]
        set step [[$inst getMaster] getWidth]
        set cursor [free_site $row $left $step]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        reserve $row $cursor [expr {$cursor + $step}]
        set placed [expr {$placed + $step}]
        puts $list_file [format "%s %s %s %.3f %.3f %s" $name [$inst getName] [lindex $cell 2] $x $y [lindex $cell 3]]
    }
}

# Rows and sites
proc spare::row_at {x y {skip {}}} {
    variable block
    set best {}
    foreach row [$block getRows] {
        if {$row eq $skip} {
            continue
        }
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)
                            + max(0, [$box xMin] - $x, $x - [$box xMax])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    return [lindex $best 1]
}

proc spare::row_above {row x} {
    set box [$row getBBox]
    set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    return [row_at $x [expr {[$box yMax] + [$box getDY] / 2}] $row]
}

proc spare::row_below {row x} {
    set box [$row getBBox]
    set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    return [row_at $x [expr {[$box yMin] - [$box getDY] / 2}] $row]
}

# Taken stretches of each row: fixed cells, blocks and spares placed so far
proc spare::fill_taken {} {
    variable block
    variable taken
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc spare::reserve {row x0 x1} {
    variable taken
    dict lappend taken [$row getName] [list $x0 $x1]
}

proc spare::free_site {row x width} {
    variable taken
    set site_width [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set limit [[$row getBBox] xMax]
    set x [expr {$origin + max(0, ($x - $origin) / $site_width) * $site_width}]
    set limit [expr {$origin + (($limit - $origin) / $site_width) * $site_width}]
    set stretches [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
    set start [expr {min($x, $limit - $width)}]
    foreach direction {1 -1} {
        set x $start
        while {$x >= $origin && $x + $width <= $limit} {
            set clear 1
            foreach stretch $stretches {
                lassign $stretch x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
            set x [expr {$x + $direction * $site_width}]
        }
    }
    utl::error FLW 9408 "spare cells: no room in row [$row getName] right of the anchor"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set spare::prefix        [spare::setting SPARE_PREFIX]
set spare::pitch         [spare::setting SPARE_PITCH]
set spare::places        [spare::setting SPARE_PLACES]
set spare::cluster       [spare::setting SPARE_CLUSTER]
set spare::tie_high      [spare::setting SPARE_TIE_HIGH]
set spare::tie_low_cell  [spare::setting SPARE_TIE_LOW_CELL]
set spare::tie_high_cell [spare::setting SPARE_TIE_HIGH_CELL]
set spare::extent        [spare::setting SPARE_EXTENT]
set spare::reach         [spare::setting SPARE_REACH]
set spare::keepout       [spare::setting SPARE_BLOCK_KEEPOUT]

set core [$spare::block getCoreArea]
set spare::core_x0 [expr {[$core xMin] / double($spare::dbu)}]
set spare::core_y0 [expr {[$core yMin] / double($spare::dbu)}]
set spare::core_x1 [expr {[$core xMax] / double($spare::dbu)}]
set spare::core_y1 [expr {[$core yMax] / double($spare::dbu)}]

set spare::row_boxes {}
foreach row [$spare::block getRows] {
    set box [$row getBBox]
    lappend spare::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare::blocks {}
set keepout_masters [spare::setting SPARE_KEEPOUT_MASTERS]
set pin_keepout $spare::keepout
if {[info exists ::env(SPARE_PIN_KEEPOUT)]} {
    set pin_keepout $::env(SPARE_PIN_KEEPOUT)
}
foreach inst [$spare::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margins [lrepeat 4 $spare::extent]
    if {[spare::matches_any [[$inst getMaster] getName] $keepout_masters]} {
        set margins [lrepeat 4 $spare::keepout]

        # The side that holds the macro's signal pins keeps a wider margin.
        set pin_x 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                set pin_x [expr {$pin_x + $x}]
                incr pins
            }
        }
        if {$pins > 0} {
            set side [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? 0 : 2}]
            lset margins $side $pin_keepout
        }
    }
    lassign $margins left bottom right top
    lappend spare::blocks [list \
        [expr {[$box xMin] / double($spare::dbu) - $left}] \
        [expr {[$box yMin] / double($spare::dbu) - $bottom}] \
        [expr {[$box xMax] / double($spare::dbu) + $right}] \
        [expr {[$box yMax] / double($spare::dbu) + $top}]]
}

# ----------------------------------------------------------------------------
# Lattice points to fill
# ----------------------------------------------------------------------------
# The lane fills every point that covers part of its core. The top fills
# the point nearest each of its control registers, as placement leaves them,
# and moves each anchor to the least crowded spot within reach.
set anchors [dict create]
if {$spare::places eq "core"} {
    set columns [expr {int(ceil(($spare::core_x1 - $spare::core_x0) / $spare::pitch))}]
    set rows    [expr {int(ceil(($spare::core_y1 - $spare::core_y0) / $spare::pitch))}]
    for {set j 0} {$j <= $rows} {incr j} {
        for {set i 0} {$i <= $columns} {incr i} {
            if {($i + $j) % 2} {
                continue
            }
            dict set anchors [list $i $j] [spare::clamp {*}[spare::point_xy $i $j]]
        }
    }
} elseif {$spare::places eq "registers"} {
    spare::fill_bins
    set patterns [spare::setting SPARE_REGISTERS]
    set flop_pattern [spare::setting SPARE_REGISTER_CELLS]
    set assigned [dict create]
    set registers_xy {}
    set count 0
    foreach inst [$spare::block getInsts] {
        if {![string match $flop_pattern [[$inst getMaster] getName]]} {
            continue
        }
        if {![spare::matches_any [$inst getName] $patterns]} {
            continue
        }
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare::dbu}]
        dict lappend assigned [spare::nearest_point $x $y] [list $x $y]
        lappend registers_xy [list $x $y]
    }
    if {$count == 0} {
        utl::error FLW 9404 "spare cells: no register matches SPARE_REGISTERS"
    }
    utl::info FLW 9405 "spare cells: $count control registers"

    # A point that is not placeable moves to the mean of its registers, or
    # where that is blocked too, to the register nearest that mean. Moving
    # it only to the nearest placeable spot left clusters against the bank
    # macros' pin edges, where global routing overflows.
    foreach point [lsort -dictionary [dict keys $assigned]] {
        lassign [spare::point_xy {*}$point] px py
        if {[spare::placeable $px $py]} {
            dict set anchors $point [spare::roomiest $px $py]
            continue
        }
        set registers [dict get $assigned $point]
        set mx 0.0
        set my 0.0
        foreach xy $registers {
            set mx [expr {$mx + [lindex $xy 0] / [llength $registers]}]
            set my [expr {$my + [lindex $xy 1] / [llength $registers]}]
        }
        set px $mx
        set py $my
        if {![spare::placeable $px $py]} {
            set best {}
            foreach xy $registers {
                lassign $xy x y
                set distance [expr {abs($x - $mx) + abs($y - $my)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
            lassign $best distance px py
        }
        dict set anchors $point [spare::roomiest {*}[spare::clamp $px $py]]
    }

    # A register that a moved anchor left out of reach gets a cluster of
    # its own, named after the lattice point nearest it, at the nearest
    # placeable spot. The cell reach covers the cluster's farthest cell
    # from its anchor and the registers' later movement.
    set reach_limit [expr {[spare::setting SPARE_DISTANCE] - [spare::setting SPARE_CELL_REACH]}]
    set added 0
    foreach xy $registers_xy {
        lassign $xy x y
        set nearest ""
        dict for {point anchor} $anchors {
            set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest <= $reach_limit} {
            continue
        }
        set spot [spare::nearest_free $x $y [spare::setting SPARE_OWN_SEARCH]]
        if {$spot eq ""} {
            utl::error FLW 9410 "spare cells: no free spot within [spare::setting SPARE_OWN_SEARCH] um of the register at ($x, $y)"
        }
        set i [expr {int(round(([lindex $spot 0] - $spare::core_x0) / $spare::pitch))}]
        set j [expr {int(round(([lindex $spot 1] - $spare::core_y0) / $spare::pitch))}]
        while {[dict exists $anchors [list $i $j]]} {
            incr j
        }
        dict set anchors [list $i $j] $spot
        incr added
    }
    utl::info FLW 9413 "spare cells: $added clusters added for registers out of reach"
} else {
    utl::error FLW 9406 "spare cells: SPARE_PLACES is core or registers, not $spare::places"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
spare::fill_taken
set spare::list_file [open [spare::setting SPARE_LIST] w]
puts $spare::list_file "# cluster instance cell anchor_x anchor_y tie_net"
foreach point [lsort -dictionary [dict keys $anchors]] {
    lassign $point i j
    set name [format "%s_x%02d_y%02d" $spare::prefix $i $j]
    spare::build_cluster $name {*}[dict get $anchors $point]
}
close $spare::list_file

# The other cells make room for the fixed clusters.
detailed_placement
global_connect
utl::info FLW 9407 "spare cells: [dict size $anchors] clusters at a pitch of $spare::pitch um"
