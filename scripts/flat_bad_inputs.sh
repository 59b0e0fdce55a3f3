#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
export FLAT_OUT="${FLAT_OUT:-build/flatsta}"
bad="$FLAT_OUT/bad"
sta="sta -no_init -no_splash -threads 3 -exit"
openroad="openroad -no_init -no_splash -threads 3 -exit"
status=0

$openroad scripts/flat_bad_inputs.tcl || exit 1

# expect NAME MESSAGE COMMAND...: the command must fail, and for the reason
# that its bad input was made for, which MESSAGE names
expect() {
  name=$1
  message=$2
  shift 2
  log="$bad/$name.log"
  if env FLAT_OUT="$bad" "$@" >"$log" 2>&1; then
    echo "$name: passed a bad input ($log)"
    status=1
  elif grep -q -- "$message" "$log"; then
    echo "$name: failed as it must"
    grep -v '^Warning' "$log" | grep -A6 -e ': FAIL' -e '^Error'
  else
    echo "$name: failed without '$message' ($log)"
    status=1
  fi
}

expect timing_900ps "setup WNS -" \
  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC="$bad/are_top_900ps.sdc" $sta scripts/flat_timing.tcl
expect timing_missing_spef "missing input: $bad/missing.spef" \
  FLAT_MODE=func FLAT_CORNER=slow FLAT_LANE_SPEF="$bad/missing.spef" $sta scripts/flat_timing.tcl
expect clock_source_latency "core_clk insertion" \
  FLAT_CORNER=slow FLAT_SDC="$bad/are_top_source_latency.sdc" $sta scripts/flat_clock.tcl
expect vt_slvt_lane "are_lane .* SLVT, over" \
  FLAT_LANE_ODB="$bad/are_lane_slvt.odb" $openroad scripts/flat_vt.tcl
expect utilization_wide_die "more than 1 point" \
  FLAT_TOP_ODB="$bad/are_top_wide.odb" $openroad scripts/flat_utilization.tcl
expect utilization_frozen_wide_die "not the frozen" \
  FLAT_UTILIZATION_FROZEN=1 FLAT_TOP_ODB="$bad/are_top_wide.odb" $openroad scripts/flat_utilization.tcl

exit $status
