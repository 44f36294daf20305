#!/bin/sh
set -u
if [ $# -ne 3 ]; then
  echo "usage: sim_shift.sh NETLIST DATABASE WORK" >&2
  exit 2
fi
netlist=$1
db=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
passed=0
failed=0

# CHAIN ORDER
# Every flop and lockup latch in chain order, from the database that the
# netlist was written from
rm -f "$work/chains.svh" "$work/chains.txt"
LUPINE_ROOT=$root CHAIN_DB=$db CHAIN_INCLUDE=$work/chains.svh CHAIN_LIST=$work/chains.txt \
  openroad -exit -no_init -threads 2 "$root/tests/scan/chain_order.tcl" > "$work/chain_order.log" 2>&1
if [ ! -s "$work/chains.svh" ]; then
  echo "FAIL no chain order from $db:"
  tail -n 5 "$work/chain_order.log"
  echo "sim-shift FAIL no chain order"
  exit 1
fi
echo "$(tail -n 1 "$work/chain_order.log") in $(basename "$db")"

# simulate NAME NETLIST: the run's verdict line, or nothing if it did not run
simulate() {
  mkdir -p "$work/$1"
  cp "$work/chains.svh" "$work/$1/"
  "$root/scripts/scan/netlist_sim.sh" "$root/tests/scan/shift_tb.sv" "$2" "$work/$1" > "$work/$1.log" 2>&1
  grep -m1 '^SHIFT \(PASS\|FAIL\)' "$work/$1.log"
}

verdict=$(simulate clean "$netlist")
case "$verdict" in
  "SHIFT PASS"*)
    echo "PASS $verdict on $(basename "$netlist")"
    passed=$((passed + 1))
    ;;
  *)
    echo "FAIL shift on $(basename "$netlist"): ${verdict:-the simulation did not run}"
    grep '^  \|^chain' "$work/clean.log" | grep -v ' 0 wrong flop states, 0 wrong latch states, 0 wrong outputs' | head -n 20
    failed=$((failed + 1))
    ;;
esac

# FAULTS
# Each is one edit of the netlist, and the shift must fail on it for the
# reason given: a flop in the middle of chain 5 that takes its own output, and
# the first lockup latch of chain 8 held open.
middle=$(awk '$1 == 5 && $3 == "flop" { last = $2 } END { print int(last / 2) }' "$work/chains.txt")
link=$(awk -v position="$middle" '$1 == 5 && $2 == position && $3 == "flop" { print $4 }' "$work/chains.txt")
latch=$(awk '$1 == 8 && $3 == "latch" { print $4; exit }' "$work/chains.txt")
for case in "broken|$link|SCD|=Q|chain 5 flop $middle holds" \
            "open_latch|$latch|GATE_N|1'b0|was never seen holding"; do
  IFS='|' read -r fault instance pin net expected <<EOF
$case
EOF
  if ! tclsh "$root/tests/scan/edit_netlist.tcl" "$netlist" "$work/$fault.v" "$instance" "$pin" "$net" > "$work/$fault.edit.log" 2>&1; then
    echo "FAIL $fault: the fault could not be planted ($(cat "$work/$fault.edit.log"))"
    failed=$((failed + 1))
    continue
  fi
  verdict=$(simulate "$fault" "$work/$fault.v")
  case "$verdict" in
    "SHIFT FAIL"*)
      if grep -q "$expected" "$work/$fault.log"; then
        echo "PASS $fault rejected ($(cat "$work/$fault.edit.log")): $(grep -m1 "$expected" "$work/$fault.log" | sed 's/^ *//')"
        passed=$((passed + 1))
      else
        echo "FAIL $fault rejected for another reason: $(grep -m1 '^  ' "$work/$fault.log")"
        failed=$((failed + 1))
      fi
      ;;
    "SHIFT PASS"*)
      echo "FAIL $fault: the shift passed ($(cat "$work/$fault.edit.log"))"
      failed=$((failed + 1))
      ;;
    *)
      echo "FAIL $fault: the simulation did not run"
      tail -n 5 "$work/$fault.log"
      failed=$((failed + 1))
      ;;
  esac
done

if [ "$failed" -eq 0 ]; then
  echo "sim-shift PASS $(sed -n 's/^SHIFT PASS //p' "$work/clean.log"), $((passed - 1)) faults caught"
else
  echo "sim-shift FAIL $failed of $((passed + failed)): $(grep -m1 '^SHIFT \(PASS\|FAIL\)' "$work/clean.log")"
fi
[ "$failed" -eq 0 ]
