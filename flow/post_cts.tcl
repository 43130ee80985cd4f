# ----------------------------------------------------------------------------
# post_cts.tcl
# Macro clock pins, clock leaves, port registers, scan order, repair
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_taps.tcl]

# ---------------------------------------------------------------- macro clock pins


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
# tree-1 left no hold cell on a macro input but put 1,352 on read paths; with
# 80 ps, route-13 had 3 hold cells on macro inputs and 1,827 on paths that a
# macro launches. The lead is 60 ps.
#
# A macro's buffer stands halfway between the tap and the macro's 25 fF clock
# pin: at the tap it drove up to 120 um of wire at 425 ps of slew (SS,
# placement parasitics) in a trial tree, and at the pin it loads the tap with
# the whole wire. The tap is chosen by a delay model of the buffer and its
# wire, 30 ps and 1 ps per um to a macro (0.3 ps per um to a clock gate's
# small input), taken from trial trees, and a second round moves the buffers
# that missed the aim by their miss; once the gates are re-tapped, the macros'
# taps are chosen again in a closed loop (macro taps, closed).
#
# Macro and gate buffers drive one pin each and are BUFx12: a BUFx24 costs
# about twice its internal power at the same delay to one load (about 34 ps
# either way on route-11's layout, SS), and the clock tree's power is mostly
# its buffers' internal power.
set block [ord::get_db_block]

# ---------------------------------------------------------------- register tree root

# The tree builder pads the free registers' tree with a chain of delay
# buffers ahead of its root (clkport_core_clk_net_regs), to meet the gated
# subtrees as it built them. The gates are hung on new taps below (gated
# subtrees), which bring them to the free registers wherever those arrive,
# so padding that the gates do not need only makes every register late.
#
# How many buffers of the chain next to the root come out is read off the
# netlist at hand, just before the gates are re-tapped (choose_register_cut).
# With k buffers bypassed the free registers arrive earlier, so the gates
# must be clocked earlier to meet them. Each k is set and the tree read at
# it; k is a candidate while every gate that is off the free registers by
# more than the window still has a tap that the loop's first round would
# take: within twice gate_reach um (the loop's farthest) and predicted by
# the tap model (30 ps and 0.3 ps per um) no later than 10 ps past the
# arrival its clock pin then needs. The gate loop then confirms the
# largest candidate: a gate that ends the loop late on its own net, with no
# tap within reach that was better, gives one buffer back to the chain, and
# the loop runs again. Bypassed buffers are removed as idle at the end.
# cal_clk's tree, with two delay buffers in all, is left as built.
set ::pc_block $block
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_reach 80.0
set gate_rounds 4
set gate_window 15.0

set ::register_cut [dict create]
set root_name clkport_core_clk_net_regs
set root_net [$block findNet $root_name]
if {$root_net eq "NULL"} {
    utl::error FLW 962 "no register tree root $root_name"
}
set root_driver [$root_net getFirstOutput]
if {$root_driver ne "NULL"} {
    set root_buffer [$root_driver getInst]
    # chain_nets: the root buffer's input net, then each chain buffer's input
    set chain {}
    set chain_nets [list [[$root_buffer findITerm A] getNet]]
    set net [lindex $chain_nets 0]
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
        lappend chain_nets $net
    }
    dict set ::register_cut root_buffer $root_buffer
    dict set ::register_cut chain $chain
    dict set ::register_cut chain_nets $chain_nets
    dict set ::register_cut cut 0
}

# The root on chain net k: k buffers of the chain bypassed
proc set_register_cut {cut} {
    set root_buffer [dict get $::register_cut root_buffer]
    [$root_buffer findITerm A] disconnect
    [$root_buffer findITerm A] connect [lindex [dict get $::register_cut chain_nets] $cut]
    dict set ::register_cut cut $cut
}

