# Planted fault for the scan-enable check: one data clock gate's SCE pin is
# taken off the scan-enable tree and tied low.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set tie [odb::dbInst_create $block $tie_master planted_sce_tielo]
    set net [odb::dbNet_create $block planted_sce_low]
    [$tie findITerm L_LO] connect $net
    set sce [$inst findITerm SCE]
    $sce disconnect
    $sce connect $net
    puts "SCE of [$inst getName] tied low"
    break
  }
}
write_db $::env(FAULT_DB)
