#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

LOG_DIR=build/ci
PYTHON=${PYTHON:-python3}
export NUM_THREADS=${NUM_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$LOG_DIR"

RESULTS=$LOG_DIR/results.txt
: > "$RESULTS"

# $1 step name, then the command; its output goes to the step's log and its verdict to the results
step() {
  local name=$1
  shift
  local log=$LOG_DIR/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s, $log)" | tee -a "$RESULTS"
    return 0
  fi
  echo "FAIL $name ($((SECONDS - start)) s, $log)" | tee -a "$RESULTS"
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

build_dir() {
  if [ "$1" = aquarius_duc ]; then echo build; else echo "build/$1"; fi
}

own_checks() {
  local top=$1 build status=0
  build=$(build_dir "$top")
  "$PYTHON" checks/vt_share.py "$build/pnr/place.def" || status=1
  "$PYTHON" checks/pd_latency.py "$build/synth/$top.v" || status=1
  "$PYTHON" checks/pd_latency.py "$build/pnr/place.def" || status=1
  "$PYTHON" checks/transport_spacing.py "$build/pnr/place.def" || status=1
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

# one configuration: its function checks, then the flow through placement and what needs the placed
# layout, which is not judged when the flow did not finish, so that nothing older is judged
configuration() {
  local top=$1 build
  build=$(build_dir "$top")
  step "$top-function-checks" signoff_verdict "signoff/$top.toml" "build/signoff-ci-$top" "PARTIAL|OPEN" \
    --only lock,design,bench,coverage,mutants
  if step "$top-flow" make --no-print-directory ci-flow TOP="$top"; then
    step "$top-equivalence" make --no-print-directory equivalence-ci TOP="$top"
    step "$top-early-checks" signoff_verdict "signoff/$top.toml" "build/signoff-early-$top" "PARTIAL" \
      --early "$build/pnr/place.def"
    step "$top-own-checks" own_checks "$top"
  else
    for name in equivalence early-checks own-checks; do
      echo "FAIL $top-$name (not run: the flow step failed, so there is no placed layout of this checkout)" \
        | tee -a "$RESULTS"
    done
  fi
}

start=$SECONDS

# the two configurations side by side, each flow on NUM_THREADS threads
configuration aquarius_duc &
two_channels=$!
configuration aquarius_duc4 &
four_channels=$!
wait $two_channels $four_channels
step own-check-cases own_check_cases
step dry-run bash tests/dry_run.sh

passed=$(grep -c '^PASS' "$RESULTS")
failed=$(grep -c '^FAIL' "$RESULTS")
echo "ci: $((SECONDS - start)) s, logs in $LOG_DIR"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
