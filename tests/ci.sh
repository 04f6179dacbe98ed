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
step "four-state reset check" bash tests/checks/reset_xcheck.sh
step "BIST fault injection" bash tests/checks/bist_faults.sh
step "sgm_pair function" signoff_step build/ci/sgm_pair_function signoff/sgm_pair.toml --only lock,design,bench,mutants
step "yerres_sgm function" signoff_step build/ci/yerres_sgm_function signoff/yerres_sgm.toml --only lock,design,bench,mutants
step "sgm_pair flow to global placement" bash scripts/ci_flow.sh
step "sgm_pair early" signoff_step build/ci/sgm_pair_early signoff/sgm_pair.toml --early build/ci/sgm_pair/results/ihp-sg13g2/sgm_pair/base/3_3_place_gp.odb
step "yerres_sgm synthesis" make --no-print-directory top-synth
step "yerres_sgm early" signoff_step build/ci/yerres_sgm_early signoff/yerres_sgm.toml --early build/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base/1_2_yosys.v
legalize_ci_placement() {
  make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    DESIGN_CONFIG="$PWD/flow/sgm_pair/config.mk" WORK_HOME="$PWD/build/ci/sgm_pair" \
    3_5_place_dp > build/ci/sgm_pair_dp.log 2>&1 || { tail -20 build/ci/sgm_pair_dp.log; return 1; }
}

check_targets() {
  PLACED_ODB=build/ci/sgm_pair/results/ihp-sg13g2/sgm_pair/base/3_5_place_dp.odb \
    openroad -exit -no_init -threads 4 scripts/check_targets.tcl
}

step "sgm_pair detailed placement" legalize_ci_placement
step "floorplan and scan targets" check_targets

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
