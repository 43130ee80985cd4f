# ----------------------------------------------------------------------------
# clock_leaves.tcl
# Leaf clock nets: centre, split and report
# ----------------------------------------------------------------------------

# Leaf nets: clock nets driven by a buffer, with registers among their loads.
proc clock_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Sinks of a leaf as {iterm x y}, with their span and centre, and the
# driver's distance from that centre, in um.
proc leaf_shape {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $sinks]
    set centre_x [expr {round([tcl::mathop::+ 0 {*}$xs] / double($count))}]
    set centre_y [expr {round([tcl::mathop::+ 0 {*}$ys] / double($count))}]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    return [dict create sinks $sinks count $count centre_x $centre_x centre_y $centre_y \
                span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}] \
                distance [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / double($dbu)}]]
}

# A name for a new clock buffer, PREFIX_N with N the block's cell count, and
# its net PREFIX_N_net. Cells removed since (idle buffers, the port balance's
# slew guard) lower the count, so N is raised past any name already taken.
proc fresh_clock_name {prefix} {
    set block [ord::get_db_block]
    set n [llength [$block getInsts]]
    while {[$block findInst "${prefix}_$n"] ne "NULL" || [$block findNet "${prefix}_${n}_net"] ne "NULL"} {
        incr n
    }
    return "${prefix}_$n"
}

# ---------------------------------------------------------------- centre

# The tree builder leaves some leaf buffers at the taps of its H-tree, up to
# 80 um from the registers they drive: a gated branch whose registers are
# strung along a macro edge is the usual case. Such a buffer moves to the
# centre of its registers, so that the long wire is the buffer's input, which
# drives one pin, and not the leaf net with its whole load.
proc centre_leaf_drivers {distance_limit} {
    set moved 0
    foreach net [clock_leaf_nets] {
        set shape [leaf_shape $net]
        if {[dict get $shape distance] <= $distance_limit} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        $driver setLocation [dict get $shape centre_x] [dict get $shape centre_y]
        $driver setPlacementStatus PLACED
        incr moved
    }
    puts "clock_leaves: $moved leaf buffers moved to their registers' centre"
}

# ---------------------------------------------------------------- split

# Arrival at a net's driver output (SS, as last estimated), or "" unknown
proc net_driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) >= 1e20} {
        return ""
    }
    return $arrival
}

# Arrival at the driver output of every clock net, as {net_name arrival}.
# Any edit of the netlist drops the estimated parasitics, and an arrival read
# after it comes without the wires above it, so a pass that edits reads every
# arrival it compares with this before its first edit.
proc clock_driver_arrivals {} {
    set arrivals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set arrival [net_driver_arrival $net]
        if {$arrival ne ""} {
            dict set arrivals [$net getName] $arrival
        }
    }
    return $arrivals
}

# The net that a split bin's new leaf buffer hangs on: the leaf's parent or a
# sibling of it (a buffer's net on the same net above, so at the same depth
# and under the same clock gates), whichever has its driver nearest the bin,
# among those whose driver arrival lies within 10 ps of the parent's. A bin
# hung on a far parent gets a long input wire, which the slew repair then
# cuts with repeaters in series, each a stage later than its neighbours.
# Arrivals come from clock_driver_arrivals, read before the pass's first
# edit; a net made by the pass itself has none there and is not a candidate.
proc split_parent {parent bin_x bin_y arrivals} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        return $parent
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || ![dict exists $arrivals [$parent getName]]} {
        return $parent
    }
    set parent_arrival [dict get $arrivals [$parent getName]]
    lassign [$driver getAvgXY] found x y
    set best $parent
    set best_distance [expr {abs($x - $bin_x) + abs($y - $bin_y)}]
    foreach iterm [$above getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sibling [$iterm getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$sibling getMaster] getName]]} {
            continue
        }
        set output [$sibling findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {![dict exists $arrivals [[$output getNet] getName]]} {
            continue
        }
        set arrival [dict get $arrivals [[$output getNet] getName]]
        if {abs($arrival - $parent_arrival) > 10.0} {
            continue
        }
        lassign [$output getAvgXY] found x y
        set distance [expr {abs($x - $bin_x) + abs($y - $bin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$output getNet]
        }
    }
    return $best
}

