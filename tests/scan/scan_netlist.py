#!/usr/bin/env python3
"""Flop counts of a gate-level netlist, or a copy with one scan chain link broken."""
import argparse
import re
from collections import defaultdict

IDENTIFIER = r"(\\\S+|[\w$]+(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*" + IDENTIFIER + r"\s*\)")
ALIAS = re.compile(r"^\s*assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*;", re.M)


def read(path):
    text = open(path).read()
    loads = defaultdict(list)
    cells = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        cells.append((cell, name, pins, match))
        for pin, net in pins.items():
            loads[net].append((cell, pin, pins, match))
    for target, source in ALIAS.findall(text):
        loads[source].append(("assign", "A", {"X": target}, None))
    return text, cells, loads


def is_flop(cell):
    return cell.startswith("sg13g2_sdfrbpq_")


def fanout(loads, net, buffers, wanted):
    """Pins named `wanted` reached from `net` through cells matching `buffers`."""
    found = []
    nets = [net]
    while nets:
        for cell, pin, pins, match in loads[nets.pop()]:
            if is_flop(cell) and pin in wanted:
                found.append((cell, pin, pins, match))
            elif re.match(buffers, cell) and pin in ("A", "CLK"):
                nets += [pins[output] for output in ("X", "Y", "GCLK") if output in pins]
    return found


def count(path):
    text, cells, loads = read(path)
    flops = sum(is_flop(cell) for cell, _, _, _ in cells)
    clock_cells = r"(assign|sg13g2_(buf|inv|dlygate|slgcp))"
    reg_clk_flops = len(fanout(loads, "reg_clk", clock_cells, {"CLK"}))
    print(f"+flops={flops} +reg_clk_flops={reg_clk_flops}")


def break_link(path, chain, position, copy):
    text, cells, loads = read(path)
    chain_cells = r"(assign|sg13g2_(buf|dlygate))"
    net = f"scan_in[{chain}]"
    for _ in range(position):
        links = fanout(loads, net, chain_cells, {"SCD"})
        if len(links) != 1:
            raise SystemExit(f"chain {chain} does not continue from {net}")
        cell, pin, pins, match = links[0]
        net = pins["Q"]
    body = match.group(0)
    broken = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", body)
    with open(copy, "w") as out:
        out.write(text[:match.start()] + broken + text[match.end():])
    print(f"chain {chain} flop {position} ({match.group(2)}) has SCD tied to 0 in {copy}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--break-chain", type=int, metavar="CHAIN")
parser.add_argument("--position", type=int, default=500)
parser.add_argument("--copy")
args = parser.parse_args()
if args.break_chain is None:
    count(args.netlist)
else:
    break_link(args.netlist, args.break_chain, args.position, args.copy)
