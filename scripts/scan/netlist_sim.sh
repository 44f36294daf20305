#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: netlist_sim.sh TESTBENCH NETLIST WORK [PLUSARG...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
testbench=$(realpath "$1")
netlist=$(realpath "$2")
work=$3
shift 3
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
top=$(basename "$testbench" .sv)
mkdir -p "$work"

# CELL MODELS
# Yosys turns each Liberty function, flop and latch into a Verilog model. The
# clock gates and the bond pad come from the hand-written cell_models.v.
yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func -ignore_miss_dir $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func -ignore_miss_dir $lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $work/liberty_cells.v"

# Pad-ring fillers and corners have no pins and no Liberty view.
defined=$(cat "$work/liberty_cells.v" "$root/tests/scan/cell_models.v" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p')
sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$netlist" | sort -u | while read -r master; do
  if ! grep -qx "$master" <<< "$defined"; then
    echo "module $master (); endmodule"
  fi
done > "$work/empty_cells.v"

# BUILD
# A testbench include generated for this netlist, if any, sits in the work
# folder.
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" -I"$work" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -O1 --output-split 20000 \
  --build-jobs "${NUM_CORES:-4}" --Mdir "$work/obj" -o "$top" \
  "$work/liberty_cells.v" "$root/tests/scan/cell_models.v" "$work/empty_cells.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$netlist" "$testbench" > "$work/build.log" 2>&1 || {
  tail -n 30 "$work/build.log"
  echo "FAIL the netlist simulation did not build"
  exit 1
}

# RUN
"$work/obj/$top" "$@" 2>&1 | tee "$work/run.log"
grep -q "^[A-Z]* PASS" "$work/run.log"
