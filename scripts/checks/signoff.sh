#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

read -ra make_command <<< "${MAKE:-make}"
stages=${SIGNOFF_STAGES:-synth floorplan place scan-stitch cts route finish eco gds views}
out=build/checks/signoff
mkdir -p "$out"
rm -f "$out"/*.log

# PENDING ROWS
# A key is the first word of a row; sign-off rows (with a colon) are the
# sign-off's own business, the others name a row of the table below.
pending=()
for file in signoff/pending tb/pending; do
  [ -f "$file" ] || continue
  while read -r key _; do
    case "$key" in
      ''|'#'*|*:*) ;;
      *) pending+=("$key") ;;
    esac
  done < "$file"
done

rows=()
failures=0
# record KEY RESULT FIGURE [not_run]: a check that did not run is never pending
record() {
  local key=$1 result=$2 figure=$3 not_run=${4:-}
  if [ "$result" = FAIL ] && [ -z "$not_run" ]; then
    for pattern in "${pending[@]}"; do
      # shellcheck disable=SC2053
      if [[ $key == $pattern ]]; then
        result=open
      fi
    done
  fi
  [ "$result" = FAIL ] && failures=$((failures + 1))
  rows+=("$key"$'\t'"$result"$'\t'"$figure")
  printf '=== %-22s %-5s %s\n' "$key" "$result" "$figure"
}

# Targets of the Makefile and mk/*.mk, read from make's database without running anything
targets=$("${make_command[@]}" --no-print-directory -npq .DEFAULT 2>/dev/null | sed -n 's/^\([A-Za-z0-9_.-][A-Za-z0-9_.-]*\):.*/\1/p' | sort -u)
has_target() {
  grep -qx -- "$1" <<< "$targets"
}

