read_db $::env(LUPINE_MIRROR_DB)
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set stream [open $::env(LUPINE_MIRROR_LIST) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $stream [list [$inst getName] [$inst getOrient]]
  }
}
close $stream
