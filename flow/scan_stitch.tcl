# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch sixteen scan chains by location
# ----------------------------------------------------------------------------

# Chains 0 to 14 hold the core_clk flops, chain 15 the cal_clk flops, so that
# no chain changes clock. Core flops are cut into 15 vertical strips of equal
# count and each strip is walked south to north.
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] scan_lib.tcl]

# ---------------------------------------------------------------- domains

set domains {}
foreach inst [$block getInsts] {
    if {[scan_cell $inst]} {
        dict set domains [$inst getName] [clock_port [$inst findITerm CLK]]
    }
}

set core_flops {}
set cal_flops  {}
dict for {name port} $domains {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    switch -- $port {
        core_clk { lappend core_flops [list $name $x $y] }
        cal_clk  { lappend cal_flops  [list $name $x $y] }
        default  { utl::error FLW 940 "$name is clocked from '$port', not core_clk or cal_clk" }
    }
}

# ---------------------------------------------------------------- order

set chains {}
set core_count [llength $core_flops]
set by_x [lsort -integer -index 1 $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $core_count / 15}]
    set last  [expr {($chain + 1) * $core_count / 15 - 1}]
    set strip [lsort -integer -index 2 [lrange $by_x $first $last]]
    lappend chains [lmap flop $strip {lindex $flop 0}]
}
lappend chains [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $cal_flops]] {lindex $flop 0}]

# ---------------------------------------------------------------- stitch

# The port buffers' cell and the core box that holds them.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} {
    utl::error FLW 945 "no BUFx2_ASAP7_75t_L for the scan port buffers"
}
set core_box [$block getCoreArea]
set core_x0 [$core_box xMin]
set core_y0 [$core_box yMin]
set core_x1 [expr {[$core_box xMax] - [$port_buffer_master getWidth]}]
set core_y1 [expr {[$core_box yMax] - [$port_buffer_master getHeight]}]

for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        utl::error FLW 941 "scan chain $chain is empty"
    }

    # Move a synchronizer first stage away from the chain's end.
    set domain [expr {$chain == 15 ? "cal_clk" : "core_clk"}]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [$block findInst [lindex $flops $index]] $domain $domains]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 942 "scan chain $chain holds only synchronizer first stages"
    }
    set tail  [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
    lset chains $chain $flops

    # Each scan_in gets a buffer of its own beside the port, as every other
    # input has from the flow's port buffering, which ran before the stitch.
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set port_x [$port_box xMin]
    set port_y [$port_box yMin]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    $buffer setLocation [expr {max($core_x0, min($core_x1, $port_x))}] \
        [expr {max($core_y0, min($core_y1, $port_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }

    # scan_out is tied low in the RTL: drop the tie and drive it from the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $port disconnect
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    if {[llength [$previous getBTerms]]} {
        utl::error FLW 943 "scan chain $chain ends on a net that already drives a port"
    }

    # The last flop's QN also drives logic, so scan_out gets a buffer of its
    # own beside the port, as scan_in does.
    set port_box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $buffer setLocation [expr {max($core_x0, min($core_x1, [$port_box xMin]))}] \
        [expr {max($core_y0, min($core_y1, [$port_box yMin]))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    utl::info FLW 944 "scan chain $chain: [llength $flops] flops, [lindex $flops 0] to $tail"
}

# Until the stitch, each scan flop's SI hangs on its own QN, and the placer's
# timing repair buffered some of those nets. Those buffers now drive nothing
# (107 place* and 66 wire* reached route-4's signed-off database): remove them.
source [file join [file dirname [file normalize [info script]]] dead_cells.tcl]
remove_dead_buffers

# the scan port buffers' supply pins
global_connect

# record for the floorplan check
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    puts $record "$chain [join [lindex $chains $chain] { }]"
}
close $record
