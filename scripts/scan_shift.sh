#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/scan_shift.sh DATABASE_OR_NETLIST [CHAIN_FILE]"
design_input=${1:?$usage}
chain_file=${2:-$(dirname "$design_input")/scan_chains.txt}
project_dir=$(cd "$(dirname "$0")/.." && pwd)
run_name=$(basename "${design_input%.*}")
work_dir=${SCAN_DIR:-$project_dir/build/scan/$run_name}
threads=${THREADS:-3}

fail() {
    echo "scan_shift: not run, $*" >&2
    exit 2
}

# INPUTS
[[ -s $design_input ]] || fail "no design at $design_input"
[[ -s $chain_file ]] || fail "no chain file at $chain_file"
mkdir -p "$work_dir"
log=$work_dir/scan_shift.log
: > "$log"

# NETLIST AND CHAIN TRACE
STAGE_INPUT=$design_input SCAN_CHAINS=$chain_file SCAN_DIR=$work_dir \
    openroad -exit -no_init -threads $threads "$project_dir/scripts/scan_shift.tcl" > "$work_dir/trace.log" 2>&1 \
    || fail "openroad could not trace the chains: $(grep -m1 -E '^(Error|\[ERROR)' "$work_dir/trace.log")"
grep -E '^(Chain|Trace)' "$work_dir/trace.log" | tee -a "$log" || true

# CELL MODELS
yosys -q -l "$work_dir/models.log" -s "$work_dir/models.ys" || fail "yosys could not build the cell models, see $work_dir/models.log"

# SIMULATION
# The bench runs in well under a second, so its C++ is compiled without optimization to shorten
# the build. It runs twice, with every unknown at 0 and then at 1, so that the second run can name
# the bits that depend on one.
verilator --binary --timing -j $threads -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$work_dir/obj" -o scan_shift \
    "$project_dir/tests/scan/scan_shift_tb.sv" "$work_dir/mesh_bridge.v" \
    "$work_dir/cells.v" "$work_dir/macros.v" "$work_dir/clock_gates.v" \
    > "$work_dir/compile.log" 2>&1 || fail "verilator could not build the bench, see $work_dir/compile.log"
"$work_dir/obj/scan_shift" +chains="$work_dir/chains.txt" +verilator+rand+reset+0 \
    +observed="$work_dir/observed_0.hex" > "$work_dir/run_0.log" 2>&1 \
    || fail "the simulation stopped, see $work_dir/run_0.log"
"$work_dir/obj/scan_shift" +chains="$work_dir/chains.txt" +verilator+rand+reset+1 \
    +observed="$work_dir/observed_1.hex" +reference="$work_dir/observed_0.hex" > "$work_dir/run_1.log" 2>&1 \
    || fail "the simulation stopped, see $work_dir/run_1.log"
grep -E '^chain|^scan_shift' "$work_dir/run_1.log" | tee -a "$log" || true

# VERDICT
verdict=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1) \
    || fail "the simulation gave no verdict, see $work_dir/run_1.log"
[[ $verdict =~ ([0-9]+)\ passed,\ ([0-9]+)\ failed ]]
[[ ${BASH_REMATCH[1]} -gt 0 && ${BASH_REMATCH[2]} -eq 0 ]]
