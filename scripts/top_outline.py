#!/usr/bin/env python3
"""Top outline

Derives the die and core of corr_top from the partition and SRAM LEF sizes and
the channel widths of the floorplan, and writes them as make variables.
"""
import argparse
import math
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r'MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)' % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f'top_outline: no SIZE for {macro} in {path}')
    return float(match.group(1)), float(match.group(2))


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


parser = argparse.ArgumentParser()
parser.add_argument('--part-lef', required=True)
parser.add_argument('--sram-lef', action='append', required=True, help='LEF of each SRAM copy, in row order')
parser.add_argument('--margin', type=float, default=10.0)
parser.add_argument('--south', type=float, default=60.0)
parser.add_argument('--north', type=float, default=100.0)
parser.add_argument('--sram-end', type=float, default=110.0)
parser.add_argument('--sram-gap', type=float, default=60.0)
parser.add_argument('--part-gap', type=float, default=25.0)
parser.add_argument('--port-strip', type=float, default=30.0,
                    help='rows beside the outer partitions for the feedthrough port buffers')
parser.add_argument('--partitions', type=int, default=4)
parser.add_argument('--output', required=True)
args = parser.parse_args()

# Read the macro sizes
part_w, part_h = lef_size(args.part_lef, 'corr_part')
srams = []
for path in args.sram_lef:
    master = re.search(r'MACRO\s+(\S+)', open(path).read()).group(1)
    srams.append(lef_size(path, master))
print(f'top_outline: corr_part {part_w} x {part_h} um, {len(srams)} SRAMs')

# Size the core from the SRAM row and the partition row
row_width = sum(w for w, _ in srams) + args.sram_gap * (len(srams) - 1) + 2 * args.sram_end
part_width = args.partitions * part_w + (args.partitions - 1) * args.part_gap
core_w = snap_up(max(row_width, part_width + 2 * args.port_strip), SITE_WIDTH)
core_h = snap_up(args.south + max(h for _, h in srams) + args.north + part_h, ROW_HEIGHT)

# Keep the core on the site and row grid of the die
margin_x = snap_up(args.margin, SITE_WIDTH)
margin_y = snap_up(args.margin, ROW_HEIGHT)
die_w = core_w + 2 * margin_x
die_h = core_h + 2 * margin_y
print(f'top_outline: die {die_w:.2f} x {die_h:.2f} um, core {core_w:.2f} x {core_h:.2f} um')

with open(args.output, 'w') as out:
    out.write(f'export DIE_AREA = 0 0 {die_w:.2f} {die_h:.2f}\n')
    out.write(f'export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + core_w:.2f} {margin_y + core_h:.2f}\n')
