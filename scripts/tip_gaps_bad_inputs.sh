#!/bin/sh
# scripts/tip_gaps.py shown failing on bad inputs of its own: a GDS with one
# gap under each judged rule (tests/cases/tip_gaps_bad.py), and a missing GDS
cd "$(dirname "$0")/.." || exit 1
python="${PYTHON_EXE:-python3}"
bad="${TIP_GAPS_BAD:-build/tip_gaps/bad}"
mkdir -p "$bad" || exit 1
status=0

# expect NAME MESSAGE COMMAND...: the command must fail, and for the reason
# that its bad input was made for, which MESSAGE names
expect() {
  name=$1
  message=$2
  shift 2
  log="$bad/$name.log"
  if "$@" >"$log" 2>&1; then
    echo "$name: passed a bad input ($log)"
    status=1
  elif grep -qF -- "$message" "$log"; then
    echo "$name: failed as it must: $message"
  else
    echo "$name: failed without '$message' ($log)"
    status=1
  fi
}

"$python" tests/cases/tip_gaps_bad.py "$bad/tip_gaps_bad.gds" || exit 1
expect tip_gaps_bad_gds "judged rules broken: 9 (M1.S.3, M2.S.2, M2.S.3, M2.S.4, M2.S.5, M3.S.2, M3.S.3, M3.S.4, M3.S.5)" \
  "$python" scripts/tip_gaps.py --gds "$bad/tip_gaps_bad.gds" --out "$bad/tip_gaps"
expect tip_gaps_missing_gds "cannot run: no GDS $bad/missing.gds" \
  "$python" scripts/tip_gaps.py --gds "$bad/missing.gds" --out "$bad/tip_gaps_missing"
exit $status
