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

# Nets of the tree below a clock net, through buffers only, as
# {net arrival x y}: the arrival at the driver's output and the pins' places.
proc tree_taps {root} {
    set taps {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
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

# Each macro is clocked MACRO_CLOCK_LEAD ps (SS, placement parasitics) ahead
# of the earliest register that launches into its inputs, so that its write
# data, address and enables meet the macro's 50 ps hold with few delay cells
# while its write setup (50 ps) keeps most of the period. Hung on the register
# tree at the leaves' depth, route-7's macros were clocked 135 to 150 ps after
# the registers at SS, and 3,733 hold cells stood on their input pins.
#
# The lead has a window. The macros' read delay (218 ps, typical view only)
# does not scale with the corner while the tree does, so write hold binds at
# FF and read hold into the read registers at SS. With a lead of 100 ps, run
# tree-1 left no hold cell on a macro input but put 1,352 on read paths.
#
# A macro's buffer stands halfway between the tap and the macro's 25 fF clock
# pin: at the tap it drove up to 120 um of wire at 425 ps of slew (SS,
# placement parasitics) in a trial tree, and at the pin it loads the tap with
# the whole wire. The tap is chosen by a delay model of the buffer and its
# wire, 30 ps and 1 ps per um to a macro (0.3 ps per um to a clock gate's
# small input), taken from trial trees, and a second round moves the buffers
# that missed the aim by their miss.
set block [ord::get_db_block]

# ---------------------------------------------------------------- register tree root

# The tree builder pads the free registers' tree with a chain of delay
# buffers ahead of its root (clkport_core_clk_net_regs), to meet the gated
# subtrees as it built them. The gates are hung on new taps below (gated
# subtrees), which bring them to the free registers wherever those arrive,
# so the full padding only makes every register late. The chain_cut buffers
# of the chain next to the root are taken out: two, which moves the free
# registers about 44 ps earlier at SS and leaves u_output's gates, the
# furthest from the root, still a tap within reach (gate_reach below). The
# count fits this netlist's placement: where u_output's gates find no tap
# within reach, their subtrees stay late (they are reported below).
# cal_clk's tree, with two delay buffers in all, is left as built.
set chain_cut 2
foreach root_name {clkport_core_clk_net_regs} {
    set root_net [$block findNet $root_name]
    if {$root_net eq "NULL"} {
        utl::error FLW 962 "no register tree root $root_name"
    }
    set root_driver [$root_net getFirstOutput]
    if {$root_driver eq "NULL"} {
        continue
    }
    set root_buffer [$root_driver getInst]
    set chain {}
    set net [[$root_buffer findITerm A] getNet]
    while {$net ne "NULL" && [regexp {^delaynet_} [$net getName]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set driver [$net getFirstOutput]
        if {$loads != 1 || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set cut [expr {min($chain_cut, [llength $chain] - 1)}]
    if {$cut < 1} {
        puts "post_cts: [$root_net getName], [llength $chain] delay buffers ahead of its root, none taken out"
        continue
    }
    set above [[[lindex $chain [expr {$cut - 1}]] findITerm A] getNet]
    [$root_buffer findITerm A] disconnect
    foreach inst [lrange $chain 0 [expr {$cut - 1}]] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    [$root_buffer findITerm A] connect $above
    puts "post_cts: [$root_net getName], $cut of [llength $chain] delay buffers ahead of its root taken out, root on [$above getName]"
}
set dbu [$block getDbUnitsPerMicron]
set macro_lead [expr {[info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 80.0}]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
estimate_parasitics -placement

set macro_entries {}
set tap_lists [dict create]
set macro_index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    set launches [lsort -real [macro_launch_arrivals $inst $iterm [clock_port_of $root]]]
    if {[llength $launches] == 0} {
        utl::error FLW 960 "no register launches into $inst_name"
    }
    if {![dict exists $tap_lists $net_name]} {
        dict set tap_lists $net_name [tree_taps $root]
    }
    set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$macro_index"]
    set clock_net [odb::dbNet_create $block "macro_clknet_$macro_index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    lappend macro_entries [list $inst_name $pin_name $net_name $buffer [expr {[lindex $launches 0] - $macro_lead}] 0.0 1.0]
    incr macro_index
}

# Tap for each macro: predicted arrival closest to the aim, not later than
# 10 ps past it; a tap that another macro uses counts 15 ps more.
# With reach (um) above 0, only taps within reach are taken, and an entry
# that none serves is left with its buffer unconnected.
proc place_macro_buffers {entries tap_lists {reach 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set used [dict create]
    foreach entry $entries {
        lassign $entry inst_name pin_name net_name buffer target correction slope
        lassign [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
        set best ""
        set best_error 1e30
        foreach tap [dict get $tap_lists $net_name] {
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
        set input [$buffer findITerm A]
        if {$best eq "" && $reach > 0} {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            puts [format "post_cts: %s/%s, no tap within %.0f um for aim %.1f ps" $inst_name $pin_name $reach $target]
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

# Arrival at each macro against its aim; returns the entries with the error
# added to their correction.
proc check_macro_clocks {entries} {
    set checked {}
    foreach entry $entries {
        lassign $entry inst_name pin_name net_name buffer target correction slope
        set arrival [get_property [sta::find_pin "$inst_name/$pin_name"] arrival_max_rise]
        puts [format "post_cts: %s/%s clocked at %.1f ps, aim %.1f ps (%+.1f)" $inst_name $pin_name \
                  $arrival $target [expr {$arrival - $target}]]
        lappend checked [list $inst_name $pin_name $net_name $buffer $target \
                             [expr {$correction + $arrival - $target}] $slope]
    }
    return $checked
}

place_macro_buffers $macro_entries $tap_lists
global_connect
detailed_placement
estimate_parasitics -placement
set macro_entries [check_macro_clocks $macro_entries]
place_macro_buffers $macro_entries $tap_lists
global_connect
detailed_placement
estimate_parasitics -placement
check_macro_clocks $macro_entries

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
repeat_long_clock_inputs 65
estimate_parasitics -placement
report_leaves "leaves centred and split" 12

# ---------------------------------------------------------------- gated subtrees

# The tree builder balances levels across the clock gates, but the leaf pass
# and the repeaters move whole subtrees: in a trial tree the four gates of
# u_output ended 68 ps ahead of the free registers. A gate whose registers'
# mean arrival is more than 15 ps off the free registers' is hung, through a
# buffer of its own, on the tap of the free tree that brings it back.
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

# The tap for each gate comes from the same delay model as the macros', but
# the model misses by tens of ps for a gate far from its tap, and each gate
# buffer loads the tap it hangs on, which moves the other gates on that tap.
# The re-tap is therefore a closed loop. Taps lie within gate_reach um of the
# gate; after each round every gate's registers are read against the free
# registers, the miss is added to the gate's correction, and the best tap
# seen so far is kept for each gate, its original net among them. After the
# last round each gate goes to its best place, and the subtrees are read and
# reported once more.
set gate_reach 80.0
set gate_rounds 4
set gate_entries {}
set gate_index 0
set gate_best [dict create]
set gate_home [dict create]
foreach root_name [dict keys $tap_lists] {
    set root [$block findNet $root_name]
    set free_mean [register_mean $root]
    if {$free_mean eq ""} {
        continue
    }
    foreach gate [gated_subtrees $root] {
        set gated_mean [register_mean [[$gate findITerm GCLK] getNet]]
        if {$gated_mean eq "" || abs($gated_mean - $free_mean) <= 15.0} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set arrival [get_property [sta::find_pin "[$gate getName]/CLK"] arrival_max_rise]
        dict set gate_home [$gate getName] [[$clock_pin getNet] getName]
        dict set gate_best [$gate getName] [list "" 0 0 [expr {$gated_mean - $free_mean}]]
        set buffer [odb::dbInst_create $block $buffer_master "gate_clkbuf_$gate_index"]
        set clock_net [odb::dbNet_create $block "gate_clknet_$gate_index"]
        $clock_net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm Y] connect $clock_net
        $clock_pin connect $clock_net
        puts [format "post_cts: %s, registers at %.1f ps against %.1f ps free" [$gate getName] $gated_mean $free_mean]
        lappend gate_entries [list [$gate getName] CLK $root_name $buffer [expr {$arrival - ($gated_mean - $free_mean)}] 0.0 0.3]
        incr gate_index
    }
}
# The taps are read again, as the leaf pass has moved their arrivals.
set gate_taps [dict create]
dict for {root_name taps} $tap_lists {
    set fresh {}
    foreach tap [tree_taps [$block findNet $root_name]] {
        if {![regexp {^(macro|gate)_clknet_} [[lindex $tap 0] getName]]} {
            lappend fresh $tap
        }
    }
    dict set gate_taps $root_name $fresh
}

# A gate whose buffer has no input (no tap within reach) is clocked from its
# own net again for the reading, so that the round sees the tree as it is.
proc gate_connect_home {gate_name buffer home_name} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $home_name]
}

proc gate_connect_buffer {gate_name buffer} {
    set clock_pin [[[ord::get_db_block] findInst $gate_name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm Y] getNet]
}

set gate_open $gate_entries
for {set round 1} {$round <= $gate_rounds && [llength $gate_open] > 0} {incr round} {
    place_macro_buffers $gate_open $gate_taps $gate_reach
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
        set tap [[$buffer findITerm A] getNet]
        set tap_name [expr {$tap eq "NULL" ? "" : [$tap getName]}]
        lassign [$buffer getLocation] x y
        if {abs($deviation) < abs([lindex [dict get $gate_best $gate_name] 3])} {
            dict set gate_best $gate_name [list $tap_name $x $y $deviation]
        }
        puts [format "post_cts: gate round %d: %s from %s, registers %+.1f ps from the free registers (best %+.1f)" \
                  $round $gate_name [expr {$tap_name eq "" ? "its own net" : $tap_name}] $deviation \
                  [lindex [dict get $gate_best $gate_name] 3]]
        # the model's miss counts only where a tap was taken
        if {$tap_name ne ""} {
            set correction [expr {$correction + $deviation}]
        }
        set entry [list $gate_name $pin_name $root_name $buffer $target $correction $slope]
        lappend next $entry
        if {abs($deviation) > 15.0} {
            lappend open $entry
        }
    }
    # gates within 15 ps keep their tap; the others are placed again
    set gate_entries $next
    set gate_open $open
}
foreach entry $gate_entries {
    lassign $entry gate_name - - buffer
    lassign [dict get $gate_best $gate_name] tap_name x y deviation
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    if {$tap_name eq ""} {
        gate_connect_home $gate_name $buffer [dict get $gate_home $gate_name]
        puts [format "post_cts: %s stays on %s (%+.1f ps)" $gate_name [dict get $gate_home $gate_name] $deviation]
    } else {
        $input connect [$block findNet $tap_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        gate_connect_buffer $gate_name $buffer
        puts [format "post_cts: %s from %s (%+.1f ps when read)" $gate_name $tap_name $deviation]
    }
}
if {[llength $gate_entries] > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
remove_idle_clock_buffers
foreach root_name [dict keys $tap_lists] {
    set root [$block findNet $root_name]
    set free_mean [register_mean $root]
    foreach gate [gated_subtrees $root] {
        set gated_mean [register_mean [[$gate findITerm GCLK] getNet]]
        if {$gated_mean ne ""} {
            puts [format "post_cts: subtree %s at %.1f ps, %+.1f ps from the free registers" [$gate getName] \
                      $gated_mean [expr {$gated_mean - $free_mean}]]
        }
    }
}

# ---------------------------------------------------------------- port registers

# Port budgets count from the mean clock arrival of the registers on port
# paths, and sign-off holds each of them within 5% of the period of that mean
# (flow/port_balance.tcl). Three rounds here; flow/pre_route.tcl balances again
# after its own leaf pass.
source [file join [file dirname [file normalize [info script]]] port_balance.tcl]
run_port_balance 3 40 60
remove_idle_clock_buffers
estimate_parasitics -placement
report_leaves "port registers balanced" 12

# ---------------------------------------------------------------- scan order

source [file join [file dirname [file normalize [info script]]] scan_order.tcl]
estimate_parasitics -placement

# ---------------------------------------------------------------- timing repair

# Launch flops of buffered fan-out trees on near-critical paths sized up
# (flow/launch_flops.tcl): on run route-8 the bank select
# u_weight_mem/select_stage3[3] (SDFHx1 into 193 loads) set the block's worst
# setup path at +2.2 ps; trial launch-1 read it at +66.8 ps on its routed
# layout. Same scan flop, so the stitched chains stand.
source [file join [file dirname [file normalize [info script]]] launch_flops.tcl]
size_launch_flops 30.0 32 SDFHx4_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
report_clock_skew
source [file join [file dirname [file normalize [info script]]] hold_guard.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
