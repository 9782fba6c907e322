#!/usr/bin/env bash
# Channel stop at an epoch tick, at the top and at the partition

set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
work=build/stop_sim
rtl_dir=$root/rtl/part
case_file=""
jobs=3
time_limit=300
reuse=0

fail() {
    echo "STOP FAIL: $*"
    exit 1
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --reuse) reuse=1; shift ;;
        *) echo "Usage: $0 [--work DIR] [--rtl PARTITION_RTL_DIR] [--case ARGS_FILE] [--jobs N] [--time-limit SECONDS] [--reuse]"; exit 2 ;;
    esac
done
[[ $jobs =~ ^[1-3]$ ]] || fail "--jobs must be 1 to 3"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
for tool in verilator timeout xargs; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    [[ -f $sram_dir/$macro.v ]] || fail "missing $sram_dir/$macro.v"
done
[[ -f $rtl_dir/corr_part.sv ]] || fail "no corr_part.sv in $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root" || fail "no project root"
echo "Stop sim: work folder $work, partition RTL $rtl_dir, $(verilator --version)"

# Runs, each a name and its plusargs. A case file adds its plusargs to one run
# of each level.
runs=()
for level in top part; do
    for seed in 1 2; do
        runs+=("${level}_seed$seed $level +seed=$seed")
    done
done
if [[ -n $case_file ]]; then
    [[ -f $case_file ]] || fail "missing case file $case_file"
    case_args=$(grep -v -E '^[[:space:]]*(#|$)' "$case_file" | tr '\n' ' ')
    [[ -n $case_args ]] || fail "case file $case_file holds no plusargs"
    for word in $case_args; do
        [[ $word =~ ^\+[a-z_]+=[0-9]+$ ]] || fail "case file $case_file: $word is not a numeric plusarg"
    done
    name=$(basename "$case_file" .args)
    runs=("case_${name}_top top +seed=1 $case_args" "case_${name}_part part +seed=1 $case_args")
fi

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

# Build one bench for each level, side by side
rtl_files=("$rtl_dir"/*.sv rtl/top/*.sv)
bench_files=(model/corr_model_pkg.sv tb/corr_tb_pkg.sv tb/corr_stop.sv)
for file in "${bench_files[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done
if [[ $reuse -eq 1 && -x $work/obj_top/bench && -x $work/obj_part/bench ]]; then
    [[ $(cat "$work/rtl_dir" 2> /dev/null) == "$rtl_dir" ]] || fail "the benches in $work were built from other RTL"
    echo "Stop sim: reusing the benches built in $work"
else
    start=$SECONDS
    rm -rf "$work/obj_top" "$work/obj_part" "$work/rtl_dir"
    top_jobs=$(( jobs > 1 ? jobs - 1 : 1 ))
    timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module corr_stop -GPARTITION=0 --Mdir "$work/obj_top" \
        -o bench -j "$top_jobs" "$models" "${rtl_files[@]}" "${bench_files[@]}" > "$work/build_top.log" 2>&1 &
    top_build=$!
    timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module corr_stop -GPARTITION=1 --Mdir "$work/obj_part" \
        -o bench -j 1 "$models" "${rtl_files[@]}" "${bench_files[@]}" > "$work/build_part.log" 2>&1 &
    part_build=$!
    wait "$top_build" || fail "Verilator could not build the top bench (see $work/build_top.log)"
    wait "$part_build" || fail "Verilator could not build the partition bench (see $work/build_part.log)"
    echo "$rtl_dir" > "$work/rtl_dir"
    echo "Stop sim: built corr_top and corr_part (CHANNELS = 5) benches from ${#rtl_files[@]} RTL files in $((SECONDS - start)) s"
fi

# Run side by side
start=$SECONDS
for run in "${runs[@]}"; do
    read -r name level arguments <<< "$run"
    echo "timeout $time_limit $work/obj_$level/bench $arguments > $work/$name.log 2>&1"
done | xargs -P "$jobs" -I{} bash -c "{}"
echo "Stop sim: ${#runs[@]} runs finished in $((SECONDS - start)) s"

# Judge each run and print its outcome table
status=0
failed=()
for run in "${runs[@]}"; do
    read -r name level arguments <<< "$run"
    log=$work/$name.log
    verdict=PASS
    [[ -s $log ]] || verdict=FAIL
    grep -q '^corr_stop PASS' "$log" 2> /dev/null || verdict=FAIL
    grep -q -E '^ERROR|%Error' "$log" 2> /dev/null && verdict=FAIL
    spans=$(grep -m 1 '^FIGURE stop_spans ' "$log" 2> /dev/null | cut -d' ' -f3)
    normal=$(grep -m 1 '^FIGURE stop_record_latency_max ' "$log" 2> /dev/null | cut -d' ' -f3)
    at_stop=$(grep -m 1 '^FIGURE stop_tick_record_latency_max ' "$log" 2> /dev/null | cut -d' ' -f3)
    echo "Stop sim: $name ($arguments): ${spans:-no} stops judged, records at most ${normal:-?} cycles after their tick," \
        "records of a stop tick at most ${at_stop:-?}: $verdict"
    grep -E '^stop: corr_(top|part):   ' "$log" 2> /dev/null | sed 's/^stop: /  /'
    if [[ $verdict != PASS ]]; then
        grep -E '^ERROR|%Error|^corr_stop FAIL' "$log" 2> /dev/null | head -n 12 | sed 's/^/  /'
        grep -q -E '^corr_stop (PASS|FAIL)' "$log" 2> /dev/null || echo "  $name ended without a verdict (time limit $time_limit s)"
        status=1
        failed+=("$name")
    fi
done

[[ $status -eq 0 ]] || fail "${failed[*]}"
echo "STOP PASS"
