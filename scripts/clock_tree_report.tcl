# ----------------------------------------------------------------------------
# clock_tree_report.tcl
# Clock tree cells, insertion delay, skew and slew
# ----------------------------------------------------------------------------

# openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl, with
# ODB, SPEF, CORNER (SS, TT or FF), SDC and OUT (JSON) in the environment.

proc fail {message} {
    puts stderr "clock report: FAIL $message"
    exit 1
}

# Mean, min and max of a list of times, which must not be empty
proc spread {label values} {
    if {![llength $values]} {
        fail "$label: no arrival to measure"
    }
    set sorted [lsort -real $values]
    return [dict create count [llength $values] mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                min [lindex $sorted 0] max [lindex $sorted end]]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
    return [format %.1f $value]
}

proc json_spread {figures} {
    return "{\"count\": [dict get $figures count], \"mean\": [json_number [dict get $figures mean]],\
            \"min\": [json_number [dict get $figures min]], \"max\": [json_number [dict get $figures max]]}"
}

# ---------------------------------------------------------------- inputs

foreach name {ODB SPEF CORNER SDC OUT} {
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

set clocks {}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        lappend clocks $clock
    }
}
if {![llength $clocks]} {
    fail "$::env(SDC) defines no clock on a port"
}

# ---------------------------------------------------------------- tree walk

set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins $pin 1
}

# From the clock's port through buffers, inverters and clock gates to the
# register and macro clock pins. Each register keeps the nearest gate above
# it. Any other cell that a clock net reaches ends the walk on that branch.
proc walk_tree {clock} {
    global block register_pins
    set tree [dict create cells {} nets {} registers {} macros {} gates {}]
    set waiting {}
    foreach port [get_property $clock sources] {
        set terminal [$block findBTerm [get_full_name $port]]
        if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
            fail "[get_full_name $clock]: source [get_full_name $port] is no port with a net"
        }
        set net [get_nets -quiet [[$terminal getNet] getName]]
        lappend waiting [list $net 0 [get_full_name $port] {}]
    }
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net level driver gate
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        dict set tree nets [get_full_name $net] [dict create level $level driver $driver loads $loads]
        foreach pin $loads {
            set instance [get_cells -of_objects $pin]
            set placed   [sta::sta_to_db_inst $instance]
            set name     [get_full_name $instance]
            if {[[$placed getMaster] isBlock]} {
                dict set tree macros $pin [dict create gate $gate net [get_full_name $net]]
                continue
            }
            set cell [get_lib_cells -quiet -of_objects $instance]
            if {$cell eq "NULL" || $cell eq ""} {
                fail "$name ([[$placed getMaster] getName]) on [get_full_name $net] has no timing view"
            }
            # Clock gates are the kit's ICG cells of the prc_clock_gate wrappers
            if {[string match ICG* [get_name $cell]]} {
                set kind gate
                dict set tree gates $name $gate
            } elseif {[dict exists $register_pins $pin]} {
                dict set tree registers $pin [dict create gate $gate net [get_full_name $net]]
                continue
            } elseif {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            } else {
                set kind logic
            }
            dict set tree cells $name [dict create kind $kind level [expr {$level + 1}] instance $instance placed $placed]
            if {$kind eq "logic"} {
                continue
            }
            set below [expr {$kind eq "gate" ? $name : $gate}]
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} {
                    lappend waiting [list $next [expr {$level + 1}] [get_full_name $output] $below]
                }
            }
        }
    }
    return $tree
}

set trees {}
foreach clock $clocks {
    set label [get_full_name $clock]
    if {![get_property $clock is_propagated]} {
        fail "$label is not propagated"
    }
    set tree [walk_tree $clock]
    dict set trees $label $tree
    puts "clock report: $label reaches [dict size [dict get $tree registers]] register and\
          [dict size [dict get $tree macros]] macro clock pins through [dict size [dict get $tree cells]] cells"

    # Every register that the timer clocks by this clock must lie on the walk.
    set missed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $tree registers $pin] && ![dict exists $tree macros $pin]} {
            lappend missed [get_full_name $pin]
        }
    }
    if {[llength $missed]} {
        fail "$label: [llength $missed] register clock pins lie behind cells that the walk does not follow\
              (first [lindex $missed 0])"
    }
    if {![dict size [dict get $tree registers]]} {
        fail "$label reaches no register"
    }
}

