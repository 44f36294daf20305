# Power of the bench workload by clock domain, for the record of signoff-8.
# The sign-off's own power check gives the total and the groups (clock,
# sequential, combinational, macro, pad); this session splits the same power
# by clock domain. Typical corner, the sign-off's typical SPEF and its workload
# activity (activity/activity.tcl of the run, which applies itself), func
# constraints with propagated clocks.
#   POWER_SPEF=... POWER_ACTIVITY=... openroad -exit -no_init -db 6_1_eco.odb power_domains.tcl
# Each instance goes to the clock found on its pins: a register, latch, clock
# gate or macro by the clock at its clock pin, a clock-tree cell by the clock
# that it carries, any other cell by the launching clock of the data at its
# output (several clocks: "several"; none: "none", such as constants and the
# test inputs). Pads are counted in their domain and again apart.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "power_domains FAIL no database loaded"
  exit 1
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(LUPINE_REPO)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power

proc clock_names {values} {
  return [lsort -unique [lmap clock $values {get_full_name $clock}]]
}

set power [dict create]
set count [dict create]
set pads 0.0
set total 0.0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set value [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![string is double -strict $value] || $value != $value} {
    puts "power_domains FAIL no power for [get_full_name $inst]"
    exit 1
  }
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    set clocks [concat $clocks [clock_names [get_property $pin clocks]]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set clocks [concat $clocks [clock_names [get_property $pin clock_domains]]]
    }
    set clocks [lsort -unique $clocks]
  }
  set domain [expr {[llength $clocks] == 0 ? "none" : ([llength $clocks] == 1 ? [lindex $clocks 0] : "several")}]
  dict set power $domain [expr {[dict exists $power $domain] ? [dict get $power $domain] + $value : $value}]
  dict incr count $domain
  set total [expr {$total + $value}]
  if {[string match PAD* [[$db_inst getMaster] getType]]} {
    set pads [expr {$pads + $value}]
  }
}
puts [format "%-10s %8s %10s %7s" domain cells mW share]
foreach domain [lsort [dict keys $power]] {
  puts [format "%-10s %8d %10.2f %6.1f%%" $domain [dict get $count $domain] [expr {1e3 * [dict get $power $domain]}] \
    [expr {100.0 * [dict get $power $domain] / $total}]]
}
puts [format "power_domains total %.2f mW, of which pads %.2f mW" [expr {1e3 * $total}] [expr {1e3 * $pads}]]
