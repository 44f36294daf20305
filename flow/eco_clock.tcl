# CLOCK TRIM ON EXTRACTED PARASITICS
# Sourced by eco_clock_stage.tcl, with queries.tcl and eco_targeted.tcl, and by
# eco.tcl, which judges the trim. The clock tree is built and trimmed on
# estimated parasitics; the extraction of the routed layout moves the RMII pad
# register branch and a few clock nets away from what the tree was built to
# (signoff-5: the transmit branch 0.02 to 0.12 ns short at slow, five clock
# pins up to 34 ps over the slew target). Here, on the extracted database:
# - each transmit leaf whose registers lie below eco_tx_target less
#   clock_trim_tolerance (bare delays from the REF_CLK p2c pin at slow), or
#   below the fast corner's least delay of its pad window, gets a
#   delay cell in front of it and the leaf size that comes closest to the
#   target while keeping that least delay at fast;
# - each receive leaf whose registers are further than the port-register
#   spread less eco_rx_spread_margin ahead of ref_clk's mean arrival at slow
#   (with the constraints' derates, as the clock report measures) gets delay
#   the same way;
# - each clock net with a load pin over clock_slew_target less
#   eco_clock_slew_margin at slow gets a larger driver where the driver is a
#   buffer, else smaller buffers among its loads, else a repeater;
# - each macro whose clock lead lies within clock_trim_tolerance of the edge
#   of macro_lead_window, or outside it, after those fixes gets the sizes on
#   its own clock route that come closest to macro_lead_target.
# No other branch is touched. A resized cell keeps the extracted parasitics of
# its nets (run eco-clock-5: port 4's transmit leaf net stays annotated with
# its 41.0 fF of extracted wire through the size change, and its three
# registers read 0.166 ns behind sg13g2_buf_2 as the extraction does); the two
# nets at an added delay cell are estimated from placement. A slew fix must
# keep the slew at its loads within clock_slew_target less
# eco_clock_fix_margin, since the nets of every changed cell are routed again
# and a new route read up to 0.04 ns more (eco-clock-1). So does a trimmed
# leaf's own net; the short net from the delay cell to the leaf keeps the
# plain margin. Slews are read at every input pin but supply pins: register
# and macro clock pins are of use CLOCK, not SIGNAL, and a measure that kept
# SIGNAL pins only read 0 ns on every leaf that drives registers, so that
# signoff-6 and signoff-7 kept port 4's transmit leaf at sg13g2_buf_2.
# The trimmed layout is routed and extracted again, and eco.tcl plans once
# more on that extraction before its own repairs: a candidate that misses
# there stops the flow.
#
# eco_clock_plan measures and returns what is missing; eco_clock_trim changes
# the cells and returns the names of the nets whose wires must go.

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input pins of a net that slew applies to: every input but supply pins, so
# that register and macro clock pins (use CLOCK) count.
proc eco_load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_iterm_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Names of the signal nets on an instance's pins
proc eco_signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return $names
}

proc eco_estimate_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      est::estimate_parasitic_net [get_nets -of_objects [eco_iterm_pin $iterm]]
    }
  }
}

# The tree's own cells are FIRM, which legalization would not move once
# their size has changed.
proc eco_swap {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [get_cells [string map {\\ ""} [$inst getName]]] [lindex [get_lib_cells */$master] 0]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Leaves of the pad register branch: kind (tx or rx) and port -> leaf instance,
# with the register clock pins it drives.
proc eco_branch_leaves {} {
  global block tx_registers rx_registers
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {kind pattern} [list tx $tx_registers rx $rx_registers] {
      if {![regexp $pattern $name -> port]} {
        continue
      }
      set clock [$inst findITerm CLK]
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "ECO clock trim: no driver on the clock of $name"
      }
      set leaf [$driver getInst]
      set pins {}
      if {[dict exists $leaves "$kind $port"]} {
        if {[dict get $leaves "$kind $port" leaf] ne $leaf} {
          error "ECO clock trim: the $kind registers of port $port have more than one leaf"
        }
        set pins [dict get $leaves "$kind $port" pins]
      }
      dict set leaves "$kind $port" [dict create leaf $leaf pins [concat $pins [get_pins $name/CLK]]]
    }
  }
  foreach kind {tx rx} {
    for {set port 0} {$port < 6} {incr port} {
      if {![dict exists $leaves "$kind $port"] || [llength [dict get $leaves "$kind $port" pins]] != 3} {
        error "ECO clock trim: port $port does not have three $kind registers on one leaf"
      }
    }
  }
  return $leaves
}

# Bare (tx) delays from the REF_CLK p2c pin: {slow_most fast_least}
proc eco_tx_delays {pins} {
  sta::find_timing
  set start_slow [clock_arrival $::eco_ref_pin slow max]
  set start_fast [clock_arrival $::eco_ref_pin fast min]
  set slow [tcl::mathfunc::max {*}[lmap pin $pins {expr {[clock_arrival $pin slow max] - $start_slow}}]]
  set fast [tcl::mathfunc::min {*}[lmap pin $pins {expr {[clock_arrival $pin fast min] - $start_fast}}]]
  return [list $slow $fast]
}

