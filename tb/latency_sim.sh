#!/usr/bin/env bash
# Table read and feedthrough latency simulation

set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
work=build/latency_sim
limit=5
jobs=3
time_limit=2400
reuse=0

fail() {
    echo "FAIL latency-sim: $*"
    exit 1
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --reuse) reuse=1; shift ;;
        *) echo "Usage: $0 [--work DIR] [--limit CYCLES] [--jobs N] [--time-limit SECONDS] [--reuse]"; exit 2 ;;
    esac
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
for tool in verilator make python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    [[ -f $sram_dir/$macro.v ]] || fail "missing $sram_dir/$macro.v"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root" || fail "no project root"
echo "Latency sim: work folder $work, $(verilator --version), limit $limit cycles"

# Take the SRAM models quiet, and the clock gate cell as a latch
models=$work/models.sv
: > "$models"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_dir/$macro.v" >> "$models"
done
grep -q 'parameter VERBOSE = 1 ;' "$models" && fail "SRAM models still print every access"
cat >> "$models" << 'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE || SCE;
  assign GCLK = CLK && enable_latch;
endmodule
EOF

# Build the top-level bench with the monitor bound into it
read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/corr_top.json"))["files"]))')"
read -r -a bench_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/corr_top.json"))["bench"]["files"]))')"
build_log=$work/build.log
if [[ $reuse -eq 1 && -x $work/obj/bench ]]; then
    echo "Latency sim: reusing the bench built in $work/obj"
else
timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module corr_tb --Mdir "$work/obj" -o bench -j "$jobs" \
    -I"$root/model" -I"$root/tb" "$models" "${rtl_files[@]}" "${bench_files[@]}" "$script_dir/corr_latency.sv" \
    > "$build_log" 2>&1 || fail "Verilator could not build the bench (see $build_log)"
echo "Latency sim: built ${#rtl_files[@]} RTL files and ${#bench_files[@]} bench files with the monitor"
fi

# Run every bench run, and require every partition and table in the runs that use both
# systems in every partition
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/corr_top.json"))["bench"]["plusargs"]))')
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    extra=""
    case $run in
        *test=workload*|*test=tables*|*test=disable*) extra="+latency_all_pairs" ;;
    esac
    echo "timeout $time_limit $work/obj/bench $run $extra +latency_limit=$limit +period_ns=12.218 > $work/$name.log 2>&1"
done | xargs -P "$jobs" -I{} bash -c "{}"

# Judge each run and gather the figures
status=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$work/$name.log
    verdict=PASS
    grep -q '^BENCH PASS' "$log" || verdict=FAIL
    grep -q '^LATENCY PASS' "$log" || verdict=FAIL
    grep -q -E '^ERROR|%Error' "$log" && verdict=FAIL
    echo "Latency sim: $run: $verdict, table reads $(grep -o 'table_read_cycles [0-9]*' "$log" | cut -d' ' -f2) cycles without contention and $(grep -o 'table_read_competing_cycles [0-9]*' "$log" | cut -d' ' -f2) with, feedthrough $(grep -o 'feedthrough_cycles [0-9]*' "$log" | cut -d' ' -f2) cycles"
    if [[ $verdict != PASS ]]; then
        grep -E '^ERROR|%Error' "$log" | head -n 5 | sed 's/^/  /'
        status=1
    fi
done

# Print the worst read of each partition and table over all runs
cat "$work"/*.log | awk '
    /^latency: u_part[0-9] tbl_[a-z]*_ [0-9]+ to [0-9]+ cycles over/ {
        pair = $2 " " $3
        if (!(pair in worst) || $6 > worst[pair]) worst[pair] = $6
        reads[pair] += $9
        if ($13 > competing[pair]) competing[pair] = $13
    }
    END {
        for (pair in worst) {
            printf "Latency sim: %s at most %d cycles over %d reads without contention", pair, worst[pair], reads[pair]
            if (competing[pair] > 0) printf ", at most %d with a competing request", competing[pair]
            printf "\n"
        }
    }' | sort
pairs=$(cat "$work"/*.log | grep -o -E '^latency: u_part[0-9] tbl_[a-z]*_ [0-9]+ to' | cut -d' ' -f2,3 | sort -u | wc -l)
[[ $pairs -eq 12 ]] || { echo "Latency sim: $pairs of 12 partition and table pairs read without contention"; status=1; }

[[ $status -eq 0 ]] || fail "a run failed or a limit was passed"
echo "Latency sim: PASS"