# ---------------------------------------------------------------- checks

# A clock net without extracted parasitics would read as an ideal wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
}

# The report escapes brackets in names, which get_full_name does not.
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# Leaf nets: clock nets driven by a buffer, with register clock pins among
# their loads. Before the tree is built the port nets reach the registers
# directly, so no leaf is found.
set leaves {}
dict for {label tree} $trees {
    set bare {}
    set count 0
    dict for {net data} [dict get $tree nets] {
        set driver [dict get $data driver]
        if {[llength [dict get $data loads]] && [dict exists $unannotated [string map {\\ {}} $driver]]} {
            lappend bare $net
        }
        set instance [string range $driver 0 [expr {[string last / $driver] - 1}]]
        if {![dict exists $tree cells $instance] || [dict get $tree cells $instance kind] ne "buffer"} {
            continue
        }
        set sinks {}
        foreach pin [dict get $data loads] {
            if {[dict exists $tree registers $pin]} {
                lappend sinks $pin
            }
        }
        if {[llength $sinks]} {
            dict set leaves $net [dict create clock $label driver $driver registers $sinks]
            incr count
        }
    }
    if {$count == 0} {
        fail "$label: no buffer drives a register, so the clock tree is not built"
    }
    if {[llength $bare]} {
        fail "$label: [llength $bare] clock nets have no parasitics in $::env(SPEF) (first [lindex $bare 0])"
    }
    puts "clock report: $label has [dict size [dict get $tree nets]] clock nets with parasitics and $count leaves"
}

# ---------------------------------------------------------------- arrivals

# Arrival of the rising edge at a clock pin, late unless asked for early
proc arrival {pin {side max}} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "[get_full_name $pin] has no $side clock arrival"
    }
    return $value
}

set arrivals {}
dict for {label tree} $trees {
    dict for {pin data} [dict get $tree registers] {
        dict set arrivals $pin [arrival $pin]
    }
    dict for {pin data} [dict get $tree macros] {
        dict set arrivals $pin [arrival $pin]
    }
}

# ---------------------------------------------------------------- figures

set report {}
set summary_gate {}
set pair_limit 30.0
set all_pairs {}

