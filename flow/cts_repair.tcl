source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage $db_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict incr start_masters [[$inst getMaster] getName]
}

# Worst and total negative slack with failing and total endpoints for each
# path group, one corner and check at a time.
proc slack_summary {min_max corner} {
  tee -quiet -variable text [list report_checks -path_delay $min_max -corner $corner -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3]
  set summary [dict create]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(max|min)_delay/\S+ group (.+)$} $line -> kind name]} {
      set group $name
      dict set summary $group [list 1e30 0.0 0 0]
      continue
    }
    if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      lassign [dict get $summary $group] worst total failing endpoints
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set summary $group [list $worst $total $failing [incr endpoints]]
    }
  }
  return $summary
}

proc report_slacks {path title} {
  set stream [open $path w]
  puts $stream $title
  puts $stream [format "%-14s %-24s %10s %12s %9s %10s" check "path group" "WNS (ns)" "TNS (ns)" failing endpoints]
  foreach {check min_max corner} {setup max slow hold min slow hold min fast} {
    dict for {group values} [slack_summary $min_max $corner] {
      lassign $values worst total failing endpoints
      puts $stream [format "%-14s %-24s %10.3f %12.3f %9d %10d" "$check $corner" $group $worst $total $failing $endpoints]
    }
  }
  close $stream
  set stream [open $path]
  puts [read $stream]
  close $stream
}

proc report_tx_outputs {path} {
  set stream [open $path w]
  puts $stream "RMII transmit outputs, slack at each corner (ns)"
  puts $stream [format "%-16s %12s %12s %12s %12s" port "setup slow" "hold slow" "setup fast" "hold fast"]
  foreach port [lsort [lmap port [get_ports {RMII*_TX*}] {get_full_name $port}]] {
    set values {}
    foreach corner {slow fast} {
      foreach min_max {max min} {
        lappend values [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay $min_max \
          -corner $corner] 0] slack]
      }
    }
    puts $stream [format "%-16s %12.3f %12.3f %12.3f %12.3f" $port {*}$values]
  }
  close $stream
}

estimate_parasitics -placement
report_slacks $report_dir/cts_repair_before.txt "Before repair, propagated clocks"

# SLEW, CAPACITANCE AND FANOUT
# As in placement, the test inputs are set free so that the resizer buffers
# them, and the constraints are read again afterwards. Nets moved by the
# clock stage (gate enables, the moved pad registers' data) are repaired here.
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
read_constraints
set_propagated_clock [all_clocks]

# SETUP AND HOLD
# Setup is worst at the slow corner and hold at the fast one, and both are
# loaded, so each repair sees its own corner. The hold margin is kept wide
# because a margin of 0.03 ns left nothing after extraction.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
# Every cell that the hold repair inserts is listed for the hold_fix_share
# check (reports/hold_cells_cts_repair.txt).
record_hold_repair cts_repair func {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# LEGALIZATION
detailed_placement

# The mirroring runs in a session of its own on the legalized database, and
# the orientations that it chooses are copied back by name. Run here, it took
# nets of equal length in the order of their addresses in memory, which the
# repairs above leave different from run to run on several threads, so two
# builds of the same 4_1_cts.odb differed in one flop's orientation.
set mirror_db $db_dir/4_2_cts_legal.odb
set mirror_list $db_dir/4_2_cts_mirrored.txt
write_db $mirror_db
set ::env(LUPINE_MIRROR_DB) $mirror_db
set ::env(LUPINE_MIRROR_LIST) $mirror_list
puts [exec openroad -exit -no_init -threads 1 [file join [file dirname [info script]] mirror.tcl] 2>@1]
set stream [open $mirror_list]
while {[gets $stream line] >= 0} {
  lassign $line name orient
  [$block findInst $name] setLocationOrient $orient
}
close $stream
file delete $mirror_db $mirror_list
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_slacks $report_dir/cts_repair_slacks.txt "After repair, propagated clocks"
tee -quiet -file $report_dir/cts_repair_paths.txt {report_checks -path_delay max -corner slow -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report_dir/cts_repair_paths.txt {report_checks -path_delay min -corner slow \
  -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $report_dir/cts_repair_paths.txt {report_checks -path_delay min -corner fast \
  -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3}
report_tx_outputs $report_dir/cts_repair_tx_outputs.txt
tee -quiet -file $report_dir/cts_repair_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set stream [open $report_dir/cts_repair_cells.txt w]
puts $stream "cells added by repair: [expr {[llength [$block getInsts]] - $start_cells}]"
dict for {master count} $masters {
  set before [expr {[dict exists $start_masters $master] ? [dict get $start_masters $master] : 0}]
  if {$count != $before} {
    puts $stream [format "%-24s %+6d" $master [expr {$count - $before}]]
  }
}
close $stream
lassign [core_utilization] core_area cell_area macro_area utilization
puts [format "utilization %.1f%%" $utilization]

stage_done 4_2_cts_repair
