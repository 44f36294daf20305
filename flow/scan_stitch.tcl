source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage $db_dir/3_2_detail_place.odb
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]

# GROUP CLOCKS
set domain_of_net [dict create]
set net_of_domain [dict create]
foreach inst [$block getInsts] {
  if {[regexp $group_gates [string map {\\ ""} [$inst getName]] -> group tree]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      dict set domain_of_net $net [list $group $tree]
      dict set net_of_domain "$group $tree" $net
    }
  }
}

# A flop's clock is followed back through a data clock gate to the group gate
# that drives it. The tree is not built yet, so nothing else stands between.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $::domain_of_net $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::data_clock_gate} {
      error "no group clock gate drives [$flop getName]"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  if {![dict exists $::domain_of_net $net]} {
    error "no group clock gate drives [$flop getName]"
  }
  return [dict get $::domain_of_net $net]
}

# SCAN UNITS
# A synchronizer's first stage travels with the second stage that it drives,
# so that its scan output feeds nothing else.
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || ![regexp $first_stages [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set followers {}
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "D" && [[[$pin getInst] getMaster] getName] eq $scan_flop} {
      lappend followers [$pin getInst]
    }
  }
  if {[llength $followers] != 1} {
    error "first stage [$inst getName] drives [llength $followers] flops"
  }
  dict set second_stage $inst [lindex $followers 0]
}
set paired [dict values $second_stage]

set units [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || $inst in $paired} {
    continue
  }
  lassign [clock_domain $inst] group tree
  set flops [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend flops [dict get $second_stage $inst]
    if {[clock_domain [lindex $flops 1]] ne "$group $tree"} {
      error "the stages of [$inst getName] are on different clocks"
    }
  }
  lassign [$inst getLocation] x y
  dict lappend units $group [list $x $y $tree $flops]
  incr flop_count [llength $flops]
}

# CLUSTERS
# Each group is cut at the median of its longer side, and each half again, so
# its four chains get equal flop counts and compact areas.
proc unit_weight {units} {
  set weight 0
  foreach unit $units {
    incr weight [llength [lindex $unit 3]]
  }
  return $weight
}

