# ----------------------------------------------------------------------------
# clock_gates.tcl
# Clock gates placed at their registers before the tree
# ----------------------------------------------------------------------------

# Global placement leaves each gate near its enable logic, up to 140 um from
# the registers that it clocks. The gate's subtree starts at the gate, so the
# gate goes to the centre of its registers and the tree builder grows the
# subtree from there. The RTL's ICGx1 drives the subtree's root wire at 120 to
# 160 ps of slew at SS in trial trees, so the gate takes an ICGx4 of the same
# threshold voltage.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    set moved 0
    set total 0.0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} {
            continue
        }
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
            $inst swapMaster $strong
        }
        set master [$inst getMaster]
        set x [expr {$sum_x / $count - [$master getWidth] / 2}]
        set y [expr {$sum_y / $count}]
        lassign [$inst getLocation] old_x old_y
        set total [expr {$total + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    detailed_placement
    puts [format "clock_gates: %d clock gates moved to their registers' centre, %.0f um in all" $moved $total]
}
