# ----------------------------------------------------------------------------
# port_cells.tcl
# The cell behind each data port, moved to the port's pin
# ----------------------------------------------------------------------------

# The block's Liberty models give each port one lumped capacitance and count
# every arc from the pin, whereas flat timing reads the resistance of the wire
# between the pin and the first cell. On route-6 that wire ran up to 54 um
# (layer_tvalid's input buffer, 52.8 um from its pin), and the SS model's port
# slack differed from flat timing's by about 0.1 ps a micron of it: 5.1 ps of
# input hold on layer_tvalid, 3 to 4 ps on layer_tdata, 0.5 ps where the cell
# stands at the pin. With the cell at the pin, the port net is a stub and the
# model and flat timing read the same load.
#
# port_cells_to_pins REACH_UM: for each signal port that is not a clock
# source and whose net has one cell pin, that cell a buffer (a master with one
# input and one output), more than REACH_UM from the pin, the cell is put
# PLACED at the pin, inside the core. A port with more than one cell pin or a
# cell that is not a buffer is listed and left alone. The caller legalises and
# routes the moved cells. Returns the list of moved instances.
proc port_cells_to_pins {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set core [$block getCoreArea]

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    set moved {}
    set kept 0
    set left {}
    set far 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            lappend left "$name ([llength $iterms] cell pins)"
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT  { incr inputs }
                OUTPUT { incr outputs }
                default { incr inputs 10 }
            }
        }
        set cell_box [$inst getBBox]
        set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        set distance [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]
        if {$distance <= $reach} {
            incr kept
            continue
        }
        if {$inputs != 1 || $outputs != 1} {
            lappend left "$name ([$inst getName], [$master getName], not a buffer)"
            continue
        }
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
            lappend left "$name ([$inst getName], [$inst getPlacementStatus])"
            continue
        }
        set width [$master getWidth]
        set height [$master getHeight]
        set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
        puts [format "port_cells: %s: %s (%s) %.1f um from the pin, moved to it" \
                  $name [$inst getName] [$master getName] [expr {double($distance) / $dbu}]]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        lappend moved $inst
        set far [expr {max($far, $distance)}]
    }
    puts [format "port_cells: %d port cells moved to their pins (the farthest %.1f um away), %d within %.1f um kept" \
              [llength $moved] [expr {double($far) / $dbu}] $kept $reach_um]
    foreach entry $left {
        puts "port_cells: left alone: $entry"
    }
    return $moved
}

# report_port_cells REACH_UM: after legalisation, the distance of each moved
# port's cell from its pin; an error if any stands farther than REACH_UM.
proc report_port_cells {moved reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst 0
    set worst_name ""
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set cell_box [$inst getBBox]
                set distance [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) \
                                  + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_name "[$bterm getName] ([$inst getName])"
                }
            }
        }
    }
    puts [format "port_cells: after legalisation the farthest moved port cell stands %.1f um from its pin: %s" \
              [expr {double($worst) / $dbu}] $worst_name]
    if {$worst > round($reach_um * $dbu)} {
        error "port_cells: $worst_name is [expr {double($worst) / $dbu}] um from its pin, over $reach_um um"
    }
}
