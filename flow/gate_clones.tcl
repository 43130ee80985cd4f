# ----------------------------------------------------------------------------
# gate_clones.tcl
# Clones of a clock gate that clocks a whole unit, one to each register group
# ----------------------------------------------------------------------------

# The tree builder grows each gate's subtree from the gate and balances the
# registers of every subtree against each other with delay buffers. On run
# route-8, u_rls/u_pipe_gate clocked 2,357 registers spread over the RLS unit
# (183 um of mean sink wire, 6 buffer levels below the gate), the deepest
# subtree of core_clk, and the rest of the tree was padded to it: six BUFx24
# delay buffers ahead of the register root, about 175 ps at SS (review row
# C10). A gate with more than MIN_REGISTERS registers is split here, before
# the gates are placed at their registers and before the tree and the scan
# stitch: its registers are cut by location into groups of at most
# GROUP_SIZE (halves along the longer side, repeated), and each group but the
# first gets a clone of the gate with the same clock, enable and scan enable
# inputs, which the gate placement then puts at that group's centre.
#
# Only a gate whose enable comes from registers through a few gates is split
# (review row M2): each clone adds an enable pin to that cone. The enable's
# driver must not be a port's cone; GATE_CLONE_SKIP names gates left whole.

proc gate_register_iterms {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Cut a list of {x y iterm} entries into groups of at most SIZE, halving
# along the longer side each time; ties are taken in name order, so that the
# result does not depend on memory order.
proc split_by_location {entries size} {
    if {[llength $entries] <= $size} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -command [list compare_entries $axis] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_location [lrange $sorted $half end] $size]]
}

proc compare_entries {axis a b} {
    set delta [expr {[lindex $a $axis] - [lindex $b $axis]}]
    if {$delta != 0} {
        return [expr {$delta < 0 ? -1 : 1}]
    }
    return [string compare [lindex $a 3] [lindex $b 3]]
}

proc clone_clock_gates {min_registers group_size} {
    set block [ord::get_db_block]
    set skip {}
    if {[info exists ::env(GATE_CLONE_SKIP)]} {
        set skip $::env(GATE_CLONE_SKIP)
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
    set made 0
    foreach gate $gates {
        set name [$gate getName]
        set sinks [gate_register_iterms $gate]
        if {[llength $sinks] <= $min_registers} {
            continue
        }
        if {$name in $skip} {
            puts "gate_clones: $name ([llength $sinks] registers) left whole (GATE_CLONE_SKIP)"
            continue
        }
        set entries {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend entries [list $x $y $iterm [[$iterm getInst] getName]]
        }
        set groups [split_by_location $entries $group_size]
        set gclk_net [[$gate findITerm GCLK] getNet]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone$index"]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$clone findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$gclk_net getName]_clone$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
            }
            lassign [$gate getLocation] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr made
        }
        puts [format "gate_clones: %s: %d registers in %d groups (%s registers), %d clones" $name \
                  [llength $sinks] [llength $groups] [join [lmap group $groups {llength $group}] /] \
                  [expr {[llength $groups] - 1}]]
    }
    puts "gate_clones: $made clock gate clones made"
}
