#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

# CELL ROLES
PASS_THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
# The stitch's own gate of each scan output with scan_en, and no other AND
SCAN_OUT_GATE = (re.compile(r"sg13g2_and2_\d+$"), re.compile(r"^\\?scan_out_gate_\d+$"), "A", "X")
FLOP_OUTPUTS = {"Q": False, "Q_N": True}
PLAIN_FLOP = re.compile(r"sg13g2_(df|dlh|dll)\w*$")

TOKEN = re.compile(r"""
    \\\S+                              # escaped identifier
  | [A-Za-z_][\w$]*                    # identifier
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+  # based constant
  | \d+
  | \S
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def read_reference(tokens, position):
    # name with its bit select, or a constant
    name = tokens[position]
    position += 1
    if not name.startswith("\\") and position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:close]) + "]"
        position = close + 1
    return name, position


def read_expression(tokens, position):
    if tokens[position] == ")":
        return "", position
    if tokens[position] == "{":
        depth = 0
        start = position
        while True:
            if tokens[position] == "{":
                depth += 1
            elif tokens[position] == "}":
                depth -= 1
                if depth == 0:
                    return " ".join(tokens[start:position + 1]), position + 1
            position += 1
    return read_reference(tokens, position)


def parse(text, top):
    tokens = tokenize(text)
    try:
        start = next(i for i in range(len(tokens) - 1)
                     if tokens[i] == "module" and tokens[i + 1] == top)
    except StopIteration:
        raise NetlistError(f"no module {top}")

    # PORT LIST
    position = tokens.index(";", start) + 1
    instances = []
    assigns = []
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            return instances, assigns
        if word in keywords:
            position = tokens.index(";", position) + 1
        elif word == "assign":
            target, position = read_reference(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"unreadable assign to {target}")
            source, position = read_reference(tokens, position + 1)
            if tokens[position] != ";":
                raise NetlistError(f"assign to {target} is not a plain connection")
            assigns.append((target, source))
            position += 1
        else:
            master = word
            position += 1
            if tokens[position] == "#":
                raise NetlistError(f"parameters on an instance of {master}")
            name = tokens[position]
            if tokens[position + 1] != "(":
                raise NetlistError(f"unreadable statement at {master} {name}")
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{name} connects its pins by position")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise NetlistError(f"unreadable pin {pin} of {name}")
                net, position = read_expression(tokens, position + 3)
                if tokens[position] != ")":
                    raise NetlistError(f"unreadable connection of {name}/{pin}")
                pins[pin] = net
                position += 1
            if tokens[position + 1] != ";":
                raise NetlistError(f"missing ; after {name}")
            instances.append((master, name, pins))
            position += 2
    raise NetlistError(f"module {top} has no endmodule")


def pass_through(master, name):
    for pattern, source, target, inverting in PASS_THROUGH:
        if pattern.match(master):
            return source, target, inverting
    cell, instance, source, target = SCAN_OUT_GATE
    if cell.match(master) and instance.match(name):
        return source, target, False
    return None


def trace(instances, assigns):
    loads = defaultdict(list)
    flops = {}
    plain = []
    for master, name, pins in instances:
        if PLAIN_FLOP.match(master) and "SCD" not in pins:
            plain.append(name)
        if "SCD" in pins:
            flops[name] = (master, pins)
            loads[pins["SCD"]].append(("flop", name, False))
            continue
        role = pass_through(master, name)
        if role and role[0] in pins and role[1] in pins:
            loads[pins[role[0]]].append(("net", pins[role[1]], role[2]))
    for target, source in assigns:
        loads[source].append(("net", target, False))

    def successors(net, inverted, seen):
        # scan inputs and scan outputs behind buffers and inverters
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for kind, target, inverting in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", target, inverted))
            elif target not in seen:
                seen.add(target)
                found += successors(target, inverted ^ inverting, seen)
        return found

    chains = []
    faults = []
    on_chain = set()
    for chain in range(CHAINS):
        members = []
        net = f"scan_in[{chain}]"
        inverted = False
        while True:
            found = successors(net, inverted, {net})
            if len(found) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                what = "reaches no scan input or scan output" if not found else \
                    "reaches " + ", ".join(target for _, target, _ in found)
                faults.append(f"chain {chain} is broken after {where}, which {what}")
                members = None
                break
            kind, target, inverted = found[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {target}")
                    members = None
                break
            if target in on_chain or target in members:
                faults.append(f"chain {chain} runs into {target} a second time")
                members = None
                break
            members.append(target)
            master, pins = flops[target]
            outputs = [(pins[pin], invert) for pin, invert in FLOP_OUTPUTS.items() if pins.get(pin)]
            if len(outputs) != 1:
                faults.append(f"chain {chain}: {target} drives {len(outputs)} outputs, cannot tell which")
                members = None
                break
            net = outputs[0][0]
            inverted ^= outputs[0][1]
        if members is not None:
            on_chain.update(members)
        chains.append((members, inverted))

    off_chain = sorted(set(flops) - on_chain) + sorted(plain)
    return chains, off_chain, faults


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+\S+\s+(\d+)\s", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise NetlistError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat nr3d netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="nr3d")
    parser.add_argument("--report", help="the layout's scan report, whose lengths must agree")
    parser.add_argument("--header", help="SystemVerilog include with the lengths, for the shift simulation")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as netlist:
            instances, assigns = parse(netlist.read(), arguments.top)
        chains, off_chain, faults = trace(instances, assigns)
        reported = read_report(arguments.report) if arguments.report else None
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"SCAN CHAINS FAIL: {arguments.netlist}: {error}")
        return 2

    # RESULTS
    print(f"{'chain':>5} {'length':>7} {'inverted':>8}  first .. last")
    for number, (members, inverted) in enumerate(chains):
        if members is None:
            print(f"{number:>5} {'broken':>7}")
            continue
        ends = f"{members[0]} .. {members[-1]}" if members else "no flop"
        print(f"{number:>5} {len(members):>7} {'yes' if inverted else 'no':>8}  {ends}")
        if not members:
            faults.append(f"chain {number} holds no flop")
        if reported is not None and reported[number] != len(members):
            faults.append(f"chain {number} has {len(members)} flops, the scan report {reported[number]}")
    if off_chain:
        faults.append(f"{len(off_chain)} registers are on no chain, such as {off_chain[0]}")

    if arguments.header and not faults:
        lengths = ", ".join(str(len(members)) for members, _ in chains)
        inversions = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
        with open(arguments.header, "w") as header:
            header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
            header.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inversions}}};\n")

    for fault in faults:
        print(f"SCAN CHAINS FAIL: {fault}")
    if faults:
        return 1
    total = sum(len(members) for members, _ in chains)
    print(f"SCAN CHAINS PASS: {CHAINS} chains, {total} flops, every register on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
