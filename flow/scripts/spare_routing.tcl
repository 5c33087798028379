# ============================================================================
# spare_routing.tcl  routing room over the spare clusters
# ============================================================================

# Global routing gets less capacity on the layers that a later change uses
# to reach a cluster, over the cluster and 1 um round it, so that detailed
# routing leaves tracks free there.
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
    utl::error FLW 9411 "spare routing: no spare cluster in the design"
}

set die [$block getDieArea]
dict for {cluster corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set region [list \
        [expr {max([$die xMin], $x0 - $dbu) / double($dbu)}] [expr {max([$die yMin], $y0 - $dbu) / double($dbu)}] \
        [expr {min([$die xMax], $x1 + $dbu) / double($dbu)}] [expr {min([$die yMax], $y1 + $dbu) / double($dbu)}]]
    foreach layer $::env(SPARE_ROUTE_LAYERS) {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(SPARE_ROUTE_ADJUSTMENT)
    }
}
utl::info FLW 9412 "spare routing: capacity of $::env(SPARE_ROUTE_LAYERS) cut by $::env(SPARE_ROUTE_ADJUSTMENT) over [dict size $boxes] clusters"
