# MACRO PIN DIODES
# check_antennas reads an SRAM's pins from its abstract, while the GDS holds
# its own wire and gates behind them, which take up to 41% of the limit. A new
# route moves such faults from net to net, so every macro input, and every
# gate that a macro output drives, gets a diode of its own.
#
# An input's diode is placed at the floor plan, in the first free row site in
# front of its pin beyond the hold-cell strip, and kept there (FIRM), because
# those rows fill up: legalized later, such diodes landed 30 to 60 um away.
# The legalizer takes the strip's partial blockage as a hard one. A clock
# pin's site is only held by a blockage of the diode's outline until the
# route, because before the tree the pin is on its group's clock net, and an
# open diode stops the scan stage's check. Later stages join each diode to
# whatever net its pin has by then, and add a diode beside each gate on a
# macro output.

proc macro_list {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

proc macro_diode_name {index pin} {
  return macro_diode_${index}_[string map {[ _ ] ""} $pin]
}

proc macro_diode_create {name x y status {orient R0}} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_diode] $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  return $diode
}

proc macro_diode_input {diode} {
  foreach iterm [$diode getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "no input pin on [$diode getName]"
}

# FLOOR PLAN
# Row sites nearest the pin first, within six rows beyond the strip and ten
# sites either side.
proc place_macro_pin_diodes {} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster $::antenna_diode] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set clear [ord::microns_to_dbu [expr {$::macro_halo + $::pin_edge_room}]]
  set taken [dict create]
  set placed 0
  set index 0
  foreach macro [macro_list] {
    set box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        set pin [$iterm getBBox]
        lappend pins [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      }
    }
    foreach entry [lsort -integer -index 1 $pins] {
      lassign $entry iterm pin_x pin_y
      set south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
      set near {}
      foreach row $rows {
        lassign $row y1 y2 x1 x2 site orient
        if {$south ? $y2 <= [$box yMin] - $clear : $y1 >= [$box yMax] + $clear} {
          lappend near [list [expr {$south ? [$box yMin] - $y2 : $y1 - [$box yMax]}] {*}$row]
        }
      }
      set best ""
      set best_cost 1e30
      foreach row [lsort -integer -index 0 $near] {
        lassign $row distance y1 y2 x1 x2 site orient
        if {$distance > 6 * ($y2 - $y1) + $clear} break
        set x0 [expr {$x1 + round(double($pin_x - $width / 2 - $x1) / $site) * $site}]
        for {set shift -10} {$shift <= 10} {incr shift} {
          set x [expr {$x0 + $shift * $site}]
          if {$x < $x1 || $x + $width > $x2} continue
          set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
          if {$cost >= $best_cost} continue
          set free 1
          foreach span [expr {[dict exists $taken $y1] ? [dict get $taken $y1] : {}}] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $x $y1 $orient]
            set best_cost $cost
          }
        }
      }
      if {$best eq ""} {
        error "no free row site for the diode of [$macro getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best x y orient
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in $::macro_clock_pins} {
        odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + [[[ord::get_db] findMaster $::antenna_diode] getHeight]}]
      } else {
        set diode [macro_diode_create [macro_diode_name $index $pin_name] $x $y FIRM $orient]
        [macro_diode_input $diode] connect [$iterm getNet]
      }
      incr placed
    }
    incr index
  }
  puts "macro pin diodes: $placed placed in front of the macro inputs"
}

# LATER STAGES
# A diode without a site of its own goes where its pin is, for the legalizer
proc macro_diode_on_held_site {name iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set south [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
  foreach blockage [$block getBlockages] {
    set held [$blockage getBBox]
    if {[$held getDX] != [$master getWidth] || [$held getDY] != [$master getHeight] || [$blockage isSoft]} continue
    if {abs(([$held xMin] + [$held xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) > [ord::microns_to_dbu 10.0]} continue
    if {$south ? [$held yMax] > [$box yMin] : [$held yMin] < [$box yMax]} continue
    if {($south ? [$box yMin] - [$held yMax] : [$held yMin] - [$box yMax]) > [ord::microns_to_dbu 60.0]} continue
    set x [$held xMin]
    set y [$held yMin]
    set orient R0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + [$master getWidth]} {
        set orient [$row getOrient]
      }
    }
    odb::dbBlockage_destroy $blockage
    return [macro_diode_create $name $x $y FIRM $orient]
  }
  return [macro_diode_create $name [$pin xMin] [$pin yMin] PLACED]
}

# Returns the nets that gained or lost a diode, whose wires must be routed
# again. The caller legalizes new cells and lifts dont_touch from the nets.
proc macro_pin_diodes {} {
  set block [ord::get_db_block]
  set joined {}
  set moved 0
  set added 0
  set index 0
  foreach macro [macro_list] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

      # Input: its own diode joins the pin's net
      if {[$iterm isInputSignal]} {
        set name [macro_diode_name $index [[$iterm getMTerm] getName]]
        set diode [$block findInst $name]
        if {$diode eq "NULL"} {
          set diode [macro_diode_on_held_site $name $iterm]
          incr added
        }
        set input [macro_diode_input $diode]
        set old [$input getNet]
        if {$old ne $net} {
          if {$old ne "NULL"} {
            $input disconnect
            lappend joined [$old getName]
          }
          $input connect $net
          lappend joined [$net getName]
          incr moved
        }
        continue
      }

      # Output: as many diodes on the net as gates, each placed by its gate
      if {[$iterm isOutputSignal]} {
        set gates {}
        set diodes 0
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diodes
          } elseif {[$sink isInputSignal] && ![$master isBlock]} {
            lappend gates [$sink getInst]
          }
        }
        foreach gate [lrange $gates $diodes end] {
          set name macro_sink_diode_$::macro_sink_diode_count
          while {[$block findInst $name] ne "NULL"} {
            set name macro_sink_diode_[incr ::macro_sink_diode_count]
          }
          lassign [$gate getLocation] x y
          [macro_diode_input [macro_diode_create $name $x $y PLACED]] connect $net
          lappend joined [$net getName]
          incr added
        }
      }
    }
    incr index
  }
  puts "macro pin diodes: $moved joined to their pin's net, $added added"
  return [lsort -unique $joined]
}
set macro_sink_diode_count 0
