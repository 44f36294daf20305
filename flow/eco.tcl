source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# The clock trim ran in a stage of its own (eco_clock_stage.tcl), whose
# routed database was extracted again: this stage times that extraction.
load_stage $db_dir/6_0_eco_clock.odb
set block [ord::get_db_block]
set clock_tree_built $::env(LUPINE_CLOCK_TREE)
read_constraints
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted from 6_0_eco_clock in sessions of their own, because extraction
# drops the router's patches from the database that it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LUPINE_ECO_DIR)/lupine_chip_$corner.spef
}
source [file join [file dirname [info script]] eco_targeted.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

# BUFFERS AFTER LOADED DRIVERS
# A driver on a failing setup path whose output slew shows a long wire, or a
# pin over its load or slew limit, gets a buffer that takes all its loads, in the site
# of a neighbour with slack to spare (eco_room_beside). Sizing left -0.387 ns at
# slow in run signoff-12 behind a scan flop at drive 1 into 103 fF, a
# sg13g2_nand3_1, which has no larger size, into 74 fF and a sg13g2_nand2_2
# into 82 fF, with two cfg_regs pins over 300 fF; a buffer after each of the
# two gates gave +0.066 ns in a probe. Flops keep their master (fixed_flops),
# since the scan checks know a scan flop by it. A buffer that does not improve
# its path's endpoint goes again. Paths within eco_buffer_margin of failing are
# taken, in up to eco_buffer_passes passes.
proc eco_load_violators {} {
  set pins {}
  foreach line [split [with_output_to_variable text {
      report_check_types -max_capacitance -violators -corner slow}; set text] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  # A pin over its slew limit stands for its net's driver, which gets the
  # buffer. The estimates before routing can put a long wire within the limit
  # that the extraction puts over it.
  foreach line [split [with_output_to_variable text {
      report_check_types -max_slew -violators -corner slow}; set text] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend pins $name
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      lappend pins [get_full_name $driver]
    }
  }
  return [lsort -unique $pins]
}

# Drivers to buffer: output pin -> endpoint of the path it was found on ("" for
# a load violator), leaving out pins already tried
proc eco_buffer_candidates {margin slew paths violators tried} {
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $paths \
                  -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      # Standard-cell outputs only: not a module's pin, a port or a pad
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]
          || [get_property $pin is_port] || [llength [get_cells -quiet -of_objects $pin]] == 0
          || [dict exists $drivers $name] || [dict exists $tried $name]} {
        continue
      }
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "CORE"
          && [get_property $pin slew_max] > $slew} {
        dict set drivers $name $endpoint
      }
    }
  }
  foreach name $violators {
    if {![dict exists $drivers $name] && ![dict exists $tried $name] && [llength [get_pins -quiet $name]] > 0
        && [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getMaster] getType] eq "CORE"} {
      dict set drivers $name ""
    }
  }
  return $drivers
}

