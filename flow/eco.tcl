# ----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical repair of the routed block
# ----------------------------------------------------------------------------

# Run through the flow's environment (make eco): reads 6_1_fill.odb of the ECO
# variant, which starts as a copy of the routed variant, and writes it back.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_ports.tcl]
source [file join [file dirname [file normalize [info script]]] dead_cells.tcl]
source [file join [file dirname [file normalize [info script]]] port_cells.tcl]
source [file join [file dirname [file normalize [info script]]] hold_guard.tcl]
source [file join [file dirname [file normalize [info script]]] clock_taps.tcl]
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1

# Repair works on the routed parasitics. New nets read none and count as short.
# The SPEF comes before the SDC: the SDC counts the port budgets from the
# registers' mean clock arrival, which must be read on the routed wires, as
# sign-off reads it. Sourced the other way round on route-6, the budgets came
# from wire-load arrivals and FF input hold read -13.80 ps, against -3.56 ps
# at FF alone in sign-off's order and -2.79 ps with both corners loaded in
# this order (the same routed database).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PRECODER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The routed layout is held to sign-off's bars with a margin for hold
# (ECO_HOLD_MARGIN, ps as the SDC). This session reads both corners at once,
# on the routed parasitics, where new nets read none. The stage's own reroute
# then gives the edited nets and their neighbours new wires, which this view
# cannot see: on route-11 it moved the worst FF hold pin by -4.5 ps after the
# repair had left it at +5.06 ps. The margin is therefore the +5 ps aim plus
# 5 ps for the reroute, so that the repair still holds in sign-off's view.
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_margin 0

# The cell behind a data port stands within this distance of its pin
# (flow/port_cells.tcl).
set port_reach 10.0

puts "eco: routed layout as read"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells as routed, to find what the ECO moves or adds
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- repair

# The global router follows the edits from here, so that it routes their nets.
remove_fillers
global_route -start_incremental
clock_port_receivers BUFx12f_ASAP7_75t_L 5.0
set port_moved {}
foreach inst [port_cells_to_pins $port_reach] {
    lappend port_moved [$inst getName]
}
lassign [remove_dead_buffers] removed_count removed_inputs

# Macro clock sources. Every macro clock pin must still be clocked from the
# clock net that it had before the tree (macro_clock_roots.txt, written from
# the placement database by flow/macro_clock_roots.tcl). A pin whose buffer
# hangs on another clock's tree has that buffer hung again on the tap of its
# own tree that the tap model brings nearest its aim (MACRO_CLOCK_LEAD ps
# ahead of its earliest launch register), halfway to the pin as the tree
# stage places it; the tap the buffer leaves is routed again. Route-12's tree
# stage hung u_capture's read clock buffer on the write clock's tap.
set ::pc_block $block
set macro_lead [expr {[info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 60.0}]
set roots_file $::env(RESULTS_DIR)/macro_clock_roots.txt
if {![file readable $roots_file]} {
    utl::error FLW 970 "no macro clock roots file $roots_file"
}
set roots_in [open $roots_file]
set rehung 0
foreach line [split [string trim [read $roots_in]] "\n"] {
    lassign [split $line " "] inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $root_name]
    if {$inst eq "NULL" || $root eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::error FLW 971 "macro clock $inst_name/$pin_name or its net $root_name not found"
    }
    set iterm [$inst findITerm $pin_name]
    set above [clock_nets_above $iterm]
    if {$root_name in $above} {
        continue
    }
    # the macro's own tap buffer, above any repeaters on its pin
    set buffer ""
    foreach net_name $above {
        set driver [[$block findNet $net_name] getFirstOutput]
        if {$driver ne "NULL" && [string match macro_clkbuf_* [[$driver getInst] getName]]} {
            set buffer [$driver getInst]
            break
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 972 "macro clock $inst_name/$pin_name is not on $root_name and has no tap buffer"
    }
    set launches [lsort -real [macro_launch_arrivals $inst $iterm [clock_port_of $root]]]
    if {[llength $launches] == 0} {
        utl::error FLW 973 "no register launches into $inst_name/$pin_name"
    }
    set target [expr {[lindex $launches 0] - $macro_lead}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best [best_tap [tree_taps $root {^(macro|gate)_clknet_}] $pin_x $pin_y $target 0.0 1.0 [dict create] 0]
    if {$best eq ""} {
        set best [list $root 0.0 $pin_x $pin_y]
    }
    lassign $best tap arrival x y
    set input [$buffer findITerm A]
    set old_tap [$input getNet]
    $input disconnect
    $input connect $tap
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    lappend removed_inputs [$old_tap getName]
    incr rehung
    puts [format "eco: %s/%s was clocked from %s, not %s: %s hung on %s (tap at %.1f ps, aim %.1f ps)" \
              $inst_name $pin_name [lindex $above end] $root_name [$buffer getName] [$tap getName] $arrival $target]
}
close $roots_in
puts "eco: $rehung macro clock pins hung again on their own clock's tree"
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
guarded_hold_repair repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

set changed {}
array set is_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        set is_changed($name) 1
    }
}
# The port cells moved to their pins are placed again with the new ones.
set moved_ports 0
foreach name $port_moved {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![info exists is_changed($name)]} {
        lappend changed $inst
        set is_changed($name) 1
        incr moved_ports
    }
}

