#!/usr/bin/env python3
"""List of the scan chains of the hand-off netlist: for each chain its scan-in and scan-out
port, its length, whether it inverts, its lockup latch and the order of its registers.

The chains are traced from scan_out back to scan_in through the same cells as
scripts/scan_chains.py, whose netlist reader this script uses; every chain is checked
against that script's own trace (registers, inversion, latches), against the stitching
log's lengths when it is given, and every scan flop must sit on exactly one chain.
"""
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402  (scripts/scan_chains.py)


def trace_elements(index, cells, drivers, aliases):
    """Cells of chain `index` from scan_in to scan_out, each as (name, cell, kind, input pin)."""
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    elements = []
    visited = set()
    while net != start:
        if net in visited:
            raise ValueError(f"chain {index} loops at net {net}")
        visited.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ValueError(f"chain {index} stops at net {net}, which has no cell driver")
        name, pin = drivers[net]
        cell, pins = cells[name]
        if cell.startswith("SDFH") and pin == "QN":
            kind, follow = "register", "SI"
        elif re.match(r"(BUF|HB)", cell):
            kind, follow = "buffer", "A"
        elif cell.startswith("AND2") and name.startswith("scan_out_gate"):
            kind, follow = "scan_out gate", "A"
        elif cell.startswith("INV"):
            kind, follow = "inverter", "A"
        elif re.match(r"(DLL|DHL)", cell):
            kind, follow = "lockup latch", "D"
        else:
            raise ValueError(f"chain {index} passes through {cell} {name}")
        elements.append((name, cell, kind))
        net = pins.get(follow, "")
    elements.reverse()
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--log", help="stitching log with its 'scan chains:' line")
    arguments = parser.parse_args()

    cells, drivers, aliases = scan_chains.read_netlist(arguments.netlist)
    faults = []
    chains = []
    for index in range(scan_chains.CHAINS):
        try:
            elements = trace_elements(index, cells, drivers, aliases)
            flops, inverts, latches = scan_chains.trace(index, cells, drivers, aliases)
        except ValueError as fault:
            faults.append(str(fault))
            continue
        registers = [name for name, _, kind in elements if kind == "register"]
        # Each QN-only scan flop and each inverter turns the data over once.
        turns = sum(1 for _, _, kind in elements if kind in ("register", "inverter"))
        if registers != flops or turns % 2 != inverts or \
                sum(1 for _, _, kind in elements if kind == "lockup latch") != latches:
            faults.append(f"chain {index}: this trace and scripts/scan_chains.py disagree")
        chains.append((index, elements))

    on_chain = [name for _, elements in chains for name, _, kind in elements if kind == "register"]
    scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith("SDFH")}
    if len(on_chain) != len(set(on_chain)):
        faults.append("a scan flop sits on two chains")
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    plain = sorted(name for name, (cell, _) in cells.items() if re.match(r"(DFF|SDFL)", cell))
    if plain:
        faults.append(f"{len(plain)} flops have no scan, first {plain[0]}")

    lengths = [sum(1 for _, _, kind in elements if kind == "register") for _, elements in chains]
    if arguments.log:
        found = re.findall(r"scan chains:\s+([\d ]+?)\s+flops", open(arguments.log).read())
        if not found:
            faults.append(f"{arguments.log} has no 'scan chains:' line")
        elif [int(word) for word in found[-1].split()] != lengths:
            faults.append(f"the stitching log gives lengths {found[-1]}, the netlist {' '.join(map(str, lengths))}")
        # 'lockup latch before N reg_clk flops in chain C'
        latch = re.findall(r"lockup latch before (\d+) \S+ flops in chain (\d+)", open(arguments.log).read())
        for after, chain in latch[-1:]:
            kinds = [kind for _, _, kind in dict(chains).get(int(chain), [])]
            behind = kinds[kinds.index("lockup latch") + 1:].count("register") if "lockup latch" in kinds else None
            if behind != int(after):
                faults.append(f"the stitching log puts the lockup latch before {after} registers of chain {chain}, "
                              f"the netlist before {behind}")
    if faults:
        for fault in faults:
            print(f"FAULT: {fault}")
        sys.exit(1)

    digest = hashlib.sha256(open(arguments.netlist, "rb").read()).hexdigest()
    lines = [
        f"# Scan chains of bjp, traced from {os.path.basename(arguments.netlist)} (sha256 {digest})",
        "# by scripts/handoff_scan_chains.py.",
        "#",
        "# Shift mode: scan_en = 1, both clocks from the tester (10 ns). Each chain runs from",
        "# scan_in[i] to scan_out[i]; scan_out[i] is gated with scan_en and is 0 in functional mode.",
        "# Registers are numbered from scan_in: register 1 takes scan_in first, the last one",
        "# drives scan_out. The kit's scan flops have only a QN output, so each register stores",
        "# and passes on the complement of its scan input; 'si_inverted' tells whether the value",
        "# at a register's SI pin is the complement of the bit applied at scan_in (an odd number of",
        "# flops and inverters lies before it).",
        "",
        "# chain  scan_in      scan_out      registers  inverting  lockup_latch",
    ]
    for index, elements in chains:
        registers = [element for element in elements if element[2] == "register"]
        latch = "none"
        position = 0
        for name, cell, kind in elements:
            if kind == "register":
                position += 1
            elif kind == "lockup latch":
                latch = f"{name} ({cell}) between registers {position} and {position + 1}"
        turns = sum(1 for _, _, kind in elements if kind in ("register", "inverter"))
        lines.append(f"{index:<7d}  scan_in[{index}]   scan_out[{index}]   {len(registers):<9d}  "
                     f"{'yes' if turns % 2 else 'no':<9s}  {latch}")
    lines.append(f"# {len(on_chain)} scan flops, all on a chain; "
                 f"{sum(1 for _, e in chains for x in e if x[2] == 'lockup latch')} lockup latch")
    lines.append("")
    lines.append("# chain  position  register  cell  si_inverted")
    for index, elements in chains:
        position = 0
        turns = 0
        for name, cell, kind in elements:
            if kind == "register":
                position += 1
                lines.append(f"{index} {position} {name} {cell} {turns % 2}")
                turns += 1
            elif kind == "inverter":
                turns += 1
            elif kind == "lockup latch":
                lines.append(f"{index} latch {name} {cell} {turns % 2}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for index, elements in chains:
        latches = [name for name, _, kind in elements if kind == "lockup latch"]
        print(f"chain {index}: {sum(1 for e in elements if e[2] == 'register')} registers"
              + (f", lockup latch {latches[0]}" if latches else ""))
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
