# ----------------------------------------------------------------------------
# post_cts.tcl
# Macro clock pins, clock leaves, port registers, scan order, repair
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- macro clock pins

# Leaf nets below a clock net: follow buffers and inverters of the tree down to
# the nets that clock registers.
proc leaf_clock_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            if {[regexp {^(BUF|INV|CLKBUF|HB)} $master_name]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[regexp {^S?DF} $master_name]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each macro gets a buffer of its own beside its clock pin, driven from the
# net above the nearest leaf buffer, so that it is clocked at the leaves'
# depth without loading a leaf net with a long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set leaf $root
    set best_distance 1e30
    foreach candidate [leaf_clock_nets $root] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set leaf $candidate
        }
    }
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf eq $root || $leaf_driver eq "NULL"} {
        $iterm connect $root
        puts "post_cts: $inst_name/$pin_name back on [$root getName]"
        continue
    }
    set leaf_buffer [$leaf_driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "macro_clkbuf_$macro_index"]
    set clock_net [odb::dbNet_create $block "macro_clknet_$macro_index"]
    $clock_net setSigType CLOCK
    set macro_box [$inst getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - round(3.0 * $dbu)}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    puts [format "post_cts: %s/%s on %s from %s (leaf %s, %.1f um)" $inst_name $pin_name \
              [$buffer getName] [$parent getName] [$leaf getName] [expr {$best_distance / double($dbu)}]]
    incr macro_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- leaf nets

# Clock slew at the registers is judged at typical against 60 ps. It comes
# from leaf wires: a leaf buffer far from its registers, or registers spread
# wide. Buffers move to their registers, and long or heavily loaded leaves are
# split (flow/clock_leaves.tcl).
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]

report_leaves "tree as built" 12
centre_leaf_drivers 8
split_leaves 30 500 25
global_connect
detailed_placement
estimate_parasitics -placement
report_leaves "leaves centred and split" 12

# ---------------------------------------------------------------- port registers

# Port budgets count from the mean clock arrival of the registers on port
# paths, and sign-off holds each of them within 5% of the period of that mean
# (flow/port_balance.tcl). Three rounds here; flow/pre_route.tcl balances again
# after its own leaf pass.
source [file join [file dirname [file normalize [info script]]] port_balance.tcl]
run_port_balance 3 40 60
report_leaves "port registers balanced" 12

# ---------------------------------------------------------------- scan order

source [file join [file dirname [file normalize [info script]]] scan_order.tcl]
estimate_parasitics -placement

# ---------------------------------------------------------------- timing repair

report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
