# ----------------------------------------------------------------------------
# clock_slew.tcl
# Every clock-path pin against the constraints' clock-path transition limit
# ----------------------------------------------------------------------------

# openroad -exit -no_splash -threads 1 scripts/clock_slew.tcl, with ODB, SPEF,
# CORNER (SS, TT or FF) and SDC (one mode's constraints) in the environment.
#
# The constraints hold every clock path to the transition that their
# 'set_max_transition -clock_path' line gives. From each clock's port, every
# pin of every clock net down to the register and macro clock pins (through
# buffers, inverters and clock gates) is read against it; a pin over the
# limit, a pin without a slew, a missing limit or an empty tree fails.

proc fail {message} {
    puts "clock-slew: FAIL $message"
    exit 1
}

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

# The limit as the constraints state it, in their unit (ps)
set limit ""
set sdc_file [open $::env(SDC)]
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value]} {
        if {$limit ne ""} {
            fail "$::env(SDC) sets the clock-path transition limit twice"
        }
        set limit $value
    }
}
close $sdc_file
if {$limit eq ""} {
    fail "$::env(SDC) sets no clock-path transition limit"
}

set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
set releases [dict create AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz]
suppress_message STA 1212
foreach threshold {LVT RVT SLVT} {
    dict for {family release} $releases {
        set library $library_dir/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$release
        if {![file readable $library]} {
            fail "$library does not exist"
        }
        read_liberty $library
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    if {![file readable $library_dir/$macro.lib]} {
        fail "$library_dir/$macro.lib does not exist"
    }
    read_liberty $library_dir/$macro.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[catch {exec grep -m 1 {^\*DIVIDER} $::env(SPEF)} line] || [llength $line] != 2} {
    fail "$::env(SPEF) has no *DIVIDER line"
}
sta::set_path_divider [lindex $line 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(SDC)
set_cmd_units -time ps

set clocks {}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        lappend clocks $clock
    }
}
if {![llength $clocks]} {
    fail "$::env(SDC) defines no clock on a port"
}

# ---------------------------------------------------------------- walk

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

set checked 0
set over {}
set worst -1
set worst_pin ""
foreach clock $clocks {
    set label [get_full_name $clock]
    set waiting {}
    set seen [dict create]
    foreach port [get_property $clock sources] {
        set terminal [$block findBTerm [get_full_name $port]]
        if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
            fail "$label: source [get_full_name $port] is no port with a net"
        }
        lappend waiting [get_nets [[$terminal getNet] getName]]
    }
    set pins 0
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
                fail "[get_full_name $pin] on $name has no slew"
            }
            incr pins
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
                lappend over [list $slew [get_full_name $pin] $label]
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set instance [get_cells -of_objects $pin]
            if {[[sta::sta_to_db_inst $instance] getMaster] eq "NULL" \
                    || [[[sta::sta_to_db_inst $instance] getMaster] isBlock] \
                    || [dict exists $register_pins [get_full_name $pin]]} {
                continue
            }
            set cell [get_lib_cells -quiet -of_objects $instance]
            if {$cell eq "" || $cell eq "NULL"} {
                fail "[get_full_name $instance] on $name has no timing view"
            }
            if {![string match ICG* [get_name $cell]] && ![get_property $cell is_buffer] \
                    && ![get_property $cell is_inverter]} {
                continue
            }
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} {
                    lappend waiting $next
                }
            }
        }
    }
    if {$pins == 0} {
        fail "$label: no clock pin read"
    }
    puts [format "clock-slew: %s at %s, %d clock-path pins read" $label $corner $pins]
    incr checked $pins
}

set mode [file rootname [file tail $::env(SDC)]]
foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $row slew pin label
    puts [format "clock-slew:   %7.1f ps  %s (%s)" $slew $pin $label]
}
if {[llength $over]} {
    puts [format "clock-slew: FAIL %s %s: %d of %d clock-path pins over %s ps, worst %.1f ps at %s" \
              $mode $corner [llength $over] $checked $limit $worst $worst_pin]
    exit 1
}
puts [format "clock-slew: PASS %s %s: %d clock-path pins within %s ps, worst %.1f ps at %s" \
          $mode $corner $checked $limit $worst $worst_pin]
