#!/bin/sh
set -u
db=${1:-build/flow/db/4_2_cts_repair.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$db" ]; then
  echo "no clock-tree database $db (make cts-repair builds it)"
  echo "0 passed, 1 failed"
  exit 1
fi

report() {
  CLOCK_DB=$1 CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_REPORT=$2 \
    openroad -exit -no_init -threads "${CHECK_THREADS:-2}" scripts/clock_report.tcl > "$2.log" 2>&1
}

if report "$db" "$work/clean.txt"; then
  echo "PASS clean database accepted"
  passed=$((passed + 1))
else
  echo "FAIL clean database rejected:"
  grep '^MISS' "$work/clean.txt"
  failed=$((failed + 1))
fi

# Faults on the tree, each planted in a copy of the database
cat > "$work/tree_fault.tcl" <<'EOF'
read_db $::env(CLOCK_FAULT_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
switch $::env(FAULT) {
  band {
    # a port 2 receive FIFO storage register in the middle of the core
    foreach inst [$block getInsts] {
      if {[string match {u_core/g_port*2*.u_rx_fifo/storage*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        break
      }
    }
  }
  lockup {
    # a lockup latch 400 um away from the flop that launches into it
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        lassign [$inst getLocation] x y
        set x [expr {$x + ($x < ([$core xMin] + [$core xMax]) / 2 ? 400000 : -400000)}]
        $inst setLocation $x $y
        break
      }
    }
  }
  slew {
    # the clock buffer in front of a register left at the smallest size
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set driver [[[$clock_pin getNet] getFirstOutput] getInst]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
        break
      }
    }
  }
}
write_db $::env(FAULT_DB)
EOF

for case in branch:"transmit branch" port:"off the mean" band:"outside the west band" \
  lockup:"from its launching flop" slew:"over 0.150 ns"; do
  fault=${case%%:*}
  expected=${case#*:}
  case $fault in
    branch|port) plant=tests/cases/clock_report_fault.tcl ;;
    *) plant=$work/tree_fault.tcl ;;
  esac
  FAULT=$fault FAULT_DB="$work/$fault.odb" CLOCK_FAULT_SOURCE="$db" \
    openroad -exit -no_init "$plant" > "$work/$fault.plant.log" 2>&1
  if [ ! -f "$work/$fault.odb" ]; then
    echo "FAIL $fault: the fault could not be planted"
    failed=$((failed + 1))
    continue
  fi
  if report "$work/$fault.odb" "$work/$fault.txt"; then
    echo "FAIL $fault: accepted"
    failed=$((failed + 1))
  elif grep -q "^MISS.*$expected" "$work/$fault.txt"; then
    echo "PASS $fault rejected: $(grep -m1 "^MISS.*$expected" "$work/$fault.txt")"
    passed=$((passed + 1))
  else
    echo "FAIL $fault: rejected for another reason"
    grep '^MISS\|Error' "$work/$fault.txt" "$work/$fault.txt.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
