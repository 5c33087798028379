# ============================================================================
# views_lib_changed_arc.awk  lane model with halt's hold 10 ps larger
# ============================================================================

/pin\("halt"\)/ {
    in_pin = 1
}

in_pin && /timing_type : hold_rising;/ {
    in_hold = 1
}

in_hold && /rise_constraint/ {
    in_table = 1
}

in_table && /"/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 10)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}

in_table && /}/ {
    in_table = 0
    in_hold = 0
    in_pin = 0
}

{
    print
}
