#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

synth_db=${SYNTH_DB:-build/flow/results/ihp-sg13g2/lupine/base/1_synth.odb}
start_db=${START_DB:-build/flow/db/2_1_floorplan.odb}
layout_db=${LAYOUT_DB:-build/flow/db/3_2_detail_place.odb}
work=build/checks/tests
mkdir -p "$work"
passed=0
failed=0
openroad_run() {
  openroad -exit -no_init -threads "${CHECK_THREADS:-2}" "$@"
}

# expect NAME VERDICT TEXT LOG: the check's verdict line says VERDICT and contains TEXT
expect() {
  local name=$1 verdict=$2 text=$3 log=$4 status=$5
  local line
  line=$(grep -E '^[a-z0-9_]+ (PASS|FAIL) ' "$log" | tail -1)
  local exit_ok=0
  if [ "$verdict" = PASS ]; then
    [ "$status" -eq 0 ] && exit_ok=1
  else
    [ "$status" -ne 0 ] && exit_ok=1
  fi
  if [ "$exit_ok" -eq 1 ] && [[ $line == *" $verdict "* && $line == *"$text"* ]]; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $verdict with '$text', exit $status: ${line:-no verdict line}"
    failed=$((failed + 1))
  fi
}

plant() {
  local source_db=$1 script=$2 fault=$3
  FAULT=$fault FAULT_DB="$work/$fault.odb" openroad_run -db "$source_db" "$script" > "$work/$fault.plant.log" 2>&1
  [ -f "$work/$fault.odb" ] || echo "could not plant $fault, see $work/$fault.plant.log"
}

for file in "$synth_db" "$start_db" "$layout_db"; do
  if [ ! -f "$file" ]; then
    echo "FAIL no database $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -f "$work"/*.odb

# HOLD-BUFFER SHARE
openroad_run -db "$synth_db" scripts/checks/hold_share.tcl > "$work/hold_clean.log" 2>&1
expect "hold share, synthesized netlist" PASS "of standard-cell area" "$work/hold_clean.log" $?
clean_share=$(grep -o '^hold_share PASS [0-9.]*%' "$work/hold_clean.log" | cut -d' ' -f3)

plant "$synth_db" tests/cases/area_faults.tcl hold_padded
openroad_run -db "$work/hold_padded.odb" scripts/checks/hold_share.tcl > "$work/hold_padded.log" 2>&1
expect "hold share, 40,000 um2 of buffers added to a hold buffer" FAIL "limit 8%" "$work/hold_padded.log" $?

plant "$synth_db" tests/cases/area_faults.tcl hold_spacers
openroad_run -db "$work/hold_spacers.odb" scripts/checks/hold_share.tcl > "$work/hold_spacers.log" 2>&1
expect "hold share, decap and fill added to a hold buffer, unchanged" PASS "PASS ${clean_share:-none} " "$work/hold_spacers.log" $?

# UTILIZATION
START_DB=$start_db openroad_run -db "$layout_db" scripts/checks/utilization.tcl > "$work/utilization_clean.log" 2>&1
expect "utilization" PASS "expected" "$work/utilization_clean.log" $?

plant "$start_db" tests/cases/area_faults.tcl start_full
START_DB=$work/start_full.odb openroad_run -db "$layout_db" scripts/checks/utilization.tcl > "$work/utilization_full.log" 2>&1
expect "utilization, 300,000 um2 more at the start, core not grown" FAIL "um (expected " "$work/utilization_full.log" $?

# SIGN-OFF POWER SOURCES
openroad_run -db "$layout_db" scripts/checks/supply_sources.tcl > "$work/supply_sources.txt" 2>&1
python3 scripts/checks/power_sources.py signoff/lupine.toml "$work/supply_sources.txt" > "$work/sources_clean.log" 2>&1
expect "power sources" PASS "terminal pins" "$work/sources_clean.log" $?

python3 tests/cases/power_sources_moved.py signoff/lupine.toml "$work/sources_moved.toml"
python3 scripts/checks/power_sources.py "$work/sources_moved.toml" "$work/supply_sources.txt" > "$work/sources_moved.log" 2>&1
expect "power sources, one VDD point moved 6 um" FAIL "differ from the database on VDD" "$work/sources_moved.log" $?

# STATIC IR DROP
plant "$layout_db" tests/cases/ir_fault.tcl ir_fault
mkdir -p "$work/ir_fault"
IR_LOAD=shift IR_OUT=$work/ir_fault openroad_run -db "$work/ir_fault.odb" scripts/checks/ir_drop.tcl > "$work/ir_fault.log" 2>&1
expect "shift IR drop, VDD straps on TopMetal2 taken out" FAIL "limit 2.0% per rail" "$work/ir_fault.log" $?

