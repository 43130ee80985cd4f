# ----------------------------------------------------------------------------
# clock_ports.tcl
# One clock buffer at each clock port's pin
# ----------------------------------------------------------------------------

# A clock port of the block should present the chip's clock driver with one
# small input at the pin. The tree builder leaves the port net as it comes:
# on route-4, cal_clk drove two BUFx24 roots over 40 um of wire (8.39 fF in
# all) and core_clk a repair buffer 25 um from its pin. The block's Liberty
# model gives a port one lumped capacitance, whereas flat timing reads the
# wire's resistance and sees less (7.26 fF on cal_clk's capture edge), so the
# SS model's capture-stream setup slack came out 5.4 to 5.7 ps above flat
# timing's. With a buffer at the pin the port net is a stub, its lumped and
# effective loads agree, and the chip's driver sees one buffer input.
#
# clock_port_receivers MASTER REACH_UM: for each port that an SDC clock is
# defined on, unless its net already has a single load within REACH_UM of the
# pin, a MASTER buffer named clkport_PORT is put at the pin and takes every
# load of the port net, which keeps the port, the new buffer's input and the
# net's routing rule. The buffers stand PLACED at the pin; the caller
# legalises and routes them.
proc clock_port_receivers {master_name reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock_ports: no master $master_name"
    }
    set core [$block getCoreArea]
    set added 0
    set ports 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "clock_ports: clock [get_name $clock] is not defined on a port ($name)"
            }
            incr ports
            set net [$bterm getNet]
            set box [$bterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set load_box [[[lindex $loads 0] getInst] getBBox]
                set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
                set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
                set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
                if {$distance <= $reach} {
                    puts [format "clock_ports: %s drives one cell %.1f um from its pin, kept" \
                              $name [expr {double($distance) / $dbu}]]
                    continue
                }
            }
            set buffer_name "clkport_$name"
            if {[$block findInst $buffer_name] ne "NULL"} {
                error "clock_ports: $buffer_name exists already"
            }
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set output [odb::dbNet_create $block "${buffer_name}_net"]
            $output setSigType CLOCK
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} {
                $output setNonDefaultRule $rule
            }
            set names {}
            foreach iterm $loads {
                lappend names [$iterm getInst]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set width [$master getWidth]
            set height [$master getHeight]
            set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
            set y [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "clock_ports: $name drives $buffer_name ($master_name) at its pin, which drives [llength $names] pins"
            incr added
        }
    }
    if {$ports == 0} {
        error "clock_ports: no clock defined on a port"
    }
    puts "clock_ports: $added of $ports clock ports given a buffer at the pin"
    return $added
}

# Distance from each clock port's pin to the cells on its net, once placed
proc report_clock_ports {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            set box [$bterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                set load_box [$inst getBBox]
                set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
                set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
                puts [format "clock_ports: %s load %s (%s) %.1f um from the pin" [$bterm getName] \
                          [$inst getName] [[$inst getMaster] getName] \
                          [expr {double(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / $dbu}]]
            }
        }
    }
}
