set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set out_dir $::env(POWER_OUT)
set duty_file [expr {[info exists ::env(POWER_DUTY)] ? $::env(POWER_DUTY) : ""}]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
file mkdir $out_dir

# LIBRARIES AND DESIGN
# The sign-off's own method: typical libraries, one scene, the ports' loads and
# drivers, then the workload's activity on every pin it names.
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
foreach library $libraries {
  read_liberty $library
}
read_db $database

# PARASITICS
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted ($spef)"
} else {
  # The flow's fitted layer and wire values at the typical corner, which is
  # the flow's C without the slow or fast scaling. Its own loops skip here,
  # since this session has no slow or fast scene.
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source [file join $repo flow rc.tcl]
  foreach {layer values} $layer_rc {
    lassign $values ohm ff
    set_layer_rc -layer $layer -resistance [expr {$ohm * 1e-3}] -capacitance [expr {$ff * 1e-3}]
  }
  foreach {via ohm} $via_resistance {
    set_layer_rc -via $via -resistance [expr {$ohm * 1e-3}]
  }
  lassign $signal_wire_rc ohm ff
  set_wire_rc -signal -resistance [expr {$ohm * 1e-3}] -capacitance [expr {$ff * 1e-3}]
  lassign $clock_wire_rc ohm ff
  set_wire_rc -clock -resistance [expr {$ohm * 1e-3}] -capacitance [expr {$ff * 1e-3}]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $activity

proc name_of {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc output_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# CLOCK TREE
# Every cell reached from a clock pad through buffers, inverters, delay cells,
# muxes and clock gates, down to the register and memory clock pins. A mux is
# followed from A0 only, the input that functional mode selects (TEST_MODE
# low), so each cell belongs to exactly one clock.
set clock_ports {CORE_CLK core REF_CLK ref HOST_CLK host}
set queue {}
foreach {port clock} $clock_ports {
  foreach pin [sta::net_load_pins [get_nets $port]] {
    lappend queue $pin $clock
  }
}
set tree [dict create]       ;# tree cell: clock, driver cell, kind
set sinks [dict create]      ;# clock pin of a register or macro: driver cell
set order {}
while {[llength $queue] > 0} {
  set queue [lassign $queue pin clock]
  set inst [$pin instance]
  if {[$inst liberty_cell] eq "NULL"} continue
  set cell [get_property $inst ref_name]
  set name [name_of $inst]
  set driver [lindex [sta::net_driver_pins [$pin net]] 0]
  set driver_name [expr {$driver eq "" || [$driver instance] eq "NULL" ? "" : [name_of [$driver instance]]}]

  if {[string match sg13g2_IOPad* $cell]} {
    foreach out [output_pins $inst] {
      foreach load [sta::net_load_pins [$out net]] {
        lappend queue $load $clock
      }
    }
    continue
  }
  if {[get_property $pin is_register_clock] || [string match RM_* $cell]} {
    dict set sinks [name_of $pin] [list $pin $driver_name $clock]
    continue
  }
  if {[string match sg13g2_mux2* $cell] && [$pin port_name] ne "A0"} {
    continue
  }
  if {[dict exists $tree $name]} continue

  switch -glob $cell {
    sg13g2_lgcp* { set kind group_gate }
    sg13g2_slgcp* { set kind data_gate }
    sg13g2_antenna* { set kind load }
    default { set kind [expr {[llength [output_pins $inst]] == 0 ? "load" : "cell"}] }
  }
  dict set tree $name [list $clock $driver_name $kind $pin]
  lappend order $name
  foreach out [output_pins $inst] {
    set loads [sta::net_load_pins [$out net]]
    if {[llength $loads] == 0 && $kind eq "cell"} {
      dict set tree $name [list $clock $driver_name load $pin]
    }
    foreach load $loads {
      lappend queue $load $clock
    }
  }
}

# LEVELS
# Level a runs from the pad to the group gates, level b from there to the data
# clock gates and the buffers above the last one, level c is the last buffer
# in front of the register clock pins. Dummy loads and antenna diodes take the
# level of the net they sit on.
set level [dict create]
dict for {name sink} $sinks {
  set driver [lindex $sink 1]
  if {[dict exists $tree $driver] && [lindex [dict get $tree $driver] 2] eq "cell"} {
    dict set level $driver c
  }
}
dict for {name entry} $tree {
  if {[lindex $entry 2] ne "group_gate"} continue
  dict set level $name a
  set up [lindex $entry 1]
  while {[dict exists $tree $up] && ![dict exists $level $up]} {
    dict set level $up a
    set up [lindex [dict get $tree $up] 1]
  }
}
foreach name $order {
  if {[dict exists $level $name]} continue
  lassign [dict get $tree $name] clock driver kind
  if {$kind eq "load" && [dict exists $level $driver]} {
    dict set level $name [dict get $level $driver]
  } else {
    dict set level $name b
  }
}

# GATE DUTIES
# A file of data clock gate and enable duty, one a line. The probe names the
# gate by its RTL path with dots, so a netlist gate matches on the end of it.
set duties [dict create]
if {$duty_file ne ""} {
  set stream [open $duty_file]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line path duty
    set path [join [lrange [split $path .] 0 end-1] .]
    dict set duties $path $duty
  }
  close $stream
}

proc gate_duty {name} {
  set dotted [string map {/ .} [regsub {/u_cell$} $name ""]]
  dict for {path duty} $::duties {
    if {$path eq $dotted || [string range $path end-[string length $dotted] end] eq ".$dotted"} {
      return $duty
    }
  }
  return ""
}

# A copy that the clock stage made of a gate has no RTL path of its own. It
# shares the gate's enable net, so it takes the duty of the gate on that net.
proc copy_duty {name} {
  set enable [get_nets -quiet -of_objects [get_pins -quiet $name/GATE]]
  if {$enable eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $enable -filter "direction == input"] {
    set other [get_full_name [$pin instance]]
    if {$other ne $name && [string match */u_cell $other]} {
      set duty [gate_duty $other]
      if {$duty ne ""} {
        return $duty
      }
    }
  }
  return ""
}

# CLOCK ACTIVITY ON THE TREE
# Without a sign-off run the pins of a new tree have no activity of their
# own. Each tree pin then gets its clock's activity from the pad, and below a
# data clock gate that activity scaled by the gate's enable duty.
set pad_activity [dict create]
foreach {port clock} $clock_ports {
  dict set pad_activity $clock [lindex [get_property [get_ports $port] activity] 0]
}
set gate_rows {}
set missing_duties 0
set propagated [dict create]  ;# tree cell: density, duty and ungated density at its output
foreach name $order {
  lassign [dict get $tree $name] clock driver kind pin
  if {[dict exists $propagated $driver]} {
    lassign [dict get $propagated $driver] density high ungated
  } else {
    set density [dict get $pad_activity $clock]
    set high 0.5
    set ungated $density
  }
  if {$kind eq "data_gate"} {
    set duty [gate_duty $name]
    if {$duty eq ""} {
      set duty [copy_duty $name]
    }
    set measured [lindex [get_property [lindex [output_pins [$pin instance]] 0] activity] 0]
    if {$duty eq ""} {
      if {$duty_file ne ""} {
        puts "WARNING no duty for $name"
        incr missing_duties
      }
      lappend gate_rows [list $name $clock "" $measured]
      if {$spef eq ""} {
        set density $measured
        set high [lindex [get_property [lindex [output_pins [$pin instance]] 0] activity] 1]
      }
    } else {
      lappend gate_rows [list $name $clock $duty $measured]
      set density [expr {$density * $duty}]
      set high [expr {$high * $duty}]
    }
  }
  dict set propagated $name [list $density $high $ungated]
  if {$spef ne ""} continue
  sta::set_power_pin_activity $pin $density $high
  foreach out [output_pins [$pin instance]] {
    sta::set_power_pin_activity $out $density $high
  }
}
if {$spef eq ""} {
  dict for {name sink} $sinks {
    lassign $sink pin driver
    if {[dict exists $propagated $driver]} {
      lassign [dict get $propagated $driver] density high
      sta::set_power_pin_activity $pin $density $high
    }
  }
}

# POWER OF EVERY CELL
set clock_pins [dict create]
dict for {name sink} $sinks {
  set pin [lindex $sink 0]
  dict set clock_pins [name_of [$pin instance]] $pin
}
set unannotated 0
set left [open $out_dir/unannotated.txt w]
set rows [dict create]
set registers {}
set quiet_pins {}
foreach inst [sta::network_leaf_instances] {
  set name [name_of $inst]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set driver ""
  set q_density ""
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
    set value [get_property $pin activity]
    if {[dict exists $clock_pins $name] && ![string match RM_* [get_property $inst ref_name]]} {
      lappend quiet_pins $pin [lindex $value 1]
    }
    if {[lindex $value 2] ne "user"} {
      puts $left [name_of $pin]
      incr unannotated
    }
    set direction [get_property $pin direction]
    if {$direction eq "input" && $driver eq ""} {
      set from [lindex [sta::net_driver_pins [$pin net]] 0]
      if {$from ne "" && [$from instance] ne "NULL"} {
        set driver [name_of [$from instance]]
      }
    }
    if {$direction eq "output" && [dict exists $clock_pins $name]} {
      set q_density [expr {max([lindex $value 0], $q_density eq "" ? 0.0 : $q_density)}]
    }
  }
  $iterator finish
  if {[dict exists $clock_pins $name] && ![string match RM_* [get_property $inst ref_name]]} {
    lappend registers $inst
  }
  dict set rows $name [list [get_property $inst ref_name] {*}$power $driver $q_density]
}
close $left

