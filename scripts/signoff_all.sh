#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_all.sh    Every level to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
# Usage: scripts/signoff_all.sh [SIGNOFF_ARGS...]
#
# Synthesis, revision A's placement and scan netlist and the ECOs' patched
# sources are built first. The two revisions then run side by side, each as
# one chain: base layout, ECO 1 layout and ECO 2 layout, then the sign-off
# runs of the chain's chosen levels side by side, beside the own checks of
# each chosen level in turn. SIGNOFF_STAGES chooses the levels: eco2, the
# current release's, by default, or any of base, eco1 and eco2. Revision B's pins are compared with revision A's once both
# chains have ended. Every step runs even when an earlier one fails, except
# those that need a layout that did not build. An own check that fails while
# it stands in signoff/pending is OPEN and does not fail the run. Each
# step's log is in build/signoff_all/, and the summary ends the output, one
# line per level and step.

set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/signoff_all
STAGES=${SIGNOFF_STAGES:-eco2}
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
step "$SHARED" edec_eco2 patched-rtl make eco-source eco-synth ECO_NUMBER=2
step "$SHARED" edec check-throughput make check-throughput

# ============================================================================
# One revision's chain
# ============================================================================
# $1 revision (a or b), rest the sign-off arguments. The own checks of
# each level run after the layouts, beside all the chain's sign-off runs.
chain() {
  local revision=$1
  shift
  local summary=$LOG_DIR/summary_$revision.txt
  local level make_prefix make_args=() layout_targets
  if [ "$revision" = a ]; then
    level=edec
    make_prefix=
    layout_targets=(final final-picture)
  else
    level=edec_revb
    make_prefix=revb-
    make_args=("${REVB_MAKE_ARGS[@]}")
    layout_targets=(revb-final)
  fi

  local built=(base)
  if ! step "$summary" "$level" layout make "${make_args[@]}" "${layout_targets[@]}"; then
    skip "$summary" "$level" signoff "no layout"
    skip "$summary" "${level}_eco1" signoff "no layout"
    skip "$summary" "${level}_eco2" signoff "no layout"
    return
  fi
  if step "$summary" "${level}_eco1" layout make "${make_args[@]}" "${make_prefix}eco-final"; then
    built+=(eco1)
    if step "$summary" "${level}_eco2" layout make "${make_args[@]}" "${make_prefix}eco-final" ECO_NUMBER=2; then
      built+=(eco2)
    else
      skip "$summary" "${level}_eco2" signoff "no ECO 2 layout"
    fi
  else
    skip "$summary" "${level}_eco1" signoff "no ECO 1 layout"
    skip "$summary" "${level}_eco2" signoff "no ECO 1 layout"
  fi

  local runs=() stage name chosen=()
  for stage in "${built[@]}"; do
    [[ " $STAGES " == *" $stage "* ]] && chosen+=("$stage")
  done
  for stage in "${chosen[@]}"; do
    name=$level$([ "$stage" = base ] || echo "_$stage")
    step "$summary" "$name" signoff signoff run "signoff/$name.toml" "$@" &
    runs+=($!)
  done

  if [[ " ${chosen[*]} " == *" base "* ]]; then
    if [ "$revision" = a ]; then
      step "$summary" "$level" layout-check make layout-check
    else
      step "$summary" "$level" layout-check make revb-layout-check
    fi
    for check in skew slvt power fourstate scan spares; do
      step "$summary" "$level" "check-$check" make "${make_prefix}check-$check"
    done
  fi
  for stage in "${chosen[@]}"; do
    [ "$stage" = base ] && continue
    local number=${stage#eco}
    for check in layout-check skew slvt power fourstate scan spares drc; do
      step "$summary" "${level}_$stage" "check-$check" make "${make_args[@]}" \
        "${make_prefix}eco-check-$check" ECO_NUMBER="$number"
    done
  done
  wait "${runs[@]}"
}

chain a "$@" &
chain b "$@" &
wait

# Revision B's pins against revision A's, base and ECO layouts, once both
# chains have ended
for stage in $STAGES; do
  if [ "$stage" = base ]; then
    step "$LOG_DIR/summary_b.txt" edec_revb pin-compare make pin-compare
  else
    step "$LOG_DIR/summary_b.txt" "edec_revb_$stage" pin-compare make pin-compare PIN_STAGE="$stage"
  fi
done

cat "$SHARED" "$LOG_DIR/summary_a.txt" "$LOG_DIR/summary_b.txt" > "$LOG_DIR/summary.txt"
echo
echo "Summary ($(git rev-parse --short HEAD), $(( (SECONDS - started_all) / 60 )) minutes)"
cat "$LOG_DIR/summary.txt"
! grep -qE '^\S+\s+\S+\s+FAIL ' "$LOG_DIR/summary.txt"