plant "$layout_db" tests/cases/ir_fault.tcl ir_fault_narrow
mkdir -p "$work/ir_fault_narrow"
IR_LOAD=shift IR_OUT=$work/ir_fault_narrow openroad_run -db "$work/ir_fault_narrow.odb" scripts/checks/ir_drop.tcl > "$work/ir_fault_narrow.log" 2>&1
expect "shift IR drop, VDD straps on TopMetal2 taken out and on TopMetal1 narrowed to an eighth" FAIL "limit 2.0% per rail" "$work/ir_fault_narrow.log" $?

plant "$layout_db" tests/cases/ir_fault.tcl ir_fault_top
mkdir -p "$work/ir_fault_top"
IR_LOAD=shift IR_OUT=$work/ir_fault_top openroad_run -db "$work/ir_fault_top.odb" scripts/checks/ir_drop.tcl > "$work/ir_fault_top.log" 2>&1
expect "shift IR drop, VDD straps on both top metals taken out (grid cut from its rails)" FAIL "stopped on VDD" "$work/ir_fault_top.log" $?

# TOPMETAL2 SPACING
while read -r verdict gds; do
  "${PYTHON_EXE:-python3}" scripts/checks/tm2_spacing.py "$gds" > "${gds%.gds}.log" 2>&1
  status=$?
  expect "TopMetal2 spacing, $(basename "$gds" .gds)" "$verdict" "violations" "${gds%.gds}.log" $status
done < <("${PYTHON_EXE:-python3}" tests/cases/tm2_spacing_cases.py "$work/tm2")

# ANTENNAS ON THE GDS
while read -r verdict gds; do
  name=$(basename "$gds" .gds)
  scripts/checks/antenna_gds.sh "$gds" "antenna_$name" "$work/antenna/$name" > "${gds%.gds}.log" 2>&1
  status=$?
  expect "antenna ratios on the GDS, $name" "$verdict" "metal ratio of 220" "${gds%.gds}.log" $status
done < <("${PYTHON_EXE:-python3}" tests/cases/antenna_cases.py "$work/antenna")

# SCAN ENABLE (the proof behind the test constraints' multicycle paths)
openroad_run -db "$layout_db" scripts/checks/scan_enable.tcl > "$work/scan_enable_clean.log" 2>&1
expect "scan enable, every scan flop on SCAN_EN" PASS "through buffers only" "$work/scan_enable_clean.log" $?
plant "$layout_db" tests/cases/scan_enable_fault.tcl scan_enable_fault
openroad_run -db "$work/scan_enable_fault.odb" scripts/checks/scan_enable.tcl > "$work/scan_enable_fault.log" 2>&1
expect "scan enable, one SCE pin moved to the flop's output" FAIL "1 of" "$work/scan_enable_fault.log" $?
plant "$layout_db" tests/cases/scan_enable_gate_fault.tcl scan_enable_gate_fault
openroad_run -db "$work/scan_enable_gate_fault.odb" scripts/checks/scan_enable.tcl > "$work/scan_enable_gate_fault.log" 2>&1
expect "scan enable, one data clock gate's SCE tied low" FAIL "1 of" "$work/scan_enable_gate_fault.log" $?

# RESET REPORT
RESET_DB=$layout_db RESET_MODE=shift RESET_CORNER=slow RESET_REPORT=$work/reset_clean.txt \
  openroad_run scripts/reset_report.tcl > "$work/reset_clean.log" 2>&1
expect "reset report, shift at slow" PASS "deepest" "$work/reset_clean.log" $?
plant "$layout_db" tests/cases/reset_chain_fault.tcl reset_chain
RESET_DB=$work/reset_chain.odb RESET_MODE=shift RESET_CORNER=slow RESET_REPORT=$work/reset_chain.txt \
  openroad_run scripts/reset_report.tcl > "$work/reset_chain.log" 2>&1
expect "reset report, six leaf buffers of one tree chained" FAIL "of 5, worst" "$work/reset_chain.log" $?

