set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
    set sram_masters $::env(SRAM_MASTERS)
}
set flow_dir [file dirname [file normalize [info script]]]

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set scale [[$db getTech] getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::scale}
}

# Targets of the floorplan notes
set target_utilization 0.52
set utilization_band   0.02
set halo               7.56
set channel            40.0
set clearance          20.0

# A DEF carries no core box, and the rows are cut around the SRAMs along
# the south and west edges. Rows still reach the north and east edges, and
# the margins are equal on opposite sides.
set die [$block getDieArea]
set rows_right 0
set rows_top 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set rows_right [expr {max($rows_right, [$row_box xMax])}]
    set rows_top   [expr {max($rows_top, [$row_box yMax])}]
}
set core_left   [um [expr {[$die xMin] + [$die xMax] - $rows_right}]]
set core_bottom [um [expr {[$die yMin] + [$die yMax] - $rows_top}]]
set core_right  [um $rows_right]
set core_top    [um $rows_top]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set middle      [expr {($core_left + $core_right) / 2}]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# SRAM MASTERS
# The south row and the font column may hold different masters, so each is
# taken from its instances.
proc masters_of {pattern} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [[$inst getMaster] getName]
        }
    }
    lsort -unique $names
}

set row_masters    [masters_of *u_list_fetch*u_list*]
set column_masters [masters_of *u_transform*u_font*]
check {[llength $row_masters] == 1} "the south row holds one SRAM master ($row_masters)"
check {[llength $column_masters] == 1} "the font column holds one SRAM master ($column_masters)"
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
set row_master    [$db findMaster $row_masters]
set column_master [$db findMaster $column_masters]

# The south row with a channel between neighbours sets the least width. The
# least height holds the row, the channel over it in whole rows, the font
# column and a clearance above it for the wires of the scan pins.
set row_width     [um [$row_master getWidth]]
set column_offset [expr {ceil(([um [$row_master getHeight]] + $channel) / $row_height) * $row_height}]
set least_width   [expr {4 * $row_width + 3 * $channel}]
set least_height  [expr {$column_offset + 2 * [um [$column_master getWidth]] + $clearance}]

# OUTLINE AND UTILIZATION
# The starting utilization counts the synthesized netlist, before scan, tree
# and repairs add their cells.
set cell_area 0.0
set sram_area 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $netlist
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.3f, starting utilization %.1f %%" \
    $core_width $core_height $aspect [expr {100 * $utilization}]]

check {$aspect >= 1.45 && $aspect <= 1.6} "core aspect [format %.3f $aspect] within 1.45 to 1.6"
check {$core_width >= $least_width} "core width [format %.2f $core_width] um holds the south row"
check {$utilization <= $target_utilization + $utilization_band} \
    "starting utilization [format %.1f [expr {100 * $utilization}]] % not above [expr {100 * ($target_utilization + $utilization_band)}] %"
# Below the band the outline must be at its least width or height, where the
# SRAMs and not the netlist set it.
set at_floor [expr {$core_width < $least_width + 1.0 || $core_height < $least_height + $row_height}]
check {$utilization >= $target_utilization - $utilization_band || $at_floor} \
    "starting utilization [format %.1f [expr {100 * $utilization}]] % near 52 %, or the outline at the SRAM floor"

# Core and margins in whole sites and rows, counted in database units
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step   [[[lindex [$block getRows] 0] getSite] getHeight]
set spans [list [expr {2 * $rows_right - [$die xMax] - [$die xMin]}] [expr {[$die xMax] - $rows_right}] \
    [expr {2 * $rows_top - [$die yMax] - [$die yMin]}] [expr {[$die yMax] - $rows_top}]]
lassign $spans width_units margin_x_units height_units margin_y_units
check {$width_units % $site_width == 0 && $margin_x_units % $site_width == 0 \
        && $height_units % $row_step == 0 && $margin_y_units % $row_step == 0} \
    [format "core of whole sites and rows (%.2f x %.2f), margins of %.2f sites and %.2f rows" \
        [expr {double($width_units) / $site_width}] [expr {double($height_units) / $row_step}] \
        [expr {double($margin_x_units) / $site_width}] [expr {double($margin_y_units) / $row_step}]]

