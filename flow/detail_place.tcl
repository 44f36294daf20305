source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage $db_dir/3_1_global_place.odb
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# SLEW, CAPACITANCE AND FANOUT
# The resizer skips nets that case analysis holds constant, so the test inputs
# are set free during the repair to get their buffer trees, and the SDC is read
# again afterwards.
estimate_parasitics -placement
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
read_constraints

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_setup_summary $report_dir/place_setup_summary.txt
report_setup_paths $report_dir/place_setup_paths.txt 5
report_module_area $report_dir/place_area_by_module.txt
tee -quiet -file $report_dir/place_checks.txt {check_setup -verbose}
tee -quiet -append -file $report_dir/place_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_dir/place_checks.txt {report_checks -path_delay min -corner fast -format end -group_path_count 3 -digits 3}
lassign [core_utilization] core_area cell_area macro_area utilization
set stream [open $report_dir/place_utilization.txt w]
puts $stream [format "core %.0f um2, standard cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area $utilization]
close $stream
puts [format "utilization %.1f%%" $utilization]
foreach file {place_setup_summary.txt place_utilization.txt} {
  set stream [open $report_dir/$file]
  puts [read $stream]
  close $stream
}

stage_done 3_2_detail_place
