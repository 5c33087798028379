# ============================================================================
# floorplan_spare_missing.awk  lane DEF without spare cluster x02 y04
# ============================================================================

# Its cells and both tie nets go, routing included where the DEF is routed.
/^ *- spare_x02_y04_/ {
    dropping = 1
}

dropping {
    if (/;[ \t]*$/) {
        dropping = 0
    }
    next
}

{
    print
}
