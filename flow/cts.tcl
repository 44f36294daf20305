source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] queries.tcl]

set cts_input $db_dir/3_3_scan_stitch.odb
if {[info exists ::env(LUPINE_CTS_INPUT)]} {
  set cts_input $::env(LUPINE_CTS_INPUT)
}
load_stage $cts_input
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set stream [open $report_dir/cts_tree.txt w]
set start_cells [llength [$block getInsts]]

proc instance_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# A name without the hierarchy separator, brackets or dots, for cells made
# after a driver whose name holds them: written to SPEF as it stood, such a
# name was read back as a hierarchical one that does not exist (signoff-7:
# 130 STA-1648/1650 warnings in the ECO, those nets unextracted). The nets of
# such cells take a base of their own (_net): insert_buffer numbers a cell and
# its net from one counter but checks each against its own kind only, so a
# driver split into several groups gave one group's net the number of the
# next group's cell (18 clashes in a trial build, read back from SPEF as
# instance pins, STA-1652).
proc flat_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [instance_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
}

proc db_inst {sta_inst} {
  return [sta::sta_to_db_inst $sta_inst]
}

proc report_line {text} {
  puts $text
  puts $::stream $text
}

# A new or resized cell leaves the estimated parasitics of the nets on its
# pins stale, so these are estimated again before the next measurement.
proc refresh {inst} {
  if {![est::have_estimated_parasitics]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
    }
  }
}

# A pin joined or taken off a net by odb leaves the estimator inconsistent
# (EST-0104 at the next insert_buffer), which only a full estimate clears.
proc reconnected {} {
  if {[est::have_estimated_parasitics]} {
    estimate_parasitics -placement
  }
}

# ROUTES AROUND THE MACROS
# A hand-built branch runs along one of a few paths with up to three legs:
# the two L-shapes, and a leg through each channel between the macros. The
# path with the least length over a macro wins, then the shortest, because a
# buffer put on a macro would be legalized far off.
proc blocked_length {path} {
  set total 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$ay == $by && $ay > $y0 && $ay < $y1} {
        set low [expr {max(min($ax, $bx), $x0)}]
        set high [expr {min(max($ax, $bx), $x1)}]
      } elseif {$ax == $bx && $ax > $x0 && $ax < $x1} {
        set low [expr {max(min($ay, $by), $y0)}]
        set high [expr {min(max($ay, $by), $y1)}]
      } else {
        continue
      }
      set total [expr {$total + max(0.0, $high - $low)}]
    }
  }
  return $total
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc path_length {path} {
  set total 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $total
}

# A macro's clock pin lies on its edge, inside the halo, where the last leg
# along that edge would count as blocked and push the route round the far
# side of the row. The route ends at the halo's edge instead.
proc outside_macros {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
  }
  return $point
}

proc route_path {from to} {
  set to [outside_macros $to]
  lassign $from x0 y0
  lassign $to x1 y1
  set paths [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach x $::channels_x {
    lappend paths [list $from [list $x $y0] [list $x $y1] $to]
  }
  foreach y $::channels_y {
    lappend paths [list $from [list $x0 $y] [list $x1 $y] $to]
  }
  set best ""
  foreach path $paths {
    set cost [list [blocked_length $path] [path_length $path]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] - 1.0 ||
        (abs([lindex $cost 0] - [lindex $best 0]) <= 1.0 && [lindex $cost 1] < [lindex $best 1])} {
      set best [concat $cost [list $path]]
    }
  }
  return [lindex $best 2]
}

proc point_along {path distance} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
      return [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

# Buffers every clock_buffer_spacing along that path from a point to the
# loads, the first at the point and the last at the loads, or a single one at
# the loads if they are close. Returned leaf first.
proc buffer_route {loads from to prefix {leaf_master ""} {chain_master ""}} {
  global clock_buffer clock_leaf_buffer clock_buffer_spacing
  if {$leaf_master eq ""} {
    set leaf_master $clock_leaf_buffer
  }
  if {$chain_master eq ""} {
    set chain_master $clock_buffer
  }
  set path [route_path $from $to]
  set length [path_length $path]
  set segments [expr {int(ceil($length / $clock_buffer_spacing))}]
  set cells {}
  for {set i $segments} {$i >= 0} {incr i -1} {
    set point [point_along $path [expr {$segments == 0 ? 0.0 : $length * $i / $segments}]]
    set master [expr {$i == $segments ? $leaf_master : $chain_master}]
    set buffer [db_inst [insert_buffer -load_pins $loads -buffer_cell $master -location $point \
      -buffer_name ${prefix}_$i -net_name ${prefix}_$i]]
    refresh $buffer
    set loads [sta_pin [$buffer findITerm A]]
    lappend cells $buffer
  }
  return $cells
}

# The tree builder skips a net that already holds one of its buffer masters
# from a timing tool, so the hand-built cells are marked as the user's. Fixed
# cells that were resized since are legalized and fixed again with them.
set resized_cells {}
proc legalize_and_fix {cells} {
  detailed_placement
  foreach inst [concat $cells $::resized_cells] {
    $inst setPlacementStatus FIRM
    $inst setSourceType USER
  }
  set ::resized_cells {}
}

# Takes a buffer out again. remove_buffers with no name at all would strip
# every buffer of the design, the clock trees too.
proc drop_buffer {inst} {
  set name [instance_name $inst]
  if {$name eq ""} {
    error "drop_buffer without a buffer"
  }
  remove_buffers $name
}

# The size changes through odb, since the resizer's replace_cell refuses to run
# once the estimator is inconsistent (EST-0104), as it is after the early taps.
proc resize {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    refresh $inst
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend ::resized_cells $inst
    }
  }
}

# Adds delay in front of a leaf buffer until the delay still missing (from a
# measuring command) is within tolerance: delay cells first, the largest that
# fits, then the leaf size that comes closest.
proc trim_leaf {leaf measure prefix {sizes ""}} {
  global delay_cells clock_trim_tolerance
  set cells {}
  while {1} {
    set missing [{*}$measure]
    if {$missing < $clock_trim_tolerance} {
      break
    }
    set cell [db_inst [insert_buffer -load_pins [sta_pin [$leaf findITerm A]] \
      -buffer_cell [lindex $delay_cells 0] -location [pin_point [$leaf findITerm A]] \
      -buffer_name ${prefix}_trim[llength $cells] -net_name ${prefix}_trim[llength $cells]]]
    refresh $cell
    foreach master $delay_cells {
      resize $cell $master
      set after [{*}$measure]
      if {$after > -$clock_trim_tolerance} {
        break
      }
    }
    if {-$after > $missing} {
      drop_buffer $cell
      break
    }
    lappend cells $cell
  }
  if {$sizes ne ""} {
    best_size $leaf $measure $sizes
  }
  return $cells
}

