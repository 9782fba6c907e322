#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
work=build/dft/reset_sim
case_file=""
time_limit=600

fail() {
    echo "FAIL reset-sim: $*"
    exit 1
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        *) echo "Usage: $0 [--work DIR] [--case FILE] [--time-limit SECONDS]"; exit 2 ;;
    esac
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
for tool in iverilog vvp timeout stdbuf; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$script_dir/reset_sim_tb.sv" ${case_file:+"$case_file"}; do
    [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "Reset sim: work folder $work, $(iverilog -V 2>&1 | head -n 1)"

# Build the top RTL with the cell and SRAM models
"$script_dir/sram_models.sh" "$work/srams" || fail "SRAM models"
build_log=$work/build.log
timeout "$time_limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_sim_tb -o "$work/reset_sim.vvp" \
    "$script_dir/reset_sim_tb.sv" "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$work"/srams/*.v \
    "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv > "$build_log" 2>&1
status=$?

# Report what Icarus could not take
# A constant select in an always_comb only widens the sensitivity list, so it is counted, not failed.
widened=$(grep 'sorry: constant selects in always_\* processes' "$build_log" | cut -d: -f1,2 | sort -u)
if [[ -n $widened ]]; then
    echo "Reset sim: Icarus takes $(echo "$widened" | wc -l) lines with constant selects in always_comb with a wider sensitivity list:"
    echo "$widened" | cut -d: -f1 | uniq -c | sed "s|$root/||; s/^/  /"
fi
if [[ $status -ne 0 ]]; then
    grep -v 'sorry: constant selects' "$build_log" | head -n 20
    fail "Icarus could not build the RTL (status $status, see $build_log)"
fi
echo "Reset sim: built $(ls "$root"/rtl/part/*.sv "$root"/rtl/top/*.sv | wc -l) RTL files"

# Run a late and an early fall of rst_n, or the case alone
# The late fall is missed by edge 1, so only edge 2 counts, as in the synchronizer's worst case.
if [[ -n $case_file ]]; then
    runs=("$(grep -v '^#' "$case_file" | tr '\n' ' ')")
    echo "Reset sim: case $case_file with ${runs[0]}"
else
    runs=("+reset_edges=2 +reset_late=1" "+reset_edges=2 +reset_late=0")
fi
failed=0
index=0
for arguments in "${runs[@]}"; do
    index=$((index + 1))
    sim_log=$work/reset_sim_$index.log
    echo "Reset sim: run $index, $arguments"
    timeout "$time_limit" stdbuf -oL vvp -n "$work/reset_sim.vvp" $arguments 2>&1 | tee "$sim_log" | sed 's/^/  /'
    status=$?
    verdict=$(grep -E '^(PASS|FAIL) reset sim' "$sim_log" | tail -n 1)
    if [[ $status -eq 124 ]]; then
        echo "Reset sim: run $index stopped after $time_limit s"
        failed=$((failed + 1))
    elif [[ $status -ne 0 || $verdict != PASS* ]]; then
        echo "Reset sim: run $index failed, ${verdict:-no verdict} (status $status)"
        failed=$((failed + 1))
    fi
done

if [[ $failed -eq 0 ]]; then
    echo "PASS reset-sim: ${#runs[@]} runs, no control signal unknown after reset"
else
    fail "$failed of ${#runs[@]} runs"
fi
