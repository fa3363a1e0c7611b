read_db $::env(FINAL_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the chip
# can cross it on TopMetal2 only. The supply pins are the TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# NETLISTS
# Filler cells have no pins but their supplies, so the netlist without
# supplies leaves them out. The one with supplies keeps them for LVS.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
