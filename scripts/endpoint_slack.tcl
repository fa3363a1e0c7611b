# Setup slack of every endpoint at one corner, with its worst path's start
# point, for scripts/path_classes.py.
foreach library $::env(SLACK_LIBS) {
    read_liberty $library
}
read_db $::env(SLACK_ODB)
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {![info exists ::env(SLACK_SPEF)] || $::env(SLACK_SPEF) eq ""} {
    estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation

# One line for each endpoint: slack, start point, end point.
set out [open $::env(SLACK_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.4f\t%s\t%s" [get_property $path slack] $start $end]
    incr count
}
close $out
puts "endpoint_slack: $count endpoints written"
if {$count == 0} {
    exit 1
}
