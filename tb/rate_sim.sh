#!/usr/bin/env bash
# Highest code rate simulation, five channels a partition

set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
work=build/rate5_sim
rtl_dir=$root/rtl/part
case_file=""
build_jobs=3
sim_jobs=2
time_limit=300
reuse=0

fail() {
    echo "FAIL rate-sim: $*"
    exit 1
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        --jobs) build_jobs=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --reuse) reuse=1; shift ;;
        *) echo "Usage: $0 [--work DIR] [--rtl PARTITION_RTL_DIR] [--case ARGS_FILE] [--jobs N] [--time-limit SECONDS] [--reuse]"; exit 2 ;;
    esac
done
[[ $build_jobs =~ ^[1-3]$ ]] || fail "--jobs must be 1 to 3"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
for tool in verilator timeout xargs; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
sram_models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    [[ -f $sram_dir/$macro.v ]] || fail "missing $sram_dir/$macro.v"
    sram_models+=("$sram_dir/$macro.v")
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
[[ -d $rtl_dir ]] || fail "no partition RTL folder $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)
cd "$root" || fail "no project root"
echo "Rate sim: work folder $work, partition RTL $rtl_dir, $(verilator --version)"

# Runs, each a name and its plusargs, first with every response on the
# fourth edge and then with a neighbour that puts every response on the
# fifth. The two worst cases move their one-chip stream through the five
# channels, so the stream served last at chip 0 sits in a different channel
# in each run. all_short gives every stream a one-chip word at chip 0 or
# one chip later and runs once. A case file adds its plusargs to one run of
# the worst case alone.
runs=()
for edge in 4 5; do
    contention=$((edge - 4))
    for channel in 0 1 2 3 4; do
        runs+=("edge${edge}_last_served_$channel +case=last_served +short_channel=$channel +seed=$((channel + 1)) +contention=$contention")
    done
    for channel in 0 1 2 3 4; do
        runs+=("edge${edge}_p10000_w243_$channel +case=p10000_w243 +short_channel=$channel +seed=$((channel + 11)) +contention=$contention")
    done
    runs+=("edge${edge}_all_short_0 +case=all_short +seed=21 +contention=$contention")
done
if [[ -n $case_file ]]; then
    [[ -f $case_file ]] || fail "missing case file $case_file"
    case_args=$(grep -v -E '^[[:space:]]*(#|$)' "$case_file" | tr '\n' ' ')
    [[ -n $case_args ]] || fail "case file $case_file holds no plusargs"
    for word in $case_args; do
        [[ $word =~ ^\+[a-z_]+=[0-9]+$ ]] || fail "case file $case_file: $word is not a numeric plusarg"
    done
    runs=("case_$(basename "$case_file" .args) +case=last_served +short_channel=2 +seed=3 $case_args")
fi

# Model the clock gate cell as a latch, since the kit's model is built from UDPs
cell_model=$work/clock_gate_cell.sv
cat > "$cell_model" << 'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE || SCE;
  assign GCLK = CLK && enable_latch;
endmodule
EOF

# Build the bench with the partition, the top's table path and the model.
# The SRAM models are read from the kit and print every access into the logs.
rtl_files=(
    "$rtl_dir"/*.sv
    rtl/top/reset_sync.sv
    rtl/top/table_loader.sv
    rtl/top/table_arbiter.sv
    rtl/top/table_ram_512x32.sv
    rtl/top/table_ram_1024x8.sv
)
bench_files=(model/corr_model_pkg.sv tb/corr_tb_pkg.sv tb/corr_rate_stream.sv tb/corr_rate.sv)
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done
build_log=$work/build.log
if [[ $reuse -eq 1 && -x $work/obj/bench ]]; then
    echo "Rate sim: reusing the bench built in $work/obj"
else
    start=$SECONDS
    rm -rf "$work/obj"
    timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module corr_rate --Mdir "$work/obj" -o bench \
        -j "$build_jobs" "${sram_models[@]}" "$cell_model" "${rtl_files[@]}" "${bench_files[@]}" \
        > "$build_log" 2>&1 || fail "Verilator could not build the bench (see $build_log)"
    echo "Rate sim: built ${#rtl_files[@]} RTL files, 2 SRAM models and ${#bench_files[@]} bench files in $((SECONDS - start)) s"
fi

# Run side by side, at most two at a time
start=$SECONDS
for run in "${runs[@]}"; do
    read -r name arguments <<< "$run"
    echo "timeout $time_limit $work/obj/bench $arguments > $work/$name.log 2>&1"
done | xargs -P "$sim_jobs" -I{} bash -c "{}"
echo "Rate sim: ${#runs[@]} runs finished in $((SECONDS - start)) s"

# Judge each run and print its figures
figure() {
    grep -m 1 "^FIGURE rate_$1 " "$2" 2> /dev/null | cut -d' ' -f3
}

status=0
: > "$work/figures.txt"
for run in "${runs[@]}"; do
    read -r name arguments <<< "$run"
    log=$work/$name.log
    verdict=PASS
    [[ -s $log ]] || verdict=FAIL
    grep -q '^RATE PASS' "$log" 2> /dev/null || verdict=FAIL
    grep -q -E '^ERROR|%Error' "$log" 2> /dev/null && verdict=FAIL
    margin=$(figure last_margin_cycles "$log")
    [[ $margin =~ ^-?[0-9]+$ ]] || verdict=FAIL

    # Require one request spacing at each port, the edge that the run sets
    edge=4
    [[ " $arguments " == *" +contention=1 "* ]] && edge=5
    for port in bds sec; do
        [[ $(figure ${port}_spacings "$log") =~ ^$edge:[0-9]+$ ]] || verdict=FAIL
    done
    echo "Rate sim: $name ($arguments): $(figure streams_together "$log") streams request at chip 0," \
        "$(figure streams_ahead "$log") served ahead of the one-chip word, which is ready $(figure last_service_cycles "$log")" \
        "cycles after the word change and needed at $(figure last_deadline_cycles "$log"), margin ${margin:-none}," \
        "smallest margin of any word $(figure smallest_margin_cycles "$log");" \
        "responses by edge at tbl_bds_ $(figure bds_edges "$log") and tbl_sec_ $(figure sec_edges "$log")," \
        "spacings with streams waiting $(figure bds_spacings "$log") and $(figure sec_spacings "$log"): $verdict"
    echo "${name%_[0-9]} ${margin:-none}" >> "$work/figures.txt"
    if [[ $verdict != PASS ]]; then
        grep -E '^ERROR|%Error|^RATE FAIL' "$log" 2> /dev/null | head -n 12 | sed 's/^/  /'
        grep -q -E '^RATE (PASS|FAIL)' "$log" 2> /dev/null || echo "  $name ended without a verdict (time limit $time_limit s)"
        status=1
    fi
done

# Print the smallest margin of the one-chip word in each case
awk '{
        if ($2 == "none") { missing[$1] = 1; next }
        if (!($1 in worst) || $2 + 0 < worst[$1]) worst[$1] = $2 + 0
    }
    END {
        for (name in worst) if (!(name in missing)) printf "FIGURE rate_%s_margin_cycles %d\n", name, worst[name]
    }' "$work/figures.txt" | sort

[[ $status -eq 0 ]] || fail "a run failed"
echo "Rate sim: PASS"
