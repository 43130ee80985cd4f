# ----------------------------------------------------------------------------
# eco_route.tcl
# Detailed routing of the ECO's edits, one attempt a session
# ----------------------------------------------------------------------------

# Run through the flow's environment (make eco-run). Every attempt reads
# 7_eco_edit.odb, the database that flow/eco.tcl left after its edits and the
# incremental global route, so that no attempt starts from what a stopped
# router left behind.
#
# The router can lose the access points of a pin that the ECO did not touch
# and stop with DRT-1231. This script then writes the pin's instance into
# ECO_CLEAR_FILE and exits with status 3. The next attempt destroys the wires
# of every net on a cell within 2 um of each instance listed there, as well as
# the edits' own nets, and routes them again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_edit.odb 6_1_fill.sdc
set ::clock_tree_built 1
source $::env(PRECODER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(2.0 * $dbu)}]
set clear_file $::env(ECO_CLEAR_FILE)
set attempt $::env(ECO_ATTEMPT)

set listed {}
if {[file exists $clear_file]} {
    set handle [open $clear_file]
    set listed [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
}

if {[llength $listed] > 0} {
    global_route -start_incremental
    set cleared [dict create]
    foreach name $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_route: no instance $name in 7_eco_edit.odb"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
                || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    dict set cleared [$net getName] 1
                }
            }
        }
    }
    global_route -end_incremental
    puts "eco_route: attempt $attempt, wires of [dict size $cleared] nets destroyed around\
          [llength $listed] instances where an earlier attempt stopped"
} else {
    puts "eco_route: attempt $attempt, the edits' nets only"
}

# The flow's own router settings (flow/config.mk and the platform's)
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt]

if {[catch {detailed_route {*}$route_args} message]} {
    set log [open $::env(LOG_DIR)/$::env(ECO_LOG_STEM).log]
    set text [read $log]
    close $log
    set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {[llength $found] == 0} {
        puts "eco_route: detailed_route failed: $message"
        exit 1
    }
    set handle [open $clear_file a]
    foreach {-> inst_name pin_name} $found {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst_name [string map {\\ {}} $inst_name]
        }
        puts $handle $inst_name
        puts "eco_route: attempt $attempt stopped at $inst_name/$pin_name (DRT-1231)"
    }
    close $handle
    exit 3
}

# ---------------------------------------------------------------- fill and write

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# No timing here: the wires are new and not yet extracted, and placement
# estimates on a routed layout mean nothing. The final report extracts them.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set handle [open $::env(RESULTS_DIR)/7_eco_edit.txt]
set summary [string trim [read $handle]]
close $handle
set marker [open $::env(RESULTS_DIR)/7_eco.done w]
puts $marker "$summary; routed at attempt $attempt"
close $marker
