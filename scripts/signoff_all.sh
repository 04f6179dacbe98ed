#!/usr/bin/env bash
# usage: scripts/signoff_all.sh [step ...]
# runs the sign-off of both levels and the project's own checks on the
# built layouts, then prints where each stands; exit 1 if any failed
set -u
cd "$(dirname "$0")/.."

build=build/signoff_all
mkdir -p "$build"
pair=build/sgm_pair/results/ihp-sg13g2/sgm_pair/base
top=build/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base
results=()
failed=0

step() {
  local name="$1"
  shift
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    return
  fi
  echo "== $name"
  local started=$SECONDS
  if "$@" > "$build/$name.log" 2>&1; then
    results+=("PASS  $name  $((SECONDS - started)) s")
  else
    results+=("FAIL  $name  $((SECONDS - started)) s, see $build/$name.log")
    failed=$((failed + 1))
  fi
  tail -n 3 "$build/$name.log"
}

# Only SIGNOFF PASS passes; OPEN lists its pending misses and counts as
# failed. Each run writes its figures to runs/signoff.csv, which a release
# run (signoff run --release) then compares.
signoff_level() {
  signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "$2" --record | tee "$build/$1.verdict"
  tail -n 1 "$build/$1.verdict" | grep -q "^SIGNOFF PASS"
}

openroad_check() {
  local script="$1"
  shift
  env "$@" openroad -exit -no_init -threads 4 "$script"
}

selected=("$@")

# The top's levels check reads the partition's finished run, so the
# partition goes first.
step sgm_pair-signoff signoff_level sgm_pair 14
step yerres_sgm-signoff signoff_level yerres_sgm 14
step flat-timing scripts/flat_timing.sh --output "$build/flat_timing"
step sgm_pair-scan-shift python3 scripts/scan_shift.py "$pair/6_final.v" "$pair/scan_chains.txt" "$build/pair_scan"
step yerres_sgm-scan-shift python3 scripts/top_scan_shift.py --pair-netlist build/views/sgm_pair.v --through \
  "$top/6_final.v" "$top/scan_chains.txt" "$build/top_scan"
step reset-xcheck bash tests/checks/reset_xcheck.sh "$top/6_final.v" build/views/sgm_pair.v
step bist-faults bash tests/checks/bist_faults.sh "$top/6_final.v" build/views/sgm_pair.v
step sgm_pair-targets-placed openroad_check scripts/layout_targets.tcl \
  LAYOUT_ODB="$pair/3_place.odb" LAYOUT_LEVEL=sgm_pair LAYOUT_STAGE=placed
step sgm_pair-targets-final openroad_check scripts/layout_targets.tcl \
  LAYOUT_ODB="$pair/6_final.odb" LAYOUT_LEVEL=sgm_pair LAYOUT_STAGE=final
step yerres_sgm-targets-placed openroad_check scripts/layout_targets.tcl \
  LAYOUT_ODB="$top/3_place.odb" LAYOUT_LEVEL=yerres_sgm LAYOUT_STAGE=placed
step yerres_sgm-targets-final openroad_check scripts/layout_targets.tcl \
  LAYOUT_ODB="$top/6_final.odb" LAYOUT_LEVEL=yerres_sgm LAYOUT_STAGE=final
step sgm_pair-spares openroad_check scripts/spare_check.tcl SPARE_ODB="$pair/6_final.odb" SPARE_STAGE=final
step yerres_sgm-spares openroad_check scripts/spare_check.tcl SPARE_ODB="$top/6_final.odb" SPARE_STAGE=final
# A partition's inputs get their drivers only in the merged GDS, so its
# gates are judged there, in all four copies.
step yerres_sgm-antenna scripts/antenna_strict.sh "$top/6_final.gds" yerres_sgm "$build/top_antenna"

echo
echo "where each stands"
for line in "${results[@]}"; do
  echo "  $line"
done
if [ "$failed" -gt 0 ]; then
  echo "signoff_all: $failed failed"
  exit 1
fi
echo "signoff_all: all passed"
