#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named check and count it
check() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# the floorplan check must reject a turned macro and a pin on the wrong edge
bad_floorplan_rejected() {
  local output
  if output=$(python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --only macros,pins 2>&1); then
    echo "${output}"
    echo "the floorplan check passed a bad input"
    return 1
  fi
  echo "${output}"
  grep -q "FAIL u_rf_b is turned" <<< "${output}" && grep -q "FAIL out_tdata\[0\] is on north" <<< "${output}"
}

mkdir -p build

# The same function checks on ECO 1, the row counts, from the patched copy.
# They take about as long as the rest, so they run beside it.
eco_function() {
  make eco1-sources \
    && signoff run signoff/qep_eco1.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j 4 \
      --out build/signoff/ci-eco1-function
}
eco_function > build/ci-eco1-function.log 2>&1 &
eco_function_pid=$!

# wait for the ECO's function checks and show their log
eco_function_done() {
  local status=0
  wait "${eco_function_pid}" || status=$?
  cat build/ci-eco1-function.log
  return "${status}"
}

# ECO 2 on derivative B, the wrap flags, from its own patched copy, beside
# the rest as well
eco2_function() {
  make b-eco2-sources \
    && signoff run signoff/qep_b_eco2.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j 4 \
      --out build/signoff/ci-eco2-function
}
eco2_function > build/ci-eco2-function.log 2>&1 &
eco2_function_pid=$!

# wait for ECO 2's function checks and show their log
eco2_function_done() {
  local status=0
  wait "${eco2_function_pid}" || status=$?
  cat build/ci-eco2-function.log
  return "${status}"
}

# function checks of the sign-off command
check function signoff run signoff/qep.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci-function

# two chained instances, and the same test on a bad ring node
check ring-pair make ring-pair
check ring-pair-rejects-bad-node make ring-pair-bad

# core resets against a read on its way, with the answer's synchronizer a
# ring edge late, and the same test on a node that leaves the read unmarked
check ring-node make ring-node
check ring-node-rejects-bad-node make ring-node-bad

# flow through global placement
check flow make gpl

# scan shift through every chain, four-state reset check, Vt share, each with its bad input
check scan-sim make scan-sim
check scan-sim-rejects-bad-chain make scan-sim-bad
check scan-sim-rejects-wrong-clock make scan-sim-clock-bad
check xcheck make xcheck
check xcheck-rejects-missing-reset make xcheck-bad
check vt make check-vt
check vt-rejects-slvt-heavy make check-vt-bad
check xcheck-gates make xcheck-gates XCHECK_NETLIST=build/qep/3_1_gpl.v
check xcheck-gates-rejects-reset-cut make xcheck-gates-bad XCHECK_NETLIST=build/qep/3_1_gpl.v

# latency offset between the ports and the macro pins, and the hold
# buffer table on a file that is no database
check latency-offset make latency-offset
check latency-offset-rejects-wrong-offset make latency-offset-bad
check hold-buffers-rejects-bad-input make hold-buffers-bad

# equivalence of the placed netlist with the RTL
check equivalence make equivalence

# constraints and taps on the placed design
check early signoff run signoff/qep.toml --early build/qep/3_1_gpl.def --out build/signoff/ci-early

# floorplan and scan targets, and the same check on a bad input
check floorplan make check-floorplan
check floorplan-rejects-bad-input bad_floorplan_rejected

# The 1.2 GHz grade: the testbench's edges at its periods, its flow
# through global placement, equivalence of that netlist and its early check
check bench-edges make bench-edges
check bench-edges-rejects-meeting make bench-edges-bad
check grade-flow make g1g2-gpl
check grade-equivalence make g1g2-equivalence-gpl
check grade-early signoff run signoff/qep_1g2.toml --early build/qep_1g2/3_1_gpl.def --out build/signoff/ci-early-1g2

# Derivative B: its flow through global placement with the spare cells,
# equivalence of that netlist and its early check
check b-flow make b-gpl
check b-equivalence make b-equivalence-gpl
check b-early signoff run signoff/qep_b.toml --early build/qep_b/3_1_gpl.def --out build/signoff/ci-early-b
check b-floorplan make b-check-floorplan
check b-floorplan-rejects-bad-input make b-check-floorplan-bad
check b-spares make check-spares
check b-spares-rejects-bad-input make check-spares-bad

# the framing run with its sweep bounded to one try
check framing-bound-rejects-one-try make framing-bound-bad

# ECO 2: the wrap flags proved on the count unit, and the bench's flag
# check at a wrap of 2^8, each with its bad input
check wrap-flags-proof make wrap-flags-proof
check wrap-flags-proof-rejects-bad make wrap-flags-proof-bad
check wrap-flags-scaled make wrap-flags-scaled
check wrap-flags-scaled-rejects-bad make wrap-flags-scaled-bad

check eco1-function eco_function_done
check eco2-function eco2_function_done

echo "failed checks: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
