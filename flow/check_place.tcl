# ----------------------------------------------------------------------------
# check_place.tcl
# Fail on illegal macros or cells after placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# macros inside the core, on the manufacturing grid, fixed and apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        utl::error FLW 950 "macro [$inst getName] is not placed and fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 951 "macro [$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 1 || $y % 1} {
        utl::error FLW 952 "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 953 "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

check_placement -verbose

# supply grid, with every cell on its row
# The supplies enter at the bumps, which sign-off takes as sources, so the
# grid has no block pins.
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals
}

source [file join [file dirname [info script]] check_constraints.tcl]
