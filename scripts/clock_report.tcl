source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow queries.tcl]

set db_file $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set stream [open $::env(CLOCK_REPORT) w]
set misses 0

proc line {text} {
  puts $text
  puts $::stream $text
}

proc miss {text} {
  incr ::misses
  line "MISS $text"
}

# One corner a session, since a generated clock's latency mixes the corners
# loaded together.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $db_file

# The flow's RC where it sets one for this corner, the kit's otherwise. The
# flow's file loops over the corners in variables of its own, so it is read in
# a scope of its own.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
apply {{path} {source $path}} [file join [file dirname [info script]] .. flow rc.tcl]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing
set block [ord::get_db_block]

line "Clock report: [file tail $db_file], mode $mode, corner $corner, parasitics $parasitics"
line ""

# Latest rising arrival of a clock at a pin, ns, from the clock's own edge,
# or nothing if it has none. A group clock of the test modes has its edge in
# its quarter of the period.
set clock_edges [dict create]
foreach clock [all_clocks] {
  dict set clock_edges [get_name $clock] [expr {[lindex [$clock waveform] 0] * 1e9}]
}

proc clock_arrival {pin clock {min_max max}} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set iterator [$vertex path_iterator rise $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^[0-9]+ \S+ \S+ (\S+) } [$path tag] -> name] && $name eq $clock} {
      set value [expr {[$path arrival] * 1e9}]
      if {$best eq "" || ($min_max eq "max" && $value > $best) || ($min_max eq "min" && $value < $best)} {
        set best $value
      }
    }
  }
  $iterator finish
  if {$best eq ""} {
    return ""
  }
  return [expr {$best - [dict get $::clock_edges $clock]}]
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc instance_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}

# INSERTION AND SKEW
# Insertion counts from the clock's pin, so it holds the pad. Skew is over
# register clock pins. The limit on insertion holds the REF_CLK and HOST_CLK
# trees in the functional mode.
line "Insertion at sinks and skew over registers (ns)"
line [format "%-18s %6s %6s %8s %8s %8s %8s" clock sinks macros least most mean skew]
set clock_means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin $name]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set macro_arrivals {}
  foreach macro $macros {
    foreach pin_name $macro_clock_pins {
      set arrival [clock_arrival [get_pins [instance_name $macro]/$pin_name] $name]
      if {$arrival ne ""} {
        lappend macro_arrivals $arrival
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    # a group clock on a gate that drives nothing has no sinks to report
    set loads 0
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet -of_objects $source]
      if {$net ne ""} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      }
    }
    if {$loads > 0} {
      miss "$name reaches no register"
    } else {
      line [format "%-18s %6d    (its source drives nothing)" $name 0]
    }
    continue
  }
  set values [dict values $arrivals]
  set all [concat $values $macro_arrivals]
  set least [tcl::mathfunc::min {*}$all]
  set most [tcl::mathfunc::max {*}$all]
  dict set clock_means $name [mean $values]
  line [format "%-18s %6d %6d %8.3f %8.3f %8.3f %8.3f" $name [dict size $arrivals] [llength $macro_arrivals] \
    $least $most [mean $all] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  if {$mode eq "func" && $name in {ref_clk host_clk} && $most > $clock_insertion_limit} {
    miss [format "%s insertion %.3f ns over %.2f ns" $name $most $clock_insertion_limit]
  }
}
line ""

# PORT REGISTERS
# A register that a clocked port delay reaches must lie within the larger of
# port_spread_pct of the period and port_spread_ns of its clock's mean arrival.
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -group_path_count 50 -endpoint_path_count 20]
  }
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pin [get_property $end endpoint_clock_pin]
      set clock [get_property $end endpoint_clock]
    } else {
      set pin [get_property $end startpoint]
      set clock [get_property $end startpoint_clock]
      if {[get_property $pin direction] ne "input"} {
        set pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      }
    }
    if {$pin eq "" || $pin eq "NULL" || $clock eq "" || $clock eq "NULL"} {
      continue
    }
    dict set port_registers [get_full_name $pin] [get_name $clock]
  }
}
line "Port registers against their clock's mean arrival (ns)"
line [format "%-16s %9s %8s %13s %8s" clock registers mean "worst offset" allowed]
set by_clock [dict create]
dict for {pin clock} $port_registers {
  dict lappend by_clock $clock $pin
}
dict for {clock pins} $by_clock {
  if {![dict exists $clock_means $clock]} {
    miss "$clock has port registers but no mean arrival"
    continue
  }
  set clock_mean [dict get $clock_means $clock]
  set allowed [expr {max($port_spread_pct / 100.0 * [get_property [get_clocks $clock] period], $port_spread_ns)}]
  set worst ""
  set worst_offset 0.0
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin] $clock]
    set offset [expr {$arrival - $clock_mean}]
    if {abs($offset) >= abs($worst_offset)} {
      set worst $pin
      set worst_offset $offset
    }
    if {abs($offset) > $allowed} {
      miss [format "%s at %.3f ns is %.3f ns off the mean of %s" $pin $arrival $offset $clock]
    }
  }
  line [format "%-16s %9d %8.3f %13.3f %8.3f" $clock [llength $pins] $clock_mean $worst_offset $allowed]
  line "  worst: $worst"
}
line ""

