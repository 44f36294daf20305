# Planted hold repair for the hold_fix_share check: delay cells of a tenth of
# the standard-cell area (fill, decap and taps left out) are added to the
# database and written to a list of their own, as a repair would record them.
set block [ord::get_db_block]
proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count [expr {int(ceil(0.10 * $cell_area / [area_um2 $master]))}]
set stream [open $::env(FAULT_LIST) w]
puts $stream "# hold-fixing cells inserted by the planted stage: instance master mode"
for {set k 0} {$k < $count} {incr k} {
  odb::dbInst_create $block $master planted_hold_$k
  puts $stream "planted_hold_$k sg13g2_dlygate4sd3_1 [lindex {func shift capture} [expr {$k % 3}]]"
}
close $stream
puts [format "added %d sg13g2_dlygate4sd3_1 (%.0f um2) against %.0f um2 of standard cells" $count \
  [expr {$count * [area_um2 $master]}] $cell_area]
write_db $::env(FAULT_DB)
