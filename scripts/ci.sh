#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    Checks of every landing, with a pass and fail count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Free space where the build folder lies, since a full disk fails steps
# with messages of their own; and the build folder's size at the end.
echo "=== disk at start: $(df -Pk build | awk 'NR==2 {printf "%.1f GiB free", $4/1048576}')"

step() {
  local name=$1
  shift
  local log=build/ci/${name// /_}.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$log"
    echo "--- $name FAILED in $((SECONDS - start)) s (log $log)"
  fi
}

# Model and cases
step "model tests"        make model-test
step "case files"         make cases-check

# Bench, coverage and mutants on the RTL
step "sign-off function"  make bench-signoff

# ECOs: the patched RTL and bench
step "ECO 1 bench"        make eco-bench-signoff
step "ECO 2 bench"        make eco-bench-signoff ECO_NUMBER=2
step "lane choice"        make choice-check
step "choice self-test"   make choice-check-selftest

# Synthesis through global placement
step "synthesis"          make synth
step "placement"          make place layout-picture
step "floorplan check"    make layout-check
step "check self-test"    make layout-check-selftest
step "spare cells"        make check-spares CHECK_SPARES_DEF=build/layout/edec_placed.def
step "spare self-test"    make check-spares-selftest CHECK_SPARES_DEF=build/layout/edec_placed.def
step "equivalence"        make equiv
step "early sign-off"     make early

# Revision B through global placement, from revision A's scan netlist
step "revision B placement"  make revb-place
step "revision B floorplan"  make revb-layout-check
step "revision B spares"     make revb-check-spares CHECK_SPARES_DEF=build/layout_revb/edec_placed.def
step "pin comparison"        make pin-compare PIN_STAGE=placed
step "pin self-test"         make pin-compare-selftest PIN_STAGE=placed

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "build folder: $(du -sk build | awk '{printf "%.1f GiB", $1/1048576}')," \
     "disk: $(df -Pk build | awk 'NR==2 {printf "%.1f GiB free", $4/1048576}')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