dict for {label tree} $trees {
    set figures {}

    # Cells by kind. A leaf buffer drives register or macro clock pins, and
    # the cells that drive no clock pin (the tree builder's dummy loads and
    # emptied buffers) count as other.
    set groups [dict create branch {} leaf {} gate {} other {}]
    dict for {name data} [dict get $tree cells] {
        set kind [dict get $data kind]
        if {$kind eq "gate"} {
            set group gate
        } elseif {$kind eq "logic"} {
            set group other
        } else {
            set group other
            set driven 0
            foreach output [get_pins -of_objects [dict get $data instance] -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net in {"" NULL} || ![dict exists $tree nets [get_full_name $net]]} {
                    continue
                }
                foreach pin [dict get $tree nets [get_full_name $net] loads] {
                    incr driven
                    if {[dict exists $tree registers $pin] || [dict exists $tree macros $pin]} {
                        set group leaf
                    }
                }
            }
            if {$group ne "leaf" && $driven} {
                set group branch
            }
        }
        set master [[dict get $data placed] getMaster]
        dict lappend groups $group [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict set figures cells $groups

    # Insertion delay. The SDC anchors the port budgets on the registers' mean
    # midway between early and late arrival, so that mean is given too.
    set times {}
    set midway {}
    dict for {pin data} [dict get $tree registers] {
        lappend times [dict get $arrivals $pin]
        lappend midway [expr {([dict get $arrivals $pin] + [arrival $pin min]) / 2}]
    }
    dict set figures registers [spread "$label registers" $times]
    dict set figures midway [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
    set times {}
    set macro_pins {}
    dict for {pin data} [dict get $tree macros] {
        lappend times [dict get $arrivals $pin]
        lappend macro_pins [list [get_full_name $pin] [dict get $arrivals $pin]]
    }
    if {[llength $times]} {
        dict set figures macros [spread "$label macros" $times]
    }
    dict set figures macro_pins [lsort -index 0 $macro_pins]

    # Gated subtrees, each register under its nearest gate
    set gated {}
    dict for {gate parent} [dict get $tree gates] {
        dict set gated $gate {}
    }
    set free {}
    dict for {pin data} [dict get $tree registers] {
        set gate [dict get $data gate]
        if {$gate eq ""} {
            lappend free [dict get $arrivals $pin]
        } else {
            dict lappend gated $gate [dict get $arrivals $pin]
        }
    }
    set gate_rows {}
    if {[dict size $gated]} {
        set free_figures [spread "$label registers under no clock gate" $free]
        dict set figures free $free_figures
        set worst {}
        dict for {gate times} $gated {
            set macro_count 0
            dict for {pin data} [dict get $tree macros] {
                if {[dict get $data gate] eq $gate} {
                    incr macro_count
                }
            }
            if {![llength $times]} {
                lappend gate_rows [list $gate [dict get $tree gates $gate] 0 $macro_count {} {}]
                continue
            }
            set subtree [spread "$label subtree of $gate" $times]
            set difference [expr {[dict get $subtree mean] - [dict get $free_figures mean]}]
            lappend gate_rows [list $gate [dict get $tree gates $gate] [llength $times] $macro_count $subtree $difference]
            if {![llength $worst] || abs($difference) > abs([lindex $worst 1])} {
                set worst [list $gate $difference]
            }
        }
        if {![llength $worst]} {
            fail "$label: no clock gate drives a register"
        }
        dict set figures worst_gate $worst
        if {![llength $summary_gate] || abs([lindex $worst 1]) > abs([lindex $summary_gate 2])} {
            set summary_gate [list $label {*}$worst]
        }
    }
    dict set figures gates [lsort -index 0 $gate_rows]

    # Neighbouring leaves, paired within one clock only, because the clocks
    # are asynchronous
    set centres {}
    dict for {net data} $leaves {
        if {[dict get $data clock] ne $label} {
            continue
        }
        set xs {}
        set ys {}
        set times {}
        foreach pin [dict get $data registers] {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend times [dict get $arrivals $pin]
        }
        set count [llength $times]
        lappend centres [list $net [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
                             [expr {[tcl::mathop::+ {*}$times] / $count}] $count]
    }
    set pairs {}
    for {set i 0} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] net_a x_a y_a mean_a
        for {set j [expr {$i + 1}]} {$j < [llength $centres]} {incr j} {
            lassign [lindex $centres $j] net_b x_b y_b mean_b
            set distance [expr {hypot($x_a - $x_b, $y_a - $y_b)}]
            if {$distance <= $pair_limit} {
                lappend pairs [list [expr {abs($mean_a - $mean_b)}] $distance $net_a $mean_a $net_b $mean_b $label]
            }
        }
    }
    dict set figures leaves [llength $centres]
    dict set figures pairs [llength $pairs]
    lappend all_pairs {*}$pairs

    # Slew by level, over the load pins of each level's nets
    set levels {}
    dict for {net data} [dict get $tree nets] {
        foreach pin [dict get $data loads] {
            dict lappend levels [dict get $data level] $pin
        }
    }
    set level_rows {}
    foreach level [lsort -integer [dict keys $levels]] {
        set worst_pin {}
        set worst_slew -1
        set above_100 0
        set above_60 0
        foreach pin [dict get $levels $level] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
                fail "[get_full_name $pin] has no slew"
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            incr above_100 [expr {$slew > 100}]
            incr above_60  [expr {$slew > 60}]
        }
        set nets 0
        dict for {net data} [dict get $tree nets] {
            incr nets [expr {[dict get $data level] == $level && [llength [dict get $data loads]]}]
        }
        lappend level_rows [list $level $nets [llength [dict get $levels $level]] $worst_slew $worst_pin $above_100 $above_60]
    }
    dict set figures levels $level_rows

    dict set report $label $figures
}

if {![llength $all_pairs]} {
    fail "no two leaves of one clock have their registers' centroids within $pair_limit um"
}
set all_pairs [lsort -real -decreasing -index 0 $all_pairs]
if {![llength $summary_gate]} {
    fail "no clock gate found on any clock"
}

# ---------------------------------------------------------------- table

puts ""
puts "Clock tree of [file tail $::env(ODB)] at $corner ($::env(SPEF))"

