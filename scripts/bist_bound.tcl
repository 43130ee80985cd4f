# ----------------------------------------------------------------------------
# bist_bound.tcl
# BIST capture write data bound into cal_clk
# ----------------------------------------------------------------------------

# Run through the flow's environment (make bist-bound). The agent on cal_clk
# takes the write address and data in the first cycle that shows the new
# request, which toggles one core cycle after them, so every path from those
# registers into cal_clk must be held to half a core period or less.

# The database is read without the flow's own SDC, so that BOUND_SDC alone
# sets the exceptions.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BOUND_SDC)

set bound   [expr {$core_period / 2.0}]
set sources [get_cells -quiet {u_bist/write_addr* u_bist/write_data*}]
set failed  0

if {[llength $sources] != 8} {
    puts "FAIL  BIST write registers: [llength $sources] found, 8 expected"
    exit 1
}

foreach cell $sources {
    set name [get_full_name $cell]
    set ends [find_timing_paths -from $cell -to [get_clocks cal_clk] -path_delay max \
                  -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        puts "FAIL  $name: no path into cal_clk"
        incr failed
        continue
    }
    foreach end $ends {
        set endpoint [get_full_name [[$end vertex] pin]]
        set required [sta::time_sta_ui [$end data_required_time]]
        if {![$end is_path_delay] || $required > $bound + 0.01} {
            puts [format "FAIL  %s -> %s: required %.1f ps, bound %.1f ps (path delay exception: %s)" \
                      $name $endpoint $required $bound [$end is_path_delay]]
            incr failed
        } else {
            puts [format "PASS  %s -> %s: required %.1f ps" $name $endpoint $required]
        }
    }
}

if {$failed} {
    puts "bist-bound: $failed paths over half a core period"
    exit 1
}
puts "bist-bound: every path within [format %.1f $bound] ps"
exit 0
