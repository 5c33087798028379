# ============================================================================
# scan_spare_chained.awk  lane chain list with a spare flop in chain 1
# ============================================================================
# Reads the lane netlist for its first spare flop, then the chain list.

FNR == NR {
    if (flop == "" && $1 ~ /^SDFH/ && index($2, prefix "_") == 1) {
        flop = $2
    }
    next
}

$1 == 1 && !placed && flop != "" {
    print
    print "1 " flop
    placed = 1
    next
}

{
    print
}

END {
    if (!placed) {
        print "scan_spare_chained: no spare flop with prefix " prefix " or no chain 1" > "/dev/stderr"
        exit 1
    }
}