# LOCKUP LATCHES
# Each lockup latch stands beside the flop that launches into it and takes
# that flop's clock.

set latches 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_latch} {
    continue
  }
  incr latches
  set flop [launching_flop $inst]
  if {$flop eq ""} {
    miss "no flop launches into lockup latch [instance_name $inst]"
    continue
  }
  lassign [pin_point [$inst findITerm D]] x y
  lassign [pin_point [$flop findITerm Q]] flop_x flop_y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $lockup_reach} {
    miss [format "lockup latch %s %.0f um from its launching flop %s" [instance_name $inst] $distance \
      [instance_name $flop]]
  }
  set latch_clocks [lsort [lmap clock [get_property [get_pins [instance_name $inst]/GATE_N] clocks] {get_name $clock}]]
  set flop_clocks [lsort [lmap clock [get_property [get_pins [instance_name $flop]/CLK] clocks] {get_name $clock}]]
  if {$latch_clocks ne $flop_clocks} {
    miss "lockup latch [instance_name $inst] on {$latch_clocks}, its launching flop on {$flop_clocks}"
  }
}
line [format "Lockup latches: %d, at most %.0f um from their launching flops (allowed %.0f um)" $latches $farthest \
  $lockup_reach]
line ""

# REF_CLK BANDS
# Every REF_CLK register stays in the band along its port's pad edge. A lockup
# latch is held to its launching flop above instead.
if {$mode eq "func"} {
  set core [$block getCoreArea]
  set port_band [dict create]
  dict for {band ports} $ref_band_ports {
    foreach port $ports {
      dict set port_band $port $band
    }
  }
  set registers 0
  set outside 0
  foreach cell [all_registers -clock [get_clocks ref_clk] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $lockup_latch} {
      continue
    }
    incr registers
    set name [get_full_name $cell]
    if {![regexp {g_port\[([0-9]+)\]} $name -> port] || ![dict exists $port_band $port]} {
      miss "REF_CLK register $name belongs to no port's band"
      continue
    }
    set band [dict get $port_band $port]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]]
    if {($band eq "west" && $x > $ref_band_depth(west)) || ($band eq "south" && $y > $ref_band_depth(south))} {
      incr outside
      if {$outside <= 20} {
        miss [format "REF_CLK register %s at (%.0f, %.0f) um is outside the %s band" $name $x $y $band]
      }
    }
  }
  if {$outside > 20} {
    miss "[expr {$outside - 20}] more REF_CLK registers outside their bands"
  }
  line "REF_CLK registers: $registers, $outside outside the band along their port's pad edge"
  line ""
}

# CLOCK-PIN SLEW
# Every pin on a clock net inside the chip: buffers, gates, muxes and clock
# pins. The pad-side nets are the board's. The sign-off's limit holds at the
# typical corner, the tree's own target at the slow corner, and a clock-path
# limit of the SDC at every corner.
set sdc_limit ""
set sdc_copy [file rootname $::env(CLOCK_REPORT)].sdc
write_sdc $sdc_copy
set sdc_stream [open $sdc_copy]
foreach sdc_line [split [read $sdc_stream] "\n"] {
  if {[string match "set_max_transition*-clock_path*" $sdc_line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $sdc_line -> value]} {
      miss "clock-path max transition not read: $sdc_line"
    } elseif {$sdc_limit eq "" || $value < $sdc_limit} {
      set sdc_limit $value
    }
  }
}
close $sdc_stream
set limits {}
if {$corner eq "typ"} {
  lappend limits $clock_slew_limit
}
if {$corner eq "slow"} {
  lappend limits $clock_slew_target
}
if {$sdc_limit ne ""} {
  lappend limits $sdc_limit
}
set slew_limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]

# An input pad's p2c output falls in 0.208 ns or more at the slow corner at
# any load (the kit's Liberty), so the nets that the pads drive are left out of
# the tree's own target there. An SDC limit holds them at every corner.
proc pad_driven {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match $::io_pad_pattern [[[$driver getInst] getMaster] getName]]}]
}

