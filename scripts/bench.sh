#!/usr/bin/env bash
# Runs the top-level testbench on the RTL with the kit's cell, pad and memory models.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
rtl=${BENCH_RTL:-rtl}
jobs=${BENCH_JOBS:-4}
extra=${BENCH_EXTRA:-}            # more source files for the build, such as probes

# FAULT TEST
# With --fault PATCH RUN PATTERN the bench runs on a patched copy of the RTL,
# and the check passes only if that run fails with a line matching PATTERN.
if [ "${1:-}" = "--fault" ]; then
  patch_file=$2
  run=$3
  pattern=$4
  name=$(basename "$patch_file" .patch)
  copy=$out/fault_$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -p1 -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1; then
    echo "bench fault FAIL: $patch_file does not apply, see $copy/patch.log"
    exit 1
  fi
  BENCH_OUT=$copy BENCH_RTL=$copy/rtl "$0" "$run" > "$copy/check.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -qE -- "$pattern" "$copy"/run_*.log; then
    echo "bench fault PASS: $name fails the $run run with: $(grep -hE -m1 -- "$pattern" "$copy"/run_*.log)"
    exit 0
  fi
  echo "bench fault FAIL: $name did not fail the $run run with '$pattern', see $copy"
  exit 1
fi

# BUILD
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=${sources//rtl\//$rtl/}
mkdir -p "$out"
rm -rf "$out/obj"

# The kit's pad models drive their pad through inout ports, which Verilator
# refuses on the chip's input ports, so the bench uses plain buffers.
cat > "$out/pads.sv" <<'EOF'
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd;
endmodule
module sg13g2_IOPadVss;
endmodule
module sg13g2_IOPadIOVdd;
endmodule
module sg13g2_IOPadIOVss;
endmodule
EOF
if ! verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module lupine_tb -Mdir "$out/obj" -o bench \
    "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$out/pads.sv" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    $sources tb/lupine_model.sv tb/lupine_tb.sv $extra > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "BENCH FAIL: the bench did not build, see $out/build.log"
  exit 1
fi

# RUNS
# The runs of design.json, or those named on the command line (test=NAME or
# NAME, with seed=N after a comma).
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c "
import json
for args in json.load(open('design.json'))['bench']['plusargs']:
    print(','.join(a.lstrip('+') for a in args.split()))")
fi

failed=0
for run in "${runs[@]}"; do
  [[ $run == test=* ]] || run="test=$run"
  log=$out/run_${run//[=,]/_}.log
  args=()
  IFS=, read -ra parts <<< "$run"
  for part in "${parts[@]}"; do
    args+=("+$part")
  done
  timeout 600 "$out/obj/bench" "${args[@]}" +period_ns=8.333 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "run $run: pass"
  else
    echo "run $run: FAIL (status $status, see $log)"
    grep -m 3 -E 'BENCH FAIL|%Error|Assertion failed|ERROR' "$log"
    failed=$((failed + 1))
  fi
done
echo "bench: ${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
