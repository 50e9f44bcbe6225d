#!/usr/bin/env python3
# ============================================================================
# chain_lengths.py
# Scan flops per clock domain of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

KIT_PREFIX  = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# Cells that pass a clock on, and the input that carries it. A clock mux
# passes its functional input (A0), as in mode func.
CLOCK_PATH = [
    (re.compile(r"(clk)?buf_\d+$"),        "A"),
    (re.compile(r"(clk)?inv_\d+$"),        "A"),
    (re.compile(r"clkdlybuf4s\d+_\d+$"),   "A"),
    (re.compile(r"dlygate4sd\d_\d+$"),     "A"),
    (re.compile(r"s?dlclkp_\d+$"),         "CLK"),
    (re.compile(r"mux2i?_\d+$"),           "A0"),
]

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|[().,;=\[\]{}:]")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def net_name(token):
    return re.sub(r"\s+", "", token.lstrip("\\"))


def read_module(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)

    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        sys.exit(f"chain_lengths: no module {top} in {path}")

    ports     = set()
    instances = {}
    aliases   = []
    for statement in match.group(1).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "(":
            continue
        elif keyword in ("input", "output", "inout"):
            ports.update(net_name(token) for token in tokens[1:]
                         if token not in ",[]:" and not token.isdigit())
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            aliases.append((net_name(tokens[1]), net_name(tokens[3])))
        elif len(tokens) >= 3 and tokens[2] == "(":
            pins = {}
            index = 3
            while index < len(tokens) - 1:
                if tokens[index] == "." and tokens[index + 2] == "(":
                    pin = tokens[index + 1]
                    close = tokens.index(")", index + 3)
                    if close == index + 4:
                        pins[pin] = net_name(tokens[index + 3])
                    index = close + 1
                else:
                    index += 1
            instances[net_name(tokens[1])] = (keyword, pins)
        else:
            sys.exit(f"chain_lengths: unparsed statement in {top}: {statement.strip()[:80]}")

    # Port sizes come as "[31:0] name", so bits of a vector port are named
    # name[n] in connections; the bare name covers them.
    ports = {port for port in ports if not port.isdigit()}
    return ports, instances, aliases


# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
def clock_roots(ports, instances, aliases):
    canonical = {}

    def find(net):
        while canonical.get(net, net) != net:
            net = canonical[net]
        return net

    for left, right in aliases:
        canonical[find(left)] = find(right)

    drivers = {}
    macro_pins = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = find(net)
            if not cell.startswith(KIT_PREFIX):
                macro_pins[net].append(f"{name}/{pin}")
            elif pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)

    def is_port(net):
        return net in ports or re.sub(r"\[\d+\]$", "", net) in ports

    def root_of(net):
        seen = set()
        while True:
            net = find(net)
            if net in seen:
                return f"loop at {net}"
            seen.add(net)
            if net in drivers:
                name, cell, _ = drivers[net]
                kind = cell[len(KIT_PREFIX):]
                follow = next((pin for pattern, pin in CLOCK_PATH if pattern.match(kind)), None)
                if follow is None:
                    return f"logic {name} ({kind})"
                net = instances[name][1].get(follow)
                if net is None:
                    return f"open {name}/{follow}"
            elif is_port(net):
                return net
            elif len(macro_pins[net]) == 1:
                return macro_pins[net][0]
            else:
                return f"undriven {net}"

    roots = Counter()
    for name, (cell, pins) in instances.items():
        if cell.startswith(KIT_PREFIX + "sdf"):
            roots[root_of(pins.get("CLK", "?"))] += 1
    return roots


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--chain", action="append", default=[], metavar="INDEX=ROOT",
                        help="clock root of a chain, a port or instance/pin")
    arguments = parser.parse_args()

    chain_of = {}
    for entry in arguments.chain:
        index, root = entry.split("=", 1)
        chain_of[root] = int(index)

    roots = clock_roots(*read_module(arguments.netlist, arguments.top))
    lengths = {index: 0 for index in chain_of.values()}
    failed = False
    for root, count in sorted(roots.items()):
        if root in chain_of:
            lengths[chain_of[root]] += count
        else:
            print(f"chain_lengths: {count} scan flops of {arguments.top} clocked from {root}",
                  file=sys.stderr)
            failed = True
    if failed:
        sys.exit(1)

    for index in sorted(lengths):
        print(f"{index} {lengths[index]}")


if __name__ == "__main__":
    main()
