# ----------------------------------------------------------------------------
# check_constraints.tcl
# Fail on unmatched SDC names and unconstrained endpoints
# ----------------------------------------------------------------------------

# Each query of the SDC must find something, so the SDC is read again with the
# queries wrapped. A name that matches nothing stops the flow.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::sdc_misses {}

foreach query $sdc_queries {
    rename $query sdc_checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_checked_QUERY -quiet {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::sdc_misses "QUERY $args"
        }
        return $found
    }]
}

set sdc_result [catch {source $::env(PRECODER_SDC)} sdc_message]

foreach query $sdc_queries {
    rename $query {}
    rename sdc_checked_$query $query
}

if {$sdc_result} {
    utl::error FLW 920 "reading $::env(PRECODER_SDC) failed: $sdc_message"
}
foreach miss $::sdc_misses {
    utl::warn FLW 921 "SDC query matches nothing: $miss"
}
if {[llength $::sdc_misses]} {
    utl::error FLW 922 "[llength $::sdc_misses] SDC queries match nothing"
}

# unconstrained endpoints and unclocked registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
          -loops -generated_clocks]} {
    utl::error FLW 923 "check_setup is not clean"
}
