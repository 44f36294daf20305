# Probe of run signoff-12: a sg13g2_buf_4 after each of the two weak drivers on
# the worst setup path, at the driver's own location, with the sign-off's
# extracted parasitics for every other net and the placement estimate for the
# changed ones. Run at commit 0abf511 from the run's checkout, with make's
# environment (a one-line makefile target that calls openroad on this file).
source flow/common.tcl
load_stage $db_dir/6_1_eco.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow [glob build/signoff/lupine/parasitics/slow*.spef]
read_spef -corner fast [glob build/signoff/lupine/parasitics/fast*.spef]
source flow/queries.tcl
set block [ord::get_db_block]
source flow/eco_targeted.tcl
source flow/eco_clock.tcl
puts "before: worst setup [worst_slack -max -corner slow]"

set count 0
foreach name {{u_core/g_port\[3\].u_tx_fifo/_347_} {u_core/g_port\[3\].u_tx_fifo/_359_}} {
  set inst [get_cells $name]
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  incr count
  set buffer [insert_buffer -load_pins $loads -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] \
    -location $location -buffer_name probe_buffer_$count -net_name probe_net_$count]
  eco_estimate_inst [sta::sta_to_db_inst $buffer]
  eco_estimate_inst [sta::sta_to_db_inst $inst]
  puts "after a buf_4 at [get_full_name $inst]: worst setup [worst_slack -max -corner slow]"
}
