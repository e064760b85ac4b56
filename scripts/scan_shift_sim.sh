#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/flow/place/mangabey.odb}
chain_report=${SCAN_REPORT:-build/flow/place/scan_chains.rpt}
plant=${SCAN_PLANT:-0}
expected=${SCAN_EXPECTED:-}
if [ -n "${SCAN_NETLIST:-}" ]; then
  name=${SCAN_NAME:-$(basename "$SCAN_NETLIST" .v)}
else
  name=${SCAN_NAME:-$(basename "$(dirname "$database")")}
fi
[ "$plant" = 0 ] || name=$name-planted
work=${SCAN_WORK:-build/checks/scan}/$name
netlist=${SCAN_NETLIST:-$work/mangabey.v}
capture=$work/capture.txt
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

mkdir -p "$work"
rm -f "$capture" "$work/sim.log" "$work/scan_shift.vvp" "$work/plusargs.txt" "$work/compare.log"
for file in "$chain_report" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" views/temp_sensor_model.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# netlist from the database, unless a netlist is given
if [ -z "${SCAN_NETLIST:-}" ]; then
  [ -f "$database" ] || fail "$database is missing"
  cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {bondpad_70x70} $netlist
EOF
  openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/write_netlist.log"
fi
[ -s "$netlist" ] || fail "$netlist is missing"

# SCAN_PLANT=1 leaves the D input of one flop open, so the capture must report an unknown bit and fail
if [ "$plant" = 1 ]; then
  awk 'done != 1 && /^ *sg13g2_sdfrbpq_1 / && !/read_data/ { inside = 1; print "planted: open D on " $2 > "/dev/stderr" }
       inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D()"); inside = 0; done = 1 }
       { print }' "$netlist" > "$work/mangabey_planted.v" || fail "the fault could not be planted"
  netlist=$work/mangabey_planted.v
  grep -q '\.D()' "$netlist" || fail "the fault could not be planted"
fi

# SCAN_PLANT=tie ties the D input of one flop to the opposite of its expected capture, which only the comparison
# can catch. The flop is the first known one whose expected capture differs from its loaded bit.
if [ "$plant" = tie ]; then
  [ -s "$expected" ] || fail "SCAN_PLANT=tie needs the expected capture in SCAN_EXPECTED"
  read -r flop held captured < <(awk '$1 != "end" && NF == 5 && $5 ~ /^[01]$/ && $4 ~ /^[01]$/ && $4 != $5 {
    print $1, $4, $5; exit }' "$expected")
  [ -n "${flop:-}" ] || fail "no flop in $expected to plant the fault on"
  PLANT_FLOP=$flop PLANT_VALUE="1'b$held" awk '
    !inside && !done && $1 ~ /^sg13g2_sdf/ { name = $2; sub(/^\\/, "", name); inside = name == ENVIRON["PLANT_FLOP"] }
    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" ENVIRON["PLANT_VALUE"] ")"); inside = 0; done = 1 }
    { print }
    END { exit !done }' "$netlist" > "$work/mangabey_planted.v" || fail "the fault could not be planted on $flop"
  netlist=$work/mangabey_planted.v
  echo "planted: D of $flop tied to 1'b$held, expected capture $captured"
fi

python3 scripts/scan_chains.py "$netlist" --report "$chain_report" --plusargs "$work/plusargs.txt" \
  --capture-mask "$work/capture_mask.hex" --unload-names "$work/unload_names.txt" | tee "$work/chains.log" \
  || fail "the chains do not trace ($(grep -m1 '^error' "$work/chains.log")), see $work/chains.log"

# Flops get a 100 ps clock-to-Q delay in a scratch copy of the kit's models, because with zero delay Icarus
# lets a flop behind a clock gate or clock mux take the value that its neighbour has just launched.
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$work/sg13g2_stdcell_q_delay.v"
grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_q_delay.v" || fail "the flop models could not be given a delay"

iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tests/scan/scan_shift_tb.sv "$netlist" \
  "$work/sg13g2_stdcell_q_delay.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  views/temp_sensor_model.sv > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

timeout 3600 vvp -n "$work/scan_shift.vvp" $(cat "$work/plusargs.txt") +capture_file="$capture" \
  > "$work/sim.log" 2>&1
status=$?
grep -v '^PASS\|^FAIL' "$work/sim.log" | grep -i 'chain\|divider\|capture' | head -30
verdict=$(grep -E '^(PASS|FAIL) scan shift' "$work/sim.log" | tail -1)
[ $status -eq 0 ] || fail "vvp ended with status $status (124 is the time-out), see $work/sim.log"
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $work/sim.log"
echo "$verdict ($(( $(date +%s) - start )) s)"
result=0
[[ $verdict == PASS* ]] || result=1

grep -q '^end ' "$capture" 2>/dev/null || { echo "FAIL scan capture: $capture is missing or incomplete"; exit 1; }
if [ -n "$expected" ]; then
  python3 scripts/scan_capture_compare.py "$expected" "$capture" | tee "$work/compare.log" || result=1
fi
exit $result
