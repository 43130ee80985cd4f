# ----------------------------------------------------------------------------
# hold_cells.tcl
# Hold repair cells of a database, counted by cause
# ----------------------------------------------------------------------------

# Run with ODB (the database, only read) and OUT (the JSON to write) set.
# A failure prints a line that starts with "hold_cells:", exits non-zero and
# leaves no JSON behind.

proc fail {message} {
    puts stderr "hold_cells: $message"
    exit 1
}

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file $::env(ODB)
set out_file $::env(OUT)
file delete -force $out_file
if {![file isfile $odb_file] || ![file readable $odb_file]} {
    fail "$odb_file: no such file"
}
if {[catch {read_db $odb_file} message]} {
    fail "$odb_file: not read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file: no block"
}

# ---------------------------------------------------------------- cell kinds

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The flops have a QN output only, so the netlist puts inverters on many
# register-to-register nets. The walks pass them like buffers.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Macro pins by function, without the bus index
proc macro_pin_class {pin} {
    set base [regsub {\[.*$} $pin {}]
    switch -- $base {
        wd_in - wdata_in { return "write data" }
        addr_in          { return "address" }
        waddr_in         { return "write address" }
        raddr_in         { return "read address" }
        we_in - wen_in   { return "write enable" }
        ce_in            { return "chip enable" }
        ren_in           { return "read enable" }
        wmask_in         { return "write mask" }
        default          { return $base }
    }
}

proc endpoint_pin_class {inst pin} {
    set master [[$inst getMaster] getName]
    set base [regsub {\[.*$} $pin {}]
    if {[regexp {^SDF} $master]} {
        return "flop $base"
    }
    if {[regexp {^ICG} $master]} {
        return "clock gate $base"
    }
    return "logic [regsub {x[0-9p]+_ASAP7.*$} $master {}] $base"
}

# ---------------------------------------------------------------- walks

# Back through repeaters to the pin that launches the chain: a port, a flop,
# or some other driver. Returns {kind name leaf_net}.
proc launch_of {inst} {
    set net [input_net $inst]
    for {set hop 0} {$hop < 256} {incr hop} {
        if {$net eq "NULL"} {
            return {undriven "" ""}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [regsub {\[.*$} [$bterm getName] {}] ""]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {undriven "" ""}
        }
        if {[is_repeater $driver]} {
            set net [input_net $driver]
            continue
        }
        if {[is_flop $driver]} {
            set clock_net [[$driver findITerm CLK] getNet]
            set leaf [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
            return [list flop [$driver getName] $leaf]
        }
        if {[lsearch -exact $::macro_masters [[$driver getMaster] getName]] >= 0} {
            return [list macro [$driver getName] ""]
        }
        return [list logic [$driver getName] ""]
    }
    fail "[$inst getName]: no launching pin within 256 repeaters"
}

proc is_endpoint_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [lsearch -exact $::macro_masters $master] >= 0} {
        return 1
    }
    return [expr {[output_net $inst] eq "NULL"}]
}

# Forward to the timing endpoints: flop, clock-gate and macro pins and output
# ports. Returns a list of {inst pin through_logic}, with inst "" for a port.
# A hold cell in front of a gate (a mux before a macro pin, say) is counted
# at the endpoints that the gate feeds, and marked as through logic.
proc endpoints_of {inst} {
    set endpoints {}
    set pending [list [list [output_net $inst] 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net through_logic
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend endpoints [list "" [$bterm getName] $through_logic]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                lappend pending [list [output_net $sink] $through_logic]
            } elseif {[is_endpoint_cell $sink]} {
                lappend endpoints [list $sink [[$iterm getMTerm] getName] $through_logic]
            } else {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] 1]
                    }
                }
            }
        }
    }
    return $endpoints
}

# ---------------------------------------------------------------- hold cells

# Hold repair names its cells holdN, most of them under a module's path, so a
# match on the top-level name alone finds a fraction of them.
set hold_cells {}
set masters [dict create]
set unconfirmed {}
set top_level 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold[0-9]+$} $name]} {
        continue
    }
    if {![is_buffer $inst]} {
        lappend unconfirmed "$name ([[$inst getMaster] getName])"
        continue
    }
    dict incr masters [[$inst getMaster] getName]
    if {[string first / $name] < 0} {
        incr top_level
    }
    lappend hold_cells $inst
}
if {[llength $unconfirmed]} {
    fail "[llength $unconfirmed] cells named as hold cells are not buffers: [lrange $unconfirmed 0 9]"
}
if {[llength $hold_cells] == 0} {
    fail "$odb_file: no hold repair cells (holdN buffers) found"
}

# ---------------------------------------------------------------- classes

set classes {"macro pin" "scan same leaf" "scan other leaf" "port input" "functional"}
set counts [dict create]
set pin_counts [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set pin_counts $class [dict create]
}
set launches [dict create]
set ports [dict create]
set dead {}
set mixed 0
set endpoint_total 0

