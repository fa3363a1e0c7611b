read_db $::env(FINAL_ODB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name stroke_gen $::env(VIEW_LIBERTY)
