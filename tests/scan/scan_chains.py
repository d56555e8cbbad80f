#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a layout netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 16

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Returns cells as {name: (master, {pin: net})} and the top's port names."""
    text = open(path).read()
    cells = {}
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            target, source = (side.strip() for side in statement[len("assign"):].split("=", 1))
            cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            continue
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        if statement.startswith(("input", "output")):
            words = statement.split()
            name = words[-1]
            if len(words) == 3:
                high, low = map(int, words[1].strip("[]").split(":"))
                ports.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
    return cells, ports


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith(("BUF", "HB")) or master == "assign"


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace(cells):
    """Walks back from each scan_out[k] to scan_in[k]."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN"):
            net = pins.get(pin)
            if net:
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    chains = []
    errors = []
    seen = {}
    for k in range(CHAINS):
        net = f"scan_out[{k}]"
        flops = []
        inversions = 0
        visited = set()
        while net != f"scan_in[{k}]":
            if net in visited:
                errors.append(f"chain {k}: loop at net {net}")
                break
            visited.add(net)
            if net not in drivers:
                errors.append(f"chain {k}: net {net} has no driver after {len(flops)} flops")
                break
            name, pin = drivers[net]
            master, pins = cells[name]
            if is_scan_flop(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif is_buffer(master):
                net = pins.get("A", "")
            elif is_inverter(master):
                inversions += 1
                net = pins.get("A", "")
            else:
                errors.append(f"chain {k}: net {net} is driven by {master} {name}")
                break
        for name in flops:
            if name in seen:
                errors.append(f"chain {k}: flop {name} is also in chain {seen[name]}")
            seen[name] = k
        flops.reverse()
        chains.append((flops, inversions % 2))

    scan_flops = [name for name, (master, _) in cells.items() if is_scan_flop(master)]
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        errors.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain figures")
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    for k in range(CHAINS):
        for port in (f"scan_in[{k}]", f"scan_out[{k}]"):
            if port not in ports:
                sys.exit(f"the netlist has no port {port}")

    chains, errors = trace(cells)
    for k, (flops, invert) in enumerate(chains):
        print(f"chain {k:2d}: {len(flops):5d} flops, {'inverting' if invert else 'non-inverting'}")
    for error in errors:
        print(f"error: {error}")
    if errors:
        return 1

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join(f"1'b{invert}" for _, invert in chains)
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{{inverts}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