# CLOCK PIN SHARE OF THE REGISTERS
# Every other pin of a register is set to no transitions, duty kept, and the
# internal power that remains is that of the clock pin.
# Reading an activity after a change propagates them all again, so the duties
# are those read above.
set register_clock_pins [dict create]
foreach pin [dict values $clock_pins] {
  dict set register_clock_pins $pin 1
}
foreach {pin duty} $quiet_pins {
  if {![dict exists $register_clock_pins $pin]} {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}
set clock_internal [dict create]
foreach inst $registers {
  dict set clock_internal [name_of $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# TABLES FOR THE SPLIT
set stream [open $out_dir/cells.tsv w]
puts $stream [join {instance cell internal_w switching_w leakage_w total_w input_driver clock level kind clock_pin_w clock_hz q_rate gate} \t]
dict for {name row} $rows {
  lassign $row cell internal switching leakage total driver q_density
  set clock ""
  set tree_level ""
  set kind ""
  set clock_pin ""
  set clock_hz ""
  set q_rate ""
  set gate ""
  if {[dict exists $tree $name]} {
    lassign [dict get $tree $name] clock - kind
    set tree_level [dict get $level $name]
  }
  if {[dict exists $clock_pins $name]} {
    set pin [dict get $clock_pins $name]
    lassign [dict get $sinks [name_of $pin]] pin leaf clock
    if {[dict exists $clock_internal $name]} {
      set clock_pin [dict get $clock_internal $name]
    }
    set clock_hz [expr {[dict get $pad_activity $clock] / 2.0}]
    set q_rate $q_density
    set driver $leaf
    set up $leaf
    while {[dict exists $tree $up]} {
      if {[lindex [dict get $tree $up] 2] eq "data_gate"} {
        set gate $up
        break
      }
      set up [lindex [dict get $tree $up] 1]
    }
  }
  puts $stream [join [list $name $cell $internal $switching $leakage $total $driver $clock $tree_level $kind $clock_pin $clock_hz $q_rate $gate] \t]
}
close $stream

set stream [open $out_dir/gates.tsv w]
puts $stream [join {gate clock duty gclk_density} \t]
foreach row $gate_rows {
  puts $stream [join $row \t]
}
close $stream

set stream [open $out_dir/session.txt w]
puts $stream "database $database"
puts $stream "parasitics $parasitics"
puts $stream "activity $activity"
puts $stream "duty_file $duty_file"
puts $stream "tree_cells [dict size $tree]"
puts $stream "clock_sinks [dict size $sinks]"
puts $stream "unannotated_pins $unannotated"
puts $stream "missing_duties $missing_duties"
close $stream
puts "POWER SPLIT SESSION DONE: [dict size $tree] tree cells, [dict size $sinks] clock pins, $unannotated pins without activity"