# A leaf whose registers span more than span_limit um, or whose fanout times
# span exceeds load_limit (a long wire that carries many pins), is cut into
# bins of bin_size um. The bin nearest the buffer stays on it; every other
# bin gets a copy of the leaf buffer of its own, on the parent net or the
# sibling nearest the bin (split_parent), so that the split leaves stay at
# the same depth. A leaf whose slowest register clock pin reads over
# slew_limit ps (SS, placement parasitics; 0 for none) is split as well:
# sign-off judges the worst register clock pin at typical, and a leaf within
# the span and load limits can still be slow where its registers are strung
# along a macro edge. The tree is estimated, and its arrivals and slews read,
# once before the first split.
proc split_leaves {span_limit load_limit bin_size {slew_limit 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set arrivals [clock_driver_arrivals]
    set leaves [clock_leaf_nets]
    set slow [dict create]
    if {$slew_limit > 0} {
        foreach net $leaves {
            set worst [leaf_register_slew $net]
            if {$worst > $slew_limit} {
                dict set slow [$net getName] $worst
            }
        }
    }
    set bin [expr {round($bin_size * $dbu)}]
    set count 0
    set sibling_count 0
    set slow_count 0
    foreach net $leaves {
        set shape [leaf_shape $net]
        set span [dict get $shape span]
        set load [expr {[dict get $shape count] * $span}]
        if {$span <= $span_limit && $load <= $load_limit && ![dict exists $slow [$net getName]]} {
            continue
        }
        if {$span <= $span_limit && $load <= $load_limit} {
            incr slow_count
            puts [format "clock_leaves: leaf %s reads %.1f ps at its slowest register (limit %.1f ps)" \
                      [$net getName] [dict get $slow [$net getName]] $slew_limit]
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set bins [dict create]
        foreach sink [dict get $shape sinks] {
            lassign $sink iterm x y
            dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $sink
        }
        if {[dict size $bins] < 2} {
            # a compact leaf over the load limit is halved along its longer side
            set sinks [dict get $shape sinks]
            set by_x [lsort -integer -index 1 $sinks]
            set by_y [lsort -integer -index 2 $sinks]
            set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
            set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
            set ordered [expr {$width > $height ? $by_x : $by_y}]
            set half [expr {[llength $ordered] / 2}]
            set bins [dict create low [lrange $ordered 0 [expr {$half - 1}]] high [lrange $ordered $half end]]
        }
        set home ""
        set best 1e30
        dict for {key members} $bins {
            foreach sink $members {
                lassign $sink iterm x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance < $best} {
                    set best $distance
                    set home $key
                }
            }
        }
        set parent [[$driver findITerm A] getNet]
        dict for {key members} $bins {
            if {$key eq $home} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach sink $members {
                lassign $sink iterm x y
                incr sum_x $x
                incr sum_y $y
            }
            set bin_x [expr {$sum_x / [llength $members]}]
            set bin_y [expr {$sum_y / [llength $members]}]
            set name [fresh_clock_name clkleaf_split]
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set leaf [odb::dbNet_create $block "${name}_net"]
            $leaf setSigType CLOCK
            $buffer setLocation $bin_x $bin_y
            $buffer setPlacementStatus PLACED
            set bin_parent [split_parent $parent $bin_x $bin_y $arrivals]
            if {$bin_parent ne $parent} {
                incr sibling_count
            }
            [$buffer findITerm A] connect $bin_parent
            [$buffer findITerm Y] connect $leaf
            foreach sink $members {
                [lindex $sink 0] connect $leaf
            }
            incr count
        }
        puts [format "clock_leaves: leaf %s, %d sinks over %.0f um, split in %d" [$net getName] \
                  [dict get $shape count] $span [dict size $bins]]
    }
    puts "clock_leaves: $count leaf buffers added, $sibling_count of them on a sibling of their parent;\
          $slow_count leaves split for their register slew alone"
}

# Worst slew at a leaf's register clock pins (SS, as last estimated), or 0
proc leaf_register_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && [string is double -strict $slew] && abs($slew) < 1e20 && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# ---------------------------------------------------------------- report

# The leaves with the longest wire for their load, to compare before and after.
proc report_leaves {label rows} {
    set table {}
    foreach net [clock_leaf_nets] {
        set shape [leaf_shape $net]
        set reach [expr {[dict get $shape span] + [dict get $shape distance]}]
        lappend table [list [expr {$reach * [dict get $shape count]}] [dict get $shape count] \
                           [dict get $shape span] [dict get $shape distance] [$net getName]]
    }
    set table [lsort -real -decreasing -index 0 $table]
    puts "clock_leaves: $label, [llength $table] leaves, worst $rows by fanout x (span + driver distance)"
    puts [format "  %8s %6s %9s %9s  %s" "load" "fanout" "span um" "drive um" "net"]
    foreach row [lrange $table 0 [expr {$rows - 1}]] {
        puts [format "  %8.0f %6d %9.1f %9.1f  %s" {*}$row]
    }
}

# ---------------------------------------------------------------- long inputs

# A clock pin whose wire from its driver is long reads a slow edge, and
# sign-off holds every clock-path pin to 100 ps at each corner. With clock
# wires estimated on M5 (set_wire_rc -clock -layer M5), route-13's extracted
# slews at SS were 0.96 to 1.01 times their placement estimates before global
# routing, on average in each 10 ps band, and at most 1.16 times for pins
# estimated over 50 ps (11,340 clock pins matched by name). A pin over
# limit_ps (SS, placement parasitics) gets a repeater halfway along its wire;
# the flow's aim of 75 ps so stands for about 87 ps extracted. Each repeater
# adds a stage to its branch, which every register below it pays in
# insertion delay.
# The repeater drives one pin, so it is a BUFx12, which has the delay of a
# BUFx24 into one load at half its internal power. It adds a stage to that
# branch only.
#
# Any edit of the netlist drops the estimated parasitics, and a pin read
# after it shows its slew without its wire, some 30 ps for a pin that reads
# over 100 ps once estimated again. Each round therefore reads every clock
# pin first and repeats them after. Legalisation moves the
# new buffers and a repeater's own input can still be long, so rounds go on
# until one finds no pin over the limit, up to max_rounds; the pins still
# over after the last are listed.
proc repeat_long_clock_inputs {limit_ps {max_rounds 6}} {
    set total 0
    set rounds 0
    set count 0
    while {$rounds < $max_rounds} {
        incr rounds
        set count [repeat_long_clock_round $limit_ps]
        incr total $count
        if {$count == 0} {
            break
        }
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
    set left {}
    if {$count > 0} {
        set left [long_clock_inputs $limit_ps]
    }
    puts "clock_leaves: $total repeaters on long clock inputs in $rounds rounds, $count in the last,          [llength $left] pins over $limit_ps ps left"
    foreach entry $left {
        lassign $entry iterm - slew
        puts [format "clock_leaves: %s/%s still at %.1f ps" [[$iterm getInst] getName] \
                  [[$iterm getMTerm] getName] $slew]
    }
    return $total
}

# Clock input pins over limit_ps, read on the parasitics as they stand: a list
# of {iterm net slew}, in no edit's wake.
proc long_clock_inputs {limit_ps} {
    set block [ord::get_db_block]
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || $pin eq "NULL"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || ![string is double -strict $slew] || abs($slew) >= 1e20 || $slew <= $limit_ps} {
                continue
            }
            lappend over [list $iterm $net $slew]
        }
    }
    return $over
}

proc repeat_long_clock_round {limit_ps} {
    set block [ord::get_db_block]
    set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set over [long_clock_inputs $limit_ps]
    foreach entry $over {
        lassign $entry iterm net slew
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found x y
        set name [fresh_clock_name clkrepeat]
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        $repeater setPlacementStatus PLACED
        $iterm disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        $iterm connect $output
        puts [format "clock_leaves: %s/%s at %.1f ps, repeater %s" [[$iterm getInst] getName] \
                  [[$iterm getMTerm] getName] $slew $name]
    }
    return [llength $over]
}

# ---------------------------------------------------------------- idle buffers

# Clock buffers left with no load (a gate hung on another tap, a leaf emptied
# by the port balance) still switch every cycle, so they are removed.
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set idle {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                lappend idle [list [$driver getInst] $net]
            }
        }
        if {[llength $idle] == 0} {
            break
        }
        foreach pair $idle {
            lassign $pair inst net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "clock_leaves: $removed idle clock buffers removed"
    return $removed
}
