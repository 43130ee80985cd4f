# ----------------------------------------------------------------------------
# pre_cts.tcl
# Clock ports, gates and macro clock pins before the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so its wires are estimated with M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- clock ports

# Each clock port drives one buffer at its pin, and the tree is built from
# that buffer's output (flow/clock_ports.tcl). Done in the ECO stage on route-7,
# the buffers cost a reroute there.
source [file join [file dirname [file normalize [info script]]] clock_ports.tcl]
clock_port_receivers BUFx12f_ASAP7_75t_L 5.0
detailed_placement

# ---------------------------------------------------------------- clock gates

source [file join [file dirname [file normalize [info script]]] clock_gates.tcl]
# Trial switch GATE_CLONES=1: a gate of more than 600 registers is cloned,
# one clone to each group of at most 300 (flow/gate_clones.tcl).
if {[info exists ::env(GATE_CLONES)] && $::env(GATE_CLONES) eq "1"} {
    source [file join [file dirname [file normalize [info script]]] gate_clones.tcl]
    clone_clock_gates 600 300
}
if {![info exists ::env(CLOCK_GATES_AT_REGISTERS)] || $::env(CLOCK_GATES_AT_REGISTERS) ne "0"} {
    place_clock_gates
}

# ---------------------------------------------------------------- macro clock pins

# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off before the tree and hung on the
# register tree nearest to them afterwards (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[lsearch -exact {clk wclk rclk} $pin_name] < 0} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