proc best_size {leaf measure sizes} {
  set best ""
  foreach master $sizes {
    resize $leaf $master
    set error [expr {abs([{*}$measure])}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  resize $leaf [lindex $best 0]
}

# LEAF RUNS
# Sinks ordered in columns across their spread, serpentine, and cut into runs
# of at most cts_cluster_size each, as even as the count allows; none if they
# fit one leaf.
proc leaf_runs {iterms} {
  global cts_cluster_size
  set count [llength $iterms]
  if {$count <= $cts_cluster_size} {
    return {}
  }
  set groups [expr {int(ceil($count / double($cts_cluster_size)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set by_x [lsort -real -index 0 [lmap iterm $iterms {concat [pin_point $iterm] [list $iterm]}]]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set slice [lsort -real -index 1 $slice]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    lappend ordered {*}[lmap entry $slice {lindex $entry 2}]
  }
  set runs {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend runs [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
  }
  return $runs
}

# DATA CLOCK GATE SPLIT
# The placer draws a gated group's registers towards their own loads, and
# some groups end up a millimetre across (a port's configuration words, the
# memory collars along a macro's pin edge). Below a single gate such a group
# gets a tree that ends up to 1.5 ns after the gate, more than the gate's tap
# can take back. Each gate whose registers spread over more than
# gate_split_span is therefore copied, one copy for each part of its registers
# cut at the median of the longer side, every copy on the gate's own clock,
# enable and scan-enable nets and placed at the middle of its part.
proc split_sinks {iterms} {
  global gate_split_span gate_split_min
  set points [lmap iterm $iterms {pin_point $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $gate_split_span || [llength $iterms] < 2 * $gate_split_min} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_sinks $low] [split_sinks $high]]
}

proc part_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# LEAF COPIES
# In the trees of gate_leaf_trees, whose ports hold the clock's mean arrival
# close to their pad registers, a gate below a tree of its own ends a gate and
# two tree levels (some 0.55 ns at slow) after the registers around it, and
# its tap from the group gate at the pad corner cannot take all of that back.
# Each such gate is copied down to its leaf runs instead: every copy drives its
# run through one leaf buffer beside it, so that its registers come a gate and
# a leaf after its clock pin, and the tree builder leaves these nets alone.
# The copies of one gate share its tap (gate_copies_of).
proc gate_tree {gate} {
  set net [[$gate findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  if {[regexp $::group_gates [instance_name [[$net getFirstOutput] getInst]] -> group tree]} {
    return $tree
  }
  return ""
}

proc copy_gate {gate name} {
  set copy [odb::dbInst_create $::block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

set gate_master [[ord::get_db] findMaster $data_clock_gate]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set split_gates 0
set gate_copies 0
set leaf_gates 0
set gate_copies_of [dict create]
set copy_leader [dict create]
set leaf_gate_nets {}
set gate_leaf_cells {}
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[gate_tree $gate] in $gate_leaf_trees} {
    set runs [leaf_runs $sinks]
    if {[llength $runs] == 0} {
      set runs [list $sinks]
    }
    incr leaf_gates
    set base [flat_name [instance_name $gate]]
    set index 0
    foreach run $runs {
      set copy [expr {$index == 0 ? $gate : [copy_gate $gate ${base}_part$index]}]
      set gate_net [[$copy findITerm GCLK] getNet]
      set leaf [odb::dbInst_create $block $leaf_master ${base}_leaf$index]
      set leaf_net [odb::dbNet_create $block ${base}_leaf${index}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm X] connect $leaf_net
      foreach iterm $run {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [$leaf findITerm A] connect $gate_net
      place_at $leaf [part_centre $run]
      lappend gate_leaf_cells $leaf
      place_at $copy [part_centre $run]
      lappend leaf_gate_nets $gate_net
      if {$index > 0} {
        dict lappend gate_copies_of $gate $copy
        dict set copy_leader $copy $gate
        incr gate_copies
      }
      incr index
    }
    continue
  }
  set parts [split_sinks $sinks]
  if {[llength $parts] == 1} {
    continue
  }
  incr split_gates
  place_at $gate [part_centre [lindex $parts 0]]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [copy_gate $gate [flat_name [instance_name $gate]]_part$index]
    set net [[$copy findITerm GCLK] getNet]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy [part_centre $part]
    incr gate_copies
  }
}
detailed_placement
report_line "data clock gates split: $split_gates; copied down to leaf runs: $leaf_gates;\
  copies added: $gate_copies"

# CLOCK CELLS
# The ref and host trees serve port registers at the pads, so their test mux
# and group gates move to the core edge next to the pad. The core tree feeds
# the macros in the middle of the core, which need their clock early, so each
# core group gate goes to the centre of its loads and gets a trunk of its own
# from the pad. The cells stay fixed from then on, since the tree builder
# would otherwise move or clone the gates.
set core [$block getCoreArea]
lassign [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# Macro outlines with their halo, and the middle of every gap between them
# that is wide enough for a branch.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  }
}

proc free_middles {low high spans} {
  set middles {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    if {$start - $low >= $::clock_channel_width} {
      lappend middles [expr {($low + $start) / 2}]
    }
    set low [expr {max($low, $end)}]
  }
  if {$high - $low >= $::clock_channel_width} {
    lappend middles [expr {($low + $high) / 2}]
  }
  return $middles
}

set channels_x [free_middles $core_x0 $core_x1 [lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]
set channels_y [free_middles $core_y0 $core_y1 [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]
report_line "branch channels at x [join [lmap x $channels_x {format %.0f $x}] ", "] and y\
  [join [lmap y $channels_y {format %.0f $y}] ", "] um"

proc core_point {point} {
  global core_x0 core_y0 core_x1 core_y1 clock_cell_inset
  lassign $point x y
  return [list [expr {min(max($x, $core_x0 + $clock_cell_inset), $core_x1 - $clock_cell_inset)}] \
    [expr {min(max($y, $core_y0 + $clock_cell_inset), $core_y1 - $clock_cell_inset)}]]
}

# FREE AREAS
# The macro rows leave bands across the core, strips beside the rows and the
# gaps between macros. A tree over one of these areas needs no wire over a
# macro, where the router finds no free upward layer and detours through the
# gaps. In run signoff-2 such nets read up to 0.94 ns of slew, extracted.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low - [lindex $merged end 1] < $::clock_channel_width} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

set macro_rows_y [merge_spans [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]
set macro_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set macro_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]

proc area_key {point} {
  lassign $point x y
  set band 0
  foreach span $::macro_rows_y {
    lassign $span low high
    if {$y < $low} {
      break
    }
    if {$y <= $high} {
      if {$x < $::macro_west} {
        return west$band
      }
      if {$x > $::macro_east} {
        return east$band
      }
      foreach middle $::channels_x {
        if {abs($x - $middle) < $::clock_channel_width} {
          return gap${band}_[format %.0f $middle]
        }
      }
      return band[expr {$y - $low < $high - $y ? $band : $band + 1}]
    }
    incr band
  }
  return band$band
}

proc pins_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc crosses_macro {iterms} {
  lassign [pins_box $iterms] x0 y0 x1 y1
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc load_centre_of {iterms} {
  lassign [pins_box $iterms] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc loads_of {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set gates [dict create]
set single_strength [list $data_clock_gate]
foreach inst [$block getInsts] {
  if {[regexp $group_gates [instance_name $inst] -> group tree]} {
    dict set gates $tree $group $inst
    lappend single_strength [[$inst getMaster] getName]
  }
}
set single_strength [lsort -unique $single_strength]

set clock_cells {}
set entries [dict create]
set centred_gates {}
foreach {tree entry} $clock_trees {
  lassign $entry pad mux_name
  set pad_point [pin_point [[$block findInst u_pad_$pad] findITerm p2c]]
  lassign $pad_point pad_x pad_y
  lassign [core_point $pad_point] x y
  dict set entries $tree [list $x $y]
  set cells {}
  if {$mux_name ne ""} {
    lappend cells [$block findInst $mux_name]
  }
  foreach group [lsort [dict keys [dict get $gates $tree]]] {
    set gate [dict get $gates $tree $group]
    if {$mux_name eq ""} {
      lassign [core_point [load_centre_of [loads_of [[output_iterm $gate] getNet]]]] gate_x gate_y
      $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
      $gate setPlacementStatus PLACED
      lappend clock_cells $gate
      lappend centred_gates $gate
      report_line [format "%-5s group %s gate at (%.0f, %.0f)" $tree $group $gate_x $gate_y]
    } else {
      lappend cells $gate
    }
  }
  # along the edge, towards the middle of the core
  set side_edge [expr {$pad_x < $core_x0 || $pad_x > $core_x1}]
  set step_x [expr {$side_edge ? 0.0 : ($x < ($core_x0 + $core_x1) / 2 ? 12.0 : -12.0)}]
  set step_y [expr {$side_edge ? ($y < ($core_y0 + $core_y1) / 2 ? 4.0 : -4.0) : 0.0}]
  set i 0
  foreach inst $cells {
    $inst setLocation [ord::microns_to_dbu [expr {$x + $i * $step_x}]] [ord::microns_to_dbu [expr {$y + $i * $step_y}]]
    $inst setPlacementStatus PLACED
    lappend clock_cells $inst
    incr i
  }
  if {[llength $cells] > 0} {
    report_line [format "%-5s tree: %d clock cells at (%.0f, %.0f) beside u_pad_%s" $tree [llength $cells] $x $y $pad]
  }
}

# GATE BUFFERS
# A group gate (sg13g2_lgcp_1) drives a single buffer beside it, which fans
# out to the branches and roots. Driving seven trunk heads itself, a gate took
# 0.7 ns with a 0.8 ns slew, and even one sg13g2_buf_16 left it at 0.152 ns
# at the slow corner, so this buffer is a size smaller.
set gate_buffers [dict create]
dict for {tree groups} $gates {
  dict for {group gate} $groups {
    set net [[output_iterm $gate] getNet]
    if {$net eq "NULL" || [llength [loads_of $net]] == 0} {
      continue
    }
    set buffer [db_inst [insert_buffer -net [get_nets -of_objects [sta_pin [output_iterm $gate]]] \
      -buffer_cell $clock_gate_buffer -location [pin_point [output_iterm $gate]] -buffer_name ${tree}_group${group}_gate_out \
      -net_name ${tree}_group${group}_gate_out]]
    dict set gate_buffers $gate $buffer
    lappend clock_cells $buffer
  }
}

# The CORE_CLK pad feeds four trunks, two test feeds and the phase counter,
# so it too drives one buffer beside it.
set core_pad_input [[$block findInst u_pad_[lindex [dict get $clock_trees core] 0]] findITerm p2c]
set core_pad_buffer [db_inst [insert_buffer -net [get_nets -of_objects [sta_pin $core_pad_input]] \
  -buffer_cell $clock_buffer -location [dict get $entries core] -buffer_name core_pad_out -net_name core_pad_out]]
lappend clock_cells $core_pad_buffer

# MACRO CLOCK PINS OFF THE TREE
# They join an earlier point of their tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] disconnect
  }
  lappend macros $inst
}
report_line "[llength $macros] macros taken off the tree"

# RMII PAD REGISTERS AT THEIR PADS
# Each transmit and receive register moves to the core row at its pad, with
# the inverter (and buffer) in front of a receive register that resets high.
# A buffer beside each transmit register drives its pad, and another its
# other loads (the next scan flop, far off once the register has moved). The
# scan flop's own Q gives the 37 fF c2p pin a slew of 0.5 to 0.7 ns and adds
# up to 0.4 ns in the pad, differently for every output, and one balanced
# branch could then serve no common window.
proc pad_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[string match $::io_pad_pattern [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# Where a transmit register was placed far from its pad, placement repair put
# buffers between them. The register moves to the pad, so they go.
proc buffers_to_pad {net depth} {
  if {[pad_iterm $net] ne ""} {
    return [list 1 {}]
  }
  if {$depth == 0} {
    return [list 0 {}]
  }
  foreach iterm [loads_of $net] {
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lassign [buffers_to_pad [[output_iterm $cell] getNet] [expr {$depth - 1}]] found cells
      if {$found} {
        return [list 1 [concat [list $cell] $cells]]
      }
    }
  }
  return [list 0 {}]
}

set branch_iterms [dict create]
set branch_pads [dict create]
set tx_pad_insts {}
set pad_drivers {}
set load_buffers {}
set dropped 0
set pad_registers {}
foreach inst [$block getInsts] {
  set name [instance_name $inst]
  if {[regexp $tx_registers $name] || [regexp $rx_registers $name]} {
    lappend pad_registers $inst
  }
}
foreach inst $pad_registers {
  set name [instance_name $inst]
  if {[regexp $tx_registers $name -> port]} {
    set kind tx
    lassign [buffers_to_pad [[$inst findITerm Q] getNet] 4] found cells
    if {!$found} {
      error "no pad found behind transmit register $name"
    }
    foreach cell $cells {
      drop_buffer $cell
      incr dropped
    }
    set pad_pin [pad_iterm [[$inst findITerm Q] getNet]]
    lappend tx_pad_insts [$pad_pin getInst]
  } elseif {[regexp $rx_registers $name -> port]} {
    set kind rx
    set input [$inst findITerm D]
    set between {}
    while {[set pad_pin [pad_iterm [$input getNet]]] eq ""} {
      set cell [[[$input getNet] getFirstOutput] getInst]
      lappend between $cell
      set input [$cell findITerm A]
    }
    foreach cell $between {
      lassign [core_point [pin_point $pad_pin]] x y
      $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
  } else {
    continue
  }
  dict lappend branch_iterms "$kind $port" [$inst findITerm CLK]
  dict set branch_pads "$kind $port" [pin_point $pad_pin]
  lassign [core_point [pin_point $pad_pin]] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  if {$kind eq "tx"} {
    set others {}
    foreach iterm [loads_of [[$inst findITerm Q] getNet]] {
      if {$iterm ne $pad_pin} {
        lappend others [sta_pin $iterm]
      }
    }
    lappend pad_drivers [db_inst [insert_buffer -load_pins [sta_pin $pad_pin] -buffer_cell $tx_pad_driver \
      -location [list $x $y] -buffer_name [instance_name [$pad_pin getInst]]_driver]]
    if {[llength $others] > 0} {
      lappend load_buffers [db_inst [insert_buffer -load_pins $others -buffer_cell $tx_load_buffer \
        -location [list $x $y] -buffer_name [instance_name [$pad_pin getInst]]_loads]]
    }
  }
}
report_line "[llength [concat {*}[dict values $branch_iterms]]] RMII pad registers moved to their pads,\
  [llength $pad_drivers] pad drivers, [llength $load_buffers] load buffers, $dropped repair buffers removed"

# LOCKUP LATCHES
# Each lockup latch stands beside the flop that launches into it, where scan
# stitching put it. A pad register moved above takes its latch and tie along.

set moved_latches 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_latch} {
    continue
  }
  set flop [launching_flop $inst]
  if {$flop eq ""} {
    error "no flop launches into lockup latch [instance_name $inst]"
  }
  lassign [pin_point [$flop findITerm Q]] x y
  lassign [pin_point [$inst findITerm D]] latch_x latch_y
  if {abs($x - $latch_x) + abs($y - $latch_y) <= $lockup_reach} {
    continue
  }
  set tie [[[$inst findITerm RESET_B] getNet] getFirstOutput]
  foreach cell [list $inst [$tie getInst]] {
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus PLACED
  }
  incr moved_latches
}
report_line "$moved_latches lockup latches moved to their launching flops"

# RMII PAD REGISTER BRANCH
# Built first and on its own. From each group gate a trunk runs along each pad
# side to the farthest port's three registers, and the nearer ports tap the
# trunk buffer closest to them. Every port is then trimmed to the same delay,
# so the ports beside the REF_CLK pad get delay cells to match the far ones.
set branch_pins [dict create]
set branch_points [dict create]
set trunks [dict create]
foreach key [lsort [dict keys $branch_iterms]] {
  set iterms [dict get $branch_iterms $key]
  dict set branch_pins $key [lmap iterm $iterms {sta_pin $iterm}]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + [ord::dbu_to_microns $px] / [llength $iterms]}]
    set y [expr {$y + [ord::dbu_to_microns $py] / [llength $iterms]}]
  }
  dict set branch_points $key [list $x $y]
  lassign [dict get $branch_pads $key] pad_x pad_y
  set side [expr {$pad_x < $core_x0 ? "west" : $pad_x > $core_x1 ? "east" : $pad_y < $core_y0 ? "south" : "north"}]
  set net [[lindex $iterms 0] getNet]
  lassign [pin_point [$net getFirstOutput]] gate_x gate_y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  dict lappend trunks "[$net getName] $side" [list $distance $key]
}

proc branch_name {key} {
  return ref_[join $key _port]
}

set branch_leaves [dict create]
set branch_cells {}
dict for {trunk keys} $trunks {
  set keys [lmap entry [lsort -real -decreasing -index 0 $keys] {lindex $entry 1}]
  set far [lindex $keys 0]
  set net [[lindex [dict get $branch_iterms $far] 0] getNet]
  set cells [buffer_route [dict get $branch_pins $far] [pin_point [$net getFirstOutput]] \
    [dict get $branch_points $far] [branch_name $far]]
  dict set branch_leaves $far [lindex $cells 0]
  lappend branch_cells {*}$cells
  foreach key [lrange $keys 1 end] {
    lassign [dict get $branch_points $key] x y
    set tap ""
    set tap_distance 1e30
    foreach cell [lrange $cells 1 end] {
      lassign [pin_point [output_iterm $cell]] cell_x cell_y
      set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
      if {$distance < $tap_distance} {
        set tap $cell
        set tap_distance $distance
      }
    }
    foreach iterm [dict get $branch_iterms $key] {
      $iterm disconnect
      $iterm connect [[output_iterm $tap] getNet]
    }
    set key_cells [buffer_route [dict get $branch_pins $key] [pin_point [output_iterm $tap]] \
      [list $x $y] [branch_name $key]]
    dict set branch_leaves $key [lindex $key_cells 0]
    lappend branch_cells {*}$key_cells
  }
}
report_line "[dict size $trunks] trunks and [llength $branch_cells] buffers in the RMII pad register branch"

# TEST CLOCK FEEDS AND CORE TRUNKS
# In the test modes the ref and host trees take the CORE_CLK pad clock at their
# muxes, two corners away from it.
set feed_cells {}
foreach {tree entry} $clock_trees {
  set mux_name [lindex $entry 1]
  if {$mux_name eq ""} {
    continue
  }
  set test_input [[$block findInst $mux_name] findITerm A1]
  lappend feed_cells {*}[buffer_route [list [sta_pin $test_input]] [dict get $entries core] \
    [pin_point $test_input] ${tree}_test_feed]
}
report_line "[llength $feed_cells] buffers feed the test clock to the muxes"

set trunk_cells {}
foreach gate $centred_gates {
  set clock_input [$gate findITerm CLK]
  lappend trunk_cells {*}[buffer_route [list [sta_pin $clock_input]] [dict get $entries core] \
    [pin_point $clock_input] core_trunk_[regsub -all {[^0-9]} [instance_name $gate] ""]]
}
report_line "[llength $trunk_cells] buffers in the core trunks"

# A buffer with more loads than Liberty's fanout limit drives them through
# buffers of its own, each for a group of the cluster size by place.
proc split_fanout {driver} {
  global cts_cluster_size clock_buffer
  set loads [loads_of [[output_iterm $driver] getNet]]
  if {[llength $loads] <= $cts_cluster_size} {
    return {}
  }
  set loads [lmap entry [lsort -real -index 0 [lmap iterm $loads {list [lindex [pin_point $iterm] 0] $iterm}]] {
    lindex $entry 1
  }]
  set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set cells {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set cell [db_inst [insert_buffer -load_pins [lmap iterm $group {sta_pin $iterm}] -buffer_cell $clock_buffer \
      -location [load_centre_of $group] -buffer_name [flat_name [instance_name $driver]]_fanout \
      -net_name [flat_name [instance_name $driver]]_fanout_net]]
    refresh $cell
    lappend cells $cell
  }
  return $cells
}

# ROOT BUFFERS
# Every other load of a pad or a clock cell moves behind a root buffer at the
# centre of those loads, with a trunk from its driver, and only these nets go
# to the tree builder, so the hand-built branches above stay as they are. In
# the ref and host trees, whose gates stand at a corner, a group's loads are
# split by port or unit first, and each cluster gets its own root. A tree over
# the whole group would span the core and take over 3 ns. A cluster whose
# loads lie on both sides of a macro is split again by free area. A lockup
# latch goes with the flop that launches into it, and a leaf copy with its gate.
proc cluster_key {inst} {
  if {[dict exists $::copy_leader $inst]} {
    set inst [dict get $::copy_leader $inst]
  }
  if {[[$inst getMaster] getName] eq $::lockup_latch} {
    set flop [launching_flop $inst]
    if {$flop ne ""} {
      set inst $flop
    }
  }
  set name [instance_name $inst]
  if {[regexp {g_port\[([0-9]+)\]} $name -> port]} {
    return port$port
  }
  if {[llength [split $name /]] < 3} {
    return top
  }
  return [lindex [split $name /] 1]
}

# A cluster wider than clock_cluster_span, or with more sinks than two levels
# of the tree builder's buffers serve within the fanout limit, is halved
# across its longer side until each part fits. The tree builder's share of
# the path then stays short, and the trunks carry the clock to every part,
# stray sinks included.
proc split_span {key iterms} {
  set points [lmap iterm $iterms {concat [pin_point $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $iterms]
  if {$count == 1 || (max($width, $height) <= $::clock_cluster_span && $count <= $::cts_cluster_size ** 2)} {
    return [dict create $key $iterms]
  }
  set sorted [lmap point [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [dict merge [split_span [string trim ${key}_0 _] [lrange $sorted 0 $half-1]] \
    [split_span [string trim ${key}_1 _] [lrange $sorted $half end]]]
}

# A part with fewer loads than a leaf takes joins the part nearest to it if
# that lies within clock_cluster_span, so that no trunk is built for one or
# two stray sinks beside a larger part.
proc merge_small {parts} {
  set centres [dict create]
  dict for {key iterms} $parts {
    dict set centres $key [load_centre_of $iterms]
  }
  foreach key [dict keys $parts] {
    set iterms [dict get $parts $key]
    if {[llength $iterms] >= $::cts_cluster_size || [dict size $parts] == 1} {
      continue
    }
    set best ""
    dict for {other centre} $centres {
      if {$other ne $key && [dict exists $parts $other]} {
        set gap [distance [dict get $centres $key] $centre]
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list $other $gap]
        }
      }
    }
    if {$best eq "" || [lindex $best 1] > $::clock_cluster_span} {
      continue
    }
    dict lappend parts [lindex $best 0] {*}$iterms
    dict unset parts $key
  }
  return $parts
}

# In the trees of clock_leaf_trees the parts get their leaves here instead of
# from the tree builder, which puts a root buffer and one or two levels of its
# own ahead of them (0.35 ns in a ref part of 50 sinks). Each run of
# leaf_runs gets a leaf buffer at its centre. A part of a leaf's size keeps the
# root as its only buffer.
proc place_leaves {root prefix} {
  global clock_leaf_buffer
  set leaves {}
  set group 0
  foreach members [leaf_runs [loads_of [[output_iterm $root] getNet]]] {
    set leaf [db_inst [insert_buffer -load_pins [lmap iterm $members {sta_pin $iterm}] -buffer_cell $clock_leaf_buffer \
      -location [load_centre_of $members] -buffer_name ${prefix}_leaf$group]]
    refresh $leaf
    lappend leaves $leaf
    incr group
  }
  return $leaves
}

proc root_split {net name clustered {leaves 0}} {
  global hand_built clock_buffer
  set clusters [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $hand_built [$iterm getInst]] < 0} {
      set key [expr {$clustered ? [cluster_key [$iterm getInst]] : ""}]
      dict lappend clusters $key $iterm
    }
  }
  set areas [dict create]
  dict for {key iterms} $clusters {
    if {![crosses_macro $iterms]} {
      dict set areas $key $iterms
      continue
    }
    foreach iterm $iterms {
      dict lappend areas [string trim "${key}_[area_key [pin_point $iterm]]" _] $iterm
    }
  }
  set parts [dict create]
  dict for {key iterms} $areas {
    set parts [dict merge $parts [split_span $key $iterms]]
  }
  set parts [merge_small $parts]
  # The farthest part gets its trunk first. A nearer one taps the trunk
  # buffer closest to it if that saves half a buffer spacing or more, so the
  # parts along one edge share one trunk. Only trunks from the driver are
  # tapped, since a tap of a tap strings the parts one behind the other.
  set start [pin_point [$net getFirstOutput]]
  set order {}
  dict for {key iterms} $parts {
    set centre [core_point [load_centre_of $iterms]]
    lappend order [list [distance $start $centre] $key $centre]
  }
  set trunk {}
  set roots {}
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry reach key centre
    set iterms [dict get $parts $key]
    set from $start
    set tap ""
    set nearest [expr {$reach - $::clock_buffer_spacing / 2}]
    foreach cell $trunk {
      set point [pin_point [output_iterm $cell]]
      if {[distance $point $centre] < $nearest && [llength [loads_of [[output_iterm $cell] getNet]]] < $::cts_cluster_size} {
        set nearest [distance $point $centre]
        set tap $cell
        set from $point
      }
    }
    if {$tap ne ""} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [[output_iterm $tap] getNet]
      }
      reconnected
    }
    set cells [buffer_route [lmap iterm $iterms {sta_pin $iterm}] $from $centre \
      [string trim "${name}_$key" _]_root $clock_buffer]
    if {$tap eq ""} {
      lappend trunk {*}[lrange $cells 1 end]
    }
    set prefix [string trim "${name}_$key" _]
    if {$leaves} {
      lappend cells {*}[place_leaves [lindex $cells 0] $prefix]
    }
    lappend roots [list [lindex $cells 0] $cells $leaves]
  }
  return $roots
}

set hand_built [concat $clock_cells $branch_cells $feed_cells $trunk_cells]
set root_buffers {}
set root_cells {}
set group_roots [dict create]
set core_pad_net [[output_iterm $core_pad_buffer] getNet]
foreach root [root_split $core_pad_net core_pad 0] {
  lappend root_buffers [lindex $root 0]
  lappend root_cells {*}[lindex $root 1]
}
foreach {tree entry} $clock_trees {
  set clustered [expr {[lsearch -exact $clock_cluster_trees $tree] >= 0}]
  set leaves [expr {[lsearch -exact $clock_leaf_trees $tree] >= 0}]
  foreach group [lsort [dict keys [dict get $gates $tree]]] {
    set gate [dict get $gates $tree $group]
    if {![dict exists $gate_buffers $gate]} {
      continue
    }
    set net [[output_iterm [dict get $gate_buffers $gate]] getNet]
    foreach root [root_split $net ${tree}_group$group $clustered $leaves] {
      if {![lindex $root 2]} {
        lappend root_buffers [lindex $root 0]
      }
      lappend root_cells {*}[lindex $root 1]
      dict lappend group_roots $tree [lindex $root 0]
    }
  }
}
# The tree builder's roots keep their loads.
set split_cells {}
foreach inst [concat $clock_cells $root_cells $trunk_cells $feed_cells] {
  if {[lsearch -exact $clock_leaf_sizes [[$inst getMaster] getName]] >= 0 && $inst ni $root_buffers} {
    lappend split_cells {*}[split_fanout $inst]
  }
}
lappend root_cells {*}$split_cells

set tree_nets {}
foreach inst $root_buffers {
  lappend tree_nets [[[output_iterm $inst] getNet] getName]
}

# The tree builder does not look behind a clock gate for itself, so the nets
# of the data clock gates are named as well, all but the leaf copies' nets.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_clock_gate} {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1 && $net ni $leaf_gate_nets} {
      lappend tree_nets [$net getName]
    }
  }
}
report_line "[llength $root_buffers] roots for the tree builder ([llength $root_cells] cells with all trunks and leaves,\
  [llength $split_cells] for the fanout limit),\
  [llength $tree_nets] nets for the tree builder"

legalize_and_fix [concat $clock_cells $root_cells $feed_cells $trunk_cells $branch_cells]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH TRIM
# Branch delays are the bare delays from the REF_CLK p2c pin, without derate.
proc branch_delays {scene min_max} {
  global branch_pins ref_pad_pin
  sta::find_timing
  set start [clock_arrival $ref_pad_pin $scene $min_max]
  set delays [dict create]
  dict for {key pins} $branch_pins {
    foreach pin $pins {
      dict set delays $key [get_full_name $pin] [expr {[clock_arrival $pin $scene $min_max] - $start}]
    }
  }
  return $delays
}

proc key_delay {delays key} {
  return [tcl::mathfunc::max {*}[dict values [dict get $delays $key]]]
}

proc all_delays {delays {kind *}} {
  set values {}
  dict for {key pins} $delays {
    if {[string match "$kind *" $key]} {
      lappend values {*}[dict values $pins]
    }
  }
  return $values
}

proc branch_shortfall {key target} {
  return [expr {$target - [key_delay [branch_delays slow max] $key]}]
}

proc trim_branch {target} {
  global branch_leaves branch_trims clock_leaf_buffer clock_leaf_sizes
  dict for {key cells} $branch_trims {
    foreach cell $cells {
      drop_buffer $cell
    }
  }
  set branch_trims [dict create]
  foreach key [lsort [dict keys $branch_leaves]] {
    set leaf [dict get $branch_leaves $key]
    resize $leaf $clock_leaf_buffer
    dict set branch_trims $key [trim_leaf $leaf [list branch_shortfall $key $target] [branch_name $key] \
      $clock_leaf_sizes]
  }
}

# Worst setup slack (slow) and hold slack (fast) over the transmit pads, with
# the constraints' derates.
proc tx_output_slacks {} {
  global tx_outputs
  set setup [lmap port $tx_outputs {get_property [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0] slack}]
  set hold [lmap port $tx_outputs {get_property [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0] slack}]
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] $setup $hold]
}