# SRAMS
proc sram {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    check {[llength $found] == 1} "one SRAM matches $pattern"
    lindex $found 0
}

proc box {inst} {
    set bbox [$inst getBBox]
    list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}

set srams [lmap pattern {*u_list0* *u_list1* *u_list2* *u_list3* *u_font0* *u_font1*} { sram $pattern }]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
check {$macro_count == 6} "six SRAMs in the design ($macro_count)"
lassign $srams list0 list1 list2 list3 font0 font1

set previous_right -Inf
foreach inst [list $list0 $list1 $list2 $list3] half {west west east east} {
    lassign [box $inst] left bottom right top
    set name [$inst getName]
    check {[$inst getOrient] eq "MX"} "$name mirrored MX, pin edge north ([$inst getOrient])"
    check {abs($bottom - $core_bottom) < 0.001} "$name flush with the core's south edge"
    set centre [expr {($left + $right) / 2}]
    check {($half eq "west") == ($centre < $middle)} "$name in the $half half"
    check {$left >= $previous_right} "$name east of the SRAM before it"
    set previous_right $right
}
set row_top [lindex [box $list0] 3]

set previous_top -Inf
foreach inst [list $font0 $font1] {
    lassign [box $inst] left bottom right top
    set name [$inst getName]
    check {[$inst getOrient] eq "R90"} "$name rotated R90, pin edge east ([$inst getOrient])"
    check {abs($left - $core_left) < 0.001} "$name flush with the core's west edge"
    check {$bottom >= $previous_top} "$name above the one before it"
    set previous_top $top
}
lassign [box $font0] column_left column_bottom column_right
check {$column_bottom - $row_top >= $channel} \
    "channel of [format %.2f [expr {$column_bottom - $row_top}]] um between the row and the column"

foreach inst $srams {
    lassign [box $inst] left bottom right top
    set name [$inst getName]
    set inside [expr {$left > $core_left - 0.001 && $bottom > $core_bottom - 0.001 \
        && $right < $core_right + 0.001 && $top < $core_top + 0.001}]
    check {$inside} "$name inside the core"
    set on_grid [expr {[[$inst getBBox] xMin] % 5 == 0 && [[$inst getBBox] yMin] % 5 == 0}]
    check {$on_grid} "$name on the manufacturing grid"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
}

# KEEP-OUTS
# Halo of every SRAM, and the channel under the font column, free of cells.
set keepouts {}
foreach inst $srams {
    lassign [box $inst] left bottom right top
    lappend keepouts [list [$inst getName] [expr {$left - $halo}] [expr {$bottom - $halo}] \
        [expr {$right + $halo}] [expr {$top + $halo}]]
}
lappend keepouts [list channel $core_left $row_top [expr {$column_right + $halo}] $column_bottom]
set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] left bottom right top
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {$left < $x2 - 0.001 && $right > $x1 + 0.001 && $bottom < $y2 - 0.001 && $top > $y1 + 0.001} {
            dict lappend intruders $name [$inst getName]
        }
    }
}
foreach keepout $keepouts {
    set name [lindex $keepout 0]
    set count [expr {[dict exists $intruders $name] ? [llength [dict get $intruders $name]] : 0}]
    check {$count == 0} "no cell in the keep-out of $name ($count)"
}

# PIN SIDES
proc side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}

set wrong_side {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected [expr {[string match dac_* $name] ? "east" : "north"}]
    if {[side $bterm] ne $expected} {
        lappend wrong_side "$name ([side $bterm])"
    }
}
check {[llength $wrong_side] == 0} "display outputs on the east edge, all other ports on the north edge $wrong_side"

proc pin_x {name} {
    set box [[$::block findBTerm $name] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}
check {abs([pin_x clk_core] - $middle) <= 0.02 * $core_width} "clk_core in the middle of the north edge"
check {[pin_x clk_cfg] < $middle} "clk_cfg in the west half"
set east_scan {}
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [pin_x [$bterm getName]] >= $middle} {
        lappend east_scan [$bterm getName]
    }
}
check {[llength $east_scan] == 0} "scan ports in the west half $east_scan"