set pins 0
set worst_slew 0.0
set worst_pin ""
set over 0
set pad_nets 0
foreach net [sta::find_all_clk_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  if {$corner eq "slow" && $sdc_limit eq "" && [pad_driven $net]} {
    incr pad_nets
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [instance_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      if {$over <= 20} {
        miss [format "slew %.3f ns at %s over %.3f ns" $slew [get_full_name $pin] $slew_limit]
      }
    }
  }
}
if {$over > 20} {
  miss "[expr {$over - 20}] more clock pins over the slew limit"
}
if {$pins == 0} {
  miss "no clock net found"
}
line [format "Clock-pin slew: %d pins, worst %.3f ns at %s, limit %s" $pins $worst_slew $worst_pin \
  [expr {$slew_limit eq "" ? "none at this corner" : [format "%.3f ns" $slew_limit]}]]
if {$pad_nets > 0} {
  line "  $pad_nets nets driven by input pads left out at this corner"
}
line ""

# RMII TRANSMIT OUTPUTS
set tx_pins {}
foreach inst [$block getInsts] {
  if {[regexp $tx_registers [instance_name $inst]]} {
    lappend tx_pins [get_pins [instance_name $inst]/CLK]
  }
}
set tx_pads {}
foreach inst [$block getInsts] {
  if {[string match $io_pad_pattern [[$inst getMaster] getName]] && [regexp {^u_pad_RMII[0-9]_TX} [$inst getName]]} {
    lappend tx_pads $inst
  }
}
if {$mode eq "func"} {
  line "RMII transmit outputs, slack with derates (ns)"
  line [format "%-16s %10s %10s" port setup hold]
  foreach pad [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tx_pads] {
    set port [get_ports [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]]
    set setup [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
    line [format "%-16s %10.3f %10.3f" [get_full_name $port] $setup $hold]
  }
  line ""
}

# BRANCH AND LEAD WITHOUT DERATE
# The transmit window and the macro lead are set for the bare delays.
unset_timing_derate
sta::find_timing

if {$mode eq "func"} {
  set pad_master [[[lindex $tx_pads 0] getMaster] getName]
  lassign [dict get $tx_branch_windows $pad_master] low high fast_low
  set min_max [expr {$corner eq "fast" ? "min" : "max"}]
  set start [clock_arrival [get_pins u_pad_[lindex [dict get $clock_trees ref] 0]/p2c] ref_clk $min_max]
  line "RMII transmit branch, REF_CLK p2c to register clock pin, $min_max, no derate (ns)"
  line "output pads $pad_master: window $low to $high ns slow, at least $fast_low ns fast"
  set delays {}
  foreach pin $tx_pins {
    set delay [expr {[clock_arrival $pin ref_clk $min_max] - $start}]
    lappend delays $delay
    line [format "%-48s %8.3f" [get_full_name $pin] $delay]
    if {($corner eq "slow" && ($delay < $low || $delay > $high)) || ($corner eq "fast" && $delay < $fast_low)} {
      miss [format "transmit branch %.3f ns at %s outside the window" $delay [get_full_name $pin]]
    }
  }
  if {[llength $delays] != 18} {
    miss "[llength $delays] transmit registers found, not 18"
  } else {
    line [format "branch %.3f to %.3f ns" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
  line ""
}

line "Macro clock lead over the mean of the wrapper's registers, no derate (ns)"
line [format "%-44s %10s %10s %8s" macro registers A_CLK lead]
foreach macro $macros {
  set prefix [string range [instance_name $macro] 0 end-[string length u_macro]]
  set clock_pin [get_pins [instance_name $macro]/[lindex $macro_clock_pins 0]]
  set clock [lindex [get_property $clock_pin clocks] 0]
  if {$clock eq ""} {
    miss "[instance_name $macro] has no clock"
    continue
  }
  set name [get_name $clock]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [instance_name $inst]] != 0 || $inst eq $macro || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [get_pins [instance_name $inst]/CLK] $name]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    miss "[instance_name $macro] has no wrapper register on $name"
    continue
  }
  set registers [mean $arrivals]
  set macro_clock [clock_arrival $clock_pin $name]
  set lead [expr {$registers - $macro_clock}]
  line [format "%-44s %10.3f %10.3f %8.3f" [instance_name $macro] $registers $macro_clock $lead]
  lassign $macro_lead_window low high
  if {$corner eq "slow" && ($lead < $low || $lead > $high)} {
    miss [format "lead %.3f ns of %s outside %.2f to %.2f ns" $lead [instance_name $macro] $low $high]
  }
}
line ""

line "clock report $mode $corner: $misses limits missed"
close $stream
exit [expr {$misses > 0}]
