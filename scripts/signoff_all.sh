#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_all.sh    All four levels to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
# Usage: scripts/signoff_all.sh [SIGNOFF_ARGS...]
#
# Synthesis, revision A's placement and scan netlist and the ECO's patched
# sources are built first. The two revisions then run side by side, each as
# one chain: base layout, ECO layout, then the base level's sign-off beside
# its own checks, then the ECO level's sign-off beside the ECO's own checks.
# Revision B's pins are compared with revision A's once both chains have
# ended. Every step runs even
# when an earlier one fails, except those that need a layout that did not
# build. An own check that fails while it stands in signoff/pending is OPEN
# and does not fail the run. Each step's log is in build/signoff_all/, and
# the summary ends the output, one line per level and step.

set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_all
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
started_all=$SECONDS

# Revision B's chain must not remake revision A's placement, which the
# shared part built and revision A's chain reads. The shared part builds
# revision A's scan netlist, which revision B's layout starts from.
SCAN_NETLIST=$PWD/build/layout/edec_scan.v
REVB_MAKE_ARGS=(-o "$SCAN_NETLIST")

# $1 summary file, $2 level, $3 step name, rest the command; a missing
# verdict is a failure
step() {
  local summary=$1 level=$2 name=$3
  shift 3
  local log=$LOG_DIR/${level}_${name}.log
  local started=$SECONDS
  echo "== $level $name: $*"
  local result
  if "$@" > "$log" 2>&1; then
    result=PASS
  elif grep -q "^${name#check-}[[:space:]]" signoff/pending 2>/dev/null; then
    result=OPEN
  else
    result=FAIL
  fi
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
  printf '%-15s %-20s %-5s %5d s  %s\n' "$level" "$name" "$result" $((SECONDS - started)) \
    "${verdict:-$(grep -E '(PASS|FAIL)' "$log" | tail -n 1 | cut -c1-90)}" | tee -a "$summary"
  [ "$result" != FAIL ]
}

skip() {
  printf '%-15s %-20s %-5s %5s    %s\n' "$2" "$3" FAIL - "not run: $4" | tee -a "$1"
}

# ============================================================================
# Shared part
# ============================================================================
SHARED=$LOG_DIR/summary_shared.txt
step "$SHARED" edec synthesis make synth
step "$SHARED" edec placement make place "$SCAN_NETLIST"
step "$SHARED" edec_eco1 patched-rtl make eco-source eco-synth
step "$SHARED" edec check-throughput make check-throughput

# ============================================================================
# Revision A: edec and edec_eco1
# ============================================================================
chain_a() {
  local summary=$LOG_DIR/summary_a.txt
  if step "$summary" edec layout make final final-picture; then
    step "$summary" edec_eco1 layout make eco-final
    local eco_layout=$?
    step "$summary" edec signoff signoff run signoff/edec.toml "$@" &
    local base_signoff=$!
    for check in layout-check check-skew check-slvt check-power check-fourstate check-scan check-spares; do
      step "$summary" edec "$check" make "$check"
    done
    wait $base_signoff
    if [ $eco_layout -eq 0 ]; then
      step "$summary" edec_eco1 signoff signoff run signoff/edec_eco1.toml "$@" &
      local eco_signoff=$!
      for check in layout-check skew slvt power fourstate scan spares drc; do
        step "$summary" edec_eco1 "check-$check" make "eco-check-$check"
      done
      wait $eco_signoff
    else
      skip "$summary" edec_eco1 signoff "no ECO layout"
    fi
  else
    skip "$summary" edec signoff "no layout"
    skip "$summary" edec_eco1 signoff "no layout"
  fi
}

# ============================================================================
# Revision B: edec_revb and edec_revb_eco1
# ============================================================================
chain_b() {
  local summary=$LOG_DIR/summary_b.txt
  if step "$summary" edec_revb layout make "${REVB_MAKE_ARGS[@]}" revb-final; then
    step "$summary" edec_revb_eco1 layout make "${REVB_MAKE_ARGS[@]}" revb-eco-final
    local eco_layout=$?
    step "$summary" edec_revb signoff signoff run signoff/edec_revb.toml "$@" &
    local base_signoff=$!
    step "$summary" edec_revb layout-check make revb-layout-check
    for check in skew slvt power fourstate scan spares; do
      step "$summary" edec_revb "check-$check" make "revb-check-$check"
    done
    wait $base_signoff
    if [ $eco_layout -eq 0 ]; then
      step "$summary" edec_revb_eco1 signoff signoff run signoff/edec_revb_eco1.toml "$@" &
      local eco_signoff=$!
      for check in layout-check skew slvt power fourstate scan spares drc; do
        step "$summary" edec_revb_eco1 "check-$check" make "revb-eco-check-$check"
      done
      wait $eco_signoff
    else
      skip "$summary" edec_revb_eco1 signoff "no ECO layout"
    fi
  else
    skip "$summary" edec_revb signoff "no layout"
    skip "$summary" edec_revb_eco1 signoff "no layout"
  fi
}

chain_a "$@" &
chain_b "$@" &
wait

# Revision B's pins against revision A's, base and ECO layouts, once both
# chains have ended
step "$LOG_DIR/summary_b.txt" edec_revb pin-compare make pin-compare
step "$LOG_DIR/summary_b.txt" edec_revb_eco1 pin-compare make pin-compare PIN_STAGE=eco1

cat "$SHARED" "$LOG_DIR/summary_a.txt" "$LOG_DIR/summary_b.txt" > "$LOG_DIR/summary.txt"
echo
echo "Summary ($(git rev-parse --short HEAD), $(( (SECONDS - started_all) / 60 )) minutes)"
cat "$LOG_DIR/summary.txt"
! grep -qE '^\S+\s+\S+\s+FAIL ' "$LOG_DIR/summary.txt"
