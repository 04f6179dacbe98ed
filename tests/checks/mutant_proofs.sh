#!/usr/bin/env bash
# usage: tests/checks/mutant_proofs.sh [-n] [build folder]
# -n proves the access crossing against tests/cases/mutant_proofs_negative.patch,
# a mutant that the bench catches, so the check must fail
set -u

name=mutant_proofs
root=$(cd "$(dirname "$0")/../.." && pwd)
proofs=$root/tests/checks/mutant_proofs
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
proof_seconds=${PROOF_SECONDS:-600}
negative=0

fail() {
  echo "FAIL $name: $1"
  exit 1
}

while getopts "n" option; do
  case $option in
    n) negative=1 ;;
    *) fail "usage: $0 [-n] [build folder]" ;;
  esac
done
shift $((OPTIND - 1))
build=$(realpath -m "${1:-${BUILD:-$root/build/checks}}/$name")

# tools and kit
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no read_slang"
for macro in 256x64 512x32 512x16; do
  [ -f "$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v" ] || fail "no SRAM model $macro under $sram (PDK_ROOT)"
done

rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"

# one proof in its own folder: the RTL as it is, the RTL with the patch
# applied, the miter and the kit's SRAM models (kept in the build folder)
prove() {
  local proof=$1
  local patch=$2
  local folder=$build/$proof
  local started=$SECONDS

  mkdir -p "$folder/original" "$folder/mutant" "$folder/macros"
  cp -r "$root/rtl" "$folder/original/"
  cp "$sram"/RM_IHPSG13_1P_*_c2_bm_bist.v "$folder/macros/"
  cp "$proofs/$proof.sby" "$proofs/${proof}_miter.sv" "$folder/"

  # Every module and package of the patched copy is renamed with _mutant,
  # so that both copies elaborate in one design and the miter can reach
  # into both.
  if [ -n "$patch" ]; then
    cp -r "$root/rtl" "$folder/mutant/"
    patch -s -p1 -d "$folder/mutant" < "$patch" > "$folder/patch.log" 2>&1 \
      || fail "$proof: $(basename "$patch") does not apply, see $folder/patch.log"
    local names
    names=$(grep -hoE '^[[:space:]]*(module|package)[[:space:]]+[A-Za-z0-9_]+' "$folder"/mutant/rtl/*/*.sv | awk '{print $2}')
    local expressions=()
    for module in $names; do
      expressions+=(-e "s/\\b$module\\b/${module}_mutant/g")
    done
    sed -i "${expressions[@]}" "$folder"/mutant/rtl/*/*.sv || fail "$proof: renaming failed"
  fi

  (cd "$folder" && timeout "$proof_seconds" sby -j 2 -f "$proof.sby" > sby.log 2>&1)
  local status=$?
  local seconds=$((SECONDS - started))
  grep -E 'DONE \(|failed assertion|summary: .* returned|reached cover' "$folder/sby.log" | sed 's/^SBY *[0-9:]* //'
  if [ "$status" -eq 124 ]; then
    fail "$proof: no result within $proof_seconds s, see $folder/sby.log"
  fi
  if [ "$status" -ne 0 ] || grep -q 'DONE (\(FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' "$folder/sby.log" \
      || ! grep -q 'DONE (PASS' "$folder/sby.log"; then
    fail "$proof: not proved (sby exit $status), see $folder/sby.log"
  fi
  echo "PASS $proof $seconds s"
}

if [ "$negative" -eq 1 ]; then
  prove access_crossing "$root/tests/cases/mutant_proofs_negative.patch"
  fail "the negative case was proved equivalent"
fi

prove access_crossing "$root/tests/cases/mutant_access_acknowledge.patch"
prove profile_engine "$root/tests/cases/mutant_engine_finished.patch"
echo "PASS $name"
