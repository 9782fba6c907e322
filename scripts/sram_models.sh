#!/usr/bin/env bash
# SRAM models for Icarus

set -euo pipefail

source_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
output_dir=$1
mkdir -p "$output_dir"

# Copy each table macro model with its memory declared first
# Icarus cannot bind the memory in the read $display, which comes before its declaration.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    model=$source_dir/$macro.v
    if [[ ! -f $model ]]; then
        echo "SRAM model missing: $model"
        exit 1
    fi
    declaration=$(grep -E '^reg \[DATA_WIDTH-1:0\] +mem ' "$model")
    awk -v declaration="$declaration" '
        $0 == declaration { next }
        { print }
        /^  reg  csb0_reg;/ { print declaration }
    ' "$model" > "$output_dir/$macro.v"
    if ! grep -q -F "$declaration" "$output_dir/$macro.v"; then
        echo "SRAM model $macro: memory declaration not moved"
        exit 1
    fi
done
