#!/usr/bin/env bash
# each bench also runs once on vectors with one wrong expected value and must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/datapath/unit}
here=$root/tests/unit/datapath
mkdir -p "$out"

python3 "$here/gen_vectors.py" --out "$out/vectors"

declare -A sources=(
  [divider]="$root/rtl/divider.sv"
  [interpolator]="$root/rtl/interpolator.sv"
  [newton_solver]="$root/rtl/divider.sv $root/rtl/newton_solver.sv"
)

status=0
for unit in interpolator newton_solver; do
  if ! verilator --lint-only -Wall -sv ${sources[$unit]} --top-module $unit > "$out/$unit.lint.log" 2>&1; then
    echo "FAIL $unit: lint warnings in $out/$unit.lint.log"
    status=1
  fi
done

for unit in divider interpolator newton_solver; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -sv -j 4 \
    --Mdir "$out/$unit" --top-module "${unit}_tb" -o "${unit}_tb" \
    ${sources[$unit]} "$here/${unit}_tb.sv" > "$out/$unit.build.log" 2>&1

  if ! timeout 10 "$out/$unit/${unit}_tb" +vectors="$out/vectors/$unit.vec" > "$out/$unit.log" 2>&1; then
    status=1
  fi
  grep -oE "(PASS|FAIL) $unit.*" "$out/$unit.log" || { echo "FAIL $unit: no result"; status=1; }

  python3 "$here/gen_vectors.py" --out "$out/corrupt_$unit" --corrupt "$unit"
  if timeout 10 "$out/$unit/${unit}_tb" +vectors="$out/corrupt_$unit/$unit.vec" > "$out/$unit.corrupt.log" 2>&1; then
    echo "FAIL $unit: passed with a wrong expected value"
    status=1
  elif grep -q "FAIL $unit" "$out/$unit.corrupt.log"; then
    echo "wrong expected value caught: $(grep -m1 -oE "FAIL $unit.*" "$out/$unit.corrupt.log")"
  else
    echo "FAIL $unit: bench did not complete on the corrupted vectors"
    status=1
  fi
done

# a channel three cycles after the one before must trip the interpolator's channel_parity assertion
python3 "$here/gen_vectors.py" --out "$out/odd_gap" --odd-gap
if timeout 10 "$out/interpolator/interpolator_tb" +vectors="$out/odd_gap/interpolator.vec" > "$out/interpolator.odd_gap.log" 2>&1; then
  echo "FAIL interpolator: an odd channel gap passed"
  status=1
elif grep -q "channel_parity" "$out/interpolator.odd_gap.log"; then
  echo "odd channel gap caught: channel_parity assertion"
else
  echo "FAIL interpolator: an odd channel gap failed without the channel_parity assertion"
  status=1
fi
exit $status