# Passes: the paths are found again after each pass, since a buffer on one
# branch leaves an endpoint's next branch as its worst (run signoff-13: the
# buffers after a read-pointer bit's gates left the endpoint failing through
# the next bit's, whose flop drives 97 fF at 0.62 ns of slew).
proc eco_buffer_drivers {margin slew paths violators} {
  set nets {}
  set count 0
  set tried [dict create]
  for {set pass 1} {$pass <= $::eco_buffer_passes} {incr pass} {
    set pass_violators {}
    if {$pass == 1} {
      set pass_violators $violators
    }
    set drivers [eco_buffer_candidates $margin $slew $paths $pass_violators $tried]
    if {[dict size $drivers] == 0} {
      break
    }
    puts "buffer ECO pass $pass: [dict size $drivers] drivers"
    dict for {name endpoint} $drivers {
      dict set tried $name 1
      set pin [get_pins $name]
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [get_nets -of_objects $pin]
      # A driver that finds no room within 20 um looks within
      # eco_load_reach: a buffer that takes a wire of tens or hundreds of fF
      # gains more than the short wire to it costs, and the endpoint's
      # estimate below decides (run signoff-12: a cfg_regs register among
      # flops at 304.9 fF had no neighbour's site within 20 um).
      set room [eco_room_beside $cell sg13g2_buf_4]
      if {$room eq ""} {
        set room [eco_room_beside $cell sg13g2_buf_4 $::eco_load_reach]
      }
      if {$room eq ""} {
        puts "buffer ECO: $name: no neighbour's site within reach"
        continue
      }
      set before [expr {$endpoint eq "" ? 0.0 : [eco_endpoint_slack [get_pins $endpoint]]}]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $loads \
        -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -location [list 0 0] \
        -buffer_name eco_load_buffer[incr ::eco_load_buffers] -net_name eco_load_net$::eco_load_buffers]]
      eco_move_to_site $buffer $room
      eco_estimate_inst $buffer
      eco_estimate_inst $cell
      set after [expr {$endpoint eq "" ? 0.0 : [eco_endpoint_slack [get_pins $endpoint]]}]
      if {$endpoint ne "" && $after <= $before + 0.002} {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        eco_estimate_inst $cell
        puts [format "buffer ECO: %s: %.3f ns at its endpoint, %.3f ns with a buffer, left as it was" $name $before $after]
        continue
      }
      lappend nets {*}[eco_hold_site $buffer $room] {*}[eco_signal_nets $cell] {*}[eco_signal_nets $buffer]
      incr count
      puts [format "buffer ECO: %s: sg13g2_buf_4 in the site of %s, %.3f -> %.3f ns at its endpoint" \
        $name [$room getName] $before $after]
    }
  }
  puts [format "buffer ECO: %d buffers, worst setup %.3f ns at slow" $count [worst_slack -max -corner slow]]
  return [lsort -unique $nets]
}
set eco_load_buffers 0
set eco_load_reach 40.0
set eco_buffer_passes 3
# The buffer step takes every path within this of failing: the extraction
# of run signoff-13 read its worst path 0.146 ns under the ECO's estimate
# (0.36 ns in signoff-12), on nets that the ECO changed and routed again.
set eco_buffer_margin 0.2

# THE CLOCK TRIM, JUDGED ON EXTRACTED PARASITICS
# Every cell that the trim kept is measured here on the extraction of its
# routed nets, against the limits that the clock report holds (the trim aims
# inside them): anything still missing stops the flow before the repairs
# below.
if {$clock_tree_built} {
  lassign [eco_clock_plan 1] judged
  set clock_stream [open $report_dir/eco_clock.txt a]
  puts $clock_stream "after the trim, on the extracted parasitics of the routed 6_0_eco_clock: [dict size $judged] items"
  dict for {key values} $judged {
    puts $clock_stream "  $key: $values"
  }
  close $clock_stream
  # A clock net still over the slew target whose driver is a buffer gets a
  # larger size, timed on the same extracted wires: only the driver's drive
  # and its input pin change. Its loads and the driver's input must then be
  # within the target less eco_clock_slew_margin, since the sized cell's nets
  # are routed again below with the setup sizes. (The trim's estimates ran
  # low on some long clock wires: a repeater estimated at 0.064 ns read 0.156
  # ns on the extraction of a trial of c43931a.) Anything else still missing
  # stops the flow here, as before.
  set clock_sizes {}
  set clock_limit [expr {$clock_slew_target - $eco_clock_slew_margin}]
  set clock_stream [open $report_dir/eco_clock.txt a]
  dict for {key values} $judged {
    lassign $key kind name
    if {$kind ne "slew"} {
      continue
    }
    set net [$block findNet $name]
    set driver_inst [[$net getFirstOutput] getInst]
    set ref [[$driver_inst getMaster] getName]
    if {![regexp {^sg13g2_buf_[0-9]+$} $ref]} {
      continue
    }
    set input_net [[$driver_inst findITerm A] getNet]
    set fits ""
    foreach candidate [eco_larger_cells $ref] {
      eco_swap $driver_inst $candidate
      if {[eco_net_slew $net] <= $clock_limit && [eco_net_slew $input_net] <= $clock_limit} {
        set fits $candidate
        break
      }
    }
    set sized [format "driver %s -> %s: %.3f ns at the loads, %.3f ns at its input" \
      [$driver_inst getName] [expr {$fits eq "" ? "no size fits" : $fits}] [eco_net_slew $net] [eco_net_slew $input_net]]
    eco_swap $driver_inst $ref
    puts $clock_stream "  $key: $sized"
    puts "clock trim on the extraction: $name: $sized"
    if {$fits ne ""} {
      lappend clock_sizes [list [string map {\\ ""} [$driver_inst getName]] $ref $fits]
      dict unset judged $key
    }
  }
  close $clock_stream
  if {[dict size $judged] > 0} {
    error "the clock trim misses on extracted parasitics: [dict keys $judged] (see $report_dir/eco_clock.txt)"
  }
  if {[llength $clock_sizes]} {
    puts "clock trim judged on the extraction of 6_0_eco_clock: [llength $clock_sizes] clock drivers to size"
  } else {
    puts "clock trim judged on the extraction of 6_0_eco_clock: nothing missing"
  }
}

