# INPUTS
# One session a database. RC_STAGE routed reads the routed database with its
# sign-off SPEF, picks the RC_NETS nets with the worst slew and fits per-layer R
# and C to the extraction. RC_STAGE global reads the global-routed database and
# finds the same nets by the driver pins of the routed session's RC_TABLE.
foreach name {RC_STAGE RC_DB RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set"
  }
}
set stage $::env(RC_STAGE)
if {$stage ni {routed global}} {
  error "rc_correlation: RC_STAGE is $stage, not routed or global"
}
set inputs [list RC_DB]
lappend inputs [expr {$stage eq "routed" ? "RC_SPEF" : "RC_TABLE"}]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "rc_correlation: $name names no file"
  }
}
set rc_file [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) \
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl"}]
set net_count [expr {[info exists ::env(RC_NETS)] ? $::env(RC_NETS) : 20}]
set fit_min_um [expr {[info exists ::env(RC_FIT_MIN_UM)] ? $::env(RC_FIT_MIN_UM) : 100}]
set mode [expr {[info exists ::env(RC_MODE)] ? $::env(RC_MODE) : "func"}]
set work_file $::env(RC_OUT).work

# SPEF TOTALS
# Total capacitance (fF, coupling counted as grounded, scaled by C_UNIT as the
# timer reads it) and the sum of all resistors (ohm) of each wanted net. Names
# are compared without escapes, since the extractor and the timer escape
# differently.
proc spef_totals {file wanted} {
  set c_scale 1.0
  set r_scale 1.0
  set map [dict create]
  set totals [dict create]
  set current ""
  set section ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set c_scale [expr {$value * ([string toupper $unit] eq "PF" ? 1000.0 : 1.0)}]
      } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set r_scale [expr {$value * ([string toupper $unit] eq "KOHM" ? 1000.0 : 1.0)}]
      } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name cap]} {
        if {[dict exists $map $name]} {
          set name [dict get $map $name]
        }
        set name [string map {\\ {}} $name]
        set current [expr {[dict exists $wanted $name] ? $name : ""}]
        if {$current ne ""} {
          dict set totals $current [list [expr {$cap * $c_scale}] 0.0]
        }
        set section ""
      } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
        dict set map $index $name
      } elseif {[string match {\*NAME_MAP*} $line]} {
        set section map
      } elseif {[string match {\*RES*} $line]} {
        set section res
      } elseif {[string match {\*END*} $line] || [string match {\*CAP*} $line] || [string match {\*CONN*} $line]} {
        set section [expr {$section eq "map" ? "map" : ""}]
      } elseif {$section eq "map" && ![string match {\*[0-9]*} $line]} {
        set section ""
      }
    } elseif {$section eq "res" && $current ne "" && [llength $line] >= 4} {
      lassign [dict get $totals $current] cap res
      dict set totals $current [list $cap [expr {$res + [lindex $line 3] * $r_scale}]]
    }
  }
  close $stream
  return $totals
}

# Per-layer lengths and vias from the router's table: net -> {total vias {layer um ...}}
proc route_lengths {nets option} {
  global work_file
  tee -quiet -file $work_file.log [list report_wire_length -net $nets $option -verbose -file $work_file]
  file delete $work_file.log
  set lengths [dict create]
  set stream [open $work_file]
  set layers {}
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "tool"} {
      set layers [lmap column [lrange $line 5 end] { string map {_wl {}} $column }]
      continue
    }
    if {[llength $line] != [expr {5 + [llength $layers]}]} {
      error "rc_correlation: unparsed wire length line: $line"
    }
    set per_layer {}
    foreach layer $layers um [lrange $line 5 end] {
      if {$um > 0} {
        lappend per_layer $layer $um
      }
    }
    dict set lengths [string map {\\ {}} [lindex $line 1]] [list [lindex $line 2] [lindex $line 4] $per_layer]
  }
  close $stream
  file delete $work_file
  return $lengths
}

proc layer_text {per_layer} {
  join [lmap {layer um} $per_layer { format "%s=%.0f" [string map {Metal M} $layer] $um }] " "
}

# Wire C and delay, load slew and total load of one net as the timer sees it now
proc net_figures {net} {
  set scene [sta::cmd_scene]
  set wire_ff [expr {[$net wire_capacitance $scene max] * 1e15}]
  set load_ff [expr {[$net capacitance $scene max] * 1e15}]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  set delay ""
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {$driver eq ""} continue
    foreach edge {rise fall} {
      set to [get_property $pin arrival_max_$edge]
      set from [get_property $driver arrival_max_$edge]
      if {[string is double -strict $to] && [string is double -strict $from] && abs($to) < 1e6 && abs($from) < 1e6} {
        set ps [expr {($to - $from) * 1000.0}]
        set delay [expr {$delay eq "" ? $ps : max($delay, $ps)}]
      }
    }
  }
  return [list $wire_ff [expr {$delay eq "" ? "-" : $delay}] $slew $load_ff]
}

