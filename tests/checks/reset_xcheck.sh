#!/usr/bin/env bash
# usage: tests/checks/reset_xcheck.sh [netlist ...]
# with no argument the RTL of design.json is simulated, otherwise the given
# netlists together (the top's netlist needs the partition's beside it)
set -u

name=reset_xcheck
cycles=${CYCLES:-3000}
. "$(dirname "$0")/netlist_setup.sh"

# build and run
if ! iverilog -g2012 -DFUNCTIONAL -I tests/checks -o "$build/$label.vvp" -s reset_xcheck_tb \
    $design_files $macros "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$delayed_cells" "$cells/sg13g2_udp.v" \
    tests/checks/reset_xcheck_tb.sv > "$build/$label.build.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/$label.build.log" | tail -n 10
  fail "iverilog build failed, see $build/$label.build.log"
fi

vvp -n "$build/$label.vvp" +cycles="$cycles" > "$build/$label.log" 2>&1
grep -E '^(idle|traffic)|unknown|no pready' "$build/$label.log" | head -n 30

verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$build/$label.log" | tail -n 1)
case "$verdict" in
  "XCHECK PASS") echo "PASS $name" ;;
  "XCHECK FAIL"*) fail "$label: ${verdict#XCHECK FAIL }" ;;
  *) fail "$label: simulation did not finish, see $build/$label.log" ;;
esac
