source [file join [file dirname [info script]] settings.tcl]

set flow_dir   $::env(LUPINE_FLOW_DIR)
set db_dir     $flow_dir/db
set report_dir $flow_dir/reports
file mkdir $db_dir $report_dir

# LIBRARIES AND CORNERS
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

set rc_file [file join [file dirname [info script]] rc.tcl]

proc load_stage {db_file} {
  read_libraries
  read_db $db_file
  foreach cell [concat $::env(DONT_USE_CELLS) $::fixed_flops] {
    set_dont_use [get_lib_cells -quiet */$cell]
  }
  source $::rc_file
}

# CONSTRAINTS
# OpenSTA only warns about an object that matches nothing, so its messages are
# caught and such a warning stops the stage.
proc read_constraints {} {
  global report_dir
  set messages $report_dir/sdc_messages.txt
  tee -quiet -file $messages [list read_sdc $::env(LUPINE_SDC)]
  set stream [open $messages]
  set text [read $stream]
  close $stream
  puts -nonewline $text
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $text]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] SDC object(s) match nothing in $::env(LUPINE_SDC)"
  }
}

proc stage_done {db_name} {
  global db_dir
  write_db $db_dir/$db_name.odb
  puts "saved $db_dir/$db_name.odb"
}

# DONT_TOUCH NETS
# The reset trees' nets are dont_touch, and odb refuses to join an antenna
# diode to such a net, so the flag is lifted around the antenna repairs.
proc with_nets_free {body} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held [$net getName]
    }
  }
  catch {uplevel 1 $body} result options
  set block [ord::get_db_block]
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  return -options $options $result
}

# HOLD-FIXING CELLS
# Every cell that a hold repair inserts is written to
# reports/hold_cells_LABEL.txt (name, master, mode), which the hold_fix_share
# check reads against the final database. record_hold_repair runs a repair
# that inserts cells of its own in the given mode and lists what is new after
# it; write_hold_cells writes a list that a stage keeps itself (the ECO).
proc write_hold_cells {label entries} {
  global report_dir
  # A listed name that the database does not hold stops the stage (signoff-8
  # listed the ECO's 86 delay cells by the names asked for, not those made).
  set block [ord::get_db_block]
  foreach entry $entries {
    if {[$block findInst [lindex $entry 0]] eq "NULL"} {
      error "hold-fixing cells of $label: no instance [lindex $entry 0] in the database"
    }
  }
  set stream [open $report_dir/hold_cells_$label.txt.part w]
  puts $stream "# hold-fixing cells inserted by the $label stage: instance master mode"
  # Each line is a Tcl list, so that escaped names read back as they stand.
  foreach entry $entries {
    puts $stream [list {*}$entry]
  }
  close $stream
  file rename -force $report_dir/hold_cells_$label.txt.part $report_dir/hold_cells_$label.txt
  puts "hold-fixing cells of $label: [llength $entries] listed in $report_dir/hold_cells_$label.txt"
}

proc record_hold_repair {label mode body} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  uplevel 1 $body
  set entries {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend entries [list [$inst getName] [[$inst getMaster] getName] $mode]
    }
  }
  write_hold_cells $label $entries
}