set ref_pad_pin [get_pins u_pad_[lindex [dict get $clock_trees ref] 0]/p2c]
set tx_outputs [lmap pad $tx_pad_insts {get_ports [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]}]

# The target is moved once so that the worst output setup slack (slow) and
# hold slack (fast) come out alike. A change of the branch moves setup by its
# slow delay and hold by its fast delay, which is the slow delay over the
# corner ratio. The receive registers take the same delay, and their input
# hold at the slow corner is left to hold repair, which has the setup to
# spare on those paths.
set branch_trims [dict create]
unset_timing_derate
trim_branch $tx_branch_target
set ratio [expr {[tcl::mathfunc::max {*}[all_delays [branch_delays slow max] tx]] / \
  [tcl::mathfunc::max {*}[all_delays [branch_delays fast min] tx]]}]
read_constraints
set_propagated_clock [all_clocks]
lassign [tx_output_slacks] setup hold
set target [expr {$tx_branch_target + ($setup - $hold) / (1.0 + 1.0 / $ratio)}]
report_line [format "first branch at %.3f ns: worst output setup %.3f ns, hold %.3f ns, so the target is %.3f ns" \
  $tx_branch_target $setup $hold $target]
unset_timing_derate
trim_branch $target
set trim_cells [concat {*}[dict values $branch_trims]]
legalize_and_fix [concat $trim_cells $pad_drivers $load_buffers]

