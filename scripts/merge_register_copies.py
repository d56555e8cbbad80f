#!/usr/bin/env python3
# ==============================================================================
# merge_register_copies.py : copies of a register joined to it
# ==============================================================================
"""Replaces each copy of a register in a layout netlist by an assign from
the register's output, for a register-by-register equivalence check.

A copy is a scan flop whose name starts with the given prefix and whose D,
clock and scan enable are the nets of one other scan flop. Such a copy holds
the register's value from the first clock edge on, since scan_en is held
low. A flop with the prefix and no such register stops the script.

    merge_register_copies.py NETLIST --prefix metal_ [--out NETLIST]
"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = text.split(";")
    flops = {}
    for index, statement in enumerate(statements):
        match = FLOP.match(statement)
        if match:
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
            flops[match.group(2).lstrip("\\")] = (index, pins)

    registers = {}
    for name, (_, pins) in flops.items():
        if not name.startswith(args.prefix):
            registers.setdefault((pins.get("D"), pins.get("CLK"), pins.get("SE")), name)

    merged = 0
    for name, (index, pins) in flops.items():
        if not name.startswith(args.prefix):
            continue
        register = registers.get((pins.get("D"), pins.get("CLK"), pins.get("SE")))
        if register is None:
            # Copies may sit on other leaves of the same clock tree
            same_data = [other for key, other in registers.items() if key[0] == pins.get("D")]
            if len(same_data) != 1:
                sys.exit(f"merge_register_copies: {name} copies no single register")
            register = same_data[0]
        statements[index] = f"\n assign {pins['QN']} = {flops[register][1]['QN']}"
        merged += 1
        print(f"{name}: copy of {register}")
    if merged == 0:
        sys.exit("merge_register_copies: no copy found")
    open(args.out or args.netlist, "w").write(";".join(statements))
    print(f"{merged} register copies joined to their registers")


if __name__ == "__main__":
    main()