# SLACK BEFORE
# Hold is judged at both corners: the SRAM inputs bind at the slow one.
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min]
report_setup_summary $report_dir/eco_setup_before.txt
tee -quiet -file $report_dir/eco_hold_before.txt \
  {report_checks -path_delay min -format end -group_path_count 20 -digits 3}
puts [format "before the ECO: setup %.3f ns at slow, hold %.3f ns at fast, %.3f ns at slow" \
  $setup_slack [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# TEST-MODE HOLD
# Hold endpoints of the shift and capture modes, from sessions of their own,
# one a mode and a corner: pin -> {worst hold slack, least setup slack}.
set test_hold [dict create]
set test_mode [dict create]
set test_hold_slack 1e30
foreach list [glob $::env(LUPINE_ECO_DIR)/hold_{shift,capture}_{slow,fast}.txt] {
  regexp {hold_([a-z]+)_} [file tail $list] -> list_mode
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line pin slack setup
    if {![dict exists $test_hold $pin] || $slack < [lindex [dict get $test_hold $pin] 0]} {
      dict set test_mode $pin $list_mode
    }
    if {[dict exists $test_hold $pin]} {
      lassign [dict get $test_hold $pin] old_slack old_setup
      set slack [expr {min($slack, $old_slack)}]
      set setup [expr {min($setup, $old_setup)}]
    }
    dict set test_hold $pin [list $slack $setup]
    set test_hold_slack [expr {min($test_hold_slack, $slack)}]
  }
  close $stream
}
puts [format "test modes: %d hold endpoints below the margin, worst %.3f ns" [dict size $test_hold] \
  [expr {[dict size $test_hold] ? $test_hold_slack : 0.0}]]

# The ECO runs only on a violation, and then repairs to its margins: setup by
# sizing along the failing paths, hold by delay cells (eco_targeted.tcl), and
# only the nets of changed cells are routed again. LUPINE_ECO_FULL=1 takes
# the full repair instead, with every signal wire taken up.
# Delay cells of the targeted hold ECO: name, then its delay at the slow corner
# (upper, 23 fF load) and at the fast corner (lower, 1 fF load), in ns, from the
# kit's Liberty tables at 0.097 ns input slew.
set eco_delay_cells {sg13g2_buf_1 0.22 0.06 sg13g2_dlygate4sd1_1 0.33 0.10 sg13g2_dlygate4sd2_1 0.41 0.14 sg13g2_dlygate4sd3_1 0.71 0.27}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set masters [eco_masters]

# TEST-MODE SIZES
# Found on the setup and recovery paths of the shift and capture modes at slow
# (eco_endpoints.tcl); where both modes size one cell, the larger size stands.
set test_finals [dict create]
set test_originals [dict create]
foreach mode {shift capture} {
  set stream [open $::env(LUPINE_ECO_DIR)/sizes_${mode}_slow.txt]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name original final
    # The list names cells as the timer does; the database escapes the
    # brackets of a generate block's index (g_port\[4\]).
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "ECO: the $mode sizes name $name, which is [llength $cell] cells here"
    }
    set now [dict get $masters [[sta::sta_to_db_inst $cell] getName]]
    if {$now ne $original} {
      error "ECO: $name is $now, the $mode sizes expect $original"
    }
    dict set test_originals $name $original
    if {![dict exists $test_finals $name] || [eco_drive $final] > [eco_drive [dict get $test_finals $name]]} {
      dict set test_finals $name $final
    }
  }
  close $stream
}
set test_sizes [lmap {name final} $test_finals {list $name [dict get $test_originals $name] $final}]
puts "test modes: [llength $test_sizes] cells to size on setup and recovery paths"
# The clock drivers sized on the extraction go with them.
if {[info exists clock_sizes]} {
  foreach entry $clock_sizes {
    if {[dict exists $test_finals [lindex $entry 0]]} {
      error "ECO: [lindex $entry 0] is both a clock driver and a test-mode cell to size"
    }
  }
  set test_sizes [concat $test_sizes $clock_sizes]
}

