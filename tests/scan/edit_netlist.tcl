if {$argc != 5} {
  puts stderr "usage: tclsh edit_netlist.tcl NETLIST OUT INSTANCE PIN\[BIT\] NET|CONSTANT|=OTHER_PIN"
  exit 2
}
lassign $argv netlist out instance pin net

set stream [open $netlist]
set text [read $stream]
close $stream

set start [string first "\\$instance  (" $text]
if {$start < 0} {
  set start [string first " $instance (" $text]
}
if {$start < 0} {
  puts stderr "no instance $instance in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set block [string range $text $start $end]

# An escaped name ends at a space, which must stay.
proc net_text {text} {
  set text [string trim $text]
  return [expr {[string index $text 0] eq "\\" ? "$text " : $text}]
}

proc connection {block pin} {
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $block -> range]} {
    puts stderr "no pin $pin on the instance"
    exit 1
  }
  return $range
}

set bit ""
regexp {^(\w+)\[([0-9]+)\]$} $pin -> pin bit
if {[string match =* $net]} {
  set net [net_text [string range $block {*}[connection $block [string range $net 1 end]]]]
}
lassign [connection $block $pin] first last
set old [string range $block $first $last]
if {$bit eq ""} {
  set new $net
  set changed [net_text $old]
} else {
  # A bus is written as a concatenation, most significant bit first.
  set bits [split [string trim $old "{} \n"] ","]
  set index [expr {[llength $bits] - 1 - $bit}]
  if {$index < 0} {
    puts stderr "$pin has no bit $bit"
    exit 1
  }
  set changed [net_text [lindex $bits $index]]
  set bits [lreplace $bits $index $index $net]
  set new "{[join [lmap one $bits {net_text $one}] {, }]}"
  append pin "\[$bit\]"
}
set block [string replace $block $first $last $new]
puts "$instance $pin: $changed-> $net"

set stream [open $out w]
puts -nonewline $stream [string replace $text $start $end $block]
close $stream
