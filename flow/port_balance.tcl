# ----------------------------------------------------------------------------
# port_balance.tcl
# Port registers held near their clock's mean arrival
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the registers on port paths,
# and sign-off holds each of them within 5% of the period of that mean. A port
# register further from the mean than the margin moves to another leaf net of
# its own branch (same clock gate, or none), within reach, whose registers
# arrive nearest the mean.
proc branch_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc port_register_insts {} {
    set insts {}
    foreach port [get_ports *] {
        if {[regexp {^(core_clk|cal_clk)$} [get_full_name $port]]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            if {![get_property $end is_port]} {
                lappend insts [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName]
            }
        }
    }
    # Sorted by name: the handles' text is a memory address, whose order
    # changes from run to run.
    set block [ord::get_db_block]
    return [lmap name [lsort -unique $insts] {$block findInst $name}]
}

# The clock port above a net, through buffers and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc pin_arrival {inst pin_name} {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# Arrival at the input of every buffer that drives a clock net, as
# {inst_name arrival}. Any edit of the netlist drops the estimated
# parasitics, and an arrival read after it comes without the wires above it,
# so balance_port_registers reads these before its first move, and
# new_leaf_for climbs a branch on them.
proc clock_buffer_input_arrivals {} {
    set arrivals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inst [$driver getInst]
        set value [pin_arrival $inst A]
        if {$value ne ""} {
            dict set arrivals [$inst getName] $value
        }
    }
    return $arrivals
}

proc read_input_arrival {arrivals inst} {
    if {[dict exists $arrivals [$inst getName]]} {
        return [dict get $arrivals [$inst getName]]
    }
    return ""
}

