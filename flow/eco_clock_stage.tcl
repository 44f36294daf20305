# CLOCK TRIM STAGE
# The clock trim of eco_clock.tcl on the filled database and its extracted
# parasitics, routed and filled again, so that its cells are extracted in
# sessions of their own before the ECO (eco.tcl) judges them and repairs
# timing on that extraction.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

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
  lappend nets {*}[with_nets_free {macro_pin_diodes}]
  legalize_new_cells $masters
  eco_free_wires $nets
  global_route -end_incremental -congestion_report_file $report_dir/eco_clock_congestion.rpt
  eco_route_and_fill eco_clock
} else {
  puts "nothing to trim, 5_3_fill is taken as it stands"
}

# ROUNDS ON THE STAGE'S OWN EXTRACTION
# The trim judges its repeaters on wires estimated from placement, which ran
# low on some long clock wires and missed legalization's moves (three builds
# stopped at the ECO's judgement: 0.064 to 0.104 ns estimated, 0.151 to 0.174
# ns extracted). So the routed layout is extracted here as the ECO extracts it
# (flow/views.tcl, a session a corner), the clock report's limits are judged
# on it, and the clock nets still over the slew target are trimmed again on
# their extracted wires, routed and filled, for up to eco_clock_rounds rounds
# in all. A size change keeps the wires that the extraction read, so it aims
# within eco_clock_slew_margin of the target; a new repeater keeps the full
# margin. A transmit, receive or lead item left over is not trimmed twice: the
# ECO's judgement stops the flow on it.
set eco_clock_rounds 4
set ::eco_clock_exact_target [expr {$clock_slew_target - $eco_clock_slew_margin}]
for {set round 2} {$clock_tree_built && [dict size $clock_plan] > 0 && $round <= $eco_clock_rounds} {incr round} {
  set round_dir $::env(LUPINE_ECO_DIR)/clock_round$round
  file mkdir $round_dir
  write_db $round_dir/trim.odb
  foreach corner {slow fast} {
    set ::env(LUPINE_VIEW_DB) $round_dir/trim.odb
    set ::env(LUPINE_VIEW_DIR) $round_dir
    set ::env(LUPINE_VIEW_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] \
        [file join [file dirname [info script]] views.tcl] > $round_dir/extract_$corner.log 2>@1} message]} {
      error "clock trim round $round: the extraction at $corner failed ($message), see $round_dir/extract_$corner.log"
    }
    read_spef -corner $corner $round_dir/lupine_chip_$corner.spef
  }
  file delete $round_dir/trim.odb
  lassign [eco_clock_plan 1] judged
  set clock_stream [open $report_dir/eco_clock.txt a]
  puts $clock_stream "round $round, on the extraction of the routed trim: [dict size $judged] items"
  dict for {key values} $judged {
    puts $clock_stream "  $key: $values"
  }
  close $clock_stream
  puts "clock trim round $round: [dict size $judged] items on the extraction: [dict keys $judged]"
  set again [dict filter $judged script {key values} {expr {[lindex $key 0] eq "slew"}}]
  if {[dict size $judged] == 0 || [dict size $again] < [dict size $judged] || $round == $eco_clock_rounds} {
    break
  }
  set masters [eco_masters]
  remove_fillers
  global_route -start_incremental
  lassign [eco_clock_trim $again {} 0 {0 0 0}] lines nets
  set clock_stream [open $report_dir/eco_clock.txt a]
  puts $clock_stream "round $round, changes (sizes on the extracted wires, added cells' nets estimated):"
  foreach line $lines {
    puts $clock_stream "  $line"
    puts "clock trim round $round: $line"
  }
  close $clock_stream
  lappend nets {*}[with_nets_free {macro_pin_diodes}]
  legalize_new_cells $masters
  eco_free_wires $nets
  global_route -end_incremental -congestion_report_file $report_dir/eco_clock_congestion_$round.rpt
  eco_route_and_fill eco_clock_$round
}

stage_done 6_0_eco_clock