set eco_kind none
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $test_hold_slack >= 0.0 && [llength $test_sizes] == 0} {
  puts "nothing to repair, 6_0_eco_clock is taken as it stands"
} elseif {![info exists ::env(LUPINE_ECO_FULL)] || $::env(LUPINE_ECO_FULL) ne "1"} {
  # TARGETED REPAIR
  # Setup by sizing along the failing paths, then hold by delay cells; only
  # the nets of changed cells are routed again.
  set eco_kind targeted
  eco_apply_sizes $test_sizes final
  set setup_slack [worst_slack -max -corner slow]
  if {$setup_slack < 0.0} {
    eco_size_setup $eco_setup_margin 4 50
    puts [format "setup ECO: worst setup %.3f ns at slow" [worst_slack -max -corner slow]]
  }
  # Every cell whose master changed, against the database as read
  set sizes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
      lappend sizes [list $name [dict get $masters $name] $master]
    }
  }
  puts "setup ECO: [llength $sizes] cells sized in all"
  eco_apply_sizes $sizes original
  remove_fillers
  global_route -start_incremental
  set touched [eco_apply_sizes $sizes final]
  # A cell that the sizing changed still stands at its old origin, at its new
  # width, until legalization, so its box may overlap a neighbour: it is no
  # room for a buffer (eco_room_beside leaves out eco_room_cells, and
  # legalization moves such a cell anyway).
  foreach entry $sizes {
    lappend eco_room_cells [lindex $entry 0]
  }
  set buffer_nets {}
  set violators [eco_load_violators]
  if {[worst_slack -max -corner slow] < $eco_buffer_margin || [llength $violators] > 0} {
    set buffer_nets [eco_buffer_drivers $eco_buffer_margin 0.3 50 $violators]
  }
  # Func endpoints and those of the test modes, each at its worst slack
  # and the mode of that slack, for the list of hold-fixing cells
  set worst [dict create]
  set worst_mode [dict create]
  foreach entry [eco_hold_endpoints $eco_hold_margin 100000] {
    lassign $entry pin slack
    dict set worst $pin $slack
    dict set worst_mode $pin func
  }
  set setup_caps [dict create]
  dict for {pin values} $test_hold {
    lassign $values slack setup
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
      dict set worst_mode $pin [dict get $test_mode $pin]
    }
    dict set setup_caps $pin $setup
  }
  set endpoints {}
  dict for {pin slack} $worst {
    lappend endpoints [list $pin $slack]
  }
  set endpoints [lsort -real -index 1 $endpoints]
  puts "hold ECO: [llength $endpoints] endpoints below $eco_hold_margin ns in the func and test modes"
  lassign [eco_mend_hold $endpoints $eco_hold_margin $eco_setup_margin $eco_delay_cells $setup_caps] mended hold_nets left
  puts "hold ECO: $mended endpoints mended with $::eco_buffers cells, [llength $left] left: $left"
  write_hold_cells eco [lmap entry $::eco_hold_inserted {
    lassign $entry name master pin
    list $name $master [dict get $worst_mode $pin]
  }]
  # Setup once more, since the delay cells came after the first sizing
  set late_sizes {}
  if {[worst_slack -max -corner slow] < 0.0} {
    set late_sizes [eco_size_setup $eco_setup_margin 4 50]
    puts [format "setup ECO after the delay cells: %d cells sized, worst setup %.3f ns at slow" \
      [llength $late_sizes] [worst_slack -max -corner slow]]
  }
  set late_nets [eco_apply_sizes $late_sizes final]
  set diode_nets [with_nets_free {macro_pin_diodes}]
  legalize_new_cells $masters
  eco_free_wires [concat $touched $buffer_nets $hold_nets $late_nets $diode_nets]
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  puts [format "after the ECO, before routing: setup %.3f ns at slow, hold %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min]]
} else {
  # FULL REPAIR (LUPINE_ECO_FULL=1)
  # repair_timing on a routed database crashes in this OpenROAD (the global
  # router's record of changed nets) or stops with RSZ-0074 where the routes
  # that it rebuilds from the wires miss a pin. Every signal wire is therefore
  # taken up, the stored guides serve as the global route, the repair
  # estimates the nets that it changes from them, and the design is routed
  # again in full: about two hours at this size.
  set eco_kind full
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_fillers
  global_route -start_incremental
  eco_apply_sizes $test_sizes final
  repair_timing -setup -setup_margin $eco_setup_margin
  record_hold_repair eco func {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  with_nets_free {macro_pin_diodes}
  legalize_new_cells $masters
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
}

if {$eco_kind ne "none"} {
  eco_route_and_fill eco
  # ROUND ON THE ROUTED ECO'S OWN EXTRACTION
  # The ECO judges setup on estimates for every net that it routes again,
  # and the sign-off's extraction read its worst path 0.146 ns worse (run
  # signoff-13: -0.047 ns at slow on one endpoint, estimated at +0.099 ns;
  # signoff-12: 0.36 ns). So the routed layout is extracted here as the
  # sign-off extracts it (flow/views.tcl, a session a corner), and where
  # setup at slow is within eco_setup_margin of failing, the buffer step runs
  # once more on those extracted wires, where only its own new nets are
  # estimated, and its nets are routed and filled again. On signoff-13's
  # final database and sign-off extraction this put the failing endpoint at
  # +0.151 ns, in memory.
  if {$eco_kind eq "targeted"} {
    set round_dir $::env(LUPINE_ECO_DIR)/eco_round2
    file mkdir $round_dir
    write_db $round_dir/eco.odb
    foreach corner {slow fast} {
      set ::env(LUPINE_VIEW_DB) $round_dir/eco.odb
      set ::env(LUPINE_VIEW_DIR) $round_dir
      set ::env(LUPINE_VIEW_CORNER) $corner
      if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] \
          [file join [file dirname [info script]] views.tcl] > $round_dir/extract_$corner.log 2>@1} message]} {
        error "ECO round 2: the extraction at $corner failed ($message), see $round_dir/extract_$corner.log"
      }
      read_spef -corner $corner $round_dir/lupine_chip_$corner.spef
    }
    file delete $round_dir/eco.odb
    set round_setup [worst_slack -max -corner slow]
    set round_violators [eco_load_violators]
    puts [format "ECO round 2, on the extraction of the routed ECO: setup %.3f ns at slow, hold %.3f ns, %d drivers of pins over their load or slew limit" \
      $round_setup [worst_slack -min] [llength $round_violators]]
    if {$round_setup < $eco_setup_margin || [llength $round_violators] > 0} {
      set masters [eco_masters]
      remove_fillers
      global_route -start_incremental
      set round_nets [eco_buffer_drivers $eco_setup_margin 0.3 50 $round_violators]
      lappend round_nets {*}[with_nets_free {macro_pin_diodes}]
      legalize_new_cells $masters
      eco_free_wires $round_nets
      global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_2.rpt
      puts [format "ECO round 2, before routing: setup %.3f ns at slow, hold %.3f ns" \
        [worst_slack -max -corner slow] [worst_slack -min]]
      eco_route_and_fill eco_2
    }
  }
} else {
  write_hold_cells eco {}
}
puts "ECO: $eco_kind"

# NAMES
# The clock stage gives its fanout buffers flat names where it makes them
# (signoff-7 read 130 STA-1648/1650 warnings on names that held the hierarchy
# separator, and those nets went unextracted into the ECO). One left would be
# a regression, so it stops the stage.
set hierarchical {}
foreach inst [$block getInsts] {
  if {[string match *_fanout* [$inst getName]] && [string first / [$inst getName]] >= 0} {
    lappend hierarchical [$inst getName]
  }
}
if {[llength $hierarchical] > 0} {
  error "[llength $hierarchical] clock fanout buffers have hierarchical names, the first [lindex $hierarchical 0]"
}

# A net that shares its name with an instance breaks the Verilog views, which
# declare both in one scope (signoff-6: reset10_l1_1), so it stops the stage.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share their name with an instance, the first [lindex $clashes 0]"
}

# FINAL DATABASE
# The DEF is written in the same session as the database, before any
# extraction.
stage_done 6_1_eco
write_def $db_dir/6_1_eco.def
