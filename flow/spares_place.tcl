source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

# RELEASED DATABASE
set ::clock_tree_built 1
read_db $::env(SPARES_START_DB)
read_libraries
read_constraints
set_wire_parasitics
set_cell_limits
set_layer_limits
source_tool_settings
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

# FILL
# The fill cells come out so that the spares find free sites; the fill
# stage puts back every one that no spare has taken.
set fill_record [open $layout_dir/spares_base_fill.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} {
        puts $fill_record [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
close $fill_record

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
write_list $layout_dir/spares_base_cells.txt [dict keys $base_cells]

# SPARE CELLS
# Places and tie assignments come from flow/spare_plan.py. Every cell is
# placed on whole sites in a gap that fill held, so nothing else moves.
set spares {}
set ties [dict create]

proc spare_cell {name master_name x y orient} {
    global block db spares
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $name
}

# One net for each tie cell, named after it.
proc spare_tie {name tie pins} {
    global block ties
    if {![dict exists $ties $tie]} {
        set net [odb::dbNet_create $block [regsub {_tielo$|_tiehi$} $tie {}]_net]
        [[$block findInst $tie] findITerm [expr {[string match *tiehi $tie] ? "L_HI" : "L_LO"}]] connect $net
        dict set ties $tie $net
    }
    set net [dict get $ties $tie]
    set inst [$block findInst $name]
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
}

source $::env(SPARES_PLAN)
global_connect

# Repair in later rounds must leave the spares and their ties alone.
foreach name $spares {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [dict values $ties] {
    $net setDoNotTouch 1
}
puts "SPARES placed: [llength $spares] cells, [dict size $ties] tie nets"

# CHECKS
# Each released cell must stand where it stood, and the spares must be
# legal where the plan put them.
set moved 0
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex $record 0]} {
        puts "SPARES released cell moved: $name"
        incr moved
    }
}
if {$moved} {
    error "spares: $moved released cells moved"
}
check_placement -verbose

foreach name $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "spares: [$iterm getName] has no tie"
        }
    }
}
write_list $layout_dir/spares_added.txt $spares
report_design_area
save_stage spares_1_place
