#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
database=""
part_database=""
netlist=""
part_netlist=""
edit=""
work=build/dft/scan_sim
simulator=icarus
limit=""
time_limit=3600
seed=1

fail() {
    echo "FAIL scan-sim: $*"
    exit 1
}

usage() {
    echo "Usage: $0 (--odb FILE | --netlist FILE) [--part-odb FILE | --part-netlist FILE] [--edit FILE]"
    echo "       [--work DIR] [--simulator icarus|verilator] [--limit CYCLES] [--time-limit SECONDS] [--seed N]"
    exit 2
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --odb) database=$2; shift 2 ;;
        --part-odb) part_database=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --part-netlist) part_netlist=$2; shift 2 ;;
        --edit) edit=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --simulator) simulator=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ -n $database || -n $netlist ]] || usage
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$script_dir/scan_shift_tb.sv" ${edit:+"$edit"}; do
    [[ -f $file ]] || fail "missing $file"
done
case $simulator in
    icarus) tools="iverilog vvp" ;;
    verilator) tools="verilator" ;;
    *) usage ;;
esac
[[ -n $database || -n $part_database ]] && tools="$tools openroad"
for tool in $tools timeout stdbuf awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "Scan shift: work folder $work, simulator $simulator"

# Write the netlists from the databases
write_netlist() {
    local odb=$1 output=$2 with_edit=$3
    [[ -f $odb ]] || fail "missing $odb"
    rm -f "$output"
    SCAN_ODB=$odb SCAN_NETLIST=$output SCAN_EDIT=$with_edit \
        timeout 600 openroad -no_splash -exit -threads 2 "$script_dir/scan_netlist.tcl" > "$output.log" 2>&1
    local status=$?
    grep -E 'Scan netlist|Case:|Error' "$output.log" | sed 's/^/  /'
    [[ $status -eq 0 && -s $output ]] || fail "openroad could not write $output (status $status, see $output.log)"
}

if [[ -n $database ]]; then
    netlist=$work/netlist.v
    write_netlist "$database" "$netlist" "$edit"
elif [[ -n $edit ]]; then
    fail "an edit needs a database"
fi
if [[ -n $part_database ]]; then
    part_netlist=$work/part_netlist.v
    write_netlist "$part_database" "$part_netlist" ""
fi
for file in "$netlist" ${part_netlist:+"$part_netlist"}; do
    [[ -s $file ]] || fail "missing netlist $file"
done

# Count the scan flops of a netlist, those held out of the chains and the plain flops
# A held flop has its SCD tied to its own Q.
count_flops() {
    awk '
        /^ *sky130_fd_sc_hd__e?df/ { plain++ }
        /^ *sky130_fd_sc_hd__s(e)?df/ { inside = 1; text = "" }
        inside { text = text $0 }
        inside && /\);/ {
            inside = 0
            scd = ""; q = ""
            if (match(text, /\.SCD\([^)]*\)/)) scd = substr(text, RSTART + 5, RLENGTH - 6)
            if (match(text, /\.Q\([^)]*\)/)) q = substr(text, RSTART + 3, RLENGTH - 4)
            total++
            if (scd != "" && scd == q) held++
        }
        END { printf "%d %d %d\n", total, held, plain }
    ' "$1"
}

read -r netlist_flops netlist_held netlist_plain < <(count_flops "$netlist")
module=$(awk '/^module / { print $2; exit }' "$netlist" | sed 's/[ (].*//')
echo "Scan shift: $module netlist has $netlist_flops scan flops, $netlist_held held out of the chains, $netlist_plain flops without scan"
case $module in
    corr_part)
        chains=4
        defines=""
        expected=$((netlist_flops - netlist_held))
        sources=("$netlist")
        ;;
    corr_top)
        [[ -n $part_netlist ]] || fail "the top needs the partition netlist or database"
        read -r part_flops part_held part_plain < <(count_flops "$part_netlist")
        instances=$(grep -c -E '^ *corr_part ' "$netlist")
        echo "Scan shift: $instances partition instances, each with $part_flops scan flops, $part_held held, $part_plain without scan"
        [[ $instances -gt 0 ]] || fail "no corr_part instance in $netlist"
        chains=20
        defines="-DSCAN_TOP"
        expected=$((netlist_flops - netlist_held + instances * (part_flops - part_held)))
        "$script_dir/sram_models.sh" "$work/srams" || fail "SRAM models"
        sources=("$netlist" "$part_netlist" "$work"/srams/*.v)
        ;;
    *)
        fail "unknown module '$module' in $netlist"
        ;;
esac
[[ $expected -gt 0 ]] || fail "no scan flops to shift"

# Set the marker limit to twice the mean chain length
if [[ -z $limit ]]; then
    limit=$(( 2 * (expected + chains - 1) / chains ))
fi
echo "Scan shift: $chains chains, $expected flops expected on them, marker limit $limit cycles"

# Build the simulation
# Flops switch 1 ns after the clock while every gate has zero delay, so clock
# buffers and the channel clock gates cannot race the scan data.
cell_files=("$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v")
build_log=$work/build.log
started=$SECONDS
echo "Scan shift: building with $simulator"
if [[ $simulator == icarus ]]; then
    timeout "$time_limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $defines -s scan_shift_tb -o "$work/scan_shift.vvp" \
        "${cell_files[@]}" "${sources[@]}" "$script_dir/scan_shift_tb.sv" > "$build_log" 2>&1
    status=$?
    run=(vvp -n "$work/scan_shift.vvp")
else
    timeout "$time_limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
        -DFUNCTIONAL -DUNIT_DELAY=#1 $defines --top-module scan_shift_tb --Mdir "$work/verilator" -o scan_shift \
        "${cell_files[@]}" "${sources[@]}" "$script_dir/scan_shift_tb.sv" > "$build_log" 2>&1
    status=$?
    run=("$work/verilator/scan_shift")
fi
[[ $status -eq 0 ]] || { tail -n 20 "$build_log"; fail "$simulator build failed (status $status, see $build_log)"; }
echo "Scan shift: built in $((SECONDS - started)) s"

# Run the shift and keep its log
sim_log=$work/scan_shift.log
started=$SECONDS
timeout "$time_limit" stdbuf -oL "${run[@]}" +limit="$limit" +scan_flops="$expected" +seed="$seed" 2>&1 | tee "$sim_log"
status=$?
echo "Scan shift: ran in $((SECONDS - started)) s"
[[ $status -ne 124 ]] || fail "simulation stopped after $time_limit s"
[[ $status -eq 0 ]] || fail "simulation ended with status $status"

verdict=$(grep -E '^(PASS|FAIL) scan shift' "$sim_log" | tail -n 1)
case $verdict in
    PASS*) echo "PASS scan-sim: $module, ${verdict#PASS scan shift: }" ;;
    FAIL*) fail "$module, ${verdict#FAIL scan shift: }" ;;
    *) fail "no verdict in $sim_log" ;;
esac
