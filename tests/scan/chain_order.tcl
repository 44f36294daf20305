source $::env(LUPINE_ROOT)/flow/settings.tcl

read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

proc clean {name} {
  return [string map {\\ ""} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Loads of a net on the scan path, followed through buffers, delay cells and
# inverters: {pin parity}.
proc scan_loads {net parity out_mux} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} [master_of $inst]]} {
      set flip [expr {$parity ^ [string match sg13g2_inv* [master_of $inst]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet] $flip $out_mux]
        }
      }
    } elseif {([master_of $inst] eq $::scan_flop && $name eq "SCD") ||
              ([master_of $inst] eq $::lockup_latch && $name eq "D") ||
              ($inst eq $out_mux && $name eq "A1")} {
      lappend found [list $pin $parity]
    }
  }
  return $found
}

proc scan_source {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# CHAINS
# Each element gets the parity of the path from the element ahead of it, so
# that the testbench can follow every bit through inverters on the way.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst $scan_in_pad$chain] findITerm p2c] getNet]
  set out_mux [scan_source [[[$block findInst $scan_out_pad$chain] findITerm c2p] getNet]]
  if {$out_mux eq "NULL" || [master_of $out_mux] ne $scan_out_mux} {
    error "$scan_out_pad$chain is not driven by a scan-out mux"
  }
  set elements {}
  while {1} {
    set sinks [scan_loads $net 0 $out_mux]
    if {[llength $sinks] != 1} {
      error "chain $chain: [llength $sinks] scan inputs after [llength $elements] elements"
    }
    lassign [lindex $sinks 0] pin parity
    set inst [$pin getInst]
    if {[master_of $inst] eq $scan_out_mux} {
      lappend elements [list out [clean [$inst getName]] $parity]
      break
    }
    set kind [expr {[master_of $inst] eq $scan_flop ? "flop" : "latch"}]
    lappend elements [list $kind [clean [$inst getName]] $parity]
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains $elements
}

# TESTBENCH INCLUDE
proc reference {name pin} {
  return "dut.\\$name .$pin"
}

set flop_counts {}
set latch_counts {}
set flop_steps {}
set out_steps {}
set latch_chains {}
set latch_after {}
set latch_steps {}
set probes {}
set longest 0
set latch_index 0
# A flop's step counts from the flop ahead of it, so the step of a lockup
# latch between them is folded in.
foreach elements $chains {
  set chain [llength $flop_counts]
  set flops 0
  set latches 0
  set steps {}
  set latch_parity 0
  foreach element $elements {
    lassign $element kind name parity
    switch $kind {
      flop {
        lappend steps [expr {$parity ^ $latch_parity}]
        set latch_parity 0
        lappend probes "assign flop_q\[$chain\]\[$flops\] = [reference $name Q];"
        incr flops
      }
      latch {
        lappend latch_chains $chain
        lappend latch_after [expr {$flops - 1}]
        lappend latch_steps $parity
        set latch_parity $parity
        lappend probes "assign latch_q\[$latch_index\] = [reference $name Q];" \
          "assign latch_gate_n\[$latch_index\] = [reference $name GATE_N];"
        incr latch_index
        incr latches
      }
      out {
        lappend out_steps $parity
      }
    }
  }
  set longest [expr {max($longest, $flops)}]
  lappend flop_counts $flops
  lappend latch_counts $latches
  lappend flop_steps $steps
}

# One step vector per chain, position 0 rightmost
set step_rows {}
foreach steps $flop_steps {
  set bits [string repeat 0 [expr {$longest - [llength $steps]}]]
  foreach step [lreverse $steps] {
    append bits $step
  }
  lappend step_rows "$longest'b$bits"
}

set lines [list \
  "localparam int LONGEST = $longest;" \
  "localparam int LATCHES = $latch_index;" \
  "localparam int FLOPS \[CHAINS\] = '{[join $flop_counts {, }]};" \
  "localparam int CHAIN_LATCHES \[CHAINS\] = '{[join $latch_counts {, }]};" \
  "localparam bit OUT_STEP \[CHAINS\] = '{[join $out_steps {, }]};" \
  "localparam bit \[LONGEST-1:0\] FLOP_STEP \[CHAINS\] = '{[join $step_rows {, }]};" \
  "localparam int LATCH_CHAIN \[LATCHES\] = '{[join $latch_chains {, }]};" \
  "localparam int LATCH_AFTER \[LATCHES\] = '{[join $latch_after {, }]};" \
  "localparam bit LATCH_STEP \[LATCHES\] = '{[join $latch_steps {, }]};" \
  "wire flop_q \[CHAINS\]\[LONGEST\];" \
  "wire latch_q \[LATCHES\];" \
  "wire latch_gate_n \[LATCHES\];" \
  {*}$probes]
set stream [open $::env(CHAIN_INCLUDE) w]
puts $stream [join $lines "\n"]
close $stream

# Flop names by chain and position, for the fault cases and the reports
set stream [open $::env(CHAIN_LIST) w]
set chain 0
foreach elements $chains {
  set position 0
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      puts $stream "$chain $position flop $name"
      incr position
    } elseif {$kind eq "latch"} {
      puts $stream "$chain [expr {$position - 1}] latch $name"
    }
  }
  incr chain
}
close $stream
puts "chains [llength $chains], flops [tcl::mathop::+ {*}$flop_counts], lockup latches $latch_index, longest $longest"
