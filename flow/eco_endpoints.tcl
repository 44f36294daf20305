# Hold endpoints of one test mode at one corner on the filled database, for
# the ECO, which runs with the func constraints. One session a mode and a
# corner, as sign-off times them: with both corners loaded, a divided clock
# takes the slow corner's latency at the fast one too, and hold misses show
# that sign-off does not see. Writes lines of: pin hold_slack setup_slack (ns;
# setup at the slow corner, and not measured in a fast session). At the slow
# corner it also sizes cells along the mode's failing setup and recovery paths,
# as the func ECO does, and writes the sizes (instance, original, final) to
# sizes_MODE_slow.txt for the ECO to apply.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_targeted.tcl]

set corner $::env(LUPINE_ECO_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(LUPINE_VIEW_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(LUPINE_ECO_DIR)/lupine_chip_$corner.spef

set stream [open $::env(LUPINE_ENDPOINTS).part w]
set count 0
foreach entry [eco_hold_endpoints $eco_hold_margin 100000 [list $corner]] {
  lassign $entry pin slack
  if {$corner ne "slow" || [llength [get_pins -quiet $pin]] == 0} {
    set setup 1e30
  } else {
    set setup [eco_setup_slack $pin]
  }
  puts $stream [list $pin $slack $setup]
  incr count
}
close $stream
file rename -force $::env(LUPINE_ENDPOINTS).part $::env(LUPINE_ENDPOINTS)
puts "hold endpoints below $eco_hold_margin ns in [file tail $::env(LUPINE_SDC)] at the $corner corner: $count"

# TEST-MODE SETUP
# The flow's repairs time the func mode only. RST_N reaches every register in
# the test modes through the port reset trees, whose buffers the placement
# repair chains for func, where the path starts at a flop a cycle ahead.
if {$corner eq "slow"} {
  set sizes_file [file join [file dirname $::env(LUPINE_ENDPOINTS)] \
    [regsub {^hold_} [file tail $::env(LUPINE_ENDPOINTS)] sizes_]]
  set before [worst_slack -max -corner slow]
  set sizes {}
  if {$before < $eco_setup_margin} {
    set sizes [eco_size_setup $eco_setup_margin 4 50]
  }
  set stream [open $sizes_file.part w]
  foreach entry $sizes {
    puts $stream $entry
  }
  close $stream
  file rename -force $sizes_file.part $sizes_file
  puts [format "setup in [file tail $::env(LUPINE_SDC)] at slow: %.3f ns, %d cells sized, then %.3f ns" \
    $before [llength $sizes] [worst_slack -max -corner slow]]
}