# SCAN CHAINS
# Each chain is followed from its scan input through the scan flops and any
# buffers on the way to its scan output.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master]}
}

proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set clock_of [dict create]
foreach clock {clk_cfg clk_core} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# Spare flops stay off the chains on purpose; CHECK_OFF_CHAIN names them.
set off_chain [expr {[info exists ::env(CHECK_OFF_CHAIN)] ? $::env(CHECK_OFF_CHAIN) : ""}]
set all_scan 0
foreach inst [$block getInsts] {
    if {$off_chain ne "" && [string match $off_chain [$inst getName]]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr all_scan }
}

set chained 0
set core_lengths {}
for {set index 0} {$index < 8} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set expected_clock [expr {$index == 0 ? "clk_cfg" : "clk_core"}]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    set net [$scan_in getNet]
    while {$net ne "NULL"} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set ended "branch or break after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ended $object
            break
        }
        incr length
        set last $object
        set name [$object getName]
        lappend clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
        set net [[$object findITerm Q] getNet]
    }
    incr chained $length
    check {$ended eq "scan_out\[$index\]"} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($ended)"
    check {[lsort -unique $clocks] eq $expected_clock} "chain $index of $length flops all on $expected_clock"
    check {$last ne "" && ![string match *first_stage* [$last getName]]} "chain $index does not end on a synchronizer's first stage"
    if {$index > 0} { lappend core_lengths $length }
}
check {$chained == $all_scan && $all_scan > 0} "every scan flop on a chain ($chained of $all_scan)"
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check {$spread <= 1} "chains 1 to 7 balanced ($core_lengths)"

# LAYERS
# The DEF: supply pins on TopMetal1, nothing on TopMetal2, signal pins and
# wires no higher than Metal5. The flow: the same limits in its settings.
set tech [$db getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set supply_layers {}
set signal_too_high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
            } elseif {[[$pin_box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend signal_too_high [$bterm getName]
            }
        }
    }
}
check {[lsort -unique $supply_layers] eq "TopMetal1"} "supply pins on TopMetal1 ([lsort -unique $supply_layers])"
check {[llength $signal_too_high] == 0} "signal pins no higher than Metal5 $signal_too_high"

set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net getSigType] in {POWER GROUND}} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                lappend signal_too_high [$net getName]
                break
            }
        }
    }
}
check {$top_metal2 == 0} "nothing on TopMetal2 ($top_metal2 shapes)"
check {[llength $signal_too_high] == 0} "signal wires no higher than Metal5"

set settings [open $flow_dir/setup.tcl]
set text [read $settings]
close $settings
check {[regexp {set_routing_layers -signal Metal\d-Metal5 -clock Metal\d-Metal5} $text]} \
    "the flow routes signals and clocks up to Metal5"
# The grid script is the one that the layout ran. A release that names
# another in LAYOUT_PDN_SCRIPT on the make command line finds it in the
# environment here.
set pdn_script $flow_dir/pdn.tcl
if {[info exists ::env(LAYOUT_PDN_SCRIPT)] && $::env(LAYOUT_PDN_SCRIPT) ne ""} {
    set pdn_script $::env(LAYOUT_PDN_SCRIPT)
}
set settings [open $pdn_script]
set text [read $settings]
close $settings
check {[regexp {define_pdn_grid -name core -pins TopMetal1 } $text] && ![string match *TopMetal2* $text]} \
    "the power grid has its pins on TopMetal1 and nothing on TopMetal2"