report_line ""
report_line "RMII pad register branch, REF_CLK p2c to register clock pin, no derate (ns)"
report_line [format "%-48s %8s %8s" register slow fast]
set slow_delays [branch_delays slow max]
set fast_delays [branch_delays fast min]
dict for {key pins} $slow_delays {
  dict for {pin delay} $pins {
    report_line [format "%-48s %8.3f %8.3f" $pin $delay [dict get $fast_delays $key $pin]]
  }
}
set slow_least [tcl::mathfunc::min {*}[all_delays $slow_delays tx]]
set slow_most [tcl::mathfunc::max {*}[all_delays $slow_delays tx]]
set fast_least [tcl::mathfunc::min {*}[all_delays $fast_delays tx]]
report_line [format "transmit registers %.3f to %.3f ns slow, at least %.3f ns fast" $slow_least $slow_most $fast_least]
report_line [format "receive registers %.3f to %.3f ns slow, %d delay cells in the branch" \
  [tcl::mathfunc::min {*}[all_delays $slow_delays rx]] [tcl::mathfunc::max {*}[all_delays $slow_delays rx]] \
  [llength $trim_cells]]

# The output pads are swapped in turn to see which drive the branch serves.
read_constraints
set_propagated_clock [all_clocks]
set pad_in_use [[[lindex $tx_pad_insts 0] getMaster] getName]
report_line ""
report_line [format "%-22s %10s %10s %10s" "output pad" "setup" "hold" "window"]
set tx_branch_ok 1
dict for {master window} $tx_branch_windows {
  foreach pad $tx_pad_insts {
    resize $pad $master
  }
  lassign [tx_output_slacks] setup hold
  lassign $window low high fast_low
  set fits [expr {$slow_least >= $low && $slow_most <= $high && $fast_least >= $fast_low}]
  set meets [expr {$setup >= 0.0 && $hold >= 0.0}]
  report_line [format "%-22s %10.3f %10.3f %10s %s%s" $master $setup $hold [expr {$fits ? "met" : "missed"}] \
    [expr {$meets ? "supported" : "not supported"}] [expr {$master eq $pad_in_use ? " (in use)" : ""}]]
  if {$master eq $pad_in_use && !($fits && $meets)} {
    set tx_branch_ok 0
  }
}
foreach pad $tx_pad_insts {
  resize $pad $pad_in_use
}
if {!$tx_branch_ok} {
  close $stream
  error "the RMII transmit branch misses the window or the output timing of $pad_in_use"
}

