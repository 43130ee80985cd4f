# ----------------------------------------------------------------------------
# eco.tcl
# Scan input buffers, slew and hold repair on the routed block
# ----------------------------------------------------------------------------

# Run through the flow's environment (make eco): reads 6_1_fill.odb of the ECO
# variant, which starts as a copy of the routed variant, and writes it back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
source $::env(PRECODER_SDC)

# The routed variant's SDC still holds the scan_in hold false path that the
# project SDC has since dropped.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair works on the routed parasitics. New nets read none and count as short.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells as routed, to find what the ECO moves or adds
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- scan input buffers

# Each scan input gets a buffer beside its pin, so that no port drives logic
# directly and hold repair has a cell to work behind.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set index [regsub -all {\D} [$bterm getName] ""]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
    foreach iterm [$net getITerms] {
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {$pin_x + round(2.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
}
global_connect

# ---------------------------------------------------------------- repair

repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- reroute

# Nets of every new, moved or resized cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to reroute"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set marker [open $::env(RESULTS_DIR)/7_eco.done w]
puts $marker "[dict size $touched] nets rerouted"
close $marker
