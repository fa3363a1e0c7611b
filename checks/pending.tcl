source [file join [file dirname [info script]] support.tcl]

# Rows of the pending list are "KEY  reason". The own checks' keys carry no
# colon, so the sign-off command leaves them to the project.
lassign $argv results_dir pending

set verdicts {}
foreach path [lsort [glob -nocomplain -directory $results_dir *.txt]] {
    foreach line [split [read_text $path] \n] {
        if {[regexp {^CHECK (\S+) (PASS|FAIL) (.*)$} $line -> name verdict figure]} {
            dict set verdicts $name [list $verdict $figure]
        }
    }
}
if {[dict size $verdicts] == 0} {
    puts stderr "pending: no CHECK lines in $results_dir"
    exit 1
}

set kept {}
if {[file exists $pending]} {
    foreach line [split [string trimright [read_text $pending] \n] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {![dict exists $verdicts $key]} {
            lappend kept $line
        }
    }
}

set added 0
dict for {name result} $verdicts {
    lassign $result verdict figure
    if {$verdict eq "FAIL"} {
        lappend kept "$name  $figure"
        incr added
    }
}
write_text $pending "[join $kept \n]\n"
puts "pending: $added rows of own checks in $pending"
