#!/usr/bin/env bash
# The landing checks, each a make target or a sign-off run; prints one line per check and a summary.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -20 "build/ci/$name.log" | sed 's/^/      /'
  fi
}


# specification and model
check tools make tools-check
check model python3 model/test_rtu_model.py
check cases bash -c 'python3 tests/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases'
check fp_units make unit-fp THREADS="$threads"
check reset_xcheck make xcheck

# testbench, coverage and mutants on the RTL
check signoff_function signoff run signoff/rtu.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_function
check bench make bench
check bench_assertion_bad make bench-assert-bad
check lane_lockstep make unit-lane unit-lane-bad
check mutant_proofs make mutant-proofs
check mutant_proofs_bad make mutant-proofs-bad mutant-bench-bad

# synthesis, constraints and the flow through placement
check synthesis make synth THREADS="$threads"
check constraints make sdc-check THREADS="$threads"
check constraints_bad make sdc-check-bad
check equivalence_synth make equiv THREADS="$threads"
check placement make place THREADS="$threads"
check floorplan make layout-check THREADS="$threads"
check vt_share make vt-share
check vt_share_bad make vt-share-bad
check floorplan_bad make layout-check-bad THREADS="$threads"
check equivalence_placed make equiv-placed THREADS="$threads"
check constraints_placed make sdc-check-placed THREADS="$threads"
check signoff_early signoff run signoff/rtu.toml --early build/layout/4_place.def -j "$threads" --out build/signoff/ci_early

# releases 1.3 and 1.4: the patched copy's model, bench and synthesis
check eco_bench make eco-bench
check eco_bench_bad make eco-bench-bad
check eco_bench_nan_bad make eco-bench-nan-bad
check eco_signoff_function make eco-signoff-function THREADS="$threads"
check eco_xcheck make eco-xcheck
check eco_mutant_proofs make eco-mutant-proofs
check eco_faults make eco-faults
check eco_lane_lockstep make eco-unit-lane
check eco_synthesis make eco-synth THREADS="$threads"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
