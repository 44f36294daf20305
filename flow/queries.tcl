# Latest or earliest rising clock arrival at a pin in one corner, ns.
proc clock_arrival {pin scene min_max} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set iterator [$vertex path_iterator rise $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp "^\[0-9\]+ $scene " [$path tag]]} {
      set value [expr {[$path arrival] * 1e9}]
      if {$best eq "" || ($min_max eq "max" && $value > $best) || ($min_max eq "min" && $value < $best)} {
        set best $value
      }
    }
  }
  $iterator finish
  return $best
}

# PIN LOCATION
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# LOCKUP LATCH
# The flop that launches into a lockup latch, through any buffers on the way.
proc launching_flop {latch} {
  set iterm [$latch findITerm D]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return ""
}
