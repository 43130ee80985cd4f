# ----------------------------------------------------------------------------
# macros.tcl
# Macro rows, channels and keep-out of the precoder
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

set channel 14.0

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc micron {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

# ---------------------------------------------------------------- macro rows

# Each row holds two facing pairs and a fifth macro with its own channel.
# The kit's macros have every pin on the left edge, so the west macro of a pair
# is mirrored (MY) and the pins of both face the channel between them.
#   MY | channel | R0   MY | channel | R0   channel | R0
proc place_row {block names x0 y channel soft_blockages} {
    upvar $soft_blockages channels
    set width [expr {[[[$block findInst [lindex $names 0]] getMaster] getWidth] / \
                     double([$block getDbUnitsPerMicron])}]
    set height [expr {[[[$block findInst [lindex $names 0]] getMaster] getHeight] / \
                      double([$block getDbUnitsPerMicron])}]
    set slots {MY gap R0 MY gap R0 gap R0}
    set x $x0
    set index 0
    foreach slot $slots {
        if {$slot eq "gap"} {
            lappend channels [list $x $y [expr {$x + $channel}] [expr {$y + $height}]]
            set x [expr {$x + $channel}]
            continue
        }
        place_macro -macro_name [lindex $names $index] \
            -location [list [micron $x] [micron $y]] -orientation $slot
        set x [expr {$x + $width}]
        incr index
    }
    return $x
}

set channels {}
set north [macros_of $block fakeram_256x128]
set south [macros_of $block fakeram_256x64]
if {[llength $north] != 5 || [llength $south] != 5} {
    utl::error FLW 901 "expected five fakeram_256x128 and five fakeram_256x64, found [llength $north] and [llength $south]"
}

# The north row ends 35 um short of the east edge to leave the output region,
# the south row 5 um short, so that both rows span the lane band.
set ram_width  16.72
set row_width  [expr {5 * $ram_width + 3 * $channel}]
set north_x0   [expr {$core_x1 - 35.0 - $row_width}]
set north_y0   [expr {$core_y1 - 84.0}]
set south_x0   [expr {$core_x1 - 5.0 - $row_width}]

place_row $block $north $north_x0 $north_y0 $channel channels

# place_macro snaps to the track grid, which can lift the north row past the
# core edge: step it down by whole M4 tracks (0.144 um is three) until it fits.
set track_step [expr {round(0.144 * $dbu)}]
foreach name $north {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set lift [expr {[$box yMax] - [$core yMax]}]
    if {$lift > 0} {
        set steps [expr {($lift + $track_step - 1) / $track_step}]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] - $steps * $track_step}]
        $inst setPlacementStatus FIRM
    }
}

place_row $block $south $south_x0 $core_y0 $channel channels

# capture buffer in the south-west corner, pins facing east
set capture [macros_of $block fakeregfile_128x64]
if {[llength $capture] != 1} {
    utl::error FLW 902 "expected one fakeregfile_128x64, found [llength $capture]"
}
place_macro -macro_name [lindex $capture 0] \
    -location [list [micron $core_x0] [micron $core_y0]] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------- channels

# Soft blockages keep global placement out of the channel mouths, while
# the read registers and hold buffers can still be legalized into them.
foreach box $channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# ---------------------------------------------------------------- keep-out

# The chip's fuse bank sits over the north-east 30 x 30 um of the die: no cells,
# and no wires below M6.
set keepout_x0 [expr {round(($die_x1 - 30.0) * $dbu)}]
set keepout_y0 [expr {round(($die_y1 - 30.0) * $dbu)}]
set keepout_x1 [expr {round($die_x1 * $dbu)}]
set keepout_y1 [expr {round($die_y1 * $dbu)}]

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows are cut short of the keep-out, so that no rail or tap is left there
# without a strap above it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites      [expr {($keepout_x0 - $origin_x) / $site_width}]
    set name       [$row getName]
    set orient     [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL \
            $sites $site_width
    }
}

