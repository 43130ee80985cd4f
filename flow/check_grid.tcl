# ----------------------------------------------------------------------------
# check_grid.tcl
# Fail on an unconnected supply pin or grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 930 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open_pins
        }
    }
}
if {$open_pins} {
    utl::error FLW 931 "$open_pins supply pins are not connected"
}

# The grid itself is traced after detailed placement (check_place.tcl), once
# every cell sits on a row: before that, unplaced cells read as open pins.
