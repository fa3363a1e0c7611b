source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# As in 2.0: TopMetal1 straps north to south, one pair every 100 um, which
# are the block's supply pins, and Metal5 stripes east to west one pair
# every 26 rows. The column sits where 2.0 has it, so the strap offsets
# still put a VDD strap over both supply bands of each font SRAM.
set strap_width   4.0
set strap_pitch   100.0
set strap_offset  18.0
set strap_spacing 46.0

define_pdn_grid -name core -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing -starts_with GROUND -extend_to_boundary

set row_height   [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set stripe_width 2.0
set stripe_pitch [expr {26 * $row_height}]
set stripe_offset [expr {$row_height / 2}]
set stripe_spacing [expr {13 * $row_height - $stripe_width}]
add_pdn_stripe -grid core -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -spacing $stripe_spacing -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM MASTERS
proc master_matching {pattern} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend masters [[$inst getMaster] getName]
        }
    }
    set masters [lsort -unique $masters]
    if {[llength $masters] != 1} {
        error "SRAMs matching $pattern have masters {$masters}"
    }
    return [lindex $masters 0]
}

set row_master    [master_matching *u_list_fetch*u_list*]
set column_master [master_matching *u_transform*u_font*]

# SOUTH ROW
# Metal5 stripes cross the row's Metal4 supply pins every 25 um, alternating
# VDD and VSS. The VDD! band along the pin edge is short, so the stripes
# are placed from its middle, which puts a whole VDD stripe on it. Mirrored
# (MX), that band is the macro's top. A macro grid counts offsets from its
# halo.
set master       [[ord::get_db] findMaster $row_master]
set macro_height [microns [$master getHeight]]
set band_top 0.0
foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal4" && [microns [$box yMax]] < $macro_height / 2} {
            set band_top [expr {max($band_top, [microns [$box yMax]])}]
        }
    }
}
if {$band_top == 0.0} {
    error "$row_master has no short VDD! band on Metal4"
}
set row_stripe_width 4.0
set row_stripe_pitch 50.0
set row_halo 2.0
set band_middle [expr {$macro_height - $band_top / 2}]
set row_stripe_offset [expr {fmod($band_middle + $row_halo - $row_stripe_width / 2, $row_stripe_pitch)}]
set row_stripe_offset [expr {round($row_stripe_offset / 0.01) * 0.01}]
puts [format "GRID %s: VDD! band %.3f um deep, top VDD stripe centred %.2f um above the macro's foot" \
    $row_master $band_top [expr {$row_stripe_offset - $row_halo + $row_stripe_width / 2 \
        + floor($band_middle / $row_stripe_pitch) * $row_stripe_pitch}]]

# The top VDD stripe must lie whole on the VDD! band.
set top_stripe [expr {$row_stripe_offset - $row_halo + floor($band_middle / $row_stripe_pitch) * $row_stripe_pitch}]
if {$top_stripe < $macro_height - $band_top || $top_stripe + $row_stripe_width > $macro_height} {
    error [format "the top VDD stripe at %.2f to %.2f um misses the VDD! band at %.2f to %.2f um" \
        $top_stripe [expr {$top_stripe + $row_stripe_width}] [expr {$macro_height - $band_top}] $macro_height]
}

define_pdn_grid -macro -name sram_row -cells $row_master -orient {MX} \
    -halo [list $row_halo $row_halo $row_halo $row_halo] -grid_over_boundary
add_pdn_stripe -grid sram_row -layer Metal5 -width $row_stripe_width -pitch $row_stripe_pitch \
    -offset $row_stripe_offset -spacing [expr {$row_stripe_pitch / 2 - $row_stripe_width}] \
    -starts_with POWER
add_pdn_connect -grid sram_row -layers {Metal4 Metal5}
add_pdn_connect -grid sram_row -layers {Metal5 TopMetal1}

# FONT COLUMN
# Rotated, the supply pins run east to west, and the TopMetal1 straps cross
# them directly. Stacked vias join the two through Metal5.
define_pdn_grid -macro -name sram_column -cells $column_master -orient {R90} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_column -layers {Metal4 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
