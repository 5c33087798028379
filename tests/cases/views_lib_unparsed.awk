# ============================================================================
# views_lib_unparsed.awk  lane model with an attribute that lacks its colon
# ============================================================================

{
    print
}

/^library \(/ {
    print "  nom_process 1.0 ;"
}
