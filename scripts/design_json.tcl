#!/usr/bin/env tclsh
package require json

proc value {design args} {
  if {![dict exists $design {*}$args]} {
    return {}
  }
  set found [dict get $design {*}$args]
  if {$found eq "null"} {
    return {}
  }
  return $found
}

proc file_list {design bench} {
  set lines {}
  foreach dir [value $design inc] {
    lappend lines +incdir+$dir
  }
  foreach define [value $design defines] {
    lappend lines +define+$define
  }
  if {$bench} {
    foreach dir [value $design bench inc] {
      lappend lines +incdir+$dir
    }
    foreach define [value $design bench defines] {
      lappend lines +define+$define
    }
  }
  lappend lines {*}[value $design files]
  if {$bench} {
    lappend lines {*}[value $design bench files]
  }
  return $lines
}

lassign $argv view path
if {$path eq ""} {
  set path design.json
}
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

switch -- $view {
  top {
    puts [value $design top]
  }
  files {
    puts [join [value $design files] "\n"]
  }
  include_files {
    foreach dir [value $design inc] {
      foreach name [lsort [glob -nocomplain -directory $dir *.svh *.vh]] {
        puts $name
      }
    }
  }
  rtl_list {
    puts [join [file_list $design 0] "\n"]
  }
  bench_list {
    puts [join [file_list $design 1] "\n"]
  }
  bench_top {
    puts [value $design bench top]
  }
  bench_runs {
    foreach run [value $design bench plusargs] {
      puts $run
    }
  }
  bench_timescale {
    set timescale [value $design bench timescale]
    if {$timescale eq ""} {
      set timescale 1ns/1ps
    }
    puts $timescale
  }
  period {
    puts [value [lindex [value $design clocks] 0] period_ns]
  }
  default {
    puts stderr "design_json.tcl: unknown view '$view'"
    exit 1
  }
}