# GRID
# Metal5 stripes of both supplies cross the standard-cell area east to west,
# one pair every 26 rows, each crossing the TopMetal1 straps of its net.
set stripe_pitch [expr {26 * $row_height}]
set straps {}
set stripes {}
set macro_stripes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        check 0 "supply net $net_name exists"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            set width [um [expr {[$sbox xMax] - [$sbox xMin]}]]
            set height [um [expr {[$sbox yMax] - [$sbox yMin]}]]
            if {$layer eq "TopMetal1" && $height > $width} {
                dict lappend straps $net_name [list [um [$sbox xMin]] [um [$sbox xMax]]]
            } elseif {$layer eq "Metal5" && $width > 10 * $height} {
                set stripe [list [um [$sbox yMin]] [um [$sbox yMax]] [um [$sbox xMin]] [um [$sbox xMax]]]
                if {[lindex $stripe 0] > $row_top} {
                    dict lappend stripes $net_name $stripe
                } else {
                    lappend macro_stripes [list $net_name {*}$stripe]
                }
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set found [expr {[dict exists $stripes $net_name] ? [dict get $stripes $net_name] : {}}]
    set rows [lsort -real -unique [lmap stripe $found { format %.3f [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2}] }]]
    set expected [expr {int(($core_top - $row_top) / $stripe_pitch)}]
    check {[llength $rows] >= $expected && $expected > 0} \
        "$net_name Metal5 stripes east to west over the standard cells ([llength $rows] rows, at least $expected)"
    set off_pitch 0
    for {set index 1} {$index < [llength $rows]} {incr index} {
        set step [expr {[lindex $rows $index] - [lindex $rows [expr {$index - 1}]]}]
        if {abs($step - $stripe_pitch) > 0.01} {
            incr off_pitch
        }
    }
    check {$off_pitch == 0 && [llength $rows] > 1} "$net_name Metal5 stripes at a pitch of [format %.2f $stripe_pitch] um ($off_pitch steps off it)"
    set uncrossed 0
    foreach stripe $found {
        lassign $stripe low high left right
        set crossings 0
        foreach strap [expr {[dict exists $straps $net_name] ? [dict get $straps $net_name] : {}}] {
            if {[lindex $strap 0] >= $left && [lindex $strap 1] <= $right} {
                incr crossings
            }
        }
        if {$crossings == 0} {
            incr uncrossed
        }
    }
    check {$uncrossed == 0 && [llength $found] > 0} "$net_name Metal5 stripes each cross a TopMetal1 strap ($uncrossed do not)"
}

# SOUTH ROW GRID
# The Metal4 supply pins of one name span one band of the macro's height.
# Each band of every row SRAM carries a whole Metal5 stripe of its net, and
# no stripe over a row SRAM runs off its edge.
set bands {}
foreach mterm [$row_master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set low -Inf
    set high Inf
    set pins 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set low [expr {max($low, [um [$box yMin]])}]
            set high [expr {min($high, [um [$box yMax]])}]
            incr pins
        }
    }
    if {$pins > 0 && $low < $high} {
        lappend bands [list [$mterm getName] [expr {$type eq "POWER" ? "VDD" : "VSS"}] $low $high]
    }
}
check {[llength $bands] >= 2} "[llength $bands] Metal4 supply bands on [$row_master getName]"

foreach band $bands {
    lassign $band pin net_name low high
    set carried 0
    foreach inst [list $list0 $list1 $list2 $list3] {
        lassign [box $inst] left bottom right top
        if {[$inst getOrient] in {MX R180}} {
            lassign [list [expr {$top - $high}] [expr {$top - $low}]] band_low band_high
        } else {
            lassign [list [expr {$bottom + $low}] [expr {$bottom + $high}]] band_low band_high
        }
        set whole 0
        foreach stripe $macro_stripes {
            lassign $stripe name y1 y2 x1 x2
            if {$name eq $net_name && $y1 >= $band_low - 0.001 && $y2 <= $band_high + 0.001 \
                    && $x1 >= $left - $halo && $x2 <= $right + $halo} {
                set whole 1
            }
        }
        incr carried $whole
    }
    check {$carried == 4} "a whole $net_name Metal5 stripe on the $pin band of every row SRAM ($carried of 4)"
}

set off_macro 0
foreach inst [list $list0 $list1 $list2 $list3] {
    lassign [box $inst] left bottom right top
    foreach stripe $macro_stripes {
        lassign $stripe name y1 y2 x1 x2
        if {$x1 >= $left - $halo && $x2 <= $right + $halo && $y1 < $top && $y2 > $bottom \
                && ($y1 < $bottom - 0.001 || $y2 > $top + 0.001)} {
            incr off_macro
        }
    }
}
check {$off_macro == 0} "Metal5 stripes over the row SRAMs stay on them ($off_macro run off)"

puts "floorplan check: $failures failures"
if {$failures} {
    exit 1
}