puts ""
puts "Cells in the clock network (area in um2)"
puts [format "  %-8s  %-24s %6s %9s" clock kind count area]
set names [dict create branch "root and branch buffers" leaf "leaf buffers" gate "clock gates" other "other (no load)"]
set totals {}
dict for {label figures} $report {
    foreach group {branch leaf gate other} {
        set areas [dict get $figures cells $group]
        set area [tcl::mathop::+ 0 {*}$areas]
        puts [format "  %-8s  %-24s %6d %9.2f" $label [dict get $names $group] [llength $areas] $area]
        dict lappend totals $group {*}$areas
    }
}
foreach group {branch leaf gate other} {
    set areas [expr {[dict exists $totals $group] ? [dict get $totals $group] : {}}]
    puts [format "  %-8s  %-24s %6d %9.2f" all [dict get $names $group] [llength $areas] [tcl::mathop::+ 0 {*}$areas]]
}

puts ""
puts "Insertion delay, rising edge, late (ps)"
puts [format "  %-8s  %-9s %6s %8s %8s %8s" clock sinks count mean min max]
dict for {label figures} $report {
    foreach {kind key} {registers registers macros macros} {
        if {[dict exists $figures $key]} {
            set row [dict get $figures $key]
            puts [format "  %-8s  %-9s %6d %8.1f %8.1f %8.1f" $label $kind \
                      [dict get $row count] [dict get $row mean] [dict get $row min] [dict get $row max]]
        }
    }
    puts [format "  %-8s  register mean midway between early and late: %.1f ps" $label [dict get $figures midway]]
    if {[dict exists $figures macros]} {
        puts [format "  %-8s  macro pins, estimates from the macros' typical-only views:" $label]
    }
    foreach row [dict get $figures macro_pins] {
        puts [format "  %-8s    %-50s %8.1f" $label {*}$row]
    }
}

puts ""
puts "Gated subtrees, each register under its nearest clock gate (ps)"
puts [format "  %-8s  %-42s %9s %6s %8s %8s %8s %8s" clock gate registers macros mean min max "to free"]
dict for {label figures} $report {
    if {[dict exists $figures free]} {
        set row [dict get $figures free]
        puts [format "  %-8s  %-42s %9d %6s %8.1f %8.1f %8.1f %8s" $label "(no gate)" \
                  [dict get $row count] - [dict get $row mean] [dict get $row min] [dict get $row max] -]
    }
    foreach row [dict get $figures gates] {
        lassign $row gate parent count macros subtree difference
        if {![llength $subtree]} {
            puts [format "  %-8s  %-42s %9d %6d %8s %8s %8s %8s" $label $gate $count $macros - - - -]
            continue
        }
        puts [format "  %-8s  %-42s %9d %6d %8.1f %8.1f %8.1f %+8.1f" $label $gate $count $macros \
                  [dict get $subtree mean] [dict get $subtree min] [dict get $subtree max] $difference]
    }
}
lassign $summary_gate gate_clock gate_name gate_difference
puts [format "  largest |subtree mean - free mean|: %.1f ps (%s, %s)" [expr {abs($gate_difference)}] $gate_name $gate_clock]

puts ""
puts "Neighbouring leaves, register centroids within $pair_limit um (ps)"
dict for {label figures} $report {
    puts [format "  %-8s  %d leaves, %d pairs" $label [dict get $figures leaves] [dict get $figures pairs]]
}
puts [format "  %-8s  %10s %8s  %-44s %6s  %-44s %6s" clock difference "apart um" leaf mean leaf mean]
foreach pair [lrange $all_pairs 0 4] {
    lassign $pair difference distance net_a mean_a net_b mean_b label
    puts [format "  %-8s  %10.1f %8.1f  %-44s %6.1f  %-44s %6.1f" $label $difference $distance $net_a $mean_a $net_b $mean_b]
}
puts [format "  worst difference: %.1f ps of %d pairs" [lindex $all_pairs 0 0] [llength $all_pairs]]

puts ""
puts "Clock slew by tree level, over the load pins of each level's nets (ps)"
puts [format "  %-8s  %5s %5s %5s %8s  %-52s %6s %6s" clock level nets pins worst pin ">100" ">60"]
dict for {label figures} $report {
    foreach row [dict get $figures levels] {
        puts [format "  %-8s  %5d %5d %5d %8.1f  %-52s %6d %6d" $label {*}$row]
    }
}

# ---------------------------------------------------------------- JSON

