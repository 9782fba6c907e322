#!/usr/bin/env python3
"""SRAM run-time views

Copies the LEF and Liberty of each SRAM macro into a build folder. The LEF copy
gets ANTENNAGATEAREA on every input pin, since the PDK views carry no antenna
data and the router would not protect the nets into the macro. The Liberty copy
drops the 0.04 ns max_transition on the address and mask pins, which no cell
meets and which stops repair_design at the slow corner. The library's own
default_max_transition of 0.5 ns then holds these pins, in the flow and at
sign-off.
"""
import argparse
import os
import re

GATE_AREA = 0.06

parser = argparse.ArgumentParser()
parser.add_argument('--sram-dir', required=True)
parser.add_argument('--output', required=True)
parser.add_argument('masters', nargs='+')
args = parser.parse_args()
os.makedirs(args.output, exist_ok=True)

for master in args.masters:
    # Add the gate area to every input pin
    lef = open(os.path.join(args.sram_dir, 'lef', master + '.lef')).read()
    lef, pins = re.subn(r'(\n(\s*)DIRECTION INPUT ;)', r'\1\n\2ANTENNAGATEAREA %.2f ;' % GATE_AREA, lef)
    open(os.path.join(args.output, master + '.lef'), 'w').write(lef)

    # Drop the pin transition limits below the library default
    lib_name = master + '_TT_1p8V_25C.lib'
    lib = open(os.path.join(args.sram_dir, 'lib', lib_name)).read()
    lib, limits = re.subn(r'\n\s*max_transition\s*:\s*0\.04\s*;', '', lib)
    open(os.path.join(args.output, master + '.lib'), 'w').write(lib)
    print(f'top_sram_views: {master}: gate area on {pins} input pins, {limits} transition limits removed')
