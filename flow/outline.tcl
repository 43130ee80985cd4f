# ----------------------------------------------------------------------------
# outline.tcl
# Core and die outline from the synthesized area
# ----------------------------------------------------------------------------

# Run as: openroad -exit outline.tcl, with RESULTS_DIR and OUTLINE_FILE set.

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set utilization 0.54
set margin      1.35
set site_width  0.054
set row_height  0.27
set tap_area    [expr {0.108 * $row_height}]
set tap_pitch   25.0

# cell and macro area
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# Every flop becomes an SDFH cell, one 0.27 um step wider.
set scan_area [expr {$flops * 0.27 * $row_height}]

# square core, taps estimated at a pitch of 25 um along every row
set side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {($side / $row_height) * (ceil($side / $tap_pitch) + 1)}]
    set used [expr {$cell_area + $scan_area + $macro_area + $taps * $tap_area}]
    set side [expr {sqrt($used / $utilization)}]
}

set width  [expr {ceil($side / $site_width) * $site_width}]
set height [expr {ceil($side / $row_height) * $row_height}]
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + 2 * $margin}]

puts [format "cells %.1f um2, scan %.1f um2, macros %.1f um2, flops %d" \
          $cell_area $scan_area $macro_area $flops]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_x $die_y]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
               [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_x $die_y]
close $out
