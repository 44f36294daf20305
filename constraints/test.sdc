# CLOCKS
create_clock -name test_clk -period 10.0 [get_ports CORE_CLK]

# MODE
# Test modes: both clock muxes pass the CORE_CLK pad, the phase counter opens one group gate a quarter and RST_N
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports TEST_MODE]
# SCAN_EN is high in shift and low in capture.
set_case_analysis $scan_enable [get_ports SCAN_EN]

# GROUP CLOCKS
# Every tree has one gate per scan group. Gate k passes the test clock in quarter k of the 40 ns period only, which
# is a 5 ns pulse starting 10k ns after a test_clk edge. Gates that synthesis removed for lack of loads get no clock.
foreach gate_clock [get_pins -quiet {u_core?u_clk_rst?g_group*?u_*_gate?u_cell/GCLK}] {
  regexp {g_group\[(\d)\].u_(\w+)_gate} [get_full_name $gate_clock] -> group tree
  set edge [expr {1 + 2 * $group}]
  create_generated_clock -name scan_clk${group}_$tree -source [get_ports CORE_CLK] -master_clock test_clk \
    -edges [list $edge [expr {$edge + 1}] [expr {$edge + 8}]] $gate_clock
}

set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -pin_load 5.0 [all_outputs]  ;# pF

# PORT BUDGETS
# Every port is timed against the group clock of the unit behind it, in the groups that lupine.sv assigns. The
# budgets are pin timing, counted from the CORE_CLK pin.
set port_rx_group {2 2 2 0 0 0}
set port_tx_group {1 1 1 2 1 1}
set host_in_group 2
set host_out_group 0
set mbist_group 0

set inputs [dict create]
set outputs [dict create]
foreach port {0 1 2 3 4 5} rx_group $port_rx_group tx_group $port_tx_group {
  dict lappend inputs scan_clk${rx_group}_ref RMII${port}_RXD* RMII${port}_CRS_DV
  dict lappend outputs scan_clk${tx_group}_ref RMII${port}_TXD* RMII${port}_TX_EN
}
dict lappend inputs scan_clk${host_in_group}_host HOST_IN_VALID
dict lappend outputs scan_clk${host_in_group}_host HOST_IN_READY
dict lappend inputs scan_clk${host_out_group}_host HOST_OUT_READY
dict lappend outputs scan_clk${host_out_group}_host HOST_OUT_VALID
dict lappend inputs scan_clk${mbist_group}_core BIST_START
dict lappend outputs scan_clk${mbist_group}_core BIST_DONE BIST_FAIL

# Chain k runs from HOST_IN_DATA[k] to HOST_OUT_DATA[k] in group k/4, and starts and ends on a core tree flop.
# The scan-out muxes select on SCAN_EN, so in capture the data ports belong to host_in and host_out again.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$scan_enable} {
    set in_clock scan_clk[expr {$chain / 4}]_core
    set out_clock $in_clock
  } else {
    set in_clock scan_clk${host_in_group}_host
    set out_clock scan_clk${host_out_group}_host
  }
  dict lappend inputs $in_clock "HOST_IN_DATA\[$chain\]"
  dict lappend outputs $out_clock "HOST_OUT_DATA\[$chain\]"
}

dict for {clock names} $inputs {
  set_input_delay -clock $clock -max 8.0 [get_ports $names]
  set_input_delay -clock $clock -min 2.0 [get_ports $names]
}
dict for {clock names} $outputs {
  set_output_delay -clock $clock -max 8.0 [get_ports $names]
  set_output_delay -clock $clock -min 0.0 [get_ports $names]
}

# SCAN INPUTS
# A host data pad feeds both its host-in pad register and, once the chains are stitched, the scan input of the
# head of chain k (group k/4). Only one of them loads it in each mode. The unloaded path gets a second period
# where the quarters leave too little room: shifting, the pad registers (one quarter after the chain group that
# launches the data) load their scan input; in capture, the chain heads one quarter after the host-in group
# load their data pin. That the unloaded pin is unused rests on every scan flop's scan enable being SCAN_EN
# through buffers only, which scripts/checks/scan_enable.tcl proves on the layout (make check-scan-enable).
proc chain_inputs {group} {
  set first [expr {4 * $group}]
  return [get_ports [list "HOST_IN_DATA\[$first\]" "HOST_IN_DATA\[[expr {$first + 1}]\]" \
    "HOST_IN_DATA\[[expr {$first + 2}]\]" "HOST_IN_DATA\[[expr {$first + 3}]\]"]]
}
set shift_tight_inputs [chain_inputs [expr {($host_in_group + 3) % 4}]]
set capture_tight_inputs [chain_inputs [expr {($host_in_group + 1) % 4}]]
set scan_pins [get_pins -quiet */SCD]
set chain_heads {}
if {!$scan_enable && [llength $scan_pins]} {
  foreach path_end [find_timing_paths -from $capture_tight_inputs -to $scan_pins -group_path_count 16 \
      -endpoint_path_count 1] {
    lappend chain_heads [$path_end pin]
  }
}
if {$scan_enable} {
  # Shifting, the host-in pad registers load their scan input, so their data pins are not used.
  set_multicycle_path -setup 2 -from $shift_tight_inputs -to [get_clocks scan_clk${host_in_group}_host]
  set_multicycle_path -hold 1 -from $shift_tight_inputs -to [get_clocks scan_clk${host_in_group}_host]
} elseif {[llength $chain_heads]} {
  # In capture the chain heads load their data pin, so their scan inputs are not used.
  set_multicycle_path -setup 2 -from $capture_tight_inputs -to $chain_heads
  set_multicycle_path -hold 1 -from $capture_tight_inputs -to $chain_heads
}

# RESET
# RST_N resets every register directly in the test modes, in all four quarters, so it is bound to one test clock
# period with no hold check, and the tester moves it only while the clock is stopped.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]
