# ----------------------------------------------------------------------------
# power_ratio.tcl
# Gate netlist and workload power of the precoder
# ----------------------------------------------------------------------------

# Names become plain identifiers, because read_saif splits a scope at every
# '/' and the netlist then needs no escaped names. Port nets keep their names.
proc plain_names {objects} {
    set count 0
    foreach object $objects {
        set name [$object getName]
        set plain [regsub -all {[^A-Za-z0-9_]} $name _]
        if {$plain eq $name} {
            continue
        }
        if {![$object rename $plain]} {
            error "power: $name cannot be renamed to $plain"
        }
        incr count
    }
    return $count
}

set step $::env(POWER_STEP)
set out  $::env(POWER_OUT)

# ---------------------------------------------------------------- netlist

if {$step eq "netlist"} {
    read_db $::env(POWER_ODB)
    set block [ord::get_db_block]

    # A port net keeps its name unless it holds a '/', as the scan_out net of a
    # chain does when the stitch gave the port a flop's own output net.
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[llength [$net getBTerms]] == 0 || [string first / [$net getName]] >= 0} {
            lappend nets $net
        }
    }
    puts "power: [plain_names [$block getInsts]] instances and [plain_names $nets] nets renamed"

    # Taps, fillers and decaps have supply pins alone
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/netlist.v
    exit
}

# ---------------------------------------------------------------- design

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# The SDC propagates clocks only where the tree has been built.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
puts "power: clock tree built $::clock_tree_built"
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Renamed after the parasitics, whose file carries the database's names
puts "power: [plain_names [$block getInsts]] instances renamed"

# ---------------------------------------------------------------- workloads

foreach workload $::env(POWER_WORKLOADS) {
    read_saif -scope precoder_tb/dut $out/$workload.saif
    report_activity_annotation > $out/${workload}_annotation.txt
    report_power -digits 5 > $out/${workload}_power.txt
    report_power -digits 5 -format json > $out/${workload}_power.json
    puts "power: $workload reported"
}