# The earliest arrival of the pins at slow, with derates, from the clock's edge
proc eco_rx_arrival {pins} {
  sta::find_timing
  return [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin slow max}]]
}

proc eco_ref_mean {} {
  sta::find_timing
  set values {}
  foreach pin [all_registers -clock [get_clocks ref_clk] -clock_pins] {
    set arrival [clock_arrival $pin slow max]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Clock nets with a pin over the slew target at slow (less margin, which the
# judgement leaves out): net name -> worst slew
proc eco_slew_nets {{margin 0.0}} {
  global clock_slew_target
  sta::find_timing
  set nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    # Nets driven by input pads are held by the constraints, not by the tree.
    if {$driver eq "NULL" || [string match $::io_pad_pattern [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [eco_load_iterms $net] {
      set slew [get_property [eco_iterm_pin $iterm] slew_max]
      if {$slew > $clock_slew_target - $margin} {
        if {![dict exists $nets [$net getName]] || $slew > [dict get $nets [$net getName]]} {
          dict set nets [$net getName] $slew
        }
      }
    }
  }
  return $nets
}

proc eco_net_slew {net} {
  sta::find_timing
  set worst 0.0
  set loads [eco_load_iterms $net]
  if {[llength $loads] == 0} {
    error "ECO clock trim: net [$net getName] has no load pin to read a slew at"
  }
  foreach iterm $loads {
    set worst [expr {max($worst, [get_property [eco_iterm_pin $iterm] slew_max])}]
  }
  return $worst
}

# MACRO CLOCK LEAD
# The clock report holds each macro's lead, the mean arrival of its wrapper's
# registers less that of its A_CLK pin (slow, no derate), within
# macro_lead_window. The tree sets it on estimated parasitics, and the
# extraction moved one outside (run signoff-12: port 1's gate-command macro
# 0.692 ns at the clock tree, 0.677 ns at sign-off, on a route of a sg13g2_buf_16
# tap, two delay cells and a sg13g2_buf_2 leaf). A lead that comes within
# clock_trim_tolerance of the window's edge is set again by the sizes of the
# cells on the macro's own route below its tap: delay cells among
# eco_trim_cells and the leaf among clock_leaf_sizes, whichever comes closest
# to macro_lead_target with the route's nets within the slew limit of a fix.
# A size change keeps the route's extracted wires; where no sizes bring the
# lead within the tolerance, a delay cell may be taken out (eco_trim_lead).
proc eco_macros {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend macros $inst
    }
  }
  return $macros
}

proc eco_inst_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc eco_macro_registers {macro} {
  set prefix [string range [eco_inst_name $macro] 0 end-[string length u_macro]]
  set pins {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [eco_inst_name $inst]] == 0 && $inst ne $macro && [$inst findITerm CLK] ne "NULL"
        && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend pins [get_pins [eco_inst_name $inst]/CLK]
    }
  }
  return $pins
}

proc eco_macro_clock {macro} {
  sta::find_timing
  return [clock_arrival [get_pins [eco_inst_name $macro]/[lindex $::macro_clock_pins 0]] slow max]
}

# {lead registers clock}, as the clock report measures it
proc eco_macro_lead {macro registers} {
  sta::find_timing
  set values [lmap pin $registers {clock_arrival $pin slow max}]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  set clock [eco_macro_clock $macro]
  return [list [expr {$mean - $clock}] $mean $clock]
}

# The cells of the macro's own route, leaf first: each drives a net with one
# load, the next cell down, and lies in the macro's wrapper.
proc eco_macro_route {macro} {
  set prefix [string range [eco_inst_name $macro] 0 end-[string length u_macro]]
  set net [[$macro findITerm [lindex $::macro_clock_pins 0]] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads 0
    foreach iterm [eco_load_iterms $net] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    if {[string first $prefix [eco_inst_name $inst]] != 0 || [$inst findITerm A] eq "NULL"
        || ([llength $cells] > 0 && $loads != 1)} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# The nets that the search can change are held to the limit of a fix: a net
# whose driver or load (the cell below it, or the macro for the leaf's net)
# takes more than one size. A net between two cells that keep their size
# keeps its extracted slew whatever the search tries; the ECO's judgement
# reads it against the slew target, as it reads every clock net.
proc eco_route_fits {cells choices} {
  set limit [expr {$::clock_slew_target - $::eco_clock_fix_margin}]
  set index 0
  foreach inst $cells {
    set sized [expr {[llength [lindex $choices $index]] > 1}]
    if {$index > 0 && [llength [lindex $choices $index-1]] > 1} {
      set sized 1
    }
    if {$sized && [eco_net_slew [[$inst findITerm X] getNet]] > $limit} {
      return 0
    }
    incr index
  }
  return 1
}

# Tries every size of the route's cells from the index on; best is a dict
# with the closest distance to the target, its masters and its lead. The
# registers' mean arrival is not on the route and stays as it was. A size
# change drops the estimate of a net of the cell, so the nets of the pins in
# estimated (those that a removed or added delay cell changed) are estimated
# again before each measurement.
proc eco_lead_search {macro mean cells index choices best_name {estimated {}}} {
  upvar $best_name best
  if {$index == [llength $cells]} {
    foreach pin $estimated {
      est::estimate_parasitic_net [get_nets -of_objects $pin]
    }
    if {![eco_route_fits $cells $choices]} {
      return
    }
    set lead [expr {$mean - [eco_macro_clock $macro]}]
    set distance [expr {abs($lead - $::macro_lead_target)}]
    if {![dict exists $best distance] || $distance < [dict get $best distance] - 0.001} {
      dict set best distance $distance
      dict set best masters [lmap inst $cells {[$inst getMaster] getName}]
      dict set best lead $lead
    }
    return
  }
  set inst [lindex $cells $index]
  foreach master [lindex $choices $index] {
    eco_swap $inst $master
    eco_lead_search $macro $mean $cells [expr {$index + 1}] $choices best $estimated
  }
}

# The leaf takes the leaf sizes, the delay cells between leaf and tap the
# trim cells; the tap, the route's top cell, keeps its size, since it sets
# the load on the tree net.
proc eco_lead_choices {starts} {
  set choices {}
  set index 0
  foreach master $starts {
    if {$index == 0} {
      lappend choices $::clock_leaf_sizes
    } elseif {$index == [llength $starts] - 1 || [lsearch -exact $::eco_trim_cells $master] < 0} {
      lappend choices [list $master]
    } else {
      lappend choices $::eco_trim_cells
    }
    incr index
  }
  return $choices
}

# The closest sizes of the route's cells, {distance masters lead} or {} where
# no sizes fit; the cells keep their sizes.
proc eco_lead_best {macro mean cells {estimated {}}} {
  set starts [lmap inst $cells {[$inst getMaster] getName}]
  set best [dict create]
  eco_lead_search $macro $mean $cells 0 [eco_lead_choices $starts] best $estimated
  foreach inst $cells master $starts {
    eco_swap $inst $master
  }
  foreach pin $estimated {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  if {![dict exists $best masters]} {
    return {}
  }
  return [list [dict get $best distance] [dict get $best masters] [dict get $best lead]]
}

# A delay cell taken out of the route: the cell below it moves onto the
# delay cell's input net, whose wire is then estimated from placement, and
# the delay cell's input leaves that net. Returns {input_net moved_pins}.
proc eco_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set moved [eco_load_iterms $output]
  # est::estimate_parasitic_net in this OpenROAD crashes (in its average cut
  # resistance) until a resizer command has given the estimator its block;
  # a buffer put in before the first moved pin and taken out again does
  # that, on the net that is estimated next anyway.
  if {![info exists ::eco_estimator_ready]} {
    set probe [sta::sta_to_db_inst [insert_buffer -load_pins [eco_iterm_pin [lindex $moved 0]] \
      -buffer_cell [lindex [get_lib_cells */sg13g2_buf_1] 0] -buffer_name eco_estimator_probe \
      -net_name eco_estimator_probe]]
    set probe_net [[$probe findITerm X] getNet]
    foreach iterm [eco_load_iterms $probe_net] {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbInst_destroy $probe
    odb::dbNet_destroy $probe_net
    set ::eco_estimator_ready 1
    set moved [eco_load_iterms $output]
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  est::estimate_parasitic_net [get_nets -of_objects [eco_iterm_pin [lindex $moved 0]]]
  return [list $input $moved]
}

proc eco_restore_bypass {inst bypass} {
  lassign $bypass input moved
  [$inst findITerm A] connect $input
  set output [[$inst findITerm X] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  eco_estimate_inst $inst
}

# Sets the lead by the sizes of the route's cells. Where the closest sizes
# still leave the lead within the trim's tolerance of the window's edge (or
# no sizes fit), the route changes by one delay cell:
# - a lead too short (the macro's clock too late even with the fastest
#   sizes): the route's delay cells are tried out of it one at a time, from
#   the leaf up, with the sizes of the cells left searched again; the first
#   that brings the lead inside the tolerance is kept, else the closest, and
#   a delay cell taken out is removed;
# - a lead too long: a delay cell (eco_trim_cells) goes in front of the leaf,
#   at the leaf, and the sizes are searched again with it.
# A change is kept only where it comes closer to the target than the sizes
# alone. The nets that it changes are estimated from placement in this
# session (the delay cell nearest the leaf has the shortest of them); the
# stage's own extraction judges what is kept. Returns {cells starts changed
# note nets}: the route's cells as kept, their sizes before, the cells whose
# size changed, a note of the delay cell removed or added ("" for none), and
# the nets whose wires change with it.
proc eco_trim_lead {macro} {
  set mean [lindex [eco_macro_lead $macro [eco_macro_registers $macro]] 1]
  set cells [eco_macro_route $macro]
  set starts [lmap inst $cells {[$inst getMaster] getName}]
  set best [eco_lead_best $macro $mean $cells]
  set reach [expr {$::macro_lead_target - [lindex $::macro_lead_window 0] - $::clock_trim_tolerance}]
  set removed ""
  set added ""
  set estimated {}
  set nets {}
  set note ""
  if {$best eq "" || ([lindex $best 0] > $reach && [lindex $best 2] < $::macro_lead_target)} {
    set choices [eco_lead_choices $starts]
    set trials {}
    for {set index 1} {$index < [llength $cells] - 1} {incr index} {
      if {[llength [lindex $choices $index]] > 1} {
        lappend trials $index
      }
    }
    foreach index $trials {
      set inst [lindex $cells $index]
      set bypass [eco_bypass $inst]
      set left [lreplace $cells $index $index]
      set pins [list [eco_iterm_pin [[lindex $cells $index-1] findITerm A]]]
      set trial [eco_lead_best $macro $mean $left $pins]
      puts [format "clock trim: macro %s without %s: %s" [eco_inst_name $macro] [eco_inst_name $inst] \
        [expr {$trial eq "" ? "no sizes fit" : "closest sizes [lindex $trial 1], lead [format %.3f [lindex $trial 2]] ns"}]]
      eco_restore_bypass $inst $bypass
      if {$trial ne "" && ($best eq "" || [lindex $trial 0] < [lindex $best 0] - 0.001)} {
        set best $trial
        set removed $index
      }
      if {$best ne "" && [lindex $best 0] <= $reach} {
        break
      }
    }
  } elseif {[lindex $best 0] > $reach} {
    set leaf [lindex $cells 0]
    set input [$leaf findITerm A]
    set prefix [string map {/ _ . _ [ _ ] _ \\ ""} [string range [eco_inst_name $macro] 0 end-[string length /u_macro]]]
    # The delay cell takes the site of a logic cell beside the leaf, which
    # moves (eco_room_beside), as the repeater of a clock gate does: left to
    # legalization it can land far from a leaf amid the full rows at a
    # macro's pin edge, on a long wire that the estimate does not see.
    set widest [lindex $::eco_trim_cells 0]
    foreach master $::eco_trim_cells {
      if {[[[ord::get_db] findMaster $master] getWidth] > [[[ord::get_db] findMaster $widest] getWidth]} {
        set widest $master
      }
    }
    set room [eco_room_beside $leaf $widest]
    if {$room eq ""} {
      set room [eco_room_beside $leaf $widest 40.0]
    }
    set trial ""
    if {$room ne ""} {
      set cell [sta::sta_to_db_inst [insert_buffer -load_pins [eco_iterm_pin $input] \
        -buffer_cell [lindex [get_lib_cells */[lindex $::eco_trim_cells 0]] 0] -location [pin_point $input] \
        -buffer_name ${prefix}_lead_delay -net_name ${prefix}_lead_delay]]
      set ::eco_estimator_ready 1
      eco_move_to_site $cell $room
      set pins [list [eco_iterm_pin [$cell findITerm A]] [eco_iterm_pin [$cell findITerm X]]]
      set trial [eco_lead_best $macro $mean [linsert $cells 1 $cell] $pins]
    }
    puts [format "clock trim: macro %s with a delay cell in front of its leaf: %s" [eco_inst_name $macro] \
      [expr {$room eq "" ? "no room within 40 um of the leaf" : $trial eq "" ? "no sizes fit"
             : "closest sizes [lindex $trial 1], lead [format %.3f [lindex $trial 2]] ns, in the site of [$room getName]"}]]
    if {$room eq ""} {
      # nothing inserted
    } elseif {$trial ne "" && [lindex $trial 0] < [lindex $best 0] - 0.001} {
      set best $trial
      set added $cell
      set estimated $pins
      set cells [linsert $cells 1 $cell]
      set starts [linsert $starts 1 [[$cell getMaster] getName]]
      set note ", delay cell [eco_inst_name $cell] added in the site of [$room getName]"
      lappend nets [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName] \
        {*}[eco_hold_site $cell $room]
    } else {
      set output [[$cell findITerm X] getNet]
      set upper [[$cell findITerm A] getNet]
      $input disconnect
      $input connect $upper
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      est::estimate_parasitic_net [get_nets -of_objects [eco_iterm_pin $input]]
      lappend nets [$upper getName]
    }
  }
  if {$best eq ""} {
    error "ECO clock trim: no sizes of the route of [eco_inst_name $macro] keep its nets within the slew limit"
  }
  if {$removed ne ""} {
    set inst [lindex $cells $removed]
    set note ", delay cell [eco_inst_name $inst] removed"
    set output [[$inst findITerm X] getNet]
    eco_bypass $inst
    set below [[lindex $cells $removed-1] findITerm A]
    lappend nets [[$below getNet] getName]
    set estimated [list [eco_iterm_pin $below]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set cells [lreplace $cells $removed $removed]
    set starts [lreplace $starts $removed $removed]
  }
  set changed {}
  foreach inst $cells master [lindex $best 1] start $starts {
    eco_swap $inst $master
    if {$master ne $start} {
      lappend changed $inst
    }
  }
  foreach pin $estimated {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  return [list $cells $starts $changed $note $nets]
}

# Figures before any change, for the report and the ECO's decision. With judge
# set, the limits that the clock report holds replace the trim's aims: the
# transmit window at slow, the least delay at fast, the port-register spread
# and the slew target, so that what is returned is what a trimmed layout
# still misses.
proc eco_clock_plan {{judge 0}} {
  global tx_branch_windows eco_tx_target clock_trim_tolerance port_spread_pct port_spread_ns eco_rx_spread_margin
  global block clock_trees io_pad_pattern
  set leaves [eco_branch_leaves]
  set ::eco_ref_pin [get_pins u_pad_[lindex [dict get $clock_trees ref] 0]/p2c]
  set pad_master ""
  foreach inst [$block getInsts] {
    if {[string match $io_pad_pattern [[$inst getMaster] getName]] && [regexp {^u_pad_RMII[0-9]_TX} [$inst getName]]} {
      set pad_master [[$inst getMaster] getName]
    }
  }
  lassign [dict get $tx_branch_windows $pad_master] low high fast_low
  set plan [dict create]
  unset_timing_derate
  foreach port {0 1 2 3 4 5} {
    lassign [eco_tx_delays [dict get $leaves "tx $port" pins]] slow fast
    if {$judge ? ($slow < $low || $slow > $high || $fast < $fast_low)
              : ($slow < $eco_tx_target - $clock_trim_tolerance || $fast < $fast_low)} {
      dict set plan "tx $port" [list $slow $fast]
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set mean [eco_ref_mean]
  set allowed [expr {max($port_spread_pct / 100.0 * [get_property [get_clocks ref_clk] period], $port_spread_ns)}]
  set rx_least [expr {$mean - $allowed + ($judge ? 0.0 : $eco_rx_spread_margin)}]
  foreach port {0 1 2 3 4 5} {
    set arrival [eco_rx_arrival [dict get $leaves "rx $port" pins]]
    if {$arrival < $rx_least} {
      dict set plan "rx $port" [list $arrival $rx_least]
    }
  }
  unset_timing_derate
  lassign $::macro_lead_window lead_low lead_high
  set lead_margin [expr {$judge ? 0.0 : $clock_trim_tolerance}]
  foreach macro [eco_macros] {
    set lead [lindex [eco_macro_lead $macro [eco_macro_registers $macro]] 0]
    if {$lead < $lead_low + $lead_margin || $lead > $lead_high - $lead_margin} {
      dict set plan [list lead [eco_inst_name $macro]] $lead
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]
  dict for {name slew} [eco_slew_nets [expr {$judge ? 0.0 : $::eco_clock_slew_margin}]] {
    dict set plan [list slew $name] $slew
  }
  return [list $plan $leaves $rx_least [list $low $high $fast_low]]
}

# Tries a delay cell in front of a leaf (or none) with each leaf size; keeps
# the pair whose measure comes closest to zero. measure returns what is still
# missing (ns, positive when short) and accept whether a pair is allowed.
proc eco_trim_leaf {leaf prefix measure accept} {
  global eco_trim_cells clock_leaf_sizes
  # Every leaf size is tried: the slew limit below holds the leaf's net on its
  # extracted parasitics. (6fba716 kept a leaf at least at the tree's size
  # while the measure read 0 ns at register clock pins; run eco-clock-5.)
  set sizes $clock_leaf_sizes
  set input [$leaf findITerm A]
  set cell [sta::sta_to_db_inst [insert_buffer -load_pins [eco_iterm_pin $input] \
    -buffer_cell [lindex [get_lib_cells */[lindex $eco_trim_cells 0]] 0] -location [pin_point $input] \
    -buffer_name ${prefix}_eco_trim -net_name ${prefix}_eco_trim]]
  eco_estimate_inst $cell
  set limit [expr {$::clock_slew_target - $::eco_clock_slew_margin}]
  set leaf_limit [expr {$::clock_slew_target - $::eco_clock_fix_margin}]
  set best ""
  # A size change drops the estimate of the delay cell's two nets, so they
  # are estimated again before every measurement.
  foreach delay_cell $eco_trim_cells {
    eco_swap $cell $delay_cell
    foreach size $sizes {
      eco_swap $leaf $size
      eco_estimate_inst $cell
      set missing [{*}$measure]
      if {![{*}$accept] || [eco_net_slew [[$leaf findITerm X] getNet]] > $leaf_limit
          || [eco_net_slew [[$cell findITerm X] getNet]] > $limit} {
        continue
      }
      if {$best eq "" || abs($missing) < [lindex $best 2]} {
        set best [list $delay_cell $size [expr {abs($missing)}]]
      }
    }
  }
  if {$best eq ""} {
    error "ECO clock trim: no delay cell and size fit at [$leaf getName]"
  }
  lassign $best delay_cell size
  eco_swap $cell $delay_cell
  eco_swap $leaf $size
  eco_estimate_inst $cell
  return [list $cell $delay_cell $size [{*}$measure]]
}

set eco_repeaters 0

# Makes the changes; returns {report_lines net_names}
# ROOM BESIDE A CLOCK GATE
# A gate's repeater must stand beside the gate. Where the rows there are full,
# legalization put it tens of microns away, so that the gate drove a longer
# wire than before, and the rounds stacked repeater on repeater (the build of
# cfb2af2: two transmit FIFO word gates between the SRAM columns, 0.141 and
# 0.162 ns at slow before the trim, 0.178 and 0.196 ns after three rounds, with
# four single-site gaps within 25 um). So the repeater takes the site of the
# nearest logic cell at least as wide within 20 um, one with setup slack to
# spare at all its pins, no clock pin or clock net and not of a reset tree, and
# that cell moves to the nearest free site and is routed again. The repeater
# drives only the gate's short net there, so a smaller buffer does. The ECO
# puts its buffers after loaded drivers the same way.
set eco_room_repeater_sizes {sg13g2_buf_4 sg13g2_buf_8}
set eco_room_slack 1.0
set eco_room_cells {}
set eco_room_repeaters {}

proc eco_room_beside {gate master_name {reach_um 20.0}} {
  global block
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  set reach [ord::microns_to_dbu $reach_um]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
    if {$distance > $reach || [$box getDX] < $width || ($best ne "" && $distance >= $best_distance)} {
      continue
    }
    if {[lsearch -exact $::eco_room_cells [$inst getName]] >= 0 || [regexp {^reset[0-9]+_} [$inst getName]]} {
      continue
    }
    set usable 1
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "CLOCK"} {
        set usable 0
        break
      }
      if {[$iterm getNet] eq "NULL" || $type ne "SIGNAL"} {
        continue
      }
      set pin [eco_iterm_pin $iterm]
      if {[sta::is_clock $pin] || [get_property $pin slack_max] < $::eco_room_slack} {
        set usable 0
        break
      }
    }
    if {$usable} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A new cell on a neighbour's site, and later held there through legalization
# while the neighbour moves; returns the neighbour's nets, to be routed again.
proc eco_move_to_site {cell room} {
  $cell setOrient [$room getOrient]
  $cell setLocation {*}[$room getLocation]
}

proc eco_hold_site {cell room} {
  $cell setPlacementStatus LOCKED
  lappend ::eco_room_repeaters [$cell getName]
  lappend ::eco_room_cells [$room getName]
  return [eco_signal_nets $room]
}

proc eco_clock_trim {plan leaves rx_least window} {
  global eco_tx_target block
  lassign $window low high fast_low
  set lines {}
  set nets {}
  unset_timing_derate
  dict for {key values} $plan {
    lassign $key kind port
    if {$kind ne "tx"} {
      continue
    }
    set leaf [dict get $leaves $key leaf]
    set pins [dict get $leaves $key pins]
    lassign $values slow fast
    lassign [eco_trim_leaf $leaf ref_tx_port$port \
      [list apply {{pins target} {expr {$target - [lindex [eco_tx_delays $pins] 0]}}} $pins $eco_tx_target] \
      [list apply {{pins fast_low} {expr {[lindex [eco_tx_delays $pins] 1] >= $fast_low}}} $pins $fast_low]] \
      cell delay_cell size missing
    lassign [eco_tx_delays $pins] new_slow new_fast
    lappend lines [format "transmit port %d: %.3f ns slow, %.3f ns fast -> %s and leaf %s: %.3f ns slow, %.3f ns fast" \
      $port $slow $fast $delay_cell $size $new_slow $new_fast]
    lappend nets [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName] \
      [[[$leaf findITerm X] getNet] getName]
  }
  read_constraints
  set_propagated_clock [all_clocks]
  dict for {key values} $plan {
    lassign $key kind port
    if {$kind ne "rx"} {
      continue
    }
    set leaf [dict get $leaves $key leaf]
    set pins [dict get $leaves $key pins]
    lassign $values arrival least
    # Aims a tolerance above the least arrival, and no more than that
    set aim [expr {$least + $::clock_trim_tolerance}]
    lassign [eco_trim_leaf $leaf ref_rx_port$port \
      [list apply {{pins aim} {expr {$aim - [eco_rx_arrival $pins]}}} $pins $aim] \
      [list apply {{pins least} {expr {[eco_rx_arrival $pins] >= $least}}} $pins $least]] \
      cell delay_cell size missing
    lappend lines [format "receive port %d: earliest %.3f ns, at least %.3f ns -> %s and leaf %s: %.3f ns" \
      $port $arrival $least $delay_cell $size [eco_rx_arrival $pins]]
    lappend nets [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName] \
      [[[$leaf findITerm X] getNet] getName]
  }
  dict for {key slew} $plan {
    lassign $key kind name
    if {$kind ne "slew"} {
      continue
    }
    set net [$block findNet $name]
    # A trimmed leaf's net was held to the limit with its leaf's size.
    if {[lsearch -exact $nets $name] >= 0} {
      lappend lines [format "clock net %s: slew %.3f ns -> judged with its leaf's trim: %.3f ns" \
        $name $slew [eco_net_slew $net]]
      continue
    }
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set ref [[$driver_inst getMaster] getName]
    set target [expr {$::clock_slew_target - $::eco_clock_fix_margin}]
    # Sizes on extracted wires: a later round of the clock stage judges a size
    # change on the wires that the extraction read, which the size keeps, so
    # it may aim closer to the limit (eco_clock_exact_target). A repeater's
    # new wires are estimated and keep the full margin.
    set exact $target
    if {[info exists ::eco_clock_exact_target]} {
      set exact $::eco_clock_exact_target
    }
    set done ""
    set repeater_net ""
    if {[regexp {^sg13g2_buf_[0-9]+$} $ref]} {
      foreach candidate [eco_larger_cells $ref] {
        eco_swap $driver_inst $candidate
        if {[eco_net_slew $net] <= $exact} {
          set done "driver $ref -> $candidate"
          lappend nets $name {*}[eco_signal_nets $driver_inst]
          break
        }
      }
      if {$done eq ""} {
        eco_swap $driver_inst $ref
      }
    }
    if {$done eq ""} {
      # Smaller buffers among the loads, one size down at a time, while their
      # own loads stay within the target
      set changed {}
      set starts [dict create]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
          continue
        }
        # A cell whose own net is estimated, or changed by an earlier fix,
        # keeps its size.
        if {[lsearch -exact $nets [[[eco_output_iterm $inst] getNet] getName]] >= 0} {
          continue
        }
        set start [[$inst getMaster] getName]
        dict set starts [$inst getName] $start
        set kept $start
        foreach size {8 4 2 1} {
          if {$size >= $drive} {
            continue
          }
          eco_swap $inst sg13g2_buf_$size
          if {[eco_net_slew [[eco_output_iterm $inst] getNet]] > $exact} {
            break
          }
          set kept sg13g2_buf_$size
        }
        eco_swap $inst $kept
        if {$kept ne $start} {
          lappend changed [$inst getName]
        }
        if {[eco_net_slew $net] <= $exact} {
          break
        }
      }
      set done [expr {[llength $changed] ? "loads [join $changed {, }]" : "no change"}]

      # A long wire that no size clears gets a repeater instead, halfway to
      # the far loads, which it takes over. It stays only where both its nets
      # meet the target; otherwise the smaller loads stand.
      if {[eco_net_slew $net] > $exact} {
        set downsized [dict create]
        dict for {inst_name start} $starts {
          set inst [$block findInst $inst_name]
          dict set downsized $inst_name [[$inst getMaster] getName]
          eco_swap $inst $start
        }
        set loads {}
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        # An antenna diode on the net moves with the loads, but it is no load
        # to place the repeater by: counted as one, it took a single far load
        # for two and put the repeater beside them, so that the driver kept the
        # whole wire (the build of c1d6b2c: a buf_8 330 um from its one buf_4
        # load and a diode, 0.165 ns before the trim, 0.151 ns at the
        # repeater's input at slow in the clock report, limit 0.150 ns).
        set placed {}
        foreach iterm $loads {
          if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend placed $iterm
          }
        }
        if {[llength $placed] == 0} {
          set placed $loads
        }
        # The far loads are those beyond half the distance of the farthest
        # from the driver; the near ones stay on the driver, and the repeater
        # goes halfway to the far ones' centre and takes them over. Amid all
        # the loads, it left the driver the wire to a far cluster (a buf_16
        # with five registers beside it and a slew buffer 300 um off: 0.233
        # ns at slow on the extraction in a build of 1f41f41).
        lassign [pin_point $driver] driver_x driver_y
        set distances [dict create]
        set reach 0.0
        foreach iterm $loads {
          lassign [pin_point $iterm] load_x load_y
          set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
          dict set distances $iterm $distance
          if {[lsearch -exact $placed $iterm] >= 0} {
            set reach [expr {max($reach, $distance)}]
          }
        }
        set moved {}
        foreach iterm $loads {
          if {[dict get $distances $iterm] > $reach / 2.0} {
            lappend moved $iterm
          }
        }
        set far {}
        foreach iterm $moved {
          if {[lsearch -exact $placed $iterm] >= 0} {
            lappend far $iterm
          }
        }
        if {[llength $far] == 0} {
          set moved $loads
          set far $placed
        }
        foreach iterm $far {
          lassign [pin_point $iterm] load_x load_y
          set x [expr {$x + $load_x / [llength $far]}]
          set y [expr {$y + $load_y / [llength $far]}]
        }
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
        # A clock gate has one drive strength: with the repeater amid its
        # loads it still drives the long wire, now to the repeater, and on the
        # extraction that net stayed over the limit (three gate nets in the
        # build of d321873: 0.147 to 0.160 ns before, 0.153 to 0.170 ns after
        # a repeater amid the loads, estimated at 0.079 to 0.104 ns). So the
        # repeater of a gate's net goes next to the gate, takes every load and
        # drives the wire.
        set room ""
        if {[string match *lgcp* $ref]} {
          set x $driver_x
          set y $driver_y
          set room [eco_room_beside $driver_inst [lindex $::eco_room_repeater_sizes 0]]
        } else {
          set loads $moved
        }
        set repeater clock_eco_repeat[incr ::eco_repeaters]
        set cell [sta::sta_to_db_inst [insert_buffer -load_pins [lmap iterm $loads {eco_iterm_pin $iterm}] \
          -buffer_cell [lindex [get_lib_cells */[lindex $::eco_repeater_sizes 0]] 0] -location [list $x $y] \
          -buffer_name $repeater -net_name $repeater]]
        if {$room ne ""} {
          eco_move_to_site $cell $room
        }
        set fits ""
        set sizes [expr {$room eq "" ? $::eco_repeater_sizes : $::eco_room_repeater_sizes}]
        foreach master $sizes {
          if {$room ne "" && [[[ord::get_db] findMaster $master] getWidth] > [[$room getBBox] getDX]} {
            continue
          }
          eco_swap $cell $master
          eco_estimate_inst $cell
          if {[eco_net_slew $net] <= $target && [eco_net_slew [[$cell findITerm X] getNet]] <= $target} {
            set fits $master
            break
          }
        }
        if {$fits ne "" && $room ne ""} {
          # The repeater holds the neighbour's site through legalization, and
          # the neighbour moves to the nearest free one.
          lappend nets {*}[eco_hold_site $cell $room]
          append fits ", in the site of [$room getName]"
        }
        if {$fits ne ""} {
          set changed {}
          set done "repeater $repeater ($fits)"
          set repeater_net [[$cell findITerm X] getNet]
          lappend nets [[[$cell findITerm A] getNet] getName] [$repeater_net getName]
        } else {
          # The repeater goes by odb: the loads return to the net it split.
          set repeater_output [[$cell findITerm X] getNet]
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
          }
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $repeater_output
          est::estimate_parasitic_net [get_nets -of_objects [eco_iterm_pin [lindex $loads 0]]]
          dict for {inst_name master} $downsized {
            eco_swap [$block findInst $inst_name] $master
          }
          lappend nets $name
          append done ", a repeater did not fit"
        }
      }
      foreach inst_name $changed {
        lappend nets {*}[eco_signal_nets [$block findInst $inst_name]]
      }
    }
    set after [eco_net_slew $net]
    if {$repeater_net ne ""} {
      set after [expr {max($after, [eco_net_slew $repeater_net])}]
    }
    lappend lines [format "clock net %s: slew %.3f ns -> %s: %.3f ns" $name $slew $done $after]
  }
  # Leads last: a clock pin's slew fix above moves its registers' arrival
  # (run signoff-12's filled database: three sample-buffer leads 0.907 to
  # 1.038 ns behind collar gates at 0.28 to 0.46 ns of slew, in the window
  # once those were fixed), so each lead is measured again first.
  unset_timing_derate
  lassign $::macro_lead_window lead_low lead_high
  dict for {key lead} $plan {
    lassign $key kind name
    if {$kind ne "lead"} {
      continue
    }
    foreach inst [eco_macros] {
      if {[eco_inst_name $inst] eq $name} {
        set macro $inst
      }
    }
    set now [lindex [eco_macro_lead $macro [eco_macro_registers $macro]] 0]
    if {$now >= $lead_low + $::clock_trim_tolerance && $now <= $lead_high - $::clock_trim_tolerance} {
      lappend lines [format "macro %s: lead %.3f ns -> %.3f ns after the slew fixes, kept" $name $lead $now]
      continue
    }
    lassign [eco_trim_lead $macro] cells starts changed note route_nets
    foreach inst $changed {
      lappend nets {*}[eco_signal_nets $inst]
    }
    lappend nets {*}$route_nets
    lappend lines [format "macro %s: lead %.3f ns (%.3f ns after the slew fixes) -> route %s (was %s)%s: %.3f ns" \
      $name $lead $now [join [lmap inst $cells {[$inst getMaster] getName}] " "] [join $starts " "] $note \
      [lindex [eco_macro_lead $macro [eco_macro_registers $macro]] 0]]
  }
  read_constraints
  set_propagated_clock [all_clocks]
  return [list $lines [lsort -unique $nets]]
}