proc bounds {units} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc split_units {units count} {
  if {$count == 1} {
    return [list $units]
  }
  lassign [bounds $units] x0 y0 x1 y1
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $units]
  set first_count [expr {$count / 2}]
  set target [expr {double([unit_weight $units]) * $first_count / $count}]
  set weight 0
  set cut 0
  foreach unit $sorted {
    set next [expr {$weight + [llength [lindex $unit 3]]}]
    if {abs($next - $target) > abs($weight - $target)} {
      break
    }
    set weight $next
    incr cut
  }
  return [concat [split_units [lrange $sorted 0 $cut-1] $first_count] \
    [split_units [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# WALKS
# Nearest-neighbour walk from the unit nearest to a point.
proc walk_from {units point} {
  set walk {}
  while {[llength $units]} {
    lassign $point px py
    set best 0
    set best_distance Inf
    set i 0
    foreach unit $units {
      lassign $unit x y
      set gap [expr {abs($x - $px) + abs($y - $py)}]
      if {$gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
      incr i
    }
    set point [lindex $units $best]
    lappend walk $point
    set units [lreplace $units $best $best]
  }
  return $walk
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A run of another tree goes in once, into the gap between two chain-tree units
# where it adds the least wire, so each run costs two lockup latches.
proc splice {chain run} {
  set best {}
  foreach order [list $run [lreverse $run]] {
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set a [lindex $chain $i]
      set b [lindex $chain $i+1]
      if {[lindex $a 2] ne $::chain_tree || [lindex $b 2] ne $::chain_tree} {
        continue
      }
      set cost [expr {[distance $a [lindex $order 0]] + [distance [lindex $order end] $b] - [distance $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $i $order]
      }
    }
  }
  lassign $best cost i order
  return [concat [lrange $chain 0 $i] $order [lrange $chain $i+1 end]]
}

proc pin_point {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains_per_group [expr {$scan_chains / $scan_groups}]
set walks [dict create]
dict for {group group_units} $units {
  set clusters {}
  foreach cluster [split_units $group_units $chains_per_group] {
    lassign [bounds $cluster] x0 y0 x1 y1
    lappend clusters [list [expr {($y0 + $y1) / 2}] $cluster]
  }
  set chain [expr {$group * $chains_per_group}]
  foreach item [lsort -integer -index 0 $clusters] {
    set cluster [lindex $item 1]
    set by_tree [dict create]
    foreach unit $cluster {
      dict lappend by_tree [lindex $unit 2] $unit
    }
    if {![dict exists $by_tree $chain_tree] || [llength [dict get $by_tree $chain_tree]] < 2} {
      error "chain $chain has fewer than two $chain_tree flops to start and end on"
    }
    set head [pin_point [$block findInst $scan_in_pad$chain] p2c]
    set walk [walk_from [dict get $by_tree $chain_tree] $head]
    set tail [pin_point [$block findInst $scan_out_pad$chain] c2p]
    set reversed [lreverse $walk]
    if {[distance $head [lindex $reversed 0]] + [distance [lindex $reversed end] $tail] <
        [distance $head [lindex $walk 0]] + [distance [lindex $walk end] $tail]} {
      set walk $reversed
    }
    dict for {tree tree_units} $by_tree {
      if {$tree ne $chain_tree} {
        set walk [splice $walk [walk_from $tree_units [bounds $tree_units]]]
      }
    }
    dict set walks $chain $walk
    incr chain
  }
}

# STITCHING
proc place_cell {master name point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# A flop's scan output that runs further than scan_buffer_distance gets a
# buffer beside the flop, so that its functional net gains no long wire.
proc isolate {net from to name} {
  if {[distance $from $to] <= [ord::microns_to_dbu $::scan_buffer_distance]} {
    return $net
  }
  set buffer [place_cell $::scan_buffer ${name}_buffer $from]
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $::block $name]
  [$buffer findITerm X] connect $branch
  incr ::scan_buffers
  return $branch
}

set scan_enable [[[$block findInst u_pad_SCAN_EN] findITerm p2c] getNet]
set mux_height [[$db findMaster $scan_out_mux] getHeight]
set core_top [[$block getCoreArea] yMax]
set lockups 0
set scan_buffers 0
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %6s %8s %10s" chain group flops lockups "wire (um)"]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  set walk [dict get $walks $chain]
  set in_point [pin_point [$block findInst $scan_in_pad$chain] p2c]
  set out_point [pin_point [$block findInst $scan_out_pad$chain] c2p]
  set previous_net [[[$block findInst $scan_in_pad$chain] findITerm p2c] getNet]
  set previous [lindex $walk 0]
  set flops 0
  set chain_lockups 0
  set wire [expr {[distance $in_point $previous] + [distance [lindex $walk end] $out_point]}]
  foreach unit $walk {
    set wire [expr {$wire + [distance $previous $unit]}]
    set tree [lindex $previous 2]
    set name scan_${chain}_$flops

    # A lockup latch is clocked by the launching flop's group clock and opens
    # on its falling edge, so it holds the launched bit for the other tree. It
    # stands beside that flop, the last of the unit before, so that it is a
    # sink of the flop's own branch of the tree.
    if {[lindex $unit 2] ne $tree} {
      set launcher [[lindex $previous 3 end] getLocation]
      set latch [place_cell $lockup_latch ${name}_lockup $launcher]
      set tie [place_cell $lockup_tie ${name}_lockup_tie $launcher]
      set tie_net [odb::dbNet_create $block ${name}_lockup_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [dict get $net_of_domain "$group $tree"]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${name}_lockup_q]
      [$latch findITerm Q] connect $previous_net
      incr chain_lockups
    } elseif {$flops > 0} {
      set previous_net [isolate $previous_net $previous $unit ${name}_branch]
    }

    foreach flop [lindex $unit 3] {
      set scan_in [$flop findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous_net
      set previous_net [[$flop findITerm Q] getNet]
      incr flops
    }
    set previous $unit
  }

  # Scan-out mux, on the core's top edge below its pad
  set previous_net [isolate $previous_net $previous $out_point scan_${chain}_tail]
  set pad_pin [[$block findInst $scan_out_pad$chain] findITerm c2p]
  set data_net [$pad_pin getNet]
  set mux [place_cell $scan_out_mux scan_out_mux_$chain [list [lindex $out_point 0] [expr {$core_top - $mux_height}]]]
  set mux_net [odb::dbNet_create $block scan_out_$chain]
  $pad_pin disconnect
  $pad_pin connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $data_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $scan_enable

  incr lockups $chain_lockups
  puts $report [format "%-6d %6d %6d %8d %10.0f" $chain $group $flops $chain_lockups [ord::dbu_to_microns $wire]]
}
puts $report "\n$flop_count flops, $lockups lockup latches, $scan_buffers scan buffers"
close $report

# REPAIR AND LEGALIZATION
# The scan inputs, chain tails and scan-out selects are new long nets. As in
# detailed placement, the test inputs are set free during the repair.
estimate_parasitics -placement
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
read_constraints
detailed_placement
check_placement -verbose
global_connect

# OPEN PINS
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL"} {
      puts "open pin [$inst getName]/[[$pin getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins pins left unconnected"
}

# REPORTS
estimate_parasitics -placement
report_setup_summary $report_dir/scan_setup_summary.txt
report_setup_paths $report_dir/scan_setup_paths.txt 5
tee -quiet -file $report_dir/scan_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach file {scan_chains.txt scan_setup_summary.txt} {
  set stream [open $report_dir/$file]
  puts [read $stream]
  close $stream
}

stage_done 3_3_scan_stitch
