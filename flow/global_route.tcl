source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set input_db $::env(LUPINE_ROUTE_INPUT)
load_stage $input_db
puts "global route input: $input_db"

# From the clock-tree stage on, the SDC is read as after the tree and the
# clocks are propagated.
set clock_tree_built $::env(LUPINE_CLOCK_TREE)
read_constraints
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MACRO PIN DIODES
# Before the first route: the clock pins' diodes join the tree's nets, and a
# diode whose pin has a new buffer ahead of it moves to the pin's new net.
source [file join [file dirname [info script]] macro_diodes.tcl]
with_nets_free {
  macro_pin_diodes
}
detailed_placement
global_connect

# LAYERS
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
tee -variable route_log [list global_route -congestion_iterations $route_congestion_iterations \
  -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt]
if {![regexp {Final congestion report:\n(.*?\nTotal.*?)\n} $route_log -> usage]} {
  error "no congestion table in the global route log"
}
set stream [open $report_dir/route_usage.txt w]
puts $stream $usage
close $stream
regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $usage -> overflow

# Congestion picture
gui::show [subst -nocommands {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Pads/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -resolution 2.0 $report_dir/route_congestion.png
}] false

# Detailed routing is not started on an overflowing global route. The congested
# database is kept for a look in the GUI together with the report.
if {$overflow > 0} {
  write_db $db_dir/5_1_global_route_congested.odb
  error "global route leaves $overflow overflow, see $report_dir/route_congestion.rpt"
}

# ELECTRICAL REPAIR
# Slew, capacitance and fanout are repaired on the routed lengths, with the test
# inputs set free as at placement so that their trees are repaired too. The
# buffers that repair_design adds are judged on Steiner trees until they are
# routed, and the incremental route detours them through the channels between
# the macro rows by several times that length, so each pass is routed and
# estimated again before the next.
# Pad pins are not counted, since their slew and load come from the board.
proc free_case_ports {} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
}

proc restore_constraints {} {
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc electrical_violations {} {
  estimate_parasitics -global_routing
  free_case_ports
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  restore_constraints
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line] && ![regexp {^u_pad_\S+/pad\s} $line]} {
      incr count
    }
  }
  return $count
}

proc repair_on_routes {label} {
  global report_dir
  for {set pass 1} {$pass <= $::route_repair_passes} {incr pass} {
    set violations [electrical_violations]
    puts "electrical repair $label, pass $pass: $violations pins over a limit"
    if {$violations == 0} break
    free_case_ports
    repair_design -slew_margin $::design_slew_margin -cap_margin $::design_cap_margin
    restore_constraints
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_${label}_$pass.rpt
  }
}

repair_on_routes route

# TIMING REPAIR
# Setup and hold are repaired on the global routes, at both corners, with a
# margin for the change from estimated to extracted parasitics, so that the
# ECO stage on the routed database has little or nothing left to do.
if {$clock_tree_built} {
  estimate_parasitics -global_routing
  report_setup_summary $report_dir/route_global_setup_before_repair.txt
  repair_timing -setup -setup_margin $grt_setup_margin -verbose
  record_hold_repair global_route func {
    repair_timing -hold -hold_margin $grt_hold_margin -verbose
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
} else {
  write_hold_cells global_route {}
}

# Diodes again after the timing repair's buffers, ahead of the antenna
# repair, which then counts them, and of the last electrical repair, which
# sees their load.
global_route -start_incremental
with_nets_free {
  macro_pin_diodes
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_macro_diodes.rpt

# ANTENNAS
with_nets_free {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
check_placement -verbose

# ELECTRICAL REPAIR AFTER THE LAST CELLS
# Hold buffers and rerouted nets change loads, and each antenna diode is one
# more load, so that a net of eight sinks can reach twelve. The reset trees
# stay dont_touch here: the resizer counts a diode as fanout, the sign-off
# does not, and a split of a reset leaf only deepens its tree (signoff-6).
repair_on_routes final

# SRAM INPUTS
# The SRAM inputs allow 0.595 ns at slow. A gate with no larger size (the
# o21ai_1 on the gate-command address) cannot meet that over the channel, and
# repair_design leaves it, so a buffer goes in front of such a pin.
# insert_buffer crashes unless the legalizer is set up, which
# detailed_placement does.
detailed_placement
estimate_parasitics -global_routing
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $macro_input_slew} {
      insert_buffer -load_pins $pin -buffer_cell $macro_input_buffer -buffer_name macro_input_buffer -net_name macro_input
      puts "buffered [get_full_name $pin]"
    }
  }
}
global_route -start_incremental
with_nets_free {
  macro_pin_diodes
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_macro_inputs.rpt

# Antennas on the nets of these last repairs are mended by jumpers only, which
# add no load.
with_nets_free {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -jumper_only
}
check_placement -verbose
check_antennas -report_file $report_dir/route_global_antennas.txt
global_connect

# REPORTS
estimate_parasitics -global_routing
report_setup_summary $report_dir/route_global_setup_summary.txt
report_setup_paths $report_dir/route_global_setup_paths.txt 5
tee -quiet -file $report_dir/route_global_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_dir/route_global_checks.txt {report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 3}
lassign [core_utilization] core_area cell_area macro_area utilization
puts [format "utilization %.1f%%" $utilization]
foreach file {route_usage.txt route_global_setup_summary.txt} {
  set stream [open $report_dir/$file]
  puts [read $stream]
  close $stream
}

stage_done 5_1_global_route
