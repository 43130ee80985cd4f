# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides and ranges of the precoder ports
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The ranges follow the regions of the 186 um plan, scaled to this core.
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set ::scale_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / 186.0}]
set ::scale_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / 186.0}]

proc edge_range {edge from to} {
    global core_x0 core_y0 scale_x scale_y
    if {$edge in {left right}} {
        set low  [expr {$core_y0 + $from * $scale_y}]
        set high [expr {$core_y0 + $to * $scale_y}]
    } else {
        set low  [expr {$core_x0 + $from * $scale_x}]
        set high [expr {$core_x0 + $to * $scale_x}]
    }
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# ---------------------------------------------------------------- west

# layer stream level with the lane band, weight stream with the write path,
# scan beside the capture corner above the capture buffer
set_io_pin_constraint -pin_names [ports_matching layer_*]  -region [edge_range left 46 98]
set_io_pin_constraint -pin_names {core_clk core_rst_n}     -region [edge_range left 99 103]
set_io_pin_constraint -pin_names [ports_matching weight_*] -region [edge_range left 104 150]
set_io_pin_constraint -pin_names [ports_matching scan_*]   -region [edge_range left 36 45]

# ---------------------------------------------------------------- east

# antenna stream below the north-east keep-out
set_io_pin_constraint -pin_names [ports_matching antenna_*] -region [edge_range right 4 150]

# ---------------------------------------------------------------- south

# capture stream and its clock under the capture corner
set_io_pin_constraint -pin_names [concat [ports_matching capture_*] {cal_clk cal_rst_n}] \
    -region [edge_range bottom 10 54]

place_pins -hor_layers M4 -ver_layers M5
