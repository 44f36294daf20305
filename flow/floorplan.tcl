source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage $::env(SYNTH_DB)
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NETLIST CLEAN-UP
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set lib_name [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0 $lib_name/$cell/$pin
}

remove_buffers
set cell_area [lindex [report_module_area $report_dir/synth_area_by_module.txt] 2]

# DIE AND CORE
proc is_supply_pad {name} {
  return [regexp {^(VDD|VSS|IOVDD|IOVSS)_} $name]
}

set side_length 0.0
foreach side {west south east north} {
  set names $pad_order($side)
  set fillers 0
  set previous corner
  foreach name [concat $names corner] {
    if {[is_supply_pad $previous] || [is_supply_pad $name]} {
      incr fillers
    }
    set previous $name
  }
  set used($side) [expr {[llength $names] * $pad_width + $fillers * $supply_filler}]
  set side_length [expr {max($side_length, $used($side))}]
  puts [format "pads %-5s %2d pads %2d supply fillers %7.1f um" $side [llength $names] $fillers $used($side)]
}

set io_offset [expr {$sealring_room + $bondpad_depth}]
set die_size [expr {2.0 * ($io_offset + $corner_size) + $side_length}]
set core_offset [expr {$io_offset + $pad_depth + $ring_room}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_offset $core_offset [expr {$die_size - $core_offset}] [expr {$die_size - $core_offset}]]

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
puts [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f (%.2f x %.2f um)" \
  $die_size $die_size $core_lx $core_ly $core_ux $core_uy [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# TRACKS
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 are laid
# at 0.48 um across and 0.42 um upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

foreach side {west south east north} row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  set names $pad_order($side)
  set slack [expr {$side_length - $used($side)}]
  set position [expr {$io_offset + $corner_size + floor($slack / 2.0)}]
  set previous corner
  foreach name $names {
    if {[is_supply_pad $previous] || [is_supply_pad $name]} {
      set position [expr {$position + $supply_filler}]
    }
    set inst [$block findInst u_pad_$name]
    if {$inst == "NULL"} {
      error "pad instance u_pad_$name is not in the netlist"
    }
    place_pad -row $row -location $position u_pad_$name
    set position [expr {$position + $pad_width}]
    set previous $name
  }
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    incr pad_count
  }
}
if {$pad_count != 100} {
  error "$pad_count pads in the netlist, 100 placed by the ring order"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_masters
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# MACROS
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set site_width 0.48
set row_height 3.78

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc find_macro {block master port buffer} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "g_port\\\[$port\\\]\\.$buffer/u_macro\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master for g_port\[$port\] $buffer"
  }
  return [lindex $found 0]
}

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr sram_count
  }
}
if {$sram_count != 12} {
  error "$sram_count instances of $sram_master, the plan has 12"
}

# A pin edge sits on a row boundary, which is also on the 0.42 um track grid.
set row_bottom [dict create]
set top [expr {$core_ly + $south_band - $pair_gap}]
foreach entry $macro_rows {
  lassign $entry name orient pins members
  switch $name {
    row1 { set bottom [snap [expr {$core_ly + $south_band}] $core_ly $row_height] }
    row2 { set bottom [expr {[snap [expr {$top + $pair_gap + $macro_height}] $core_ly $row_height] - $macro_height}] }
    row3 { set bottom [snap [expr {$top + $middle_channel}] $core_ly $row_height] }
    row4 { set bottom [expr {[snap [expr {$top + $pair_gap + $macro_height}] $core_ly $row_height] - $macro_height}] }
  }
  set top [expr {$bottom + $macro_height}]
  dict set row_bottom $name $bottom
  set column 0
  foreach member $members {
    lassign $member port buffer
    set inst [find_macro $block $sram_master $port $buffer]
    set x [snap [expr {$core_lx + $macro_x0 + $column * ($macro_width + $macro_gap_x)}] $core_lx $site_width]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus FIRM
    puts [format "%-5s %-40s %s x %8.2f y %8.2f pins %s" $name [$inst getName] $orient $x $bottom $pins]
    incr column
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set dbu [ord::microns_to_dbu 1.0]

# Hold-cell strips and bus channels
foreach entry $macro_rows {
  lassign $entry name orient pins members
  set bottom [dict get $row_bottom $name]
  set x_first [snap [expr {$core_lx + $macro_x0}] $core_lx $site_width]
  set x_last [expr {$x_first + 3 * $macro_width + 2 * $macro_gap_x}]
  if {$pins eq "south"} {
    set y1 [expr {$bottom - $macro_halo - $pin_edge_room}]
    set y2 [expr {$bottom - $macro_halo}]
  } else {
    set y1 [expr {$bottom + $macro_height + $macro_halo}]
    set y2 [expr {$y1 + $pin_edge_room}]
  }
  for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {$x_first + $column * ($macro_width + $macro_gap_x) - $macro_halo}]
    set x2 [expr {$x1 + $macro_width + 2 * $macro_halo}]
    set strip [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $strip setMaxDensity [expr {100.0 * $pin_edge_density}]
  }
  for {set column 1} {$column < 3} {incr column} {
    set x1 [expr {$x_first + $column * ($macro_width + $macro_gap_x) - $macro_gap_x}]
    set x2 [expr {$x1 + $macro_gap_x}]
    set channel [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($bottom + $macro_height) * $dbu)}]]
    $channel setSoft
  }
}

# Pairs back to back
foreach {lower upper} {row1 row2 row3 row4} {
  set y1 [expr {[dict get $row_bottom $lower] + $macro_height}]
  set y2 [dict get $row_bottom $upper]
  set x_first [snap [expr {$core_lx + $macro_x0}] $core_lx $site_width]
  set x_last [expr {$x_first + 3 * $macro_width + 2 * $macro_gap_x}]
  odb::dbBlockage_create $block [expr {round($x_first * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x_last * $dbu)}] [expr {round($y2 * $dbu)}]
}

# DIODES AT THE MACRO INPUTS
source [file join [file dirname [info script]] macro_diodes.tcl]
place_macro_pin_diodes

# UTILIZATION
# Flops count at the scan flop's area. The figure is kept in the database for
# the floor-plan check.
set macro_area [expr {$sram_count * $macro_width * $macro_height}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
odb::dbDoubleProperty_create $block start_utilization $utilization
puts [format "core %.0f um2, macros %.0f um2, cells %.0f um2, starting utilization %.1f%%" \
  $core_area $macro_area $cell_area $utilization]

stage_done 2_1_floorplan