# TREES
# The tree builder starts from the root buffers and, behind the data clock
# gates, from the gates' own nets. Its split of gates from registers is left
# out, since it puts both on the same latency; the gates are taken up their
# tree further down instead.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -no_insertion_delay -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_timing_derate

# SLEW REPAIR
# The tree builder leaves the slew at many leaf inputs over the limit: its
# leaf buffers are all sg13g2_buf_16, and eight of them with their wires load
# the level above too much. Each leaf buffer takes the smallest size that keeps
# its own loads within the target, and a net that still has loads over it gets
# a buffer in front of those loads, halfway to them.
proc tree_buffers {pattern} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getSourceType] eq "TIMING"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc slow_loads {net} {
  set loads {}
  foreach iterm [loads_of $net] {
    if {[get_property [sta_pin $iterm] slew_max] > $::clock_slew_target - $::clock_slew_margin} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Liberty's fanout limit binds the tree too, and the builder can exceed it at
# the top of a small tree.
set fanout_cells {}
foreach driver [tree_buffers clkbuf_*] {
  lappend fanout_cells {*}[split_fanout $driver]
}
report_line ""
report_line "fanout repair: [llength $fanout_cells] buffers added"

set leaves [tree_buffers clkbuf_leaf_*]
foreach leaf $leaves {
  foreach master $clock_leaf_sizes {
    resize $leaf $master
    sta::find_timing
    if {[llength [slow_loads [[output_iterm $leaf] getNet]]] == 0} {
      break
    }
  }
}
estimate_parasitics -placement
set slew_cells {}
for {set round 0} {$round < 3} {incr round} {
  sta::find_timing
  set added 0
  foreach driver [tree_buffers clkbuf_*] {
    set loads [slow_loads [[output_iterm $driver] getNet]]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [load_centre_of $loads] x y
    lassign [pin_point [output_iterm $driver]] driver_x driver_y
    set cell [db_inst [insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -buffer_cell $clock_buffer \
      -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
      -buffer_name [flat_name [instance_name $driver]]_slew -net_name [flat_name [instance_name $driver]]_slew_net]]
    refresh $cell
    lappend slew_cells $cell
    incr added
  }
  if {$added == 0} {
    break
  }
}
report_line ""
report_line "slew repair: [llength $leaves] leaf buffers sized, [llength $slew_cells] buffers added"
detailed_placement
estimate_parasitics -placement

# CLUSTER BALANCE
# The tree builder balances each root's tree on its own, so the groups and
# clusters of one clock differ by their spread and trunk. Delay cells in front
# of the earlier roots bring each one's mean arrival to the latest of its
# clock. In the ref tree the target is the pad register branch instead, since
# the port registers must stay near the clock's mean arrival, and the roots
# that are later still keep their delay.
set pass_masters [lsort -unique [concat $cts_buffers $cts_root_buffer $clock_buffer $clock_leaf_sizes \
  $delay_cells [list $data_clock_gate]]]

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::pass_masters} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Registers behind a data clock gate count at the gate's clock pin, once for
# each, because the gate taps below take them back to the arrival of a plain
# sink. Counted through the gate, they would hold the mean up by the gate's
# leaf tree, and the ungated registers of a group with many gates would end up
# that much earlier than those of other groups.
proc balance_sinks {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_iterm $inst]
    if {$master eq $::data_clock_gate} {
      set count 1
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set count [expr {max(1, [llength [tree_sinks [$output getNet]]])}]
      }
      lappend sinks {*}[lrepeat $count $iterm]
    } elseif {$master in $::pass_masters} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[balance_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  sta::find_timing
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin slow max]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc group_shortfall {pins target} {
  return [expr {$target - [mean_arrival $pins]}]
}

