# ----------------------------------------------------------------------------
# macro_clock_roots.tcl
# Each macro clock pin's clock net before the tree, for the ECO stage
# ----------------------------------------------------------------------------

# openroad -exit -no_splash macro_clock_roots.tcl, with ODB (the placement
# database, before the tree stage takes the macro clock pins off their nets)
# and OUT in the environment. Writes one line "instance pin net" per macro
# clock pin; flow/eco.tcl checks that each pin is still clocked from that net.

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "macro_clock_roots: $name is not set"
        exit 1
    }
}
read_db $::env(ODB)
set out [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts stderr "macro_clock_roots: [$inst getName]/$pin_name has no net"
            exit 1
        }
        puts $out "[$inst getName] $pin_name [$net getName]"
        incr count
    }
}
close $out
if {$count == 0} {
    puts stderr "macro_clock_roots: no macro clock pin in $::env(ODB)"
    exit 1
}
puts "macro_clock_roots: $count macro clock pins written to $::env(OUT)"
