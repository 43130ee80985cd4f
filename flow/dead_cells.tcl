# ----------------------------------------------------------------------------
# dead_cells.tcl
# Buffers and inverters that drive nothing
# ----------------------------------------------------------------------------

# Route-4's signed-off database held 130 buffers whose output reached no pin:
# 107 from placement repair (place*), 15 from wire repair (wire*), and 8 clock
# leaf buffers that the port-register balance emptied (clkleaf_split_*,
# clkleaf_port_*). The scan stitch (flow/scan_stitch.tcl) removes the
# data-path ones that it leaves, and the ECO stage any found later. Cells on a clock net stay: their input loads the
# tree as it was balanced and signed off, like the tree builder's own dummy
# loads (clkload*), which are dead by design.
#
# remove_dead_buffers: removes every buffer and inverter that is not on a
# clock net and whose output net has no input pin and no port, again until
# none is left, since a buffer that fed only a dead one dies with it. Returns
# {count input_net_names}: the nets that fed the removed cells and still
# exist, whose wires lead to pins that are gone and must be routed again.
proc remove_dead_buffers {} {
    set block [ord::get_db_block]
    set count 0
    set inputs {}
    set by_prefix [dict create]
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output ""
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                          && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$output eq "" || $clock} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0} {
                    continue
                }
                set sinks 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr sinks
                    }
                }
                if {$sinks > 0} {
                    continue
                }
            }
            lappend dead $inst
        }
        if {[llength $dead] == 0} {
            break
        }
        foreach inst $dead {
            set prefix other
            regexp {^([a-z_]+)} [$inst getName] -> prefix
            dict incr by_prefix $prefix
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs [$net getName]
                }
                $iterm disconnect
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr count
        }
    }
    set kept {}
    foreach name [lsort -unique $inputs] {
        if {[$block findNet $name] ne "NULL"} {
            lappend kept $name
        }
    }
    puts "dead_cells: $count buffers and inverters that drove nothing removed, by name prefix: $by_prefix;\
          [llength $kept] nets that fed them to route again"
    return [list $count $kept]
}
