# Environment: LONG_DB, LONG_SPEF, LONG_LENGTHS (from net_lengths.py), LONG_OUT,
# and optionally LONG_CORNER, LONG_MODE, LONG_MIN_UM.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [expr {[info exists ::env(LONG_CORNER)] ? $::env(LONG_CORNER) : "slow"}]
set mode [expr {[info exists ::env(LONG_MODE)] ? $::env(LONG_MODE) : "func"}]
set min_um [expr {[info exists ::env(LONG_MIN_UM)] ? $::env(LONG_MIN_UM) : 1000}]
foreach name {LONG_DB LONG_SPEF LONG_OUT LONG_LENGTHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "long_nets: $name is not set"
  }
}
foreach name {LONG_DB LONG_SPEF LONG_LENGTHS} {
  if {![file exists $::env($name)]} {
    error "long_nets: no file $::env($name)"
  }
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(LONG_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LONG_SPEF)
sta::find_timing

set block [ord::get_db_block]
# Routed lengths come from scripts/net_lengths.py (LONG_LENGTHS: "net um" lines
# at or over the threshold), the layers from the router's report on those nets.
set length [dict create]
set routed 0
set stream [open $::env(LONG_LENGTHS)]
while {[gets $stream text] >= 0} {
  if {[regexp {^# routed nets ([0-9]+)$} $text -> routed]} { continue }
  if {![regexp {^(\S+) ([0-9.]+)$} $text -> name um]} { error "long_nets: unparsed length line: $text" }
  dict set length $name $um
}
close $stream
if {$routed == 0} { error "long_nets: no routed nets in $::env(LONG_LENGTHS)" }
set types [dict create]
foreach name [dict keys $length] {
  dict set types $name [[$block findNet $name] getSigType]
}
set layers [dict create]
set lengths_file $::env(LONG_OUT).layers
set sta_names {}
foreach name [dict keys $length] {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} { error "long_nets: net $name is not in the timing graph" }
  lappend sta_names [get_full_name $sta_net]
}
tee -quiet -file $lengths_file [list report_wire_length -net $sta_names -detailed_route -verbose]
set stream [open $lengths_file]
set current ""
set unparsed 0
while {[gets $stream text] >= 0} {
  if {[regexp {GRT-0240\] Net (\S+) detailed route wire length: ([0-9.]+)um} $text -> name um]} {
    set current $name
    dict set layers $name {}
  } elseif {[regexp {^\s+Layer (\S+):\s+([0-9.]+)um} $text -> layer um]} {
    if {$current eq ""} { error "long_nets: layer line before a net: $text" }
    dict lappend layers $current "$layer=[format %.0f $um]"
  } elseif {[string trim $text] ne ""} {
    incr unparsed
    puts "long_nets: not a length line: $text"
  }
}
close $stream
if {$unparsed > 0} { error "long_nets: $unparsed lines of the router's report unparsed" }

set rows {}
dict for {name um} $length {
  if {$um < $min_um} { continue }
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} { error "long_nets: net $name is not in the timing graph" }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==output"] {
    set driver $pin
  }
  set fanout [expr {[llength [get_pins -quiet -of_objects $sta_net]] - ($driver eq "" ? 0 : 1)}]
  set driver_name [expr {$driver eq "" ? "(port)" : [get_full_name $driver]}]
  set slack "-"
  if {$driver ne ""} {
    set path [lindex [find_timing_paths -through $driver -path_delay max -corner $corner] 0]
    if {$path ne ""} {
      set slack [format "%.3f" [get_property $path slack]]
    }
  }
  set cap [format "%.0f" [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]]
  lappend rows [list $name $driver_name $fanout [format "%.0f" $um] $cap $slack [dict get $types $name] [join [expr {[dict exists $layers $name] ? [dict get $layers $name] : "?"}] " "]]
}

set rows [lsort -decreasing -real -index 3 $rows]
set out [open $::env(LONG_OUT) w]
puts $out "Nets longer than $min_um um in [file tail $::env(LONG_DB)], mode $mode, corner $corner, SPEF [file tail $::env(LONG_SPEF)]"
puts $out "net | driver | fanout | length um | load fF | worst setup slack through driver ns | type | um by layer"
foreach row $rows {
  puts $out [join $row " | "]
}
puts $out "nets: [llength $rows] of $routed routed nets"
close $out
puts "long_nets: [llength $rows] nets over $min_um um, report $::env(LONG_OUT)"
