# HOLD-FIXING CELLS
# The physical target "hold buffers under 8% of cell area", read as the cells
# that the flow inserts to fix hold: the buffers and delay cells of the hold
# repairs after the clock tree (cts_repair), after global routing
# (global_route) and in the ECO (eco). Each repair writes the cells that it
# inserted to reports/hold_cells_STAGE.txt; cells are found by those lists,
# not by their type, since the clock trim uses delay cells as well. Their
# standard-cell area in the database given with -db is taken as a share of
# the standard-cell area without fill, decap and taps.
#
# HOLD_LISTS: the list files, each of which must exist and parse, and every
# cell of which the database must hold: a listed cell that is not there (a
# later repair removed it, or a list named it wrongly, as signoff-8's ECO list
# did) fails the check, since its area is then unknown.
set limit_pct 8.0
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "hold_fix_share FAIL no database loaded (give it with -db)"
  exit 1
}
if {![info exists ::env(HOLD_LISTS)] || [llength $::env(HOLD_LISTS)] == 0} {
  puts "hold_fix_share FAIL no lists of hold-fixing cells given (HOLD_LISTS)"
  exit 1
}

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# STANDARD CELLS
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
if {$cells == 0} {
  puts "hold_fix_share FAIL the database has no standard cells"
  exit 1
}

# LISTS
set total_area 0.0
set total_cells 0
set gone 0
set by_mode [dict create]
foreach list $::env(HOLD_LISTS) {
  if {![file readable $list]} {
    puts "hold_fix_share FAIL no list $list (the stage that writes it did not run or did not record)"
    exit 1
  }
  set stream [open $list]
  set lines [split [read $stream] "\n"]
  close $stream
  if {![string match "# hold-fixing cells inserted by the *" [lindex $lines 0]]} {
    puts "hold_fix_share FAIL $list does not start with its header line"
    exit 1
  }
  set stage_cells 0
  set stage_area 0.0
  set stage_gone 0
  set number 0
  foreach line $lines {
    incr number
    if {$number == 1 || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 2] ni {func shift capture}} {
      puts "hold_fix_share FAIL $list line $number does not read 'instance master mode': $line"
      exit 1
    }
    lassign $line name listed_master mode
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr stage_gone
      continue
    }
    set area [area_um2 [$inst getMaster]]
    incr stage_cells
    set stage_area [expr {$stage_area + $area}]
    dict incr by_mode $mode
    if {![dict exists $by_mode "$mode area"]} {
      dict set by_mode "$mode area" 0.0
    }
    dict set by_mode "$mode area" [expr {[dict get $by_mode "$mode area"] + $area}]
  }
  puts [format "%-34s %6d cells in the database, %8.1f um2 (%.2f%%), %d listed cells not in the database" \
    [file tail $list] $stage_cells $stage_area [expr {100.0 * $stage_area / $cell_area}] $stage_gone]
  incr total_cells $stage_cells
  incr gone $stage_gone
  set total_area [expr {$total_area + $stage_area}]
}
foreach mode {func shift capture} {
  if {[dict exists $by_mode $mode]} {
    puts [format "  mode %-8s %6d cells, %8.1f um2 (%.2f%%)" $mode [dict get $by_mode $mode] \
      [dict get $by_mode "$mode area"] [expr {100.0 * [dict get $by_mode "$mode area"] / $cell_area}]]
  } else {
    puts [format "  mode %-8s %6d cells" $mode 0]
  }
}
puts [format "standard cells: %d, %.0f um2 (fill, decap and taps left out)" $cells $cell_area]
set share [expr {100.0 * $total_area / $cell_area}]
set verdict [expr {$share < $limit_pct && $gone == 0 ? "PASS" : "FAIL"}]
set missing [expr {$gone == 0 ? "" : ", $gone listed cells not in the database"}]
puts [format "hold_fix_share %s %.2f%% of standard-cell area in %d hold-fixing cells (%.0f um2), limit %.0f%%%s" \
  $verdict $share $total_cells $total_area $limit_pct $missing]
exit [expr {$verdict ne "PASS"}]
