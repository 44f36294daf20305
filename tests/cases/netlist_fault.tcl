set block [ord::get_db_block]

proc find {pattern master} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  return $matches
}

# Next element on the scan path from a net, through scan buffers and the
# buffers that electrical repair puts on long scan nets.
proc scan_load {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {($master eq "sg13g2_sdfrbpq_1" && $name eq "SCD") || ($master eq "sg13g2_dllrq_1" && $name eq "D") ||
        ([string match scan_out_mux_* [$inst getName]] && $name eq "A1")} {
      return $pin
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      set load [scan_load [[$inst findITerm X] getNet]]
      if {$load ne "NULL"} {
        return $load
      }
    }
  }
  return NULL
}

proc chain_flops {chain} {
  set flops {}
  set pin [scan_load [[[$::block findInst u_pad_HOST_IN_DATA$chain] findITerm p2c] getNet]]
  while {$pin ne "NULL" && [[$pin getMTerm] getName] ne "A1"} {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend flops $inst
    }
    set pin [scan_load [[$inst findITerm Q] getNet]]
  }
  return $flops
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

switch $::env(FAULT) {
  broken {
    # Chain 5 cut in the middle: a flop takes its own output again
    set flop [lindex [chain_flops 5] 300]
    move_pin [$flop findITerm SCD] [[$flop findITerm Q] getNet]
  }
  mixed {
    # A group 1 encoder flop swapped into a group 0 chain
    set first [lindex [chain_flops 0] 100]
    set second [lindex [chain_flops 4] 100]
    set first_net [[$first findITerm SCD] getNet]
    move_pin [$first findITerm SCD] [[$second findITerm SCD] getNet]
    move_pin [$second findITerm SCD] $first_net
  }
  short {
    # 40 flops of chain 12 bypassed
    set flops [chain_flops 12]
    move_pin [[lindex $flops 241] findITerm SCD] [[[lindex $flops 200] findITerm Q] getNet]
    move_pin [[lindex $flops 201] findITerm SCD] [[[lindex $flops 201] findITerm Q] getNet]
  }
  first_stage {
    # A first stage's scan output taken past its second stage
    set first [lindex [find *u_ref_rst_sync/stage1* sg13g2_sdfrbpq_1] 0]
    set second [[scan_load [[$first findITerm Q] getNet]] getInst]
    set after [scan_load [[$second findITerm Q] getNet]]
    move_pin $after [[$first findITerm Q] getNet]
    move_pin [$second findITerm SCD] [[$second findITerm Q] getNet]
  }
  no_lockup {
    # The first lockup latch of chain 8 bypassed
    set latch [lindex [find scan_8_*_lockup sg13g2_dllrq_1] 0]
    move_pin [scan_load [[$latch findITerm Q] getNet]] [[$latch findITerm D] getNet]
    odb::dbInst_destroy $latch
  }
  sram_bit {
    # Bit 5 of one memory's BIST write data tied low
    set macro [lindex [find *g_port?2?.u_sample_buf/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist] 0]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
    set net [odb::dbNet_create $block fault_tie_lo]
    [$tie findITerm L_LO] connect $net
    move_pin [$macro findITerm {A_BIST_DIN[5]}] $net
  }
  crowded {
    # 700 core flops of group 0 moved onto the group 3 clock, which then holds
    # over 30% of the scan flops
    set group0 [[[$block findInst {u_core/u_clk_rst/g_group\[0\].u_core_gate/u_cell}] findITerm GCLK] getNet]
    set group3 [[[$block findInst {u_core/u_clk_rst/g_group\[3\].u_core_gate/u_cell}] findITerm GCLK] getNet]
    set moved 0
    foreach pin [$group0 getITerms] {
      if {$moved < 700 && [[[$pin getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        move_pin $pin $group3
        incr moved
      }
    }
  }
}
write_db $::env(FAULT_DB)
