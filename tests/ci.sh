#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The three lanes run side by side, each on its own threads, 15 in all by
# default. The top's mutants take longest, so the top gets the most.
top_jobs=${CI_TOP_JOBS:-7}
pair_jobs=${CI_PAIR_JOBS:-4}
flow_jobs=${CI_FLOW_JOBS:-4}
export CI_FLOW_JOBS=$flow_jobs

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# one step: its output goes to the lane's log, its verdict and time to the
# lane's results
step() {
  local lane=$1
  local name=$2
  shift 2
  local started=$SECONDS
  echo "== $name" >> "$out/$lane.log"
  if "$@" >> "$out/$lane.log" 2>&1; then
    echo "pass $((SECONDS - started)) $name" >> "$out/$lane.results"
  else
    echo "fail $((SECONDS - started)) $name" >> "$out/$lane.results"
  fi
}

signoff_step() {
  local folder=$1
  shift
  signoff run "$@" --out "$folder" | tee "$folder.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$folder.log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

functions=lock,design,bench,coverage,mutants

top_lane() {
  step top "yerres_sgm function" signoff_step "$out/yerres_sgm_function" signoff/yerres_sgm.toml \
    --only "$functions" -j "$top_jobs"
}

pair_lane() {
  step pair "sgm_pair function" signoff_step "$out/sgm_pair_function" signoff/sgm_pair.toml \
    --only "$functions" -j "$pair_jobs"
}

flow_lane() {
  step flow "model tests" python3 -m pytest -q tests/model
  step flow "unit benches" env JOBS="$flow_jobs" bash tests/unit/run_all.sh
  step flow "four-state reset check" bash tests/checks/reset_xcheck.sh
  step flow "BIST fault injection" env JOBS="$flow_jobs" bash tests/checks/bist_faults.sh
  step flow "mutant proofs" bash tests/checks/mutant_proofs.sh "$out"
  step flow "sgm_pair flow to placement" bash scripts/ci_flow.sh
  step flow "floorplan and scan targets" env PLACED_ODB=$out/sgm_pair/results/ihp-sg13g2/sgm_pair/base/3_5_place_dp.odb \
    openroad -exit -no_init -threads "$flow_jobs" scripts/check_targets.tcl
  step flow "sgm_pair early" signoff_step "$out/sgm_pair_early" signoff/sgm_pair.toml \
    --early "$out/sgm_pair/results/ihp-sg13g2/sgm_pair/base/3_3_place_gp.odb" -j "$flow_jobs"
  step flow "yerres_sgm synthesis" make --no-print-directory BUILD="$PWD/$out" NUM_CORES="$flow_jobs" top-synth
  step flow "yerres_sgm early" signoff_step "$out/yerres_sgm_early" signoff/yerres_sgm.toml \
    --early "$out/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base/1_2_yosys.v" -j "$flow_jobs"
}

steps=12
started=$SECONDS
top_lane &
pair_lane &
flow_lane &
wait

# each lane's output, then every step with its time
for lane in flow pair top; do
  echo "==== lane $lane"
  cat "$out/$lane.log" 2> /dev/null || echo "no output"
done
echo
echo "step                                verdict   seconds"
passed=0
failed=0
while read -r verdict seconds name; do
  printf '%-35s %-9s %s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < <(cat "$out/flow.results" "$out/pair.results" "$out/top.results" 2> /dev/null)

# a lane that stopped early leaves its steps unreported
if [ $((passed + failed)) -ne $steps ]; then
  echo "$((steps - passed - failed)) steps did not report"
  failed=$((steps - passed))
fi
echo "wall time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
