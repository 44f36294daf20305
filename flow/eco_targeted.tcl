# TARGETED HOLD ECO
# Sourced by eco.tcl. Where only a few hold endpoints miss and setup is met,
# each is mended by a delay cell in front of its load pin, placed beside it.
# Only the nets of those pins lose their wires, so that the router keeps the
# rest of the routed database; a full reroute takes about an hour at this size.
#
# eco_hold_endpoints: {pin corner slack} for every hold endpoint below the
# margin, worst first, at both corners.
proc eco_hold_endpoints {margin limit {corners {fast slow}}} {
  set found [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count $limit \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  set result {}
  dict for {pin slack} $found {
    lappend result [list $pin $slack]
  }
  return [lsort -real -index 1 $result]
}

proc eco_setup_slack {pin} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# Delay cells from the shortest up; each is taken only where the endpoint's
# setup slack keeps its margin after the cell's slow-corner delay.
set ::eco_buffers 0
# Delay cells inserted: {instance master endpoint pin}
set ::eco_hold_inserted {}
# setup_caps: pin -> the least setup slack of that pin in the other modes,
# which a delay cell must keep as well.
proc eco_mend_hold {endpoints hold_margin setup_margin cells {setup_caps {}}} {
  global block
  set touched {}
  set mended 0
  set left {}
  foreach entry $endpoints {
    lassign $entry pin slack
    # Ports are left to the full ECO: their delay belongs to the clock plan.
    if {[llength [get_pins -quiet $pin]] == 0} {
      lappend left $pin
      puts [format "hold ECO: %s, slack %.3f ns: a port, left out" $pin $slack]
      continue
    }
    # Reset trees are dont_touch: a removal miss there is left, not buffered.
    if {[[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] isDoNotTouch]} {
      lappend left $pin
      puts [format "hold ECO: %s, slack %.3f ns: on a dont_touch net, left out" $pin $slack]
      continue
    }
    set setup [eco_setup_slack $pin]
    if {[dict exists $setup_caps $pin]} {
      set setup [expr {min($setup, [dict get $setup_caps $pin])}]
    }
    set pin_object [get_pins $pin]
    set net [get_nets -of_objects $pin_object]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin_object]]
    set location [$inst getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    # The smallest single cell that covers the miss, else a string of the
    # largest one.
    set chain {}
    foreach {cell slow_delay fast_delay} $cells {
      if {$fast_delay + $slack >= $hold_margin && $setup - $slow_delay >= $setup_margin} {
        set chain [list $cell]
        break
      }
    }
    if {$chain eq {}} {
      set count [expr {int(ceil(($hold_margin - $slack) / $fast_delay))}]
      if {$setup - $count * $slow_delay >= $setup_margin && $count <= 4} {
        set chain [lrepeat $count $cell]
      }
    }
    set done 0
    if {$chain ne {}} {
      foreach cell $chain {
        set net [get_nets -of_objects $pin_object]
        lappend touched [[sta::sta_to_db_net $net] getName]
        set name [format "eco_hold_%d" [incr ::eco_buffers]]
        # insert_buffer adds a number to the name that it is given, so the
        # list takes the name of the cell that it made.
        set made [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net $net -load_pins $pin_object \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        lappend ::eco_hold_inserted [list [[sta::sta_to_db_inst $made] getName] $cell $pin]
        lappend touched [[sta::sta_to_db_net [get_nets -of_objects $pin_object]] getName]
      }
      puts [format "hold ECO: %s, slack %.3f ns, setup %.3f ns: %s" $pin $slack $setup [join $chain " + "]]
      incr mended
      set done 1
    }
    if {!$done} {
      lappend left $pin
      puts [format "hold ECO: %s, slack %.3f ns, setup %.3f ns: no delay cell fits" $pin $slack $setup]
    }
  }
  return [list $mended [lsort -unique $touched] $left]
}

# TARGETED SETUP REPAIR
# repair_timing crashes on the routed database, so setup misses are mended by
# sizing up the cells along each failing path, one cell at a time, keeping a
# size only where the endpoint's slack gains. The sizes are found first and
# undone, then done again inside the global router's incremental window, so
# that the router knows which nets to route again.
proc eco_larger_cells {ref} {
  if {![regexp {^(.+)_([0-9]+)$} $ref -> base drive]} {
    return {}
  }
  set result {}
  foreach size {2 3 4 6 8 12 16} {
    if {$size > $drive && [llength [get_lib_cells -quiet */${base}_$size]] > 0} {
      lappend result ${base}_$size
    }
  }
  return $result
}

proc eco_drive {ref} {
  if {![regexp {_([0-9]+)$} $ref -> drive]} {
    error "ECO: no drive strength in $ref"
  }
  return $drive
}

proc eco_endpoint_slack {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# Cells that are not sized: registers, latches, clock gates, macros, pads,
# delay and antenna cells.
set ::eco_fixed_cells {sdfrbp|dfrbp|dllrq|dlhq|lgcp|slgcp|RM_IHPSG13|IOPad|dlygate|antenna|tiehi|tielo}

proc eco_size_setup {margin rounds paths_per_round} {
  set sized [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $paths_per_round \
                 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    # Path objects go stale once a cell changes: names are taken first.
    set work {}
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set endpoint_name [get_full_name $endpoint]
      set kind [expr {[llength [get_ports -quiet $endpoint_name]] > 0 ? "port" : "pin"}]
      set drivers {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]] > 0} {
          lappend drivers [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend work [list $kind $endpoint_name $drivers]
    }
    set progress 0
    foreach item $work {
      lassign $item kind endpoint_name drivers
      set endpoint [expr {$kind eq "port" ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]
      set slack [eco_endpoint_slack $endpoint]
      if {$slack >= $margin} {
        continue
      }
      foreach cell_name $drivers {
        set cell [get_cells $cell_name]
        set ref [get_property $cell ref_name]
        if {[regexp $::eco_fixed_cells $ref]} {
          continue
        }
        set best $ref
        set best_slack $slack
        foreach candidate [eco_larger_cells $ref] {
          replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
          set trial [eco_endpoint_slack $endpoint]
          if {$trial > $best_slack + 0.002} {
            set best $candidate
            set best_slack $trial
          }
        }
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        if {$best ne $ref} {
          set name [get_full_name $cell]
          if {![dict exists $sized $name]} {
            dict set sized $name $ref
          }
          set slack $best_slack
          incr progress
        }
      }
    }
    puts [format "setup ECO round %d: %d cells sized, worst slack %.3f ns" $round $progress [worst_slack -max -corner slow]]
    if {$progress == 0} {
      break
    }
  }
  # Found sizes: {instance original final}
  set result {}
  dict for {name original} $sized {
    lappend result [list $name $original [get_property [get_cells $name] ref_name]]
  }
  return $result
}

proc eco_apply_sizes {sizes which} {
  set nets {}
  foreach entry $sizes {
    lassign $entry name original final
    set master [expr {$which eq "original" ? $original : $final}]
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [[sta::sta_to_db_net $net] getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Cells that were there before stay where they are, so that only new and
# resized cells move in legalization. masters: instance name -> master name
# as read.
proc legalize_new_cells {masters} {
  global block
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"
        && !([info exists ::eco_room_cells] && [lsearch -exact $::eco_room_cells $name] >= 0)} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  if {[info exists ::eco_room_repeaters]} {
    foreach name $::eco_room_repeaters {
      [$block findInst $name] setPlacementStatus PLACED
    }
    set ::eco_room_cells {}
    set ::eco_room_repeaters {}
  }
}

proc eco_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The wires of the named nets go, for the router to lay them again.
proc eco_free_wires {names} {
  global block
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed routing of what the incremental global route left open, antenna
# repair, fill, and the checks that stop the stage on a routing violation or
# an open net. label names the DRC and antenna reports.
proc eco_route_and_fill {label} {
  global report_dir detail_route_iterations antenna_iterations antenna_diode antenna_ratio_margin fill_masters
  set route_arguments [list -droute_end_iter $detail_route_iterations -verbose 1 -output_drc $report_dir/${label}_drc.rpt]
  detailed_route {*}$route_arguments
  set round 0
  while {[check_antennas] > 0 && $round < $antenna_iterations} {
    with_nets_free {
      repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    }
    detailed_route {*}$route_arguments
    incr round
  }
  check_antennas -report_file $report_dir/${label}_antennas.txt
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "$violations routing violations after the $label stage, see $report_dir/${label}_drc.rpt"
  }
  if {![design_is_routed]} {
    error "unrouted nets after the $label stage"
  }
}
