#!/usr/bin/env bash
# usage: tests/checks/bist_faults.sh [netlist ...]
# with no argument the RTL of design.json is simulated, otherwise the given
# netlists together (the top's netlist needs the partition's beside it)
set -u

name=bist_faults
jobs=${JOBS:-3}
. "$(dirname "$0")/netlist_setup.sh"

# macros by BIST_FAIL bit
paths=(u_profile_engine.u_range.u_macro u_profile_engine.u_template.u_macro
       u_profile_engine.u_bank0.u_macro u_profile_engine.u_bank1.u_macro)
for pair in 0 1 2 3; do
  paths+=(u_pair$pair.u_line_memory.u_macro)
  for part in 0 1 2; do
    paths+=("u_pair$pair.g_t2b_memory[$part].u_memory.u_macro")
  done
done

# memory model with a fault site
# The kit's model is copied here, never into the repository. Reads go
# through stored_word, which sram_fault.vh defines.
model=$build/SRAM_1P_behavioral_fault.v
sed -e 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=stored_word;/' \
    -e '/^assign CLK_MUX=/a `include "sram_fault.vh"' \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$model"
[ "$(grep -c 'stored_word' "$model")" -eq 1 ] && [ "$(grep -c 'sram_fault.vh' "$model")" -eq 1 ] \
  || fail "the kit's memory model no longer has the expected read line"

# build
if ! iverilog -g2012 -DFUNCTIONAL -DSRAM_FAULT -I tests/checks -o "$build/$label.vvp" -s bist_faults_tb \
    $design_files $macros "$model" "$delayed_cells" "$cells/sg13g2_udp.v" \
    tests/checks/bist_faults_tb.sv > "$build/$label.build.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/$label.build.log" | tail -n 10
  fail "iverilog build failed, see $build/$label.build.log"
fi

# one run without a fault, then one per macro
run_case() {
  local index=$1
  local log=$build/$label.case$index.log

  if [ "$index" -lt 0 ]; then
    vvp -n "$build/$label.vvp" +expect=-1 > "$log" 2>&1
  else
    vvp -n "$build/$label.vvp" +expect="$index" +fault="${paths[$index]}" > "$log" 2>&1
  fi
}

cases=(-1 $(seq 0 19))
running=0
for index in "${cases[@]}"; do
  run_case "$index" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failures=0
for index in "${cases[@]}"; do
  log=$build/$label.case$index.log
  if [ "$index" -lt 0 ]; then
    site="no fault"
    injected=0
  else
    site=${paths[$index]}
    injected=1
  fi
  result=$(grep -E '^bist_done' "$log" | tail -n 1)
  verdict=$(grep -E '^CHECK (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$(grep -c '^FAULT injected' "$log")" -ne "$injected" ]; then
    verdict="CHECK FAIL fault site not found"
  fi
  printf '%-40s %s: %s\n' "$site" "${verdict:-CHECK FAIL no verdict}" "$result"
  [ "$verdict" = "CHECK PASS" ] || failures=$((failures + 1))
done

if [ "$failures" -eq 0 ]; then
  echo "PASS $name"
else
  fail "$label: $failures of ${#cases[@]} cases failed, logs in $build"
fi
