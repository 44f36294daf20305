# Own check: every scan flop's scan enable is SCAN_EN, through buffers only.
#
# This is the proof behind the multicycle paths of the test constraints
# (constraints/test.sdc, SCAN INPUTS): shifting (SCAN_EN = 1) every scan flop
# takes its scan input, so the paths to the host-in pad registers' data pins
# are unused; in capture (SCAN_EN = 0) every scan flop takes its data pin, so
# the paths to the chain heads' scan inputs are unused. Both hold only if each
# flop's SCE pin follows SCAN_EN without inversion or other logic, which is
# what this script traces on the database given with -db. The data clock
# gates (sg13g2_slgcp_1) are traced the same way, since shifting relies on
# their SCE pins holding every gate open.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_enable FAIL no database loaded"
  exit 1
}

# Driver of a net: {instance mterm} or {port name} or {}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {}
}

# A net follows SCAN_EN if its driver is the SCAN_EN pad's core output, or a
# buffer whose input net follows SCAN_EN. Results are kept per net.
array set follows {}
proc trace {net depth} {
  global follows block
  set name [$net getName]
  if {[info exists follows($name)]} {
    return $follows($name)
  }
  set result "no driver"
  set driver [driver_of $net]
  if {[lindex $driver 0] eq "inst"} {
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn* $master]} {
      set pad_net [[$inst findITerm pad] getNet]
      if {$pad_net ne "NULL" && [$pad_net getName] eq "SCAN_EN"} {
        set result ok
      } else {
        set result "pad [$inst getName] is not the SCAN_EN pad"
      }
    } elseif {[regexp {^sg13g2_buf_[0-9]+$} $master] && $depth < 100} {
      set input [[$inst findITerm A] getNet]
      set result [expr {$input eq "NULL" ? "open buffer input at [$inst getName]" : [trace $input [expr {$depth + 1}]]}]
    } else {
      set result "driven by [$inst getName] ($master)"
    }
  } elseif {[lindex $driver 0] eq "port"} {
    set result "driven straight by port [lindex $driver 1], not through its pad"
  }
  set follows($name) $result
  return $result
}

set flops 0
set gates 0
set misses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    incr flops
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
  } else {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [expr {$sce eq "NULL" ? "NULL" : [$sce getNet]}]
  if {$net eq "NULL"} {
    lappend misses "[$inst getName]: SCE open"
    continue
  }
  set result [trace $net 0]
  if {$result ne "ok"} {
    lappend misses "[$inst getName]: SCE $result"
  }
}
puts "scan_enable: $flops scan flops and $gates data clock gates traced"
foreach miss [lrange $misses 0 19] {
  puts "MISS $miss"
}
if {$flops == 0} {
  puts "scan_enable FAIL no scan flop in the database"
  exit 1
}
if {[llength $misses]} {
  puts "scan_enable FAIL [llength $misses] of [expr {$flops + $gates}] scan flops and data clock gates have a scan enable\
    that is not SCAN_EN through buffers"
  exit 1
}
puts "scan_enable PASS all $flops scan flops and $gates data clock gates take SCAN_EN through buffers only"
