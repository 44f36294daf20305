source [file join [file dirname [info script]] common.tcl]

load_stage $db_dir/5_1_global_route.odb
if {![grt::have_routes]} {
  error "5_1_global_route.odb holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set route_arguments [list -droute_end_iter $detail_route_iterations -verbose 1 -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_arguments

# ANTENNAS
# Each round of diodes is routed again. The rounds stop once check_antennas is
# clean or the round limit is reached.
set round 0
while {[check_antennas] > 0 && $round < $antenna_iterations} {
  with_nets_free {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  }
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $report_dir/route_antennas.txt
global_connect

# Each diode of the antenna rounds is one more load on a net that no repair
# sees again before the ECO, so the nets over the fanout limit are listed here.
tee -quiet -file $report_dir/route_fanout.txt {report_check_types -max_fanout -violators}

# CHECKS
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations after $detail_route_iterations iterations, see $report_dir/route_drc.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets after detailed route"
}

stage_done 5_2_detail_route
