# ============================================================================
# views_lib_no_wire.awk  lane model with status[0] stripped of its wire
# ============================================================================

/pin\("status\[0\]"\)/ {
    in_pin = 1
}

in_pin && /^ *(rise_|fall_)?capacitance *:/ {
    sub(/: *[0-9.]+/, ": 0")
}

in_pin && /^ *(rise|fall)_capacitance_range/ {
    sub(/\(.*\)/, "(0, 0)")
}

in_pin && /timing\(\)/ {
    in_pin = 0
}

{
    print
}
