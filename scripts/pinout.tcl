source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(PINOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# I/O CELLS AND BOND PADS
# A bond pad belongs to the I/O cell nearest to its centre, and its pin must be
# on the net of that cell's pad pin or, for a supply pad, on one supply net.
set io_cells {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD_* $type] && $type ne "PAD_SPACER"} {
    lappend io_cells $inst
  } elseif {$type eq "COVER" && [[$inst getMaster] findMTerm pad] ne "NULL"} {
    lappend bond_pads $inst
  }
}
if {[llength $io_cells] != 100 || [llength $bond_pads] != 100} {
  error "expected 100 I/O cells and 100 bond pads, found [llength $io_cells] and [llength $bond_pads]"
}

proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

set bond_of [dict create]
foreach bond $bond_pads {
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach cell $io_cells {
    set distance [box_distance [$cell getBBox] $x $y]
    if {$nearest eq "" || $distance < $best} {
      set nearest $cell
      set best $distance
    }
  }
  if {[dict exists $bond_of $nearest]} {
    error "[$nearest getName] has two bond pads"
  }
  dict set bond_of $nearest [list [$bond getName] [microns $x] [microns $y] [net_name [$bond findITerm pad]]]
}

# SIDES AND POSITIONS
# West and east count from the south, south and north from the west, as the
# board has them.
foreach side {west south east north} {
  set on_side($side) {}
}
foreach cell $io_cells {
  set box [$cell getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  lappend on_side($side) [list $along $cell]
}

# PORTS
set port_of_net [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    dict set port_of_net [[$bterm getNet] getName] [list [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
  }
}

# SCAN PADS
# Chain k enters at scan_in_pad k and leaves at scan_out_pad k. The pad is
# followed through buffers to a flop's SCD pin or to the scan-out mux.
proc buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc loads_through {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[buffer [$pin getInst]]} {
      lappend loads {*}[loads_through [[[$pin getInst] findITerm X] getNet]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc driver_through {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set scan_use [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad [$block findInst $scan_in_pad$chain]
  set out_pad [$block findInst $scan_out_pad$chain]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    error "no scan pad $scan_in_pad$chain or $scan_out_pad$chain"
  }
  set heads [lmap pin [loads_through [[$in_pad findITerm p2c] getNet]] {
    expr {[[$pin getMTerm] getName] eq "SCD" && [[[$pin getInst] getMaster] getName] eq $scan_flop ? $pin : [continue]}
  }]
  set mux [driver_through [[$out_pad findITerm c2p] getNet]]
  if {[llength $heads] != 1 || $mux eq "NULL" || [[$mux getMaster] getName] ne $scan_out_mux} {
    error "chain $chain does not run from [$in_pad getName] to [$out_pad getName]"
  }
  dict set scan_use [$in_pad getName] "scan in, chain $chain"
  dict set scan_use [$out_pad getName] "scan out, chain $chain"
}

# MODES
# The SDC of each mode, as the sign-off reads it and write_sdc writes it out,
# is sourced into an interpreter of its own in which every command only records
# what it says about the ports.
proc objects {kind args} {
  set names {}
  foreach arg $args {
    if {![string match -* $arg]} {
      foreach name $arg {
        lappend names [list $kind $name]
      }
    }
  }
  return $names
}

proc names_of {kind objects} {
  if {[llength $objects] == 2 && [lindex $objects 0] in {port clock pin cell net}} {
    return [expr {[lindex $objects 0] eq $kind ? [list [lindex $objects 1]] : {}}]
  }
  set names {}
  foreach object $objects {
    lappend names {*}[names_of $kind $object]
  }
  return $names
}

proc options {arguments valued} {
  set found [dict create positional {}]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {$argument in $valued} {
      dict set found $argument [lindex $arguments [incr i]]
    } elseif {[string match -* $argument] && ![string is double $argument]} {
      dict set found $argument 1
    } else {
      dict lappend found positional $argument
    }
  }
  return $found
}

proc record {mode port key value} {
  dict lappend ::sdc [list $mode $port] [list $key $value]
}

proc sdc_clock {mode args} {
  set found [options $args {-name -period -waveform}]
  foreach port [names_of port [lindex [dict get $found positional] end]] {
    record $mode $port clock [format "%s, %g ns" [dict get $found -name] [dict get $found -period]]
  }
}

proc sdc_delay {mode args} {
  set found [options $args {-clock -reference_pin}]
  foreach port [names_of port [lindex [dict get $found positional] end]] {
    record $mode $port delay [names_of clock [dict get $found -clock]]
  }
}

proc sdc_case {mode value objects} {
  foreach port [names_of port $objects] {
    record $mode $port case $value
  }
}

proc sdc_bound {mode args} {
  set found [options $args {-from -to -through -rise_from -fall_from -rise_to -fall_to}]
  if {[dict exists $found -through]} {
    return
  }
  foreach end {-from -to} {
    if {[dict exists $found $end]} {
      foreach port [names_of port [dict get $found $end]] {
        record $mode $port bound [lindex [dict get $found positional] 0]
      }
    }
  }
}

set sdc [dict create]
set modes {}
foreach {mode file} $::env(PINOUT_SDC) {
  lappend modes $mode
  set parser [interp create]
  foreach kind {port clock pin cell net} {
    $parser alias get_${kind}s objects $kind
  }
  $parser alias create_clock sdc_clock $mode
  $parser alias set_input_delay sdc_delay $mode
  $parser alias set_output_delay sdc_delay $mode
  $parser alias set_case_analysis sdc_case $mode
  $parser alias set_max_delay sdc_bound $mode
  $parser eval {proc unknown {args} {}}
  $parser eval [list source $file]
  interp delete $parser
}

# The mode in which SCAN_EN is held at 1 shifts the chains.
proc use_in {mode port instance} {
  set facts [expr {[dict exists $::sdc [list $mode $port]] ? [dict get $::sdc [list $mode $port]] : {}}]
  set clocks {}
  set text ""
  foreach fact $facts {
    lassign $fact key value
    switch $key {
      clock {set text "clock $value"}
      case {set text "held at $value"}
      delay {lappend clocks {*}$value}
      bound {set bound $value}
    }
  }
  if {$text ne ""} {
    return $text
  }
  set clocks [lsort -unique $clocks]
  set shifting [expr {[lsearch -exact [dict get $::sdc [list $mode SCAN_EN]] {case 1}] >= 0}]
  if {$shifting && [dict exists $::scan_use $instance]} {
    return "[dict get $::scan_use $instance] ([join $clocks {, }])"
  }
  if {[info exists bound] && ($clocks eq {} || $port in {BIST_START})} {
    set kind [expr {[lindex [dict get $::port_of_net $port] 1] eq "OUTPUT" ? "level" : "asynchronous"}]
    return [format "%s, %g ns bound" $kind $bound]
  }
  if {$clocks ne {}} {
    return [join $clocks {, }]
  }
  return "not used"
}

# DOCUMENT
proc literal {text} {
  return [expr {$text eq "" ? "" : "``$text``"}]
}

proc csv {fields} {
  return "   [join [lmap field $fields {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] {, }]"
}

set rows {}
set supplies [dict create]
foreach side {west south east north} {
  set position 0
  foreach entry [lsort -index 0 -integer $on_side($side)] {
    set cell [lindex $entry 1]
    set instance [$cell getName]
    set master [[$cell getMaster] getName]
    lassign [dict get $bond_of $cell] bond x y bond_net
    incr position
    set centre [format "%.1f, %.1f" $x $y]
    if {[[$cell getMaster] getType] eq "PAD_POWER"} {
      if {![dict exists $port_of_net $bond_net]} {
        error "bond pad $bond of $instance is on $bond_net, which is no supply port"
      }
      set use [expr {[lindex [dict get $port_of_net $bond_net] 2] eq "GROUND" ? "ground" : "power"}]
      dict lappend supplies $bond_net "$side $position"
      lappend rows [csv [list $side $position [literal $bond_net] $use [literal $instance] [literal $master] \
        {*}[lrepeat [llength $modes] ""] $centre]]
      continue
    }
    set pad_net [net_name [$cell findITerm pad]]
    if {$pad_net ne $bond_net || ![dict exists $port_of_net $pad_net]} {
      error "$instance: pad pin on '$pad_net', bond pad $bond on '$bond_net'"
    }
    lassign [dict get $port_of_net $pad_net] port direction
    set cell_text [literal $master]
    if {[regexp {Out([0-9]+)mA} $master -> current]} {
      append cell_text ", $current mA"
    }
    set uses [lmap mode $modes {use_in $mode $port $instance}]
    lappend rows [csv [list $side $position [literal $port] [string map {INPUT in OUTPUT out INOUT inout} $direction] \
      [literal $instance] $cell_text {*}$uses $centre]]
  }
}

proc thousands {value} {
  set text [format %.0f $value]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

set bond_master [[lindex $bond_pads 0] getMaster]
set port_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_layers [[$box getTechLayer] getName]
    }
  }
}
set port_layers [lsort -unique $port_layers]
set title "Lupine-RTE pinout"
set source [expr {[info exists ::env(PINOUT_RUN)] && $::env(PINOUT_RUN) ne "" ? \
  "the final database of run $::env(PINOUT_RUN)" : "the database [file tail $::env(PINOUT_DB)]"}]
set lines [list $title [string repeat = [string length $title]] "" \
  ".. Generated by scripts/pinout.tcl (make pinout). Edit the script, not this file." "" \
  "This pinout was generated by ``scripts/pinout.tcl`` (``make pinout``) from $source, with the constraints of\
each mode as the hand-off SDC views hold them. The die is [thousands [microns [$die dx]]] um by\
[thousands [microns [$die dy]]] um with its origin at the south-west corner. Every bond pad is\
[format %g [microns [$bond_master getWidth]]] um by [format %g [microns [$bond_master getHeight]]] um, and the signal\
pins lie on [join $port_layers {, }]. Positions count from the south end on the west and east sides and from the west end on the south and\
north sides." "" \
  "The mode columns give the clock that times each pin in that mode (its name in the constraints), or its use.\
Scan chain k enters at ``HOST_IN_DATA\[k\]`` and leaves at ``HOST_OUT_DATA\[k\]`` while ``SCAN_EN`` is high.\
Output pads give their drive strength." "" \
  "Pads" "----" "" \
  ".. csv-table::" \
  "   :header: Side, Position, Signal, Direction, Instance, Cell, [join $modes {, }], Bond-pad centre (um)" \
  "   :widths: 6, 5, 14, 6, 16, 15, [join [lrepeat [llength $modes] 14] {, }], 10" "" \
  {*}$rows "" \
  "Supplies" "--------" "" \
  ".. list-table::" "   :header-rows: 1" "" "   * - Net" "     - Pads" "     - Count" "     - Feeds"]
foreach net [lsort [dict keys $supplies]] {
  set core_cells 0
  foreach iterm [[$block findNet $net] getITerms] {
    incr core_cells [expr {[[[$iterm getInst] getMaster] getType] in {CORE BLOCK}}]
  }
  set feeds [expr {$core_cells ? "core and pad ring" : "pad ring only"}]
  lappend lines "   * - ``$net``" "     - [join [dict get $supplies $net] {, }]" "     - [llength [dict get $supplies $net]]" \
    "     - $feeds"
}
lappend lines ""

set stream [open $::env(PINOUT_OUT) w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "pinout of [llength $io_cells] pads, [dict size $supplies] supply nets, modes [join $modes {, }]: $::env(PINOUT_OUT)"