# The largest cut at which every gate that is off the free registers by more
# than the window still has a tap within reach that is not later than the
# arrival its clock pin needs. Each cut is set and the tree read at it (SS,
# placement parasitics), so the free registers' shift and the taps' arrivals
# are the tree's own, not a model's.
proc choose_register_cut {root_names} {
    if {![dict exists $::register_cut chain]} {
        return 0
    }
    set block $::pc_block
    set dbu [$block getDbUnitsPerMicron]
    set chain [dict get $::register_cut chain]
    set candidate 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
        set_register_cut $k
        estimate_parasitics -placement
        set short {}
        set spread {}
        foreach root_name $root_names {
            set root [$block findNet $root_name]
            set free_mean [register_mean $root]
            if {$free_mean eq ""} {
                continue
            }
            set taps [fresh_taps $root_name]
            foreach gate [gated_subtrees $root] {
                set gated_mean [register_mean [[$gate findITerm GCLK] getNet]]
                if {$gated_mean eq ""} {
                    continue
                }
                set deviation [expr {$gated_mean - $free_mean}]
                lappend spread $deviation
                if {abs($deviation) <= $::gate_window} {
                    continue
                }
                set aim [expr {[pin_arrival_max [$gate getName] CLK] - $deviation}]
                lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
                set reached 0
                foreach tap $taps {
                    lassign $tap net arrival x y
                    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
                    if {$distance <= 2.0 * $::gate_reach && $arrival + 30.0 + 0.3 * $distance <= $aim + 10.0} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    lappend short [$gate getName]
                }
            }
        }
        set spread [lsort -real $spread]
        puts [format "post_cts: register root cut of %d on %s: gates %+.1f to %+.1f ps from the free registers, %d without a tap within %.0f um%s" \
                  $k [[lindex [dict get $::register_cut chain_nets] $k] getName] [lindex $spread 0] [lindex $spread end] \
                  [llength $short] [expr {2.0 * $::gate_reach}] [expr {[llength $short] ? " ([join $short {, }])" : ""}]]
        if {[llength $short] > 0} {
            break
        }
        set candidate $k
    }
    set_register_cut $candidate
    estimate_parasitics -placement
    puts "post_cts: clkport_core_clk_net_regs, $candidate of [llength $chain] delay buffers ahead of its root bypassed"
    return $candidate
}

# One buffer back: the root moves to the next chain net towards the root
proc give_back_register_cut {} {
    set cut [expr {[dict get $::register_cut cut] - 1}]
    set_register_cut $cut
    puts "post_cts: register root cut given back to $cut, root on [[lindex [dict get $::register_cut chain_nets] $cut] getName]"
}

