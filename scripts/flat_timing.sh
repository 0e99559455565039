#!/usr/bin/env bash
# ======================================================================
# flat_timing.sh
# Flat timing of every top mode at SS and FF
# ======================================================================

# Usage: scripts/flat_timing.sh TOP_SIGNOFF_DIR SLICE_SIGNOFF_DIR [OUT_DIR]
# FLAT_MODES, FLAT_CORNERS and FLAT_SDC_DIR narrow or redirect a run, and
# FLAT_THREADS sets the timer's threads (4 at most).
#
# The run ends with exit status 1 on a negative slack, a pin over its slew
# limit, an input that did not load and a session without a result. Seen
# to fail on the bad inputs under tests/cases/hierarchy (see its README).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 TOP_SIGNOFF_DIR SLICE_SIGNOFF_DIR [OUT_DIR]" >&2
  exit 2
fi
top_dir=$1
slice_dir=$2
out_dir=${3:-build/flat_timing}
modes=${FLAT_MODES:-func scan_shift scan_capture mbist tap}
corners=${FLAT_CORNERS:-SS FF}
sdc_dir=${FLAT_SDC_DIR:-constraints/cfm_top}
threads=${FLAT_THREADS:-4}

for dir in "$top_dir" "$slice_dir"; do
  if [ ! -d "$dir" ]; then
    echo "flat_timing: $dir is not a folder" >&2
    exit 2
  fi
done
if [ "$threads" -gt 4 ]; then
  threads=4
fi
mkdir -p "$out_dir"

# ----------------------------------------------------------------------
# One sta session for each corner and mode
# ----------------------------------------------------------------------

status=0
for corner in $corners; do
  for mode in $modes; do
    label=${mode}_$corner
    rm -f "$out_dir/$label.result"
    echo "flat_timing: $mode at $corner, log $out_dir/$label.log"
    FLAT_TOP=$top_dir FLAT_SLICE=$slice_dir FLAT_MODE=$mode FLAT_CORNER=$corner \
      FLAT_OUT=$out_dir FLAT_SDC=$sdc_dir/$mode.sdc \
      sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$out_dir/$label.log" 2>&1
    code=$?
    grep '^flat_timing:' "$out_dir/$label.log"
    if [ $code -ne 0 ]; then
      status=1
    fi
  done
done

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

# Each result is a Tcl list: mode corner status setup_wns setup_tns
# hold_wns hold_tns setup_failing hold_failing unannotated slew_violators
# problems, or mode corner error message.
summary=$out_dir/summary.txt
{
  printf '%-13s %-6s %10s %12s %10s %12s %8s %8s %12s %10s %6s\n' \
    Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Setup" "Hold" "Unannotated" "Slew" Result
  printf '%-13s %-6s %10s %12s %10s %12s %8s %8s %12s %10s %6s\n' \
    "" "" "(ps)" "(ps)" "(ps)" "(ps)" "failing" "failing" "drivers" "violators" ""
} > "$summary"
number='-?[0-9]+(\.[0-9]+)?'
pattern="^([a-z_]+) ([A-Z]+) (pass|fail) ($number) ($number) ($number) ($number) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+) "
for corner in $corners; do
  for mode in $modes; do
    label=${mode}_$corner
    file=$out_dir/$label.result
    if [ ! -s "$file" ]; then
      printf '%-13s %-6s %s\n' "$mode" "$corner" "no result (see $out_dir/$label.log)" >> "$summary"
      status=1
      continue
    fi
    line=$(head -1 "$file")
    if [[ "$line " =~ $pattern ]]; then
      printf '%-13s %-6s %10s %12s %10s %12s %8s %8s %12s %10s %6s\n' \
        "$mode" "$corner" "${BASH_REMATCH[4]}" "${BASH_REMATCH[6]}" "${BASH_REMATCH[8]}" "${BASH_REMATCH[10]}" \
        "${BASH_REMATCH[12]}" "${BASH_REMATCH[13]}" "${BASH_REMATCH[14]}" "${BASH_REMATCH[15]}" "${BASH_REMATCH[3]}" >> "$summary"
      if [ "${BASH_REMATCH[3]}" != pass ]; then
        status=1
      fi
    elif [[ "$line" =~ ^[a-z_]+\ [A-Z]+\ error\  ]]; then
      message=${line#* * error }
      message=${message#\{}
      printf '%-13s %-6s %s\n' "$mode" "$corner" "error: ${message%\}}" >> "$summary"
      status=1
    else
      printf '%-13s %-6s %s\n' "$mode" "$corner" "unreadable result: $line" >> "$summary"
      status=1
    fi
  done
done

echo
cat "$summary"
echo
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL (paths and causes in $out_dir/*.rpt and *.log)"
else
  echo "flat_timing: PASS"
fi
exit $status
