# RESET TREES
# Timing-driven global placement buffers the reset nets while the cells are
# still spread out, and once they have moved its buffers form chains (twelve
# sg13g2_buf_1 deep on port 5 in signoff-4). After the last placement each
# reset net is rebuilt on the final locations: the loads are halved along the
# longer side into groups of at most reset_fanout, each under a buffer at its
# middle, level by level, with one buffer beside the root (the test bypass mux
# or the RST_N pad). Sizes go from the leaves up, the smallest that meets
# reset_slew_target at slow. The tree's nets are dont_touch, so later repairs
# leave them alone.

proc reset_sta_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc reset_swap {cell master} {
  if {[[$cell getMaster] getName] ne $master} {
    $cell swapMaster [[ord::get_db] findMaster $master]
    est::estimate_parasitic_net [get_nets -of_objects [reset_sta_pin [$cell findITerm X]]]
    est::estimate_parasitic_net [get_nets -of_objects [reset_sta_pin [$cell findITerm A]]]
  }
}

proc reset_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Root driver iterm of a net, walking back through buffers; NULL at a port.
proc reset_root_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![reset_is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Loads behind a net through buffers: {load_iterms buffer_insts depth}
proc reset_loads {net} {
  set loads {}
  set buffers {}
  set depth 0
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach n $level {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[reset_is_buffer $inst]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set level $next
  }
  return [list $loads $buffers $depth]
}

# Splits items {iterm x y} into groups of at most max by halving along the
# longer side of their spread.
proc reset_split {items max} {
  if {[llength $items] <= $max} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  # Cut so that the first part holds a whole number of full groups where it
  # can, which keeps the groups near max.
  set count [llength $sorted]
  set groups [expr {($count + $max - 1) / $max}]
  set cut [expr {(($groups + 1) / 2) * $max}]
  if {$cut >= $count} {
    set cut [expr {$count / 2}]
  }
  return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $max] \
                 [reset_split [lrange $sorted $cut end] $max]]
}

proc reset_item {iterm} {
  return [concat [list $iterm] [pin_point $iterm]]
}

# Rebuilds every reset net; returns one line of figures a root.
proc build_reset_trees {} {
  global block reset_fanout reset_buffers reset_slew_target
  # Reset nets: those on registers' asynchronous pins, grouped by root
  set roots [dict create]
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set driver [reset_root_driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      dict set roots [[$driver getNet] getName] 1
    }
  }
  set lines {}
  set all_nets {}
  set index 0
  foreach root_name [lsort [dict keys $roots]] {
    set root_net [$block findNet $root_name]
    lassign [reset_loads $root_net] loads buffers old_depth
    if {[llength $loads] <= $reset_fanout && [llength $buffers] == 0} {
      continue
    }
    # The tree is built by odb alone: the estimator is only run once every
    # net has its final loads, since a Steiner tree of a net with thousands
    # of pins takes minutes.
    set master [[ord::get_db] findMaster [lindex $reset_buffers end]]
    set items [lmap iterm $loads {reset_item $iterm}]
    set levels {}
    set level_number 0
    set prefix reset[incr index]
    while {[llength $items] > $reset_fanout} {
      incr level_number
      set created {}
      set count 0
      foreach group [reset_split $items $reset_fanout] {
        set x 0.0
        set y 0.0
        foreach item $group {
          set x [expr {$x + [lindex $item 1] / [llength $group]}]
          set y [expr {$y + [lindex $item 2] / [llength $group]}]
        }
        set name ${prefix}_l${level_number}_[incr count]
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm X] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $net
        }
        lappend created $cell
      }
      lappend levels $created
      set items [lmap cell $created {reset_item [$cell findITerm A]}]
    }
    # The root (a mux) drives one buffer beside it, which drives the top
    # level.
    set root_driver [reset_root_driver $root_net]
    lassign [pin_point $root_driver] x y
    set name ${prefix}_root
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $net
    foreach item $items {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend levels [list $cell]
    set items [list [reset_item [$cell findITerm A]]]
    foreach item $items {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne $root_net} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $root_net
      }
    }

    # The old buffers and their nets go
    set old_nets [lmap inst $buffers {[$inst findITerm X] getNet}]
    foreach inst $buffers {
      odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set cells [concat {*}$levels]
    lappend all_nets $root_net {*}[lmap cell $cells {[$cell findITerm X] getNet}]
    set root_pin "[[$root_driver getInst] getName]/[[$root_driver getMTerm] getName]"
    lappend lines [list $root_pin [llength $loads] [llength $buffers] $old_depth [llength $cells] [llength $levels]]
    dict set ::reset_levels $root_name $levels
  }

  # Sizes from the leaves up, on estimated parasitics at the slow corner
  estimate_parasitics -placement
  set depth [tcl::mathfunc::max 0 {*}[lmap entry [dict values $::reset_levels] {llength $entry}]]
  for {set level 0} {$level < $depth} {incr level} {
    set cells {}
    dict for {root levels} $::reset_levels {
      lappend cells {*}[lindex $levels $level]
    }
    # Every buffer of the level starts at the smallest size; those whose
    # loads still see too slow a slew go one size up, a pass at a time.
    foreach cell $cells {
      reset_swap $cell [lindex $reset_buffers 0]
    }
    for {set size 1} {$size < [llength $reset_buffers]} {incr size} {
      sta::find_timing
      set slow_cells {}
      foreach cell $cells {
        set worst 0.0
        foreach iterm [[[$cell findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [reset_sta_pin $iterm] slew_max])}]
          }
        }
        if {$worst > $reset_slew_target} {
          lappend slow_cells $cell
        }
      }
      if {[llength $slow_cells] == 0} {
        break
      }
      foreach cell $slow_cells {
        reset_swap $cell [lindex $reset_buffers $size]
      }
    }
  }
  foreach net $all_nets {
    $net setDoNotTouch 1
  }
  return $lines
}
