read_db $::env(FINAL_ODB)

# CUT RESISTANCE
# The layout stages leave the wire estimate's via values in the database, a
# tenth of the kit's (2 ohms a cut on Via1 against 20), and extraction takes
# its via resistance from there. The kit's values are put back first.
set tech_lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $tech_lef] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^END\M} $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            puts "cut resistance $layer $ohms ohms"
        }
    }
}
close $tech_lef

# EXTRACTION
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF_RAW)

# CORNER
# The rules are nominal, so the corner's capacitance is set by the file's
# unit (1.12 PF for max RC), and the values stay as extracted.
set raw [open $::env(VIEW_SPEF_RAW)]
set spef [open $::env(VIEW_SPEF) w]
set scaled 0
while {!$scaled && [gets $raw line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
        set scaled 1
    }
    puts $spef $line
}
fcopy $raw $spef
close $raw
close $spef
file delete $::env(VIEW_SPEF_RAW)
if {!$scaled} {
    error "$::env(VIEW_SPEF_RAW) has no *C_UNIT 1 PF line to scale"
}
puts "capacitance unit [format %g $::env(VIEW_CAP_SCALE)] PF"
