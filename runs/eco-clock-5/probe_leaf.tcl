# Probe of run eco-clock-5: port 4's transmit leaf on signoff-7's filled layout
# with its extracted parasitics, before and after the trim's changes (a delay
# cell in front, the leaf sized to sg13g2_buf_2, then back to buf_4). Prints,
# at each step, report_net of the leaf's net (pin and wire capacitance),
# report_parasitic_annotation, the slew at the three register clock pins and
# what the ECO's eco_net_slew reads.
# Run with LUPINE_REPO at a checkout of 4014b75 (the ECO's measure as it was)
# or of a later commit, PROBE_DB the filled database (5_3_fill.odb) and
# PROBE_SPEF_DIR the folder of its lupine_chip_{slow,fast}.spef, and the
# environment of a flow stage (libraries, LUPINE_SDC, LUPINE_FLOW_DIR):
#   openroad -exit -no_init -threads 8 probe_leaf.tcl
source $::env(LUPINE_REPO)/flow/common.tcl
source $::env(LUPINE_REPO)/flow/reports.tcl
source $::env(LUPINE_REPO)/flow/queries.tcl
load_stage $::env(PROBE_DB)
set block [ord::get_db_block]
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PROBE_SPEF_DIR)/lupine_chip_$corner.spef
}
source $::env(LUPINE_REPO)/flow/eco_clock.tcl
set leaves [eco_branch_leaves]
set leaf [dict get $leaves "tx 4" leaf]
set net [[$leaf findITerm X] getNet]
proc show {label} {
  global leaf net
  sta::find_timing
  puts "=== $label: leaf [$leaf getName] [[$leaf getMaster] getName], net [$net getName]"
  report_net -corner slow -digits 4 [$net getName]
  report_parasitic_annotation -report_unannotated
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts [format "  load %s slew_max %.4f" [[$iterm getInst] getName] [get_property [eco_iterm_pin $iterm] slew_max]]
    }
  }
  puts [format "  eco_net_slew %.4f" [eco_net_slew $net]]
}
unset_timing_derate
show "as read"
set input [$leaf findITerm A]
set cell [sta::sta_to_db_inst [insert_buffer -load_pins [eco_iterm_pin $input] \
  -buffer_cell [lindex [get_lib_cells */sg13g2_buf_1] 0] -location [pin_point $input] \
  -buffer_name probe_eco_trim -net_name probe_eco_trim]]
show "after insert_buffer in front"
eco_estimate_inst $cell
show "after estimating the delay cell's nets"
eco_swap $leaf sg13g2_buf_2
show "after swapping the leaf to buf_2"
eco_estimate_inst $cell
show "after estimating the delay cell's nets again"
eco_swap $leaf sg13g2_buf_4
show "after swapping back to buf_4"
