# CLOCK TRIM STAGE
# The clock trim of eco_clock.tcl on the filled database and its extracted
# parasitics, routed and filled again, so that its cells are extracted in
# sessions of their own before the ECO (eco.tcl) judges them and repairs
# timing on that extraction.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]

load_stage $db_dir/5_3_fill.odb
set block [ord::get_db_block]
set clock_tree_built $::env(LUPINE_CLOCK_TREE)
read_constraints
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted from 5_3_fill in sessions of their own, because extraction drops
# the router's patches from the database that it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LUPINE_ECO_DIR)/fill/lupine_chip_$corner.spef
}
source [file join [file dirname [info script]] eco_targeted.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

# PLAN
set clock_plan [dict create]
if {$clock_tree_built} {
  lassign [eco_clock_plan] clock_plan clock_leaves rx_least clock_window
}
set clock_stream [open $report_dir/eco_clock.txt w]
puts $clock_stream "before the trim, on the extracted parasitics of 5_3_fill: [dict size $clock_plan] items"
dict for {key values} $clock_plan {
  puts $clock_stream "  $key: $values"
}
close $clock_stream
puts "clock trim: [dict size $clock_plan] items: [dict keys $clock_plan]"

# TRIM
# Inside the router's incremental window, so that only the nets of changed
# cells are routed again.
if {[dict size $clock_plan] > 0} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set masters [eco_masters]
  remove_fillers
  global_route -start_incremental
  lassign [eco_clock_trim $clock_plan $clock_leaves $rx_least $clock_window] lines nets
  set clock_stream [open $report_dir/eco_clock.txt a]
  puts $clock_stream "changes, with the nets at added cells estimated from placement:"
  foreach line $lines {
    puts $clock_stream "  $line"
    puts "clock trim: $line"
  }
  close $clock_stream
  legalize_new_cells $masters
  eco_free_wires $nets
  global_route -end_incremental -congestion_report_file $report_dir/eco_clock_congestion.rpt
  eco_route_and_fill eco_clock
} else {
  puts "nothing to trim, 5_3_fill is taken as it stands"
}

stage_done 6_0_eco_clock