set balance_cells {}
report_line ""
report_line "Cluster balance, mean arrival at the slow corner, no derate (ns)"
report_line [format "%-44s %6s %8s %8s %6s" root sinks before after cells]
dict for {tree roots} $group_roots {
  set pins [dict create]
  set means [dict create]
  foreach root $roots {
    dict set pins $root [lmap iterm [balance_sinks [[output_iterm $root] getNet]] {sta_pin $iterm}]
    dict set means $root [mean_arrival [dict get $pins $root]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  if {$tree eq "ref"} {
    set target [mean_arrival [concat {*}[dict values $branch_pins]]]
  }
  foreach root $roots {
    set cells [trim_leaf $root [list group_shortfall [dict get $pins $root] $target] [instance_name $root]_balance]
    lappend balance_cells {*}$cells
    report_line [format "%-44s %6d %8.3f %8.3f %6d" [instance_name $root] [llength [dict get $pins $root]] \
      [dict get $means $root] [mean_arrival [dict get $pins $root]] [llength $cells]]
  }
}
legalize_and_fix $balance_cells

# CLOCK NET SLEW
# The hand-built nets and the balance cells come after the slew repair of the
# tree. Where a clock net has loads over the target, a driver of
# clock_leaf_sizes takes a size up, and a buffer of those sizes behind a delay
# cell, whose drive is weak, a size down. Otherwise a buffer goes halfway to
# the slow loads, where that is allowed. A data clock gate has one strength,
# so a buffer that it drives too slowly takes a size down where its own loads
# stay within the target. Nets behind group gates and muxes are left alone:
# their slew here comes from the test inputs, repaired after the tree.
proc gate_load_down {iterm} {
  global clock_leaf_sizes
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set size [lsearch -exact $clock_leaf_sizes $master]
  if {$size <= 0} {
    return 0
  }
  resize $inst [lindex $clock_leaf_sizes $size-1]
  sta::find_timing
  if {[llength [slow_loads [[output_iterm $inst] getNet]]] > 0} {
    resize $inst $master
    sta::find_timing
    return 0
  }
  return 1
}

# A size up, taken back where a gate of one strength drives the cell and its
# own net then goes over the target.
proc upsize_behind_gate {inst} {
  global clock_leaf_sizes single_strength
  set master [[$inst getMaster] getName]
  resize $inst [lindex $clock_leaf_sizes [lsearch -exact $clock_leaf_sizes $master]+1]
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getFirstOutput] eq "NULL" ||
      [[[[$input getFirstOutput] getInst] getMaster] getName] ni $single_strength} {
    return 1
  }
  sta::find_timing
  if {[llength [slow_loads $input]] > 0} {
    resize $inst $master
    return 0
  }
  return 1
}

proc fix_clock_slew {insert} {
  global clock_leaf_sizes delay_cells pass_masters data_clock_gate clock_buffer
  set added {}
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    sta::find_timing
    set changed 0
    set buffered {}
    foreach net [sta::find_all_clk_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $data_clock_gate} {
        foreach iterm [slow_loads $net] {
          if {[gate_load_down $iterm]} {
            incr resized
            incr changed
          }
        }
        continue
      }
      if {$master ni $pass_masters} {
        continue
      }
      set loads [slow_loads $net]
      if {[llength $loads] == 0} {
        continue
      }
      set size [lsearch -exact $clock_leaf_sizes $master]
      if {$master in $delay_cells && $size < 0} {
        foreach iterm $loads {
          set load [$iterm getInst]
          set load_size [lsearch -exact $clock_leaf_sizes [[$load getMaster] getName]]
          if {$load_size > 0} {
            resize $load [lindex $clock_leaf_sizes $load_size-1]
            incr resized
            incr changed
          }
        }
      } elseif {$size >= 0 && $size < [llength $clock_leaf_sizes] - 1 && [upsize_behind_gate $inst]} {
        incr resized
        incr changed
      } elseif {$insert} {
        lappend buffered $net
      }
    }
    # A resized cell leaves the estimator behind for the next inserted
    # buffer, so the sizes change first.
    estimate_parasitics -placement
    sta::find_timing
    foreach net $buffered {
      set driver [$net getFirstOutput]
      set loads [slow_loads $net]
      if {[llength $loads] == 0} {
        continue
      }
      lassign [load_centre_of $loads] x y
      lassign [pin_point $driver] driver_x driver_y
      set cell [db_inst [insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -buffer_cell $clock_buffer \
        -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
        -buffer_name [flat_name [instance_name [$driver getInst]]]_slew \
        -net_name [flat_name [instance_name [$driver getInst]]]_slew_net]]
      refresh $cell
      lappend added $cell
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  legalize_and_fix $added
  estimate_parasitics -placement
  report_line "clock net slew: $resized cells resized, [llength $added] buffers added"
}

fix_clock_slew 1

# EARLY TAPS
# Clock pins that must run ahead of the registers around them (macros, data
# clock gates) are taken off their net and joined to a net further up their
# tree, through a buffered route from that net's driver: the deepest net that
# is still early enough, or the next one up if the route turns out slower.
# Delay cells then take up what is left of the lead.
set group_gates_list [concat {*}[lmap {tree groups} $gates {dict values $groups}]]

# The tree nets above a net, itself first, up to the group gate's buffer.
proc tree_ancestors {net} {
  set nets {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $::group_gates_list [$driver getInst]] >= 0} {
      break
    }
    lappend nets $net
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }
  return $nets
}

# Candidate nets with fanout to spare (counting loads still to be added) and
# not behind a delay cell.
proc open_candidates {candidates added} {
  set open {}
  foreach net $candidates {
    set driver [[[$net getFirstOutput] getInst] getMaster]
    set loads [expr {[llength [loads_of $net]] + ([dict exists $added $net] ? [dict get $added $net] : 0)}]
    if {$loads < $::cts_cluster_size && [$driver getName] ni $::delay_cells} {
      lappend open $net
    }
  }
  return $open
}

# Index of the deepest candidate whose arrival and a buffered route from it
# make the target at a point, or one past the last.
proc first_early_enough {candidates point target} {
  global clock_buffer_spacing clock_stage_delay
  lassign $point pin_x pin_y
  set first 0
  foreach net $candidates {
    lassign [pin_point [$net getFirstOutput]] x y
    set stages [expr {int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / $clock_buffer_spacing)) + 1}]
    set arrival [clock_arrival [sta_pin [$net getFirstOutput]] slow max]
    if {$arrival ne "" && $arrival + $stages * $clock_stage_delay <= $target} {
      break
    }
    incr first
  }
  return $first
}

# iterms: the pins, off any net; candidates: nets deepest first, of which
# those at the fanout limit or behind a (weak) delay cell are passed over;
# target: the latest arrival the pins may have; excess: a command giving the
# delay still missing (negative if they came too late).
proc early_tap {iterms candidates target excess prefix} {
  global clock_buffer_spacing clock_stage_delay clock_trim_tolerance clock_leaf_sizes
  set point [pin_point [lindex $iterms 0]]
  sta::find_timing
  set candidates [open_candidates $candidates [dict create]]
  set first [first_early_enough $candidates $point $target]
  set loads [lmap iterm $iterms {sta_pin $iterm}]
  foreach net [lrange $candidates [expr {min($first, [llength $candidates] - 1)}] end] {
    foreach iterm $iterms {
      $iterm connect $net
    }
    reconnected
    set cells [buffer_route $loads [pin_point [$net getFirstOutput]] $point $prefix]
    if {[{*}$excess] > -$clock_trim_tolerance || $net eq [lindex $candidates end]} {
      break
    }
    foreach cell $cells {
      drop_buffer $cell
    }
    foreach iterm $iterms {
      $iterm disconnect
    }
    reconnected
  }
  return [concat $cells [trim_leaf [lindex $cells 0] $excess $prefix $clock_leaf_sizes]]
}

