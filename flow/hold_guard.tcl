# ----------------------------------------------------------------------------
# hold_guard.tcl
# Hold repair that leaves the adders' carry nets alone
# ----------------------------------------------------------------------------

# The kit's half and full adders (HAxp5, FAx1) have a timing arc from their
# CON output to their SN output. Hold repair takes each timing fanout of a
# path's driver for a load of the driver's net, so on a CON net it can take SN
# for a load, and then stops with ODB-1200 (InsertBufferBeforeLoads: "Load pin
# .../SN is not connected to net ..."). The fault is known upstream (OpenROAD
# issue "repair_timing hold repair crashes with ODB-1200 InsertBufferBeforeLoads
# due to stale load pin / net mismatch"). Hold repair here runs with every
# adder's CON net marked do-not-touch, so that it delays such a path at another
# of its drivers; the marks are taken off again when it ends, and setup repair
# sees the nets as before.
#
# Sourcing this file also wraps the flow's repair_timing_helper: a call for
# setup and hold runs setup repair, then hold repair under the guard. Where a
# stage sets ::setup_repair_margin (ps), its setup repair works to that margin
# while its hold repair still spends setup slack down to the flow's
# SETUP_SLACK_MARGIN.

proc ::hold_guard_set {} {
    set guarded {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match HAxp5_ASAP7_75t_* $master] && ![string match FAx1_ASAP7_75t_* $master]} {
            continue
        }
        set iterm [$inst findITerm CON]
        if {$iterm eq "NULL"} {
            error "hold guard: $master has no CON pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        lappend guarded $net
    }
    puts "hold guard: [llength $guarded] adder carry nets kept from hold repair"
    return $guarded
}

proc ::hold_guard_clear {guarded} {
    foreach net $guarded {
        $net setDoNotTouch 0
    }
}

# Runs a hold repair command with the guard in place; the guard comes off
# whether the command ends or fails.
proc ::guarded_hold_repair {args} {
    set guarded [::hold_guard_set]
    set status [catch {uplevel 1 $args} result options]
    ::hold_guard_clear $guarded
    return -options $options $result
}

if {[info commands ::orfs_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
}

if {[info commands ::orfs_repair_timing_helper] ne ""} {
    proc ::repair_timing_helper {args} {
        if {"-setup" in $args} {
            return [::orfs_repair_timing_helper {*}$args]
        }
        if {"-hold" ni $args} {
            set saved $::env(SETUP_SLACK_MARGIN)
            if {[info exists ::setup_repair_margin]} {
                set ::env(SETUP_SLACK_MARGIN) $::setup_repair_margin
            }
            set status [catch {::orfs_repair_timing_helper -setup {*}$args} result options]
            set ::env(SETUP_SLACK_MARGIN) $saved
            if {$status} {
                return -options $options $result
            }
        }
        set rest [lsearch -all -inline -not -exact $args -hold]
        ::guarded_hold_repair ::orfs_repair_timing_helper -hold {*}$rest
    }
}
