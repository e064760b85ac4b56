#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

out=build/periphery
mkdir -p "$out"
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
kit_cells="$stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v $io/sg13g2_io.v"
passed=0
failed=0

result() {
  if [ "$2" = 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (see $3)"
    failed=$((failed + 1))
  fi
}

for tool in verilator yosys sta; do
  if ! command -v "$tool" > /dev/null; then
    result "tool $tool" 1 "PATH"
  fi
done

# lint
lint() {
  local name=$1
  shift
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps tests/unit/periphery/kit.vlt "$@" $kit_cells \
    --top-module "$name" > "$out/lint_$name.log" 2>&1
  result "lint $name" $? "$out/lint_$name.log"
}

lint sync_2ff rtl/sync_2ff.sv
lint reset_sync rtl/reset_sync.sv
lint clock_gate rtl/clock_gate.sv
lint clock_mux rtl/clock_mux.sv
lint evt_rx rtl/evt_rx.sv
lint event_fifo rtl/event_fifo.sv rtl/sync_2ff.sv
lint ring_ctrl rtl/ring_ctrl.sv rtl/sync_2ff.sv
lint record_out rtl/record_out.sv
lint temp_sensor -Wno-DECLFILENAME views/temp_sensor_model.sv

# the top against the real core, judged on its own lines only; the kit declares pad pins
# inout, so ASSIGNIN and the bit selects of evt_in_data it leaves unread are expected
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core_files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/temp_sensor.sv'))")
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-ASSIGNIN -Wno-PINMISSING --timescale 1ns/1ps -DFUNCTIONAL \
  tests/unit/periphery/kit.vlt $core_files views/temp_sensor_model.sv $kit_cells \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  --top-module mangabey > "$out/lint_mangabey.log" 2>&1
status=$?
if grep "^%" "$out/lint_mangabey.log" | grep "rtl/mangabey.sv" | grep -v "UNUSEDSIGNAL.*'evt_in_data'" | grep -q .; then
  status=1
fi
result "lint mangabey" $status "$out/lint_mangabey.log"

# benches, each run once as written and once with a wrong expectation that must fail
bench() {
  local name=$1
  shift
  local folder=$out/$name
  mkdir -p "$folder"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module "${name}_tb" --Mdir "$folder/obj" -o "${name}_tb" "tests/unit/periphery/${name}_tb.sv" "$@" \
    > "$folder/build.log" 2>&1
  if [ $? != 0 ]; then
    result "bench $name" 1 "$folder/build.log"
    return
  fi
  timeout 120 "$folder/obj/${name}_tb" > "$folder/run.log" 2>&1
  tail -n 5 "$folder/run.log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$folder/run.log"
  result "bench $name" $? "$folder/run.log"
  timeout 120 "$folder/obj/${name}_tb" +break > "$folder/break.log" 2>&1
  grep -q "BENCH FAIL" "$folder/break.log"
  result "bench $name fails on a wrong expectation" $? "$folder/break.log"
}

bench evt_rx rtl/evt_rx.sv rtl/event_fifo.sv rtl/sync_2ff.sv

# fifo assertion with the reader forced past the published write pointer
log=$out/evt_rx/inject_overread.log
timeout 120 "$out/evt_rx/obj/evt_rx_tb" +inject=overread > "$log" 2>&1
grep -q "Assertion failed in .*read_below_published" "$log"
result "bench evt_rx assertion read_below_published fires on an overread" $? "$log"

bench ring_ctrl rtl/ring_ctrl.sv rtl/sync_2ff.sv views/temp_sensor_model.sv
bench record_out rtl/record_out.sv $kit_cells

# liberty views must read without a warning in both tools
read_liberty() {
  local lib=$1
  local log=$out/views_$(basename "$lib" .lib).log
  printf 'read_liberty %s\nexit\n' "$lib" > "$out/views_read.tcl"
  {
    timeout 60 sta -no_init -exit "$out/views_read.tcl"
    timeout 60 yosys -q -p "read_liberty -lib $lib"
  } > "$log" 2>&1
  local status=$?
  if grep -qi "warning\|error" "$log"; then
    status=1
  fi
  return $status
}

for lib in views/temp_sensor_*.lib; do
  read_liberty "$lib"
  result "liberty $lib" $? "$out/views_$(basename "$lib" .lib).log"
done

head -n -3 views/temp_sensor_typ_1p20V_25C.lib > "$out/views_truncated.lib"
! read_liberty "$out/views_truncated.lib"
result "liberty check fails on a truncated file" $? "$out/views_views_truncated.log"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