# Register arrivals in group and the buffer input arrivals in
# input_arrivals were both read before the round's first edit.
proc new_leaf_for {leaf_name group mean input_arrivals} {
    set block [ord::get_db_block]
    set leaf [$block findNet $leaf_name]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set sum 0.0
    set sum_x 0
    set sum_y 0
    foreach member $group {
        lassign $member iterm value
        set sum [expr {$sum + $value}]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $group]
    set arrival [expr {$sum / $count}]
    set names [lmap member $group {[[lindex $member 0] getInst] getName}]
    if {$arrival > $mean} {
        # Climb: a buffer on net N above the leaf gives about N's arrival at
        # the buffer it feeds plus the leaf stage's own delay.
        set input_arrival [read_input_arrival $input_arrivals $leaf_buffer]
        if {$input_arrival eq ""} {
            puts "post_cts: no arrival at [$leaf_buffer getName]/A, $count registers stay late: $names"
            return $count
        }
        set stage_delay [expr {$arrival - $input_arrival}]
        set stage $leaf_buffer
        set target ""
        set best [expr {$arrival - $mean}]
        for {set depth 0} {$depth < 16} {incr depth} {
            set net [[$stage findITerm A] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set stage [$driver getInst]
            set above [read_input_arrival $input_arrivals $stage]
            if {$above eq ""} {
                break
            }
            # A new leaf buffer loads the net it hangs on. Only a net driven
            # by a buffer, and not refused by the slew guard, may take one: a
            # clock gate's output or a port net is left as the tree built it.
            set above_net [[$stage findITerm A] getNet]
            set above_driver [$above_net getFirstOutput]
            if {$above_driver eq "NULL" || ![regexp {^BUF} [[[$above_driver getInst] getMaster] getName]]} {
                break
            }
            if {[dict exists $::port_balance_refused [$above_net getName]]} {
                continue
            }
            set estimate [expr {$above + $stage_delay}]
            if {abs($estimate - $mean) < $best} {
                set best [expr {abs($estimate - $mean)}]
                set target [[$stage findITerm A] getNet]
            }
        }
        if {$target eq ""} {
            puts [format "post_cts: %d registers stay %+.1f ps from the mean on %s: %s" $count \
                      [expr {$arrival - $mean}] $leaf_name $names]
            return $count
        }
    } else {
        if {[dict exists $::port_balance_refused $leaf_name]} {
            puts [format "post_cts: %d registers stay %+.1f ps from the mean on %s, refused by the slew guard: %s" \
                      $count [expr {$arrival - $mean}] $leaf_name $names]
            return $count
        }
        set target $leaf
    }
    # fresh_clock_name: flow/clock_leaves.tcl, sourced before this file
    set name [fresh_clock_name clkleaf_port]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $target
    [$buffer findITerm Y] connect $net
    set moves {}
    foreach member $group {
        set iterm [lindex $member 0]
        lappend moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm connect $net
    }
    lappend ::port_balance_added [list $name [$target getName] $moves]
    puts [format "post_cts: %d registers %+.1f ps from the mean get %s on %s" $count \
              [expr {$arrival - $mean}] $name [$target getName]]
    return 0
}

# Sinks of a leaf net and their bounding box, as {count x0 y0 x1 y1} in dbu
proc leaf_box {net} {
    set count 0
    set box {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        incr count
    }
    if {$box eq ""} {
        return {}
    }
    return [list $count {*}$box]
}

# The leaf's box and count with one more sink at x y, as {count x0 y0 x1 y1}
proc leaf_box_with {box x y} {
    lassign $box count x0 y0 x1 y1
    return [list [expr {$count + 1}] [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
                [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Half-perimeter span of a box from leaf_box, in um
proc leaf_box_span {box dbu} {
    lassign $box count x0 y0 x1 y1
    return [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
}

# A port register moves only to a leaf that stays within the leaf pass's
# limits with it (flow/clock_leaves.tcl): its sinks' span at most span_limit
# um and fanout times span at most load_limit. A limit of 0 leaves leaves
# unbounded, as at the tree stage, whose leaf pass follows before routing.
proc balance_port_registers {margin reach {span_limit 0} {load_limit 0} {new_leaves 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_dbu [expr {$reach * $dbu}]
    # clock arrival of every register, and the mean of each leaf net's registers
    set arrival [dict create]
    set leaf_sum [dict create]
    set leaf_count [dict create]
    foreach pin [all_registers -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || abs($value) > 1e20} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set leaf [[$iterm getNet] getName]
        dict set arrival [$inst getName] $value
        if {[dict exists $leaf_sum $leaf]} {
            dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + $value}]
        } else {
            dict set leaf_sum $leaf $value
        }
        dict incr leaf_count $leaf
    }
    # every clock buffer's input, read before the first move
    set input_arrivals [clock_buffer_input_arrivals]
    # leaf nets by branch: {net mean_arrival x y}
    set branches [dict create]
    foreach leaf [lsort [dict keys $leaf_count]] {
        set count [dict get $leaf_count $leaf]
        set net [$block findNet $leaf]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        dict lappend branches [branch_root $net] [list $net [expr {[dict get $leaf_sum $leaf] / $count}] $x $y]
    }
    # port registers by clock
    set by_clock [dict create]
    foreach inst [port_register_insts] {
        set name [$inst getName]
        set iterm [$inst findITerm CLK]
        if {![dict exists $arrival $name] || $iterm eq "NULL"} {
            continue
        }
        dict lappend by_clock [clock_source [$iterm getNet]] [list $inst $iterm [dict get $arrival $name]]
    }
    set moved 0
    set missed 0
    set refused 0
    set boxes [dict create]
    dict for {clock members} $by_clock {
        set stranded [dict create]
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [lindex $member 2]}]
        }
        set mean [expr {$sum / [llength $members]}]
        set outliers 0
        foreach member $members {
            lassign $member inst iterm value
            if {abs($value - $mean) <= $margin} {
                continue
            }
            incr outliers
            lassign [$inst getLocation] x y
            set best ""
            set best_error [expr {abs($value - $mean)}]
            set current [$iterm getNet]
            foreach candidate [dict get $branches [branch_root $current]] {
                lassign $candidate net leaf_arrival leaf_x leaf_y
                if {$net eq $current} {
                    continue
                }
                if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_dbu} {
                    continue
                }
                set error [expr {abs($leaf_arrival - $mean)}]
                if {$error >= $best_error} {
                    continue
                }
                if {$span_limit > 0} {
                    set name [$net getName]
                    if {![dict exists $boxes $name]} {
                        dict set boxes $name [leaf_box $net]
                    }
                    set box [dict get $boxes $name]
                    if {$box eq ""} {
                        continue
                    }
                    set grown [leaf_box_with $box $x $y]
                    set span [leaf_box_span $grown $dbu]
                    if {$span > $span_limit || [lindex $grown 0] * $span > $load_limit} {
                        incr refused
                        continue
                    }
                }
                set best_error $error
                set best $net
            }
            if {$best ne "" && $best_error < $margin} {
                $iterm connect $best
                if {$span_limit > 0} {
                    dict set boxes [$best getName] [leaf_box_with [dict get $boxes [$best getName]] $x $y]
                }
                incr moved
            } else {
                dict lappend stranded [$current getName] [list $iterm $value]
            }
        }
        # Registers that no leaf within reach serves get a leaf buffer of their
        # own: a late group on a net higher up its branch, an early group below
        # its leaf. Without new leaves, they stay where they are.
        dict for {leaf_name group} $stranded {
            if {$new_leaves} {
                incr missed [new_leaf_for $leaf_name $group $mean $input_arrivals]
            } else {
                incr missed [llength $group]
            }
        }
        puts [format "post_cts: %s, %d port registers, mean arrival %.1f ps, %d beyond %.0f ps" \
                  $clock [llength $members] $mean $outliers $margin]
    }
    puts "post_cts: $moved port registers moved to another leaf, $missed left"
    if {$span_limit > 0} {
        puts "post_cts: $refused candidate leaves refused as they would pass $span_limit um or a load of $load_limit"
    }
    return $missed
}

# ---------------------------------------------------------------- slew guard

