set block [ord::get_db_block]
proc add_cells {master_name prefix area} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set each [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set count [expr {int(ceil($area / $each))}]
  for {set k 0} {$k < $count} {incr k} {
    odb::dbInst_create $block $master "$prefix$k"
  }
  puts "added $count $master_name ([format %.0f [expr {$count * $each}]] um2) as $prefix*"
}

switch $::env(FAULT) {
  hold_padded {
    # Hold buffer padded
    add_cells sg13g2_buf_16 {u_core/g_port\[0\].u_hold_buffer/padding_} 40000.0
  }
  hold_spacers {
    # Decap and fill in a hold buffer, which count for nothing
    add_cells sg13g2_decap_8 {u_core/g_port\[0\].u_hold_buffer/decap_} 20000.0
    add_cells sg13g2_fill_2 {u_core/g_port\[0\].u_hold_buffer/fill_} 20000.0
  }
  start_full {
    # Start well above 52%. 100,000 um2 was enough for the ungated design
    # (1,016,804 um2 of cells at synthesis), but on the gated one (922,035
    # um2) it asks for a core 1,950.69 um a side, within the check's 4 um of
    # snapping, so that planted fault was no longer a fault.
    add_cells sg13g2_buf_16 {u_core/padding_} 300000.0
  }
}
write_db $::env(FAULT_DB)