# BUILD
built=()
stopped=""
for stage in $stages; do
  key=build_${stage//-/_}
  if [ -n "$stopped" ]; then
    record "$key" FAIL "not run, $stopped" not_run
    continue
  fi
  if ! has_target "$stage"; then
    record "$key" FAIL "make has no target $stage" not_run
    stopped="no target $stage"
    continue
  fi
  start=$(date +%s)
  if "${make_command[@]}" --no-print-directory "$stage" > "$out/$key.log" 2>&1; then
    record "$key" pass "$(( ($(date +%s) - start) / 60 )) min"
    built+=("$stage")
  else
    record "$key" FAIL "make $stage failed, $out/$key.log"
    stopped="make $stage failed"
  fi
done
is_built() {
  [ -z "$stopped" ] || [[ " ${built[*]} " == *" $1 "* ]]
}

# SIGN-OFF
# Only a complete build is judged, so that no file from an earlier build is
# taken for this one.
signoff_out=${SIGNOFF_OUT:-build/signoff/lupine}
if [ -n "$stopped" ]; then
  record signoff FAIL "not run, $stopped" not_run
else
  "${make_command[@]}" --no-print-directory signoff-run SIGNOFF_OUT="$signoff_out" 2>&1 | tee "$out/signoff.log"
  status=${PIPESTATUS[0]}
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$out/signoff.log" | tail -1)
  if [ ! -f "$signoff_out/report.json" ] || [ -z "$verdict" ]; then
    record signoff FAIL "no verdict (exit $status), $out/signoff.log"
  else
    python3 - "$signoff_out/report.json" "$verdict" > "$out/signoff_rows.tsv" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
verdict = sys.argv[2].split()[1]
for name, check in report["checks"].items():
    status = check["status"]
    if status in ("pass", "n/a"):
        result = status
    elif verdict == "OPEN":
        result = "open"
    else:
        result = "FAIL"
    figures = ", ".join("%s %.4g" % (key, value["value"]) for key, value in list(check["figures"].items())[:2]
                        if isinstance(value.get("value"), (int, float)))
    failed = [item["name"] for item in check["items"] if item["status"] not in ("pass", "n/a")]
    text = figures
    if failed:
        text = "%d of %d items failed: %s" % (len(failed), len(check["items"]), " ".join(failed[:3]))
    print("signoff_%s\t%s\t%s" % (name, result, text[:90]))
PYTHON
    while IFS=$'\t' read -r key result figure; do
      rows+=("$key"$'\t'"$result"$'\t'"$figure")
    done < "$out/signoff_rows.tsv"
    if [ "$status" -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN)$ ]]; then
      verdict=${verdict#SIGNOFF }
      record signoff "${verdict,,}" "exit $status"
    else
      record signoff FAIL "$verdict, exit $status"
    fi
  fi
fi

# OWN CHECKS
# key, make target, the stage or run that it needs, and the word that starts its verdict line
own_check() {
  local key=$1 target=$2 needs=$3 word=$4
  if [ "$needs" != none ] && [ -n "$stopped" ]; then
    if [ "$needs" = signoff ] || ! is_built "$needs"; then
      record "$key" FAIL "not run, $stopped" not_run
      return
    fi
  fi
  if ! has_target "$target"; then
    record "$key" FAIL "make has no target $target" not_run
    return
  fi
  "${make_command[@]}" --no-print-directory "$target" > "$out/$key.log" 2>&1
  local status=$?
  local line="" figure="" result=""
  if [ -n "$word" ]; then
    line=$(grep -E "^$word (PASS|FAIL) " "$out/$key.log" | tail -1)
    if [ -z "$line" ]; then
      record "$key" FAIL "no verdict line (exit $status), $out/$key.log"
      return
    fi
    figure=${line#"$word "}
    figure=${figure#* }
  else
    figure=$(grep -v -e '^\s*$' -e '^make' "$out/$key.log" | grep -iE 'pass|fail' | tail -1 | cut -c1-90)
    [ -n "$figure" ] || figure=$(grep -v -e '^\s*$' -e '^make' "$out/$key.log" | tail -1 | cut -c1-90)
  fi
  result=pass
  if [ "$status" -ne 0 ] || [[ $line == "$word FAIL "* ]]; then
    result=FAIL
  fi
  record "$key" "$result" "$figure"
}

own_check hold_share_synth check-hold-synth synth hold_share
own_check hold_share_final check-hold-final views hold_share
own_check hold_fix_cts check-hold-fix-cts route hold_fix_share
own_check hold_fix_final check-hold-fix-final views hold_fix_share
own_check utilization check-utilization views utilization
own_check power_sources check-sources views power_sources
own_check ir_shift check-ir-shift views ir_shift
own_check ir_workload check-ir-workload signoff ir_workload
own_check tm2_spacing check-tm2 gds tm2_spacing
own_check antenna_gds check-antenna-gds gds antenna_gds
own_check signal_layers check-signal-layers views signal_layers
own_check scan_enable check-scan-enable views scan_enable
own_check clock_report clock-report views clock_report
own_check reset_report reset-report views ""
own_check check_chains check-chains views ""
own_check sim_shift sim-shift views ""
own_check sim_bist sim-bist views ""
own_check pinout check-pinout views ""
own_check latency latency none ""
own_check xcheck xcheck none ""
own_check check_tests test-checks views ""

# A pending row under which nothing failed must go
for pattern in "${pending[@]}"; do
  covered=""
  for row in "${rows[@]}"; do
    IFS=$'\t' read -r key result _ <<< "$row"
    # shellcheck disable=SC2053
    if [[ $key == $pattern && $result == open ]]; then
      covered=yes
    fi
  done
  if [ -z "$covered" ]; then
    record "pending_$pattern" FAIL "the pending row $pattern covers no failure" not_run
  fi
done

# SUMMARY
echo
printf '%-26s %-7s %s\n' check result figure
printf '%-26s %-7s %s\n' -------------------------- ------- ------------------------------------------------------------
for row in "${rows[@]}"; do
  IFS=$'\t' read -r key result figure <<< "$row"
  printf '%-26s %-7s %s\n' "$key" "$result" "$figure"
done
echo
echo "make signoff: $failures failed outside the pending lists; logs in $out"
[ "$failures" -eq 0 ]
