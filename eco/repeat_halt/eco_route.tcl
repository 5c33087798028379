# ============================================================================
# eco_route.tcl  routing of the changed nets only
# ============================================================================

foreach library $::env(ECO_LEFS) {
    read_lef $library
}
read_def $::env(ECO_INPUT_DEF)

set block [ord::get_db_block]
set file [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file

# ----------------------------------------------------------------------------
# Hold every other wire
# ----------------------------------------------------------------------------
# The router rips up and moves neighbours whatever their wire type, so every
# net that the change does not name becomes a special net whose shapes are
# fixed. This session's database is thrown away: only the changed nets'
# wiring is taken from it.
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walk  [odb::dbWirePathItr]
set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact -sorted $changed [$net getName]] >= 0} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
            set item [$shape cget -shape]
            if {[$item isVia]} {
                set via [$item getTechVia]
                if {$via eq "NULL"} {
                    set via [$item getVia]
                }
                lassign [$item getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$item getBox]
                odb::dbSBox_create $special [$item getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# Patches, which the path walk leaves out, from the DEF
set file [open $::env(ECO_PATCHES)]
set patches 0
while {[gets $file line] >= 0} {
    lassign $line name layer x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstSWire] eq "NULL"} {
        error "ECO: patch of $name, which is not held"
    }
    odb::dbSBox_create [$net getFirstSWire] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr patches
}
close $file
puts "ECO: $held nets held with $shapes shapes and $patches patches"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The free layers of plan section 11.5 at the top: M2 to M7 and their vias.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_GUIDES) -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

write_def $::env(ECO_OUTPUT_DEF)