proc clean_name {name} {
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# TAP SITES
# A macro or gate still late after its first tap looks beyond its own
# ancestors: any net of its group's tree driven by a clock buffer, with fanout
# to spare, whose arrival and the route from it make the target. The nearest
# such net wins. The ancestors of a gate in the ref tree run back to a root at
# the pad corner, two millimetres of route away, while another port's branch
# passes next to it; a macro's route from its group gate can run around a row
# of macros.
proc collect_sites {net group} {
  global tap_sites site_group
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $::pass_masters || $master eq $::data_clock_gate || [string match *_clock_* [instance_name $inst]]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set child [$output getNet]
    if {$master ni $::delay_cells} {
      lappend tap_sites $child
      dict set site_group $child $group
    }
    collect_sites $child $group
  }
}

set tap_sites {}
set site_group [dict create]
dict for {tree groups} $gates {
  dict for {group gate} $groups {
    set net [[output_iterm $gate] getNet]
    dict set site_group $net "$tree$group"
    collect_sites $net "$tree$group"
  }
}
sta::find_timing
set site_data [dict create]
foreach net $tap_sites {
  set driver [$net getFirstOutput]
  dict set site_data $net [list [pin_point $driver] [clock_arrival [sta_pin $driver] slow max]]
}
report_line "tap sites: [llength $tap_sites] tree nets"

# The nearest tap site of a group whose arrival and the buffered route from it
# make the required arrival at a point, or nothing.
proc nearest_site {group point required added} {
  global site_data site_group clock_buffer_spacing clock_stage_delay cts_cluster_size
  lassign $point pin_x pin_y
  set best ""
  set best_distance 1e30
  dict for {site data} $site_data {
    if {[dict get $site_group $site] ne $group} {
      continue
    }
    lassign $data point arrival
    if {$arrival eq ""} {
      continue
    }
    set loads [expr {[llength [loads_of $site]] + ([dict exists $added $site] ? [dict get $added $site] : 0)}]
    if {$loads >= $cts_cluster_size} {
      continue
    }
    lassign $point x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {int(ceil($distance / $clock_buffer_spacing)) + 1}]
    if {$arrival + $stages * $clock_stage_delay <= $required && $distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}

# MACRO CLOCK TAPS
# A macro's clock pins run ahead of its wrapper's registers by the lead, taken
# from the tree above the wrapper register nearest the clock pin. The macros
# are tapped before the data clock gates, because their lead has a window and
# the gates take up the free fanout of the upper tree nets. Until the gates
# are tapped, the collar registers behind them are late by their gate's leaf
# tree, so the lead is set against the wrapper's other registers, whose
# arrival the gate taps then give the collar registers too.
set behind_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_clock_gate && [[output_iterm $inst] getNet] ne "NULL"} {
    foreach iterm [tree_sinks [[output_iterm $inst] getNet]] {
      dict set behind_gates $iterm 1
    }
  }
}

proc wrapper_clock_pins {macro} {
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]
  set iterms {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && $inst ne $macro} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![dict exists $::behind_gates $clock_pin]} {
        lappend iterms $clock_pin
      }
    }
  }
  return $iterms
}

proc macro_lead {macro} {
  set registers [mean_arrival [lmap iterm [wrapper_clock_pins $macro] {sta_pin $iterm}]]
  set clock [clock_arrival [sta_pin [$macro findITerm [lindex $::macro_clock_pins 0]]] slow max]
  return [list [expr {$registers - $clock}] $registers $clock]
}

proc lead_excess {macro} {
  return [expr {[lindex [macro_lead $macro] 0] - $::macro_lead_target}]
}

