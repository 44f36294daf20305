# Setup and hold of the data clock gates' enables, from a placed database with estimated parasitics.
source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(GATE_TIMING_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ENABLE PINS
set pins {}
foreach inst [get_cells -hierarchical -filter "ref_name == $data_clock_gate"] {
  lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
}
if {[llength $pins] == 0} {
  puts "gate_timing FAIL no data clock gate in $::env(GATE_TIMING_DB)"
  exit 1
}

# SLACK PER GATE
set stream [open $::env(GATE_TIMING_REPORT) w]
puts $stream [format "%-64s %10s %10s" gate "setup slow" "hold fast"]
set worst_setup 1e30
set worst_hold 1e30
set rows {}
foreach pin $pins {
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
  if {$setup eq "" || $hold eq ""} {
    puts "gate_timing FAIL no timed path to [get_full_name $pin]"
    exit 1
  }
  lappend rows [list [get_full_name $pin] $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
foreach row [lsort -real -index 1 $rows] {
  puts $stream [format "%-64s %10.3f %10.3f" {*}$row]
}
close $stream

# WORST PATHS
report_checks -through [lindex [lsort -real -index 1 $rows] 0 0] -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
puts [format "gate_timing: %d gates, worst enable setup %.3f ns at slow, worst enable hold %.3f ns at fast" \
  [llength $pins] $worst_setup $worst_hold]
