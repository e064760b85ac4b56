#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${FORMAL_WORK:-build/formal}
mkdir -p "$work/mutants" || exit 1
work=$(cd "$work" && pwd)

export FORMAL_ROOT=$PWD
export FORMAL_MUTANTS=$work/mutants

for tool in sby yosys yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL undecided: $tool is not installed"
    exit 1
  fi
done

# copy SOURCE to TARGET with each OLD replaced by NEW, every OLD matching exactly once
mutate() {
  python3 - "$@" << 'EOF'
import sys

source, target, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    count = text.count(old)
    if count != 1:
        print(f"FAIL undecided: {source} has {count} matches for {old!r}")
        sys.exit(1)
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# mutants
mutants=$FORMAL_MUTANTS

mutate rtl/newton_solver.sv "$mutants/newton_solver_survivor.sv" \
  'module newton_solver (' 'module newton_solver_mutant (' \
  "seed_req && phase == 5'd0 && !waiting && !sums_valid" "seed_req && phase == 5'd0 && 1'b1 && !sums_valid" || exit 1
mutate rtl/newton_solver.sv "$mutants/newton_solver_control.sv" \
  'module newton_solver (' 'module newton_solver_mutant (' \
  "seed_req && phase == 5'd0 && !waiting && !sums_valid" "seed_req && phase == 5'd0 && waiting && !sums_valid" || exit 1

# the survivor holds the flag of one context low in front of the update mux, the
# context being chosen by MUTATED
mutate rtl/context_store.sv "$mutants/context_store_survivor.sv" \
  'module context_store #(' 'module context_store_mutant #(' \
  $'  parameter int EVENTS_IN_FLIGHT = 3\n) (' $'  parameter int EVENTS_IN_FLIGHT = 3,\n  parameter int MUTATED = 0\n) (' \
  $'        if (update_here) begin\n          waiting[c] <= 1\'b0;' \
  $'        if (c == MUTATED) begin\n          waiting[c] <= 1\'b0;\n        end\n        if (update_here) begin\n          waiting[c] <= 1\'b0;' || exit 1
mutate rtl/context_store.sv "$mutants/context_store_control.sv" \
  'module context_store #(' 'module context_store_mutant #(' \
  $'  parameter int EVENTS_IN_FLIGHT = 3\n) (' $'  parameter int EVENTS_IN_FLIGHT = 3,\n  parameter int MUTATED = 0\n) (' \
  '        if (update_here) begin' '        if (!update_here) begin' || exit 1

mutate rtl/step_scheduler.sv "$mutants/step_scheduler_survivor.sv" \
  'module step_scheduler #(' 'module step_scheduler_mutant #(' \
  $'  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      step_active <= 1\'b0;\n    end else if (slot_start) begin' \
  $'  always_ff @(posedge clk) begin\n    if (slot_start) begin' || exit 1
mutate rtl/step_scheduler.sv "$mutants/step_scheduler_control.sv" \
  'module step_scheduler #(' 'module step_scheduler_mutant #(' \
  'step_active <= slot_ready;' 'step_active <= !slot_ready;' || exit 1

# proofs, the tasks of one file in parallel
# each task has its own sby timeout, and the outer limits keep the whole run under 15 minutes
for run in newton_solver:300 context_store:420 step_scheduler:150; do
  unit=${run%:*}
  rm -rf "$work/${unit}_"*
  timeout "${run#*:}" sby -f -j 4 --prefix "$work/$unit" "formal/$unit.sby" > "$work/$unit.log" 2>&1
done

# results
failed=0

report() {
  local folder=$work/$1 kind=$2 text=$3
  local status seconds
  status=$(awk '{ print $1 }' "$folder/status" 2> /dev/null)
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$folder/logfile.txt" 2> /dev/null | tail -1)
  text="$text (${seconds:-?} s)"
  case $kind:$status in
    survivor:PASS) echo "PASS equivalent: $text" ;;
    survivor:FAIL) echo "FAIL not equivalent: $text"; failed=1 ;;
    control:PASS) echo "PASS equivalent: $text, which leaves the unit's proofs unconfirmed"; failed=1 ;;
    control:FAIL) echo "FAIL not equivalent: $text, as a control must" ;;
    *) echo "FAIL undecided: $text, sby status ${status:-missing}"; failed=1 ;;
  esac
}

report newton_solver_survivor survivor "survivor 20, rtl/newton_solver.sv '!waiting' stuck at 1 in seed_start"
report newton_solver_control control "control, rtl/newton_solver.sv '!waiting' inverted in seed_start"
for context in 0 1 2; do
  report "context_store_survivor_$context" survivor \
    "survivor 23, rtl/context_store.sv waiting[$context] held low before 'if (update_here)', with step_scheduler and updates at most 64 cycles after channel_last"
done
report context_store_control control "control, rtl/context_store.sv 'if (update_here)' inverted"
report step_scheduler_survivor survivor "survivor 92, rtl/step_scheduler.sv step_active never reset"
report step_scheduler_control control "control, rtl/step_scheduler.sv step_active loaded with !slot_ready"

exit $failed