set macro_cells {}
set macro_sites [dict create]
set macros_retapped 0
foreach macro $macros {
  set iterms [wrapper_clock_pins $macro]
  set clock_point [pin_point [$macro findITerm [lindex $macro_clock_pins 0]]]
  lassign $clock_point clock_x clock_y
  set nearest ""
  set nearest_distance 1e30
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
    if {$distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set target [expr {[lindex [macro_lead $macro] 1] - $macro_lead_target}]
  set pins [lmap pin $macro_clock_pins {$macro findITerm $pin}]
  set prefix [clean_name [string range [instance_name $macro] 0 end-[string length /u_macro]]]_clock
  set cells [early_tap $pins [tree_ancestors [$nearest getNet]] $target [list lead_excess $macro] $prefix]
  # under the window at the top of its register's tree: the nearest tap site
  if {[lindex [macro_lead $macro] 0] < [lindex $macro_lead_window 0] && [dict exists $site_group [$nearest getNet]]} {
    set site [nearest_site [dict get $site_group [$nearest getNet]] $clock_point $target $macro_sites]
    if {$site ne ""} {
      foreach cell $cells {
        drop_buffer $cell
      }
      foreach pin $pins {
        $pin disconnect
      }
      reconnected
      dict incr macro_sites $site
      set cells [early_tap $pins [list $site] $target [list lead_excess $macro] ${prefix}_site]
      incr macros_retapped
    }
  }
  lappend macro_cells {*}$cells
}
legalize_and_fix $macro_cells
report_line "macros tapped again at a nearer tree net: $macros_retapped"

# DATA CLOCK GATE TAPS
# A data clock gate is one sink of its group's tree, and its own tree then
# puts its registers a few hundred ps behind the registers around them. Its
# clock pin is taken up the tree by that much.
proc gated_registers {gate} {
  return [lmap iterm [tree_sinks [[output_iterm $gate] getNet]] {sta_pin $iterm}]
}

proc neighbour_registers {gate top} {
  global clock_neighbour_radius data_clock_gate
  lassign [pin_point [$gate findITerm CLK]] x y
  set pins {}
  foreach iterm [loads_of_tree [[output_iterm $top] getNet]] {
    lassign [pin_point $iterm] px py
    if {abs($px - $x) + abs($py - $y) <= $clock_neighbour_radius} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# Sinks of a tree without those behind a data clock gate.
proc loads_of_tree {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::data_clock_gate} {
      continue
    }
    if {$master in $::pass_masters} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[loads_of_tree [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Where every register around a gate is gated too, the gate's own clock pin
# as first built stands for them, so the move takes up its leaf tree's delay.
proc gate_lateness {gated neighbours} {
  if {[string is double -strict $neighbours]} {
    return [expr {$neighbours - [mean_arrival $gated]}]
  }
  return [expr {[mean_arrival $neighbours] - [mean_arrival $gated]}]
}

# Each join through odb costs a full parasitic estimate, some 8 s with the
# timing after it, so the gates are tapped in batches: every gate at the net
# that its arrival estimate picks, then every gate still late at the net whose
# arrival makes up the rest, and only a gate late after both goes up alone.
proc gate_lateness_of {job} {
  return [gate_lateness [dict get $job gated] [dict get $job neighbours]]
}

# Joins each job's clock pins (a gate's, with those of its leaf copies) to
# its chosen net and builds the route to them. Routes in one group's tree
# share their way out: the farthest job's route is laid first, and a nearer
# job branches off the planned route buffer closest to it where that saves
# half a spacing, has fanout to spare and is early enough by the stage
# estimate. Jobs are
# joined round by round, a branch after its trunk, since each join through odb
# costs a full parasitic estimate.
proc route_points {from to} {
  set path [route_path $from $to]
  set length [path_length $path]
  set segments [expr {int(ceil($length / $::clock_buffer_spacing))}]
  set points {}
  for {set i 0} {$i < $segments} {incr i} {
    lappend points [point_along $path [expr {$length * $i / $segments}]]
  }
  return $points
}

proc tap_batch {jobs} {
  global clock_buffer_spacing clock_stage_delay cts_cluster_size
  set order {}
  foreach job $jobs {
    set driver [[dict get $job net] getFirstOutput]
    lappend order [list [distance [pin_point $driver] [load_centre_of [dict get $job pins]]] $job]
  }
  set planned {}
  set branches [dict create]
  set plans {}
  set index 0
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set job [lindex $entry 1]
    set net [dict get $job net]
    set group [expr {[dict exists $::site_group $net] ? [dict get $::site_group $net] : $net}]
    set to [load_centre_of [dict get $job pins]]
    set from [pin_point [$net getFirstOutput]]
    set arrival [clock_arrival [sta_pin [$net getFirstOutput]] slow max]
    set parent ""
    set round 1
    set best [distance $from $to]
    foreach buffer $planned {
      lassign $buffer key point buffer_arrival buffer_round
      if {[lindex $key 0] ne $group || [dict exists $branches $key] && [dict get $branches $key] >= $cts_cluster_size - 1} {
        continue
      }
      set reach [distance $point $to]
      set stages [expr {int(ceil($reach / $clock_buffer_spacing)) + 1}]
      if {$reach < $best - $clock_buffer_spacing / 2 && $arrival ne "" &&
          $buffer_arrival + $stages * $clock_stage_delay <= [dict get $job target]} {
        set best $reach
        set parent $key
        set start $point
        set start_arrival $buffer_arrival
        set round [expr {$buffer_round + 1}]
      }
    }
    if {$parent eq ""} {
      set start $from
      set start_arrival [expr {$arrival eq "" ? 0.0 : $arrival}]
    } else {
      dict incr branches $parent
    }
    set i 0
    foreach point [route_points $start $to] {
      lappend planned [list [list $group $index $i] $point [expr {$start_arrival + ($i + 1) * $clock_stage_delay}] $round]
      incr i
    }
    lappend plans [list $round $index $parent $job]
    incr index
  }

  set parents [lsort -unique [lmap key [dict keys $branches] {lindex $key 1}]]
  set built [dict create]
  set joined {}
  set done {}
  set rounds [lsort -unique -integer [lmap plan $plans {lindex $plan 0}]]
  foreach round $rounds {
    set current [lsearch -all -inline -index 0 $plans $round]
    foreach plan $current {
      lassign $plan - index parent job
      if {$parent eq ""} {
        set source [dict get $job net]
      } else {
        lassign $parent - parent_index i
        set cells [dict get $built $parent_index]
        set source [[output_iterm [lindex $cells [expr {max(1, [llength $cells] - 1 - $i)}]]] getNet]
      }
      foreach pin [dict get $job pins] {
        $pin disconnect
        $pin connect $source
      }
      dict set job source $source
      lset plan 3 $job
      lappend joined $plan
    }
    reconnected
    foreach plan $joined {
      lassign $plan - index parent job
      set pins [dict get $job pins]
      set from [pin_point [[dict get $job source] getFirstOutput]]
      set to [load_centre_of $pins]
      set chain_master [expr {[path_length [route_path $from $to]] > 2 * $clock_buffer_spacing ? "" : $::gate_tap_buffer}]
      set cells [buffer_route [lmap pin $pins {sta_pin $pin}] $from $to [dict get $job prefix] "" $chain_master]
      dict set built $index $cells
      dict set job cells $cells
      dict set job branched [expr {$index in $parents}]
      lappend done $job
    }
    set joined {}
  }
  report_line "gate taps: [llength $jobs] routes, [llength [lsearch -all -inline -not -index 2 $plans {}]] of them branches"
  return $done
}

proc untap {job} {
  foreach cell [dict get $job cells] {
    drop_buffer $cell
  }
}

# A gate stands where the placer put it, among the logic of its enable, while
# the tree builder starts its leaf tree at the middle of its registers. The
# gate (a single strength) then drives that wire and its clock pins get up to
# 0.5 ns of slew, so it moves next to its tree's first buffer, and stays there
# while the taps are legalized.
set gates_moved {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $data_clock_gate} {
    continue
  }
  set loads [loads_of [[output_iterm $gate] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  lassign [pin_point [lindex $loads 0]] x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
  lappend gates_moved $gate
}
detailed_placement
reconnected

# Where the rows round a buffer are full, the gate lands too far from it for
# its single strength, and the buffer comes to the gate instead.
sta::find_timing
set buffers_moved {}
foreach gate $gates_moved {
  set load [lindex [loads_of [[output_iterm $gate] getNet]] 0]
  if {[llength [slow_loads [[output_iterm $gate] getNet]]] > 0} {
    place_at [$load getInst] [pin_point [output_iterm $gate]]
    lappend buffers_moved [$load getInst]
  }
}
detailed_placement
foreach inst [concat $gates_moved $buffers_moved] {
  $inst setPlacementStatus FIRM
}
reconnected
report_line "data clock gates moved to their first tree buffer: [llength $gates_moved],\
  buffers moved to their gate: [llength $buffers_moved]"

set gate_jobs {}
set added [dict create]
set leaf_copies [concat {*}[dict values $gate_copies_of]]
sta::find_timing
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $data_clock_gate || [llength [loads_of [[output_iterm $gate] getNet]]] == 0
      || $gate in $leaf_copies} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set pins [list $clock_pin]
  set gated [gated_registers $gate]
  if {[dict exists $gate_copies_of $gate]} {
    foreach copy [dict get $gate_copies_of $gate] {
      lappend pins [$copy findITerm CLK]
      lappend gated {*}[gated_registers $copy]
    }
  }
  set candidates [tree_ancestors [$clock_pin getNet]]
  set top [[[lindex $candidates end] getFirstOutput] getInst]
  set neighbours [neighbour_registers $gate $top]
  set count [llength $neighbours]
  if {$count == 0} {
    set neighbours [clock_arrival [sta_pin $clock_pin] slow max]
  }
  set before [gate_lateness $gated $neighbours]
  if {$before > -$clock_trim_tolerance} {
    continue
  }
  set target [expr {[clock_arrival [sta_pin $clock_pin] slow max] + $before}]
  set open [open_candidates $candidates $added]
  if {[llength $open] == 0} {
    continue
  }
  set first [expr {min([first_early_enough $open [load_centre_of $pins] $target], [llength $open] - 1)}]
  set net [lindex $open $first]
  dict incr added $net
  lappend gate_jobs [dict create gate $gate pin $clock_pin pins $pins candidates $open index $first net $net target $target \
    gated $gated neighbours $neighbours count $count before $before prefix [clean_name [instance_name $gate]]_clock]
}

# FIRST BATCH
set gate_jobs [tap_batch $gate_jobs]

set added [dict create]
set settled {}
set late {}
foreach job $gate_jobs {
  if {[gate_lateness_of $job] > -$clock_trim_tolerance || [dict get $job branched]} {
    lappend settled $job
    continue
  }
  set site ""
  if {[dict exists $site_group [dict get $job net]]} {
    set pin [dict get $job pin]
    set site [nearest_site [dict get $site_group [dict get $job net]] [load_centre_of [dict get $job pins]] \
      [expr {[clock_arrival [sta_pin $pin] slow max] + [gate_lateness_of $job]}] $added]
  }
  if {$site eq "" || $site eq [dict get $job net]} {
    lappend settled $job
    continue
  }
  untap $job
  dict incr added $site
  dict set job net $site
  lappend late $job
}

# SECOND BATCH
lappend settled {*}[tap_batch $late]
report_line "data clock gates tapped again at a nearer tree net: [llength $late]"

set gate_cells {}
report_line ""
report_line "Data clock gates, mean arrival of their registers and of the registers around them (ns;\
  0 neighbours: against the gate's own clock pin)"
report_line [format "%-52s %8s %8s %8s" gate neighbours before after]
foreach job $settled {
  set cells [dict get $job cells]
  if {![dict exists $job trimmed]} {
    lappend cells {*}[trim_leaf [lindex $cells 0] [list gate_lateness [dict get $job gated] [dict get $job neighbours]] \
      [dict get $job prefix] $clock_leaf_sizes]
  }
  lappend gate_cells {*}$cells
  report_line [format "%-52s %8d %8.3f %8.3f" [instance_name [dict get $job gate]] [dict get $job count] \
    [dict get $job before] [gate_lateness_of $job]]
}
legalize_and_fix [concat $gate_cells $gate_leaf_cells]

# LATE SLEW AND LEAD
# From here the lead is measured over every register of the wrapper, as the
# clock report measures it, since the gate taps are done.
set behind_gates [dict create]
# Leaves behind the early taps' delay cells are sized for slew, and a lead
# that legalization moved out of the tolerance is set again by the size of its
# route's leaf. No buffer is inserted from here on, since after the early taps
# the estimator refuses one (EST-0104).
fix_clock_slew 0
estimate_parasitics -placement
set retrimmed 0
foreach macro $macros {
  if {abs([lead_excess $macro]) > $clock_trim_tolerance} {
    best_size [[[[$macro findITerm [lindex $macro_clock_pins 0]] getNet] getFirstOutput] getInst] \
      [list lead_excess $macro] $clock_leaf_sizes
    incr retrimmed
  }
}
legalize_and_fix {}
estimate_parasitics -placement

report_line ""
report_line "Macro clock lead over the mean of the wrapper's registers, slow corner, no derate (ns)"
report_line [format "%-44s %10s %10s %8s" macro registers "A_CLK" lead]
foreach macro $macros {
  lassign [macro_lead $macro] lead registers clock
  report_line [format "%-44s %10.3f %10.3f %8.3f" [instance_name $macro] $registers $clock $lead]
}
report_line "[llength $macro_cells] cells on the macro clock routes, $retrimmed leaves sized again after legalization"

# SUMMARY
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set added [expr {[llength [$block getInsts]] - $start_cells}]
report_line ""
report_line "cells added by the clock tree stage: $added"
close $stream

report_setup_summary $report_dir/cts_setup_summary.txt
stage_done 4_1_cts
