# ----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair on the legal placement, before the clock tree
# ----------------------------------------------------------------------------

# The one buffer behind each data port goes to its pin here, and the port
# net is made dont_touch, so that later repair puts its buffers behind the
# port's cell and the pin keeps a stub (review row H12). On route-6, 50 of the
# 119 cells that the ECO stage moved were hold buffers that the tree and route
# stages had put on the port nets. PORT_CELLS_AT_PLACEMENT=0 turns it off.
if {![info exists ::env(PORT_CELLS_AT_PLACEMENT)] || $::env(PORT_CELLS_AT_PLACEMENT) ne "0"} {
    source [file join [file dirname [info script]] port_cells.tcl]
    set port_moved [port_cells_to_pins 10.0]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND CLOCK}
            || [llength [$net getITerms]] != 1} {
            continue
        }
        $net setDoNotTouch 1
        incr held
    }
    puts "port_cells: $held port nets with one cell set dont_touch"
    detailed_placement
    report_port_cells $port_moved 10.0

    # The port buffers stay where they stand now, to the end of the flow: on
    # route-8 the tree and route stages' legalisation pushed six weight_tdata
    # buffers 10.4 to 15.3 um from their pins, and the ECO stage moved them
    # back and rerouted 642 nets (review row C13). LOCKED keeps every later
    # detailed_placement off them; dont_touch keeps them at their size, so
    # that no resize can make two locked cells overlap (route-8 ended with
    # all 432 of them at the size that they have here). The scan ports'
    # buffers are left out: the tree stage's scan stitch connects their pins
    # (flow/scan_order.tcl), which a dont_touch cell refuses (ODB-0369).
    set locked 0
    set scan_left 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[string match scan_*_buffer_* [$inst getName]]} {
            incr scan_left
            continue
        }
        set signals 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals != 2 || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        set_dont_touch [get_cells [$inst getName]]
        incr locked
    }
    puts "port_cells: $locked port buffers locked in place and set dont_touch, $scan_left scan port buffers left free"
}

# The stock placement stage repairs only slew, capacitance and fanout. Setup is
# repaired here too, at the slow corner with placement parasitics and ideal
# clocks, so that the tree is built on a placement that meets the period.
estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