# HOLD-FIXING CELLS
# The lists that the hold repairs of the build wrote, on the final database
hold_lists="${HOLD_LISTS:-build/flow/reports/hold_cells_cts_repair.txt build/flow/reports/hold_cells_global_route.txt build/flow/reports/hold_cells_eco.txt}"
if [ -n "${ROUTED_DB:-}" ] && [ -f "$ROUTED_DB" ]; then
  HOLD_LISTS=$hold_lists openroad_run -db "$ROUTED_DB" scripts/checks/hold_fix_share.tcl > "$work/hold_fix_clean.log" 2>&1
  expect "hold-fixing cells, final database" PASS "hold-fixing cells" "$work/hold_fix_clean.log" $?
  FAULT_LIST=$work/hold_cells_planted.txt FAULT_DB=$work/hold_fix_planted.odb \
    openroad_run -db "$ROUTED_DB" tests/cases/hold_fix_faults.tcl > "$work/hold_fix_planted.plant.log" 2>&1
  HOLD_LISTS="$hold_lists $work/hold_cells_planted.txt" openroad_run -db "$work/hold_fix_planted.odb" \
    scripts/checks/hold_fix_share.tcl > "$work/hold_fix_planted.log" 2>&1
  expect "hold-fixing cells, a planted repair of delay cells at a tenth of the cell area" FAIL "limit 8%" "$work/hold_fix_planted.log" $?
  HOLD_LISTS="$hold_lists $work/hold_cells_none.txt" openroad_run -db "$ROUTED_DB" \
    scripts/checks/hold_fix_share.tcl > "$work/hold_fix_missing.log" 2>&1
  expect "hold-fixing cells, one repair's list missing" FAIL "no list" "$work/hold_fix_missing.log" $?
  HOLD_LISTS="$hold_lists $work/hold_cells_planted.txt" openroad_run -db "$ROUTED_DB" \
    scripts/checks/hold_fix_share.tcl > "$work/hold_fix_absent.log" 2>&1
  expect "hold-fixing cells, a list naming cells that the database does not hold" FAIL "not in the database" "$work/hold_fix_absent.log" $?
  rm -f "$work/hold_fix_planted.odb"
else
  echo "FAIL hold-fixing cells: no routed database (ROUTED_DB='${ROUTED_DB:-}')"
  failed=$((failed + 1))
fi

# SIGNAL LAYERS
# Only on a routed database: the placed one has no signal wires.
if [ -n "${ROUTED_DB:-}" ] && [ -f "$ROUTED_DB" ]; then
  SIGNAL_LAYERS_DB=$ROUTED_DB openroad -python -exit scripts/checks/signal_layers.py > "$work/layers_clean.log" 2>&1
  expect "signal layers, routed database" PASS "outside the bond pads" "$work/layers_clean.log" $?
  FAULT_IN=$ROUTED_DB FAULT_OUT=$work/layers_fault.odb openroad -python -exit tests/signal_layers/make_fault.py \
    > "$work/layers_fault.plant.log" 2>&1
  SIGNAL_LAYERS_DB=$work/layers_fault.odb openroad -python -exit scripts/checks/signal_layers.py > "$work/layers_fault.log" 2>&1
  expect "signal layers, a TopMetal1 wire and a TopMetal2 port off the pads" FAIL "2 shapes above Metal5" "$work/layers_fault.log" $?
  rm -f "$work/layers_fault.odb"
else
  echo "FAIL signal layers: no routed database (ROUTED_DB='${ROUTED_DB:-}')"
  failed=$((failed + 1))
fi

# RUN RECORD TABLES
# One sign-off report against itself, against a copy without the power
# figure, and a report broken on both sides or cut off
signoff_out=${SIGNOFF_OUT:-build/signoff/lupine}
if [ -f "$signoff_out/report.json" ]; then
  python3 scripts/record/compare.py "$signoff_out" "$signoff_out" > "$work/record_clean.rst" 2> "$work/record_clean.log"
  expect "record tables, one sign-off report on both sides" PASS "0 missing" "$work/record_clean.log" $?
  python3 tests/cases/report_cut.py "$signoff_out/report.json" "$work/report_cut" power_mw
  python3 scripts/record/compare.py "$signoff_out" "$work/report_cut" > "$work/record_one.rst" 2> "$work/record_one.log"
  expect "record tables, power figure missing in the later run" PASS "1 missing" "$work/record_one.log" $?
  python3 scripts/record/compare.py "$work/report_cut" "$work/report_cut" > /dev/null 2> "$work/record_both.log"
  expect "record tables, power figure missing in both runs" FAIL "1 figure in neither run" "$work/record_both.log" $?
  python3 tests/cases/report_cut.py "$signoff_out/report.json" "$work/report_truncated" truncated
  python3 scripts/record/compare.py "$signoff_out" "$work/report_truncated" > /dev/null 2> "$work/record_truncated.log"
  expect "record tables, a report cut off halfway" FAIL "report_truncated/report.json: not JSON" "$work/record_truncated.log" $?
else
  echo "FAIL record tables: no sign-off report $signoff_out/report.json"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
