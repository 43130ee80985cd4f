# ----------------------------------------------------------------------------
# place_report.tcl
# Timing, Vt share, units and congestion of a placement
# ----------------------------------------------------------------------------

# Run as: openroad -exit place_report.tcl, with PLACED_ODB, PRECODER_SDC and
# REPORT_DIR set.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PRECODER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- timing

set timing [open $::env(REPORT_DIR)/timing.txt w]
puts $timing "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $timing "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORT_DIR)/worst_paths.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    >> $::env(REPORT_DIR)/timing.txt

# ---------------------------------------------------------------- units and Vt

set block [ord::get_db_block]
set units {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    set name [$inst getName]
    regsub {^\\} $name {} name
    if {[regexp {^([^/.]+?)(\\?\[\d+\\?\])?[/.]} $name -> unit]} {
    } else {
        set unit (top)
    }
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    dict incr units "$unit cells"
    dict incr units "$unit $vt"
}
set out [open $::env(REPORT_DIR)/units.txt w]
puts $out [format "%-22s %8s %7s %7s %7s" unit cells RVT LVT SLVT]
set all_cells 0
set all_slvt 0
foreach key [lsort [dict keys $units "* cells"]] {
    set unit [lindex $key 0]
    set cells [dict get $units $key]
    set counts {}
    foreach vt {R L SL} {
        lappend counts [expr {[dict exists $units "$unit $vt"] ? [dict get $units "$unit $vt"] : 0}]
    }
    incr all_cells $cells
    incr all_slvt [lindex $counts 2]
    puts $out [format "%-22s %8d %6.1f%% %6.1f%% %6.1f%%" $unit $cells \
        {*}[lmap count $counts {expr {100.0 * $count / $cells}}]]
}
puts $out [format "%-22s %8d %23s %6.1f%%" total $all_cells "" [expr {100.0 * $all_slvt / $all_cells}]]
close $out