# Any other cell that stands elsewhere than as routed (the clock port's
# receivers, for one) is placed and routed again with them.
set moved_other 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists is_changed($name)] && [info exists before($name)]
        && [lindex $before($name) 0] ne [$inst getLocation]} {
        lappend changed $inst
        set is_changed($name) 1
        incr moved_other
    }
}

# ---------------------------------------------------------------- nothing to do

# The routed database stands as copied from the routed variant, and the
# Makefile takes the routed variant's final outputs (extraction, reports and
# GDS, written from that same database) instead of writing them again.
if {[llength $changed] == 0 && $removed_count == 0} {
    puts "eco: nothing to repair, the routed database stands unchanged"
    set marker [open $::env(RESULTS_DIR)/7_eco.done w]
    puts $marker "nothing to repair"
    close $marker
    exit
}
puts "eco: [expr {[llength $changed] - $moved_ports - $moved_other}] cells added or resized, $moved_ports port cells moved, $moved_other other cells moved, $removed_count removed"

# ---------------------------------------------------------------- placement

# Only new and resized cells move, with a site clear on each side, so that no
# pin beside them loses its access.
set locked {}
set moving {}
foreach inst [$block getInsts] {
    if {[info exists is_changed([$inst getName])]} {
        lappend moving [get_cells [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -instances $moving -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_clock_ports
set port_cells {}
foreach name $port_moved {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend port_cells $inst
    }
}
report_port_cells $port_cells $port_reach

# ---------------------------------------------------------------- reroute

# The router loses the access points of pins beside a new cell, on nets that
# the ECO did not touch (DRT-1231). Every net on a cell within 2 um of a new,
# moved or resized cell is therefore routed again with the touched ones.
set margin [expr {round(2.0 * $dbu)}]
set bin [expr {round(10.0 * $dbu)}]
set near_bins [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
            dict lappend near_bins "$x,$y" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    incr moved
}
set touched [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set areas {}
    foreach key [lsort -unique [list "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
                                    "[expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]"]] {
        if {[dict exists $near_bins $key]} {
            lappend areas {*}[dict get $near_bins $key]
        }
    }
    set near 0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The nets that fed removed cells keep wires to pins that are gone.
foreach name $removed_inputs {
    dict set touched $name [$block findNet $name]
}

# Wires split on their own pin
# The route stage leaves a few wires cut at a gcell edge a few nm inside the
# end of their own pin, past its last access point. The ECO router works on the
# same gcell edges in its third pass and stops with DRT-1231 when it reopens
# such a wire there, so these nets are routed again from their access points.
set gcell_grid [$block getGCellGrid]
set edge_x [dict create]
foreach x [$gcell_grid getGridX] {
    dict set edge_x $x 1
}
set edge_y [dict create]
foreach y [$gcell_grid getGridY] {
    dict set edge_y $y 1
}
set decoder [odb::dbWireDecoder]
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    $decoder begin [$net getWire]
    set split 0
    while {!$split && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint_ext] x y extension
        if {$extension != 0 || !([dict exists $edge_x $x] || [dict exists $edge_y $y])} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set split 1
                break
            }
        }
    }
    if {$split} {
        dict set touched [$net getName] $net
        incr split_count
    }
}
puts "eco: $split_count nets split on their own pin at a gcell edge, routed again"

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $moved cells moved, added or resized, [dict size $touched] nets to reroute"
global_route -end_incremental

# ---------------------------------------------------------------- hand-over to the router

# Detailed routing runs in sessions of its own (flow/eco_route.tcl), each from
# this database: a router that stops leaves the session's wires in a state
# that a retry must not start from.
orfs_write_db $::env(RESULTS_DIR)/7_eco_edit.odb
set marker [open $::env(RESULTS_DIR)/7_eco_edit.txt w]
puts $marker "[llength $changed] cells changed, $removed_count removed, [dict size $touched] nets rerouted"
close $marker
