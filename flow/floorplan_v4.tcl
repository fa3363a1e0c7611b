source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design stroke_gen
read_constraints
set_wire_parasitics
set_cell_limits
source_tool_settings

set block [ord::get_db_block]

# SRAMS
# The south row and the font column hold different masters, so each is
# taken from its instances.
proc sram_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set row_srams {}
foreach pattern {*u_list_fetch*u_list0* *u_list_fetch*u_list1* *u_list_fetch*u_list2* *u_list_fetch*u_list3*} {
    lappend row_srams [sram_instance $pattern]
}
set column_srams [list [sram_instance *u_transform*u_font0*] [sram_instance *u_transform*u_font1*]]

proc master_of {instances} {
    set masters [lsort -unique [lmap inst $instances { [$inst getMaster] getName }]]
    if {[llength $masters] != 1} {
        error "SRAMs [lmap inst $instances { $inst getName }] have masters $masters"
    }
    [ord::get_db] findMaster [lindex $masters 0]
}

set row_master    [master_of $row_srams]
set column_master [master_of $column_srams]
set row_width     [microns [$row_master getWidth]]
set row_height_um [microns [$row_master getHeight]]
set column_width  [microns [$column_master getWidth]]
set column_depth  [microns [$column_master getHeight]]
puts [format "SRAM row %s %.2f x %.2f um, column %s %.2f x %.2f um" \
    [$row_master getName] $row_width $row_height_um [$column_master getName] $column_width $column_depth]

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
set target_utilization 0.52
set target_aspect      1.5
set channel      40.0
set halo         7.56
set clearance    20.0

# The south row with a channel between neighbours sets the least width. The
# least height holds the row, the channel over it in whole rows, the font
# column and a clearance above it for the wires of the scan pins.
set column_offset [expr {ceil(($row_height_um + $channel) / $row_height) * $row_height}]
set least_width   [expr {4 * $row_width + 3 * $channel}]
set least_height  [expr {$column_offset + 2 * $column_width + $clearance}]

set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set computed_width  [expr {max(sqrt($core_area * $target_aspect), $least_width)}]
set computed_width  [expr {ceil($computed_width / $site_width) * $site_width}]
set computed_height [expr {max($core_area / $computed_width, $least_height)}]
set computed_height [expr {ceil($computed_height / $row_height) * $row_height}]

# The pins of 2.0 are scaled from its outline, so it is read first.
source $flow_dir/outline.tcl
set base_core_width  $core_width
set base_core_height $core_height
if {[info exists ::env(LAYOUT_OUTLINE)]} {
    source $::env(LAYOUT_OUTLINE)
} else {
    source $flow_dir/outline_v4.tcl
}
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
puts [format "OUTLINE least core %.2f x %.2f um" $least_width $least_height]
puts [format "OUTLINE computed core %.2f x %.2f um" $computed_width $computed_height]
puts [format "OUTLINE %s core %.2f x %.2f um, %.3f mm2, aspect %.3f, utilization %.1f %%" \
    $outline_source $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    $aspect [expr {100 * $utilization}]]
if {$aspect < 1.45 || $aspect > 1.6} {
    puts "WARNING: OUTLINE aspect [format %.3f $aspect] lies outside 1.45 to 1.6"
}

# DIE AND ROWS
# Margins of whole sites, rows and tracks, as in 2.0.
set margin_x 10.08
set margin_y 11.34
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "OUTLINE die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layer_limits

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
set row_gap [expr {floor(($core_width - 4 * $row_width) / 3 / $site_width) * $site_width}]
lassign $row_srams list0 list1 list2 list3
place_sram $list0 $core_left $core_bottom MX
place_sram $list1 [expr {$core_left + $row_width + $row_gap}] $core_bottom MX
place_sram $list2 [expr {$core_right - 2 * $row_width - $row_gap}] $core_bottom MX
place_sram $list3 [expr {$core_right - $row_width}] $core_bottom MX

# West column: pin edge east (R90), above the channel over the row.
set row_top [expr {$core_bottom + $row_height_um}]
set column_bottom [expr {$core_bottom + $column_offset}]
set column_right  [expr {$core_left + $column_depth}]
lassign $column_srams font0 font1
place_sram $font0 $core_left $column_bottom R90
place_sram $font1 $core_left [expr {$column_bottom + $column_width}] R90
puts [format "CHANNEL %.2f um between the south row and the font column" [expr {$column_bottom - $row_top}]]

# KEEP-OUTS
# The channel under the column carries L0's pins east, so it stays free of
# cells.
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbBlockage_create $block [dbu $core_left] [dbu $row_top] \
    [dbu [expr {$column_right + $halo}]] [dbu $column_bottom]

# PINS
# The 2.0 pins keep their edges and order. Each moves along its edge in
# proportion to the edge's length and snaps to its layer's track.
set base_die_width  [expr {$base_core_width + 2 * $margin_x}]
set base_die_height [expr {$base_core_height + 2 * $margin_y}]
set pin_file [open $flow_dir/pin_places.tcl]
set scaled [open $layout_dir/pin_places_scaled.tcl w]
puts $scaled "# Written by the floorplan of release 4.0 from the 2.0 pins, scaled to the 4.0 edges."
foreach line [split [read $pin_file] "\n"] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
            $line -> name layer x y width height]} {
        continue
    }
    if {abs($y - ($base_die_height - $height / 2)) < 0.01} {
        set x [format %.3f [expr {round($x * $die_width / $base_die_width / 0.48) * 0.48}]]
        set y [format %.3f [expr {$die_height - $height / 2}]]
    } elseif {abs($x - ($base_die_width - $width / 2)) < 0.01} {
        set x [format %.3f [expr {$die_width - $width / 2}]]
        set y [format %.3f [expr {round($y * $die_height / $base_die_height / 0.42) * 0.42}]]
    } else {
        error "pin $name at $x $y lies on neither the north nor the east edge of 2.0"
    }
    puts $scaled "place_pin -pin_name {$name} -layer $layer -location {$x $y} -pin_size {$width $height}"
}
close $pin_file
close $scaled
source $layout_dir/pin_places_scaled.tcl
set scaled_names [regexp -all -inline {pin_name \{[^\}]+\}} [exec cat $layout_dir/pin_places_scaled.tcl]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {"pin_name \{[$bterm getName]\}" ni $scaled_names} {
        error "port [$bterm getName] has no place among the 2.0 pins"
    }
}
puts "PINS [llength $scaled_names] placed on the 2.0 edges in the 2.0 order"

# SCAN FLOPS
replace_scan_flops

save_stage 1_floorplan
