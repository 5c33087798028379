# ============================================================================
# views_lib_missing_pin.awk  lane model without the group of pin halt
# ============================================================================

/^    pin\("halt"\) \{$/ {
    dropping = 1
}

!dropping {
    print
}

dropping && /^    \}$/ {
    dropping = 0
}