foreach inst $hold_cells {
    set endpoints [endpoints_of $inst]
    if {[llength $endpoints] == 0} {
        lappend dead [$inst getName]
        continue
    }
    incr endpoint_total [llength $endpoints]
    lassign [launch_of $inst] launch_kind launch_name launch_leaf
    dict incr launches $launch_kind

    # One class per endpoint, then the cell takes the class of most of its
    # endpoints. A tie goes to the class listed first.
    set votes [dict create]
    set pins [dict create]
    foreach endpoint $endpoints {
        lassign $endpoint sink pin through_logic
        if {$sink eq ""} {
            set class [expr {$launch_kind eq "port" ? "port input" : "functional"}]
            set pin_class "output port"
        } elseif {[lsearch -exact $macro_masters [set master [[$sink getMaster] getName]]] >= 0} {
            set class "macro pin"
            set pin_class "$master [macro_pin_class $pin]"
        } elseif {$pin eq "SI" && $launch_kind eq "flop"} {
            set clock_net [[$sink findITerm CLK] getNet]
            set leaf [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
            set class [expr {$leaf ne "" && $leaf eq $launch_leaf ? "scan same leaf" : "scan other leaf"}]
            set pin_class "flop SI"
        } else {
            set class [expr {$launch_kind eq "port" ? "port input" : "functional"}]
            set pin_class [endpoint_pin_class $sink $pin]
        }
        if {$through_logic} {
            append pin_class " through logic"
        }
        dict incr votes $class
        dict incr pins "$class|$pin_class"
    }
    set best ""
    foreach class $classes {
        if {[dict exists $votes $class] && ($best eq "" || [dict get $votes $class] > [dict get $votes $best])} {
            set best $class
        }
    }
    if {[dict size $votes] > 1} {
        incr mixed
    }
    dict incr counts $best

    set best_pin ""
    dict for {key count} $pins {
        lassign [split $key |] class pin_class
        if {$class eq $best && ($best_pin eq "" || $count > [dict get $pins "$best|$best_pin"])} {
            set best_pin $pin_class
        }
    }
    set class_pins [dict get $pin_counts $best]
    dict incr class_pins $best_pin
    dict set pin_counts $best $class_pins
    if {$best eq "port input"} {
        dict incr ports $launch_name
    }
}

set classified 0
foreach class $classes {
    incr classified [dict get $counts $class]
}
if {$classified + [llength $dead] != [llength $hold_cells]} {
    fail "classes hold $classified and dead cells [llength $dead] of [llength $hold_cells] hold cells"
}
if {$classified == 0} {
    fail "$odb_file: no hold cell reaches an endpoint"
}

# ---------------------------------------------------------------- table

set total [llength $hold_cells]
puts "Hold repair cells of $odb_file"
puts [format "%-18s %7s %7s" class cells share]
foreach class $classes {
    set count [dict get $counts $class]
    puts [format "%-18s %7d %6.1f%%" $class $count [expr {100.0 * $count / $total}]]
}
puts [format "%-18s %7d %6.1f%%" dead [llength $dead] [expr {100.0 * [llength $dead] / $total}]]
puts [format "%-18s %7d" total $total]
puts [format "%-18s %7d" "mixed endpoints" $mixed]
puts [format "%-18s %7d" "top-level names" $top_level]
puts ""
puts [format "%-18s %-44s %7s" class "endpoint pin" cells]
foreach class $classes {
    set class_pins [dict get $pin_counts $class]
    foreach pin_class [lsort [dict keys $class_pins]] {
        puts [format "%-18s %-44s %7d" $class $pin_class [dict get $class_pins $pin_class]]
    }
}
puts ""
puts [format "%-18s %7s" "launch" cells]
foreach kind [lsort [dict keys $launches]] {
    puts [format "%-18s %7d" $kind [dict get $launches $kind]]
}
puts [format "%-18s %7s" "input port" cells]
foreach port [lsort [dict keys $ports]] {
    puts [format "%-18s %7d" $port [dict get $ports $port]]
}

# ---------------------------------------------------------------- JSON

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_counts {counts} {
    set items {}
    foreach key [lsort [dict keys $counts]] {
        lappend items "[json_string $key]: [dict get $counts $key]"
    }
    return "{[join $items {, }]}"
}

set class_items {}
set pin_items {}
foreach class $classes {
    lappend class_items "[json_string $class]: [dict get $counts $class]"
    lappend pin_items "[json_string $class]: [json_counts [dict get $pin_counts $class]]"
}
set dead_items {}
foreach name [lsort $dead] {
    lappend dead_items [json_string $name]
}

set temporary $out_file.tmp
set stream [open $temporary w]
puts $stream "{"
puts $stream "  \"database\": [json_string [file normalize $odb_file]],"
puts $stream "  \"hold_cells\": $total,"
puts $stream "  \"top_level_names\": $top_level,"
puts $stream "  \"masters\": [json_counts $masters],"
puts $stream "  \"classes\": {[join $class_items {, }]},"
puts $stream "  \"dead\": [llength $dead],"
puts $stream "  \"mixed\": $mixed,"
puts $stream "  \"endpoints\": $endpoint_total,"
puts $stream "  \"endpoint_pins\": {[join $pin_items {, }]},"
puts $stream "  \"launch\": [json_counts $launches],"
puts $stream "  \"input_ports\": [json_counts $ports],"
puts $stream "  \"dead_cells\": \[[join $dead_items {, }]\]"
puts $stream "}"
close $stream
file rename -force $temporary $out_file
puts "hold_cells: $total hold cells written to $out_file"
