source [file join [file dirname [info script]] common.tcl]

# Each session writes the views of one corner or one mode, or the corner-free
# views, from one database into one folder.
set view_db $::env(LUPINE_VIEW_DB)
set view_dir $::env(LUPINE_VIEW_DIR)
set corner [expr {[info exists ::env(LUPINE_VIEW_CORNER)] ? $::env(LUPINE_VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(LUPINE_VIEW_MODE)] ? $::env(LUPINE_VIEW_MODE) : ""}]
set design lupine_chip
file mkdir $view_dir

# LIBRARIES
# A timing model written with several corners loaded takes the slow corner's
# delays into the fast one, so a session loads one corner only.
set library_corner [expr {$corner ne "" ? $corner : "slow"}]
define_corners $library_corner
foreach lib $::env([string toupper $library_corner]_LIB_FILES) {
  read_liberty -corner $library_corner $lib
}
read_db $view_db
set clock_tree_built $::env(LUPINE_CLOCK_TREE)

if {$corner ne ""} {
  # PARASITICS
  # The kit has one extraction table, so every corner's SPEF comes from it,
  # with the corner's C scale in its header as the sign-off writes it.
  source $rc_file
  set technology [ord::get_db_tech]
  dict for {layer ohms} $extraction_cuts {
    [$technology findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $library_corner
  extract_parasitics -ext_model_file $extraction_rules
  set raw $view_dir/${design}_$corner.spef.raw
  write_spef $raw
  set stream [open $raw]
  set text [read $stream]
  close $stream
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [dict get $extraction_scale $corner] PF\n" text] != 1} {
    error "no *C_UNIT 1 PF line in $raw"
  }
  set stream [open $view_dir/${design}_$corner.spef w]
  puts -nonewline $stream $text
  close $stream
  file delete $raw
  read_spef $view_dir/${design}_$corner.spef

  if {[info exists ::env(LUPINE_VIEW_LIBERTY)]} {
    # TIMING MODEL
    # The board's driving cell would be counted into every input arc of the
    # model, so the SDC is read without it.
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell
    if {$clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set summary [format "%s corner, extracted: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
    puts $summary
    set stream [open $report_dir/final_timing_$corner.txt w]
    puts $stream $summary
    close $stream
    tee -quiet -append -file $report_dir/final_timing_$corner.txt \
      {report_checks -path_delay min_max -format end -group_path_count 10 -digits 3}
    tee -quiet -append -file $report_dir/final_timing_$corner.txt \
      {report_check_types -max_slew -max_capacitance -max_fanout -violators}

    # The model holds the tree's insertion delay, not the source latency.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  }
} elseif {$mode ne ""} {
  # CONSTRAINTS
  read_constraints
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
} else {
  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # Cells without a signal pin or a timing view (fill, I/O fillers, corners,
  # bond pads) stay out of the netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 || [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v

  # The supply pads stay in the netlist with supply pins, so that it shows
  # where VDD, VSS, IOVDD and IOVSS enter.
  set physical [lmap master $physical {expr {$master in $supply_pad_masters ? [continue] : $master}}]
  write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/${design}_pg.v
}