set dbu [$block getDbUnitsPerMicron]
set macro_lead [expr {[info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 60.0}]
set buffer_master $::buffer_master
estimate_parasitics -placement

# Every macro's launch registers and every tree's taps are read before the
# first macro buffer is made: an edit of the netlist drops the estimated
# parasitics, and an arrival read after it comes without its wires.
set macro_entries {}
set tap_lists [dict create]
set macro_launches [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    set launches [lsort -real [macro_launch_arrivals $inst $iterm [clock_port_of $root]]]
    if {[llength $launches] == 0} {
        utl::error FLW 960 "no register launches into $inst_name"
    }
    dict set macro_launches "$inst_name/$pin_name" $launches
    if {![dict exists $tap_lists $net_name]} {
        dict set tap_lists $net_name [fresh_taps $net_name]
    }
}
set macro_index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set launches [dict get $macro_launches "$inst_name/$pin_name"]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$macro_index"]
    set clock_net [odb::dbNet_create $block "macro_clknet_$macro_index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    lappend macro_entries [list $inst_name $pin_name $net_name $buffer [expr {[lindex $launches 0] - $macro_lead}] 0.0 1.0]
    incr macro_index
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
# split, as are leaves whose slowest register reads over 21.5 ps (SS,
# placement parasitics), which kept the worst register clock pin at about
# 23 ps at TT on routed layouts (flow/clock_leaves.tcl).
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]

report_leaves "tree as built" 12
centre_leaf_drivers 8
split_leaves 30 500 25 21.5
global_connect
detailed_placement
estimate_parasitics -placement
repeat_long_clock_inputs 75
estimate_parasitics -placement
report_leaves "leaves centred and split" 12

# ---------------------------------------------------------------- gated subtrees

# The tree builder balances levels across the clock gates, but the leaf pass
# and the repeaters move whole subtrees. A gate whose registers' mean arrival
# is more than gate_window ps off the free registers' is hung, through a
# buffer of its own, on the tap of the free tree that brings it back.
# The tap for each gate comes from the same delay model as the macros', but
# the model misses by tens of ps for a gate far from its tap, and each gate
# buffer loads the tap it hangs on, which moves the other gates on that tap.
# The re-tap is therefore a closed loop. Taps lie within gate_reach um of the
# gate, or within twice that for a gate that none nearer serves; after each
# round every gate's registers are read against the free
# registers, the miss is added to the gate's correction, and the best tap
# seen so far is kept for each gate, its original net among them. After the
# last round each gate goes to its best place. retap_gates returns the gates
# that end late on their own net, for which no tap within reach was better.
set ::gate_reach $gate_reach
set ::gate_rounds $gate_rounds
set ::gate_window $gate_window
set ::gate_index 0
set ::gate_entries {}

set root_names [dict keys $tap_lists]
choose_register_cut $root_names
while 1 {
    set late [retap_gates $root_names]
    set cut [expr {[dict exists $::register_cut cut] ? [dict get $::register_cut cut] : 0}]
    if {[llength $late] == 0} {
        puts "post_cts: register root cut of $cut confirmed: every gate on a tap within reach or within the window"
        break
    }
    puts "post_cts: [llength $late] gates late on their own net, no tap within reach: [join $late {, }]"
    if {$cut == 0} {
        puts "post_cts: no buffer left to give back; these gates stay on their own nets"
        break
    }
    undo_gate_taps
    give_back_register_cut
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
remove_idle_clock_buffers
estimate_parasitics -placement

# ---------------------------------------------------------------- macro taps, closed

# The gate loop moves the registers that launch into the macros, and the
# macros' first taps came from the open model above. Each macro's aim is
# read again from its launch registers, and its tap is then chosen in a
# closed loop as the gates' are: up to macro_rounds rounds, each macro read
# back against its aim after every round, its miss added to its correction,
# and the best tap seen kept (its tap from above among them). A macro within
# macro_window ps of its aim keeps its tap.
set macro_rounds 4
set macro_window 10.0
set macro_best [dict create]
set checked {}
foreach entry $macro_entries {
    lassign $entry inst_name pin_name net_name buffer target correction slope
    set root [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    set launches [lsort -real [macro_launch_arrivals $inst [$inst findITerm $pin_name] [clock_port_of $root]]]
    set target [expr {[lindex $launches 0] - $macro_lead}]
    set arrival [get_property [sta::find_pin "$inst_name/$pin_name"] arrival_max_rise]
    lassign [$buffer getLocation] x y
    set tap_name [[[$buffer findITerm A] getNet] getName]
    set miss [expr {$arrival - $target}]
    # a tap on a chain net that the cut bypasses is not kept
    set kept_miss [expr {$tap_name in [bypassed_chain_nets] ? 1e9 : $miss}]
    dict set macro_best "$inst_name/$pin_name" [list $tap_name $x $y $kept_miss]
    puts [format "post_cts: %s/%s clocked at %.1f ps, aim read again %.1f ps (%+.1f)" $inst_name $pin_name \
              $arrival $target [expr {$arrival - $target}]]
    lappend checked [list $inst_name $pin_name $net_name $buffer $target $correction $slope]
}
set macro_entries $checked
set macro_taps [dict create]
foreach net_name [dict keys $tap_lists] {
    dict set macro_taps $net_name [fresh_taps $net_name]
}
set macro_open {}
foreach entry $macro_entries {
    if {abs([lindex [dict get $macro_best "[lindex $entry 0]/[lindex $entry 1]"] 3]) > $macro_window} {
        lappend macro_open $entry
    }
}
for {set round 1} {$round <= $macro_rounds && [llength $macro_open] > 0} {incr round} {
    place_macro_buffers $macro_open $macro_taps
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set next {}
    set macro_open {}
    foreach entry $macro_entries {
        lassign $entry inst_name pin_name net_name buffer target correction slope
        set arrival [get_property [sta::find_pin "$inst_name/$pin_name"] arrival_max_rise]
        if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) >= 1e20} {
            utl::error FLW 963 "macro clock $inst_name/$pin_name has no arrival after its tap round"
        }
        set miss [expr {$arrival - $target}]
        set tap_name [[[$buffer findITerm A] getNet] getName]
        lassign [$buffer getLocation] x y
        if {abs($miss) < abs([lindex [dict get $macro_best "$inst_name/$pin_name"] 3])} {
            dict set macro_best "$inst_name/$pin_name" [list $tap_name $x $y $miss]
        }
        puts [format "post_cts: macro round %d: %s/%s from %s, %+.1f ps from its aim (best %+.1f)" $round \
                  $inst_name $pin_name $tap_name $miss [lindex [dict get $macro_best "$inst_name/$pin_name"] 3]]
        set entry [list $inst_name $pin_name $net_name $buffer $target [expr {$correction + $miss}] $slope]
        lappend next $entry
        if {abs($miss) > $macro_window} {
            lappend macro_open $entry
        }
    }
    set macro_entries $next
}
foreach entry $macro_entries {
    lassign $entry inst_name pin_name - buffer
    lassign [dict get $macro_best "$inst_name/$pin_name"] tap_name x y miss
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $tap_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s/%s from %s (%+.1f ps from its aim when read)" $inst_name $pin_name $tap_name $miss]
}
global_connect
detailed_placement
estimate_parasitics -placement
remove_idle_clock_buffers
estimate_parasitics -placement
check_macro_clocks $macro_entries

# The macro buffers load taps that gates share, which moves those gates. The
# gate loop runs once more on the gates now off the free registers by more
# than the window, moving their buffers (flow/clock_taps.tcl).
set late [retap_gates $root_names]
if {[llength $late] > 0} {
    puts "post_cts: [llength $late] gates late on their own net after the macro taps: [join $late {, }]"
}
remove_idle_clock_buffers
estimate_parasitics -placement

# The gate and macro buffers hang on taps up to twice gate_reach um away,
# after the leaf pass's repeaters, and their inputs can read over 200 ps
# here. They are repeated now, so that the port balance works on the tree
# that goes on, and the gate loop before routing brings back any gate that
# this moves.
repeat_long_clock_inputs 75
remove_idle_clock_buffers
estimate_parasitics -placement
report_gated_subtrees [dict keys $tap_lists]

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
