# ----------------------------------------------------------------------------
# launch_flops.tcl
# Launch flops of buffered fan-out trees sized up
# ----------------------------------------------------------------------------

# A scan flop (SDFHx1) whose output feeds a buffer tree of many loads on a
# near-critical path is slow at its own output: on run tree-3 the bank select
# u_weight_mem/select_stage3[3] took 111 ps from clock to QN at 115 ps of
# slew into the three buffers of its 193-load tree. Such flops are sized to
# SDFHx4 once the tree is built, ahead of the timing repair.

proc tree_loads {net depth} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$depth < 6 && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                incr count [tree_loads [$out getNet] [expr {$depth + 1}]]
            }
        } else {
            incr count
        }
    }
    return $count
}

# size_launch_flops SLACK_PS LOADS MASTER: every SDFHx1 whose QN has a setup
# slack under SLACK_PS and feeds at least LOADS loads through buffers is
# listed first, on one timing of the placed tree, and the list is then
# replaced with MASTER (a drive strength of the same scan flop, so the scan
# chain and its order stay as stitched). Timing each flop after the previous
# swap took 13 minutes longer on trial launch-1 and changes no choice that
# matters: a swap only raises the slack of the flop's own fan-out.
proc size_launch_flops {slack_limit load_limit master_name} {
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
        if {$slack eq "INF" || $slack > $slack_limit} {
            continue
        }
        set loads [tree_loads [$output getNet] 0]
        if {$loads < $load_limit} {
            continue
        }
        lappend chosen [list [$inst getName] $slack $loads]
    }
    foreach entry $chosen {
        lassign $entry name slack loads
        replace_cell $name $master_name
        puts [format "launch_flops: %s (QN slack %.1f ps, %d loads) to %s" $name $slack $loads $master_name]
    }
    puts "launch_flops: [llength $chosen] flops sized up"
}
