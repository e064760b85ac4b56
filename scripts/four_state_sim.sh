#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/checks/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

mkdir -p "$work"

# design files, with the sensor's black box swapped for its model
# FOUR_STATE_REPLACE=rtl/x.sv=copy.sv runs a changed copy of one file in its place.
files=$(jq -r '.files[]' design.json | grep -v '^rtl/temp_sensor.sv$') || fail "design.json cannot be read"
if [ -n "${FOUR_STATE_REPLACE:-}" ]; then
  original=${FOUR_STATE_REPLACE%%=*}
  copy=${FOUR_STATE_REPLACE#*=}
  grep -qx "$original" <<< "$files" || fail "$original is not a design file"
  files=$(sed "s|^$original\$|$copy|" <<< "$files")
fi
for file in $files views/temp_sensor_model.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Icarus reads no 'inside', which the FIFO's assertion uses, so its copy here leaves that assertion out; the
# Verilator benches run it
if grep -qx "rtl/event_fifo.sv" <<< "$files"; then
  sed '/read_below_published: assert property/,/;$/d' rtl/event_fifo.sv > "$work/event_fifo.sv"
  grep -q "inside" "$work/event_fifo.sv" && fail "the FIFO assertion could not be left out of $work/event_fifo.sv"
  cmp -s rtl/event_fifo.sv "$work/event_fifo.sv" && fail "the FIFO assertion was not found in rtl/event_fifo.sv"
  files=$(sed "s|^rtl/event_fifo.sv\$|$work/event_fifo.sv|" <<< "$files")
fi

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tests/four_state/four_state_tb.sv $files views/temp_sensor_model.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

# the sensor idle, then a conversion, a frame and ring reads
failed=0
for scenario in idle active; do
  timeout 1800 vvp -n "$work/four_state.vvp" +scenario=$scenario > "$work/$scenario.log" 2>&1
  status=$?
  grep -E ' ns, ' "$work/$scenario.log" | head -10
  verdict=$(grep -E '^(PASS|FAIL) four-state' "$work/$scenario.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    verdict="FAIL four-state $scenario: vvp ended with status $status and no verdict, see $work/$scenario.log"
  fi
  echo "$verdict"
  [[ $verdict == PASS* ]] || failed=$((failed + 1))
done

if [ $failed -eq 0 ]; then
  echo "PASS four-state: both scenarios clean ($(( $(date +%s) - start )) s)"
else
  fail "$failed of 2 scenarios failed ($(( $(date +%s) - start )) s)"
fi
