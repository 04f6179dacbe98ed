#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

signoff_step() {
  local out="$1"
  shift
  signoff run "$@" --out "$out" -j 8 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

mkdir -p build/ci

step "model tests" python3 -m pytest -q tests/model
step "unit benches" bash tests/unit/run_all.sh
step "sgm_pair function" signoff_step build/ci/sgm_pair_function signoff/sgm_pair.toml --only lock,design,bench,mutants
step "yerres_sgm function" signoff_step build/ci/yerres_sgm_function signoff/yerres_sgm.toml --only lock,design,bench,mutants
step "sgm_pair flow to global placement" bash scripts/ci_flow.sh
step "sgm_pair early" signoff_step build/ci/sgm_pair_early signoff/sgm_pair.toml --early build/ci/sgm_pair/results/ihp-sg13g2/sgm_pair/base/3_3_place_gp.odb
step "yerres_sgm early" signoff_step build/ci/yerres_sgm_early signoff/yerres_sgm.toml --early build/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base/1_2_yosys.v
step "floorplan and scan targets" python3 scripts/check_floorplan.py

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
