source [file join [file dirname [info script]] common.tcl]

load_stage $db_dir/2_3_pdn.odb
read_constraints
set block [ord::get_db_block]

# REF_CLK BANDS
# The REF_CLK registers of ports 0 to 2, with the whole units that hold them,
# go into the west band and those of ports 3 to 5 into the south band, so that
# the ref tree is a trunk along each pad edge. The placer keeps every other
# cell out of a region, and the detailed placer would push later clock and
# repair buffers out of it too. So a first placement places these cells alone
# in their bands, they are held there while the second places the rest over
# the whole core, and the regions are gone before the database is written.
set port_band [dict create]
dict for {band ports} $ref_band_ports {
  foreach port $ports {
    dict set port_band $port $band
  }
}

proc band_of {name} {
  if {![regexp {g_port\[([0-9]+)\]} $name -> port] || ![dict exists $::port_band $port]} {
    return ""
  }
  return [dict get $::port_band $port]
}

set band_members [dict create]
set ref_registers {}
foreach cell [all_registers -clock [get_clocks ref_clk] -cells] {
  set name [get_full_name $cell]
  set band [band_of $name]
  if {$band eq ""} {
    error "REF_CLK register $name belongs to no port, so no band holds it"
  }
  set inst [sta::sta_to_db_inst $cell]
  dict set band_members $band $inst 1
  lappend ref_registers [list $inst $band]
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core/g_port\[[0-9]+\]\.([A-Za-z0-9_]+)/} $name -> unit] && $unit in $ref_band_units} {
    dict set band_members [band_of $name] $inst 1
  }
}

set core [$block getCoreArea]
set band_boxes [dict create \
  west [list [$core xMin] [$core yMin] [expr {[$core xMin] + [ord::microns_to_dbu $ref_band_depth(west)]}] [$core yMax]] \
  south [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [ord::microns_to_dbu $ref_band_depth(south)]}]]]

set regions {}
dict for {band members} $band_members {
  set region [odb::dbRegion_create $block ref_band_$band]
  odb::dbBox_create $region {*}[dict get $band_boxes $band]
  set group [odb::dbGroup_create $region ref_band_$band]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  lappend regions $region $group
  puts "ref_band_$band: [dict size $members] cells"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density $place_density

# The band cells are legalized before they are held. The first placement
# spreads them on a grid sized by their own mean cell area, coarser than the
# second's, and held cells that overlap on the finer grid are an overflow that
# the second placement can never remove (GPL-0305 once the hold multiplexers
# left the bands). Every other cell stays where it is for this step.
set held [concat {*}[lmap band [dict keys $band_members] {dict keys [dict get $band_members $band]}]]
set held_set [dict create]
foreach inst $held {
  dict set held_set $inst 1
}
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $held_set $inst]} {
    $inst setPlacementStatus FIRM
    lappend others $inst
  }
}
detailed_placement
foreach inst $others {
  $inst setPlacementStatus PLACED
}
puts "[llength $held] band cells legalized"

foreach inst $held {
  $inst setPlacementStatus FIRM
}
foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every REF_CLK register must lie inside its band, as the specification's
# floor plan draws it. The placer lets a cell reach a little over the edge of
# its region, so the cell's centre is checked.
set outside 0
foreach entry $ref_registers {
  lassign $entry inst band
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $ref_band_depth($band)]
  if {($band eq "west" && ([$box xMin] + [$box xMax]) / 2 > [$core xMin] + $reach) ||
      ($band eq "south" && ([$box yMin] + [$box yMax]) / 2 > [$core yMin] + $reach)} {
    puts [format "outside the %s band: %s at (%.1f, %.1f)" $band [$inst getName] \
      [ord::dbu_to_microns [expr {[$box xMin] - [$core xMin]}]] [ord::dbu_to_microns [expr {[$box yMin] - [$core yMin]}]]]
    incr outside
  }
}
if {$outside > 0} {
  error "$outside of [llength $ref_registers] REF_CLK registers placed outside their bands"
}
puts "[llength $ref_registers] REF_CLK registers inside their bands"

# RESET TREES
# Each reset net is rebuilt as a balanced tree on the final locations
# (reset_tree.tcl).
source [file join [file dirname [info script]] queries.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
set reset_levels [dict create]
set stream [open $report_dir/reset_trees.txt w]
puts $stream [format "%-56s %6s %12s %10s %12s %10s" root loads "old buffers" "old depth" "new buffers" "new depth"]
foreach entry [build_reset_trees] {
  puts $stream [format "%-56s %6d %12d %10d %12d %10d" {*}$entry]
}
set masters [dict create]
dict for {root levels} $reset_levels {
  foreach cell [concat {*}$levels] {
    dict incr masters [[$cell getMaster] getName]
  }
}
puts $stream "buffer sizes: $masters"
close $stream
set stream [open $report_dir/reset_trees.txt]
puts [read $stream]
close $stream

global_connect

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

stage_done 3_1_global_place
