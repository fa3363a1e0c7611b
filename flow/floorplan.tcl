source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $::env(NETLIST)
link_design stroke_gen
read_constraints
set_wire_parasitics
set_cell_limits
source_tool_settings

set block [ord::get_db_block]

# OUTLINE
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width   0.48
set row_height   3.78
set sram         [[ord::get_db] findMaster $sram_master]
set sram_width   [microns [$sram getWidth]]
set sram_height  [microns [$sram getHeight]]
set target_utilization 0.52
set target_aspect      1.5
set channel      40.0
set halo         7.56
set clearance    20.0

# The south row sets the least width. The least height holds the row, the
# channel rounded up to whole rows, the font column and a clearance above it
# for the wires of the scan pins.
set column_offset [expr {ceil(($sram_height + $channel) / $row_height) * $row_height}]
set least_width   1700.0
set least_height  [expr {$column_offset + 2 * $sram_width + $clearance}]

set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set computed_width  [expr {max(sqrt($core_area * $target_aspect), $least_width)}]
set computed_width  [expr {ceil($computed_width / $site_width) * $site_width}]
set computed_height [expr {max($core_area / $computed_width, $least_height)}]
set computed_height [expr {ceil($computed_height / $row_height) * $row_height}]

source $flow_dir/outline.tcl
if {$core_width ne "" && $core_height ne ""} {
    set outline_source "frozen"
} else {
    set core_width  $computed_width
    set core_height $computed_height
    set outline_source "computed"
}

set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "OUTLINE standard cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]
if {$outline_source eq "frozen"} {
    puts [format "OUTLINE computed core %.2f x %.2f um" $computed_width $computed_height]
}
puts [format "OUTLINE %s core %.2f x %.2f um, %.3f mm2, aspect %.3f, utilization %.1f %%" \
    $outline_source $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    $aspect [expr {100 * $utilization}]]
if {$aspect < 1.45 || $aspect > 1.6} {
    puts "WARNING: OUTLINE aspect [format %.3f $aspect] lies outside 1.45 to 1.6"
}

# DIE AND ROWS
# The margins are whole sites and rows, and whole Metal1 to Metal5 tracks,
# so that rows and tracks share the die's origin.
set margin_x 10.08
set margin_y 11.34
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layer_limits

# SRAMS
proc sram_instance {pattern} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-32s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

set core_box    [$block getCoreArea]
set core_left   [microns [$core_box xMin]]
set core_bottom [microns [$core_box yMin]]
set core_right  [microns [$core_box xMax]]
set core_top    [microns [$core_box yMax]]

# South row: pin edge north (MX), bank A west, bank B east.
set row_gap [expr {floor(($core_width - 4 * $sram_width) / 3 / $site_width) * $site_width}]
place_sram [sram_instance "*u_list_fetch*u_list0*"] $core_left $core_bottom MX
place_sram [sram_instance "*u_list_fetch*u_list1*"] [expr {$core_left + $sram_width + $row_gap}] $core_bottom MX
place_sram [sram_instance "*u_list_fetch*u_list2*"] [expr {$core_right - 2 * $sram_width - $row_gap}] $core_bottom MX
place_sram [sram_instance "*u_list_fetch*u_list3*"] [expr {$core_right - $sram_width}] $core_bottom MX

# West column: pin edge east (R90), above the channel over the row.
set row_top [expr {$core_bottom + $sram_height}]
set column_bottom [expr {$core_bottom + $column_offset}]
set column_right  [expr {$core_left + $sram_height}]
set column_top    [expr {$column_bottom + 2 * $sram_width}]
place_sram [sram_instance "*u_transform*u_font0*"] $core_left $column_bottom R90
place_sram [sram_instance "*u_transform*u_font1*"] $core_left [expr {$column_bottom + $sram_width}] R90
puts [format "CHANNEL %.2f um between the south row and the font column" [expr {$column_bottom - $row_top}]]

# KEEP-OUTS
# Rows stop a halo short of every SRAM. The channel under the column stays
# free of cells, since it carries L0's pins east.
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbBlockage_create $block [dbu $core_left] [dbu $row_top] \
    [dbu [expr {$column_right + $halo}]] [dbu $column_bottom]

# PINS
place_block_pins

# SCAN FLOPS
replace_scan_flops

save_stage 1_floorplan
