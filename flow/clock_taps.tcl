# ----------------------------------------------------------------------------
# clock_taps.tcl
# Clock tree taps: reading the tree, and hanging gates and macros on taps
# ----------------------------------------------------------------------------

# Sourced by flow/post_cts.tcl and flow/pre_route.tcl. The tap loops read
# ::pc_block, ::buffer_master, ::gate_reach, ::gate_rounds and ::gate_window,
# and ::register_cut where the register tree root is cut (flow/post_cts.tcl).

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

# Nets of the tree below a clock net, through buffers only, as
# {net arrival x y}: the arrival at the driver's output and the pins' places.
# Nets whose names match skip are left out with everything below them.
proc tree_taps {root {skip ""}} {
    set taps {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$skip ne "" && $net ne $root && [regexp $skip [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        set arrival ""
        if {$driver ne "NULL"} {
            set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$arrival ne "" && abs($arrival) < 1e20} {
                lappend taps [list $net $arrival $x $y]
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $taps
}

# The clock port above a clock net, through buffers, inverters and gates
proc clock_port_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc register_mean {net} {
    set sum 0.0
    set count 0
    foreach leaf [leaf_clock_nets $net] {
        foreach load [$leaf getITerms] {
            if {[$load isInputSignal] && [regexp {^S?DF} [[[$load getInst] getMaster] getName]]} {
                set arrival [get_property [sta::find_pin "[[$load getInst] getName]/CLK"] arrival_max_rise]
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc gated_subtrees {root} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[$root getName] ni [clock_nets_above [$inst findITerm CLK]]} {
            continue
        }
        lappend gates $inst
    }
    return $gates
}

# Clock nets above a pin, through buffers and inverters
proc clock_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

proc pin_arrival_max {inst_name pin_name} {
    set pin [sta::find_pin "$inst_name/$pin_name"]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) >= 1e20} {
        return ""
    }
    return $arrival
}

# Tap for each macro: predicted arrival closest to the aim, not later than
# 10 ps past it; a tap that another macro uses counts 15 ps more.
# With reach (um) above 0, only taps within reach are taken, or, where none
# within reach serves, within twice the reach (the buffer stands halfway, so
# it drives at most the reach); an entry that none serves is left with its
# buffer unconnected.
proc best_tap {taps pin_x pin_y target correction slope used reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_error 1e30
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$reach > 0 && $distance > $reach} {
            continue
        }
        set predicted [expr {$arrival + 30.0 + $slope * $distance + $correction}]
        if {[dict exists $used [$net getName]]} {
            set predicted [expr {$predicted + 15.0 * [dict get $used [$net getName]]}]
        }
        if {$predicted > $target + 10.0} {
            continue
        }
        set error [expr {abs($predicted - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $tap
        }
    }
    return $best
}

proc place_macro_buffers {entries tap_lists {reach 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set used [dict create]
    foreach entry $entries {
        lassign $entry inst_name pin_name net_name buffer target correction slope
        lassign [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
        set taps [dict get $tap_lists $net_name]
        set best [best_tap $taps $pin_x $pin_y $target $correction $slope $used $reach]
        if {$best eq "" && $reach > 0} {
            set best [best_tap $taps $pin_x $pin_y $target $correction $slope $used [expr {2.0 * $reach}]]
        }
        set input [$buffer findITerm A]
        if {$best eq "" && $reach > 0} {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            puts [format "post_cts: %s/%s, no tap within %.0f um for aim %.1f ps" $inst_name $pin_name \
                      [expr {2.0 * $reach}] $target]
            continue
        }
        if {$best eq ""} {
            set best [list [[ord::get_db_block] findNet $net_name] 0.0 $pin_x $pin_y]
        }
        lassign $best net arrival x y
        dict incr used [$net getName]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s/%s from %s (tap at %.1f ps, %.1f um away, aim %.1f ps)" $inst_name $pin_name \
                  [$net getName] $arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] $target]
    }
}

# Taps of a clock tree as they stand: the tree's buffer nets, less the macro
# and gate buffers' own nets with the repeaters below them (a tap there would
# close a loop through the buffer), and the chain nets that the register cut
# bypasses
proc fresh_taps {root_name} {
    set bypassed [bypassed_chain_nets]
    set fresh {}
    foreach tap [tree_taps [$::pc_block findNet $root_name] {^(macro|gate)_clknet_}] {
        if {[[lindex $tap 0] getName] ni $bypassed} {
            lappend fresh $tap
        }
    }
    return $fresh
}

# Chain nets that the cut bypasses: no tap for a macro or a gate
proc bypassed_chain_nets {} {
    if {![info exists ::register_cut] || ![dict exists $::register_cut cut]} {
        return {}
    }
    set cut [dict get $::register_cut cut]
    return [lmap net [lrange [dict get $::register_cut chain_nets] 0 [expr {$cut - 1}]] {$net getName}]
}

# A gate's place before the loop, its home: {net NAME} for a gate on its own
# net, which the loop gives a new buffer, or {tap NAME x y} for a gate that
# already hangs on a buffer of its own, which the loop moves. A gate whose
# buffer has no input (no tap within reach) goes home for the reading, so
# that the round sees the tree as it is.
proc gate_connect_home {gate_name buffer home} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    if {[lindex $home 0] eq "net"} {
        $clock_pin disconnect
        $clock_pin connect [$block findNet [lindex $home 1]]
        return
    }
    lassign $home - tap_name x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [$block findNet $tap_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    gate_connect_buffer $gate_name $buffer
}

proc gate_connect_buffer {gate_name buffer} {
    set clock_pin [[[ord::get_db_block] findInst $gate_name] findITerm CLK]
    if {[$clock_pin getNet] eq [[$buffer findITerm Y] getNet]} {
        return
    }
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm Y] getNet]
}

proc retap_gates {root_names} {
    set block $::pc_block
    set gate_entries {}
    set gate_best [dict create]
    set gate_home [dict create]
    # Every gate's registers, clock pin and the taps are read before the
    # first gate buffer is made: an edit of the netlist drops the estimated
    # parasitics, and an arrival read after it comes without its wires.
    set reads {}
    foreach root_name $root_names {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            continue
        }
        set free_mean [register_mean $root]
        if {$free_mean eq ""} {
            continue
        }
        foreach gate [gated_subtrees $root] {
            set gated_mean [register_mean [[$gate findITerm GCLK] getNet]]
            if {$gated_mean eq "" || abs($gated_mean - $free_mean) <= $::gate_window} {
                continue
            }
            set arrival [get_property [sta::find_pin "[$gate getName]/CLK"] arrival_max_rise]
            lappend reads [list $gate $root_name $gated_mean $free_mean $arrival]
        }
    }
    set gate_taps [dict create]
    foreach root_name $root_names {
        if {[$block findNet $root_name] ne "NULL"} {
            dict set gate_taps $root_name [fresh_taps $root_name]
        }
    }
    # a gate that leaves its net for a buffer of its own is no tap on that net
    set moved_pins [dict create]
    foreach read $reads {
        lassign $read gate root_name gated_mean free_mean arrival
        set deviation [expr {$gated_mean - $free_mean}]
        set clock_pin [$gate findITerm CLK]
        set clock_net [$clock_pin getNet]
        set driver [$clock_net getFirstOutput]
        if {[regexp {^gate_clknet_} [$clock_net getName]] && $driver ne "NULL"} {
            # a gate buffer from an earlier loop: moved, not added
            set buffer [$driver getInst]
            set tap_name [[[$buffer findITerm A] getNet] getName]
            lassign [$buffer getLocation] x y
            dict set gate_home [$gate getName] [list tap $tap_name $x $y]
            dict set gate_best [$gate getName] [list $tap_name $x $y $deviation]
        } else {
            dict set gate_home [$gate getName] [list net [$clock_net getName]]
            dict set gate_best [$gate getName] [list "" 0 0 $deviation]
            lassign [$clock_pin getAvgXY] found pin_x pin_y
            dict set moved_pins "[$clock_net getName] $pin_x $pin_y" 1
            while {[$block findInst "gate_clkbuf_$::gate_index"] ne "NULL" || [$block findNet "gate_clknet_$::gate_index"] ne "NULL"} {
                incr ::gate_index
            }
            set buffer [odb::dbInst_create $block $::buffer_master "gate_clkbuf_$::gate_index"]
            set new_net [odb::dbNet_create $block "gate_clknet_$::gate_index"]
            $new_net setSigType CLOCK
            $clock_pin disconnect
            [$buffer findITerm Y] connect $new_net
            $clock_pin connect $new_net
            incr ::gate_index
        }
        puts [format "clock_taps: %s, registers at %.1f ps against %.1f ps free" [$gate getName] $gated_mean $free_mean]
        lappend gate_entries [list [$gate getName] CLK $root_name $buffer [expr {$arrival - $deviation}] 0.0 0.3]
    }
    dict for {root_name taps} $gate_taps {
        set kept {}
        foreach tap $taps {
            lassign $tap net arrival x y
            if {![dict exists $moved_pins "[$net getName] $x $y"]} {
                lappend kept $tap
            }
        }
        dict set gate_taps $root_name $kept
    }
    set gate_open $gate_entries
    for {set round 1} {$round <= $::gate_rounds && [llength $gate_open] > 0} {incr round} {
        place_macro_buffers $gate_open $gate_taps $::gate_reach
        foreach entry $gate_open {
            lassign $entry gate_name - - buffer
            if {[[$buffer findITerm A] getNet] eq "NULL"} {
                gate_connect_home $gate_name $buffer [dict get $gate_home $gate_name]
            } else {
                gate_connect_buffer $gate_name $buffer
            }
        }
        global_connect
        detailed_placement
        estimate_parasitics -placement
        set next {}
        set open {}
        foreach entry $gate_entries {
            lassign $entry gate_name pin_name root_name buffer target correction slope
            set gate [$block findInst $gate_name]
            set free_mean [register_mean [$block findNet $root_name]]
            set deviation [expr {[register_mean [[$gate findITerm GCLK] getNet]] - $free_mean}]
            set on_buffer [expr {[[$gate findITerm CLK] getNet] eq [[$buffer findITerm Y] getNet]}]
            set tap [[$buffer findITerm A] getNet]
            set tap_name [expr {!$on_buffer || $tap eq "NULL" ? "" : [$tap getName]}]
            lassign [$buffer getLocation] x y
            if {abs($deviation) < abs([lindex [dict get $gate_best $gate_name] 3])} {
                dict set gate_best $gate_name [list $tap_name $x $y $deviation]
            }
            puts [format "clock_taps: gate round %d: %s from %s, registers %+.1f ps from the free registers (best %+.1f)" \
                      $round $gate_name [expr {$tap_name eq "" ? "its own net" : $tap_name}] $deviation \
                      [lindex [dict get $gate_best $gate_name] 3]]
            # the model's miss counts only where a tap was taken
            if {$tap_name ne ""} {
                set correction [expr {$correction + $deviation}]
            }
            set entry [list $gate_name $pin_name $root_name $buffer $target $correction $slope]
            lappend next $entry
            if {abs($deviation) > $::gate_window} {
                lappend open $entry
            }
        }
        # gates within the window keep their tap; the others are placed again
        set gate_entries $next
        set gate_open $open
    }
    set late {}
    foreach entry $gate_entries {
        lassign $entry gate_name - - buffer
        lassign [dict get $gate_best $gate_name] tap_name x y deviation
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        if {$tap_name eq ""} {
            set home [dict get $gate_home $gate_name]
            gate_connect_home $gate_name $buffer $home
            puts [format "clock_taps: %s stays on %s (%+.1f ps)" $gate_name [lindex $home 1] $deviation]
            if {$deviation > $::gate_window} {
                lappend late $gate_name
            }
        } else {
            $input connect [$block findNet $tap_name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            gate_connect_buffer $gate_name $buffer
            puts [format "clock_taps: %s from %s (%+.1f ps when read)" $gate_name $tap_name $deviation]
        }
    }
    set ::gate_entries $gate_entries
    set ::gate_homes $gate_home
    if {[llength $gate_entries] > 0} {
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
    return $late
}

# Each gate back on its own net and its buffer removed, before the loop runs
# again on a shorter cut
proc undo_gate_taps {} {
    set block $::pc_block
    foreach entry $::gate_entries {
        lassign $entry gate_name - - buffer
        set home [dict get $::gate_homes $gate_name]
        gate_connect_home $gate_name $buffer $home
        if {[lindex $home 0] ne "net"} {
            continue
        }
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    set ::gate_entries {}
}

# Clock arrivals of the registers of one clock that launch into a macro's
# inputs, found back through buffers and inverters from each input pin. The
# capture buffer's two clocks each time their own pins.
proc macro_launch_arrivals {inst clock_pin port} {
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set hop 0} {$hop < 8} {incr hop} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {^S?DF} $master]} {
                if {[clock_port_of [[[$driver getInst] findITerm CLK] getNet]] ne $port} {
                    break
                }
                set pin [sta::find_pin "[[$driver getInst] getName]/CLK"]
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne "" && abs($arrival) < 1e20} {
                    lappend arrivals $arrival
                }
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
    }
    return $arrivals
}

# Each gated subtree's registers against the free registers of its clock
proc report_gated_subtrees {root_names} {
    set block $::pc_block
    foreach root_name $root_names {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            continue
        }
        set free_mean [register_mean $root]
        foreach gate [gated_subtrees $root] {
            set gated_mean [register_mean [[$gate findITerm GCLK] getNet]]
            if {$gated_mean ne ""} {
                puts [format "clock_taps: subtree %s at %.1f ps, %+.1f ps from the free registers" [$gate getName] \
                          $gated_mean [expr {$gated_mean - $free_mean}]]
            }
        }
    }
}
