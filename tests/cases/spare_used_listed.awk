# ============================================================================
# spare_used_listed.awk  lane DEF with a spare NAND2 input on cycle_run
# ============================================================================

/^NETS / {
    nets = 1
}

/^END NETS/ {
    nets = 0
}

{
    gsub(/ \( spare_x02_y04_nand2_0 B \)/, "")
}

nets && /^ *- cycle_run / {
    sub(/- cycle_run /, "- cycle_run ( spare_x02_y04_nand2_0 B ) ")
}

{
    print
}
