#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_all.sh    Both revisions to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
# Usage: scripts/signoff_all.sh [SIGNOFF_ARGS...]
#
# Every step runs even when an earlier one fails, except those that need a
# layout that did not build. An own check that fails while it stands in
# signoff/pending is OPEN and does not fail the run. Each step's log is in build/signoff_all/, and
# the summary ends the output, one line per level and check.

set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_all
SUMMARY=$LOG_DIR/summary.txt
mkdir -p "$LOG_DIR"
: > "$SUMMARY"
status=0

# $1 level, $2 step name, rest the command; a missing verdict is a failure
step() {
  local level=$1 name=$2
  shift 2
  local log=$LOG_DIR/${level}_${name}.log
  local started=$SECONDS
  echo "== $level $name: $*"
  if "$@" > "$log" 2>&1; then
    result=PASS
  elif grep -q "^${name#check-}[[:space:]]" signoff/pending 2>/dev/null; then
    result=OPEN
  else
    result=FAIL
    status=1
  fi
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
  printf '%-10s %-20s %-5s %5d s  %s\n' "$level" "$name" "$result" $((SECONDS - started)) \
    "${verdict:-$(grep -E '(PASS|FAIL)' "$log" | tail -n 1 | cut -c1-90)}" | tee -a "$SUMMARY"
  [ "$result" != FAIL ]
}

skip() {
  printf '%-10s %-20s %-5s %5s    %s\n' "$1" "$2" FAIL - "not run: $3" | tee -a "$SUMMARY"
  status=1
}

# ============================================================================
# Revision A
# ============================================================================
if step edec layout make final final-picture; then
  step edec signoff signoff run signoff/edec.toml "$@"
  for check in layout-check check-skew check-slvt check-power check-fourstate check-scan check-spares; do
    step edec "$check" make "$check"
  done
else
  skip edec signoff "no layout"
fi
step edec check-throughput make check-throughput

# ============================================================================
# Revision B
# ============================================================================
if step edec_revb layout make revb-final; then
  step edec_revb signoff signoff run signoff/edec_revb.toml "$@"
  step edec_revb layout-check make revb-layout-check
  for check in skew slvt power fourstate scan spares; do
    step edec_revb "check-$check" make "revb-check-$check"
  done
  step edec_revb pin-compare make pin-compare
else
  skip edec_revb signoff "no layout"
fi

echo
echo "Summary ($(git rev-parse --short HEAD))"
cat "$SUMMARY"
exit $status
