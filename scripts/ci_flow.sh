#!/usr/bin/env bash
# Flow of sgm_pair through global placement, from a clean build folder,
# then the checks of scripts/ci_checks.tcl in each mode.
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/ci/sgm_pair
rm -rf "$work"
mkdir -p "$work"

make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/sgm_pair/config.mk" WORK_HOME="$PWD/$work" \
  3_3_place_gp > "$work/flow.log" 2>&1 || { tail -40 "$work/flow.log"; echo "FAIL: flow"; exit 1; }

placed=$work/results/ihp-sg13g2/sgm_pair/base/3_3_place_gp.odb
logs=$work/logs/ihp-sg13g2/sgm_pair/base
status=0

# constraints that match nothing, as the flow read them
if grep -E "STA-[0-9]+.*(not found|matches nothing)|no (ports|pins|cells|nets|clocks) (matched|found)" "$logs"/*.log; then
  echo "FAIL: a constraint matches nothing"
  status=1
fi

for mode in flow func bist shift grid; do
  odb=$placed
  if [ $mode = grid ]; then
    odb=$work/results/ihp-sg13g2/sgm_pair/base/2_floorplan.odb
  fi
  PLACED_ODB=$odb CHECK_MODE=$mode openroad -exit -no_init -threads 8 scripts/ci_checks.tcl \
    > "$work/checks_$mode.log" 2>&1 || { echo "FAIL: checks in mode $mode did not run"; status=1; }
  if grep -E "^FAIL|unconstrained endpoint|not found|matches nothing|^Error" "$work/checks_$mode.log"; then
    echo "FAIL: checks in mode $mode"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "ci flow: PASS"
fi
exit $status
