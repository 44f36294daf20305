# Planted fault for the reset report: the first six leaf buffers of one reset
# tree are chained, each driven by the one before, as placement repair used to
# build the port reset nets.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^reset[0-9]+_l1_[0-9]+$} [$inst getName]] && [string match reset1_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] < 6} {
  error "no reset tree with six leaf buffers"
}
# The flow keeps reset tree nets dont_touch to the final layout, and odb
# refuses to rewire them (ODB-0372): lift the flag on the nets touched here.
set previous [lindex $leaves 0]
foreach inst [lrange $leaves 1 5] {
  set input [$inst findITerm A]
  set target [[$previous findITerm X] getNet]
  foreach net [list [$input getNet] $target] {
    $net setDoNotTouch 0
  }
  $input disconnect
  $input connect $target
  set previous $inst
}
puts "chained [join [lmap inst [lrange $leaves 0 5] {$inst getName}] { -> }]"
write_db $::env(FAULT_DB)