# The tree stage and the leaf pass have repaired the clock slew before the
# balance runs, so a leaf buffer that the balance adds must not undo it: its
# input loads the net it hangs on, and several of them on one net can slow
# every pin of that net. After each round, every net that took a new leaf
# buffer is read again (SS, placement parasitics); where a pin of that net or
# of the new leaf is over limit_ps, the round's new buffers on that net are
# taken out, their registers go back to their leaves, and the net is refused
# as a target for the rest of the stage. Returns the number taken out.
set ::port_balance_refused [dict create]
set ::port_balance_added {}

proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && abs($slew) < 1e20 && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc guard_new_leaf_slew {limit_ps} {
    set block [ord::get_db_block]
    set by_target [dict create]
    foreach added $::port_balance_added {
        dict lappend by_target [lindex $added 1] $added
    }
    set removed 0
    # Every target is read before any is edited: an edit drops the estimated
    # parasitics, and a net read after it shows its slews without its wires.
    set worst_of [dict create]
    dict for {target_name entries} $by_target {
        set target [$block findNet $target_name]
        set worst [net_worst_slew $target]
        foreach added $entries {
            set leaf [$block findNet "[lindex $added 0]_net"]
            if {$leaf ne "NULL"} {
                set worst [expr {max($worst, [net_worst_slew $leaf])}]
            }
        }
        dict set worst_of $target_name $worst
    }
    dict for {target_name entries} $by_target {
        set worst [dict get $worst_of $target_name]
        if {$worst <= $limit_ps} {
            continue
        }
        foreach added $entries {
            lassign $added name - moves
            foreach move $moves {
                lassign $move inst_name pin_name old_net
                [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $old_net]
            }
            set leaf [$block findNet "${name}_net"]
            odb::dbInst_destroy [$block findInst $name]
            odb::dbNet_destroy $leaf
            incr removed
        }
        dict set ::port_balance_refused $target_name 1
        puts [format "post_cts: slew guard: %s reads %.1f ps with %d new leaf buffers (limit %.0f ps), taken out" \
                  $target_name $worst [llength $entries] $limit_ps]
    }
    set ::port_balance_added {}
    return $removed
}

# Spread of the port registers' clock arrivals about their clock's mean, as
# sign-off judges it (limit: 5% of the period), worst registers first.
proc report_port_spread {title limit {worst 5}} {
    set by_clock [dict create]
    foreach inst [port_register_insts] {
        # clock gates are no registers: sign-off's skew counts flops alone
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value [pin_arrival $inst CLK]
        if {$value eq ""} {
            continue
        }
        dict lappend by_clock [clock_source [$iterm getNet]] [list [$inst getName] $value]
    }
    dict for {clock members} $by_clock {
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [lindex $member 1]}]
        }
        set mean [expr {$sum / [llength $members]}]
        set deviations {}
        set over 0
        foreach member $members {
            set deviation [expr {[lindex $member 1] - $mean}]
            lappend deviations [list [lindex $member 0] $deviation]
            if {abs($deviation) > $limit} {
                incr over
            }
        }
        set deviations [lsort -real -decreasing -index 1 [lmap d $deviations {list [lindex $d 0] [expr {abs([lindex $d 1])}] [lindex $d 1]}]]
        puts [format "port_spread: %s, %s: %d registers, mean %.1f ps, worst %.1f ps, %d over %.1f ps" \
                  $title $clock [llength $members] $mean [lindex $deviations 0 1] $over $limit]
        foreach d [lrange $deviations 0 [expr {$worst - 1}]] {
            puts [format "port_spread:   %+7.1f ps %s" [lindex $d 2] [lindex $d 0]]
        }
    }
}

# The SDC counts port budgets from the tree's mean arrival, so it is read again
# before the balance, with the tree built, and once more after it, as the mean
# it counts from has moved. Each round estimates the arrivals again.
# With new_rounds given, only the first new_rounds rounds add leaf buffers: a
# leaf buffer hung high up a branch loads that net and delays every leaf below
# it, so later rounds only move registers between existing leaves.
proc run_port_balance {rounds margin reach {span_limit 0} {load_limit 0} {new_rounds -1} {slew_limit 60}} {
    set ::clock_tree_built 1
    source $::env(PRECODER_SDC)
    estimate_parasitics -placement
    report_port_spread "before the balance" 58.8
    for {set round 0} {$round < $rounds} {incr round} {
        set new_leaves [expr {$new_rounds < 0 || $round < $new_rounds}]
        set ::port_balance_added {}
        set missed [balance_port_registers $margin $reach $span_limit $load_limit $new_leaves]
        global_connect
        detailed_placement
        estimate_parasitics -placement
        if {[guard_new_leaf_slew $slew_limit] > 0} {
            detailed_placement
            estimate_parasitics -placement
        }
        report_port_spread "round [expr {$round + 1}]" 58.8
    }
    source $::env(PRECODER_SDC)
    estimate_parasitics -placement
    return $missed
}
