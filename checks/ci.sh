#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

LOG_DIR=build/ci
PYTHON=${PYTHON:-python3}
export NUM_THREADS=${NUM_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$LOG_DIR"

passed=0
failed=0
flow_passed=false

# $1 step name, then the command; its output goes to the step's log
step() {
  local name=$1
  shift
  local log=$LOG_DIR/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s, $log)"
    return 0
  fi
  failed=$((failed + 1))
  echo "FAIL $name ($((SECONDS - start)) s, $log)"
  return 1
}

# a run of signoff passes only with the wanted verdict on its last line and every check passed or not applicable
signoff_verdict() {
  local config=$1 out=$2 wanted=$3
  shift 3
  local console
  console=$(mktemp)
  signoff run "$config" "$@" --out "$out" 2>&1 | tee "$console"
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$console")
  rm -f "$console"
  if [ "$status" -ne 0 ]; then
    echo "signoff exited with $status"
    return 1
  fi
  if ! grep -Eq "^SIGNOFF ($wanted)\b" <<< "$verdict"; then
    echo "verdict is not $wanted: $verdict"
    return 1
  fi
  "$PYTHON" - "$out/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
missed = {name: check["status"] for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")}
for name, status in sorted(missed.items()):
    print("check %s is %s" % (name, status))
print("%d checks run, %d not passed" % (len(report["checks"]), len(missed)))
sys.exit(1 if missed or not report["checks"] else 0)
EOF
}

# a step that needs the flow's layout fails when the flow did not finish, so that nothing older is judged
after_flow() {
  if [ "$flow_passed" != true ]; then
    echo "not run: the flow step failed, so there is no placed layout of this checkout"
    return 1
  fi
  "$@"
}

function_checks() {
  signoff_verdict signoff/aquarius_duc.toml build/signoff-ci "PARTIAL|OPEN" --only lock,design,bench,coverage,mutants
}

early_checks() {
  signoff_verdict signoff/aquarius_duc.toml build/signoff-early "PARTIAL" --early build/pnr/place.def
}

own_checks() {
  local status=0
  "$PYTHON" checks/vt_share.py build/pnr/place.def || status=1
  "$PYTHON" checks/pd_latency.py build/synth/aquarius_duc.v || status=1
  "$PYTHON" checks/pd_latency.py build/pnr/place.def || status=1
  "$PYTHON" checks/transport_spacing.py build/pnr/place.def || status=1
  return $status
}

own_check_cases() {
  local status=0
  "$PYTHON" tests/cases/vt_share/run_cases.py || status=1
  "$PYTHON" tests/cases/pd_latency/run_cases.py || status=1
  "$PYTHON" tests/cases/transport_spacing/run_cases.py || status=1
  "$PYTHON" tests/cases/abstract_compare/run_cases.py || status=1
  make --no-print-directory check-tie-selftest || status=1
  return $status
}

start=$SECONDS

step function-checks function_checks
step fold-proof make fold-proof
step flow make ci-flow && flow_passed=true
step equivalence after_flow make equivalence-ci
step early-checks after_flow early_checks
step own-checks after_flow own_checks
step own-check-cases own_check_cases
step dry-run bash tests/dry_run.sh

echo "ci: $((SECONDS - start)) s, logs in $LOG_DIR"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
