#!/usr/bin/env bash
# Continuous-integration steps; prints one line per step and the totals

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# reference model, vectors and the ECO's own check
step model python3 -m pytest -q model/
step vectors python3 model/make_cases.py --check
step eco_checks python3 -m pytest -q tests/eco

# unit benches
for runner in tb/unit/run_*.sh; do
  step "unit_$(basename "$runner" .sh | sed 's/^run_//')" "$runner"
done

# sign-off groups that need only the sources
step signoff_sources make signoff-sources

# layout through the last stage that the flow reaches, the judgement of
# that stage's reports (slack, electrical violators, router markers,
# unrouted nets) and the judgement's damaged copies, and its checks
step flow make ci-flow
step judge_a make judge-a
step judge_tests make test-judge-layout
step early make early
step targets make check-targets
step equivalence make equivalence

# revision B: the ECO's clock-cell guard, the ECO on the routed database
# with the judgement of its last round and the early constraint checks on
# it, its layout netlist against revision A's, and the area of its hold cells
step revision_b_clock_cells make clock-cells-b
step revision_b make eco-b
step judge_b make judge-b
step early_b make early-b
step revision_b_equivalence make equivalence-b
step revision_b_hold_area make hold-area-b

# release 1.1, the frame-good flag: the patched sources and benches (the
# new cases fail on the 1.0 RTL where they expect the flag set), the two
# synthesised netlists compared, sign-off's source groups on the patched
# design, release 1.0's layouts against their release checksums, the metal
# fix on both revisions' release 1.0 databases with the judgement of each
# and the early constraint checks on each, the spare-cell accounting
# with its damaged inputs, the levels' equivalence (patched RTL to a1's
# layout netlist, b1's to a1's), b1's hold-cell area, and the scan flush of
# both levels' layout netlists
step frame_good_sources make frame-good-sources
step frame_good_model make frame-good-model
step frame_good_bench make frame-good-bench
step frame_good_units make frame-good-units
step frame_good_bench_1p0 make frame-good-bench-1p0
step frame_good_bad_trailer make frame-good-bench-bad-trailer
step frame_good_compare make frame-good-compare
step signoff_sources_1_1 make signoff-sources-1-1
step checksums_1_0 make checksums-1-0
step metal_fix_a1 make metal-fix-a1 gds-a1
step metal_fix_b1 make metal-fix-b1 gds-b1
step judge_a1 make judge-a1
step judge_b1 make judge-b1
step early_a1 make early-a1
step early_b1 make early-b1
step targets_1_1 make check-targets-a1 check-targets-b1
step targets_test make test-check-targets
step equivalence_1_1 make equivalence-a1 equivalence-b1 hold-area-b1
step scan_flush_1_1 make scan-flush-a1 scan-flush-b1

# hand-off views of both revisions, each read back by its check, and the
# checks' damaged copies, which must fail
step views make views views-b
step view_checks make check-lef check-lef-b check-liberty check-liberty-b \
  check-netlist check-netlist-b check-spef check-spef-b
step view_check_tests make test-view-checks

# proofs of the four mutants that the bench cannot see
step mutant_proofs make mutant-proofs

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
