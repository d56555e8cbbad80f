#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : bad netlists for the scan shift test
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scan"))
import scan_chains  # noqa: E402


def replace_pin(text, master, instance, pin, net):
    start = text.index(f" {master} {instance} ")
    end = text.index(";", start)
    statement = text[start:end]
    patched, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {instance}")
    return text[:start] + patched + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--break", dest="kind", choices=["enable", "link"], required=True)
    parser.add_argument("--chain", type=int, default=7)
    args = parser.parse_args()

    cells, _ = scan_chains.read_netlist(args.netlist)
    chains, errors = scan_chains.trace(cells)
    if errors:
        sys.exit("the netlist to break does not trace: " + errors[0])
    flops = chains[args.chain][0]
    middle = len(flops) // 2
    target = flops[middle]
    text = open(args.netlist).read()

    # A tied-low scan enable leaves the chain traceable, but the flop then
    # captures functional data. A skipped flop drops out of every chain.
    if args.kind == "enable":
        text = replace_pin(text, cells[target][0], target, "SE", "scan_break_low")
        tie = " wire scan_break_low;\n TIELOx1_ASAP7_75t_R scan_break_tie (.L(scan_break_low));\n"
        text = text.replace("endmodule", tie + "endmodule", 1)
    else:
        skipped = flops[middle - 1]
        text = replace_pin(text, cells[target][0], target, "SI", cells[skipped][1]["SI"])

    open(args.output, "w").write(text)
    print(f"chain {args.chain}: {args.kind} broken at {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
