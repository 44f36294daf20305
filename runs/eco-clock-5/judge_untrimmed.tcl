# Probe of run eco-clock-5: the ECO's judgement of the clock trim (eco_clock_plan with
# judge set) on an untrimmed layout, signoff-7's 5_3_fill.odb with its extracted
# parasitics, where it must find misses. Paths are those of the machine that ran it.
source /work/main/flow/common.tcl
source /work/main/flow/reports.tcl
source /work/main/flow/queries.tcl
load_stage /var/cache/lupine7/flow/db/5_3_fill.odb
set block [ord::get_db_block]
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner /var/cache/lupine7/flow/eco/lupine_chip_$corner.spef }
source /work/main/flow/eco_targeted.tcl
source /work/main/flow/eco_clock.tcl
lassign [eco_clock_plan 1] judged
puts "judged items on the untrimmed layout: [dict size $judged]"
dict for {k v} $judged { puts "  $k: $v" }
