#!/usr/bin/env python3
"""Clock gates behind clock gates in a synthesized or placed netlist.

The synthesis adds a clock gate for each shared register enable. A register that already stands
behind a clock gate of the RTL must get none (the synthesis script names such registers as
exceptions), since the equivalence proof takes each gate as its registers' enable and finds no
relation between the registers where a gate drives another gate's clock. This check reads the
netlist, finds every integrated clock gate cell (kit cells named ICG*) and fails when any gate's
CLK net is the GCLK net of another gate. It also fails when it finds no gate at all, or a gate
whose CLK or GCLK it cannot read.

usage: check_gate_nesting.py NETLIST
"""
import re
import sys

INSTANCE = re.compile(r'^\s*(ICG\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def main():
    if len(sys.argv) != 2:
        print("usage: check_gate_nesting.py NETLIST")
        return 2
    text = open(sys.argv[1]).read()
    gates = []
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if 'CLK' not in pins or 'GCLK' not in pins or not pins['CLK'] or not pins['GCLK']:
            print(f"check_gate_nesting: gate {name} ({cell}) without a readable CLK or GCLK net")
            return 1
        gates.append((name.lstrip('\\'), cell, pins['CLK'], pins['GCLK']))
    if not gates:
        print(f"check_gate_nesting: no clock gate found in {sys.argv[1]}")
        return 1
    by_output = {gclk: name for name, _, _, gclk in gates}
    nested = [(name, by_output[clk]) for name, _, clk, _ in gates if clk in by_output]
    for name, outer in nested:
        print(f"check_gate_nesting: gate {name} is clocked by gate {outer}")
    print(f"check_gate_nesting: {len(gates)} clock gates, {len(nested)} behind another gate: "
          f"{'fail' if nested else 'pass'}")
    return 1 if nested else 0


if __name__ == '__main__':
    sys.exit(main())
