# ============================================================================
# views_lef_moved_pin.awk  lane abstract with pin halt one track east
# ============================================================================

/^  PIN halt$/ {
    moving = 1
}

moving && $1 == "RECT" {
    $2 = sprintf("%.3f", $2 + 0.048)
    $4 = sprintf("%.3f", $4 + 0.048)
    $0 = "        " $0
    moving = 0
}

{
    print
}
