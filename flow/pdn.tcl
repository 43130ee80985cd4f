# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the precoder, M1 rails to M9 bumps
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- connections

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ---------------------------------------------------------------- bump alignment

# Bumps sit on a 50 um checkerboard from 25 um inside the die's south-west corner.
# Each bump column and row carries a VDD and a VSS strap side by side, centred on
# the bump, so that each bump lands on its own net's strap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set bump_pitch  50.0
set bump_first  25.0

set m9_width    7.5
set m9_spacing  1.0
set m9_offset   [expr {$bump_first - $core_x0 - $m9_width - $m9_spacing / 2}]

set m8_width    1.6
set m8_spacing  0.8
set m8_pitch    12.5
set m8_offset   [expr {$bump_first - $core_y0 - $m8_width - $m8_spacing / 2}]

# ---------------------------------------------------------------- core grid

define_pdn_grid -name {core} -voltage_domains {CORE}

add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.448} -pitch {10.8} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M8} -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid {core} -layer {M9} -width $m9_width -spacing $m9_spacing \
    -pitch $bump_pitch -offset $m9_offset

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, hence the cut pitches.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- macro grids

# The macros' supply pins run on M4 across their width: the M5 straps of each
# macro grid cross them and join the M6 straps of the core grid above.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
    -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.5}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
