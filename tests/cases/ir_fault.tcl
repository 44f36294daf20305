set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
set narrowed {}
set net [$block findNet VDD]

# VDD straps on TopMetal2 taken out (FAULT=ir_fault), or on both top metals
# (FAULT=ir_fault_top), which cuts the rails off the ring: the analysis must
# then stop rather than pass. FAULT=ir_fault_narrow takes out the TopMetal2
# straps and narrows every TopMetal1 strap over the core to an eighth of its
# width, which keeps the grid connected and raises its resistance.
set layers [expr {$::env(FAULT) eq "ir_fault_top" ? {TopMetal2 TopMetal1} : {TopMetal2}}]
set dbu [$block getDbUnitsPerMicron]
# Every strap over the core goes, with its vias. The ring, the TopMetal1
# straps, the rails and the pad straps stay.
foreach swire [$net getSWires] {
  set removals {}
  foreach box [$swire getWires] {
    if {[$box getWireShapeType] ne "STRIPE"} {
      continue
    }
    if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
      continue
    }
    if {[$box isVia]} {
      set layer [[$box getBlockVia] getTopLayer]
    } else {
      set layer [$box getTechLayer]
    }
    if {[$layer getName] in $layers} {
      lappend removals $box
    } elseif {$::env(FAULT) eq "ir_fault_narrow" && ![$box isVia] && [$layer getName] eq "TopMetal1"} {
      lappend narrowed [list $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend removals $box
    }
  }
  foreach box $removals {
    odb::dbSBox_destroy $box
    incr removed
  }
}
foreach strap $narrowed {
  lassign $strap swire layer x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  set half [expr {max(($x1 - $x0) / 16, 100)}]
  odb::dbSBox_create $swire $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
}
puts "removed $removed VDD shapes, narrowed [llength $narrowed] TopMetal1 straps"
write_db $::env(FAULT_DB)
