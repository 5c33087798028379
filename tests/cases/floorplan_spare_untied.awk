# ============================================================================
# floorplan_spare_untied.awk  lane DEF with a spare flop input tied high
# ============================================================================

{
    gsub(/ \( spare_x02_y04_flop D \)/, "")
}

/^ *- spare_x02_y04_hi / {
    sub(/spare_x02_y04_hi /, "spare_x02_y04_hi ( spare_x02_y04_flop D ) ")
}

{
    print
}
