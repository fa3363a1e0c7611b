source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# TopMetal1 straps run north to south, one pair every 100 um, and are the
# block's supply pins. Their offsets also place a VDD strap over both supply
# bands of each rotated font SRAM (VDD! near its pin edge, VDDARRAY! beyond).
set strap_width   4.0
set strap_pitch   100.0
set strap_offset  18.0
set strap_spacing 46.0

define_pdn_grid -name core -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing -starts_with GROUND -extend_to_boundary

# Metal5 stripes run east to west across the straps, one pair every 26 rows,
# each in the middle of a row so that it clears the followpin vias. They tie
# the straps together between the chip's landing points.
set row_height   [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set stripe_width 2.0
set stripe_pitch [expr {26 * $row_height}]
set stripe_offset [expr {$row_height / 2}]
set stripe_spacing [expr {13 * $row_height - $stripe_width}]
add_pdn_stripe -grid core -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -spacing $stripe_spacing -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SOUTH ROW
# The row's Metal4 supply pins run north to south. Metal5 stripes cross them
# every 25 um, alternating VSS and VDD, with a VDD stripe inside the VDD! band
# along the pin edge, and the TopMetal1 straps cross the stripes.
define_pdn_grid -macro -name sram_row -cells $sram_master -orient {MX} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_row -layer Metal5 -width 4.0 -pitch 50.0 -offset 8.0 \
    -spacing 21.0 -starts_with GROUND
add_pdn_connect -grid sram_row -layers {Metal4 Metal5}
add_pdn_connect -grid sram_row -layers {Metal5 TopMetal1}

# FONT COLUMN
# Rotated, the supply pins run east to west, and the TopMetal1 straps cross
# them directly. Stacked vias join the two through Metal5.
define_pdn_grid -macro -name sram_column -cells $sram_master -orient {R90} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_column -layers {Metal4 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