set clock_items {}
dict for {label figures} $report {
    set cells {}
    foreach group {branch leaf gate other} {
        set areas [dict get $figures cells $group]
        lappend cells "\"$group\": {\"count\": [llength $areas], \"area_um2\": [format %.3f [tcl::mathop::+ 0 {*}$areas]]}"
    }
    set macro_pins [lmap row [dict get $figures macro_pins] {
        format "{\"pin\": %s, \"arrival_ps\": %s}" [json_string [lindex $row 0]] [json_number [lindex $row 1]]
    }]
    set gates [lmap row [dict get $figures gates] {
        lassign $row gate parent count macros subtree difference
        set text "{\"instance\": [json_string $gate], \"parent\": [json_string $parent],\
                   \"registers\": $count, \"macro_pins\": $macros"
        if {[llength $subtree]} {
            append text ", \"arrival_ps\": [json_spread $subtree], \"to_free_ps\": [json_number $difference]"
        }
        append text "}"
    }]
    set levels [lmap row [dict get $figures levels] {
        lassign $row level nets pins slew pin above_100 above_60
        format "{\"level\": %d, \"nets\": %d, \"pins\": %d, \"worst_slew_ps\": %s, \"worst_pin\": %s,\
                 \"above_100ps\": %d, \"above_60ps\": %d}" $level $nets $pins [json_number $slew] [json_string $pin] \
            $above_100 $above_60
    }]
    set text "[json_string $label]: {\n    \"cells\": {[join $cells {, }]},\n"
    append text "    \"register_arrival_ps\": [json_spread [dict get $figures registers]],\n"
    append text "    \"register_arrival_midway_mean_ps\": [json_number [dict get $figures midway]],\n"
    if {[dict exists $figures macros]} {
        append text "    \"macro_arrival_ps\": [json_spread [dict get $figures macros]], \"macro_arrival_estimate\": true,\n"
    }
    append text "    \"macro_pins\": \[[join $macro_pins {, }]\],\n"
    if {[dict exists $figures free]} {
        append text "    \"free_arrival_ps\": [json_spread [dict get $figures free]],\n"
        lassign [dict get $figures worst_gate] gate difference
        append text "    \"worst_gate\": {\"instance\": [json_string $gate], \"to_free_ps\": [json_number $difference]},\n"
    }
    append text "    \"gates\": \[\n      [join $gates ",\n      "]\n    \],\n"
    append text "    \"leaves\": [dict get $figures leaves], \"leaf_pairs\": [dict get $figures pairs],\n"
    append text "    \"levels\": \[\n      [join $levels ",\n      "]\n    \]\n  }"
    lappend clock_items $text
}
set worst_pairs [lmap pair [lrange $all_pairs 0 4] {
    lassign $pair difference distance net_a mean_a net_b mean_b label
    format "{\"clock\": %s, \"difference_ps\": %s, \"distance_um\": %s, \"leaf_a\": %s, \"mean_a_ps\": %s,\
             \"leaf_b\": %s, \"mean_b_ps\": %s}" [json_string $label] [json_number $difference] [json_number $distance] \
        [json_string $net_a] [json_number $mean_a] [json_string $net_b] [json_number $mean_b]
}]

file mkdir [file dirname [file normalize $::env(OUT)]]
set json [open $::env(OUT) w]
puts $json "{"
puts $json "  \"corner\": [json_string $corner], \"odb\": [json_string $::env(ODB)],"
puts $json "  \"spef\": [json_string $::env(SPEF)], \"sdc\": [json_string $::env(SDC)],"
puts $json "  \"leaf_pair_distance_um\": [json_number $pair_limit], \"leaf_pairs\": [llength $all_pairs],"
puts $json "  \"worst_leaf_pair_difference_ps\": [json_number [lindex $all_pairs 0 0]],"
puts $json "  \"worst_leaf_pairs\": \[\n    [join $worst_pairs ",\n    "]\n  \],"
puts $json "  \"worst_gate_to_free_ps\": {\"clock\": [json_string $gate_clock], \"instance\": [json_string $gate_name],\
               \"difference_ps\": [json_number $gate_difference]},"
puts $json "  \"clocks\": {\n  [join $clock_items ",\n  "]\n  }"
puts $json "}"
close $json
puts ""
puts "clock report: figures written to $::env(OUT)"
