# ============================================================================
# top_route.tcl  fill ahead of detailed routing
# ============================================================================

# Every free site is filled now, so that the router sees the decap cells'
# M1 shapes and keeps its wires clear of them.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Room over the spare clusters
# ----------------------------------------------------------------------------
# Detailed routing is kept off the keep-out layers over each spare cluster
# and 1 um round it, since the grade's denser band left clusters with seven
# and nine free M3 and M4 tracks where a change needs ten, whatever global
# routing's capacity there. The keep-outs pass supply nets and are lifted
# before the hold repair, so that a later change finds the tracks free.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^($::env(SPARE_PREFIX)_x\[0-9\]+_y\[0-9\]+)_" [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $corners
}
if {[dict size $boxes] == 0} {
    utl::error FLW 9414 "spare keep-outs: no spare cluster in the design"
}
foreach name $::env(SPARE_KEEPOUT_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    dict for {cluster corners} $boxes {
        lassign $corners x0 y0 x1 y1
        set obstruction [odb::dbObstruction_create $block $layer \
            [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
        $obstruction setExceptPGNetsObstruction
    }
}
utl::info FLW 9415 "spare keep-outs: $::env(SPARE_KEEPOUT_LAYERS) over [dict size $boxes] clusters"
