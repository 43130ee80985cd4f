# ----------------------------------------------------------------------------
# input_hold.tcl
# Worst hold slack of each input interface
# ----------------------------------------------------------------------------

# openroad -exit -no_splash -threads 1 scripts/input_hold.tcl, with ODB,
# SPEF, CORNER (SS, TT or FF) and SDC in the environment. Prints one line an
# interface: its worst hold slack in ps, and the input port and endpoint of
# that path.

proc fail {message} {
    puts stderr "input hold: FAIL $message"
    exit 1
}

# ---------------------------------------------------------------- inputs

foreach name {ODB SPEF CORNER SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) does not exist"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    fail "CORNER $corner is none of SS, TT and FF"
}

set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM

# Each family's release as the platform's own library lists name it. The kit
# also holds a later SIMPLE RVT FF release, which the flow does not read.
set releases [dict create AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz]
set libraries {}
foreach threshold {LVT RVT SLVT} {
    dict for {family release} $releases {
        set library $library_dir/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$release
        if {![file readable $library]} {
            fail "$library does not exist"
        }
        lappend libraries $library
    }
}

# The macros have a typical view only, which serves every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    if {![file readable $library_dir/$macro.lib]} {
        fail "$library_dir/$macro.lib does not exist"
    }
    lappend libraries $library_dir/$macro.lib
}

# ---------------------------------------------------------------- design

# The kit's SIMPLE libraries put timing groups on output ports, which the
# reader warns about and skips.
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The parasitics come ahead of the SDC, because the SDC's port budgets read
# the registers' mean clock arrival. The extraction writes its own divider.
if {[catch {exec grep -m 1 {^\*DIVIDER} $::env(SPEF)} line] || [llength $line] != 2} {
    fail "$::env(SPEF) has no *DIVIDER line"
}
set divider [lindex $line 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
source $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps

# ---------------------------------------------------------------- interfaces

set interfaces [list \
    "layer stream"   {layer_tdata[*] layer_tuser layer_tlast layer_tvalid} \
    "weight stream"  {weight_tdata[*] weight_tlast weight_tvalid} \
    "capture stream" {capture_tdata[*] capture_tlast capture_tvalid} \
    "antenna_tready" {antenna_tready} \
    "scan_in"        {scan_in[*]}]

foreach {name patterns} $interfaces {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        fail "$name: no port matches $patterns"
    }
    set ends [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "$name: no hold path from its inputs"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set pins  [[$worst path] pins]
    puts [format "input hold %s %-16s %7.1f ps  %s to %s" $corner $name [sta::time_sta_ui [$worst slack]] \
              [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
