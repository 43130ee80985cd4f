# ----------------------------------------------------------------------------
# scan_order.tcl
# Restitch the scan chains leaf by leaf
# ----------------------------------------------------------------------------

# Once the tree is built, a chain that steps between flops of different leaf
# nets sees their skew as a hold check on SI, and at the first stitch about
# half the steps did. The chains are built again from whole leaves: core leaves
# are cut into 15 vertical strips of equal flop count by their centre, and the
# flops of one leaf follow each other. Within a strip the leaves are taken
# latest clock first, so that a step between leaves goes to a leaf clocked no
# later than SCAN_ORDER_WINDOW ps after the one it leaves, and shift setup,
# with about 5 ns to spare, pays for the skew in place of a hold buffer.
# Chain 15 keeps the cal_clk flops. The ports and their buffers stay.
source [file join [file dirname [file normalize [info script]]] scan_lib.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------- leaves

set domains {}
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![scan_cell $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    dict set domains [$inst getName] [clock_port $clock_pin]
    dict lappend leaf_flops [[$clock_pin getNet] getName] $inst
}

set window [expr {[info exists ::env(SCAN_ORDER_WINDOW)] ? $::env(SCAN_ORDER_WINDOW) : 8.0}]
set core_leaves {}
set cal_leaves {}
set core_count 0
dict for {leaf members} $leaf_flops {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            utl::error FLW 957 "no clock arrival at [$inst getName]/CLK"
        }
        set sum_arrival [expr {$sum_arrival + $arrival}]
    }
    set count [llength $members]
    set entry [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count [expr {$sum_arrival / $count}]]
    switch -- [dict get $domains [[lindex $members 0] getName]] {
        core_clk {
            lappend core_leaves $entry
            incr core_count $count
        }
        cal_clk {
            lappend cal_leaves $entry
        }
        default {
            utl::error FLW 950 "leaf $leaf is clocked from neither core_clk nor cal_clk"
        }
    }
}

# ---------------------------------------------------------------- chains

# A leaf joins the strip that holds its middle flop in the x order.
set strips [lrepeat 16 {}]
set before 0
foreach entry [lsort -integer -index 1 $core_leaves] {
    set count [lindex $entry 3]
    set strip [expr {min(14, (2 * $before + $count) * 15 / (2 * $core_count))}]
    lset strips $strip [concat [lindex $strips $strip] [list $entry]]
    incr before $count
}
lset strips 15 $cal_leaves

# Nearest-neighbour walk through one leaf's flops, from a point.
proc walk_leaf {members from_x from_y} {
    set order {}
    set x $from_x
    set y $from_y
    while {[llength $members]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    return $order
}

# Leaves of one strip, latest first: the next leaf is the nearest of those
# within the window of the latest leaf left.
proc order_leaves {entries x y window} {
    set order {}
    while {[llength $entries]} {
        set latest -1e30
        foreach entry $entries {
            set latest [expr {max($latest, [lindex $entry 4])}]
        }
        set best 0
        set best_distance 1e30
        set index 0
        foreach entry $entries {
            lassign $entry leaf leaf_x leaf_y count arrival
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$arrival >= $latest - $window && $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set entry [lindex $entries $best]
        set entries [lreplace $entries $best $best]
        lappend order $entry
        lassign $entry leaf x y
    }
    return $order
}

set chains {}
set crossings 0
set later_steps 0
set later_worst 0.0
for {set chain 0} {$chain < 16} {incr chain} {
    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
        utl::error FLW 951 "scan chain $chain has no port buffers"
    }
    lassign [$in_buffer getLocation] x y
    set flops {}
    set previous_arrival ""
    foreach entry [order_leaves [lindex $strips $chain] $x $y $window] {
        set walked [walk_leaf [dict get $leaf_flops [lindex $entry 0]] $x $y]
        lassign [[lindex $walked end] getLocation] x y
        set flops [concat $flops $walked]
        incr crossings
        set arrival [lindex $entry 4]
        if {$previous_arrival ne "" && $arrival > $previous_arrival} {
            incr later_steps
            set later_worst [expr {max($later_worst, $arrival - $previous_arrival)}]
        }
        set previous_arrival $arrival
    }
    if {![llength $flops]} {
        utl::error FLW 952 "scan chain $chain is empty"
    }

    # The chain must not end on a synchronizer's first stage.
    set domain [expr {$chain == 15 ? "cal_clk" : "core_clk"}]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index] $domain $domains]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 953 "scan chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
    lappend chains $flops
}

# ---------------------------------------------------------------- stitch

# Buffers that served only SI pins, or the wire from a chain's old last flop
# to its scan_out buffer, are dropped once nothing reads them.
set old_si_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[[$block findInst "scan_out_buffer_$chain"] findITerm A] getNet]
    if {$net ne "NULL"} {
        lappend old_si_nets [$net getName]
    }
}
foreach chain $chains {
    foreach inst $chain {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} {
            lappend old_si_nets [$net getName]
        }
    }
}

set total 0
for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }
    [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $previous
    incr total [llength $flops]
    utl::info FLW 954 "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
if {$total != [dict size $domains]} {
    utl::error FLW 955 "$total flops on chains, [dict size $domains] scan flops"
}

set removed 0
set pending [lsort -unique $old_si_nets]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
        lappend pending [$upstream getName]
    }
}
utl::info FLW 956 "scan chains restitched by leaf: $total flops, $crossings leaf runs, $removed idle buffers removed"
utl::info FLW 958 [format "scan chains: %d of %d steps between leaves go to a later leaf, by at most %.1f ps" \
                       $later_steps [expr {$crossings - 16}] $later_worst]

set record [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    puts $record "$chain [join [lmap inst [lindex $chains $chain] {$inst getName}] { }]"
}
close $record
