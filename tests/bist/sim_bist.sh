#!/bin/sh
set -u
if [ $# -ne 2 ]; then
  echo "usage: sim_bist.sh NETLIST WORK" >&2
  exit 2
fi
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
macro_master=RM_IHPSG13_1P_512x32_c2_bm_bist
mkdir -p "$work"
passed=0
failed=0

# MACROS
# A probe on the BIST port of every macro instance in the netlist, and a
# function that reads each macro's array in the kit's behavioural model
sed -n "s/^ *$macro_master \\\\\\([^ ]*\\) .*/\\1/p" "$netlist" > "$work/macros.txt"
macros=$(grep -c . "$work/macros.txt")
if [ "$macros" -ne 12 ]; then
  echo "FAIL $macros instances of $macro_master in $(basename "$netlist"), expected 12"
  echo "sim-bist FAIL $macros macros"
  exit 1
fi
awk -v count="$macros" '
  { name[NR - 1] = $0 }
  END {
    printf "localparam int MACROS = %d;\n", count
    printf "localparam string MACRO_NAME [MACROS] = %s", "'"'"'{"
    for (i = 0; i < count; i++) printf "%s\"%s\"", (i ? ", " : ""), name[i]
    printf "};\n"
    print "wire macro_clk [MACROS];"
    print "wire macro_enable [MACROS];"
    print "wire macro_select [MACROS];"
    print "wire macro_write [MACROS];"
    print "wire macro_read [MACROS];"
    print "wire [8:0] macro_address [MACROS];"
    for (i = 0; i < count; i++) {
      printf "assign macro_clk[%d] = dut.\\%s .A_BIST_CLK;\n", i, name[i]
      printf "assign macro_enable[%d] = dut.\\%s .A_BIST_EN;\n", i, name[i]
      printf "assign macro_select[%d] = dut.\\%s .A_BIST_MEN;\n", i, name[i]
      printf "assign macro_write[%d] = dut.\\%s .A_BIST_WEN;\n", i, name[i]
      printf "assign macro_read[%d] = dut.\\%s .A_BIST_REN;\n", i, name[i]
      printf "assign macro_address[%d] = dut.\\%s .A_BIST_ADDR;\n", i, name[i]
    }
    print "function automatic logic [31:0] macro_word(int macro, int word);"
    print "  case (macro)"
    for (i = 0; i < count; i++) {
      printf "    %d: return dut.\\%s .i_SRAM_1P_behavioral_bm_bist.memory[word];\n", i, name[i]
    }
    print "    default: return 32'"'"'hx;"
    print "  endcase"
    print "endfunction"
  }' "$work/macros.txt" > "$work/macros.svh"

# simulate NAME NETLIST: the run's verdict line, or nothing if it did not run
simulate() {
  mkdir -p "$work/$1"
  cp "$work/macros.svh" "$work/$1/"
  "$root/scripts/scan/netlist_sim.sh" "$root/tests/bist/bist_tb.sv" "$2" "$work/$1" > "$work/$1.log" 2>&1
  grep -m1 '^BIST \(PASS\|FAIL\)' "$work/$1.log"
}

verdict=$(simulate clean "$netlist")
case "$verdict" in
  "BIST PASS"*)
    echo "PASS $verdict on $(basename "$netlist")"
    passed=$((passed + 1))
    ;;
  *)
    echo "FAIL BIST on $(basename "$netlist"): ${verdict:-the simulation did not run}"
    grep '^  \|BIST_DONE' "$work/clean.log" | head -n 10
    failed=$((failed + 1))
    ;;
esac

# FAULT
# Bit 5 of one memory's BIST write data tied low must raise BIST_FAIL.
macro=$(grep -m1 'g_port\[2\]\.u_sample_buf' "$work/macros.txt")
if ! tclsh "$root/tests/scan/edit_netlist.tcl" "$netlist" "$work/sram_bit.v" "$macro" "A_BIST_DIN[5]" "1'b0" \
    > "$work/sram_bit.edit.log" 2>&1; then
  echo "FAIL sram_bit: the fault could not be planted ($(cat "$work/sram_bit.edit.log"))"
  failed=$((failed + 1))
else
  verdict=$(simulate sram_bit "$work/sram_bit.v")
  case "$verdict" in
    "BIST FAIL BIST_FAIL was high"*)
      echo "PASS sram_bit rejected ($(cat "$work/sram_bit.edit.log")): $verdict"
      passed=$((passed + 1))
      ;;
    "BIST PASS"*)
      echo "FAIL sram_bit: BIST passed with a stuck memory input"
      failed=$((failed + 1))
      ;;
    *)
      echo "FAIL sram_bit: ${verdict:-the simulation did not run}"
      tail -n 5 "$work/sram_bit.log"
      failed=$((failed + 1))
      ;;
  esac
fi

if [ "$failed" -eq 0 ]; then
  echo "sim-bist PASS $(sed -n 's/^BIST PASS //p' "$work/clean.log"), $((passed - 1)) fault caught"
else
  echo "sim-bist FAIL $failed of $((passed + failed)): $(grep -m1 '^BIST \(PASS\|FAIL\)' "$work/clean.log")"
fi
[ "$failed" -eq 0 ]