# Least squares by the normal equations, for a handful of unknowns
proc least_squares {rows values} {
  set n [llength [lindex $rows 0]]
  for {set i 0} {$i < $n} {incr i} {
    for {set j 0} {$j <= $n} {incr j} {
      set m($i,$j) 0.0
    }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $n} {incr i} {
      set a [lindex $row $i]
      for {set j 0} {$j < $n} {incr j} {
        set m($i,$j) [expr {$m($i,$j) + $a * [lindex $row $j]}]
      }
      set m($i,$n) [expr {$m($i,$n) + $a * $value}]
    }
  }
  for {set k 0} {$k < $n} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $n} {incr i} {
      if {abs($m($i,$k)) > abs($m($pivot,$k))} { set pivot $i }
    }
    if {abs($m($pivot,$k)) < 1e-12} {
      error "rc_correlation: the fit is singular, a layer or the vias carry no length"
    }
    for {set j 0} {$j <= $n} {incr j} {
      set swap $m($k,$j)
      set m($k,$j) $m($pivot,$j)
      set m($pivot,$j) $swap
    }
    for {set i 0} {$i < $n} {incr i} {
      if {$i == $k} continue
      set factor [expr {$m($i,$k) / $m($k,$k)}]
      for {set j $k} {$j <= $n} {incr j} {
        set m($i,$j) [expr {$m($i,$j) - $factor * $m($k,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $n} {incr i} {
    lappend solution [expr {$m($i,$n) / $m($i,$i)}]
  }
  return $solution
}

# DESIGN
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
source $rc_file
set block [ord::get_db_block]

if {$stage eq "routed"} {
  # NETS WITH THE WORST SLEW
  # Pad pins are left out, since their slew comes from the 5 pF board load.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RC_SPEF)] 1]
  read_spef $::env(RC_SPEF)
  sta::set_path_divider /
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
  set chosen {}
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {[llength $chosen] >= $net_count} break
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [string match */pad $pin_name]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    lappend chosen $net
  }
  if {[llength $chosen] == 0} {
    error "rc_correlation: no slew violation in $::env(RC_DB) with [file tail $::env(RC_SPEF)]"
  }

  # EXTRACTED
  set wanted [dict create]
  foreach net $chosen {
    dict set wanted [string map {\\ {}} [get_full_name $net]] 1
  }
  set routed [route_lengths [lmap net $chosen { get_full_name $net }] -detailed_route]
  set extracted [spef_totals $::env(RC_SPEF) $wanted]
  set figures [dict create]
  foreach net $chosen {
    dict set figures [get_full_name $net] extracted [net_figures $net]
  }

  # ESTIMATED FROM PLACEMENT
  estimate_parasitics -placement -spef_file $work_file.spef
  set estimated [spef_totals $work_file.spef $wanted]
  file delete $work_file.spef
  foreach net $chosen {
    dict set figures [get_full_name $net] placement [net_figures $net]
  }

  set out [open $::env(RC_OUT) w]
  puts $out "# [file tail $::env(RC_DB)], [file tail $::env(RC_SPEF)], estimates with [file tail $rc_file], slow corner"
  puts $out "# net | driver pin | driver cell | fanout | routed um | vias | routed um by layer |\
    wire fF placement | wire fF extracted | ohm placement | ohm extracted | wire ps placement | wire ps extracted |\
    load slew ns placement | load slew ns extracted | load fF placement | load fF extracted"
  foreach net $chosen {
    set name [get_full_name $net]
    set key [string map {\\ {}} $name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    set fanout [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    lassign [expr {[dict exists $routed $key] ? [dict get $routed $key] : {0 0 {}}}] um vias per_layer
    lassign [dict get $figures $name placement] wire_pl delay_pl slew_pl load_pl
    lassign [dict get $figures $name extracted] wire_ex delay_ex slew_ex load_ex
    set ohm_pl [expr {[dict exists $estimated $key] ? [lindex [dict get $estimated $key] 1] : "-"}]
    set ohm_ex [expr {[dict exists $extracted $key] ? [lindex [dict get $extracted $key] 1] : "-"}]
    set row [list $name [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $fanout \
      [format %.0f $um] $vias [layer_text $per_layer] [format %.0f $wire_pl] [format %.0f $wire_ex] \
      [format %.0f $ohm_pl] [format %.0f $ohm_ex]]
    foreach value [list $delay_pl $delay_ex] {
      lappend row [expr {$value eq "-" ? "-" : [format %.0f $value]}]
    }
    lappend row [format %.2f $slew_pl] [format %.2f $slew_ex] [format %.0f $load_pl] [format %.0f $load_ex]
    puts $out [join $row " | "]
  }
  close $out

  # PER-LAYER FIT
  # Extracted C (fF) and R (ohm) of each routed net against its routed um per
  # layer and its via count, without an intercept.
  set names {}
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
    set net [get_nets -quiet [$db_net getName]]
    if {$net ne ""} {
      lappend names [get_full_name $net]
    }
  }
  set all_lengths [route_lengths $names -detailed_route]
  set wanted [dict create]
  dict for {key values} $all_lengths {
    if {[lindex $values 0] >= $fit_min_um} {
      dict set wanted $key 1
    }
  }
  set totals [spef_totals $::env(RC_SPEF) $wanted]
  set layers {}
  dict for {key values} $all_lengths {
    if {![dict exists $totals $key]} continue
    foreach {layer um} [lindex $values 2] {
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  set layers [lsort $layers]
  set rows {}
  set caps {}
  set resistances {}
  dict for {key values} $totals {
    lassign [dict get $all_lengths $key] um vias per_layer
    set row {}
    foreach layer $layers {
      lappend row [expr {[dict exists $per_layer $layer] ? [dict get $per_layer $layer] : 0.0}]
    }
    lappend rows [lappend row $vias]
    lappend caps [lindex $values 0]
    lappend resistances [lindex $values 1]
  }
  set c_fit [least_squares $rows $caps]
  set r_fit [least_squares $rows $resistances]
  set errors {}
  foreach row $rows cap $caps {
    set predicted 0.0
    foreach a $row c $c_fit {
      set predicted [expr {$predicted + $a * $c}]
    }
    lappend errors [expr {abs($predicted - $cap) / max($cap, 1e-3)}]
  }
  set errors [lsort -real $errors]
  set out [open $::env(RC_OUT).fit w]
  puts $out "# [llength $rows] routed nets of at least $fit_min_um um in [file tail $::env(RC_DB)], [file tail $::env(RC_SPEF)]"
  puts $out [format "%-10s %14s %14s" layer "C fF/um" "R ohm/um"]
  foreach layer $layers c [lrange $c_fit 0 end-1] r [lrange $r_fit 0 end-1] {
    puts $out [format "%-10s %14.4f %14.4f" $layer $c $r]
  }
  puts $out [format "%-10s %14.4f %14.4f" "per via" [lindex $c_fit end] [lindex $r_fit end]]
  puts $out [format "C error of the fit: median %.1f%%, 90th percentile %.1f%%" \
    [expr {100.0 * [lindex $errors [expr {[llength $errors] / 2}]]}] \
    [expr {100.0 * [lindex $errors [expr {[llength $errors] * 9 / 10}]]}]]
  close $out
} else {
  # SAME NETS ON THE GLOBAL ROUTES
  if {![grt::have_routes]} {
    error "rc_correlation: [file tail $::env(RC_DB)] holds no global route"
  }
  estimate_parasitics -global_routing -spef_file $work_file.spef
  set stream [open $::env(RC_TABLE)]
  set rows {}
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lappend rows [lmap field [split [string map {" | " "\x1f"} $line] "\x1f"] { string trim $field }]
  }
  close $stream
  set nets {}
  foreach row $rows {
    set pin [get_pins -quiet [lindex $row 1]]
    lappend nets [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  }
  set wanted [dict create]
  foreach net $nets {
    if {$net ne ""} {
      dict set wanted [string map {\\ {}} [get_full_name $net]] 1
    }
  }
  set global [route_lengths [lmap net $nets { if {$net eq ""} continue; get_full_name $net }] -global_route]
  set estimated [spef_totals $work_file.spef $wanted]
  file delete $work_file.spef

  set out [open $::env(RC_OUT) w]
  puts $out "# [file tail $::env(RC_DB)], global-route estimates with [file tail $rc_file], slow corner, by driver pin"
  puts $out "# driver pin | driver cell | fanout | global um | global um by layer | wire fF | ohm | wire ps | load slew ns | load fF"
  foreach row $rows net $nets {
    if {$net eq ""} {
      puts $out "[lindex $row 1] | - | - | - | - | - | - | - | - | -"
      continue
    }
    set key [string map {\\ {}} [get_full_name $net]]
    set driver [get_pins [lindex $row 1]]
    lassign [expr {[dict exists $global $key] ? [dict get $global $key] : {0 0 {}}}] um vias per_layer
    lassign [net_figures $net] wire delay slew load
    set ohm [expr {[dict exists $estimated $key] ? [format %.0f [lindex [dict get $estimated $key] 1]] : "-"}]
    puts $out [join [list [lindex $row 1] [get_property [get_cells -of_objects $driver] ref_name] \
      [expr {[llength [get_pins -quiet -of_objects $net]] - 1}] [format %.0f $um] [layer_text $per_layer] \
      [format %.0f $wire] $ohm [expr {$delay eq "-" ? "-" : [format %.0f $delay]}] [format %.2f $slew] \
      [format %.0f $load]] " | "]
  }
  close $out
}
puts "rc_correlation: $::env(RC_OUT)"
