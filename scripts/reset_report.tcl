# Reset distribution report: for each reset net's root (the first cell that
# is not a buffer or an inverter, walking back from a register's asynchronous
# reset or set pin), the registers it serves, the buffers and the depth of its
# tree, the largest fanout of a net in it, and the worst recovery (setup-like,
# at the slow corner) or removal (hold-like, at the fast corner) slack of its
# registers. One mode and one corner a session, as the clock report runs.
# Fails where a root's tree is deeper than reset_max_depth (RESET_MAX_DEPTH
# overrides it) or a slack is negative.
source [file join [file dirname [info script]] .. flow settings.tcl]

set db_file $::env(RESET_DB)
set mode $::env(RESET_MODE)
set corner $::env(RESET_CORNER)
set stream [open $::env(RESET_REPORT) w]
set misses 0
set max_depth [expr {[info exists ::env(RESET_MAX_DEPTH)] ? $::env(RESET_MAX_DEPTH) : $reset_max_depth}]

proc line {text} {
  puts $text
  puts $::stream $text
}

proc miss {text} {
  incr ::misses
  line "MISS $text"
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $db_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
apply {{path} {source $path}} [file join [file dirname [info script]] .. flow rc.tcl]
set block [ord::get_db_block]
set clock_tree [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
set ::clock_tree_built $clock_tree
read_sdc constraints/$mode.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  read_spef $::env(RESET_SPEF)
  set parasitics "SPEF $::env(RESET_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set min_max [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$min_max eq "max" ? "recovery" : "removal"}]
line "Reset report: [file tail $db_file], mode $mode, corner $corner ($check), parasitics $parasitics,\
  clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
line ""

# A buffer or inverter: one input and one output, a Liberty function of a
# single input.
proc is_repeater {master} {
  set name [$master getName]
  return [regexp {^sg13g2_(buf|inv|dlygate)} $name]
}

# Registers' asynchronous pins
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(s?dfr|dlhr|dllr|sdfbb|dfrbp)} [$master getName]]} {
    continue
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sinks $iterm
    }
  }
}

# Walk back from each sink to its root
set roots [dict create]
foreach iterm $sinks {
  set depth 0
  set net [$iterm getNet]
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "port:[lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]"
      break
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    lappend path $inst
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  dict lappend roots $root [list $iterm $depth $path]
}

line [format "%-58s %6s %6s %6s %7s %10s" root regs bufs depth fanout "$check"]
set worst_all 1e30
set deepest 0
dict for {root entries} $roots {
  set buffers [dict create]
  set depth 0
  set pins {}
  foreach entry $entries {
    lassign $entry iterm d path
    set depth [expr {max($depth, $d)}]
    foreach inst $path {
      dict set buffers [$inst getName] $inst
    }
    lappend pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set fanout 0
  set nets [list [[lindex [lindex $entries 0] 0] getNet]]
  foreach inst [dict values $buffers] {
    lappend nets [[$inst findITerm A] getNet]
  }
  foreach net [lsort -unique $nets] {
    set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
  }
  set paths [find_timing_paths -to $pins -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {$slack eq "" || $slack > 1e29} {
    set text "unconstr"
  } else {
    set text [format "%.3f" $slack]
    set worst_all [expr {min($worst_all, $slack)}]
    if {$slack < 0.0} {
      miss "$root: $check slack $text ns"
    }
  }
  set deepest [expr {max($deepest, $depth)}]
  if {$depth > $max_depth} {
    miss "$root: tree depth $depth over $max_depth"
  }
  line [format "%-58s %6d %6d %6d %7d %10s" $root [llength $entries] [dict size $buffers] $depth $fanout $text]
}
line ""
line [format "%d registers, %d roots, deepest tree %d, worst %s slack %s ns" [llength $sinks] [dict size $roots] \
  $deepest $check [expr {$worst_all < 1e29 ? [format %.3f $worst_all] : "none"}]]
line "$misses limits missed"
line [format "reset_report %s %s %s: deepest %d of %d, worst %s %s ns" [expr {$misses ? "FAIL" : "PASS"}] $mode $corner \
  $deepest $max_depth $check [expr {$worst_all < 1e29 ? [format %.3f $worst_all] : "none"}]]
close $stream
if {$misses > 0} {
  exit 1
}
